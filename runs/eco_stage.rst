Routed ECO stage
================

The last misses of a routed level are repaired on the routed database, not
by another pass of the flow. Two stages follow detailed routing:

- ``route_rc`` opens the routed database and extracts it in a session of its
  own (``build/LEVEL/route.spef``), since extraction drops the router's
  patches from the database it reads.
- ``eco`` opens the routed database with that extraction at both corners,
  repairs slew and capacitance, setup and hold with margins (the level's
  ``route_eco.tcl``: 10%, 10 ps and 10 ps), legalizes the new and resized
  cells with every other cell locked, takes the wires off each net whose
  pins changed, routes those nets again in an incremental global route and a
  detailed route, and writes ``eco.odb``. The final stage fills and writes
  the database, DEF, netlist and extraction from it.

Lane, first run
---------------

The lane's routed database of this commit's build read, on its own
extraction::

    eco before repair: slow setup -0.5 ps tns -0.001 ns, hold 38.4 ps tns 0.000 ns
    eco before repair: fast setup 328.0 ps tns 0.000 ns, hold -7.7 ps tns -0.013 ns

with 28 nets over the slew limit less the 10% margin. The repairs gave::

    [INFO RSZ-0038] Inserted 24 buffers in 28 nets.
    [INFO RSZ-0051] Resized 7 instances: 3 up, 0 up match, 0 down, 4 VT
    [INFO RSZ-0043] Swapped pins on 1 instances.
    [INFO RSZ-0032] Inserted 25 hold buffers.
    eco: 49 cells added, 6 resized, 0 removed
    eco: 102 nets changed, 53 of them lose their wires

The detailed router kept the wires of every other net, as a probe on a small
block had shown (430 of 441 nets unchanged after five buffers were added),
but it stopped twice, 14 and 35 minutes in, on scan pins of flops that the
repair had not touched::

    [ERROR DRT-1231] Pin link_data\[18\]$_DFF_P_/SE does not have access point
    [ERROR DRT-1231] Pin u_slab.g_ray\[3\].held\[107\]$_DFF_P_/SI does not have access point

Each stop cost a whole run of the stage, since this first form started again
from its repairs with the named pins' nets unrouted as well. Its third run
stopped the same way in the router's third pass, on two more scan pins::

    [ERROR DRT-1231] Pin u_tag_pipe.g_stage\[8\].held\[23\]$_DFF_P_/SI does not have access point
    [ERROR DRT-1231] Pin u_tag_pipe.g_stage\[6\].held\[6\]$_DFF_P_/SE does not have access point

Second form
-----------

A second form, run on a separate build from the same routed database, also
unrouted the nets of every cell in the same row within 1 um of a new or
resized cell (544 nets, 495 of which had wires), and ran the router again in
the same session when it stopped on a pin, with that pin's net unrouted::

    [ERROR DRT-1231] Pin link_data\[18\]$_DFF_P_/SE does not have access point
    eco: attempt 1 stopped at link_data\[18\]$_DFF_P_/SE, net net1142 routed again
    [INFO DRT-0199]   Number of violations = 6198.

The second run of the router started, so the retry in the session works, but
after its first pass it held 6,198 violations against 1,546 in the first
form, and it was stopped in its second pass to free the cores. The extra
nets did not keep the router off the scan pin.

What the runs show
------------------

Every stop was on the scan input or scan enable of an SDFHx1 flop, and none
of those flops was changed by the repair. The router computes its access
points again at the start of each run, now with the wires of all kept nets
in place, and a pin whose access points those wires cover stops the run as
soon as a pass rips up its net. Each pass over the lane took 14 to 20
minutes, about as long as a pass of the full route, because the first
passes visit every part of the block.

