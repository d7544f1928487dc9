SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:
.SECONDARY:

export FLOW_HOME ?= /opt/orfs/flow

THREADS := 8
# the top alone on the critical path of a full build
TOP_THREADS := 12
OPENROAD = openroad -exit -no_init -threads $(if $(filter dtu_top,$*),$(TOP_THREADS),$(THREADS))
# A stage repeats exactly at a fixed thread count. These stages run at the counts of the builds that the records
# give (the signed-off lane, runs/lane_study.rst; the top's tree and global route, runs/top_route.rst), whatever
# THREADS and TOP_THREADS are, so that make rebuilds those results.
STAGE_THREADS_dtu_lane_place := 8
STAGE_THREADS_dtu_lane_cts := 5
STAGE_THREADS_dtu_lane_grt := 5
STAGE_THREADS_dtu_lane_route := 14
STAGE_THREADS_dtu_top_place := 5
STAGE_THREADS_dtu_top_cts := 5
STAGE_THREADS_dtu_top_grt := 6
stage_openroad = openroad -exit -no_init -threads $(or $(STAGE_THREADS_$(1)_$(2)),$(if $(filter dtu_top,$(1)),$(TOP_THREADS),$(THREADS)))
YOSYS := yosys
TOOLS := $(shell openroad -version 2>/dev/null | head -1) $(shell yosys -V 2>/dev/null)

# the project's RTL, or the .sv files of one folder in its place
RTL_FOLDER ?=

LIBRARY := flow/lib/platform.tcl flow/lib/common.tcl flow/lib/macros.tcl
LANE_VIEWS := build/dtu_lane/views/dtu_lane.lef build/dtu_lane/views/dtu_lane_slow.lib \
  build/dtu_lane/views/dtu_lane_typical.lib build/dtu_lane/views/dtu_lane_fast.lib

.PHONY: all lane top synth floorplan place views ci-place check-floorplan check-floorplan-% clean FORCE

all: top

lane: build/dtu_lane/place.odb build/dtu_lane/views/dtu_lane.lef
top: build/dtu_top/place.odb
synth: build/dtu_lane/synth.v build/dtu_top/synth.v
floorplan: build/dtu_lane/floorplan.odb build/dtu_top/floorplan.odb
place: build/dtu_lane/place.odb build/dtu_top/place.odb
views: build/dtu_lane/views/dtu_lane.lef

# A stage runs again only when the hash of its inputs changes. Its key file is rewritten only then, so the
# date of the key stands for the content of the inputs. Synthesis hashes only the settings ahead of the floorplan's.
define key
	@mkdir -p $(@D)
	@{ echo "tools: $(TOOLS)"; sha256sum $(filter-out FORCE $(2),$^) $(1); \
	  $(if $(2),awk '/^# floorplan/ {exit} {print}' $(2) | sha256sum | sed 's|-|$(2) ahead of the floorplan|';) } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@: inputs changed"; fi
endef

# run one stage with its log in the level's folder
define stage
	@echo "$(1) $(2): started"
	@start=$$(date +%s); \
	if $(3) > build/$(1)/$(2).log 2>&1; then \
	  echo "$(1) $(2): done in $$(( $$(date +%s) - start )) s"; \
	else \
	  tail -n 30 build/$(1)/$(2).log; echo "$(1) $(2): failed, see build/$(1)/$(2).log"; exit 1; \
	fi
endef

# synthesis
build/%/rtl.list: FORCE
	@mkdir -p $(@D)
	@python3 flow/lib/rtl_list.py $* $@ $(RTL_FOLDER)

build/%/synth.key: build/%/rtl.list flow/lib/synth.tcl flow/lib/platform.tcl flow/%/setup.tcl FORCE
	$(call key,$(shell cat build/$*/rtl.list),flow/$*/setup.tcl)

build/%/synth.v: build/%/synth.key
	$(call stage,$*,synth,DESIGN=$* RTL_LIST=build/$*/rtl.list $(YOSYS) -c flow/lib/synth.tcl)

# floorplan, tapcells, power grid and pins
build/%/floorplan.key: build/%/synth.v $(LIBRARY) flow/lib/floorplan.tcl flow/%/setup.tcl \
  flow/%/floorplan.tcl flow/%/pdn.tcl flow/%/pins.tcl FORCE
	$(call key)

build/dtu_top/floorplan.key: $(LANE_VIEWS) flow/dtu_top/channel.tcl

build/%/floorplan.odb: build/%/floorplan.key
	$(call stage,$*,floorplan,DESIGN=$* $(OPENROAD) flow/lib/floorplan.tcl)

# scan flops
build/%/scan.key: build/%/floorplan.odb $(LIBRARY) flow/lib/scan.tcl scripts/scan_swap.tcl flow/%/setup.tcl FORCE
	$(call key)

build/%/scan.odb: build/%/scan.key
	$(call stage,$*,scan,DESIGN=$* $(OPENROAD) flow/lib/scan.tcl)

# global placement, chains, repair and legal rows
build/%/place.key: build/%/scan.odb $(LIBRARY) flow/lib/place.tcl scripts/scan_stitch.tcl flow/%/setup.tcl \
  constraints/%_func.sdc FORCE
	$(call key)

