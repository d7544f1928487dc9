Checks outside the sign-off command
===================================

Four targets of the specification are measured by the project's own
scripts, which ``mk/checks.mk`` runs on the final database of each level by
default. ``CHECK_STAGE=place`` (or ``cts``) runs them on an earlier database
instead, with parasitics estimated from placement. Every script prints its
figures, ends with a ``PASS`` or ``FAIL`` line and exits nonzero on a
failure, and a missing file, an empty report or an unread figure is a
failure.

=============================  ====================================  ======================================
make target                    script                                target
=============================  ====================================  ======================================
``check-vt-share-LEVEL``       ``scripts/check_vt_share.tcl``        SLVT at most 35% of cells, by count
                                                                     and by area
``check-gated-flops-LEVEL``    ``scripts/check_gated_flops.tcl``     at least 85% of flops behind clock
                                                                     gates, per level and for the whole
``check-power-LEVEL``          ``tests/power/run.sh``,               idle standard-cell power at most 15%
                               ``scripts/check_power_ratio.tcl``     of full load
``flat-timing-CORNER-MODE``    ``scripts/flat_timing.tcl``           slack, the lanes' clk_en and skew
                                                                     across the hierarchy, flat
``check-floorplan-LEVEL``      ``scripts/check_floorplan.tcl``       outline, utilization and channels
=============================  ====================================  ======================================

``make checks`` runs all of them. LEVEL is ``dtu_lane`` or ``dtu_top``,
CORNER ``slow`` or ``fast`` and MODE ``func`` or ``shift``.

How each one measures
---------------------

The SLVT share counts the logic and tie cells of the database by the
threshold flavour in their master's name. Taps, fill and macros are left
out, and a cell with no flavour in its name fails the check.

A flop counts as gated when the walk back from its clock pin through
buffers and inverters ends at the output of an ICG cell whose enable is
neither tied nor undriven. At the top, the top's own flops are counted,
then the lane's from its own database, and the whole block as the top plus
four lanes.

The power check simulates the level's gate-level netlist, written from its
database, in Icarus Verilog with the kit's cell models, and runs the rest of
the block as RTL: at the lane level the top and lanes 1 to 3 are RTL and
lane 0 is gates, at the top level the four lanes are RTL. Every register
output is delayed by 20 ps, because a zero-delay netlist with gated clock
branches would otherwise race. The bench (``tests/power/power_tb.sv``)
resets the block and then either offers nothing (idle) or feeds the
workload case from ``tests/cases`` with ``cand_ready`` held high, the same
traffic as the main testbench's workload run. Cycles 800 to 1200 are dumped
down to the cell pins. ``report_power`` at the typical corner reads each
dump with ``read_vcd``, fails when more than 1% of the pins go without
activity, and sums the sequential, combinational and clock groups, so that
the memories and, at the top, the lanes are left out.

Only cycles 800 to 1200 of the workload are dumped, not the whole case. The
ray port takes about half a ray per cycle, so the workload's 6,144 rays last
some 13,000 cycles, which with lane 0 in gates is about 20 minutes of
simulation and several GB of pin-level dump. The window lies in the steady
state: it takes 217 rays and gives 335 output words, 0.54 rays and 0.84
words a cycle, against 0.50 rays and 0.80 words in cycles 500 to 600 and
0.56 and 0.97 in cycles 1000 to 1100 of an RTL run. The main testbench is
not used, because Icarus cannot compile it, and a Verilator build of a
netlist of kit cells has not been tried. The workload
window matches between the RTL, the lane in gates and the top in gates (217
rays taken and 335 output words in the 400 cycles), so lane 0 sees the same
traffic in every run.

The flat timing reads the cells' Liberty of one corner and the memories'
typical view, links the top's final netlist with the lane's final netlist as
the module of all four lanes, and reads the top's SPEF and the lane's SPEF
once for each lane instance with ``-path``. The top's SDC for the mode is
read with propagated clocks, and the lane's 10% derate on its own memories
is added, since the top's SDC names only the top's memories. It reports the
worst setup and hold slack and their TNS, the setup and hold path through
each lane's ``clk_en`` pin, and the spread of the late clock arrival over
every register and memory clock pin of the top and the lanes together.
In ``shift``, scan_en is held at 1 on the scan flops' SE pins alone, as the
flow holds it, because OpenSTA passes no clock through a clock gate whose
SE is held at 1. Missing parasitics fail the check, and the figures are
still printed.

