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

Rebuild from the tree on commit 31c8903
---------------------------------------

The tree script changed twice after the build above. The memories' clock
buffers first hung only on leaf nets that clock registers below each
memory's former driver. In the lane all 20 memory clock pins sit under one
gate whose tree has two leaves, and hanging every pin on the nearer leaf left
176 ps of slew at their first repeaters after global route. Each pin now
hangs on the nearest point of the tree built so far, a leaf or a repeater
laid for another pin, with three branches at most. Global-route repair also
aims 25% under the slew limit. The lane was then built again from its
placement at eight threads. The picture at the head of this record is of
this rebuild's GDS.

==========================  ==========  ==========  =========  ========  ===
stage                       setup (ps)  hold (ps)   hold FF    overflow  DRC
==========================  ==========  ==========  =========  ========  ===
clock tree, after repair    +8.7        +29.4       +7.8       --        --
global route, after repair  -9.8        +35.7       +9.4       0         --
final, extracted            -0.2        +33.5       +3.3       0         0
==========================  ==========  ==========  =========  ========  ===

Area after routing is 8,546 um2 at 57%. Detailed routing took 3,599 s and
ended with no violation and no antenna. ``signoff run`` gives SIGNOFF OPEN
with 24 checks passed, and its figures are recorded in ``runs/signoff.csv``:

- ``electrical``: 14 pins over 150 ps at the slow corner, worst
  ``_56292_/B2`` at 192 ps, and 6 at the typical and fast corners (58 pins
  and 208 ps before).
- ``slack``: setup -0.221 ps on one endpoint at the slow corner,
  ``u_box_build.stage5_role_bank[4]`` to ``u_slab.g_tester[1].u_tester.box[55]``.
  Hold passes at every corner (+3.25 ps at the fast corner).
- ``ir``: 1.056% on VDD and 1.057% on VSS, unchanged.

=============================  =============  =============================
check                          limit          final database
=============================  =============  =============================
clock skew, slow               100 ps         233.8 ps (388.7 to 622.5), fails
clock skew, fast               100 ps         192.5 ps (232.1 to 424.6), fails
hold buffers after the tree    8% of area     3.64% (3,156 cells)
SLVT share                     35%            13.4% of cells, 13.8% of area
flops behind clock gates       85%            100%
idle to full power             15%            0.5% (0.147 of 27.8 mW)
=============================  =============  =============================

The skew fails on the memories' clock pins. The latest sink is
``g_shell_bank[0].u_bank.u_ram/rclk`` at the end of a chain of repeaters
150 um long, at 622.5 ps. The 20 memory clock pins arrive from 445.1 to
622.5 ps, against a mean of 414.2 ps over all 4,427 sinks. The same spread widens the lane's timing view
(330 to 350 ps to its earliest register, 570 to 626 ps to its latest pin),
which the top's tree and hold repair then see. A feed point chosen by its
arrival, higher in the tree for a far memory, is the next change to the
tree script.
