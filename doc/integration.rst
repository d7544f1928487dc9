Snowfield-DTU integration notes
===============================

Snowfield-DTU is delivered to the chip as one hardened block, ``dtu_top``,
which holds four placements of one hardened lane, ``dtu_lane``. The chip
places ``dtu_top`` once per ray-tracing core and connects its three
valid/ready ports, its clock, its reset, its scan ports and its supplies.
The lane is delivered too, because its views are needed to read the top's
layout and timing, but the chip does not place it.

Both levels come in two revisions. The base revision is built to the
specification's limits. The ECO revision is the same layout after an ECO
for the next stepping's rules, 10 ps of hold uncertainty and a 110 ps data
transition limit, with the same outline, pins and clock tree cells. Only the
lane's base revision is signed off. The open items are listed under Known limits
and misses, and every figure below names the run that gave it. Figures that
rest on the SRAMs' typical-only views are estimates.

Views
-----

``make handoff`` builds the views of both levels and both revisions from
the final files of each level's build. They are build products and are not
kept in the repository. The README lists the files and their folders.

============  ===================================================================
view          how it is made
============  ===================================================================
GDS           the level's final GDS, merged from its DEF and the cells' layouts.
              The top's contains the lane's. The memories are delivered as
              abstracts only, so their cells are empty.
LEF           an abstract written from the final database. Each layer that the
              level uses is obstructed over the extent of its shapes, so the
              lane blocks M1 to M6 and leaves M7 and above free, and the top
              blocks M1 to M9.
Liberty       a timing model of the ``func`` mode at the slow, typical and fast
              corners, each written in a session of its own from the final
              database, its extracted parasitics and propagated clocks. The
              mode's SDC is read without its driving cell, because the model
              would otherwise fold the driver of ``clk`` into every arc.
netlist       the final Verilog netlist, without fill and tap cells.
SPEF          the final extraction, one file per corner. ASAP7 has one set of
              extraction rules, so the three files are equal.
SDC           the constraints of the ``func`` and ``shift`` modes as the block
              was closed with them.
============  ===================================================================

The Liberty models have scalar constraints at the input pins and delay
tables indexed by output load only, from 1.44 to 92.16 fF. They were
written with an ideal transition at every input, ``clk`` included, so the
chip's own transitions at the pins do not change the model's arcs. The
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs of ``clk`` give the
level's insertion delay at that corner. There is no model of the ``shift``
mode. The port budgets of ``shift`` are met on the block's own SDC.

The SDC sources the sign-off command's ``sdc.tcl`` (``/opt/signoff``) for
``at_mean_arrival``, which names the register nearest the mean clock arrival
as the reference pin of every port delay. A chip flow that reads these SDC
files needs that file, or must replace the reference pin with the insertion
delay of the section Clock.

Ports of dtu_top
----------------

The port functions, handshakes and record formats are given in the
interface description. Every port input goes straight into a register and
every output comes straight from one. The pins lie on the edges below,
counted from the block's origin at its lower left corner. The pin script
puts the pins of the west and east edges on M4 and M6 and those of the south
edge on M5. The exact shapes are in the LEF.

==========  ===========================================  =====  ================================
interface   ports                                        edge   place (um)
==========  ===========================================  =====  ================================
ray         ``ray_valid``, ``ray_data[255:0]`` in,       west   y = 162.24 to 246.24, beside the
            ``ray_ready`` out                                   ray buffer
triangle    ``tri_valid``, ``tri_data[319:0]`` in,       west   y = 2.16 to 95.76, beside the
            ``tri_ready`` out                                   triangle queue
candidate   ``cand_ready`` in, ``cand_valid``,           east   y = 0 to 28.85, beside the band
            ``cand_data[127:0]`` out
clock       ``clk`` in                                   south  x = 234.576, M5, 0.024 x 0.084
reset       ``rst_n`` in                                 south  anywhere on the edge
scan        ``scan_en``, ``scan_in[35:0]`` in,           south  anywhere on the edge
            ``scan_out[35:0]`` out
==========  ===========================================  =====  ================================

The places follow from the top's floorplan and pin scripts and the outline
that RTL freeze fixed, 397.44 x 248.40 um.

Port budgets
~~~~~~~~~~~~

