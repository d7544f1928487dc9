Top clock tree
==============

The top's tree must clock the four lanes' pins early by the lanes' own
insertion delay, so that a lane's registers and the top's registers see the
clock within the specification's 100 ps of each other. These runs were made
on a separate build of the top, placed from the synthesized netlist of commit
d1fc7dd with lane views written from the lane's clock-tree database and
placement parasitics. Their figures are estimates until the top is built on
the lane's final views.

Builder with the lanes as macros
--------------------------------

The first run let the tree builder balance the lanes against their insertion
delay (328 to 414 ps in the slow view). It put the top's registers between
321 and 878 ps, with a median of 803 ps, and left clock slews far over the
80 ps limit of clock paths::

    _83946_/CLK                           150.00  461.84 -311.84 (VIOLATED)
    u_lane3/clk                           150.00  433.79 -283.79 (VIOLATED)
    u_dispatcher.u_xform_gate.u_cell/GCLK  150.00  426.30 -276.30 (VIOLATED)

After repair the slow corner read setup -167 ps and hold -126 ps, and the fast
corner hold -155 ps, most of it skew between registers behind different
gates. A second run of the builder for the lanes' nets alone stopped with
CTS-0065.

Lanes on a branch of their own
------------------------------

The flow now takes the lanes' clock pins off the tree before it is built
(``flow/dtu_top/blocks_off.tcl``) and, once the registers' tree stands,
builds the lanes' branch by script (``flow/dtu_top/block_clock.tcl``): a
root buffer at the clock port, a trunk with a repeater every 60 um up the
channel between the lane columns to each row of lane pins, and a buffer at
every lane pin. Buffers ahead of the register tree's root, or ahead of a
lane's pin buffer, then bring each lane's registers to the median of the
top's registers, taking the lane's latency as the middle of the range in its
slow view. The memories' clock pins hang on the register tree as in the
lane.

==========================================  =====================  =====================
figure (slow corner, placement parasitics)  builder with lanes     own branch
==========================================  =====================  =====================
top registers, as built                     321 to 878 ps          600 to 716 ps
median of top registers, final              803 ps                 685 ps (two delay
                                                                   buffers at the root)
lane pins                                   --                     313 to 325 ps
lanes' registers (pin + 371 ps)             --                     684 to 696 ps
worst clock slew on the lanes' branch       434 ps                 49 ps
==========================================  =====================  =====================

Open
----

The tree stage of that build still read setup -214 ps and hold -16 ps at the
slow corner and hold -107 ps at the fast corner after repair. The worst setup
path runs from the dispatcher's frame register through the frame decode of
the transform's first stage, and carries four hold buffers that repair put on
the register's output, which also feeds the next flop's scan input. The
top's tree is 600 to 716 ps deep because the builder balances gated and free
branches with delay buffers (215 of them). Neither is resolved.

Top on the lane's final views
-----------------------------

The top's tree stage on commit d40e930, with the lane's final views (316 to
405 ps of latency in the slow view), put the top's registers at 615 to
798 ps with a median of 699 ps, and the lanes' registers at about 692 to
702 ps after eight buffers ahead of the lanes' pin buffers.

========================  ===========  ===========  ==========  ==========
run                       setup slow   hold slow    setup fast  hold fast
========================  ===========  ===========  ==========  ==========
placement                 -75.4 ps     --           --          --
tree, before repair       -124.7 ps    -196.3 ps    +240.6 ps   -159.1 ps
tree, after repair        -3.2 ps      -120.5 ps    +265.6 ps   -123.8 ps
========================  ===========  ===========  ==========  ==========

Hold repair stopped short (RSZ-0064) on scan inputs of the merge, the links
and the transform's first stage. The ray buffer's upper macro was hung on a
delay net of the tree's upper levels, 164 um from its pin.

The memories' clock buffers now hang only on nets that clock registers, with
a repeater every 60 um on the way, and are named apart from their nets. A
second tree run on the same placement, on a separate build from commit
be72902's scripts, gave:

========================  ===========  ===========  ==========  ==========
run                       setup slow   hold slow    setup fast  hold fast
========================  ===========  ===========  ==========  ==========
tree, after repair        -123.1 ps    +2.2 ps      +266.7 ps   -37.1 ps
========================  ===========  ===========  ==========  ==========