The stage is therefore off for both levels in this commit
(``eco_repair 0`` in each level's ``route_eco.tcl``): the eco stage saves
the routed database as it is, and the lane's final stage reads it. The
lane's setup, hold and slew misses stay open. Two ways remain to be tried: a
route of every signal net again from the stored guides with the repaired
cells in place, which took 9,485 s at 4 threads on a copy of an earlier lane
and closed setup, hold and slew there, and access points kept from the
original route.

===================================  ============  =====================  =====================
run                                  repairs       router                 result
===================================  ============  =====================  =====================
first form, run 1                    49 added,     102 nets, 53 unrouted  DRT-1231 after 14 min
                                     6 resized
first form, run 2                    the same      103 nets               DRT-1231 after 35 min
first form, run 3                    the same      105 nets               DRT-1231 in pass 3
second form (separate build)         the same      544 nets, 495          6,198 violations after
                                                   unrouted               pass 1; stopped
===================================  ============  =====================  =====================

Held wires in a copy of the block
---------------------------------

The lane's detailed route log holds the reason why an incremental route takes
so long. Its first pass over the lane with the kept wires took as long as the
first pass of the full route (16 min 02 s against 15 min 52 s at eight
threads), because that pass visits every part of the block whatever it holds.
The access points differ too: the router found 16,762 of them on the kept
wires against 16,818 in the first route, with 98 more pins to serve, so that
the kept wires took some away.

A third form was therefore tried on a copy of the routed lane, in a session
of its own. Every net that the repair did not change, and every net with a
wire on M1 or M2 within 0.1 um of a new or resized cell, was taken out of the
copy and its wires were put back as obstructions, so that the router would
route only the changed nets and leave the rest as they were. The nets on
ports stayed in the copy with their wires. Each net's routes were then to be
read back from the copy's DEF into the edited block, a step that reproduced
the routes of five nets exactly, a clock net with its non-default rule among
them.

::

  eco: 309 nets have wires over new or resized cells
  eco held: 50282 nets held as 2134128 obstructions, 628 nets to route

The first two runs stopped with signal 11 on obstructions of router patches
that had been given no layer, a fault of the script. With that mended, the
router's first pass reached half the lane with 919 violations, and its memory
had grown to 23 GB at three threads, more than the full route needs at
eight. It was stopped there. It had already taken the memory that the top's
detailed route needed, and the operating system ended the top's route two
hours in (out of memory), so that the top's route had to start again. The
third form is not in the flow.

Full route after the repair
---------------------------

The lane's stage now routes every signal and clock net again from its global
route once the repair is done (``eco_full_route 1`` in the lane's
``route_eco.tcl``), so that the router finds its access points as in the
first route. The run took 8,970 s at four threads beside the top's detailed
route, and its router stopped on no pin::

  eco: 49 cells added, 6 resized, 0 removed
  eco: full route, 50727 signal and clock nets lose their wires
  eco after repair: slow setup 6.7 ps tns 0.000 ns, hold 38.4 ps tns 0.000 ns
  eco after repair: fast setup 328.0 ps tns 0.000 ns, hold 11.4 ps tns 0.000 ns

The new wires cost setup time. On the final extraction four endpoints in the
box testers missed by up to 3.8 ps at SS. A new stage, ``trim``, extracts the
ECO's database in a session that saves nothing and swaps each RVT or LVT
cell on a setup path within 5 ps of its limit to its SLVT twin, which has the
same footprint and pins, so no wire moves. A second session applies the swaps
to the routed database. On the lane it swapped 38 cells::

  trim before: slow setup -3.8 ps tns -0.010 ns, hold 38.8 ps tns 0.000 ns
  trim after: slow setup 8.1 ps tns 0.000 ns, hold 38.8 ps tns 0.000 ns
  trim after: fast setup 327.8 ps tns 0.000 ns, hold 10.9 ps tns 0.000 ns

The lane's sign-off run on that final database (recorded, ``runs/signoff.csv``)
passes slack, routing, DRC, LVS and IR drop. Two slew pins stay over 150 ps
at every corner: ``wire11769/A`` at 188.7 ps SS, a repair buffer at the end
of a long data wire, and the last buffer of the memory clock chain of
``g_shell_bank[0]``'s write clock at 164.8 ps. The memory clock chain is a
clock net, which the repair does not buffer. The run was marked FAIL only
because the pending rows of the closed slack item were still listed; they are
removed.

=======================  ==============  ==============  ==============
figure, lane             before the ECO  after the ECO   after trim
=======================  ==============  ==============  ==============
setup, SS                -0.55 ps        -3.8 ps         +8.1 ps
hold, FF                 -7.65 ps        +10.9 ps        +10.9 ps
slew pins over 150 ps    35 (225 ps)     2 (188.7 ps)    2 (188.7 ps)
skew, SS and FF          94.2, 83.9 ps   --              92.8, 83.5 ps
hold buffers             1.89%           --              2.27%
SLVT share of cells      13.9%           --              14.0%
=======================  ==============  ==============  ==============

The top's ECO stage stays off. Its trim swapped 1,754 cells and took its
setup from -158.7 to -34.0 ps at SS on the flow's figures (-25.4 ps in
sign-off); its hold misses (-34.6 ps SS, -38.1 ps FF) are untouched, since
the trim only speeds paths up.
