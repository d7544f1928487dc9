Top placement: control and shell paths
======================================

The top's first placement at a density of 0.70 missed setup by 397 ps.
Apart from the ray transform, whose paths are redesigned on their own, the
long paths ran through the shell channels, the dispatcher's ray choice and
the candidate merge. Every figure below is setup slack at the slow corner
after global placement and repair, with ideal clocks, placement parasitics,
5% OCV and 33 ps of uncertainty. The paths were grouped by the names of
their start and end registers. Paths through the ray buffer rest on the
SRAM's typical-only view with a 10% derate and are estimates.

Causes
------

The shell channel formed each grid word between its walk registers and the
link register: a 14-bit compare mapped as a ripple of MAJ cells (about
530 ps), the select, the 10-bit round-up and the link's data mux::

  Startpoint: g_channel[0].u_channel.first[3][1]$_DFFE_PP_
  Endpoint: disp_data[165]$_DFFE_PP_
                               1399.77   data arrival time
                               -383.55   slack (VIOLATED)

The dispatcher started its ray choice with ``next_ray - arrived``, a 10-bit
ripple subtraction per lane, before the tests for a ray in the buffer or at
the input, the pick, the read-address mux and about 200 ps of wire to the
ray buffer in the west column (-293.7 ps at ``addr_in``). The same cone fed
the buffer's enables, the free-slot counters, the transform's input
registers and ``clk_en``. ``ray_ready`` waited on the oldest bundle's
``next_ray`` through a mux and another subtraction (-30.2 ps).

The candidate merge read each lane buffer's head through the read-pointer
mux to find its kind, then ran a rotate, a two-deep priority search, an
addition and a decode before the pop, and the done token's tag went on
through the same mux into the completion table's counters (-54.3 ps).

Fixes
-----

- The shell channel walks one transfer ahead of registers that hold the
  transfer on the link (per axis the low bound, the floor of the high bound
  and its round-up bit, and both bank entries). The dispatcher forms grid
  position 1 from the queue head, so a load primes the walk with positions
  0 and 1 and no link cycle is added. A later change keeps the next row's
  start in place of the current one, which took two chained additions out
  of the walk's row change (-22.3 ps in the second run).
- Each lane's distance to the input register and its zero test are
  registers, updated from the cycle's send, departure and opening by late
  selects, and so is the lane's readiness (open, loaded, a free slot). The
  ray ingest sizes ``ray_ready`` from the oldest bundle's distance.
- The merge keeps a token flag and a candidate flag per lane buffer,
  prepared for both outcomes of the pop, and forms the round-robin choice
  one-hot. The done token is registered on its way to the completion table,
  so a triangle-done reply leaves one cycle later. No order changes.

Results
-------

The first column is the placement before these changes. Run 1 had the
shell registers, the distance registers and the merge flags. Run 2 added
the registered lane readiness and the one-hot merge choice. Run 3 added the
next-row walk. A dash means no failing path in the group.

==================================================  ======  ======  ======  ======
start -> end                                        before  run 1   run 2   run 3
==================================================  ======  ======  ======  ======
``g_channel.first`` -> ``disp_data``                -383.6  --      --      --
``g_channel.second`` -> ``disp_data``               -375.8  --      --      --
``g_channel.step_row`` -> ``g_channel.second``      -0.0    -6.5    -22.3   --
``ray_arrived`` -> ray buffer ``addr_in``           -293.7  -38.1   -10.8   +5.3
``ray_arrived`` -> ray buffer ``we_in``             -227.2  -22.3   --      --
``ray_arrived`` -> ray buffer ``ce_in``             -199.9  --      --      --
``ray_arrived`` -> ``u_dispatcher.free_slots``      -207.4  --      --      --
``ray_arrived`` -> ``u_dispatcher.xform_frame``     -186.0  --      --      --
``ray_arrived`` -> ``ray_arrived``                  -157.2  --      --      --
``ray_arrived`` -> ``clk_en``                       -141.7  --      --      --
``u_merge.read_pointer`` -> ``u_table.entry_open``  -54.3   --      --      --
``u_merge.read_pointer`` -> ``u_merge.count``       -38.4   --      --      --
``older_than_lane`` -> ``ray_ready``                -30.2   --      --      --
merge candidate flag -> merge flags                 --      -100.8  --      --
merge candidate flag -> ``clk_en``                  --      -74.4   --      --
worst path outside the transform                    -383.6  -100.8  -22.3   +5.3
WNS of the top (transform)                          -396.7  -382.2  -341.3  -404.3
TNS of the top (ns)                                 -182.3  -88.7   -75.7   -91.3
==================================================  ======  ======  ======  ======

Rows for run 1 to 3 name the group's worst start point where it moved
(``free_slots`` or ``ray_held`` in place of ``ray_arrived``). In run 3 the
closest paths outside the transform are ``ray_held`` to the ray buffer's
``addr_in`` (+5.3 ps), the channel's bound registers (+13.7 ps), the
queue head to the channel's position-1 load (+14.0 ps) and ``free_slots``
to ``clk_en`` (+15.3 ps).

The workload's box tests per cycle stay at 15.31 in the testbench (all
twelve runs pass). Runs 1 to 3 and every commit between them gave 16436 or
16437 cycles against 16436 before; the one cycle is the later
triangle-done reply. A copy of the tree with ``XFORM_LATENCY`` at 8 and four
stages added behind the transform passed all twelve runs at 15.30.

Synthesis gave 60,621 cells before and 61,900 in run 3 (60,940 in run 2). The transform's RTL did not change, but the cells that feed only its
own registers went from 36,667 to 37,897, because the flattened netlist is
mapped by one ABC run. Counted without them, the rest of the top went from
22,247 to 22,296 cells, with 322 more sequential cells and fewer gates.

Open
----

The transform's own paths still fail, including those from its input
registers ``u_dispatcher.xform_ray`` and ``xform_frame`` into its first
stage (-404.3 ps in run 3). Hold, the clock tree, routing and the mutation
and coverage checks were not run on this change.

A bundle overtaking its own grid words
--------------------------------------

A bundle closes when its last ray enters the transform, and a ray may enter
during the last eight grid transfers of its load. The dispatcher opened the
next bundle on any lane without an open bundle and with a free half, so a
lane could take a new load on its other half over the idle shell channel
while its last load still had transfers to go on the other channel. The
link takes channel 0 first and puts rays and ends ahead of grid words, so
the older load's rays and end could reach the lane before its last grid
words. Since commit 4aaeaf9 a lane that either channel is loading opens no
bundle.

The bench's case ``corner`` (128 one-bundle triangles of three rays, aimed
within 0.05 of the corner c = (0, 16), half on 300-unit shells at grazing
angles so that seven or eight bundles stay in flight) runs after ``zero``
with both input ports at full rate (``+burst``). Three-ray triangles of
near-normal rays alone did not open a bundle on a loading lane in this
bench, because the ray buffer fills and the loading lane loses the tie on
free slots.

=====================================  =======================  ==========
run                                    commit 1899c98           4aaeaf9
=====================================  =======================  ==========
``test=zero,then=corner,burst``        fails on                 passes
                                       ``a_grid_unbroken`` in
                                       channel 1
the same with assertions compiled out  38 candidates out of     --
                                       order, 2 replies ahead
                                       of their candidates
seeds 26 to 33 of the case             all fail                 all pass
``test=workload`` box tests per cycle  15.41                    15.41
=====================================  =======================  ==========

The top's timing with the new condition on ``can_open`` has not been
measured: the top has been synthesized on this RTL but not placed.