Hold came within 37 ps at the fast corner (TNS -0.037 ns) with 48 hold
buffers. Both ray-buffer macros are now 200 um from the nearest leaf net that
clocks registers of their branch and arrive up to 930 ps, about 230 ps after
the top's median. The worst setup paths, at -123 ps, all end at
``u_transform.p1_frame_significand``: the frame's two's complement in the
transform's first stage maps to a ripple of AND3 gates, because its adder
has a zero operand and only the carry-in left. That path calls for the next
RTL change, a frame significand formed once per frame in the dispatcher.

Clock slews over the limits remain at some gates in both runs, up to 406 ps
at a gate's clock pin and 381 ps at a link's data gate, so they do not come
from the memories.

Top on the rebuilt lane's views
-------------------------------

The top was built again from synthesis on commit 31c8903's scripts, with
the frame decode in the dispatcher and the lane's views from its rebuild.
Those views give 330 to 350 ps from the lane's clock pin to its earliest
register and 570 to 626 ps to its latest memory pin (slow), so the block
latency that the lanes' branch allows for is 450 ps. Eight delay buffers at
the root then took the top's registers to a median of 778 ps, and the lanes'
clock pins came to 323 to 333 ps.

Twenty-four gates whose only load is another gate, or the root buffer of
its tree, 22 to 110 um away, got repeaters. Both triangle-queue macros hang
on a leaf net 19 and 66 um away, and the ray-buffer macros on repeaters laid
for each other, 31 and 156 um away.

========================  ===========  ===========  ==========  ==========
run                       setup slow   hold slow    setup fast  hold fast
========================  ===========  ===========  ==========  ==========
placement                 -25.0 ps     --           --          --
tree, before repair       -132.7 ps    -137.1 ps    +255.6 ps   -140.2 ps
tree, after repair        -49.0 ps     -12.8 ps     +231.9 ps   -51.7 ps
========================  ===========  ===========  ==========  ==========

Hold repair found 3,385 endpoints and stopped short (RSZ-0064). Its buffers
are 12,100 BUFx2 cells, 9.41% of the cell area against 8%
(``scripts/check_hold_buffers.tcl``). Most of the spread that they absorb
comes from the lane's memory clock chains, which widen the lane's view, and
from the top's own gated branches.

On global-route parasitics the same database read setup -391.7 ps and hold
-435.8 ps at the slow corner. The worst hold path ends at
``disp_data[239]``, a register of lane 2's dispatch link in the middle
channel, whose leaf net adds 434.8 ps:

.. code-block:: text

   21.2  444.4 ^ clkbuf_4_10_0__43360_/Y (BUFx12_ASAP7_75t_SL)
  434.8  879.2 ^ disp_data[239]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)

The builder put that leaf buffer at (149.0, 13.0) um in the band, while its
14 registers sit at y = 134 to 141 um in the channel between the lane rows.
Its estimate ran straight across lane 0 on M5. The global route put 186 of
the net's 226 guide boxes on M2 and M3, spread over x = 140 to 228 um and
y = 0.6 to 140.8 um. In the tree-stage database 32 of
the 1,602 clock nets have a load more than 80 um from their driver. Eight of
them are leaves of the tree below ``_43360_``, lane 2's dispatch-link gate,
driven from y = 13 to 26 um with their loads' centroid at y = 113 to
139 um. Clock buffers for the channel's registers must stand in the
channel, and their nets must cross the lanes on M7 or not at all. The
global-route stage was stopped in its first repair.

Leaf buffers beside their registers
-----------------------------------

The global router routes a leaf clock net, one that drives no buffer, as a
signal net from M2; only nets above the leaves keep to the clock layers.
On a separate build's global route, ``clknet_4_10_0__43360_`` had 182 um of
M3 and 112 um of M2 and went round lane 0 through the band, while
``clknet_2_1_0__43360_``, a net above the leaves, crossed a lane on M7
(258 um of its guides). The tree script now moves every leaf buffer that
stands more than 30 um from the centroid of its loads onto the load nearest
that centroid (``clock_leaf_reach`` in the top's settings), before the
memories are hung and the gated branches balanced. On the top's tree stage
of this build it moved 15 leaf buffers by 41 to 128 um: eleven of the lane 2
dispatch link's data gate (``_43360_``) from the band into the middle
channel, and four of ``_43359_`` from the channel between the lane columns.

The tree stage's figures did not change (placement parasitics give a
straight wire either way): setup -49.0 ps, hold -5.7 ps at the slow corner
and -51.7 ps at the fast corner after repair, and 12,128 hold buffers,
9.43% of the cell area (``scripts/check_hold_buffers.tcl``).

On the global route of that database the slow corner still read setup
-471.8 ps and hold -470.8 ps before repair. A probe read the wire delay of
every clock net on those routes; the worst four are:

=========================  ==========  =========================================
net                        wire delay  cause
=========================  ==========  =========================================
``clknet_4_13_0__43360_``  268.9 ps    one load, ``disp_data[151]``, stands in
                                       the band at (167.6, 22.4) um; its eleven
                                       others are in the middle channel
``clknet_4_3_0__43360_``   260.5 ps    the same, at ``disp_kind[2]``
``clknet_2_3_0__43360_``   252.1 ps    above the leaves, from the band to four
                                       leaves in the middle channel: 149 um of
                                       M4 and 213 um of M5 round lane 0, 5 um
                                       of M7
``net24106``               125.7 ps    a slew buffer of the tree stage's repair
                                       in the band, 100 um below its leaf
=========================  ==========  =========================================

All other clock nets read under 82 ps. The detour is not for want of room:
at mid-height over lane 0, between x = 100 and 230 um, the routes hold 1 to
12 M7 guides in each 10 um bin, where M7's pitch of 0.064 um gives 156
tracks. Why the router sends these clock nets round the lane while signal
nets cross it on M7 is not understood. So two faults are left in the top's
tree, both in the gated branch of lane 2's dispatch data: a gate's
registers stand on both sides of lane 0, and the net that joins the two
sides is routed round the lane, not over it on M7. The fixes, not yet
written, are a leaf buffer of its own for loads on the far side of a lane,
and repeaters on any clock net that must cross one.

Regions, trunk and gate clones
------------------------------

The top's tree is now laid out from the floorplan (the plan, section Clock
trees). The clock port stands at the bottom edge under the channel between
the lane columns, a trunk of repeaters runs from it to one tap in each
region of the top's own cells, every clock gate moves to the middle of its
registers and is cloned for each other region that holds some of them, and
the builder makes one tree for each tap and each gate. The dispatch links'
registers are placed under their lanes' pins after global placement. This
tree stage ran on a separate build of the top at 6 threads, from the
synthesized netlist of the landed RTL and the lane views of commit 4562be4's
build (latency 450 ps in the slow view), so its figures are estimates for
the top as it will be built on the new lane.

::

    links: 1731 cells moved under the lanes' dispatch pins
    clock: 18 gate clones
    clock: column tap at (68.9, 15.5) um with 59 loads
    clock: band tap at (234.6, 15.5) um with 285 loads
    clock: 7984 sinks from 201.9 to 593.3 ps, median 447.9 ps
    clock: 241 balancing buffers, 7984 sinks from 201.9 to 593.3 ps
    clock: 4 memory pins from 446.9 to 460.1 ps with 0 balancing buffers, registers' median 456.3 ps
    clock: 9 delay buffers at the root, 6 ahead of blocks, registers at 655.1 ps

==================================  ====================  ====================
figure (slow corner unless named)   commit 4562be4 build  regions and trunk
==================================  ====================  ====================
placement WNS                       -25.0 ps              -25.6 ps
top registers before balancing      --                    202 to 593 ps
median of top registers, final      778 ps                655 ps
lane pins                           --                    196 to 211 ps
tree, before repair, setup / hold   -- / --               -142.4 / -236.2 ps
tree, after repair, setup / hold    -49.0 / -5.7 ps       -0.8 / -119.7 ps
tree, after repair, FF hold         -51.7 ps              -100.4 ps
==================================  ====================  ====================

Setup now closes at the tree stage, and the median is 123 ps shallower. Hold
does not. The worst hold paths are scan paths into the band's shell-channel
registers from ungated registers of the dispatcher, which sit at 234 ps at
the fast corner against 437 ps at their capture flops. The builder gives the
ungated registers under a tap the insertion delay of the tap's gates, about
200 ps, while the gated registers lie a gate and a gated tree further down,
and the balancing step raises only a gate or a tap whose registers all come
early. Each tap's ungated registers need their own balancing at the leaf
buffers that drive them, and the lanes' 450 ps of latency still needs nine
delay buffers at the root. Neither is done yet, so the top has not been
built further on this tree.

Early groups raised in one pass
-------------------------------

The balancing step now works on groups, not on single gates. Each leaf net's
ungated registers get a buffer of their own, and that buffer, or any gate
whose registers all come early, gets a chain of buffers ahead of it (the
top's ``flow/dtu_top/clock_balance.tcl``, called before the lanes' branch).
A chain's length is the gap between the group's mean and the registers'
median, over the delay of one buffer. That delay is taken as 25 ps in the
first round and measured on the raised groups after it, and no group is
raised past the median by more than half a step. Three rounds are run. The
shared step, which inserted one buffer at a time and never raised a tap's
ungated registers, is left out at the top (``clock_balance_limit 0``).