Results
-------

These are development figures. The lane's final stage stopped at fill
(``[ERROR DPL-0050] No fillers found for LVTN``), and the top's clock tree
and later stages were not yet built, so no check has run on a final
database. The lane's routed database was read instead, with parasitics
extracted from it in this worktree by the same commands as the final
stage's, and its netlist written without taps. The top was floorplanned and
placed in this worktree by the flow's own stage scripts from the committed
sources, with lane views written from the lane's clock-tree database in
place of its final views, so the top's placed figures are estimates of the
same kind.

=======================  ===================================  ==================================  ======
check                    database                             figure                              result
=======================  ===================================  ==================================  ======
SLVT share, lane         ``dtu_lane/place.odb``               11.3% of 45,794 cells, 10.1% of     pass
                                                              5,971 um2
SLVT share, lane         ``dtu_lane/cts.odb``                 12.9% of 48,556 cells, 13.2% of     pass
                                                              6,291 um2
SLVT share, lane         ``dtu_lane/route.odb``               14.1% of 48,851 cells, 14.2% of     pass
                                                              6,325 um2
SLVT share, top          ``dtu_top/place.odb``                6.7% of 55,615 cells, 4.7% of       pass
                                                              7,929 um2
gated flops, lane        ``place.odb`` to ``route.odb``       4,407 of 4,407 (100%)               pass
gated flops, top own     ``dtu_top/place.odb``                4,785 of 8,000 (59.8%)              fail
gated flops, whole       top and lane ``place.odb``           22,413 of 25,628 (87.5%)            pass
power ratio, lane        ``dtu_lane/place.odb``               idle 0.071 mW, full 20.71 mW,       pass
                                                              0.3%
power ratio, lane        ``dtu_lane/cts.odb``                 idle 0.136 mW, full 25.98 mW,       pass
                                                              0.5%
power ratio, lane        ``dtu_lane/route.odb``, extracted    idle 0.147 mW, full 27.40 mW,       fail
                                                              0.5%, 982 SPEF nodes not read
power ratio, top         ``dtu_top/place.odb``, no clock      idle 3.087 mW, full 14.02 mW,       fail
                         tree                                 22.0%
floorplan, lane          ``dtu_lane/place.odb``               53.3% at 1.500:1                    pass
floorplan, lane          ``dtu_lane/route.odb``               55.7% at 1.500:1                    pass
floorplan, top           ``dtu_top/place.odb``                1.600:1, 6 channels, widest 10.37   pass
                                                              um (lane 2 to lane 3)
=======================  ===================================  ==================================  ======

The power figures use estimated parasitics, and the lane's activity depends
on the memories' typical-only views through its inputs, so they are
estimates. The memories themselves are left out of every figure. The whole
block is not measured in one run, but the two levels' runs add up to an idle
power of 3.087 + 4 x 0.136 = 3.63 mW against 14.02 + 4 x 25.98 = 117.9 mW
at full load, about 3.1%.

The lane's idle power is its leakage. Its root clock gate closes once
``clk_en`` falls after reset, so no clock reaches its tree. The top is the
open item. Of its 8,000 own flops, 3,199 are clocked straight from ``clk``,
2,775 of them in the ray transform, and 16 more (``u_lane_clock.hold``) sit
behind an ICG whose enable is tied high. In the idle run the flops take
3.00 mW of the top's 3.09 mW, almost all of it clock-pin power, and the
transform's instances alone take 2.53 mW:

::

  gated flops: 3199 ungated behind port clk, for example _83956_
  gated flops: 16 ungated behind a gate with its enable tied, for example u_lane_clock.hold\[0\]\[0\]$_SDFFCE_PN0P_ _83915_
  gated flops: FAIL, dtu_top own 59.8%, lane 100.0%, whole 87.5% against at least 85%
  power ratio: FAIL, dtu_top in build/dtu_top/place.odb, parasitics estimated from placement, typical corner: idle 3.087 mW, full 14.019 mW, 22.0% against at most 15%

A gate on the transform's stages, enabled while a ray is in flight, would
bring both figures within their limits. The three wider gaps that the
floorplan check lists at the top are the west column's logic beside the
triangle queue, 38.5 and 66.5 um wide.

