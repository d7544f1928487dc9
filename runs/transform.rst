Ray transform timing and size
=============================

The first placement of the top missed setup by 397 ps, and its worst paths
ran through the ray transform. The transform then had four stages, three
exact 37 x 24 products of the exponent-shifted offset and 62-bit carry
chains, and each stage took about 1.4 ns after placement:

::

  worst slack max -396.72
  Startpoint: u_transform.s3_parallel[0][2]
  Endpoint: g_link[0].u_link.ray_state[15]

Two causes were found. The transform did too much in each stage, and the
synthesis script left most adders of the top as ripple chains. The ORFS speed
script that both levels used has no place for abc's delay target, so the same
netlist came out at 750 ps and at 1111 ps. abc's own script with ``-D`` maps
for that target instead.

Changes
-------

The transform now has seven stages: field decode, origin offset, product,
crossings, selection of entry and exit, span and crossing steps, and the lane
fields. Every output is unchanged, and the transform bench passes all 3,114
vectors of ``tests/cases/transform_vectors.hex``.

- The product multiplies the 32-bit offset by the significand already
  shifted by the axis exponent (15 booth digits), so no shift follows the
  carry-save tree. The digits are recoded and registered a stage ahead.
- The axis exponent ``e`` is taken from the biased exponents, because the
  frame exponent adds to every scale alike.
- The magnitude check of the offset moved a stage later, off the adder.
- The interval clamp of a parallel axis lost its incrementer.
- The top maps with abc's own script at a target of 800 ps, which leaves
  about 300 ps of the period to wires, registers and margins, and buffering
  to placement. The lane keeps the speed script, and its netlist is
  unchanged.

The latency grew from 4 to 7 cycles (``XFORM_LATENCY``). The dispatcher's
early start of a bundle's rays follows it, and the workload's figure rose
from 15.31 to 15.41 box tests per cycle, because rays now start eight grid
transfers before the end of the load.

Results
-------

Figures are at the slow corner with 5% OCV and 33 ps of setup uncertainty.
"Alone" is the transform synthesized as its own top and timed without wires.
"Placed" is ``make top`` after global placement, repair and legalization.
Paths through the SRAMs use their typical-only views and are estimates.

==================================  ============  ============  =========  ========
run                                 transform     top cells     placed     placed
                                    cells, alone  synthesized   WNS (ps)   TNS (ns)
==================================  ============  ============  =========  ========
four stages, speed script           39,277        60,621        -397       -182
seven stages, speed script          35,038        --            --         --
seven stages, own script at 800 ps  30,384        50,274        -219.5     -6.66
digits a stage early                --            49,590        -77.0      -2.20
pre-shifted significand             --            49,812        -83.9      -2.00
Han-Carlson adders                  28,447        48,726        -44.8      -1.98
==================================  ============  ============  =========  ========

At the pre-shifted run the worst paths of the top started at the shell
channels' grid registers and ended at the dispatch link (-83.9 ps). Those
paths were fixed in the channels (``top_control.rst``). The Kogge-Stone trees
of the transform's adders were then replaced by Han-Carlson trees, with about
two thirds of the prefix cells at one more level. In the last run every
failing path is in the transform, between the crossings and the selection of
the largest entry (``p4_entry`` to ``p5_start``, -44.8 ps). Runs of the same
RTL placed differently by up to 30 ps, and the last three runs gave -13.5,
-39.4 and -44.8 ps.

The top's own cells remain above the size limit of 45,000 synthesized cells
without buffers and ties: sign-off's size check counts 45,632. About 28,400
of them are the transform, of which the three products take 7,400 and the
pipeline registers about 2,800. The only scan flop has an inverted output
alone, and 888 inverters sit between registers that pass a value from one
stage to the next. A transform that takes half a
ray a cycle and shares its multipliers would save a few thousand cells, but
costs throughput. With the dispatcher limited to one ray every second cycle,
the workload gave 15.23 box tests per cycle against the specification's 15.2,
in a bench run on a copy of the four-stage RTL.