The tree stage ran on a separate build of the top at 6 threads, from this
commit's synthesized netlist and lane views written from the rebuilt lane's
tree-stage database (latency 384 ps in the slow view), so its figures are
estimates for the top on the lane's final views::

    clock: 8000 sinks from 159.2 to 597.0 ps, median 447.3 ps
    clock: round 0, 587 buffers ahead of 86 early groups, registers' median 448.4 ps
    clock: 21.6 ps a buffer
    clock: round 1, 79 buffers ahead of 77 early groups, registers' median 447.6 ps
    clock: round 2, 42 buffers ahead of 42 early groups, registers' median 455.2 ps
    clock: 708 buffers raise early groups, 8000 registers from 374.0 to 599.1 ps
    clock: 6 delay buffers at the root, 7 ahead of blocks, registers at 595.8 ps
    cts: slow setup -15.1 ps tns -0.023 ns, hold 21.2 ps tns 0.000 ns
    cts: fast setup 243.1 ps tns 0.000 ns, hold 8.1 ps tns 0.000 ns

======================================  =====================  =====================
figure (slow corner unless named)       regions, one buffer    groups in one pass
                                        at a time (old views)  (tree-stage views)
======================================  =====================  =====================
top registers before balancing          202 to 593 ps          159 to 597 ps
top registers after balancing           202 to 593 ps          374 to 599 ps
balancing buffers                       241                    708
tree, before repair, setup / hold       -142.4 / -236.2 ps     -121.9 / -139.6 ps
tree, after repair, setup / hold        -0.8 / -119.7 ps       -15.1 / +21.2 ps
tree, after repair, FF hold             -100.4 ps              +8.1 ps
hold buffers after the tree             12,100 (earlier)       7,454 cells, 5.93%
tree stage, wall time                   49 min at 6 threads    10.5 min at 6 threads
======================================  =====================  =====================

Hold now closes at the tree stage at both corners, and the stage is almost
five times faster. The 708 buffers add about 200 um2 and toggle every
cycle, so they raise the top's idle power; the idle check was not run on
this build. The last setup miss, -15.1 ps, runs from the dispatcher's
``read_pending`` register through a chain of placement buffers to
``xform_frame[32]``, with four hold buffers on its last arc.

Global route on this tree
-------------------------

The same database was routed globally with the flow's settings. The router
ended with no overflow, but it needed its 50 rounds of overflow removal and
45 minutes, and its routes read setup -2,964.6 ps and hold -251.1 ps at the
slow corner before repair. A probe of the same routes with 3 rounds of
overflow removal ended in one minute with 246 overflows and read setup
-148.2 ps and hold -81.2 ps. The rounds of overflow removal therefore take
some nets on detours of nanoseconds. The overflows left after 3 rounds lie
in two places:

=============================  ========  ===========================================
place (20 um bins)             overflow  nets
=============================  ========  ===========================================
x 140 to 160, y 20 to 140 um   178       four repair nets (``net19641``,
                                         ``net19647``, ``net19695``, ``net23818``)
                                         crossing lane 0 north in one column of
                                         gcells that an M7 strap leaves 3 tracks
x 0 to 20, y 80 to 120 um      49        the ray and triangle ports on the west edge
=============================  ========  ===========================================

The probe's worst hold path runs from ``u_dispatcher.head[192]``, clocked at
531.5 ps, to ``g_channel[1].u_channel.step_row[0][0]``, clocked at
774.1 ps: the band's shell channels lie about 120 ps deeper on routed clock
wires than the tree stage's estimate gave.

The clock crossing check was run on the probe's guides (3 rounds) and the
tree-stage DEF of the same build. It fails with 5 nets::

    clock crossing: block_clock_2_net over u_lane2 on M5
    clock crossing: block_clock_3_net over u_lane3 on M5
    clock crossing: clknet_0_clock_tap_middle_net_regs over u_lane0 on M4, u_lane0 on M5
    clock crossing: clknet_1_1_0_clock_tap_middle_net over u_lane0 on M4, u_lane0 on M5, u_lane0 on M6
    clock crossing: clock_tap_middle_repeater_2_net over u_lane0 on M4, u_lane0 on M5
    clock crossing: FAIL, 5 clock nets over a block, from 46247 pieces of guides

The first two are the last nets of the lanes' own branch, which end on the
lanes' clock pins, and may be the pins' own gcells at the lanes' edges. The
other three belong to the middle region's tap, whose trunk climbs the
channel beside lane 0 and whose tree reaches over the lane's edge on layers
that the lane's abstract blocks. Neither was examined further, so the
regions' aim that no top clock net crosses a lane is not yet shown.