The lane's clock tree gives 20 memory clock buffers the names of their
output nets (``memory_clock_0`` to ``memory_clock_19``). OpenSTA then reads
an inner node of such a net, for example ``memory_clock_4:12``, as a pin of
the buffer, and drops it, 982 nodes in every reading of the lane's SPEF:

::

  [WARNING STA-1652] build/dtu_lane/route_typical.spef line 351577, pin memory_clock_4:12 not found.
  power ratio: FAIL, dtu_lane in build/dtu_lane/route.odb, parasitics extracted from build/dtu_lane/route_typical.spef, typical corner: idle 0.147 mW, full 27.397 mW, 0.5% against at most 15%; 982 nodes of build/dtu_lane/route_typical.spef not read

The power and flat timing checks therefore fail on the routed lane until the
clock tree names its buffers apart from their nets. The power figure itself,
0.5%, is the same as on the clock-tree database. The same names also stop
Icarus from building the netlist, so the power bench renames the nets.

OpenSTA passes no clock through an ICG whose enable is held at a constant,
so the 16 ``u_lane_clock.hold`` flops also have no clock arrival in timing
and their paths are not timed. The flat run on the synthesized netlists
lists them:

::

  flat timing: 16 register clock pins without a clock arrival, for example u_lane_clock.hold[0][0]$_SDFFCE_PN0P_/CLK

Failing inputs
--------------

Each script was run once on an input that must fail, and failed with exit
status 1:

==========================  ================================================
script                      input
==========================  ================================================
check_vt_share              the lane's ``place.odb`` with every RVT cell
                            swapped to its SLVT twin
check_gated_flops           the synthesized top without a lane database
check_gated_flops           the synthesized top with the lane's
                            ``scan.odb``, whose own flops miss the limit
check_power_ratio           the lane's ``place.odb`` with a SPEF that does
                            not exist
check_power_ratio           an early top dump of nets only, with no cell pins
check_power_ratio           the synthesized top, whose ray transform is not
                            gated
flat_timing                 the synthesized top and the lane's placed
                            netlist, without SPEF
flat_timing                 ``make flat-timing-slow-func`` before the top's
                            final netlist exists
check_floorplan             the top's ``place.odb`` with both ray-buffer
                            macros moved 4 um west
==========================  ================================================

Their last lines, in the same order:

::

  slvt share: FAIL, dtu_lane in build/bad/lane_all_slvt.odb, SLVT 88.0% of 45794 cells and 91.5% of 5971.2 um2 against 35%
  gated flops: FAIL, lane database build/dtu_lane/final.odb is missing
  gated flops: FAIL, dtu_top own 59.8%, lane 100.0%, whole 87.5% against at least 85%
  power ratio: FAIL, build/dtu_lane/final_typical.spef is missing or empty
  power ratio: FAIL, build/devtop/dtu_top/idle.vcd annotates 785 pins and leaves 164753 without activity
  power ratio: FAIL, dtu_top in build/dev/top_synth.odb, parasitics estimated from placement, typical corner: idle 3.121 mW, full 10.207 mW, 30.6% against at most 15%
  flat timing: FAIL, func slow: no parasitics from build/dtu_lane/final_slow.spef, build/dtu_top/final_slow.spef, wires left without delay; ...
  flat timing: FAIL, build/dtu_top/final.v is missing
  FAIL block channels 6 channels between facing blocks, widest 14.06 um u_ray_ingest.u_buffer.u_low to u_lane2, at most 12 um; 3 wider gaps hold cells

The floorplan check also fails its keep-outs on the moved macros, which land
on placed cells. The SLVT database was made by ``swapMaster`` on every instance whose master
ends in ``_R`` and has an ``_SL`` twin. ``build/dev/top_synth.odb`` is the
top's synthesized netlist linked in OpenROAD, with the lane's abstract
written from its scan database. The commands, from the project's root:

::

  DESIGN=dtu_lane ODB=build/bad/lane_all_slvt.odb openroad -exit -no_init scripts/check_vt_share.tcl
  DESIGN=dtu_top ODB=build/dev/top_synth.odb openroad -exit -no_init scripts/check_gated_flops.tcl
  DESIGN=dtu_top ODB=build/dev/top_synth.odb LANE_ODB=build/dtu_lane/scan.odb openroad -exit -no_init scripts/check_gated_flops.tcl
  DESIGN=dtu_lane ODB=build/dtu_lane/place.odb SPEF=build/dtu_lane/final_typical.spef openroad -exit -no_init scripts/check_power_ratio.tcl
  CORNER=slow MODE=func TOP_NETLIST=build/dtu_top/synth.v LANE_NETLIST=build/dev/lane_place.v sta -no_init -exit scripts/flat_timing.tcl
  make flat-timing-slow-func
  DESIGN=dtu_top ODB=build/bad/top_wide_channel.odb openroad -exit -no_init scripts/check_floorplan.tcl

Routed lane and the top's tree
------------------------------

The lane's checks were run on its final database (commit e76fad6) and the
top's on its tree-stage database (commit d40e930), with placement
parasitics at the top.

======================  ======================  ======================================
check                   lane, final             top, tree stage
======================  ======================  ======================================
SLVT share              14.1% of 48,851 cells   9.2% of 67,034 cells
flops behind gates      100%                    96.2% own, 98.8% with the four lanes
idle to full power      0.5% (0.147 of          16.4% (2.962 of 18.031 mW), FAIL
                        27.427 mW)
======================  ======================  ======================================

Gating the transform's stages took the top's own flops from 59.8% to 96.2%
behind gates. 288 flops remain on the port clock and 16 behind a gate with
its enable tied. Of the top's 2.962 mW idle, 2.53 mW is in its clock tree.

Lane rebuild
------------

On the lane built again on commit 31c8903's scripts, the checks read:

=============================  =============  =============================
check                          limit          lane, final
=============================  =============  =============================
SLVT share                     35%            13.4% of 51,270 cells, PASS
flops behind gates             85%            100%, PASS
idle to full power             15%            0.5% (0.147 of 27.824 mW), PASS
clock skew, slow               100 ps         233.8 ps, FAIL
clock skew, fast               100 ps         192.5 ps, FAIL
hold buffers after the tree    8% of area     3.64%, PASS
=============================  =============  =============================

The top's hold buffers after its tree on the same commit were 9.41% of its
cell area, which fails; its checks on commit 4562be4's build follow.

Top to GDS
----------

On the top built to GDS on commit 4562be4's scripts, with the lane's final
databases of commit 31c8903's scripts, the checks read:

=============================  =============  ==================================
check                          limit          top, final
=============================  =============  ==================================
SLVT share                     35%            9.1% of 71,067 cells, 8.7% of
                                              9,388.5 um2, PASS
flops behind gates             85%            top own 7,696 of 8,000 (96.2%),
                                              whole block 98.8%, PASS
idle to full power             15%            17.4% (3.631 of 20.926 mW,
                                              extracted, typical), FAIL
hold buffers after the tree    8% of area     9.43% (12,128 cells), FAIL
=============================  =============  ==================================

Flat timing, the top with its four lanes linked from both final netlists
and parasitics, one ``sta`` session for each corner and mode:

==========  ==========  ============  ============  ============  =====
mode        corner      setup WNS     hold WNS      skew          result
==========  ==========  ============  ============  ============  =====
func        slow        -436.8 ps     -374.5 ps     486.9 ps      FAIL
func        fast        -68.7 ps      -405.5 ps     462.1 ps      FAIL
shift       slow        +4,550.3 ps   -374.5 ps     486.9 ps      FAIL
shift       fast        +5,940.4 ps   -405.5 ps     462.1 ps      FAIL
==========  ==========  ============  ============  ============  =====

The clock reaches 25,696 register and memory clock pins, 17,708 of them in
the lanes, from 709.3 to 1,196.3 ps at the slow corner. The earliest is
``disp_data[161]`` and the latest ``disp_data[151]``, both of lane 2's
dispatch-data branch (``runs/top_clock.rst``). Each lane's clk_en into its
root gate has setup slack of +381.3, +238.8, -15.2 and +236.8 ps for lanes
0 to 3 at the slow corner, and hold slack of +485.3 ps or more. The 16
``u_lane_clock.hold`` flops have no clock arrival, as before. These figures
rest on the memories' typical-only views and are estimates.

