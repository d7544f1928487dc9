Runs
====

Each row is one run that decided something. Slack is at the slow corner
(SS, 0.63 V, 100 C) with 5% OCV and 33 ps of setup uncertainty, with ideal
clocks up to placement and propagated clocks after the tree. Hold is the
worst of the slow and fast corners. Figures from the SRAMs' typical-only
views are estimates.

========================  ===========  ========  =========  ======  ========  =====  ==================
run                       stage        WNS (ps)  TNS (ns)   hold    overflow  DRC    area
========================  ===========  ========  =========  ======  ========  =====  ==================
lane trial synthesis      synthesis    --        --         --      --        --     31,922 cells (4
                                                                                     testers), 22,060
                                                                                     (2 testers)
lane first placement      placement    -46.5     -3.03      --      --        --     8,094 um2, 54%
lane placement, density   placement    -21.4     -0.022     --      --        --     8,012 um2, 53.3%
0.70, current RTL
top placement, density    placement    -397      -182       --      --        --     79,959 um2 with
0.70, four-stage                                                                     lanes
transform
top placement, seven-     placement    -83.9     -2.00      --      --        --     49,812 cells
stage transform, abc at                                                              synthesized
800 ps
top placement, control    placement    -13.5     -0.028     --      --        --     50,107 cells
paths registered                                                                     synthesized
top placement, lane       placement    -39.4     -1.75      --      --        --     49,996 cells
clock hold after busy                                                                synthesized
top placement, Han-       placement    -44.8     -1.98      --      --        --     48,726 cells
Carlson adders (commit                                                               (45,632 without
d57d116)                                                                             buffers and ties),
                                                                                     78,491 um2, 82%
lane clock tree, memory   clock tree   +8.7      0          +6.9    --        --     8,332 um2, 55%
clocks on the register
tree (commit e76fad6)
lane global route         global       +8.3      0          +9.9    0         --     8,366 um2, 56%
                          route
