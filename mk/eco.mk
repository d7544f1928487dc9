# ECO revision of both levels, each on a copy of its routed final database in build/eco/LEVEL, the top on the ECO
# lane's views
ECO_THREADS := 4
ECO_OPENROAD := openroad -exit -no_init -threads $(ECO_THREADS)
ECO_STA := sta -no_init -exit -threads $(ECO_THREADS)
PYTHON_EXE ?= python3
TECH_LEF := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
ECO_LANE_VIEWS := build/eco/dtu_lane/views/dtu_lane.lef build/eco/dtu_lane/views/dtu_lane_slow.lib \
  build/eco/dtu_lane/views/dtu_lane_typical.lib build/eco/dtu_lane/views/dtu_lane_fast.lib

.PHONY: eco eco-lane eco-top eco-signoff eco-signoff-lane eco-signoff-top eco-checks eco-checks-lane eco-checks-top \
  eco-check-sdc eco-check-skew eco-flat-timing eco-check-failures

eco: eco-lane eco-top
eco-lane: build/eco/dtu_lane/final.gds $(ECO_LANE_VIEWS)
eco-top: build/eco/dtu_top/final.gds

# Each stage runs again only when the hash of its inputs changes, as the closure's stages do: its key file
# (build/eco/LEVEL/STAGE_stage.key) is rewritten only then.
#
# The closure's stage scripts read and write build/LEVEL, read constraints/LEVEL_MODE.sdc and the level's settings
# in flow/LEVEL. They run unchanged in a folder of their own, where build/dtu_lane and build/dtu_top are the ECO's
# folders, the constraints are the ECO's, and the level's route_eco.tcl is the ECO's.
define eco_run_folder
	@rm -rf build/eco/$(1).run
	@mkdir -p build/eco/$(1).run/build build/eco/$(1).run/flow/$(1)
	@ln -s $(CURDIR)/scripts build/eco/$(1).run/
	@ln -s $(CURDIR)/flow/lib $(filter-out $(CURDIR)/flow/$(1),$(wildcard $(CURDIR)/flow/dtu_*)) build/eco/$(1).run/flow/
	@ln -s $(CURDIR)/flow/$(1)/* build/eco/$(1).run/flow/$(1)/
	@ln -sf $(CURDIR)/eco/$(1)/route_eco.tcl build/eco/$(1).run/flow/$(1)/route_eco.tcl
	@if [ -f eco/$(1)/trim.tcl ]; then ln -sf $(CURDIR)/eco/$(1)/trim.tcl build/eco/$(1).run/flow/$(1)/trim.tcl; fi
	@ln -s $(CURDIR)/eco/$(1) build/eco/$(1).run/constraints
	@for level in $(sort dtu_lane $(1)); do ln -s $(CURDIR)/build/eco/$$level build/eco/$(1).run/build/$$level; done
endef

# one stage of a level's ECO in its run folder, with its log in the level's ECO folder
define eco_stage
	$(call eco_run_folder,$(1))
	@echo "eco $(1) $(2): started"
	@start=$$(date +%s); \
	if (cd build/eco/$(1).run && $(3)) > build/eco/$(1)/$(2).log 2>&1; then \
	  echo "eco $(1) $(2): done in $$(( $$(date +%s) - start )) s"; \
	else \
	  tail -n 30 build/eco/$(1)/$(2).log; echo "eco $(1) $(2): failed, see build/eco/$(1)/$(2).log"; exit 1; \
	fi
endef

# the base's final database without fill and with its clock nets held, and its extraction
build/eco/%/start_stage.key: build/%/final.odb build/%/final_slow.spef eco/start.tcl eco/%/route_eco.tcl \
  flow/lib/common.tcl flow/lib/platform.tcl flow/%/setup.tcl FORCE
	$(call key)

build/eco/%/route.odb: build/eco/%/start_stage.key
	@mkdir -p build/eco/$*
	@echo "eco $* start: started"
	@if DESIGN=$* $(ECO_OPENROAD) eco/start.tcl > build/eco/$*/start.log 2>&1; then \
	  grep '^eco start:' build/eco/$*/start.log; \
	else \
	  tail -n 30 build/eco/$*/start.log; echo "eco $* start: failed, see build/eco/$*/start.log"; exit 1; \
	fi