``make -k flat-timing`` was run again on matching builds: the signed-off
lane (commit 86b2fb0's scripts) and the top built on its views (commit
6dea9cf's scripts, trim stage of commit ecb3e40), both final netlists and
the flow's extraction:

==========  ==========  ============  ============  ============  =====
mode        corner      setup WNS     hold WNS      skew          result
==========  ==========  ============  ============  ============  =====
func        slow        -118.1 ps     +20.6 ps      200.1 ps      FAIL
func        fast        +274.2 ps     +0.3 ps       139.2 ps      FAIL
shift       slow        +5,066.5 ps   +20.6 ps      200.1 ps      FAIL
shift       fast        +6,287.3 ps   +0.3 ps       139.2 ps      FAIL
==========  ==========  ============  ============  ============  =====

The clock reaches 25,712 register and memory clock pins, 17,708 of them in
the lanes, from 565.8 to 765.9 ps at SS (351.4 to 490.6 ps at FF); every
one has a clock arrival. The earliest is ``u_table.entry_formed[1]`` and
the latest ``g_channel[1].u_channel.step_column[0][9]``, both of the top's
own band tap, so the spread is the top tree's (``runs/top_clock.rst``,
routed arrivals against the tree stage's estimates); the lanes' sinks lie
inside it. Setup and hold are the top's own figures: no path through a
lane's pins is worse. Each lane's clk_en into its root gate has setup slack
of +394.7, +278.5, +385.0 and +269.7 ps for lanes 0 to 3 at SS and hold
slack of +296.7 ps or more at FF. The hold at FF (+0.3 ps) leaves none of
the 4 to 6 ps that a block's hold loses in flat timing. These figures rest
on the memories' typical-only views and are estimates.

Not checked
-----------

The whole block's power ratio is a sum of the two levels' runs, not a run
of its own. The top's power rests on the memories' typical-only views.

Hold uncertainty probe
----------------------

The ECO revision adds 5 ps of hold uncertainty under the same 8% cap on hold
buffers, so the base must leave room for them. ``scripts/hold_probe.tcl``
(``make hold-probe-LEVEL``) opens a tree-stage database, sets the hold
uncertainty to 10 ps, repairs hold with the level's margin at both corners
in memory, and prints the hold buffers' share of cell area before and after.
It has no limit of its own and saves nothing.

=====================================  ============  ============
tree stage                             5 ps (base)   10 ps (ECO)
=====================================  ============  ============
lane, commit 25bec7b's build           1.89%         3.50%
top, separate build (runs/top_clock)   5.93%         7.73%
=====================================  ============  ============

The lane's run added 1,439 buffers and the top's 2,463. The probe counts
only the tree stage, before the repairs of global route and of the ECO
itself, so the top's margin to 8% is small.

Idle power of the whole block
-----------------------------

The specification's idle limit is the block's: clocks running, no rays, the
top with its four lanes. ``make check-power-block`` measures it in one
gate-level run of the top's netlist with the lane's final netlist under all
four lane instances (``tests/power/run.sh block``), then reads both dumps in
OpenSTA with the lane's SPEF at each lane's path
(``scripts/check_block_power.tcl``). The memories are left out, as in the
levels' own figures. Every register starts at 0 in the power runs: synthesis
builds some synchronous resets as ``Q & ~Q`` terms (the candidate merge's read
pointers), which a register that starts unknown never leaves in a zero-delay
run, and the top's outputs went unknown 185 rays into the workload::

  power: dtu_top FAIL: outputs unknown in 914 cycles after reset

The run was made by hand on copies of the lane's final of commit 25bec7b's
build (01:20) and of the top's tree stage (``cts.odb``, 02:11), since the
top had no final stage. The top's parasitics are estimated from its
placement and the lanes' are extracted. The idle and workload runs took
937 s in Icarus, and every cell pin of both dumps was annotated (214,166 of
the top, 173,941 of each lane). The workload window carried 217 rays and
gave 335 output words, as in the RTL run.

==================  ==========  ===========  ============
share               idle        full         ratio
==================  ==========  ===========  ============
block               4.629 mW    125.192 mW   3.7%, passes
top's own cells     3.912 mW    19.953 mW    19.6%
each lane           0.179 mW    25.3 to      0.6 to 0.7%
                                27.9 mW
==================  ==========  ===========  ============

::

  block power: PASS, dtu_top with four dtu_lane, ... typical corner: idle 4.629 mW, full 125.192 mW, 3.7% against at most 15%; top 3.912 of 19.953 mW (19.6%), u_lane0 0.179 of 27.914 mW (0.6%), ...

Most of the top's idle power is in its tree above the clock gates. The
buffers that raise the early groups (``clock_raise_*``, ``doc/plan.rst``,
section Clock trees) stand ahead of the gates and toggle in every idle cycle:

=================================================  =====  =========  =====
part of the top                                    cells  idle       share
=================================================  =====  =========  =====
raising chains above the gates                     707    2.219 mW   56.7%
rest of the tree above the gates                   103    1.018 mW   26.0%
ungated registers (288 on ``clk``, 16 hold flops)  304    0.332 mW   8.5%
memory clock branches                              13     0.168 mW   4.3%
other logic (leakage)                              56451  0.085 mW   2.2%
ray transform, channels, dispatcher and the rest   8913   0.090 mW   2.3%
=================================================  =====  =========  =====

The figures are estimates: the top's parasitics come from its placement,
the activity rests on the memories' typical-only models, and idle leakage
depends on the registers' start state (0.881 mW idle against 0.572 mW under
load). The target ``make check-power-block`` itself was not run; each of its
steps was run by hand with the same commands. The check failed as it must
on four inputs, each with exit status 1::

  block power: FAIL, ... 3.7% against at most 1%; ... ratio above the limit
  block power: FAIL, read_vcd: Error: 804 .../idle_truncated.vcd line 1744774, Variable syntax error.
  block power: FAIL, .../top_rtl_lanes/idle.vcd annotates 0 pins of u_lane0 and leaves 173941 without activity
  block power: FAIL, build/dtu_top/final.v is missing or empty

