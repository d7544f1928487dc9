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

- The routed ECO stage now routes every net again after its repair, and a
  new stage (`trim`) swaps cells on short setup paths to their SLVT twins
  after extraction, with no wire moved (`runs/eco_stage.rst`). The lane,
  rebuilt through both on this commit's scripts, passes slack (setup +8.1 ps
  SS, hold +10.9 ps FF), routing, DRC, LVS and IR drop in its recorded
  sign-off run. Two slew pins stay over 150 ps (188.7 ps on a data wire,
  164.8 ps on a memory clock chain), so the lane is OPEN on `electrical`.
- The top was routed on its new clock, links and grid (detailed route
  11,610 s at 12 threads, 52 violations left). It was finished by hand with
  the stages' own commands on the lane views of commit 25bec7b's lane,
  because `make` would have rebuilt it from its floorplan on the new lane's
  views. Its partial sign-off run (slack, electrical, clocks, routing, IR,
  placement, grid, macros) gives setup -25.4 ps SS, hold -34.6 ps SS and
  -38.1 ps FF, 1,749 slew pins at SS (worst 355 ps), clock slew 111 ps at
  TT, 52 routing violations, and IR drop passing under the bump feed.
- The block's idle power, top and four lanes in one gate-level run, reads
  3.7% of full load against 15% (estimate, top at its tree stage,
  `runs/checks.rst`). The top alone reads 19.6%, most of it in the chains
  that raise its early clock groups.
- The floorplan check holds each lane's dispatch link registers in the
  region below the lane; every link passes on the top's placement.
- The ECO revision's scripts, configurations and checks are in `eco/`,
  `mk/eco.mk` (not yet included in the Makefile), `signoff/*_eco.toml` and
  `scripts/check_eco_*`; no ECO revision has been built.
- An attempt to route only the changed nets among held wires was given up
  (`runs/eco_stage.rst`); its memory use ended the top's first route of this
  build, which was started again.

The lane's figures below are from its build on this commit's scripts; the
top's routed figures from its build on this commit's scripts with the older
lane views, as said above. CI last passed 14 of 14 on commit 25bec7b.

| target | specification | measured | source |
|---|---|---|---|
| box tests per cycle (workload) | at least 15.2 | 15.41 (lower bound) | bench run `test=workload` |
| lane setup and hold, routed, extracted | 0 at SS and FF | setup +8.1 ps SS, hold +10.9 ps FF (pass) | `signoff run` |
| lane slew | 150 ps data, 80 ps clock | 2 pins over, worst 188.7 ps SS; clocks pass | `signoff run` |
| lane IR drop | at most 1% | 0.662% (4.64 mV), an estimate on the memories' typical-only views | `signoff run` |
| lane routing, DRC, LVS, antennas | clean | 0 violations, DRC and LVS pass, no antenna | `signoff run` |
| lane clock skew | at most 100 ps | 92.8 ps SS, 83.5 ps FF | `scripts/check_clock_skew.tcl` |
| top setup and hold, routed, extracted | 0 at every corner | setup -25.4 ps SS (10 endpoints); hold -34.6 ps SS, -38.1 ps FF | `signoff run --only` (partial) |
| top slew | 150 ps data, 80 ps clock | 1,749 data pins over at SS, worst 355 ps; clock 111 ps at TT, 12 pins | `signoff run --only` (partial) |
| top IR drop | at most 2% | passes under the bump feed | `signoff run --only` (partial) |
| top routing, LVS | clean | 52 routing violations; LVS not run on this build | `signoff run --only` (partial) |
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
| idle to full standard-cell power | at most 15% | block 3.7% (estimate, top at its tree stage); top alone 19.6%; lane 0.6% | `scripts/check_block_power.tcl` |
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
