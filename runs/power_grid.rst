Power grids of the lane and the top
===================================

Both levels missed their share of the static IR-drop limit in their full
sign-off runs: the lane 1.057% against 1%, the top 5.36% against 2%. Each
grid change below was judged on a copy of the level's routed database. The
VDD and VSS special wires and pins were removed, the level's grid script
(or a variant of it) was run, and the sign-off command's ``ir`` check alone
was run on the copy, with a configuration equal to the level's except for
the database. The netlist, parasitics and workload power of the copies are
those of the routed design, 84.6 mW a lane and 378.6 mW for the top. All
figures rest on the SRAMs' typical-only views and are estimates.

Lane
----

The ray-state banks were the worst nodes on both nets::

    fail drop/VDD: 1.0559 % (at most 1), 7.39 mV at g_ray_bank[2].u_bank.u_ram (139.174, 93.264)
    fail drop/VSS: 1.057 % (at most 1), 7.4 mV at g_ray_bank[2].u_bank.u_ram (139.174, 92.496)

The analysis injects a memory's 7 mA at the middle of each of its M4 supply
strips. A fakeregfile_32x46 is 6.08 um wide, and the core's M5 straps at
2.7 um cross it twice a net, at x = 137.65 and 140.35 on bank 2. The
segment currents show its whole current on those two straps, 0.27 to
0.54 mA on each M4-M5 via and up to 1.36 mA on each M5-M6 via, with up to
2.7 um of 0.12 um M5 between a pin strip and an M6 pin. The shell banks and
the stack draw as much but are 8.36 um wide, and their pins stayed at 2.0
to 3.9 mV.

The fix gives the ray-state banks a macro grid of their own, with M5 straps
over each bank only. The core grid, the M6 pins and every other memory are
unchanged. Run L2 is commit e00a9ea's ``flow/dtu_lane/pdn.tcl``.

===  =================================  ===========  ===========  =====================
run  ray-state bank straps, each net    VDD          VSS          worst node
===  =================================  ===========  ===========  =====================
L0   two, core straps at 2.7 um         1.056%       1.057%       g_ray_bank[2]
L1   four, 0.12 um at 1.35 um           0.768%       0.861%       g_ray_bank[1]
L2   seven, 0.12 um at 0.9 um           0.554%       0.636%       memory_clock_6
L3   as L2, bank grid without halo      0.549%       0.557%       g_shell_bank[0],
                                                                   memory_clock_10
===  =================================  ===========  ===========  =====================

L1 met 0.9% by too little to carry over a rebuild, so L2 went in. In L2
the banks' own straps replace the core's M5 straps over each bank and its
2 um halo. The memories' clock buffers just south of bank 2 lost their
nearest straps there, and VSS at ``memory_clock_6`` (141.642, 82.08) rose
from 3.71 to 4.45 mV, now the lane's worst node. Run L3 gives the bank grid no
halo, so that the core straps reach the banks' edges. That buffer then read
3.45 mV, and the worst nodes were those of L0 outside the ray-state banks.
L3 came after the lane's rebuild had started from L2's script, so the
script keeps the halo.

.. image:: dtu_lane_ir_before.png

.. image:: dtu_lane_ir_after.png

The maps show runs L0 and L2, VDD on the left and VSS on the right, 1 um a
pixel with each node spread over its neighbours, north up. The scale runs
from no drop (blue) to the lane's 1% (red), and white is over it.
``scripts/ir_map.py`` draws them from the check's ``ir`` folder.

Top
---

The full run read::

    fail drop/VDD: 5.3589 % (at most 2), 37.5 mV at u_lane0 (151.632, 80.505)
    fail drop/VSS: 4.6196 % (at most 2), 32.3 mV at u_lane0 (151.632, 80.121)
    note: static, with ideal supplies: VDD over its 19 pin shapes on M9; VSS over its 19 pin shapes on M9

The four lanes were the four worst nodes, each at its own centre. The
segment currents show how the analysis attaches a hardened block. A lane's
current enters its M6 supply pins at one node each, where the pin crosses
the vertical line through the lane's centre (x = 151.632 for lanes 0 and 2,
317.52 for lanes 1 and 3), 4.9 to 8.9 mA a pin. From there it ran along the
0.288 um pin for 3.4 um and 7.4 um to the nearest M7 straps (x = 155.032
and 144.232), which then carried the whole lane up to M8. A lane draws its
current over its whole area, so this is pessimistic, but it is the check's
model and the grid was designed for it.

