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

![dtu_top placed (commit ebdd378's scripts): ray buffer and triangle queue in the west column, four lanes in the east, the band along the south edge, link registers in the middle channel](runs/dtu_top_place.png)

![dtu_top routed, M3 to M7 of its GDS, on the current RTL (commit 389c5c2's scripts)](runs/dtu_top_route.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and ordering
rules are in [doc/interface.rst](doc/interface.rst), and the review findings
with their tests are in [doc/design_review.rst](doc/design_review.rst). Runs
are recorded in [runs/runs.rst](runs/runs.rst).

## Status

`dtu_lane` is signed off on the current RTL (SIGNOFF PASS, build on commit
87f440b's scripts), with its skew within the plan's 60 ps lane budget. Built
again from synthesis on a new machine (commit 00c328a's scripts, each stage
at the signed-off build's thread count, which the Makefile now pins), it
repeated every figure and again gave SIGNOFF PASS, and so did a second
rebuild on commit 887ece1's scripts (`runs/lane_study.rst`).
`dtu_top`, the lane's ECO revision and the top's ECO revision are not.
Commit 4aaeaf9 mended the RTL of both levels (the
dispatcher's overtaking loads and the assertions' arming); its records are
in `runs/top_control.rst`, `runs/gatesim.rst`, `runs/lane_study.rst` and
`runs/eco_revision.rst`.

- The dispatcher opens no bundle on a lane that a shell channel is still
  loading. The bench's case `corner`, run after `zero` at full rate
  (`+burst`), fails before the mend and passes after it; the workload stays
  at 15.41 box tests per cycle.
- The assertions arm after four reset cycles counted by a register in
  `dtu_top` and `dtu_lane`, whether or not checking was on during reset
  (`tests/arming`, CI step `arming`). Synthesis removes the register, but
  its removal moves Yosys's mapping (lane 43,221 cells against 43,987), so
  the lane was laid out again; its skew then came to 63.0 ps at SS, over
  the plan's 60 ps lane budget, which `make lane-check` did not judge.
- The lane's tree is balanced after the builder by the balancing script
  that the top uses, now shared (`flow/lib/clock_balance.tcl`): delay
  buffers of the builder's chains above late registers are taken out, late
  gates move up the tree, and early groups are raised, each round
  legalized before it is measured. `make lane-check` judges the lane's skew
  against 60 ps at both corners, and failed on the previous build (63.0 ps).
  The lane was laid out again from its tree stage and signed off: skew
  43.5 ps at SS and 41.2 ps at FF, setup +8.8 ps SS, hold +11.0 ps FF,
  worst data slew 140.7 ps (`runs/lane_study.rst`). The lane's ECO and
  the top on the rebuilt lane are described below.
- The ECO's detailed route holds the clock nets as special nets: each
  clock net's wire is taken off the net, its shapes stand in as special
  wires, which the router routes round, and the wire goes back after the
  route. The lane's ECO on commit 02b0b21's scripts so kept all 1,051 clock
  nets' 45,182 wire segments, but the router does not keep corner-spacing
  and line-end rules from special wires: sign-off found 223 such violations
  beside clock wires, 34 pins over 110 ps, and the lane clock check failed
  at SS (skew +7.2 ps) from new wires at default spacing beside the tree's
  double-spaced roots. The held route (`flow/lib/held_route.tcl`) now
  widens rule segments on their long sides by the rule's extra spacing,
  runs the router's rule check with every wire back, in windows, and
  routes the signal nets of each marker between a clock and a signal net
  again round blockages, each route and check in a session of its own
  (in the route's session the check read the router's stale copy of the
  design and found nothing). Its test on the flow's gcd example passes
  (`tests/held_route`). On the lane rebuilt again (commit 887ece1's
  scripts) the ECO's second round left 230 markers beside clock wires,
  and its three cleanup rounds took them to 14, 7 and 4. Every ECO check
  passes, the clock check among them (each pin within 5.6 ps of the base,
  skew 39.9 ps at SS); sign-off finds the 4 corner-spacing violations (223
  before the cleanup), 3 of them in the deck. The ECO's trim stage now
  gives the drivers of nets over the 110 ps limit their SLVT twins, which
  move no wire (commit 619d037): the pins over at SS went from 20 (worst
  157.6 ps) to 6 (worst 137.7 ps), on two nets of wire buffers whose
  routes came out longer than the repair had assumed. The ECO lane is not
  signed off (`runs/eco_revision.rst`). The ECO's stages now run again
  only when their inputs' content changes, as the closure's stages do
  (commit 619d037); before, a new checkout built both revisions again.
- `make signoff` builds both ECO revisions, runs their sign-off
  configurations and the ECO checks, and judges the block's idle figure
  (`check-power-block`: 4.0%, estimate) against 15%, with each level's own
  figure as information. It has not been run whole.
- The top's tree now moves late clock gates up the tree and raises the
  registers of each net below a gate (`runs/top_clock.rst`), and the
  middle channel between the lane rows is kept out of global placement
  and opened again for the links, the tree and repair
  (`runs/top_route.rst`). On the signed-off lane the shared balancing
  script's late-gate step had left an ICGx1 driving 132 ps of slew and
  the registers spread over 92.0 ps at SS; the top now sizes its clock
  gates for their loads between the late-gate step and the raising
  (commit 39a893b), and its tree stage reads a spread of 55.1 ps at SS
  and 54.8 ps at FF (estimates) with 3,675 hold buffers against 4,080. On
  that build the top met setup and hold at global route (+9.5 ps SS; hold
  +20.1 ps SS and +2.1 ps FF; 206 overflows left in the west column). The
  build folder was lost with its machine; built again on the rebuilt lane
  (commit 048e2f1's scripts) it met setup and hold at global route with
  281 overflows left within 10 um of the west edge. The hold repair of the
  580 west input bits, whose registers are clocked about 43 ps after the
  ports' reference at FF, chained five or six BUFx2 on each, and those
  cells filled the column beside the ports. The top's hold repair may now
  use the library's RVT hold buffers (commit 66f01e2), and where a hold
  miss is left it repairs hold again without setup margin (commit
  389c5c2). Triangle ports moved above the queue gave 1,535 overflows and
  were taken back.
- The top on the current RTL has been routed (commit 389c5c2's scripts,
  on the views of the lane built on commit 887ece1's): 87 overflows at
  global route, hold cells 3.09%, and the detailed router came to one
  violation left (an M4 spacing fault at the triangle queue's upper
  memory) in 6,452 s at twelve threads. Its partial sign-off (slack,
  electrical, clocks, routing) is open: setup -1.0 ps at SS at one input
  port's path, hold -7.2 ps at FF at one scan hop, which the global-route
  stage's hold repair left in both passes, 1,601 data pins over 150 ps at
  SS (worst 382.5 ps), clock slew 66.9 ps at TT at 2 pins, and the M4
  fault. The earlier build's 78 M6 shorts and 19 supply shorts at the
  lanes' supply pins are gone. Flat timing: setup -0.4 ps at SS, hold
  -7.2 ps at FF, skew 110.9 ps at SS against 100 ps (200.1 ps before).
  Drc, LVS, IR drop and gate-level runs were not run on it
  (`runs/top_route.rst`).

Figures below are from these builds unless a row says otherwise: the lane
on commit 87f440b's scripts (rebuilt on commit 00c328a's with the same
figures, and again on commit 887ece1's), the lane's ECO rounds on commit
887ece1's (on the lane built on it) with its trim and later stages on
commit 619d037's, and the top from its tree stage to GDS on commit
389c5c2's (on the views of the lane built on commit 887ece1's scripts).
Rows marked "earlier build" are of the top built on the RTL before commit
4aaeaf9 (commit 6dea9cf's scripts). CI passed 16 of 16 in a clean clone
on commit 887ece1 (the steps took 1,375 s, beside the lane's synthesis and
placement), on commit 107981f (1,804 s, beside the lane ECO's sign-off),
on commit e80fffb (1,336 s, beside the top's tree stage) and on commit
0a0abc2 (1,916 s, beside two probes on the top); the later commits change
records and documents only.

| target | specification | measured | source |
|---|---|---|---|
| box tests per cycle (workload) | at least 15.2 | 15.41 (lower bound) | bench run `test=workload` |
| lane setup and hold, routed, extracted | 0 at SS and FF | setup +8.8 ps SS, hold +11.0 ps FF (pass) | `signoff run` |
| lane slew | 150 ps data, 80 ps clock | 0 pins over, worst 140.7 ps SS; clocks pass (38.5 ps) | `signoff run` |
| lane IR drop | at most 1% | 0.645% (4.51 mV), an estimate on the memories' typical-only views | `signoff run` |
| lane routing, DRC, LVS, antennas | clean | 0 violations, DRC and LVS pass, no antenna | `signoff run` |
| lane clock skew | at most 100 ps across the hierarchy; the plan's lane budget 60 ps, 40 ps left to the top | 43.5 ps SS, 41.2 ps FF (pass against 60 ps) | `make lane-check` (`scripts/check_clock_skew.tcl`) |
| lane ECO: setup, and hold with 10 ps uncertainty | 0 at every corner | pass; setup +5.1 ps, hold +2.1 ps | `signoff run signoff/dtu_lane_eco.toml` |
| lane ECO: data transition | 110 ps | 6 pins over at SS, worst 137.7 ps (20 and 157.6 ps before the trim's swaps); none at TT and FF | `signoff run signoff/dtu_lane_eco.toml` |
| lane ECO: moved cells, hold buffers | at most 2%; under 8% | 0.03% (14 cells); 3.39% | `make eco-check-moved-dtu_lane eco-check-hold-dtu_lane` |
| lane ECO: clock wires and arrivals | as the base's | all 1,051 clock nets' 45,182 segments kept; each pin within 5.6 ps of the base, mean -2.4 ps SS and -1.3 ps FF, skew 39.9 ps SS and 38.6 ps FF (pass) | `make eco-check-clock-routes-dtu_lane build/eco/dtu_lane/clock_check.txt` |
| lane ECO: routing and DRC | clean | 4 corner-spacing violations beside clock wires; deck 3 markers on 36 of 176 windows | `signoff run signoff/dtu_lane_eco.toml` |
| lane ECO: equivalence, frozen items, LVS, gate-level runs | pass | pass | `signoff run signoff/dtu_lane_eco.toml` |
| top setup and hold at global route | met before detailed route | +6.9 ps SS, hold +18.3 ps SS and -14.0 ps FF at one scan hop (commit 389c5c2's scripts) | top global-route stage |
| top global route | no overflow | 87 overflows in 32 entries after repair, 30 of them within 10 um of the west edge at y 90 to 100 um (107 before repair; commit 389c5c2's scripts) | top global-route stage |
| top hold buffers | at most 8% of area | 2.29% after the tree stage, 3.09% at global route and on the final database (commit 389c5c2's scripts) | `scripts/check_hold_buffers.tcl` on the stage databases |
| top setup and hold, routed | 0 at every corner | setup -1.0 ps SS (one input port's path); hold -7.2 ps FF (one scan hop); the rest pass (commit 389c5c2's scripts) | `signoff run --only` (partial) |
| top slew, routed | 150 ps data, 80 ps clock (60 ps at TT) | 1,601 data pins over at SS, worst 382.5 ps; clock 66.9 ps at TT, 2 pins | `signoff run --only` (partial) |
| top routing, routed | clean | 1 M4 spacing fault at the triangle queue's upper memory; no shorts (81 violations and 19 supply shorts on the earlier build) | `signoff run --only` (partial) |
| top IR drop | at most 2% | passes under the bump feed (commit c98d53b's build) | `signoff run --only` (partial) |
| top gate-level simulation | every run passes | 24 of 24, synthesized and final netlists (earlier build) | `signoff run --only gatesim` |
| flat timing, top with four lanes | 0, skew at most 100 ps | setup -0.4 ps SS; hold +23.4 ps SS, -7.2 ps FF; skew 110.9 ps SS, 87.7 ps FF (commit 389c5c2's scripts; 200.1 ps SS on the earlier build) | `make flat-timing` |
| top tree spread at the tree stage (estimate) | skew at most 100 ps once routed | 55.1 ps SS, 54.8 ps FF (92.0 ps SS before the gates were sized) | `scripts/clock_arrivals.tcl` |
| lane outline | 1.5:1 at 54% | 155.52 x 103.68 um, 57% after routing | floorplan check |
| top outline | 1.6:1, channels at most 12 um | 397.44 x 248.40 um, 10.37 um channels, 83% | top floorplan check |
| lane cells | at most 78,000 synthesized | 43,221 synthesized | `signoff run` |
| top's own cells | limit 45,000 synthesized | 47,918 synthesized; 44,684 without buffers and ties on the netlist before commit 4aaeaf9 | `signoff run --only size` |
| SLVT share | at most 35% | lane 14.5% of cells, 14.8% of area; top 9.1% of cells (earlier build) | `make check-vt-share-LEVEL` |
| flops behind clock gates | at least 85% | lane 100%; top own 96.2%, whole block 98.8% | `make check-gated-flops-LEVEL` |
| idle to full standard-cell power | at most 15% (the block's) | block 4.0% (estimate, top at its tree stage); top alone 20.7%; lane 0.7% | `make check-power-block` |
| mutants caught | 26 of 30, 14 of 20 | lane pass; top 25 of 30, control 16 of 20 | `signoff --only mutants` |
| scan chains | every flop on a chain | lane 8 chains, top 4 own and 32 of the lanes, all flushed | `tests/scan` |
| no unknown control output after reset | four-state run | passes, and clk_en follows its rule | `tests/fourstate` |

Power figures and paths through the memories rest on the memories'
typical-only views and are estimates.

## Closed and open

Closed: the lane's sign-off on the current RTL (`runs/lane_study.rst`),
the specification with its formats and the bank table, the reference model
with exact-arithmetic checks, the RTL of both levels (frozen, with the mends
of commit 4aaeaf9), the testbench's twelve runs (all pass), the arming run,
the lane loop bench, the transform's unit bench, constraints for `func` and
`shift` at both levels, the flow from synthesis to GDS of both levels with
the lane's views written one corner a session, the scan flush of every
chain of both levels, the four-state Icarus run, the top's size and its
gate-level check, the held route's test on the flow's gcd example, the
project's own checks of SLVT share, gated flops, idle power, hold
buffers, skew, floorplan and flat timing (`runs/checks.rst`), and the
top's IR drop under the bump feed.

Open, each with its row in `signoff/pending` where the command judges it:

- The top on the current RTL is routed but not signed off: setup misses by
  1.0 ps at one input port's path, hold by 7.2 ps at FF at one scan hop
  that both passes of the global-route stage's hold repair left, 1,601
  data pins are over 150 ps at SS (the global-route stage repairs timing
  only, and only the trim stage's SLVT swaps act on slew), 2 clock pins
  are over 60 ps at TT, one M4 spacing fault is left, and the flat skew
  is 110.9 ps at SS against 100 ps. Drc, LVS, IR drop and gate-level runs
  were not run on it (`runs/top_route.rst`). Repairing slew on the global
  routes took 662 s in a session of its own (1,577 pins over to 11), but
  within the global-route stage it stalled or crashed the global router,
  and so did hold buffers that a script placed in front of the hop's pin; the
  repair needs a stage of its own, which the flow does not yet have.
- The lane's ECO revision (its rounds on commit 887ece1's scripts) keeps
  every clock wire and passes every ECO check, but sign-off finds 4
  corner-spacing violations beside clock wires that the held route's
  cleanup left, and 6 pins over the 110 ps transition at SS on two nets of wire buffers,
  from the full route of the signal nets after each repair; their drivers
  are already SLVT, and larger drivers would need their wires routed
  again.
- The top's ECO revision has not been built; it runs on the routed top,
  now built but not signed off, and on the ECO lane's views. The hand-off
  views exist for the lane's base revision (signed-off build) and its ECO
  revision (not signed off).
- The assertions' arming register changes the lane's synthesized netlist
  (43,221 cells against 43,987), though synthesis removes the register.
- The top's idle power alone reads 20.7% of its full load against 15%; the
  block's figure with its four lanes is 4.0% (estimate).
- The top's mutation check catches 25 of 30 against 26. The five survivors
  change no output at the ports (`runs/mutants.rst`).
- The design reviews of the clock, link and grid changes left open cases C1
  to C10 and D6 to D13 (`doc/design_review.rst`).
- `make signoff` has not been run whole from a clean checkout. On the
  last machine the lane took about 1.6 hours from synthesis to its views,
  its ECO's first round 38 minutes and its second 112 with three cleanup
  rounds (eight threads), and the top 55 minutes to its global route; the
  top's detailed route took 3.2 hours at 12 threads on the earlier,
  congested floorplan.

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

`make handoff-dtu_lane` ran on the signed-off lane (commit 87f440b's
scripts, 11 files, about three minutes) and `make handoff-dtu_lane_eco` on
its ECO of commit 02b0b21's scripts, which is not signed off. The top's two
folders need final files that the top's current build does not yet have.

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
floorplan check, the scan flush of the lane, the four-state run of the top, the arming run,
`signoff run --early` on the lane's placed database and the top's
synthesized netlist, and the held route's test on the flow's gcd example
(`tests/held_route`). It prints `N passed, N failed` and took 27 minutes
beside the lane's detailed route (16 of 16 passed, commit 5c9c5ac).
`.ci/run` calls it on a clean checkout.

`make lane-final` builds the lane to GDS and writes its views (1.7 hours
from synthesis on the current machine: 8 minutes for the tree and 29 for
the global route at five threads, 59 of detailed routing at 14), and `make
top-final` then builds the top to GDS (about three hours at 12 threads,
two of them in detailed routing). `make checks` runs the project's
own checks on the final databases (`runs/checks.rst`). `make eco-lane`
builds the lane's ECO revision from the lane's final database (two rounds
of 4,307 and 4,180 s at eight threads, most of it the full route, then
about six minutes), and `make eco-check-failures` shows each ECO check failing on its
case. `make signoff`
builds both levels to GDS and runs `signoff run` on each, then the project's
own checks, and fails when any of them fails.
