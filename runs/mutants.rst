Mutation checks
===============

The sign-off command draws 30 mutants over all modules and 20 in control
logic, and the bench must catch 26 and 14. The lane is tested where it
stands, in the top's bench.

=====================================  ========  ==========  ===========
draw                                   commit    all         control
=====================================  ========  ==========  ===========
first run                              --        24 of 30    --
rewritten transform                    --        22 of 30    14 of 20
bypass and t_max tests                 65868b7   23 of 30    15 of 20
Han-Carlson transform adders           d1fc7dd   22 of 30    16 of 20
far case                               ed72432   25 of 30    16 of 20
=====================================  ========  ==========  ===========

The figures are those of the top, from
``signoff run signoff/dtu_top.toml --only mutants`` on the commit in each
row. The lane's own draw passed in the first two runs, and passes at
ed72432 with 27 of 30 and 19 of 20.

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

Far origins and rounding boundaries
-----------------------------------

The transform with prefix-tree adders (d57d116) moved the draw, and three of
its survivors lay in the transform::

  survivor 3 (all): rtl/top/dtu_xform_fixed.sv:24: u_transform.g_decode[1].u_origin.magnitude[1] stuck at 1
  survivor 13 (all): rtl/top/dtu_xform_multiply.sv:25: u_transform.g_product[2].u_multiply.multiplicand[17] stuck at 1 ... (Yosys's $mux, pin B, bit 17 of 33)
  survivor 25 (all): rtl/top/dtu_xform_compress.sv:14: bit 17 of 'b & c' stuck at 0 ... u_transform.g_product[0].u_multiply.g_level1[1].u_compress.majority

Each of them moves a ray's lane state by less than a quarter step. Mutant 3
adds two ulps to the magnitude of the y origin whenever its bit 1 is clear.
For a ray 1,600 grid units out in a frame within 200 world units of the
origin, that is 2**-12 to 2**-9 grid units, below the converter's resolution
of 2**-8. Mutant 13 acts through booth digit 1 of the z product when that
digit is plus or minus one and bit 17 of the offset is clear, and it then
moves t0 by 2**19. Mutant 25 fires when rows
3, 4 and 5 of the x product hold 0, 1 and 1 at bit 17, and it lowers t0 by
2**18. A quarter step is 2**29, so these two change c only when it lies
within 1/1024 or 1/2048 of a quarter step of its rounding boundary, and a
candidate changes only when such a ray also grazes a box. Over the 8,332
rays of the earlier cases, a model of the three mutants changes the lane
state of 15, 5 and 4 rays, and no candidate.

The new ``far`` case holds two kinds of rays. The first 48 come from 2**17
to 2**22.5 grid units out, where an ulp of the origin reaches half a grid
unit, and the model keeps only those whose candidates change when the
origin on one axis, taken in turn, moves two ulps away from zero. The other
192 run along shells 40 to 120 grid units thick, where slabs are often
grazed. For each axis and each side of the boundary, the generator moves the
origin by up to 64 ulps and chooses the last bits of the inverse, so that the
ray's t0 lies within 2**-12 quarter step of the boundary of c, and it keeps
the ray only if the model's candidates change when c rounds the other way.
The bench has its twelve runs, so the normal run plays ``far`` after
``normal`` drains (``+then=far``). The case adds 5,536 cycles, and the run
takes 0.33 s in all.

Before the full draw, the three mutations were written by hand into a copy of
the transform, and the transform bench ran the 240 rays of the case against
its own reference. The copies changed the lane state of 30, 14 and 10 rays.
The mutated top, run as the sign-off command builds it, then reported wrong
candidates for 15, 14 and 10 rays, exactly those that the model predicted.
The first errors of the draw are::

  3:  BENCH ERROR cycle 1315 (1460.6 ns): candidate 80008003e1c00000 ahead of 80008003e4c00000, the next expected for its ray
  13: BENCH ERROR cycle 2792 (3101.6 ns): candidate 8003001662400000 ahead of 8003001665c00000, the next expected for its ray
  25: BENCH ERROR cycle 1924 (2137.2 ns): candidate 8001c00c62f80000 not expected for its ray, whose next is 8001c00c62580000

The transform bench's own 3,114 vectors catch mutant 3 but neither 13 nor 25,
because its random rays do not aim at rounding boundaries.

Survivors
---------

The draw at ed72432 leaves the mutants below. None of them changes an output
in any run, and no test at the ports could show them. The reasons were
worked out from the RTL, and none of them was proved by a tool.

================================  ===========================================================
mutant                            why no output changes
================================  ===========================================================
5, the sort's ``!hit_y`` with     The mutated ``!hit_y`` is the else arm of ``goes_first``, so
``hit`` of lane 3's child 2       only the order of two children that both miss changes. The
stuck at 1                        lane reads the first ``count`` children of an entry and no
                                  more. A model of the mutated sort over every case except the
                                  workloads gives no changed candidate for this arm, and
                                  between 1 and 187 per case for the other arm.
7, lane 1's dispatcher activity   The mutated OR adds ``in_transform[5]``, so lane 1's
reduced to its last three         activity keeps only transform stages 5 to 7 and loses the
transform stages                  open, dispatch and load terms. Every transfer still raises
                                  ``clk_en`` through the wake term of the lane clock in the
                                  cycle in which the lane's pins see it, so the lane is only
                                  clocked less while no transfer is due.
15, ``head_valid`` left out of    A head entry is sent in the cycle it arrives when all four
lane 0's ``stat_busy``            credits are in hand, and the lane is busy again from the next
                                  cycle (``cand_valid`` and the spent credit). Without a credit,
                                  ``!credits_full`` keeps it busy. The one cycle falls inside
                                  the eight cycles that the top holds ``clk_en`` after the
                                  transfer that caused the entry.
16, lane 1's activity inverted    Every transfer and credit still raises ``clk_en`` in the
                                  cycle in which the lane's pins see it, through the wake term.
                                  The lane is only clocked more while idle, and one cycle less
                                  ahead of its first transfer.
26, the clock of lane 2's FIFO    Entry 7 takes its data half a cycle early, at the falling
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
106, the merge's turn never       The merge serves lanes in a fixed order. Every word still
advances                          leaves, and the bench cannot tell from the port which lane
                                  sent a word, so round-robin order is not checked.
108, lane 0's ``stack_write``     Without a push, stage 12 writes its entry at the popped
stuck at 1                        level, a position that is not live and is written again
                                  before it is read. Idle cycles rewrite the last entry with
                                  the same data.
================================  ===========================================================

Mutants 7, 15, 16 and 26 change only when a lane or a FIFO entry is clocked,
which costs power, not function, in a simulation without delays. The
four-state run in ``tests/fourstate`` judges each lane's ``clk_en`` against
the rule of the specification in every cycle, and it fails with mutant 16
written into a copy of ``dtu_top.sv`` (478 cycles with ``clk_en`` high on an
idle lane, 2 with it low a cycle before a transfer). That run is the
project's own and does not count in the sign-off draw.

Lane clock enables in the bench
-------------------------------

The rule for a lane's ``clk_en`` in the Snowfield-DTU specification (section
Dispatcher) names the cycles in which it must be high and does not say that it is low in
any other. Read as exact, it fails on the unchanged RTL, because the
dispatcher wakes a lane while a bundle waits for its rays. A check that wants
``clk_en`` low whenever none of the rule's conditions holds reports 32 lane
cycles in the edge run and 5 in the zero run.

