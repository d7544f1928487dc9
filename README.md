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

Nothing is signed off. Both levels now have a GDS, a full sign-off run and
flat timing from committed files, and RTL freeze is declared at commit
0d1916b (`doc/plan.rst`, section RTL freeze).

- The lane is routed to GDS and gives SIGNOFF OPEN: 24 checks pass and
  three misses stand in `signoff/pending`. Its own skew check fails on its
  memory clock pins. Its figures come from its build on commit 31c8903's
  scripts (`runs/lane_layout.rst`).
- The top was built by `make` to GDS on commit 4562be4's scripts, on the
  lane's views (`runs/top_clock.rst`, `runs/top_route.rst`). Its global
  route had no overflow and its detailed route ended with one spacing fault.
  Its full sign-off run gives SIGNOFF FAIL: 18 checks pass, DRC and LVS
  among them. Two of the failures, `structure` and `crossings`, lay in the
  top's sign-off configuration (constant outputs and unread inputs that the
  formats make zero were not listed, and a reset crossing was given for
  `shift`, a mode that the command does not search); both pass since the
  fix, in a run of those two checks alone. Every other miss has its row in
  `signoff/pending`. The timing misses by hundreds of ps, because one gated
  clock branch, lane 2's dispatch data, has registers on both sides of lane
  0 and its routed wires spread its latency by 792 ps; the slew misses come
  from routing the top without the global route's repair.
- Flat timing of the top with its four lanes fails at every corner and mode
  (`runs/checks.rst`).

CI passed 14 of 14 steps in a clean clone of commit 8e674a3, which adds
the coverage check to CI; later commits change only the README.

| target | specification | measured | source |
|---|---|---|---|
| box tests per cycle (workload) | at least 15.2 | 15.41 (lower bound) | bench run `test=workload` |
| lane setup and hold, routed, extracted | 0 at SS and FF | setup -0.221 ps SS on one endpoint; hold passes (+3.25 ps FF) | `signoff run` |
| lane slew | 150 ps data, 80 ps clock | 14 pins over at SS, worst 192 ps | `signoff run` |
| lane IR drop | at most 1% | 1.056% VDD, 1.057% VSS | `signoff run` |
| lane routing, DRC, LVS, antennas | clean | 0 violations, DRC and LVS pass, no antenna | `signoff run` |
| lane clock skew | at most 100 ps | 233.8 ps SS, 192.5 ps FF, on the memory clock pins | `scripts/check_clock_skew.tcl` |
| top setup and hold, routed, extracted | 0 at every corner | setup -436.8 ps SS (707 endpoints), hold -374.5 ps SS, -405.5 ps FF | `signoff run` |
| top slew | 150 ps data, 80 ps clock | 3,440 data pins over at SS, worst 1,207 ps; clock 685.9 ps at `disp_data[151]` | `signoff run` |
| top IR drop | at most 2% | 5.36% VDD, 4.62% VSS, over lane 0 | `signoff run` |
| top routing, LVS | clean | one M4 spacing fault at the triangle queue; LVS passes | `signoff run` |
| top gate-level simulation | every run passes | 0 of 24, synthesized and final netlists: the lane's assertions stop every run at `[1000]` | `signoff run` |
| flat timing, top with four lanes | 0, skew at most 100 ps | setup -436.8 ps SS; hold -405.5 ps FF; lane 2's clk_en setup -15.2 ps SS; skew 486.9 ps SS | `make flat-timing` |
| hold buffers after the first tree | at most 8% of area | lane 3.64%; top 9.43% | `scripts/check_hold_buffers.tcl` |
| top global route | no overflow | 0 on every layer | top global-route stage |
| lane outline | 1.5:1 at 54% | 155.52 x 103.68 um, 57% after routing | floorplan check |
| top outline | 1.6:1, channels at most 12 um | 397.44 x 248.40 um, 10.37 um channels, 83% | top floorplan check |
| lane cells | at most 78,000 synthesized (1.5 times the planned 52,000) | 43,987 synthesized | `signoff run` |
| top's own cells | limit 45,000 synthesized | 45,728 without buffers and ties (48,829 synthesized) | `signoff run` |
| SLVT share | at most 35% | lane 13.4%; top 9.1% of cells, 8.7% of area | `make check-vt-share-LEVEL` |
| flops behind clock gates | at least 85% | lane 100%; top own 96.2%, whole block 98.8% | `make check-gated-flops-LEVEL` |
| idle to full standard-cell power | at most 15% | lane 0.5%; top alone 17.4% (3.631 of 20.926 mW, estimate) | `make check-power-LEVEL` |
| mutants caught | 26 of 30, 14 of 20 | lane pass; top 25 of 30, control 16 of 20 | `signoff --only mutants` |
| scan chains | every flop on a chain | lane 8 chains, top 4 own and 32 of the lanes, all flushed | `tests/scan` |
| no unknown control output after reset | four-state run | passes, and clk_en follows its rule | `tests/fourstate` |

