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
`signoff/pending`. Its own skew check fails on its memory clock pins. The
top is built by `make` through its clock tree and globally routes with no
overflow, but its clock tree drives some registers of the middle channel
from the band, so its global-route timing is far off and the stage was
stopped in its repair. The top has no routed database, GDS or full
sign-off run from committed files, and no flat timing. RTL freeze has not
been declared. The lane's figures come from its build on commit 31c8903's
scripts, and the top's from the same commit (`runs/lane_layout.rst`,
`runs/top_clock.rst`, `runs/top_route.rst`). CI passed 14 of 14 steps on
commit 2ea6c53, whose later commits change only records.

| target | specification | measured | source |
|---|---|---|---|
| box tests per cycle (workload) | at least 15.2 | 15.41 (lower bound) | bench run `test=workload` |
| lane setup and hold, routed, extracted | 0 at SS and FF | setup -0.221 ps SS on one endpoint; hold passes (+3.25 ps FF) | `signoff run` |
| lane slew | 150 ps data, 80 ps clock | 14 pins over at SS, worst 192 ps | `signoff run` |
| lane IR drop | at most 1% | 1.056% VDD, 1.057% VSS | `signoff run` |
| lane routing, DRC, LVS, antennas | clean | 0 violations, DRC and LVS pass, no antenna | `signoff run` |
| lane clock skew | at most 100 ps | 233.8 ps SS, 192.5 ps FF, on the memory clock pins | `scripts/check_clock_skew.tcl` |
| hold buffers after the first tree | at most 8% of area | lane 3.64%; top 9.41% | `scripts/check_hold_buffers.tcl` |
| top setup and hold after the tree | 0 | setup -49.0 ps SS; hold -12.8 ps SS, -51.7 ps FF | top tree stage |
| skew across the hierarchy | at most 100 ps | top registers' median 778 ps, lanes' registers about 773 to 783 ps by the lane view's mid-range (placement parasitics) | top tree stage |
| top global route | no overflow | 0 on every layer | top global-route stage |
| lane outline | 1.5:1 at 54% | 155.52 x 103.68 um, 57% after routing | floorplan check |
| top outline | 1.6:1, channels at most 12 um | 397.44 x 248.40 um, 10.37 um channels | top floorplan check |
| lane cells | at most 78,000 synthesized (1.5 times the planned 52,000) | 43,987 synthesized | `signoff run` |
| top's own cells | limit 45,000 synthesized | 45,728 without buffers and ties (48,829 synthesized) | `signoff --only size` |
| SLVT share | at most 35% | lane 13.4% (final); top 9.2% (earlier tree stage) | `make check-vt-share-LEVEL` |
| flops behind clock gates | at least 85% | lane 100% (final); top own 96.2%, whole block 98.8% (earlier tree stage) | `make check-gated-flops-LEVEL` |
| idle to full standard-cell power | at most 15% | lane 0.5% (final); top alone 16.4% (earlier tree stage) | `make check-power-LEVEL` |
| mutants caught | 26 of 30, 14 of 20 | lane pass; top 25 of 30, control 16 of 20 | `signoff --only mutants` |
| scan chains | every flop on a chain | lane 8 chains, top 4 own and 32 of the lanes, all flushed | `tests/scan` |
| no unknown control output after reset | four-state run | passes, and clk_en follows its rule | `tests/fourstate` |

"Earlier tree stage" figures come from the top's tree stage on commit
d40e930 and were not measured again on the current top.

## Closed and open

Closed: the specification with its formats and the bank table, the reference
model with exact-arithmetic checks, the RTL of both levels, the testbench's
twelve runs (all pass), the lane loop bench, the transform's unit bench,
constraints for `func` and `shift` at both levels, the flow from synthesis
to GDS with the lane's views written one corner a session, the lane's
layout with its own checks, the scan flush of every chain of both levels,
the four-state Icarus run, the project's own checks of SLVT share, gated
flops, idle power and flat timing (`runs/checks.rst`), the top's global
route without overflow (`runs/top_route.rst`), and the `make signoff`
target, which rebuilds both levels to GDS and runs the command on each and
the project's own checks. It has not been run, since the top does not reach
GDS yet.

Open, each with its row in `signoff/pending` where the command judges it:

- The lane's memory clock pins hang at the ends of repeater chains up to
  150 um long and arrive up to 208 ps after the mean of all its sinks. That fails
  the lane's skew check, widens its timing view to 330 to 626 ps, and
  through it costs the top 8 delay buffers at its root and 9.41% of its
  area in hold buffers. The feed point of a far memory is to be chosen by
  its arrival, higher in the tree.
- Some leaf buffers of the top's tree stand in the band while their
  registers sit in the middle channel. On global-route parasitics one such
  leaf net adds 434.8 ps (`runs/top_clock.rst`). Until the channel's
  registers are clocked from the channel, the top has no routed database
  from committed files, no GDS, no full sign-off run and no flat timing. A
  separate build's detailed route without repair came down to 168
  violations in its sixth round (`runs/top_route.rst`).
- The lane's 14 slew misses and its 0.221 ps setup miss. A routed ECO stage
  was tried and is not in the flow: extraction in the same session dropped
  the router's patches and the detailed router then found 649,539
  violations, and with the wires extracted in a session of their own it
  still had 1,996 in its second round on 206 rerouted nets when it was
  stopped.
- The lane's IR drop, 1.056% against 1%, at the pins of `g_ray_bank[2]`.
- The top's idle power is 16.4% of its full load on its own, in a clock tree
  now deeper still.
- The top's own cells are 728 over the size limit. The exact ray transform is
  about 28,400 of them (`runs/transform.rst`).
- The top's mutation check catches 25 of 30 against 26. The five survivors
  change no output at the ports (`runs/mutants.rst`).
- RTL freeze is not declared.
- A second `make` invocation runs the lane's final stage again although its
  key is unchanged. The views it writes are equal, so the top's stages stay.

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
own checks on the final databases (`runs/checks.rst`). `make signoff`
builds both levels to GDS and runs `signoff run` on each, then the project's
own checks, and fails when any of them fails.
