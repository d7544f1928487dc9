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
top first placement      placement    -327      -143       --      --        --     80,003 um2 with
                                                                                    lanes
=======================  ===========  ========  =========  ======  ========  =====  ==================

Records
-------

- ``throughput.rst``: the workload's box tests per cycle, from 13.78 to a
  bound of 15.31.
- ``frame_test.rst``: rays retired by the unwidened frame test.
- ``yosys_sort.rst``: the sort that Yosys read differently from Verilator.
- ``mutants.rst``: the mutation checks of both levels.