The top's tree stage was then built by ``make`` on commit 2d4f727's scripts,
with the lane's final views of that build (12 threads, 537 s)::

    cts: slow setup -5.3 ps tns -0.019 ns, hold 19.7 ps tns 0.000 ns
    cts: fast setup 261.1 ps tns 0.000 ns, hold 8.3 ps tns 0.000 ns

Its global route and later stages had not ended when this was written.

Routed arrivals against the tree stage's estimates
--------------------------------------------------

The top rebuilt on the signed-off lane (commit 6dea9cf's scripts to detailed
route, commit ecb3e40's trim stage) was queried at SS with
``scripts/clock_arrivals.tcl`` twice: its tree-stage database with the clock
wires estimated as the tree stage estimates them (M5), and its final
database with the flow's extraction (``final_slow.spef``).
``scripts/clock_arrivals.py`` compared the two for each of the 8,000
registers:

=========================  ========  ========  ========  ========  ========
clock arrival at SS        mean      min       median    p95       max
=========================  ========  ========  ========  ========  ========
tree stage, estimated      599.0 ps  500.3 ps  593.7 ps  646.2 ps  733.3 ps
routed, extracted          630.5 ps  565.8 ps  619.0 ps  732.8 ps  765.9 ps
change, each register      +31.5 ps  -14.5 ps  +20.2 ps  +93.0 ps  +135.6 ps
=========================  ========  ========  ========  ========  ========

By region tap, the column's 4,008 registers came +19.0 ps later (+11.8 to
+31.9), the middle channel's 628 and the south channel's 155 about as
estimated (-2.7 and -0.8 ps), and the band's 3,209 +55.3 ps later, from
+2.2 to +135.6 ps: the band's shell channels +75.4 (``g_channel[0]``) and
+101.0 ps (``g_channel[1]``), the table +66.0 ps. No single wire value
fits: with the signal wires' resistance and capacitance in place of M5 the
mean change is +2.4 ps but its standard deviation 34.1 ps (M5: 28.3 ps; M3:
35.8 ps; M4: 28.0 ps), so the error lies in single nets, not in the layer.

The clock nets' routed wires (25,346 um from the final DEF) lie on M2 to M7
as 5,133, 6,672, 6,578, 5,664, 1,114 and 186 um: the leaf and raise nets
mostly on M2 and M3, as the global router routes a net that drives
registers as a signal. The worst register, ``g_channel[1].u_channel.
step_column[0][9]``, came 135.6 ps later. Its path passes
``clknet_1_0_0_clock_tap_band_net``, six leaf buffers spread over 100 um of
the band, routed as 178.8 um (M4 81.7, M5 79.0, M6 15.5 um) down to the
die's south edge and back: at ``clkbuf_leaf_9`` its slew is 148.8 ps
against 76.1 estimated and its wire delay 48.5 against 23.6 ps. The shell
channel's state gate (an ICGx1) then drives its tree's root 27 um away at
229.1 ps of slew (154.4 estimated), 123.6 ps against 90.7 for that stage.

What this means for the port budgets. The reference register that the
sign-off helper picks (the one nearest the mean at every corner) moves with
the parasitics: on the global-route stage's database it was a table
register (``runs/top_route.rst``), on the routed one a transform register
behind the column's tap (358.5 ps at FF). The ingest registers came 58 ps
after it at FF, not the 95 ps that the earlier query found, so the input
paths that the tree and global-route stages padded for the larger figure
now have hold slack to spare: over the 615 input ports at FF, minimum
10.9 ps, tenth percentile 29.5 ps, median 49.8 ps (``ray_data[0]``: 40.0 ps
after six hold buffers). The final database holds 8,213 cells named
``hold*``.

So the tree stage's estimate misses the band's clock nets, which the router
takes round the band's congestion, and the hold repair that rests on it
pads the ports for a skew that the routed tree does not have. Both point at
the band's routing load, much of it nets that run east to west, which no
layer of the top can carry over a lane: the specification gives the top M1
to M7, the lanes' abstract blocks M1 to M6, and M7 runs north to south.

The raise buffer that drives a leaf's registers
-----------------------------------------------

