# hand-off views of each level and revision, the base's in build/handoff/LEVEL and the ECO's in
# build/handoff/LEVEL_eco
HANDOFF := build/handoff
HANDOFF_THREADS := 4
HANDOFF_OPENROAD := openroad -exit -no_init -threads $(HANDOFF_THREADS)
HANDOFF_CORNERS := slow typical fast

.PHONY: handoff handoff-dtu_lane handoff-dtu_top handoff-dtu_lane_eco handoff-dtu_top_eco

handoff: handoff-dtu_lane handoff-dtu_top handoff-dtu_lane_eco handoff-dtu_top_eco
handoff-dtu_lane: $(HANDOFF)/dtu_lane/manifest.txt
handoff-dtu_top: $(HANDOFF)/dtu_top/manifest.txt
handoff-dtu_lane_eco: $(HANDOFF)/dtu_lane_eco/manifest.txt
handoff-dtu_top_eco: $(HANDOFF)/dtu_top_eco/manifest.txt

# a hand-off folder's level, the folder of its final files and the folder of its constraints, and a file's corner
handoff_level = $(patsubst %_eco,%,$(1))
handoff_final = $(if $(filter %_eco,$(1)),build/eco/$(call handoff_level,$(1)),build/$(1))
handoff_sdc = $(if $(filter %_eco,$(1)),eco/$(call handoff_level,$(1)),constraints)
handoff_corner = $(lastword $(subst _, ,$(1)))
handoff_files = $(addprefix $(HANDOFF)/$(1)/$(call handoff_level,$(1)),.gds .v .lef _func.sdc _shift.sdc \
  $(foreach corner,$(HANDOFF_CORNERS),_$(corner).spef _$(corner).lib))

# The hand-off reads each level's final files as they stand and fails on a missing one. A prerequisite on them
# would start the level's own stages, whose keys hash the whole flow, and could rebuild the level.
define handoff_copy
	@mkdir -p $(@D)
	@test -s $(1) || { echo "handoff: $(1) is missing"; exit 1; }
	@if ! cmp -s $(1) $@; then cp $(1) $@.part; mv $@.part $@; echo "handoff: $@ copied from $(1)"; fi
endef

$(HANDOFF)/%.gds: FORCE
	$(call handoff_copy,$(call handoff_final,$(*D))/final.gds)

$(HANDOFF)/%.v: FORCE
	$(call handoff_copy,$(call handoff_final,$(*D))/final.v)

$(HANDOFF)/%.spef: FORCE
	$(call handoff_copy,$(call handoff_final,$(*D))/final_$(call handoff_corner,$(*F)).spef)

$(HANDOFF)/%.sdc: FORCE
	$(call handoff_copy,$(call handoff_sdc,$(*D))/$(*F).sdc)

# One key for each model, so that each key has one target that depends on it: GNU Make 4.4.1 found the second and
# third target of a shared key, or of a grouped target, out of date 'for unknown reasons' after every run.
$(HANDOFF)/%.key: flow/lib/handoff_views.tcl $(LIBRARY) FORCE
	@mkdir -p $(@D)
	@for file in $(call handoff_final,$(*D))/final.odb $(call handoff_final,$(*D))/final_$(call handoff_corner,$(*F)).spef; do \
	  test -s $$file || { echo "handoff: $$file is missing"; exit 1; }; \
	done
	@{ echo "tools: $(TOOLS)"; sha256sum $(call handoff_final,$(*D))/final.odb \
	  $(call handoff_final,$(*D))/final_$(call handoff_corner,$(*F)).spef \
	  $(call handoff_sdc,$(*D))/$(call handoff_level,$(*D))_func.sdc flow/$(call handoff_level,$(*D))/setup.tcl \
	  $(filter-out FORCE,$^); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@: inputs changed"; fi

# the top's models are written on the lane's models of the same revision and corner
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(HANDOFF)/dtu_top/dtu_top_$(corner).key: \
  $(HANDOFF)/dtu_lane/dtu_lane_$(corner).lib))
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(HANDOFF)/dtu_top_eco/dtu_top_$(corner).key: \
  $(HANDOFF)/dtu_lane_eco/dtu_lane_$(corner).lib))

# one corner in each session, the abstract with the slow one
define handoff_views
	@echo "handoff $(1) views_$(3): started"
	@start=$$(date +%s); \
	if DESIGN=$(2) CORNER=$(3) FINAL=$(call handoff_final,$(1)) SDC=$(call handoff_sdc,$(1))/$(2)_func.sdc \
	  OUTPUT=$(HANDOFF)/$(1) LANE_VIEWS=$(HANDOFF)/$(subst dtu_top,dtu_lane,$(1)) \
	  $(HANDOFF_OPENROAD) flow/lib/handoff_views.tcl > $(HANDOFF)/$(1)/views_$(3).log 2>&1; then \
	  grep '^handoff views:' $(HANDOFF)/$(1)/views_$(3).log; \
	  echo "handoff $(1) views_$(3): done in $$(( $$(date +%s) - start )) s"; \
	else \
	  tail -n 30 $(HANDOFF)/$(1)/views_$(3).log; echo "handoff $(1) views_$(3): failed, see $(HANDOFF)/$(1)/views_$(3).log"; \
	  exit 1; \
	fi
endef

$(HANDOFF)/%.lib: $(HANDOFF)/%.key
	$(call handoff_views,$(*D),$(call handoff_level,$(*D)),$(call handoff_corner,$(*F)))

$(HANDOFF)/%.lef: $(HANDOFF)/%_slow.lib ;

# the checkout and a checksum of every file
$(foreach name,dtu_lane dtu_top dtu_lane_eco dtu_top_eco,$(eval $(HANDOFF)/$(name)/manifest.txt: $(call handoff_files,$(name))))

$(HANDOFF)/%/manifest.txt:
	@{ echo "checkout $$(git rev-parse --short HEAD)$$(git diff --quiet HEAD -- || echo ' with local changes')"; \
	  cd $(@D) && sha256sum $(notdir $^); } > $@.part
	@mv $@.part $@
	@echo "handoff $*: $(words $^) files in $(@D)"