A budget is the part of the period that the logic outside the block may
take. It applies to the port's data and valid and to the ready in the other
direction. Each is set as the maximum input or output delay, and the minimum
delay of every port is 0 ps in both modes, so hold at the ports is checked
with no delay outside the block.

==========  ==============  ===============  ===============  =======================
interface   func input      func output      shift, either    origin
==========  ==============  ===============  ===============  =======================
ray         445 ps          445 ps           2000 ps          specification
triangle    555 ps          555 ps           2000 ps          specification
candidate   500 ps          500 ps           2000 ps          specification
scan        444 ps          444 ps           2000 ps          the lanes' 40% share
==========  ==============  ===============  ===============  =======================

Every budget is counted from the clock at the block's registers, not from
the edge at ``clk``. The SDC takes as reference the register whose clock
arrival is nearest the mean of all registers. The chip must therefore
deliver ``clk`` to the block earlier than to the neighbouring units'
registers by the block's insertion delay. The block was closed with a
``BUFx4_ASAP7_75t_R`` driving every input and a 4 fF load on every output.

``rst_n`` is asynchronous. It has a maximum delay of one period (1111 ps in
``func``, 10000 ps in ``shift``) from the pin, without clock latency, and no
hold check, because it enters a two-flop synchronizer.

Ports of dtu_lane
~~~~~~~~~~~~~~~~~

Every lane pin is on the south edge, on M5, in three groups. Each input and
output has 444 ps outside the lane in ``func`` (40% of the period) and
4000 ps in ``shift``, with a minimum of 0 ps.

========================================================  ==========================
pins                                                      place (um from the lane's
                                                          lower left corner)
========================================================  ==========================
``disp_valid``, ``disp_kind[1:0]``, ``disp_data[147:0]``  x = 0 to 85.5
``clk``, ``rst_n``, ``clk_en``, ``scan_en``,              x = 85.5 to 101.1
``scan_in[7:0]``, ``scan_out[7:0]``
``cand_valid``, ``cand_data[63:0]``, ``cand_credit``,     x = 101.1 to 155.52
``stat_*``
========================================================  ==========================

Clock
-----

The block has one clock, ``clk``, at 1111 ps (900 MHz) in ``func`` and
10000 ps (100 MHz) in ``shift``. Its port stands on the south edge under the
channel between the two lane columns. From a root buffer at the port a trunk
of repeaters runs to one tap in each of five regions of the top's own cells,
and a second buffer at the port feeds a branch to the lanes' clock pins. In
each lane the clock enters a root gate at its pin, which ``clk_en`` from
the top's dispatcher opens. The specification gives the trees in its
section Clock trees.

The transition at ``clk`` must meet the 80 ps limit of clock paths. The
block was timed with the SDC's ``BUFx4_ASAP7_75t_R`` at the port. The
transition that this driver gives at the port was not reported by any run.

Insertion delay
~~~~~~~~~~~~~~~

The insertion delay is counted from an ideal edge at ``clk`` to the clock
pins of the registers and memories, late arrivals for the spread and the
Liberty model's ``clock_tree_path`` arcs for its early and late ends.

==========================  ======================  ======================  ======================
level and reading           slow                    typical                 fast
==========================  ======================  ======================  ======================
lane, 4,427 pins, late      366.0 to 460.2 ps,      277.6 to 361.6 ps,      223.3 to 307.2 ps,
arrival                     median 388.6 ps         median 293.7 ps         median 241.2 ps
lane, model arcs (rise)     336.0 to 438.2 ps       251.4 to 344.4 ps       203.9 to 292.5 ps
top registers, tree stage   374.0 to 599.1 ps,      --                      --
                            595.8 ps after the
                            root's delay buffers
top and lanes, routed       709.3 to 1,196.3 ps     --                      --
==========================  ======================  ======================  ======================

The lane's rows come from the hand-off view script run on the lane's
present build at its route stage, with that stage's extraction, before the
routed repair stage, because its final database was not yet written. The
top's tree-stage row is a separate build on placement parasitics (run
record Top clock tree, section Early groups raised in one pass). The routed
row is commit 4562be4's build read flat with its four lanes (run record
Checks outside the sign-off command, section Top to GDS).