Sign-off's clock check found 4 register clock pins over 60 ps at TT on the
routed top, worst ``g_link[0].u_link.disp_valid`` at 71.3 ps (86.6 ps at SS
on the flow's extraction). Each of the worst lies on a raise net: the
raise step put a BUFx4 ahead of a leaf's ungated registers
(``clock_raise_438`` drives 13 pins over 44 um), in place of the BUFx8 leaf
buffer that drove them before. The buffer that takes a leaf's registers now
has the leaf buffer's own master; the chain ahead of it stays BUFx4.

The tree stage was run again with that change alone, from the same placed
database, in a folder of its own at 6 threads (608 s), and both tree-stage
databases were queried with the tree stage's own estimates (M5 clock
wires):

=============================================  ==========  ============
tree stage                                     BUFx4       leaf's size
=============================================  ==========  ============
raise buffers                                  728         741
slew, median of 366 pins on raise nets         27.7 ps     18.5 ps
slew, 99th percentile of those pins            45.8 ps     27.7 ps
slew, worst of those pins                      48.5 ps     32.1 ps
slew at ``g_link[0].u_link.disp_valid``        48.5 ps     32.1 ps
register clock pins over 45 ps                 22          9
hold buffers                                   5,358       5,396
setup after repair, SS                         -14.4 ps    -15.3 ps
hold after repair, SS                          +16.6 ps    +14.1 ps
hold after repair, FF                          +7.6 ps     +7.6 ps
=============================================  ==========  ============

The routed pin read 1.8 times its estimate on the earlier build, so about
57 ps at SS is to be expected there, under 60 ps at TT. The change was not
routed: the top's build in the records stays on the BUFx4 raise buffers.

The global-route stage was then run on that tree-stage database, in the
same folder at 8 threads (2,292 s), against the build's own stage (12
threads):

=================================  ==============  ==============
global-route stage                 BUFx4           leaf's size
=================================  ==============  ==============
before repair, setup SS            -158.0 ps       -190.0 ps
before repair, hold SS / FF        -85.8 / -53.8   -65.1 / -40.7
after the rounds, setup SS (TNS)   -124.5 (-4.31)  -69.9 (-1.21)
after the rounds, hold SS / FF     +11.6 / +10.0   +11.2 / +2.1
overflows after 10 rounds          1,190           1,287
=================================  ==============  ==============

Setup after the three rounds is better by 54.6 ps and hold at FF worse by
7.9 ps; the rounds' own legalisation moves decide much of either figure
(``runs/top_route.rst``), so the change is judged sound for the clock slew
it was made for and neutral to better elsewhere, not yet as a fix of
setup. Neither database was routed.

The top on the RTL of commit 4aaeaf9
------------------------------------