The top's figures are from its final databases of commit 4562be4's build;
the lane's from its final databases of commit 31c8903's build. Power
figures rest on the memories' typical-only views and are estimates.

## Closed and open

Closed: the specification with its formats and the bank table, the reference
model with exact-arithmetic checks, the RTL of both levels (frozen), the
testbench's twelve runs (all pass), the lane loop bench, the transform's
unit bench, constraints for `func` and `shift` at both levels, the flow from
synthesis to GDS of both levels with the lane's views written one corner a
session, the scan flush of every chain of both levels, the four-state
Icarus run, the project's own checks of SLVT share, gated flops, idle power,
hold buffers, skew and flat timing (`runs/checks.rst`), the top's global
route without overflow, and full sign-off runs of both levels.

Open, each with its row in `signoff/pending` where the command judges it:

- The top's clock tree. Lane 2's dispatch-data gate (`_43360_`) clocks
  registers on both sides of lane 0, and the global router takes its
  clock nets round the lane on M2 to M5, not over it on M7, which is
  nearly empty there. One leaf net and one net above it take 252 to
  269 ps of wire each, and the latest register, `disp_data[151]`, reads
  1,196 ps of latency against 404 ps for the earliest. This gives the top's
  setup, hold, pulse-width and clock-slew misses and most of the flat
  timing's. The fixes, not yet written, are a leaf buffer of its own for
  loads beyond a lane, and repeaters on clock nets that cross one
  (`runs/top_clock.rst`).
- The top's data slew: 3,440 pins over 150 ps at SS. Its global-route repair
  had not finished a round in 40 minutes, so the top was routed on the tree
  stage's repair alone (`grt_repair 0`).
- The top's IR drop, 5.36% on VDD against 2%, over lane 0.
- One M4 spacing fault of the top's detailed route, at the triangle queue's
  upper macro (`head_word[0]`).
- The top's gate-level simulation: every run of the synthesized and the
  final netlist stops at `[1000]` on one of the lane's assertions,
  `a_busy_clocked` (stat_busy implies clk_en) or `a_loop_length`. The
  lane's `rst_n` comes from the top's two-flop reset synchronizer, which
  starts at random or at 1 in these runs, so the assertions are likely
  armed before the reset has acted. A probe build of the synthesized
  netlist's run, with those two assertions armed only after a reset has
  been seen, stopped at the same `[1000]` on a third, `a_fifo_claimed` in
  the lane's FIFO (test `cull`, seed 1 and all ones), which points the same
  way; no run has yet gone past it. The fix would arm the lane's assertions
  only after a reset has been seen, an assertion-only change under `rtl/`
  that the sign-off report gives reason for, and both levels would be built
  again.
- The lane's memory clock pins hang at the ends of repeater chains up to
  150 um long and arrive up to 208 ps after the mean of all its sinks. That
  fails the lane's skew check, widens its timing view to 330 to 626 ps, and
  through it costs the top 8 delay buffers at its root and 9.43% of its
  area in hold buffers (R13). The feed point of a far memory is to be chosen
  by its arrival, higher in the tree.
- The lane's 14 slew misses and its 0.221 ps setup miss, and its IR drop,
  1.056% against 1%. There is no routed ECO stage in the flow: extraction in
  the same session dropped the router's patches (649,539 violations), and
  with the wires extracted in a session of their own the router still had
  1,996 in its second round.
- The top's idle power, 17.4% of its full load on its own.
- The top's own cells are 728 over the size limit. The exact ray transform is
  about 28,400 of them (`runs/transform.rst`).
- The top's mutation check catches 25 of 30 against 26. The five survivors
  change no output at the ports (`runs/mutants.rst`).
- The outline of each level is to join the locked limits as a goal on
  `die_area_um2`; the locked files can't be changed from here.
- `make signoff` has not been run whole from a clean checkout: that takes
  about six hours of building. Its parts were run one by one on the builds
  named above.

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