The top's insertion delay on its present clock has not been measured on a
routed top, because the top has not been built on it. The figures of
commit 4562be4's build are those of the earlier tree, whose spread of
487 ps is far outside the skew limit.

Skew at the boundary
~~~~~~~~~~~~~~~~~~~~

The specification allows 100 ps of skew across the hierarchy. The lane is
to keep its own sinks within 60 ps at the slow corner, which leaves the top
40 ps. The lane's branch at the top brings each lane's registers, at its
pin arrival plus the middle of the latency range in its slow model, to the
median of the top's registers.

==========================  ==================  =========================================
figure                      measured            run
==========================  ==================  =========================================
lane, own sinks             43.5 ps SS,         lane's signed-off build on commit 87f440b's
                            41.2 ps FF          scripts, ``make lane-check`` against 60 ps
top with four lanes, flat   486.9 ps SS,        commit 4562be4's build, ``make
                            462.1 ps FF         flat-timing``
==========================  ==================  =========================================

Each lane's ``clk_en`` is launched in the top at its leaf latency and
captured at the lane's root gate, which sees the clock earlier than the
lane's registers by the lane's insertion delay. On commit 4562be4's build
its setup slack at the slow corner was +381.3, +238.8, -15.2 and +236.8 ps
for lanes 0 to 3, and its hold slack +485.3 ps or more.

Reset and the first access
--------------------------

``rst_n`` is asynchronous and active low at the pin. Its shortest pulse is
given in the interface specification (Snowfield-DTU interface, Reset). It
passes a two-flop synchronizer in the top and then one register stage to
each lane's synchronous ``rst_n``. Every other flop has a synchronous reset
or none. Its effect starts two or three cycles after the falling edge at the
pin.

A reset empties the ray buffer, the triangle queue, every lane and the
candidate merge, and restores the configuration: subdivision limit 4, cull
mode 0 and the clock-gate override off. A candidate or status reply that had
not left before the reset is never sent. While the synchronized reset is
asserted, and in the first cycle after it ends, ``ray_ready``, ``tri_ready``
and ``cand_valid`` are low and no transfer is taken. Each lane's ``clk_en``
is high during reset and for four cycles after it, so the lanes' own reset
passes their root gates.

There is one clock domain, so a reset always applies to the whole block.

Scan
----

Scan flops (SDFH) replace the flops after synthesis and placement stitches
the chains. The chip drives ``scan_en`` high for shift, at 100 MHz. In
``shift`` every clock gate is enabled through its test enable.

===========  ======  ====================  =========================================
level        chains  scan ports            length (flops)
===========  ======  ====================  =========================================
top          4       ``[3:0]``             about 2,000 each, from its 8,000 flops
lane ``n``   8       ``[4 + 8n]`` to       550 on chain 0, 551 on chains 1 to 7
                     ``[11 + 8n]``
===========  ======  ====================  =========================================

The lane's lengths are from its placement log on this build, and they match
the run record Scan shift simulation. The top's 8,000 flops are those of
commit 4562be4's build (run record Checks outside the sign-off command,
section Top to GDS), and the stitching balances its four chains. The scan
record measured 1,618 and 1,619 flops a chain on an earlier netlist of the
top with 6,475 flops. A full shift of the longest chain therefore takes
about 2,000 cycles, 20 us at 100 MHz.

ASAP7's scan flop has only an inverted output, so a chain of odd length
returns its input inverted. In each lane chain 0 does not invert and chains
1 to 7 do. A top chain inverts when its length in the top's placement log
is odd. The flush of every
chain was simulated without delays, so hold in shift rests on the ``shift``
mode's timing, and capture was not checked.

Power
-----

Supply pins and layers
~~~~~~~~~~~~~~~~~~~~~~

Both levels have one supply pair, ``VDD`` and ``VSS``. The figures below are
from the specification's section Power grid.

=====  ==================  ================================  ===============================
level  signal layers       grid                              supply pins
=====  ==================  ================================  ===============================
lane   M1 to M6            M1 and M2 rails, M5 straps at     19 M6 straps of each net,
                           2.7 um a net (0.9 um over the     horizontal, 0.288 um wide at
                           ray-state banks), M6 straps at    5.4 um a net
                           5.4 um a net
