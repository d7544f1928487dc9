Mutation checks
===============

The sign-off command draws 30 mutants over all modules and 20 in control
logic, and the bench must catch 26 and 14. The lane is tested where it
stands, in the top's bench.

=====================================  ==============  ==============
draw                                   lane            top
=====================================  ==============  ==============
all modules, first run                 pass            24 of 30
all modules, rewritten transform       pass            22 of 30
all modules, current                   see below       23 of 30
control logic, rewritten transform     pass            14 of 20
control logic, current                 see below       15 of 20
=====================================  ==============  ==============

The current figures of the top come from
``signoff run signoff/dtu_top.toml --only mutants`` on commit 65868b7.

First runs
----------

The first run of the top left survivors that no case reached: a stuck bit of
the lane's t_max field, the frame converter's range check and partial
products of the transform. The cases gained rays that end inside the prism,
origins from 10 to 100,000 grid units away, frames and origins beyond the
converter's range, and 48 rays whose lane offset lies within 2**-13 quarter
step of a rounding boundary. The dispatcher now opens equal lanes in turn,
because small cases never reached lanes 2 and 3. The rewritten transform
changed the draw, and left eight survivors over all modules and six in
control logic.

Better tests
------------

Two survivors now fail a run:

- ``u_lane2.u_slab.stage7_tau_max[7]`` stuck at 1. It shows only when a
  ray ends up to 128 quarter steps before it would enter a box, and the six
  rays of the normal case that end there all ran in lanes 1 and 3. The edge
  case now gives each of its first eight triangles two rays that end 1 to 31
  grid units short of their first candidate, and every lane receives some of
  them. The edge run reports unexpected candidates for rays 96, 223 and 224
  in lane 2.
- ``read_pending`` stuck at 1 in the dispatcher's bypass condition, so that
  every ray is written to the ray buffer and read back. The outputs are the
  same, only slower. The edge run now holds its rays until 200 cycles after
  the first triangle is taken, then offers them back to back. The
  specification sends such rays straight to the transform, so the buffer's
  port is not wanted and each ray must be taken in the cycle it is offered.
  The mutant drops ``ray_ready`` on every other cycle and fails.

Survivors
---------

The mutants below change no output in any run, and no test at the ports
could show them. The reasons were worked out from the RTL; none of them was
proved by a tool.

================================  ===========================================================
mutant                            why no output changes
================================  ===========================================================
3, the sort's ``!hit_y`` with     The mutated ``!hit_y`` is the else arm of ``goes_first``, so
``hit`` of lane 3's child 2       only the order of two children that both miss changes. The
stuck at 1                        lane reads the first ``count`` children of an entry and no
                                  more. A model of the mutated sort over every case except the
                                  workloads gives no changed candidate for this arm, and
                                  between 1 and 187 per case for the other arm.
13, ``head_valid`` left out of    A head entry is sent in the cycle it arrives when all four
lane 0's ``stat_busy``            credits are in hand, and the lane is busy again from the next
                                  cycle (``cand_valid`` and the spent credit). Without a credit,
                                  ``!credits_full`` keeps it busy. The one cycle falls inside
                                  the eight cycles that the top holds ``clk_en`` after the
                                  transfer that caused the entry.
14, lane 1's activity inverted    Every transfer and credit still raises ``clk_en`` in the
                                  cycle in which the lane's pins see it, through the wake term.
                                  The lane is only clocked more while idle, and one cycle less
                                  ahead of its first transfer.
25, the clock of lane 2's FIFO    Entry 7 takes its data half a cycle early, at the falling
entry 7 inverted                  edge. A FIFO entry is never written in a cycle in which it is
                                  read, because the FIFO is then empty or full, so no reader
                                  sees the early value.
90, ``end_pending`` of link 1     The end of a bundle waits only behind a ray of the same link
cleared when not sent             in the next cycle. A lane has one open bundle, and the next
                                  bundle on it needs a grid load of 77 transfers before its
                                  first ray, so the end always leaves in the cycle after it is
                                  requested.
95, ``bundle_sent`` stuck at 1    The head triangle's ``formed`` flag is written again on
in ``entry_formed``               every tick of the table clock. It can only be set early when
                                  the last bundle of the triangle that heads the table cannot
                                  open while all its earlier bundles are done, and a bundle
                                  that frees a half also frees the lane and the channel that
                                  the last one waits for.
107, the merge's turn never       The merge serves lanes in a fixed order. Every word still
advances                          leaves, and the bench cannot tell from the port which lane
                                  sent a word, so round-robin order is not checked.
109, lane 0's ``stack_write``     Without a push, stage 12 writes its entry at the popped
stuck at 1                        level, a position that is not live and is written again
                                  before it is read. Idle cycles rewrite the last entry with
                                  the same data.
================================  ===========================================================

Mutants 13, 14 and 25 change only when a lane or a FIFO entry is clocked,
which costs power, not function, in a simulation without delays. The
four-state run in ``tests/fourstate`` judges each lane's ``clk_en`` against
the rule of the specification in every cycle, and it fails with mutant 14
written into a copy of ``dtu_top.sv`` (478 cycles with ``clk_en`` high on an
idle lane, 2 with it low a cycle before a transfer). That run is the
project's own and does not count in the sign-off draw.

The transform's survivors stay as they are while the transform is
redesigned: bit 17 of a partial product in two of its multipliers
(mutants 11 and 24), the range check of the z origin converter (19), and
the offset range term of the retire condition (105, in the control draw).
With the first three caught the draw over all modules would reach exactly 26
of 30, since mutants 3, 13, 14 and 25 cannot be caught at the ports.

The miss of the draw over all modules stands in ``signoff/pending``.
