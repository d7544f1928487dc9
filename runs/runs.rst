Runs
====

Each row is one run that decided something. Slack is at the slow corner
(SS, 0.63 V, 100 C) with 5% OCV and 33 ps of setup uncertainty, after global
placement and repair, with ideal clocks. Figures from the SRAMs' typical-only
views are estimates. Hold, overflow and DRC come later in the flow and are
not measured yet.

=======================  ===========  ========  =========  ======  ========  =====  ==================
run                      stage        WNS (ps)  TNS (ns)   hold    overflow  DRC    area
=======================  ===========  ========  =========  ======  ========  =====  ==================
lane trial synthesis     synthesis    --        --         --      --        --     31,922 cells (4
                                                                                    testers), 22,060
                                                                                    (2 testers)
lane first placement     placement    -46.5     -3.03      --      --        --     8,094 um2, 54%
lane placement, density  placement    -21.4     -0.022     --      --        --     8,012 um2, 53.3%
0.70, current RTL
top placement, density   placement    -397      -182       --      --        --     79,959 um2 with
0.70, four-stage                                                                    lanes
transform
top placement, seven-    placement    -83.9     -2.00      --      --        --     49,812 cells
stage transform, abc at                                                             synthesized
800 ps
top placement, control   placement    -13.5     -0.028     --      --        --     50,107 cells
paths registered                                                                    synthesized
top placement, lane      placement    -39.4     -1.75      --      --        --     49,996 cells
clock hold after busy                                                               synthesized
top placement, Han-      placement    -44.8     -1.98      --      --        --     48,726 cells
Carlson adders (commit                                                              (45,632 without
d57d116)                                                                            buffers and ties),
                                                                                    78,491 um2, 82%
=======================  ===========  ========  =========  ======  ========  =====  ==================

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

Pictures: ``dtu_lane_place.png`` and ``dtu_top_place.png`` (standard cells
blue, macros orange), drawn from the placed DEF by
``scripts/layout_picture.py``.