top    M1 to M7            M1 and M2 rails, M5 and M6        the M9 mesh, vertical straps
                           beside the lanes at 5.4 um, M7    1.6 um wide at 5.4 um a net
                           over everything at 10.368 um,
                           M8 and M9 mesh at 5.4 um
=====  ==================  ================================  ===============================

M8 and M9 carry no signals. The top joins each lane's M6 pins from its M7
straps, with a via array at every crossing of a strap and a pin of the same
net.

Feed model
~~~~~~~~~~

The top is fed from bumps on M9. Each net's bumps stand on a 40 um square
pitch, ``VDD`` at (20 + 40i, 20 + 40j) um from the block's origin and
``VSS`` offset by 20 um on both axes, 60 ``VDD`` and 54 ``VSS`` bumps over
the block. A bump's pad is taken as 16 um square and joins every M9 strap of
its net under it. The sign-off configuration receives these as feed points,
one every 4 um along each such strap, written by
``scripts/bump_sources.py`` from the top's DEF. Only this phase of the bump
array was analysed. A chip bump array at another phase relative to the
block's origin needs a new drop analysis.

IR budget
~~~~~~~~~

The 3% static drop limit is shared because a lane's drop adds to the top's:
1% (7 mV) in the lane and 2% (14 mV) in the top. The analysis is at 0.7 V
with the workload's power, 84.6 mW (121 mA) a lane and 378.6 mW (541 mA)
for the whole top. These are estimates, because the SRAMs' typical-only
views give each register file about 4.9 mW against the specification's
0.6 to 1.3 mW.

=====  ======  ============================  ================================================
level  limit   worst drop, VDD / VSS         run
=====  ======  ============================  ================================================
lane   1%      0.554% / 0.636% (4.45 mV)     run L2, on a copy of the routed lane (run record
                                             Power grids of the lane and the top)
lane   1%      0.645% (4.51 mV)              full sign-off run of the lane's signed-off
                                             build on commit 87f440b's scripts
top    2%      1.899% / 1.506% (13.3 mV)     run T2, on a copy of the routed top with its
                                             grid rebuilt and the bump feed (same record)
top    2%      5.36% / 4.62%                 full sign-off run of commit 4562be4's build, on
                                             its earlier grid, fed over every M9 strap
=====  ======  ============================  ================================================

The top's present grid has not yet been through a full sign-off run.

Placement of the lanes
----------------------

The four lanes stand in a 2 x 2 array in the east of the top, all in R0,
so every lane's pins face south. The channel between the lane columns is
10.368 um wide and the one between the lane rows 10.032 um. The places are
from the top's floorplan stage.

========  ======  ==================  ==================  ==============  ==========
instance  orient  lower left (um)     upper right (um)    pins face       scan ports
========  ======  ==================  ==================  ==============  ==========
u_lane0   R0      73.872, 28.848      229.392, 132.528    south band      4 to 11
u_lane1   R0      239.760, 28.848     395.280, 132.528    south band      12 to 19
u_lane2   R0      73.872, 142.560     229.392, 246.240    middle channel  20 to 27
u_lane3   R0      239.760, 142.560    395.280, 246.240    middle channel  28 to 35
========  ======  ==================  ==================  ==============  ==========

The dispatch link registers of lanes 0 and 1 are placed under their pins in
the band, and those of lanes 2 and 3 in the middle channel. The north lanes'
wires cross the south lanes on M7. One lane master serves all four places,
so its timing model and its port budgets must hold in each of them. The
lane is closed on its own against its 444 ps budgets, and the four
placements are checked together only by the flat timing of the top with its
four lanes.

ECO revision
------------

The ECO revision is built by ``make eco`` on a copy of each level's routed
base database, the lane first and then the top on the ECO lane's views. It
differs from the base only as follows.

=========================  ============================  ============================
item                       base                          ECO revision
=========================  ============================  ============================
hold uncertainty           5 ps                          10 ps
data transition limit      150 ps                        110 ps
clock transition limit     80 ps                         80 ps
cells                      as routed                     cells added and resized, no
                                                         cell removed, at most 2% of
                                                         the base's cells moved
hold buffers               at most 8% of cell area       under 8% of cell area, the
                           after the first tree          base's included
clock tree, memories,      as routed                     cells, places and sinks frozen;
outline, pins                                            the ECO's checks compare the
                                                         clock nets' wires and the
                                                         lane's clock arrivals with
                                                         the base's