# The base top's database holds the base lane's abstract, so the ECO lane must keep its size and pins, and its
# frozen clock tree is balanced to the base lane's insertion delay, which the ECO lane must keep too.
build/eco/dtu_top/start_stage.key: build/eco/dtu_top/lane_abstract.txt build/eco/dtu_lane/clock_check.txt \
  build/eco/dtu_lane/final.gds

build/eco/dtu_top/lane_abstract.txt: build/dtu_lane/views/dtu_lane.lef build/eco/dtu_lane/views/dtu_lane.lef
	@mkdir -p $(@D)
	@if ! diff <(sed '/^ *OBS/,$$d' $(word 1,$^)) <(sed '/^ *OBS/,$$d' $(word 2,$^)) > $@.part; then \
	  head -n 20 $@.part; echo "eco dtu_top: the ECO lane's abstract differs from the base's in size or pins"; exit 1; \
	fi
	@mv $@.part $@

# repair and incremental routing, by the closure's routed ECO stage with the ECO's settings
build/eco/dtu_top/eco_stage.key: build/eco/dtu_top/route.odb flow/lib/eco.tcl flow/lib/eco_route.tcl \
  flow/lib/held_route.tcl flow/lib/held_route_step.tcl flow/lib/eco_names.tcl flow/lib/report.tcl flow/dtu_top/setup.tcl \
  flow/dtu_top/layout.tcl eco/dtu_top/dtu_top_func.sdc eco/dtu_top/route_eco.tcl FORCE
	$(call key)

build/eco/dtu_top/eco.odb: build/eco/dtu_top/eco_stage.key
	$(call eco_stage,dtu_top,eco,DESIGN=dtu_top $(ECO_OPENROAD) flow/lib/eco.tcl)

# The lane takes two rounds: the first on the base's routes, the second on the first's routes and their extraction,
# since the first round's full route left 36 pins over the transition limit (runs/eco_revision.rst).
LANE_ECO_ROUND = build/eco/dtu_lane/route.odb flow/lib/eco.tcl flow/lib/eco_route.tcl flow/lib/held_route.tcl flow/lib/held_route_step.tcl flow/lib/eco_names.tcl flow/lib/report.tcl \
  flow/dtu_lane/setup.tcl flow/dtu_lane/layout.tcl eco/dtu_lane/dtu_lane_func.sdc eco/dtu_lane/route_eco.tcl

build/eco/dtu_lane/eco_round1_stage.key: $(LANE_ECO_ROUND) FORCE
	$(call key)

build/eco/dtu_lane/eco_round1.odb: build/eco/dtu_lane/eco_round1_stage.key
	$(call eco_stage,dtu_lane,eco_round1,DESIGN=dtu_lane ECO_TO=eco_round1 $(ECO_OPENROAD) flow/lib/eco.tcl)

build/eco/dtu_lane/eco_round1_rc_stage.key: build/eco/dtu_lane/eco_round1.odb flow/lib/route_rc.tcl \
  flow/lib/eco_names.tcl FORCE
	$(call key)

build/eco/dtu_lane/eco_round1.spef: build/eco/dtu_lane/eco_round1_rc_stage.key
	$(call eco_stage,dtu_lane,eco_round1_rc,DESIGN=dtu_lane STAGE=eco_round1 $(ECO_OPENROAD) flow/lib/route_rc.tcl)

build/eco/dtu_lane/eco_stage.key: build/eco/dtu_lane/eco_round1.odb build/eco/dtu_lane/eco_round1.spef \
  $(LANE_ECO_ROUND) FORCE
	$(call key)

build/eco/dtu_lane/eco.odb: build/eco/dtu_lane/eco_stage.key
	$(call eco_stage,dtu_lane,eco,DESIGN=dtu_lane ECO_FROM=eco_round1 ECO_TO=eco ECO_ROUND=2 $(ECO_OPENROAD) \
	  flow/lib/eco.tcl)