The top was built again on commit cab54b7's scripts (12 threads), on the
views of the lane rebuilt for the same RTL (``runs/lane_study.rst``), with
the leaf-sized raise buffers above. Synthesis gave 47,918 cells (47,915
before the dispatcher's mend).

==========================================  ====================  ==================
stage, slow corner unless marked            earlier build         this build
==========================================  ====================  ==================
placement, setup                            --                    -22.4 ps (TNS
                                                                  -0.415 ns), 82%
tree stage, setup after repair              -15.3 ps              -26.1 ps (TNS
                                                                  -0.528 ns)
tree stage, hold after repair, SS and FF    +14.1 and +7.6 ps     +14.6 and +6.7 ps
hold buffers at the tree stage              5,396                 6,824 (5.42% of
                                                                  cell area)
global route before repair, setup           -190.0 ps             -148.6 ps (TNS
                                                                  -17.25 ns)
global route before repair, hold SS and FF  -65.1 and -40.7 ps    -41.9 and -28.6 ps
global route overflows before repair        --                    1,522 (M2 497, M4
                                                                  348, M6 641)
==========================================  ====================  ==================

The earlier column is the tree-stage and global-route probe above, on the
previous lane's views. The tree stage took 1,156 s beside a CI run, and the
global route's initial routing about 36 minutes. The global-route stage was
stopped in its first repair round to land the records, so the top on this
RTL has no repaired global route, detailed route or sign-off run.

Late gated branches moved up the tree
-------------------------------------

The tree stage of the top on the current RTL (build of commit cab54b7's
scripts) was queried with ``scripts/clock_arrivals.tcl`` at SS and FF.
Relative to the registers' mean at SS, the first percentile was -107.0 ps
and the 99th +119.2 ps; 647 registers came more than 40 ps late: the
triangle ingest's records (303, median +50.4 ps at SS and +33.4 ps at FF)
and the dispatcher's ``xform_ray`` (240) and ``xform_frame`` (104)
registers. The records' gate ``u_tri_ingest.u_input_gate.u_cell_column``
took its clock from a leaf buffer 54 um away, while the column tree's net
two levels up passes 8 um from it.

The records are the first registers of the triangle inputs, and the input
budgets count from the registers' mean with no minimum delay, so each of
their inputs must buy that lateness as hold delay. Of the tree stage's
6,824 hold cells, 5,566 lay in the west 40 um of the die, and 3,068 in
chains right behind input ports (an ``odb`` walk from each input port
through its input buffer and hold cells). On the same database the hold
paths from the ray and triangle ingest registers onward (to the ray buffer
and triangle queue memories and to the next registers) had 20 to 50 ps of
slack on most of their 1,419 endpoints at FF, so the ports cannot be
relieved by clocking the ingest registers much earlier than the mean.

``flow/dtu_top/clock_balance.tcl`` now moves each clock gate whose
registers average more than ``clock_lower_limit`` (20 ps) after the
registers' median to the net above its own, one level a pass, outer gates
first, up to its region's tap; the raising that follows delays any branch
moved too far. On a copy of the same placement (six threads):

=========================================  ================  ================
tree stage, estimated parasitics           before            gates moved
=========================================  ================  ================
gate moves                                 --                25 (14 gates)
raise buffers                              803               726
registers, from and to (after raising)     350.8, 595.0      340.3, 479.5
arrival at SS against the mean, p1 / p99   -107.0 / +119.2   -101.8 / +30.4
arrival at SS, spread                      244.1 ps          138.8 ps
arrival at FF, spread                      173.0 ps          108.7 ps
triangle records at SS, median             +50.4 ps          +2.1 ps
``xform_ray`` at SS, median                --                +25.8 ps
setup before repair, SS                    -147.0 ps         -229.8 ps
hold before repair, SS and FF              -114.2, -79.9     -75.7, -85.0
setup after repair, SS                     -26.1 ps          +5.7 ps
hold after repair, SS and FF               +14.6, +6.7       +20.9, +8.4
hold buffers                               6,824 (5.42%)     5,773 (4.63%)
=========================================  ================  ================

The early side is unchanged: the 190 registers more than 40 ps early are
the table's ``entry_open`` (96) and the shell channels' entry and
transfer registers, which the raising does not reach because their gates
also clock later registers.

Registers high in a gate's tree raised as a group
-------------------------------------------------

Of the 190 registers still more than 40 ps early after the gates were moved,
96 were the table's ``entry_open`` registers: the table gate's tree hangs
them on a level-3 buffer (``clkbuf_3_7__f_u_table.table_clock_regs``)
beside leaf buffers that drive the gate's other registers, so that the
raising could move neither the gate (some of its registers are late) nor a
leaf group (only ungated registers formed one). With
``clock_raise_gated_nets`` the registers of every net below a gate form a
group too, raised unless a gate above them was raised in the same round.
Those buffers stand below the gates and are off when their gate is. Built
on the same placement as above (six threads):

=========================================  ================  ================  ================
tree stage, estimated parasitics           before            gates moved       and nets raised
=========================================  ================  ================  ================
raise buffers                              803               726               905
arrival at SS against the mean, p1 / p99   -107.0 / +119.2   -101.8 / +30.4    -15.4 / +27.2
arrival at SS, spread                      244.1 ps          138.8 ps          49.3 ps
arrival at FF, spread                      173.0 ps          108.7 ps          53.9 ps
setup after repair, SS                     -26.1 ps          +5.7 ps           +2.3 ps
hold after repair, SS and FF               +14.6, +6.7       +20.9, +8.4       +19.5, +7.8
hold buffers                               6,824 (5.42%)     5,773 (4.63%)     5,386 (4.32%)
=========================================  ================  ================  ================

These are the tree stage's estimates; the routed build on the earlier tree
read its band registers up to 135.6 ps later than estimated (above).

The top's tree on the shared balancing script and the rebuilt lane
------------------------------------------------------------------

The balancing script moved to ``flow/lib/clock_balance.tcl`` for the lane
(commit 87f440b; ``runs/lane_study.rst``, section Clock balanced after the
tree), and with it the top's late-gate step changed: a late gate now goes
at once to the net above that brings its registers nearest the median,
with at most four moved gates to a net, and each raising round is
legalized before it is measured. The top's delay-buffer step is off
(``clock_bypass_delay`` is not set at the top). The top was built from its
floorplan to its tree stage on the signed-off lane's views (commit
87f440b's scripts, five threads) and queried with
``scripts/clock_arrivals.tcl`` at SS, as was the tree stage of the build
on commit ebdd378's scripts and the previous lane:

=========================================  ======================  ======================
tree stage, estimated parasitics, SS       commit ebdd378's        commit 87f440b's
                                           scripts, previous lane  scripts, rebuilt lane
=========================================  ======================  ======================
late gates moved, raise buffers            21, 794                 13, 740
registers against their mean, p1 / p99     -16.8 / +50.7 ps        -18.4 / +58.7 ps
registers' spread                          77.5 ps                 92.0 ps
setup after repair, hold SS and FF         +8.0, +20.5, +5.9 ps    +10.8, +10.2, +7.9 ps
hold buffers inserted by repair            3,477                   4,080
=========================================  ======================  ======================

Against the registers' mean, the dispatcher's 416 ``lane_frame`` registers
averaged -9.1 ps on the earlier build and +17.2 ps on this one. They hang
below ``u_dispatcher.g_lane[k].u_frame_gate.u_cell_column`` and a second
gate; the earlier script moved the four frame gates one level up the column
tree in its last pass, and the new one moved none of them (at +17.2 ps they
lie inside the 20 ps at which a gate is moved). The latest registers are the
344 ``xform_frame`` and ``xform_ray`` registers below the gate ``_82292_``,
+41.9 and +46.4 ps on average before and +50.2 and +54.9 ps now (up to +70.5
ps). The builder's step for far gates feeds that gate through a repeater
chain (``gate_clock_0``) from ``u_dispatcher.u_xform_gate.u_cell_column``;
both scripts moved it past the repeaters onto the xform gate's own net, the
earlier one in two passes and the new one in one. The change made the top's
tree stage worse, so the top was not taken to global route on it; the top's
tree is to be balanced again before its next build. Any change to the shared
script changes the lane's tree-stage inputs too.

The same tree stage with ``clock_lower_limit`` at 15 ps (a trial, not
kept) moved 14 gates and none of the frame gates, and ended at 92.3 ps
(``lane_frame`` +19.4 ps, the xform registers +54.8 ps, 4,177 hold
buffers), so the threshold does not explain why the frame gates stay.

Clock gates sized for their loads
---------------------------------

On the tree stage above, the dispatcher's xform gate
(``u_dispatcher.u_xform_gate.u_cell_column``, an ICGx1) sat 38 um from the
column's tap; once the late-gate step had hung the xform registers' second
gate ``_82292_`` on its output, 24 um away, it drove 132.0 ps of slew at SS
and took 86.9 ps from the tap's output to its own, against 36.4 ps for the
transform's stage-3 gate beside the tap, and ``_82292_`` took 48.2 ps more
behind that slew. A query of every gate's output slew at SS (estimated
parasitics) found 23 gates over 40 ps, the two shell channels' state gates
at 145.8 and 167.8 ps (two loads 40 um apart), the table's gate at 80.1 ps
and the merge's skid gate at 76.4 ps; on the routed build of the earlier
tree a state gate drove its tree's root at 229.1 ps of slew (above).

