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

The specification is [doc/plan.rst](doc/plan.rst), the ports and ordering
rules are in [doc/interface.rst](doc/interface.rst), and the review findings
with their tests are in [doc/design_review.rst](doc/design_review.rst). Runs
are recorded in [runs/runs.rst](runs/runs.rst).

## Status

Nothing is signed off. The lane is routed to GDS and its full sign-off run
gives SIGNOFF OPEN: 24 checks pass, and three misses stand in
`signoff/pending`. The top is built through its clock tree on the lane's
final views; its global route overflows, so it has no routed database, no
GDS and no sign-off run yet. RTL freeze has not been declared. The lane's
figures come from its build at commit e76fad6 and the top's from commit
d40e930 (`runs/lane_layout.rst`, `runs/top_clock.rst`). Later commits change
the tree script, so a rebuild of either level can differ from these figures.

| target | specification | measured | source |
|---|---|---|---|
| box tests per cycle (workload) | at least 15.2 | 15.41 (lower bound) | bench run `test=workload` |
| lane setup and hold, routed, extracted | 0 at SS and FF | setup +5.2 ps SS; hold +33.1 ps SS, -0.055 ps FF on one endpoint | `signoff run` |
| lane slew | 150 ps data, 80 ps clock | 58 pins over at SS, worst 208 ps | `signoff run` |
| lane IR drop | at most 1% | 1.056% VDD, 1.057% VSS | `signoff run` |
| lane routing, DRC, LVS, antennas | clean | 0 violations, DRC and LVS pass, no antenna | `signoff run` |
| lane clock skew | at most 100 ps | 78.2 ps SS, 63.1 ps FF | `scripts/check_clock_skew.tcl` |
| lane hold buffers after the tree | at most 8% of area | 1.26% | `scripts/check_hold_buffers.tcl` |
| top setup and hold after the tree | 0 | setup -3.2 ps SS; hold -120.5 ps SS, -123.8 ps FF | top tree stage |
| skew across the hierarchy | at most 100 ps | lanes' registers 692 to 702 ps against the top's median 699 ps (placement parasitics) | top tree stage |
| top global route | no overflow | 21,970 overflows over the south lanes (separate build) | `runs/top_route.rst` |
| lane outline | 1.5:1 at 54% | 155.52 x 103.68 um, 56% after routing | floorplan check |
| top outline | 1.6:1, channels at most 12 um | 397.44 x 248.40 um, 10.37 um channels | top floorplan check |
| lane cells | at most 78,000 synthesized (1.5 times the planned 52,000) | 43,987 synthesized | `signoff run` |
| top's own cells | limit 45,000 synthesized | 45,537 without buffers and ties (48,642 synthesized) | `signoff --only size` |
| SLVT share | at most 35% | lane 14.1% (final), top 9.2% (tree stage) | `make check-vt-share-LEVEL` |
| flops behind clock gates | at least 85% | lane 100% (final), top own 96.2% (tree stage, from 59.8% before the transform was gated), whole block 98.8% | `make check-gated-flops-LEVEL` |
| idle to full standard-cell power | at most 15% | lane 0.5% (final); top alone 16.4% (tree stage, placement parasitics, 2.53 of its 2.96 idle mW in the clock tree); the two levels' runs added give about 2.8% for the block | `make check-power-LEVEL` |
| mutants caught | 26 of 30, 14 of 20 | lane pass; top 25 of 30, control 16 of 20 | `signoff --only mutants` |
| scan chains | every flop on a chain | lane 8 chains, top 4 own and 32 of the lanes, all flushed | `tests/scan` |
| no unknown control output after reset | four-state run | passes, and clk_en follows its rule | `tests/fourstate` |

## Closed and open

Closed: the specification with its formats and the bank table, the reference
model with exact-arithmetic checks, the RTL of both levels, the testbench's
twelve runs (all pass), the lane loop bench, the transform's unit bench,
constraints for `func` and `shift` at both levels, the flow from synthesis
to GDS with the lane's views written one corner a session, the lane's
layout with its own checks, the scan flush of every chain of both levels,
the four-state Icarus run, and the project's own checks of SLVT share,
gated flops, idle power and flat timing (`runs/checks.rst`).

Open, each with its row in `signoff/pending` where the command judges it:

- The lane's slew misses, its one hold miss and its IR drop, to be closed by
  an ECO on the routed database. The ECO stage is not written.
- The top's global route overflows over the south lanes, where the router
  puts nets on layers that the lanes block rather than on M7
  (`runs/top_route.rst`). Until it routes, the top has no GDS, no full
  sign-off run and no flat timing from final files.
- The top's timing after the tree. With the memories' clock buffers on
  register leaves (commit 37247d2, tried on a separate build), hold is
  -37 ps at the fast corner and setup -123 ps at the slow corner, on the
  transform's frame decode, which calls for an RTL change
  (`runs/top_clock.rst`). Clock slews at some gates are over the limits.
- The top's idle power is 16.4% of its full load on its own, 2.53 mW of
  2.96 mW in its clock tree, which is about 700 ps deep.
- The top's own cells are 537 over the size limit. The exact ray transform is
  about 28,400 of them (`runs/transform.rst`).
- The top's mutation check catches 25 of 30 against 26. The five survivors
  change no output at the ports (`runs/mutants.rst`).
- `make signoff`, which rebuilds both levels from a clean checkout and runs
  the command and the project's checks, is not written, and RTL freeze is not
  declared.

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
and lane loop benches, `signoff run --only lock,design,bench,mutants` at both
levels, the lane's flow through global placement with its checks, the
floorplan check, the scan flush of the lane, the four-state run of the top,
and `signoff run --early` on the lane's placed database and the top's
synthesized netlist. It prints `N passed, N failed` and takes about 25
minutes. `.ci/run` calls it on a clean checkout.

`make lane-final` builds the lane to GDS and writes its views (about 85
minutes at eight threads, most of it in detailed routing), and `make top-cts`
then builds the top through its clock tree. `make checks` runs the project's
own checks on the final databases (`runs/checks.rst`).
