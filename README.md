# Snowfield-DTU

Snowfield-DTU is the displaced-subtriangle bounding and culling unit of a
ray-tracing core, built on ASAP7 for 900 MHz. It takes base-triangle records
and rays from the BVH traversal unit, walks each ray through the barycentric
subdivision of the triangle's displacement shells, culls the subtriangles
whose boxes the ray misses, and sends the survivors at the subdivision limit
as microtriangle candidates. The top level `dtu_top` holds the ray buffer,
the triangle queue, the ray transform, the shell expansion, the dispatcher
and the candidate merge, and places four copies of the hardened lane
`dtu_lane`.

![dtu_top after global placement: ray buffer and triangle queue in the west column, four lanes in the east, the band along the south edge](runs/dtu_top_place.png)

![dtu_top routed, M3 to M7 of its GDS, from commit 4562be4's build](runs/dtu_top_route.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and ordering
rules are in [doc/interface.rst](doc/interface.rst), and the review findings
with their tests are in [doc/design_review.rst](doc/design_review.rst). Runs
are recorded in [runs/runs.rst](runs/runs.rst).

## Status

Nothing is signed off. RTL freeze stands at commit 0d1916b (`doc/plan.rst`,
section RTL freeze); the only RTL change since is assertion code, armed four
reset cycles after a reset (`runs/gatesim.rst`).

- The lane was rebuilt to GDS on this commit's scripts, with the same
  result as before: its full sign-off run gives SIGNOFF OPEN, with IR drop,
  routing, DRC and LVS passing and two misses in `signoff/pending`, a setup
  miss of 0.55 ps, a hold miss of 7.65 ps at FF and 35 slew pins over
  150 ps. Its own skew check passes (94.2 ps SS, 83.9 ps FF).
- The routed ECO stage is in the flow (`route_rc` and `eco`,
  `runs/eco_stage.rst`) but off for both levels. On the lane its repairs
  (49 cells added, 6 resized) close the misses on paper, but each of four
  runs of its incremental detailed route stopped on a scan pin of an
  untouched flop without access points (DRT-1231), 14 to 35 minutes in.
- The top's early registers are now raised in one pass after the tree
  (`doc/plan.rst`, section Clock trees). On a separate build with lane views
  from the rebuilt lane's tree stage, hold closes at the tree stage (+21.2 ps
  SS, +8.1 ps FF, from -119.7 and -100.4 ps), setup reads -15.1 ps, hold
  buffers fall to 5.93% of cell area, and the stage takes 10.5 minutes
  instead of 49 (`runs/top_clock.rst`). The top's tree stage built by `make`
  on commit 2d4f727's scripts and the lane's final views reads setup -5.3 ps
  and hold +19.7 ps at SS, +8.3 ps hold at FF.
- The top's global route on that tree needed all 50 rounds of overflow
  removal (45 minutes) and left setup at -2,965 ps on its routes. The top now
  stops after 10 rounds (3 minutes, 44 overflows left for the detailed
  router, setup -151.3 ps and hold -86.2 ps before repair). Repair on
  global-route parasitics printed no progress in 75 minutes, so the top is
  still routed without it.
- The top has not been built to GDS on these changes; its routed figures
  below are still those of commit 4562be4's build.
- The top's sign-off configuration now feeds the grid from bumps on a 40 um
  pitch (`signoff/dtu_top_bumps.toml`, written by `make bumps` with
  `scripts/bump_sources.py`), as the plan's feed model states.
- A 10 ps hold uncertainty, the ECO revision's, would raise the hold buffers
  of the tree stage from 1.89% to 3.50% of cell area in the lane and from
  5.93% to 7.73% at the top (separate build), against 8% (`make
  hold-probe-LEVEL`).
- A fresh reading of the plan's clock and power sections gave eight more
  cases, D6 to D13, in `doc/design_review.rst`, all open.

CI passed 14 of 14 steps in a clean clone of commit 25bec7b with an empty
HOME (22 minutes); later commits change only documents.