# faster cells on setup paths that the final wires leave short
build/eco/%/trim_stage.key: build/eco/%/eco.odb flow/lib/trim.tcl flow/%/trim.tcl FORCE
	$(call key)

build/eco/dtu_lane/trim_stage.key: eco/dtu_lane/trim.tcl

build/eco/%/trim.odb: build/eco/%/trim_stage.key
	$(call eco_stage,$*,trim,DESIGN=$* $(ECO_OPENROAD) flow/lib/trim.tcl)

# fill, the final database, DEF and netlist, then the parasitics of each corner
build/eco/%/final_stage.key: build/eco/%/trim.odb flow/lib/finish.tcl FORCE
	$(call key)

build/eco/%/final.odb: build/eco/%/final_stage.key
	$(call eco_stage,$*,final,DESIGN=$* $(ECO_OPENROAD) flow/lib/finish.tcl)

build/eco/%/final.def build/eco/%/final.v build/eco/%/final_slow.spef build/eco/%/final_typical.spef \
  build/eco/%/final_fast.spef: build/eco/%/final.odb ;

build/eco/%/gds_stage.key: build/eco/%/final.def flow/lib/gds.py FORCE
	$(call key)

build/eco/%/final.gds: build/eco/%/gds_stage.key
	$(call eco_stage,$*,gds,DESIGN=$* $(PYTHON_EXE) flow/lib/gds.py build/$*/final.def build/$*/final.gds)

build/eco/dtu_top/gds_stage.key: build/eco/dtu_lane/final.gds $(ECO_LANE_VIEWS)

# the ECO lane's abstract and timing views for the top, one corner in each session
build/eco/dtu_lane/views_stage.key: build/eco/dtu_lane/final.odb build/eco/dtu_lane/final_slow.spef \
  build/eco/dtu_lane/final_typical.spef build/eco/dtu_lane/final_fast.spef flow/lib/views.tcl \
  eco/dtu_lane/dtu_lane_func.sdc FORCE
	$(call key)

$(ECO_LANE_VIEWS) &: build/eco/dtu_lane/views_stage.key
	$(call eco_stage,dtu_lane,views_slow,DESIGN=dtu_lane CORNER=slow $(ECO_OPENROAD) flow/lib/views.tcl)
	$(call eco_stage,dtu_lane,views_typical,DESIGN=dtu_lane CORNER=typical $(ECO_OPENROAD) flow/lib/views.tcl)
	$(call eco_stage,dtu_lane,views_fast,DESIGN=dtu_lane CORNER=fast $(ECO_OPENROAD) flow/lib/views.tcl)

# the ECO lane's clock arrivals against the base lane's at both corners, the base measured at the root and the ECO
# in its run folder
build/eco/dtu_lane/clock_check.txt: build/eco/dtu_lane/final.odb build/dtu_lane/final.odb build/dtu_lane/final_slow.spef \
  scripts/check_eco_lane_clock.tcl
	$(call eco_run_folder,dtu_lane)
	@rm -f $@.part
	@for corner in slow fast; do \
	  base=build/eco/dtu_lane/clock_base_$$corner; \
	  DESIGN=dtu_lane CORNER=$$corner ODB=build/dtu_lane/final.odb ARRIVALS_OUT=$$base.txt \
	    $(ECO_OPENROAD) scripts/check_eco_lane_clock.tcl > $$base.log 2>&1 || { tail -n 5 $$base.log; exit 1; }; \
	  status=0; (cd build/eco/dtu_lane.run && DESIGN=dtu_lane CORNER=$$corner ODB=build/dtu_lane/final.odb \
	    BASE_ARRIVALS=$(CURDIR)/$$base.txt $(ECO_OPENROAD) scripts/check_eco_lane_clock.tcl) \
	    > build/eco/dtu_lane/clock_$$corner.log 2>&1 || status=$$?; \
	  grep '^eco lane clock:' build/eco/dtu_lane/clock_$$corner.log | tee -a $@.part; \
	  if [ $$status -ne 0 ] || ! tail -n 1 $@.part | grep -q ': PASS'; then \
	    echo "eco dtu_lane clock_check: FAIL, see build/eco/dtu_lane/clock_$$corner.log"; exit 1; \
	  fi; \
	done
	@mv $@.part $@