The check written into the bench therefore held ``clk_en`` high wherever the
rule asks for it, and low only in a drained unit, where the specification's
section Power has the root gates stop. It read ``clk_en``, ``disp_valid``,
``cand_credit``, ``stat_busy`` and ``rst_n`` at the four lane instances. On
the RTL every run passed, judging 3,700 to 66,000 lane cycles each, 1,200 or
more of them in a drained unit. With mutant 16 written by hand into a copy of
``dtu_top.sv``, all twelve runs failed (301 to 603 wrong lane cycles each),
and eleven of them already through the cycle before lane 1's first
transfer::

  BENCH ERROR cycle 21 (23.3 ns): cycle 20: lane 1 clk_en 0 where it must be high
  BENCH ERROR cycle 845 (938.8 ns): cycle 844: lane 1 clk_en 1 in an idle unit

Sign-off cannot use it. Its design check refuses a bench that reaches inside
the design, and the top's draw simulates a flat netlist in which the lanes
are no longer instances, so the bench does not build there::

  fail bench/inside: 17 places where the bench reaches inside the design: tb/dtu_tb.sv:677 dut.u_lane3, ...
  error run: the bench does not build: %Error: tb/dtu_tb.sv:677:39: Can't find definition of 'u_lane3' in dotted scope/variable: 'dut.u_lane3'

The netlist simulations also rename the lane instances, so the check would
not build there either. That was read from the command's netlist writer and
not run, since this tree holds no netlists. In the lane's own draw the
mutated lane stands inside the RTL top, so the check built there and caught
one more mutant (the lane's ``stat_busy`` held high outside reset), but the
design check failed in the same way.

===========================  ==============  ==============  ==============
draw                         bench           all             control
===========================  ==============  ==============  ==============
top, bench as committed      passes          25 of 30        16 of 20
top, with the check          passes          does not build  does not build
lane, bench as committed     passes          27 of 30        19 of 20
lane, with the check         passes          28 of 30        19 of 20
===========================  ==============  ==============  ==============

The figures come from ``signoff run signoff/dtu_top.toml --only
bench,mutants`` and its lane counterpart at 92d99cd, with and without the
check. The bench was left as it was. The rule for ``clk_en`` stays with the
four-state run, and gate-level simulation was not run.

With the three transform mutants caught, every survivor of the draw over all
modules is one that no output shows, so this draw stops at 25 of 30, one
short of 26. A better test at the ports cannot close the gap, and only a
proof that finishes on the top would replace them. The miss stands in
``signoff/pending``. The lane's run list names the same runs but still
plays ``normal`` alone, so its draw does not use the far case.
