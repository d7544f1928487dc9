Lane from placement to GDS
==========================

The lane was taken from its placement through the clock tree, global route,
detailed route, fill and GDS on commit e76fad6, at eight threads, and its
views were written one corner to a session. Figures are at the slow corner
with extracted parasitics unless a column says otherwise. Paths that touch
the register files rest on their typical-only views and are estimates.

.. image:: dtu_lane_route.png

The picture shows M3 to M7 of ``build/dtu_lane/final.gds``, drawn by
``scripts/gds_picture.py``.

Memory clocks
-------------

The tree builder put the ten register files on a macro tree of their own and
drove their clock pins from buffers legalized 30 um away, since the pins lie
in channels without rows. A first fix with one BUFx8 a memory still left
the pins over the SDC's 80 ps limit of clock paths, since each pin loads
25 fF. The flow
now takes the memories' clock pins off before the tree is built and gives
each pin a BUFx12f of its own, put on the pin and legalized to the nearest
row, fed from the nearest leaf net under the pin's former driver.

==============================  ==================  =================
figure                          one BUFx8 a memory  one BUFx12f a pin
==============================  ==================  =================
slew at memory clock pins       89 to 133 ps        26 to 58 ps
arrival at memory clock pins    424 to 454 ps       386 to 424 ps
register arrivals               400 to 469 ps       400 to 469 ps
==============================  ==================  =================

Power grid
----------

At an M5 strap pitch of 5.4 um the lane's workload dropped 2.4% on each
rail, against its 1% share of the drop. The flow's own analysis of the placed
lane, with default activity, put its worst point in the gap between the
shell banks and the north-east memories. The
M5 straps now stand at 2.7 um, half the M6 pitch, and sign-off reads 1.056%
on VDD and 1.057% on VSS, both at ``g_ray_bank[2]``. The remaining drop sits
at a register file's own pins.

Stages
------

==========================  ==========  ==========  =========  ========  ===
stage                       setup (ps)  hold (ps)   hold FF    overflow  DRC
==========================  ==========  ==========  =========  ========  ===
placement (ideal clock)     -21.4       --          --         --        --
clock tree, after repair    +8.7        +28.0       +6.9       --        --
global route, after repair  +8.3        +30.6       +9.9       0         --
final, extracted            +5.2        +33.1       -0.1       0         0
==========================  ==========  ==========  =========  ========  ===

Area after routing is 8,366 um2 at 56%, from 8,012 um2 at 53.3% after
placement. Detailed routing took 3,529 s and ended with no violation, and
the antenna check found none.

Own checks
----------

=============================  =============  ======================
check                          limit          final database
=============================  =============  ======================
clock skew, slow               100 ps         78.2 ps (370.6 to 448.8)
clock skew, fast               100 ps         63.1 ps (225.4 to 288.5)
hold buffers after the tree    8% of area     1.26% (1,079 cells)
SLVT share                     35%            14.1% of cells
flops behind clock gates       85%            100%
idle to full power             15%            0.5% (0.147 of 27.4 mW)
=============================  =============  ======================

Sign-off
--------

``signoff run signoff/dtu_lane.toml`` on these files fails three checks and
the record:

- ``electrical``: 58 pins over the 150 ps slew limit at the slow corner, worst
  ``place8815/A`` at 208 ps, and 6 or 7 at the others. Repair after global
  route met the limit on estimated wires, and the routed wires are longer.
- ``slack``: one hold miss at the fast corner, 0.055 ps, from
  ``u_walk.banks[34]`` to a shell bank's read address.
- ``ir``: 1.056% against 1%.

Each is to be closed by an ECO on the routed database, a scripted stage that
is not written yet.