The top's ``flow/dtu_top/block_clock.tcl`` now runs the shared balancing in
two parts: its late-gate step, then a step of the top's own, then its
raising with the late-gate step left out. The top's step removes the clock
buffers that a moved gate left without loads (3 on this build, the
repeaters that had fed ``_82292_``) and sizes each gate one step up
(ICGx1, x2, x3, x4, x5, in its own flavour) while its output slew at SS is
over ``clock_gate_slew`` (40 ps), then legalizes. The shared script is
unchanged, so the lane's tree-stage inputs are too. The top was placed and
built to its tree stage on these scripts (five threads, 963 s and 984 s)
and queried with ``scripts/clock_arrivals.tcl`` at SS and FF:

=========================================  ======================  ======================
tree stage, estimated parasitics           commit 87f440b's        gates sized
                                           scripts                 (this section)
=========================================  ======================  ======================
late gates moved, gate size steps          13, none                13, 37
raise buffers                              740                     703
registers against their mean at SS,        -18.4 / +58.7 ps        -18.0 / +29.0 ps
p1 / p99
registers' spread at SS                    92.0 ps                 55.1 ps
registers' spread at FF                    not queried             54.8 ps
xform registers against the mean at SS     +53.5 ps (max +70.5)    +19.0 ps (max +35.6)
``lane_frame`` registers against the mean  +17.2 ps                +22.4 ps
setup after repair SS, hold SS and FF      +10.8, +10.2, +7.9 ps   +8.6, +26.3, +7.3 ps
hold buffers inserted by repair            4,080                   3,675
=========================================  ======================  ======================

The dispatcher's ``lane_frame`` registers are now the latest group; they
hang below the four frame gates, which the late-gate step did not move.
