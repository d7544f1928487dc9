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

The specification is [doc/plan.rst](doc/plan.rst), the ports and ordering
rules are in [doc/interface.rst](doc/interface.rst), and the review findings
with their tests are in [doc/design_review.rst](doc/design_review.rst).

## Status

Work in progress: nothing is signed off yet.

## Tools

The project needs the installed tools of this machine: Verilator, Icarus
Verilog, Yosys (with `read_slang`), OpenROAD and OpenSTA, KLayout,
Python 3, the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`), and the
sign-off command `signoff`, which judges every level. Only SIGNOFF PASS from
`signoff` counts as signed off.

## Test command

    make ci

`make ci` runs the model and bound checks, the bench cases' regeneration
check, `signoff run --only lock,design,bench` at both levels, the lane's flow
through global placement with its checks, the floorplan check and
`signoff run --early` at both levels. `.ci/run` calls it on a clean checkout.