build/dtu_top/place.key: flow/dtu_top/links.tcl flow/dtu_top/channel.tcl

build/%/place.odb: build/%/place.key
	$(call stage,$*,place,DESIGN=$* $(call stage_openroad,$*,place) flow/lib/place.tcl)

# the lane's abstract and timing views, one corner in each session
build/dtu_lane/views.key: build/dtu_lane/final.odb build/dtu_lane/final_slow.spef build/dtu_lane/final_typical.spef \
  build/dtu_lane/final_fast.spef $(LIBRARY) flow/lib/views.tcl constraints/dtu_lane_func.sdc FORCE
	$(call key)

$(LANE_VIEWS) &: build/dtu_lane/views.key
	@mkdir -p build/dtu_lane/views
	$(call stage,dtu_lane,views_slow,DESIGN=dtu_lane CORNER=slow $(OPENROAD) flow/lib/views.tcl)
	$(call stage,dtu_lane,views_typical,DESIGN=dtu_lane CORNER=typical $(OPENROAD) flow/lib/views.tcl)
	$(call stage,dtu_lane,views_fast,DESIGN=dtu_lane CORNER=fast $(OPENROAD) flow/lib/views.tcl)

# each level from its placement to GDS, a saved database for each stage
LAYOUT = $(LIBRARY) flow/lib/report.tcl flow/%/setup.tcl flow/%/layout.tcl

.PHONY: lane-cts lane-route lane-eco lane-final lane-check top-cts top-grt top-route top-eco top-final
lane-cts: build/dtu_lane/cts.odb
lane-route: build/dtu_lane/route.odb
lane-eco: build/dtu_lane/eco.odb
lane-final: build/dtu_lane/final.gds $(LANE_VIEWS)
top-cts: build/dtu_top/cts.odb
top-grt: build/dtu_top/grt.odb
top-route: build/dtu_top/route.odb
top-eco: build/dtu_top/eco.odb
top-final: build/dtu_top/final.gds

# tie cells, clock tree and repair at both corners
build/%/cts.key: build/%/place.odb $(LAYOUT) flow/lib/cts.tcl flow/lib/clock.tcl flow/lib/clock_balance.tcl flow/lib/feeds.tcl \
  constraints/%_func.sdc FORCE
	$(call key)

build/dtu_top/cts.key: flow/dtu_top/blocks_off.tcl flow/dtu_top/block_clock.tcl flow/dtu_top/clock_trunk.tcl

build/%/cts.odb: build/%/cts.key
	$(call stage,$*,cts,DESIGN=$* $(call stage_openroad,$*,cts) flow/lib/cts.tcl)

# global route and repair on its parasitics, then antennas
build/%/grt.key: build/%/cts.odb $(LAYOUT) flow/lib/grt.tcl constraints/%_func.sdc FORCE
	$(call key)

build/%/grt.odb: build/%/grt.key
	$(call stage,$*,grt,DESIGN=$* $(call stage_openroad,$*,grt) flow/lib/grt.tcl)

build/%/route.key: build/%/grt.odb $(LAYOUT) flow/lib/route.tcl FORCE
	$(call key)

build/%/route.odb: build/%/route.key
	$(call stage,$*,route,DESIGN=$* $(call stage_openroad,$*,route) flow/lib/route.tcl)

# the routed database extracted, then repaired on those parasitics and routed again where it changed
build/%/route_rc.key: build/%/route.odb $(LIBRARY) flow/lib/route_rc.tcl flow/lib/eco_names.tcl FORCE
	$(call key)

build/%/route.spef: build/%/route_rc.key
	$(call stage,$*,route_rc,DESIGN=$* $(OPENROAD) flow/lib/route_rc.tcl)

build/%/eco.key: build/%/route.odb build/%/route.spef $(LAYOUT) flow/lib/eco.tcl flow/lib/eco_names.tcl \
  flow/%/route_eco.tcl constraints/%_func.sdc FORCE
	$(call key)

build/%/eco.odb: build/%/eco.key
	$(call stage,$*,eco,DESIGN=$* $(OPENROAD) flow/lib/eco.tcl)

# setup paths that the final wires leave short take faster cells of the same footprint, found on an extraction
build/%/trim.key: build/%/eco.odb $(LAYOUT) flow/lib/trim.tcl flow/%/trim.tcl constraints/%_func.sdc FORCE
	$(call key)

build/%/trim.odb: build/%/trim.key
	$(call stage,$*,trim,DESIGN=$* $(OPENROAD) flow/lib/trim.tcl)

# fill, the final database with its DEF and netlist, and parasitics
LANE_FINAL := build/dtu_lane/final.odb build/dtu_lane/final.def build/dtu_lane/final.v \
  build/dtu_lane/final_slow.spef build/dtu_lane/final_typical.spef build/dtu_lane/final_fast.spef

build/%/final.key: build/%/trim.odb $(LAYOUT) flow/lib/finish.tcl constraints/%_func.sdc FORCE
	$(call key)