with ``LIMIT_PCT=1``, an idle dump cut at 45 MB, the top level's own idle
dump (lanes as RTL), and the default paths before the top's final stage.

The block on the RTL of commit 4aaeaf9
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make CHECK_STAGE=cts THREADS=3 check-power-block`` was run whole on the
top's tree stage of its build on commit cab54b7's scripts and the lane's
final of its build on commit 78dbd7b's scripts, both on the current RTL.
The gate-level runs took 1,284 s; every cell pin of both dumps was
annotated (214,667 of the top, 174,203 of each lane), and the workload
window again carried 217 rays and gave 335 output words::

  block power: PASS, dtu_top with four dtu_lane, ... typical corner: idle 4.979 mW, full 125.432 mW, 4.0% against at most 15%; top 4.225 of 20.400 mW (20.7%), u_lane0 0.189 of 27.854 mW (0.7%), ...

==================  ==========  ===========  ============
share               idle        full         ratio
==================  ==========  ===========  ============
block               4.979 mW    125.432 mW   4.0%, passes
top's own cells     4.225 mW    20.400 mW    20.7%
each lane           0.189 mW    25.2 to      0.7%
                                27.9 mW
==================  ==========  ===========  ============

These are estimates on the same terms as above (the top's parasitics from
its placement, the memories' typical-only models).

Dispatch link regions
---------------------

The floorplan check now traces each lane's ``disp_*`` pins back through
buffers, inverters and the data inputs of registers (never SI) to the
dispatcher, and holds every register that it passes inside the region below
its lane: the band under lanes 0 and 1, the middle channel under lanes 2 and
3. On the top's placed and tree databases of this build every link passes:

====  ==============  ====================================  ====  =========  =======
lane  region          box (um)                              pins  registers  outside
====  ==============  ====================================  ====  =========  =======
0     band            (73.87, 2.16) to (229.39, 28.85)      151   147        0
1     band            (239.76, 2.16) to (395.28, 28.85)     151   147        0
2     middle channel  (73.87, 132.53) to (229.39, 142.56)   151   147        0
3     middle channel  (239.76, 132.53) to (395.28, 142.56)  151   147        0
====  ==============  ====================================  ====  =========  =======

Each link has one register stage (``u_link``), whose data input comes from
the selection logic that all four links share, and four pins of each lane
are tied. The repeaters ahead of the north lanes' registers are still spread
over the band and the channels (lane 3: 258 in the band, 272 between lanes 0
and 1, 174 in the middle channel), and they are not checked. The case
``tests/cases/floorplan_link_moved.tcl`` moves the first link register of
lane 2 into the band under lane 0, and the check then fails on it::

  FAIL links          4 dispatch links, 588 registers, 1 outside the regions below their lanes, 0 faults