| target | specification | measured | source |
|---|---|---|---|
| box tests per cycle (workload) | at least 15.2 | 15.41 (lower bound) | bench run `test=workload` |
| lane setup and hold, routed, extracted | 0 at SS and FF | setup -0.55 ps SS on one endpoint; hold -7.65 ps FF on two | `signoff run` |
| lane slew | 150 ps data, 80 ps clock | 35 pins over at SS, worst 225 ps; clocks pass | `signoff run` |
| lane IR drop | at most 1% | 0.662% (4.64 mV), an estimate on the memories' typical-only views | `signoff run` |
| lane routing, DRC, LVS, antennas | clean | 0 violations, DRC and LVS pass, no antenna | `signoff run` |
| lane clock skew | at most 100 ps | 94.2 ps SS, 83.9 ps FF | `scripts/check_clock_skew.tcl` |
| top setup and hold, routed, extracted | 0 at every corner | setup -436.8 ps SS (707 endpoints), hold -374.5 ps SS, -405.5 ps FF | `signoff run` |
| top slew | 150 ps data, 80 ps clock | 3,440 data pins over at SS, worst 1,207 ps; clock 685.9 ps at `disp_data[151]` | `signoff run` |
| top IR drop | at most 2% | 5.36% VDD, 4.62% VSS, over lane 0 | `signoff run` |
| top routing, LVS | clean | one M4 spacing fault at the triangle queue; LVS passes | `signoff run` |
| top gate-level simulation | every run passes | 24 of 24, synthesized and final netlists | `signoff run --only gatesim` |
| flat timing, top with four lanes | 0, skew at most 100 ps | setup -436.8 ps SS; hold -405.5 ps FF; lane 2's clk_en setup -15.2 ps SS; skew 486.9 ps SS | `make flat-timing` |
| hold buffers after the first tree | at most 8% of area | lane 1.89%; top 9.43% (commit 4562be4 build) | `scripts/check_hold_buffers.tcl` |
| hold buffers with the ECO's 10 ps hold uncertainty, tree stage (probe) | base and ECO at most 8% | lane 3.50%; top 7.73% (separate build, 5.93% before) | `make hold-probe-LEVEL` |
| top global route | no overflow | 0 on every layer | top global-route stage |
| lane outline | 1.5:1 at 54% | 155.52 x 103.68 um, 57% after routing | floorplan check |
| top outline | 1.6:1, channels at most 12 um | 397.44 x 248.40 um, 10.37 um channels, 83% | top floorplan check |
| lane cells | at most 78,000 synthesized (1.5 times the planned 52,000) | 43,987 synthesized | `signoff run` |
| top's own cells | limit 45,000 synthesized | 44,684 without buffers and ties (47,915 synthesized) | `signoff run --only size` |
| SLVT share | at most 35% | lane 13.9%; top 9.1% of cells, 8.7% of area | `make check-vt-share-LEVEL` |
| flops behind clock gates | at least 85% | lane 100%; top own 96.2%, whole block 98.8% | `make check-gated-flops-LEVEL` |
| idle to full standard-cell power | at most 15% | lane 0.5%; top alone 17.4% (3.631 of 20.926 mW, estimate) | `make check-power-LEVEL` |
| mutants caught | 26 of 30, 14 of 20 | lane pass; top 25 of 30, control 16 of 20 | `signoff --only mutants` |
| scan chains | every flop on a chain | lane 8 chains, top 4 own and 32 of the lanes, all flushed | `tests/scan` |
| no unknown control output after reset | four-state run | passes, and clk_en follows its rule | `tests/fourstate` |

The top's routed figures are from its final databases of commit 4562be4's
build; the lane's from its build on commit 25bec7b's scripts, whose sign-off
run repeated the earlier build's figures exactly. Power
figures rest on the memories' typical-only views and are estimates.

## Closed and open

Closed: the lane's IR drop, its skew, its memory clock feed, the top's size
and its gate-level check, and the specification with its formats and the bank table, the reference
model with exact-arithmetic checks, the RTL of both levels (frozen), the
testbench's twelve runs (all pass), the lane loop bench, the transform's
unit bench, constraints for `func` and `shift` at both levels, the flow from
synthesis to GDS of both levels with the lane's views written one corner a
session, the scan flush of every chain of both levels, the four-state
Icarus run, the project's own checks of SLVT share, gated flops, idle power,
hold buffers, skew and flat timing (`runs/checks.rst`), the top's global
route without overflow, and full sign-off runs of both levels.

Open, each with its row in `signoff/pending` where the command judges it:

- The top is not yet built on its new clock, links, grid and synthesis, nor
  on the rebuilt lane's views. On a separate build its tree stage now closes
  hold, but its global route reads setup -151.3 ps and hold -86.2 ps before
  repair (the band's shell channels lie about 120 ps deeper on routed clock
  wires than estimated), and repair on global-route parasitics does not
  progress. Why the router took clock nets round lane 0 rather than over it
  on M7 was not found; the regions remove the need for any top clock net to
  cross a lane, which `scripts/check_clock_crossing.py` checks.
- The routed ECO stage is off (`runs/eco_stage.rst`): its incremental route
  stops on scan pins without access points (DRT-1231). The lane's 0.55 ps
  setup miss, 7.65 ps hold miss at FF and 35 slew pins wait for it, as does
  the top's M4 spacing fault. A route of every signal net from the stored
  guides, which worked on a copy of an earlier lane, is the next attempt.
