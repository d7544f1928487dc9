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

![dtu_top routed, M3 to M7 of its GDS, from its build on the signed-off lane (commit 6dea9cf's scripts)](runs/dtu_top_route.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and ordering
rules are in [doc/interface.rst](doc/interface.rst), and the review findings
with their tests are in [doc/design_review.rst](doc/design_review.rst). Runs
are recorded in [runs/runs.rst](runs/runs.rst).

## Status

`dtu_lane` is signed off on the current RTL: its build on commit 78dbd7b's
scripts gives SIGNOFF PASS. `dtu_top` is not signed off, and has not been
built past its tree stage on the current RTL. Commit 4aaeaf9 mended the RTL
of both levels, and the issue's records are in `runs/top_control.rst`,
`runs/gatesim.rst`, `runs/lane_study.rst` and `runs/eco_revision.rst`.

- The dispatcher opens no bundle on a lane that a shell channel is still
  loading. Before, a lane could take its next bundle on its other half
  while its last load still had eight grid transfers to go, and that
  bundle's rays and end overtook them on the link (wrong, missing and extra
  candidates). The bench's new case `corner`, run after `zero` at full rate
  (`+burst`), fails on the RTL before the commit and passes on it; the
  workload stays at 15.41 box tests per cycle.
- The assertions now arm after four reset cycles counted by a register in
  `dtu_top` and `dtu_lane`, whether or not assertion checking was on during
  the reset (`tests/arming`, CI step `arming`). Only assertions read the
  register and synthesis removes it, but its removal moves Yosys's mapping:
  the lane's synthesized netlist has 43,221 cells against 43,987 before.
  No form of the count that Yosys does not read was found that runs with
  checking off and passes the sign-off design check (`runs/gatesim.rst`).
  The lane was therefore laid out again, on commit 78dbd7b's scripts at
  eight threads: SIGNOFF PASS with setup +6.5 ps SS, hold +14.1 ps FF,
  worst data slew 138.6 ps, no routing violation, DRC and LVS passing. Its
  skew is 63.0 ps at SS, within 100 ps but 3 ps over the plan's 60 ps
  budget for the lane. The lane's ECO revision has not been built on it.
- The top on the current RTL (47,918 cells synthesized), on the new lane's
  views, was placed at setup -22.4 ps SS and its tree stage ended at
  -26.1 ps SS with hold +6.7 ps FF and 5.42% hold buffers; its global route
  read setup -148.6 ps SS, hold -28.6 ps FF and 1,522 overflows before
  repair, and was stopped in its first repair round to land these records
  (`runs/top_clock.rst`).
- The ECO stage no longer takes the clock nets' wires off in its full route,
  and two new ECO checks compare the clock nets' wires and the ECO lane's
  clock arrivals with the base's, each seen to fail on a bad input. A probe
  on the flow's `gcd` example shows that the detailed router still routes a
  kept clock net again (one of six), and no router option leaves named nets
  alone (`runs/eco_revision.rst`). Neither ECO revision has been built on
  these scripts.
- `make signoff` now builds both ECO revisions, runs their sign-off
  configurations and the ECO checks, and judges the block's idle figure
  (`check-power-block`) against 15%, with each level's own figure as
  information. It has not been run whole.

The bullets below are of the builds on the RTL before commit 4aaeaf9; so
are the table's top and lane ECO rows.

- The lane's memory clock chains now put every repeater on a placeable
  site and hold each stage within 60 um, and its global-route stage repairs
  again after each legalization until a round adds nothing
  (`runs/lane_study.rst`). Its routed ECO stage is off, which takes about
  2.5 hours out of its build. On the previous netlist the lane gave
  SIGNOFF PASS with setup +8.8 ps SS, hold +12.8 ps FF, worst data slew
  148.5 ps and skew 43.4 ps.
- The top's global-route stage repairs setup and hold on global-route
  parasitics in rounds that now hold unchanged cells in place while new and
  resized ones are legalised, and stop once setup and hold meet. Rebuilt on
  the signed-off lane (commit 6dea9cf's scripts, trim stage of commit
  ecb3e40), it met hold at both corners and left setup at -124.5 ps; the
  routed build read setup -118.1 ps SS and hold +20.6 ps SS and +0.3 ps FF
  on the flow's extraction, with 49 routing violations (46 on M6 at the
  lanes' supply pins) after 11,421 s of detailed routing at 12 threads. Its
  partial sign-off run fails setup at SS only (-118.1 ps, 34 endpoints, the
  transform's `p2_offset` registers), passes hold at every corner, and finds
  1,491 data pins over 150 ps at SS (`runs/top_route.rst`).
- The cause found for the top's setup and crowding: the input ports' hold
  buffers (2,749 in the 15 um strip along the west edge) fill the space that
  the transform shares. They were sized on the tree stage's estimates, by
  which the ingest registers came 95 ps after the port budgets' reference
  register at FF; on the routed build they come 58 ps after it, and the
  input paths keep a median 49.8 ps of hold slack. The tree stage's
  estimates miss the band's clock nets, which the router takes round the
  band's congestion: routed, the band's registers came +55.3 ps later than
  estimated on average and up to +135.6 ps, the other regions within
  +19 ps (`runs/top_clock.rst`). Flat timing of the top with its four lanes
  on these matching builds fails only on skew: 200.1 ps at SS and 139.2 ps
  at FF, all of it the top tree's spread; no lane path is worse than the
  top's own, and every register is clocked (`runs/checks.rst`).
- The raise buffer that drives a leaf's registers now has the leaf buffer's
  size (commit 3f70821), which at the tree stage took the worst estimated
  slew on those pins from 48.5 to 32.1 ps; at global route the top on it
  ended at setup -69.9 ps SS and hold +2.1 ps FF (against -124.5 and
  +10.0 ps). The top has not been routed on it.
- A routed ECO stage on the top that routes only the changed nets sent 73
  of them round the lanes through the full middle channel (setup
  -2,614.9 ps), so the top's stage stays off and its build was taken back
  to its routes (`runs/top_route.rst`).
- Most of the top's slew misses are nets that the global router takes round
  a lane on M2 and M3 instead of over it on M7 (a 110 um net routed about
  250 um, 476 ps). Resistance-aware layer assignment does not move them; the
  trim stage's swaps to SLVT take 2,020 pins to 1,574 on the earlier build
  but cannot reach those nets. The cause in the global router is not found.
- The block's idle power, top and four lanes in one gate-level run, reads
  3.7% of full load against 15% (estimate, top at its tree stage,
  `runs/checks.rst`). The top alone reads 19.6%.
- The lane's ECO revision is built (`make eco-lane`, `runs/eco_revision.rst`)
  in two rounds of the routed ECO stage, each of SLVT swaps, added cells
  and a full route: the pins over the ECO's 110 ps went from 666 to 36
  after the first and to 26 after the second (worst 163.2 ps at SS; 1 at
  TT, none at FF), with setup +5.2 ps and hold +5.5 ps at FF with 10 ps
  uncertainty, 0.04% of cells moved and 3.16% hold buffers. Each full route
  gives untouched nets new wires, so the misses move rather than vanish.
  Its sign-off run gives SIGNOFF OPEN: electrical is open on those 26
  pins, listed in `signoff/pending`. A third round that routes only the
  changed nets stopped twice on pins without access points (DRT-1231) of
  untouched registers, each time at the router's third round and about
  1.5 hours into an attempt, and was not finished; the two-round ECO
  stands (`runs/eco_revision.rst`). The top's ECO has not been run.

The lane's figures below are from its build on commit 78dbd7b's scripts
(the current RTL), and its sign-off run of this session. The top's routed figures are from its build on the signed-off lane
(commit 6dea9cf's scripts to detailed route, commit ecb3e40's trim stage);
its sign-off figures, from a partial run (slack, electrical, clocks,
routing), are not recorded in `runs/signoff.csv`; its flat timing is from
`make -k flat-timing` on that build and the signed-off lane. The lane ECO's figures are from `make
eco-lane` on commit 6dea9cf's scripts, on that signed-off lane. Commit
3f70821 changes the top's tree stage, so the top's build of these figures
is on the scripts before it. The top's and the lane ECO's builds are of the
RTL before commit 4aaeaf9. CI passed 15 of 15 on commit cab54b7 in a clean clone (39 minutes beside
the top's build); the later commits change records and this file.

| target | specification | measured | source |
|---|---|---|---|
| box tests per cycle (workload) | at least 15.2 | 15.41 (lower bound) | bench run `test=workload` |
| lane setup and hold, routed, extracted | 0 at SS and FF | setup +6.5 ps SS, hold +14.1 ps FF (pass) | `signoff run` |
| lane slew | 150 ps data, 80 ps clock | 0 pins over, worst 138.6 ps SS; clocks pass (43.8 ps) | `signoff run` |
| lane IR drop | at most 1% | 0.669% (4.68 mV), an estimate on the memories' typical-only views | `signoff run` |
| lane routing, DRC, LVS, antennas | clean | 0 violations, DRC and LVS pass, no antenna | `signoff run` |
| lane clock skew | at most 100 ps (the plan's budget 60 ps, 40 ps left to the top) | 63.0 ps SS (3 ps over the budget), 46.7 ps FF | `scripts/check_clock_skew.tcl` |
| lane ECO: setup, and hold with 10 ps uncertainty | 0 at every corner | pass; setup +5.2 ps SS, hold +5.5 ps FF | `signoff run signoff/dtu_lane_eco.toml` |
| lane ECO: data transition | 110 ps | 26 pins over at SS, worst 163.2 ps; 1 at TT; none at FF (from 666 and 148.5 ps on the base) | `signoff run signoff/dtu_lane_eco.toml` |
| lane ECO: moved cells, hold buffers | at most 2%; under 8% | 0.04% (18 cells); 3.16% | `make eco-check-moved-dtu_lane eco-check-hold-dtu_lane` |
| lane ECO: equivalence, routing, LVS, DRC | pass | pass | `signoff run signoff/dtu_lane_eco.toml` |
| top setup and hold, routed, extracted | 0 at every corner | setup -118.1 ps SS (34 endpoints); hold passes at every corner | `signoff run --only` (partial) |
| top slew | 150 ps data, 80 ps clock | 1,491 data pins over at SS, worst 322.5 ps; clock 71.3 ps at TT, 4 pins | `signoff run --only` (partial) |
| top IR drop | at most 2% | passes under the bump feed (commit c98d53b's build; not run on the new one) | `signoff run --only` (partial) |
| top routing, LVS | clean | 81 rule violations (78 M6 shorts at the lanes' supply pins), 19 supply shorts; LVS not run on this build | `signoff run --only` (partial) |
| top gate-level simulation | every run passes | 24 of 24, synthesized and final netlists | `signoff run --only gatesim` |
| flat timing, top with four lanes | 0, skew at most 100 ps | setup -118.1 ps SS (the top's own paths); hold +20.6 ps SS, +0.3 ps FF; clk_en setup at least +269.7 ps SS; skew 200.1 ps SS, 139.2 ps FF (matching builds) | `make flat-timing` |
| hold buffers after the first tree | at most 8% of area | lane 3.30%; top 5.54% at its tree stage and 6.47% routed (8,213 cells, build on the signed-off lane) | `scripts/check_hold_buffers.tcl` |
| hold buffers with the ECO's 10 ps hold uncertainty, tree stage (probe) | base and ECO at most 8% | lane 3.50%; top 7.73% (separate build, 5.93% before) | `make hold-probe-LEVEL` |
| top global route | no overflow | 1,190 overflows after 10 rounds (M2 365, M4 248, M6 552), left to the detailed router (build on the signed-off lane) | top global-route stage |
| lane outline | 1.5:1 at 54% | 155.52 x 103.68 um, 57% after routing | floorplan check |
| top outline | 1.6:1, channels at most 12 um | 397.44 x 248.40 um, 10.37 um channels, 83% | top floorplan check |
| lane cells | at most 78,000 synthesized (1.5 times the planned 52,000) | 43,221 synthesized | `signoff run` |
| top's own cells | limit 45,000 synthesized | 44,684 without buffers and ties (47,915 synthesized) | `signoff run --only size` |
| SLVT share | at most 35% | lane 14.5% of cells, 14.8% of area; top 9.1% of cells, 8.7% of area | `make check-vt-share-LEVEL` |
| flops behind clock gates | at least 85% | lane 100%; top own 96.2%, whole block 98.8% | `make check-gated-flops-LEVEL` |
| idle to full standard-cell power | at most 15% | block 3.7% (estimate, top at its tree stage); top alone 19.6%; lane 0.6% | `scripts/check_block_power.tcl` |
| mutants caught | 26 of 30, 14 of 20 | lane pass; top 25 of 30, control 16 of 20 | `signoff --only mutants` |
| scan chains | every flop on a chain | lane 8 chains, top 4 own and 32 of the lanes, all flushed | `tests/scan` |
| no unknown control output after reset | four-state run | passes, and clk_en follows its rule | `tests/fourstate` |

Power figures and paths through the memories rest on the memories'
typical-only views and are estimates.

## Closed and open

Closed: the lane's sign-off on the current RTL (SIGNOFF PASS on its build
of commit 78dbd7b's scripts, `runs/lane_study.rst`), the
specification with its formats and the bank table, the reference model with
exact-arithmetic checks, the RTL of both levels (frozen, with the mends of
commit 4aaeaf9), the testbench's twelve runs (all pass), the arming run, the lane loop bench, the
transform's unit bench, constraints for `func` and `shift` at both levels,
the flow from synthesis to GDS of both levels with the lane's views written
one corner a session, the scan flush of every chain of both levels, the
four-state Icarus run, the top's size and its gate-level check, the
project's own checks of SLVT share, gated flops, idle power, hold buffers,
skew, floorplan and flat timing (`runs/checks.rst`), and the top's IR drop
under the bump feed.

Open, each with its row in `signoff/pending` where the command judges it:

- The top, its ECO and the lane's ECO have not been built on the RTL of
  commit 4aaeaf9; the lane has, and is signed off.
- The lane's skew is 63.0 ps at SS on the current netlist, 3 ps over the
  plan's 60 ps budget for the lane (within the specification's 100 ps).
- The assertions' arming register changes the lane's synthesized netlist
  (43,221 cells against 43,987), though synthesis removes the register.
- The ECO keeps the clock nets' wires, but the detailed router can still
  route them again (probe on `gcd`), so the ECO's clock-route check is
  expected to fail until the router is kept off the clock nets.
- The top, routed on the signed-off lane, misses setup by 118.1 ps at SS,
  leaves hold at FF +0.3 ps (no room for flat timing's 4 to 6 ps), has
  1,491 data slew pins over 150 ps and 49 routing violations (M6 shorts at
  the lanes' supply pins, left in lane 2's obstruction beside the full
  middle channel). Its routed ECO stage cannot route a repair of that size
  in the channels as loaded. The next changes belong to the tree (the
  band's clock nets, and hold repair of the ports on parasitics that the
  routed tree confirms) and to the channels' load (`runs/top_route.rst`,
  `runs/top_clock.rst`).
- Flat timing of the top with its four lanes on matching builds fails on
  skew (200.1 ps at SS, 139.2 ps at FF, the top tree's own spread) and on
  the top's setup (-118.1 ps); hold at FF has 0.3 ps.
- The top's idle power alone reads 19.6% of its full load against 15%; the
  block's figure with its four lanes is 3.7% (estimate).
- The top's mutation check catches 25 of 30 against 26. The five survivors
  change no output at the ports (`runs/mutants.rst`).
- The design reviews of the clock, link and grid changes left open cases C1
  to C10 and D6 to D13 (`doc/design_review.rst`).
- The lane's ECO revision misses the 110 ps transition limit on 26 pins
  at SS (worst 163.2 ps) after two rounds, each ended by a full route; a
  third round that routes the changed nets alone stops on pins without
  access points of untouched registers, one pin an attempt. The top's ECO revision has not been run, since
  the top's base is not closed. The hand-off views have been built for the
  lane's base and ECO revisions only.
- `make signoff` has not been run whole from a clean checkout. It now
  builds both ECO revisions too, and its stages take longer than one
  session: the lane about 2.5 hours to GDS on its previous netlist (its
  current netlist's detailed route is slower, above), each of the lane's two
  ECO rounds about 2.7 hours at four threads, the top about 4.5 hours at 12
  threads, 3.2 of them in detailed routing (the build on the signed-off
  lane).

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

`make handoff-dtu_lane handoff-dtu_lane_eco` ran on the lane's base and ECO
final files of this commit's builds (11 files each, five minutes for both).
The top's two folders need final files that this commit's builds do not
have.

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

`make lane-final` builds the lane to GDS and writes its views (about 2.6
hours from placement at six threads beside the top's route, two of them in
detailed routing), and `make
top-final` then builds the top to GDS (about three hours at 12 threads,
two of them in detailed routing). `make checks` runs the project's
own checks on the final databases (`runs/checks.rst`). `make eco-lane`
builds the lane's ECO revision from the lane's final database (10,897 s for
its ECO stage at four threads, most of it the full route, then about five
minutes), and `make eco-check-failures` shows each ECO check failing on its
case. `make signoff`
builds both levels to GDS and runs `signoff run` on each, then the project's
own checks, and fails when any of them fails.
