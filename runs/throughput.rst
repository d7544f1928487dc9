Workload throughput
===================

The workload case (32 rays per triangle, 10.16 pops per ray, 0.314
candidates per pop) measures box tests per cycle at the candidate port. The
bench prints a lower bound: it counts the pops of the triangles whose first
ray was taken and whose done reply came inside a window that runs from the
first ray taken to the done reply of the fourth triangle from the end, so
every counted pop happened inside the window.

The first figures came from an estimator that counted the pops of triangles
finished between two done replies. It printed 16.16 for the workload and
16.34 for the oblique case, above the maximum of 16, because it counted pops
made before the window. It was replaced by the bound, and the workload grew
from 48 to 192 triangles so that the ramp-up and the drain weigh little.

A probe of the lanes' issue signals in a scratch harness found the lanes
issuing 97 to 98% of cycles, and most of the loss at bundle changes: the next
bundle's grid load can start only once the older half's done token has left,
and for about 80 cycles the lane runs on one bundle. Four changes followed.

====================================================  ==========  ==========
change                                                steady      bench bound
====================================================  ==========  ==========
round-robin scheduler, 8-entry FIFO                   about 13.8  13.78 (old
                                                                  estimator)
older half served first in the lane's scheduler       15.67       15.17
short lanes get rays first, rays start under the      15.75       15.21
last five grid transfers, half free when its token
is seen
16-entry candidate FIFO, triangle-queue turn-taking   --          15.31
====================================================  ==========  ==========

The probe's lost lane-cycles fell from 2.08% to 1.09%. What remains is the
wait for the next bundle's grid load while the other half runs short of ready
rays, rays in transit, and the ray buffer's turn-taking.

The 8-ray workload prints 6.12 and the oblique case (0.60 candidates per pop)
10.12. Both are bounds over short streams (48 and 16 triangles), so most of
their windows are ramp-up and drain, and they are recorded, not judged.