The full run also fed each net over every M9 strap of the top, the whole
length of each one. The plan feeds the top from bumps on a 40 um pitch, so
the runs below give the check the bumps as ``power.sources``: each rail's
bumps on a 40 um square pitch, VDD at (20 + 40i, 20 + 40j) um and VSS
offset by 20 um in both axes, with a 16 um pad that joins every M9 strap
of its net under it, a source point every 4 um along each. On the old grid
12 bumps of each net had no strap of their net under their pad and were fed
at one point on the nearest.

===  ==================================  ===========  =======  =======  ==============
run  M7                                  M8 and M9    VDD      VSS      feed
===  ==================================  ===========  =======  =======  ==============
T0   10.8 um                             21.6 um      5.36%    4.62%    all M9 straps
T1   10.8 um                             21.6 um      8.61%    6.75%    bumps
T3   10.368 um, on the lanes' centres    10.8 um      3.28%    2.51%    bumps
T4   10.8 um                             5.4 um       3.78%    3.08%    bumps
T2   10.368 um, on the lanes' centres    5.4 um       1.90%    1.51%    bumps
===  ==================================  ===========  =======  =======  ==============

T4 and T2 differ only in M7. At lane 0 in T4, 3.9 mA ran through the
3.4 um of 0.288 um M6 pin (4.5 ohm) between the centre node and the
nearest M7 via, about 18 mV of the node's 26.5 mV, on a path that a lane's
real current, drawn over its area, does not take. With
a strap of each net beside the centre line, T2 leaves that path at 0.34 um.
The rest of T2's figure at the lanes is the current of a whole lane entering
two M7 straps, which is still more than the lane's own pins would carry.

Every run kept the widths (0.544 um on M7, 1.6 um on M8 and M9), the
spacings and the cut pitches of 0.078 um (M6 to M7) and 0.114 um (M8 to
M9). Run T2 is commit 513ff4a's ``flow/dtu_top/pdn.tcl``, which derives
M7's pitch and offset from the lanes' placement::

    ########## IR report #################
    Net              : VDD
    Total power      : 3.79e-01 W
    Worstcase IR drop: 1.33e-02 V
    Percentage drop  : 1.90 %

    pass drop/VDD: 1.8994 % (at most 2), 13.3 mV at u_lane1 (317.52, 80.505)
    pass drop/VSS: 1.5059 % (at most 2), 10.5 mV at u_lane2 (151.632, 193.833)

The worst nodes of T2 are still the lanes' pins on their centre lines:

=======================  =====================  ==========
VDD node                 place (um)             drop (mV)
=======================  =====================  ==========
u_lane1                  317.520, 80.505        13.3
u_lane3                  317.520, 194.217       13.1
u_lane0                  151.632, 80.505        12.2
u_lane2                  151.632, 194.217       11.7
worst cell (a filler)    167.319, 26.190        5.6
=======================  =====================  ==========

The lanes' worst VDD pins lie 24 to 27 um from their nearest VDD bumps, close to
the farthest that a point can be on a 40 um array, and their VSS pins 2 to
8 um from a VSS bump. The VDD figure is therefore close to what the worst
placement of the bump array would give.

.. image:: dtu_top_ir_before.png

.. image:: dtu_top_ir_after.png

The maps show runs T1 and T2 at 2 um a pixel, scaled to the top's 2%. The
lanes are black except for their centre nodes.

Not checked
-----------

- Only the ``ir`` check was run on the copies. Routing, DRC and LVS were not
  run on the new grids. The lane's new M5 straps cross one signal net of the
  routed lane and the top's moved M7 straps one of the routed top, by a
  count of overlapping shapes in the routed DEF. Such shorts do not change
  the drop figure, and a rebuild from the scripts routes around the straps.
- M8 and M9 at 5.4 um keep the old spacing of 0.16 um between the nets'
  straps, which the top's DRC run passed at 21.6 um. The denser mesh has
  not been through DRC.
- The top's runs used the landed lane's views. The lane's pins are the same
  after the change, so the top's grid does not depend on it.
- The bump feed is the plan's and is not yet in the top's sign-off
  configuration, whose full run still feeds every M9 strap. Only one phase
  of the bump array was run.
- Current density was not judged, because the ASAP7 technology LEF gives no
  limits.
