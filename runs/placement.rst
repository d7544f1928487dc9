First placements
================

Both levels were synthesized at the slow corner, floorplanned from their
netlists, given scan flops, and placed with timing-driven global placement
and repair, with ideal clocks and placement parasitics.

The lane's first placement at a target density of 0.62 gave -46.5 ps and
-3.03 ns. The worst paths ran from the slab testers' exponent registers to
their miss flags, through cells spread across the lane. At a density of
0.70, on the current RTL, it gives -21.4 ps and -0.022 ns:

::

  worst slack max -21.36
  tns max -22.10
  Startpoint: u_load.half_rays[11]   Endpoint: u_stack.u_ram/ren_in

The top placed at a density of 0.55 first spread the candidate merge over
about 200 um and missed by 2.3 ns. At 0.70 it misses by 397 ps:

::

  worst slack max -396.72
  tns max -182339.48
  Startpoint: u_transform.s3_parallel[0][2]
  Endpoint: g_link[0].u_link.ray_state[15]

The ray transform already missed by 109 to 192 ps per stage in synthesis
alone, with three exact 32 x 24 products and 62-bit datapaths, and the shell
channels' outputs reach the link registers at about -330 ps. Placement repair
cannot recover these, so the next change is in the transform's RTL.

================  ========  =========  ===========================
level             WNS (ps)  TNS (ns)   outline
================  ========  =========  ===========================
lane, first       -46.5     -3.03      155.52 x 103.68 um
lane, current     -21.4     -0.022     155.52 x 103.68 um, 53.3%
top, current      -397      -182       397.44 x 248.40 um
================  ========  =========  ===========================

Hold, clock trees, routing and congestion were not run. The SRAMs have a
typical view only, so every path through them is an estimate.