# sign-off of each ECO level, the lane first since the top's levels check reads its run
eco-signoff: eco-signoff-lane eco-signoff-top

eco-signoff-lane: eco-lane
	signoff run signoff/dtu_lane_eco.toml -j $(ECO_THREADS) --out build/signoff/dtu_lane_eco

eco-signoff-top: eco-top
	signoff run signoff/dtu_top_eco.toml -j $(ECO_THREADS) --out build/signoff/dtu_top_eco

# the ECO's own checks, which read what the ECO built and fail on what is missing
define eco_check
	@mkdir -p build/eco/$(1)
	@echo "eco $(1) $(2): started"
	@status=0; $(3) > build/eco/$(1)/$(2).log 2>&1 || status=$$?; \
	grep -E '^$(4):' build/eco/$(1)/$(2).log || true; \
	if [ $$status -ne 0 ] || ! grep -E '^$(4):' build/eco/$(1)/$(2).log | tail -n 1 | grep -q ': PASS'; then \
	  tail -n 5 build/eco/$(1)/$(2).log; echo "eco $(1) $(2): FAIL, see build/eco/$(1)/$(2).log"; exit 1; \
	fi
endef

eco-checks: eco-checks-lane eco-checks-top
eco-checks-lane: eco-check-sdc eco-check-moved-dtu_lane eco-check-hold-dtu_lane eco-check-clock-routes-dtu_lane \
  build/eco/dtu_lane/clock_check.txt
eco-checks-top: eco-check-moved-dtu_top eco-check-hold-dtu_top eco-check-clock-routes-dtu_top eco-check-skew \
  eco-flat-timing

eco-check-sdc: FORCE
	@for level in dtu_lane dtu_top; do for mode in func shift; do \
	  bash scripts/check_eco_sdc.sh constraints/$${level}_$$mode.sdc eco/$$level/$${level}_$$mode.sdc; \
	done; done

eco-check-moved-%: FORCE
	$(call eco_check,$*,check_moved,BASE_ODB=build/$*/final.odb ECO_ODB=build/eco/$*/final.odb \
	  $(ECO_OPENROAD) scripts/check_eco_moved.tcl,moved cells)

eco-check-hold-%: FORCE
	$(call eco_check,$*,check_hold_buffers,BASE_ODB=build/$*/final.odb ECO_ODB=build/eco/$*/final.odb \
	  $(ECO_OPENROAD) scripts/check_eco_hold_buffers.tcl,eco hold buffers)

# every clock net with the base's pins and wires
eco-check-clock-routes-%: FORCE
	$(call eco_check,$*,check_clock_routes,python3 scripts/check_eco_clock_routes.py build/$*/final.def \
	  build/eco/$*/final.def $(TECH_LEF),eco clock routes)

eco-check-skew: eco-check-skew-slow eco-check-skew-fast

eco-check-skew-%: FORCE
	$(call eco_check,dtu_top,check_skew_$*,CORNER=$* $(ECO_STA) scripts/check_eco_skew.tcl,eco skew)

# the ECO top with its four ECO lanes, flat, by the base's script in the top's run folder
eco-flat-timing: $(addprefix eco-flat-timing-,slow-func slow-shift fast-func fast-shift)

eco-flat-timing-%: FORCE
	$(call eco_run_folder,dtu_top)
	$(call eco_check,dtu_top,flat_timing_$(subst -,_,$*),(cd build/eco/dtu_top.run && \
	  CORNER=$(word 1,$(subst -, ,$*)) MODE=$(word 2,$(subst -, ,$*)) $(ECO_STA) scripts/flat_timing.tcl),flat timing)

# each check once on an input from tests/cases that it must fail, for the reason given
ECO_CASE_ODB ?= build/dtu_lane/final.odb
ECO_CASE_LANE ?= build/dtu_lane

