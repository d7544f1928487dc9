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
