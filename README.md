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

Nothing is signed off. The design is at its trial netlist: full RTL at full
size, the reference model, the self-checking testbench, constraints by mode,
and both levels synthesized and placed on their floorplans within about 5%
of the period. Clock trees, routing, GDS, the full sign-off runs and the ECO
revision are not built yet. The figures below come from commit d57d116.

| target | specification | measured | source |
|---|---|---|---|
| box tests per cycle (workload) | at least 15.2 | 15.41 (lower bound) | bench run `test=workload` |
| lane setup at SS, placed | WNS 0 (trial: -55 ps) | -21.4 ps, TNS -0.02 ns | lane placement |
| top setup at SS, placed | WNS 0 (trial: -55 ps) | -44.8 ps, TNS -1.98 ns | top placement |
| lane outline | 1.5:1 at 54% | 155.52 x 103.68 um, 53.3% | floorplan check |
| top outline | 1.6:1, channels at most 12 um | 397.44 x 248.40 um, 10.37 um channels | top floorplan check |
| lane cells | estimate 26,000 (limit 78,000 synthesized) | 43,987 synthesized | lane synthesis |
| top's own cells | estimate 15,000 (limit 45,000 synthesized) | 45,632 without buffers and ties (48,726 synthesized) | `signoff --only size` |
| SLVT share | at most 35% | 18.1% lane, 10.6% top (synthesis) | synthesis |
| flops behind clock gates | at least 85% | lane 100% (root gate); top not measured | RTL |
| mutants caught | 26 of 30, 14 of 20 | lane pass; top 22 of 30, control 16 of 20 | `signoff --only mutants` |
| scan chains | every flop on a chain | lane 8 chains, top 4 own and 32 of the lanes, all flushed | `tests/scan` |
| no unknown control output after reset | four-state run | passes, and clk_en follows its rule | `tests/fourstate` |
| hold, transition, skew, IR drop, idle power | see doc/plan.rst | not measured yet | |

## Closed and open

Closed: the specification with its formats and the bank table, the reference
model with exact-arithmetic checks of box containment and of the fixed-point
slab test, the RTL of both levels, the testbench's twelve runs (all pass),
the lane loop bench at two and four testers, the transform's unit bench,
constraints for `func` and `shift` at both levels, the flow through global
placement with its floorplan and scan checks, placed setup within about 5%
of the period at both levels, the scan flush of every chain of both levels,
and the four-state Icarus run of the top.

Open:

- The top's own cells are 632 over the size limit. The ray transform, exact
  at one ray a cycle, is about 28,400 of them (`runs/transform.rst`).
- The top's mutation check catches 22 of 30 (listed in `signoff/pending`,
  analysed in [runs/mutants.rst](runs/mutants.rst)).
- The lane is 44,000 cells against an estimate of 26,000. With two testers it
  would be nearer the estimate but would halve the throughput, below the
  specification's 15.2, so four testers are kept.
- Clock trees, routing, GDS, flat timing, power, IR drop and the ECO revision
  are not built.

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
minutes. `.ci/run` calls it on a clean checkout. `make top` builds
both levels through placement.