# The stage writes its database first and the other files after it. As a grouped target, a make run for the top
# ran the lane's stage again each time, its parasitics 'out of date for unknown reasons' (GNU Make 4.4.1).
build/%/final.odb: build/%/final.key
	$(call stage,$*,final,DESIGN=$* $(OPENROAD) flow/lib/finish.tcl)

build/%/final.def build/%/final.v build/%/final_slow.spef build/%/final_typical.spef build/%/final_fast.spef: \
  build/%/final.odb ;

# GDS merged from the final DEF and the cells' layouts, by the Python that has the klayout module
PYTHON_EXE ?= python3

build/%/gds.key: build/%/final.def flow/lib/gds.py FORCE
	$(call key)

build/dtu_top/gds.key: build/dtu_lane/final.gds

build/%/final.gds: build/%/gds.key
	$(call stage,$*,gds,DESIGN=$* $(PYTHON_EXE) flow/lib/gds.py build/$*/final.def $@)

# the top's bump feed points for sign-off, written again when the top's grid changes
.PHONY: bumps
bumps: build/dtu_top/final.def scripts/bump_sources.py
	python3 scripts/bump_sources.py $< signoff/dtu_top_bumps.toml

# the lane's own figures: skew from the routed database, hold buffers from the first tree
# Skew is judged against the lane's budget (Snowfield-DTU specification, Clock trees: every sink of the lane
# within 60 ps, which leaves the top 40 ps of the 100 ps across the hierarchy), at both corners.
LANE_SKEW_PS := 60
lane-check: $(LANE_FINAL) build/dtu_lane/cts.odb
	$(call stage,dtu_lane,check_skew_slow,DESIGN=dtu_lane CORNER=slow ODB=build/dtu_lane/final.odb \
	  LIMIT_PS=$(LANE_SKEW_PS) $(OPENROAD) scripts/check_clock_skew.tcl)
	$(call stage,dtu_lane,check_skew_fast,DESIGN=dtu_lane CORNER=fast ODB=build/dtu_lane/final.odb \
	  LIMIT_PS=$(LANE_SKEW_PS) $(OPENROAD) scripts/check_clock_skew.tcl)
	$(call stage,dtu_lane,check_hold_buffers,DESIGN=dtu_lane ODB=build/dtu_lane/cts.odb $(OPENROAD) scripts/check_hold_buffers.tcl)

# every check of a landing, the test command of the README
ci:
	bash scripts/ci.sh

# CI: the lane through placement, then its constraints and layout checked in both modes. A constraint that
# matches nothing is only a warning in OpenSTA, so the logs are searched for it.
ci-place: build/dtu_lane/place.odb
	$(call stage,dtu_lane,ci_func,DESIGN=dtu_lane MODE=func $(OPENROAD) flow/lib/ci_place.tcl)
	$(call stage,dtu_lane,ci_shift,DESIGN=dtu_lane MODE=shift $(OPENROAD) flow/lib/ci_place.tcl)
	@for log in build/dtu_lane/place.log build/dtu_lane/ci_func.log build/dtu_lane/ci_shift.log; do \
	  test -s $$log || { echo "ci-place: $$log is missing"; exit 1; }; \
	  if grep -E "\[WARNING STA-[0-9]+\].*not found" $$log; then echo "ci-place: $$log names objects that don't exist"; exit 1; fi; \
	done
	@echo "ci-place: passed"

# the placed database against the floorplan and scan targets, the lane by default
check-floorplan: check-floorplan-dtu_lane

check-floorplan-%: build/%/place.odb
	$(call stage,$*,check_floorplan,DESIGN=$* ODB=$< $(OPENROAD) scripts/check_floorplan.tcl)

clean:
	rm -rf build/dtu_lane build/dtu_top
include mk/checks.mk

# sign-off of both levels and both ECO revisions from their GDS: the sign-off command on each, then the project's
# own checks and the ECO's. Every step runs, and the target fails when any of them does. The idle limit is the
# block's, so each level's own idle figure is information only.
TOP_FINAL := build/dtu_top/final.odb build/dtu_top/final.def build/dtu_top/final.v build/dtu_top/final_slow.spef \
  build/dtu_top/final_typical.spef build/dtu_top/final_fast.spef

.PHONY: signoff
signoff: $(LANE_FINAL) $(TOP_FINAL) $(LANE_VIEWS) build/dtu_lane/final.gds build/dtu_top/final.gds eco-lane eco-top
	@status=0; \
	signoff run signoff/dtu_lane.toml --out build/signoff/dtu_lane || status=1; \
	signoff run signoff/dtu_top.toml --out build/signoff/dtu_top || status=1; \
	signoff run signoff/dtu_lane_eco.toml --out build/signoff/dtu_lane_eco || status=1; \
	signoff run signoff/dtu_top_eco.toml --out build/signoff/dtu_top_eco || status=1; \
	$(MAKE) --no-print-directory -k lane-check checks eco-checks || status=1; \
	$(MAKE) --no-print-directory -k check-power || echo "signoff: the levels' own idle figures are information only"; \
	if [ $$status -ne 0 ]; then echo "signoff: not signed off, see the lines above"; fi; \
	exit $$status
include mk/handoff.mk
include mk/eco.mk
