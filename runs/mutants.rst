Mutation checks
===============

The sign-off command draws 30 mutants over all modules and 20 in control
logic, and the bench must catch 26 and 14. The lane is tested where it
stands, in the top's bench.

=====================================  ==============  ==============
draw                                   lane            top
=====================================  ==============  ==============
all modules, first run                 pass            24 of 30
all modules, current                   pass            22 of 30
control logic, current                 pass            pass
=====================================  ==============  ==============

The first run of the top left survivors that no case reached: a stuck bit of
the lane's t_max field, the frame converter's range check and partial
products of the transform. The cases gained rays that end inside the prism,
origins from 10 to 100,000 grid units away, frames and origins beyond the
converter's range, and 48 rays whose lane offset lies within 2**-13 quarter
step of a rounding boundary. The dispatcher now opens equal lanes in turn,
because small cases never reached lanes 2 and 3. The rewritten transform
changed the draw, and the current draw leaves eight survivors:

- ``u_lane2`` t_max bit 7 stuck at 1: only a box entered within 32 grid
  units past a ray's end in lane 2 shows it, and no case has one there;
- the order of children that do not survive, which is stored in the stack
  entry and never read;
- bit 17 of a partial product in two of the transform's multipliers, which
  moves a product by 2**17 units of 2**-29 quarter step, below the rounding
  of the lane offset in every case;
- the range check of the z origin converter, masked by the frame
  converter's check when both origins are beyond range;
- two clock-enable terms (``head_valid`` in ``stat_busy``, one lane's
  activity) and one clock gate's phase, which change power and not function
  in a zero-delay simulation.

The miss stands in ``signoff/pending``. Better tests for the first four are
open work: rays whose t_max ends just before a box entry in every lane, and
a transform case built from the multipliers' bit patterns.