define eco_expect_failure
	@mkdir -p build/eco/tests
	@echo "eco case $(1): started"
	@status=0; $(2) > build/eco/tests/$(1).log 2>&1 || status=$$?; \
	line=$$(grep -E '^$(3): ' build/eco/tests/$(1).log | tail -n 1); echo "$$line"; \
	if [ $$status -eq 0 ] || ! grep -q ': FAIL, .*$(4)' <<< "$$line"; then \
	  tail -n 5 build/eco/tests/$(1).log; echo "eco case $(1): the check did not fail as it must"; exit 1; \
	fi; \
	echo "eco case $(1): failed as it must"
endef

eco-check-failures: FORCE
	@mkdir -p build/eco/tests
	SOURCE_ODB=$(ECO_CASE_ODB) OUTPUT_ODB=build/eco/tests/moved.odb $(ECO_OPENROAD) tests/cases/eco_moved_cells.tcl \
	  > build/eco/tests/moved_case.log 2>&1
	$(call eco_expect_failure,moved,BASE_ODB=$(ECO_CASE_ODB) ECO_ODB=build/eco/tests/moved.odb \
	  $(ECO_OPENROAD) scripts/check_eco_moved.tcl,moved cells,of the cells moved against)
	SOURCE_ODB=$(ECO_CASE_ODB) OUTPUT_ODB=build/eco/tests/hold.odb $(ECO_OPENROAD) tests/cases/eco_hold_buffers.tcl \
	  > build/eco/tests/hold_case.log 2>&1
	$(call eco_expect_failure,hold_buffers,BASE_ODB=$(ECO_CASE_ODB) ECO_ODB=build/eco/tests/hold.odb \
	  $(ECO_OPENROAD) scripts/check_eco_hold_buffers.tcl,eco hold buffers,against under)
	sed -f tests/cases/eco_sdc_drift.sed eco/dtu_lane/dtu_lane_func.sdc > build/eco/tests/dtu_lane_func.sdc
	$(call eco_expect_failure,sdc,bash scripts/check_eco_sdc.sh constraints/dtu_lane_func.sdc \
	  build/eco/tests/dtu_lane_func.sdc,eco sdc,differs from)
	python3 tests/cases/eco_clock_route_moved.py $(ECO_CASE_LANE)/final.def build/eco/tests/clock_route.def
	$(call eco_expect_failure,clock_routes,python3 scripts/check_eco_clock_routes.py $(ECO_CASE_LANE)/final.def \
	  build/eco/tests/clock_route.def $(TECH_LEF),eco clock routes,routed differently)
	python3 tests/cases/eco_clock_route_wider.py $(ECO_CASE_LANE)/final.def build/eco/tests/clock_route_wider.def
	$(call eco_expect_failure,clock_route_width,python3 scripts/check_eco_clock_routes.py $(ECO_CASE_LANE)/final.def \
	  build/eco/tests/clock_route_wider.def $(TECH_LEF),eco clock routes,routed differently)
	DESIGN=dtu_lane CORNER=slow ODB=$(ECO_CASE_ODB) ARRIVALS_OUT=build/eco/tests/clock_base.txt $(ECO_OPENROAD) \
	  scripts/check_eco_lane_clock.tcl > build/eco/tests/lane_clock_case.log 2>&1
	awk -f tests/cases/eco_lane_clock_late.awk build/eco/tests/clock_base.txt > build/eco/tests/clock_late.txt
	$(call eco_expect_failure,lane_clock,DESIGN=dtu_lane CORNER=slow ODB=$(ECO_CASE_ODB) \
	  BASE_ARRIVALS=build/eco/tests/clock_late.txt $(ECO_OPENROAD) scripts/check_eco_lane_clock.tcl,eco lane clock,moved)
	$(call eco_expect_failure,skew,CORNER=slow TOP_NETLIST=tests/cases/eco_skew_top.v \
	  TOP_SPEF=tests/cases/eco_skew_top.spef SDC=tests/cases/eco_skew_top.sdc LANE_NETLIST=$(ECO_CASE_LANE)/final.v \
	  LANE_SPEF=$(ECO_CASE_LANE)/final_slow.spef $(ECO_STA) scripts/check_eco_skew.tcl,eco skew,against 100.0 ps)