lane final, extracted     GDS          +5.2      0          -0.055  0         0      8,366 um2, 56%
(signoff run)
top placement, gated      placement    -75.4     -3.93      --      --        --     48,642 cells
transform (commit                                                                    synthesized
d40e930)
top clock tree, lanes     clock tree   -3.2      -0.003     -123.8  --        --     79,650 um2 with
on their own branch                                                                  lanes
top global route          global       --        --         --      21,970    --     separate build
(separate build, lane     route
views from its tree)
lane clock tree, memory   clock tree   +8.7      0          +7.8    --        --     8,486 um2, 56%
pins fed from register
leaves (commit aeaabc2
scripts)
lane global route, 25%    global       -9.8      -0.051     +9.4    0         --     8,546 um2, 57%
slew margin               route
lane final, extracted     GDS          -0.221    -0.0002    +3.3    0         0      8,546 um2, 57%
(signoff run)
top global route probe,   global       --        --         --      1,510     --     separate build
M8 at no capacity         route
top global route probe,   global       --        --         --      340       --     separate build
queue strip,              route
routability-driven
placement
top placement, frame      placement    -25.0     -0.453     --      --        --     78,722 um2, 82%
decoded in the
dispatcher,
routability-driven
top clock tree on the     clock tree   -49.0     -0.943     -51.7   --        --     79,956 um2, 83%
lane's final views
top global route,         global       -391.7    -33.19     -435.8  0         --     79,956 um2, 83%
before repair (stopped    route
in repair)
top clock tree, leaf      clock tree   -49.0     -0.943     -51.7   --        --     79,956 um2, 83%
buffers on their loads
(commit 4562be4)
top global route, no      global       -471.8    -30.38     -481.7  0         --     79,956 um2, 83%
repair                    route
top final, extracted      GDS          -436.8    -38.19     -405.5  0         1      79,958 um2, 83%
(flow's reading)
lane clock tree, memory   clock tree   +7.2      0          +13.0   --        --     lane, 1.89% hold
pins by arrival                                                                      buffers
lane final, extracted     GDS          -0.55     -0.0005    -7.65   0         0      8,546 um2, SIGNOFF
(signoff run, this                                                                   OPEN
commit's scripts)
top clock tree by         clock tree   -0.8      -0.001     -119.7  --        --     separate build,
regions (old lane                                                                    old lane views
views)
top clock tree, early     clock tree   -15.1     -0.023     +8.1    --        --     separate build,
groups in one pass                                                                   5.93% hold buffers
(tree-stage lane views)
top global route, 50      global       -2964.6   -219.7     -251.1  0         --     separate build, 45
rounds of overflow        route                                                      min of rounds
removal
top global route, 10      global       -151.3    -16.80     -86.2   44        --     separate build, 3
rounds                    route                                                      min
lane routed ECO, first    routed ECO   --        --         --      --        --     stopped on DRT-1231
form, three runs                                                                     each run
lane final, ECO off       GDS          -0.5      -0.001     -7.7    0         0      same as the run
(this commit's build)                                                                before
lane final, full-route    GDS          +8.1      0          +10.9   0         0      2 slew pins over,
ECO and trim (commit                                                                 SIGNOFF OPEN
c98d53b, signoff run)
top final, trim, old      GDS          -25.4     --         -38.1   --        52     1,749 slew pins,
lane views (commit                                                                   partial signoff
c98d53b, signoff run)
lane clock tree, memory   clock tree   +7.6      0          +18.2   --        --     8,454 um2, 56%
chains on placeable
sites (commit 86b2fb0)
lane global route,        global       +9.4      0          +20.0   0         --     8,542 um2, 57%
repair rounds after       route
legalization (commit
86b2fb0)
top global route,         global       -20.2     -0.091     +4.9    839       --     79,839 um2, 83%
timing repair in two      route
rounds (commit 1fb031e,
c98d53b's lane views)
lane final, ECO off,      GDS          +8.8      0          +12.8   0         0      6,501 um2 of
repair rounds (commit                                                                cells, SIGNOFF
86b2fb0, signoff run)                                                                PASS
top final, two timing     GDS          -14.1     -0.044     +5.0    --        73     2,020 slew pins
rounds, old lane views                                                               (flow's figures)
(commit 8d9b5d6)
top global route on the   global       -274.4    -12.11     -23.1   --        --     not routed to the
signed-off lane (commit   route                                                      end
8d9b5d6)
top global route,         global       -124.5    -4.31      +10.0   1,190     --     hold met; setup
unchanged cells held,     route                                                      not, new buffers
three rounds (commit                                                                 legalised up to
6dea9cf)                                                                             31 um away
top final on the          GDS          -118.1    -2.34      +0.3    --        49     1,491 slew pins,
signed-off lane (commit                                                              setup SIGNOFF
6dea9cf, trim of                                                                     OPEN (partial)
ecb3e40)
lane ECO revision, SLVT   GDS          +5.5      0          +3.7    0         0      36 pins over 110
swaps, 501 cells, full                                                               ps, SIGNOFF FAIL
route (commit 87222f0,                                                               (electrical)
signoff run)
lane ECO revision, two    GDS          +5.2      0          +5.5    0         0      26 pins over 110
rounds, 1,261 cells,                                                                 ps, SIGNOFF OPEN
full routes (commit                                                                  (electrical)
6dea9cf, signoff run)
top routed ECO stage,     routed ECO   -2614.9   -202.5     -11.8   --        62     73 nets routed
changed nets routed                                                                  round the lanes;
alone (on the top of                                                                 taken back
commit 6dea9cf)
lane ECO third round,     routed ECO   --        --         --      --        --     DRT-1231 at the
changed nets routed                                                                  third router round
alone, with retry                                                                    of each attempt;
(draft rules)                                                                        stopped
top global route, leaf-   global       -69.9     -1.21      +2.1    1,287     --     not routed;
sized raise buffers       route                                                      against -124.5 ps
(commit 3f70821)                                                                     before the change
ECO clock-route probe     routed ECO   --        --         --      --        --     1 of 6 kept clock
on the flow's gcd                                                                    nets routed again
example
lane clock tree,          clock tree   -10.0     -0.010     +18.3   --        --     43,221 cells
netlist of commit                                                                    synthesized, 2,842
4aaeaf9                                                                              hold buffers
lane global route, same   global       +9.4      0          +20.0   0         --     8,449 um2, 56%
netlist                   route
lane detailed route,      detailed     --        --         --      --        2,780  unfinished at
same netlist (commit      route                                                      landing, about 37
78dbd7b)                                                                             min a round
top placement, RTL of     placement    -22.4     -0.415     --      --        --     78,859 um2, 82%
commit 4aaeaf9 (commit
cab54b7)
top clock tree, same      clock tree   -26.1     -0.528     +6.7    --        --     6,824 hold buffers
build                                                                                (5.42%)
top global route before   global       -148.6    -17.25     -41.9   1,522     --     stopped in its
repair, same build        route                                                      first repair round
ECO clock-route probes     routed ECO   --        --         --      --        --     wires kept with
on gcd: guides cleared,                                                              guides cleared and
rules lifted                                                                         rules lifted; 0
                                                                                     router violations
lane ECO on the current   routed ECO   +5.6      0          +3.4    --        0      20 pins over 110
lane, two rounds                                                                     ps; 14 clock nets
(commit 0b228d0)                                                                     changed in round 2
top clock tree, late      clock tree   +5.7      0          +8.4    --        --     5,773 hold buffers
gates moved up (commit                                                               (4.63%), spread
7e74361)                                                                             138.8 ps SS
top clock tree, gated     clock tree   +2.3      0          +7.8    --        --     5,386 hold buffers
nets raised too (commit                                                              (4.32%), spread
8183151)                                                                             49.3 ps SS
top placement, middle     placement    -45.1     -2.65      --      --        --     78,861 um2, 82%
channel kept out
(commit ebdd378)
top clock tree, same      clock tree   +8.0      0          +5.9    --        --     5,690 hold cells
build                                                                                (4.56%)
top global route, same    global       +10.1     0          +10.0   123 /     --     79,744 um2, 83%;
build                     route                                         124          overflows before /
                                                                                     after repair
lane clock tree, delay    clock tree   -0.3      0          +17.9   --        --     spread 43.6 ps SS
buffers taken out, early                                                             (67.9 before), 3.26%
groups raised (commit                                                                hold buffers
87f440b)
lane final, same build    GDS          +8.8      0          +11.0   0         0      skew 43.5 ps SS,
(sign-off, extracted)                                                                41.2 ps FF; SIGNOFF
                                                                                     PASS
top clock tree on the     clock tree   +10.8     0          +7.9    --        --     spread 92.0 ps SS
rebuilt lane (commit                                                                 (77.5 before); 4,080
87f440b)                                                                             hold buffers
top global route,         global       +6.9      0          -14.0   107 /     --     3.09% hold cells;
current RTL (commit       route                                     87               one scan hop short
389c5c2)                                                                             of hold at FF
top final, same build     GDS          -1.0      -0.001     -7.2    --        1      1,601 slew pins SS;
(sign-off, partial)                                                                  flat skew 110.9 ps
                                                                                     SS
========================  ===========  ========  =========  ======  ========  =====  ==================

Records
-------

- ``throughput.rst``: the workload's box tests per cycle, from 13.78 to a
  bound of 15.31.
- ``frame_test.rst``: rays retired by the unwidened frame test.
- ``yosys_sort.rst``: the sort that Yosys read differently from Verilator.
- ``mutants.rst``: the mutation checks of both levels.
- ``placement.rst``: the first placements of both levels.
- ``transform.rst``: the ray transform in seven stages, and the top's
  synthesis script.
- ``top_control.rst``: the shell channels, the dispatcher's ray choice and
  the candidate merge.
- ``scan.rst``: the scan flush of both levels.
- ``lane_layout.rst``: the lane from placement to GDS, its memory clocks,
  power grid and sign-off run.
- ``top_clock.rst``: the top's tree with the lanes on a branch of their own.
- ``top_route.rst``: the top's global route and its overflow, and its build to GDS.
- ``checks.rst``: the project's own checks and their failing inputs.
- ``power_grid.rst``: the grids of both levels and their drop maps.
- ``top_synthesis.rst``: the top's open clock gates and cell count.
- ``gatesim.rst``: the top's gate-level check and the assertions armed after
  reset, also with assertion checking off through the reset.
- ``eco_stage.rst``: the routed ECO stage, its full route after the repair,
  and the trim stage.
- ``lane_study.rst``: the lane's memory chains and repair rounds that let
  its routed ECO stage stay off, and the routed build on them.
- ``eco_revision.rst``: the lane's ECO revision for 10 ps of hold
  uncertainty and 110 ps of data transition, its sign-off run, and the
  clock routes that its full route keeps.

Pictures: ``dtu_lane_place.png`` and ``dtu_top_place.png`` (standard cells
blue, macros orange), drawn from the placed DEF by
``scripts/layout_picture.py``, the top's from its build on commit ebdd378's
scripts (the middle channel kept out of global placement, the link
registers moved in after it), and ``dtu_lane_route.png`` and
``dtu_top_route.png`` (M3 to M7 of each level's GDS, the top's from its
build on the current RTL, commit 389c5c2's scripts), drawn by
``scripts/gds_picture.py``.
