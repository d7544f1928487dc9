Frame test widened by one grid unit
===================================

``model/check_bounds.py`` compares the lane's fixed-point slab test with the
exact intersection of the ray, computed in rational arithmetic from the
single-precision inputs. Its first run found no box culled by the slab test
but 20 crossed boxes lost because the transform retired their rays:

::

  lost: 20 by rays retired in the transform, 0 culled by the slab test

A ray that enters the frame through one low face while moving slowly along
that axis, and leaves through another low face just after, is delayed by the
origin's truncation to 1/256 grid unit. The frame test had no widening, so
``t_start > t_end`` and the ray was retired, although it crossed boxes of
the prism. One such ray has origin (-1.0000038, 64.190247, 385.10245),
inverse (63.99, -1.0, 4.0) and infinite t_max, against a frame at 0 with
E = 0.

The frame test now uses planes -1 and 1025, like the box test, and the
transform forms the widened crossings with two adders of the same depth.

============================  =======  =====
check                         before   after
============================  =======  =====
rays                          5,041    5,041
crossed boxes lost            20       0
worst margin of a crossed     1        4
box (quarter steps)
============================  =======  =====