- The top's routed figures (setup -436.8 ps, hold -405.5 ps, 3,440 slew
  pins, IR 5.36% under the all-strap feed) are those of commit 4562be4's
  build. The sign-off configuration now takes the bump feed.
- The top's idle power, 17.4% of its full load on its own, and the block's
  figure with its four lanes, which is not yet reported.
- The top's mutation check catches 25 of 30 against 26. The five survivors
  change no output at the ports (`runs/mutants.rst`), and the sign-off
  mutation check does not simulate RTL assertions.
- The design reviews of the clock, link and grid changes left open cases C1
  to C10 and D6 to D13 (`doc/design_review.rst`).
- The ECO revision (10 ps hold uncertainty, 110 ps data transition) has no
  run yet, and the hand-off views have been built for the lane's base
  revision only (`make handoff-dtu_lane`).
- The lane's skew is 94.2 ps, inside 100 ps but above the 60 ps it should
  leave the top.
- `make signoff` has not been run whole from a clean checkout.

## Hand-off

`make handoff` builds the views that the chip team receives, for both levels
and both revisions, from each level's final files. They are build products
and are not committed. The base revision's views go to `build/handoff/LEVEL`
and the ECO revision's to `build/handoff/LEVEL_eco`, where LEVEL is
`dtu_lane` or `dtu_top`:

| file | content | made from |
|---|---|---|
| `LEVEL.gds` | layout, the top's with its lanes | copy of `final.gds` |
| `LEVEL.lef` | abstract | `flow/lib/handoff_views.tcl`, slow session |
| `LEVEL_slow.lib`, `LEVEL_typical.lib`, `LEVEL_fast.lib` | timing model of `func`, one session a corner, SDC read without its driving cell | `flow/lib/handoff_views.tcl` |
| `LEVEL.v` | final netlist without fill and taps | copy of `final.v` |
| `LEVEL_slow.spef`, `LEVEL_typical.spef`, `LEVEL_fast.spef` | extracted parasitics | copies of `final_CORNER.spef` |
| `LEVEL_func.sdc`, `LEVEL_shift.sdc` | constraints of each mode | copies from `constraints/` (base) or `eco/LEVEL/` (ECO) |
| `manifest.txt` | the checkout's commit and a SHA-256 of each file | |

The base views read `build/LEVEL/final.*` and the ECO views
`build/eco/LEVEL/final.*`. The top's models are written on the lane's models
of the same revision, so `make handoff-dtu_top` also builds the lane's.
`make handoff-dtu_lane`, `handoff-dtu_top`, `handoff-dtu_lane_eco` and
`handoff-dtu_top_eco` build one folder each. The hand-off starts no stage of
a level's build. A missing final file fails the target with its name, so
`make lane-final` or `top-final`, and for the ECO folders the ECO
revision's own run, must have come first. Each OpenROAD
session takes four threads, and the targets are meant to run one at a time.
The integration notes are in [doc/integration.rst](doc/integration.rst).

`make handoff-dtu_lane` ran on the lane's final files of this commit's build
(11 files in about two minutes). The other three folders need final files
that this commit's build does not have.

## Tools

The project needs the installed tools of this machine: Verilator, Icarus
Verilog, Yosys (with `read_slang`), OpenROAD and OpenSTA, KLayout with its
Python module, Python 3, the ASAP7 platform of OpenROAD-flow-scripts
(`$FLOW_HOME`), and the sign-off command `signoff`, which judges every level.
Only SIGNOFF PASS from `signoff` counts as signed off.

## Test command

    make ci

`make ci` runs the model's self-check, the regeneration checks of the bank
table and the bench cases, the exact-arithmetic bound checks, the transform
and lane loop benches, `signoff run --only lock,design,bench,coverage,mutants`
at both levels, the lane's flow through global placement with its checks, the
floorplan check, the scan flush of the lane, the four-state run of the top,
and `signoff run --early` on the lane's placed database and the top's
synthesized netlist. It prints `N passed, N failed` and takes about 25
minutes. `.ci/run` calls it on a clean checkout.

`make lane-final` builds the lane to GDS and writes its views (about 85
minutes at eight threads, most of it in detailed routing), and `make
top-final` then builds the top to GDS (about three hours at 12 threads,
two of them in detailed routing). `make checks` runs the project's
own checks on the final databases (`runs/checks.rst`). `make signoff`
builds both levels to GDS and runs `signoff run` on each, then the project's
own checks, and fails when any of them fails.