SDC                        ``constraints/``              ``eco/LEVEL/``, the base's
                                                         with the two limits above
sign-off configuration     ``signoff/LEVEL.toml``        ``signoff/LEVEL_eco.toml``
=========================  ============================  ============================

The ECO lane's abstract is compared with the base's before the top's ECO
starts, and the top's ECO stops if the size or any pin differs. Both
revisions' LEF therefore have the same outline and pins, and the ECO views
drop into the same place in the chip. The top's clock tree is balanced to
the base lane's insertion delay, so the ECO lane's clock arrivals are also
compared with the base lane's at SS and FF before the top's ECO reads its
views (mean insertion delay within 5 ps, each pin within 10 ps). Their GDS,
netlists, parasitics and Liberty differ, and the chip must time each
revision with its own Liberty and SDC. The ECO's detailed route holds the
clock nets as special nets, so that their wires stay as routed in the base,
and then routes again, round blockages, the signal nets that the router's
rule check finds against a clock wire (corner spacing and line ends, which
the router does not keep from special wires; run record ECO revision,
section Rule check and cleanup beside the held wires).
The lane's ECO revision on the lane built on commit 887ece1's scripts
(whose figures and sign-off equal the signed-off build's) added 1,288
cells, resized 776 (SLVT swaps for transition and the trim's setup swaps),
moved 14 cells (0.03%), kept every clock net's 45,182 wire segments, left
hold buffers at 3.39% of cell area, and kept each register's clock arrival
within 5.6 ps of the base's (skew 39.9 ps at SS, 38.6 ps at FF; run record
ECO revision, section The lane's ECO on the lane rebuilt again). The top's
ECO revision has not been built.

Known limits and misses
-----------------------

The lane's base revision is signed off (SIGNOFF PASS on its build of commit
87f440b's scripts, on the current RTL, and again on its rebuild from
synthesis with the same figures). The top and the lane's ECO revision
are not. The misses of the last sign-off runs and checks stand in
``signoff/pending`` with their figures:

=======================  ==============================================================
item                     figure
=======================  ==============================================================
lane ECO electrical      20 pins over the ECO's 110 ps data transition at SS, worst
                         157.6 ps (ECO on commit 887ece1's scripts)
lane ECO routing, DRC    4 corner-spacing violations between clock and signal wires in
                         the routed database and 3 deck markers at them, on 36 of 176
                         windows: the route that holds the clock wires does not keep
                         this rule from them, and its cleanup left these four
top levels               the top on the current RTL has not been routed to the end or
                         signed off; at global route it meets setup, misses hold at
                         FF by 4.6 ps at one scan hop and leaves 87 overflows
top slack, clocks,       on the build of the RTL before the dispatcher's and the
electrical, routing      assertions' mends: setup -118.1 ps at SS, clock slew 71.3 ps
                         at TT, 1,491 pins over 150 ps at SS, 81 rule violations
top mutants              25 of 30 caught against 26, and the five survivors change
                         no output at the ports
block idle power         4.0% of full load against 15% (estimate, top at its tree
                         stage, current RTL); the top alone reads 20.7%, which the
                         limit does not judge
flat timing              skew 200.1 ps at SS against 100 ps and the top's setup, on the
                         build of the RTL before the mends
top ECO revision         not built
=======================  ==============================================================

The lane's figures are those of its signed-off build on commit 87f440b's
scripts (repeated on commit 887ece1's), and those of its ECO are of the
ECO on commit 887ece1's scripts, run on the lane built on it.

These limits also apply to the views:

- The design review's cases C1 to C10 on the top's clock, links and grid
  are open. C1 puts the top's port registers 500 to 600 ps behind the edge
  at ``clk`` at the slow corner, so the candidate outputs can miss their
  500 ps budget. C2 leaves the lane's inputs without a minimum delay
  budget. Of C10, these notes give the minimum port delays, the scan ports'
  edge and the phase of the bump array, and the transition at ``clk`` has
  not been measured.
- The Liberty models cover ``func`` only, and their arcs do not vary with
  input transition.
- Every timing and power figure through the SRAMs rests on their
  typical-only views, with twice the cells' derate, and is an estimate.
- ``make signoff`` has not been run whole from a clean checkout.
