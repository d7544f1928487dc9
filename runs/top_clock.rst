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
