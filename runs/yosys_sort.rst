Sort read differently by Yosys
==============================

The first mutation check of the lane stopped before drawing a mutant:

::

  error run: with no mutant on, run test=normal of dtu_tb does not pass on the
  RTL as Yosys reads it: BENCH ERROR cycle 179 (198.5 ns): candidate
  80004001a0280000 not expected for its ray, whose next is 80004001a2280000

The two words differ in the level-4 child of the path, so the sort put two
survivors in another order. Each lane module in turn was replaced by its
Yosys reading (``read_slang``, ``proc``) in an otherwise unchanged bench:
only ``dtu_lane_sort`` failed. It wrote the children in rank order through a
part-select indexed by the rank inside a loop, which Yosys and Verilator
read differently. Each place of the sorted list now takes the child of that
rank, and the Yosys reading passes all runs. The synthesized netlists before
this fix were wrong in the same way, so every flow run before it is void for
function (not for timing).
