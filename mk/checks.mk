# the project's own checks of the targets that the sign-off command does not measure, on the final databases by
# default; CHECK_STAGE=place runs them on placed ones with estimated parasitics
CHECK_STAGE ?= final
STA := sta -no_init -exit -threads $(THREADS)
LEVELS := dtu_lane dtu_top
CORNER_MODES := slow-func slow-shift fast-func fast-shift

.PHONY: checks check-vt-share check-gated-flops check-power check-power-block flat-timing

checks: check-vt-share check-gated-flops check-power-block flat-timing
check-vt-share: $(addprefix check-vt-share-,$(LEVELS))
check-gated-flops: $(addprefix check-gated-flops-,$(LEVELS))
check-power: $(addprefix check-power-,$(LEVELS))
flat-timing: $(addprefix flat-timing-,$(CORNER_MODES))

# run one check with its log in the level's folder, show its figures, and pass only on its own PASS line
define check
	@mkdir -p build/$(1)
	@echo "$(1) $(2): started"
	@status=0; $(3) > build/$(1)/$(2).log 2>&1 || status=$$?; \
	grep -E '^$(4):' build/$(1)/$(2).log || true; \
	if [ $$status -ne 0 ] || ! grep -E '^$(4):' build/$(1)/$(2).log | tail -n 1 | grep -q ': PASS'; then \
	  tail -n 5 build/$(1)/$(2).log; echo "$(1) $(2): FAIL, see build/$(1)/$(2).log"; exit 1; \
	fi
endef

check-vt-share-%: FORCE
	$(call check,$*,check_vt_share,DESIGN=$* ODB=build/$*/$(CHECK_STAGE).odb $(OPENROAD) scripts/check_vt_share.tcl,slvt share)

check-gated-flops-%: FORCE
	$(call check,$*,check_gated_flops,DESIGN=$* ODB=build/$*/$(CHECK_STAGE).odb LANE_ODB=build/dtu_lane/$(CHECK_STAGE).odb \
	  $(OPENROAD) scripts/check_gated_flops.tcl,gated flops)

# gate-level activity of the level in Icarus, then its power at the typical corner; the limit is the block's
# (check-power-block), so a level's own figure is information
power_level = $(if $(filter dtu_lane,$(1)),lane,top)
power_spef = $(if $(filter final,$(CHECK_STAGE)),SPEF=build/$(1)/final_typical.spef)

check-power-%: FORCE
	$(call check,$*,power_simulation,LANE_ODB=build/dtu_lane/$(CHECK_STAGE).odb TOP_ODB=build/dtu_top/$(CHECK_STAGE).odb \
	  sh tests/power/run.sh $(call power_level,$*),power)
	$(call check,$*,check_power_ratio,DESIGN=$* ODB=build/$*/$(CHECK_STAGE).odb $(call power_spef,$*) \
	  $(OPENROAD) scripts/check_power_ratio.tcl,power ratio)

# the top linked flat with its four lanes, one session for each corner and mode
flat-timing-%: FORCE
	$(call check,dtu_top,flat_timing_$(subst -,_,$*),CORNER=$(word 1,$(subst -, ,$*)) MODE=$(word 2,$(subst -, ,$*)) \
	  $(STA) scripts/flat_timing.tcl,flat timing)

# hold buffers that the ECO revision's 10 ps of hold uncertainty would add to the tree stage, a probe with no limit
hold-probe-%: FORCE
	$(call stage,$*,hold_probe,DESIGN=$* HOLD_UNCERTAINTY=10 ODB=build/$*/cts.odb $(OPENROAD) scripts/hold_probe.tcl)

# The whole block's idle power from one gate-level run of the top and its four lanes. Before the top's final stage
# its parasitics are estimated from the stage's placement and the lanes keep their extracted SPEF.
block_power := build/power/block
block_power_top = $(if $(filter final,$(CHECK_STAGE)),TOP_NETLIST=build/dtu_top/final.v \
  TOP_SPEF=build/dtu_top/final_typical.spef,TOP_NETLIST=$(block_power)/top.v TOP_SPEF=$(block_power)/top_typical.spef \
  TOP_PARASITICS=estimated)

check-power-block: FORCE
	$(call check,dtu_top,block_power_simulation,TOP_ODB=build/dtu_top/$(CHECK_STAGE).odb LANE_NETLIST=build/dtu_lane/final.v \
	  sh tests/power/run.sh block,power)
	$(if $(filter final,$(CHECK_STAGE)),,$(call check,dtu_top,block_power_parasitics,ODB=build/dtu_top/$(CHECK_STAGE).odb \
	  NETLIST=$(block_power)/top.v SPEF=$(block_power)/top_typical.spef LANE_LIBERTY=build/dtu_lane/views/dtu_lane_typical.lib \
	  $(OPENROAD) tests/power/top_parasitics.tcl,top parasitics))
	$(call check,dtu_top,check_block_power,$(block_power_top) LANE_NETLIST=build/dtu_lane/final.v \
	  LANE_SPEF=build/dtu_lane/final_typical.spef $(STA) scripts/check_block_power.tcl,block power)
