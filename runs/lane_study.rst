Lane base flow without the routed ECO stage
===========================================

The lane's routed ECO stage repairs the routed database on its own
extraction and then routes every net again, which takes over two hours
(Routed ECO stage record, section Full route after the repair). Before that
stage the routed lane had 35 pins over the 150 ps slew limit at SS, setup
at -0.55 ps and hold at -7.65 ps at FF. After it and the trim, two pins
were still over the limit: ``memory_clock_g_shell_bank0_u_bank_u_ram_wclk/A``
at 164.8 ps and ``wire11769/A`` at 188.7 ps. This record finds where the
tree stage and the global-route stage leave these misses, and what was
changed so that the stage could be switched off. Every run used three threads
at most, on the databases of the lane's last full build. The tree and
global-route databases of that build were kept aside before the stages were
run again.

=====  =======================================================================
run    what was run or read
=====  =======================================================================
R1     slews and hold of ``route.odb`` on ``route.spef``, SS and FF
R2     the slew of every pin of ``grt.odb`` on its global-route estimate
       against R1, and each violating net's routed layers and guides
R3     the global-route stage's own steps replayed on the previous tree
       database, with slews printed between the steps (stopped during setup
       repair, since the stage's log has the rest)
R4     a second ``repair_design -slew_margin 25`` on ``grt.odb``
R5     hold slack and clock arrival at FF on ``grt.odb`` estimates against R1
R6     the new chain check on the previous tree database, from a one-off
       script (``feedtest.tcl``)
R7     tree stage with the new memory chains and a 20 ps hold margin
       (``flow/lib/cts.tcl``, 693 s)
R8     global-route stage on R7 from a copy of ``flow/lib/grt.tcl`` with a
       further repair round, described below (1,838 s)
R9     slews, skew and chain stages of the old and new tree and global-route
       databases on their estimates, and ``scripts/check_hold_buffers.tcl``
R10    clock arrival at SS on ``trim.odb`` with ``trim.spef``
=====  =======================================================================

Memory clock chains
-------------------

The builder put a repeater every ``clock_feed_step`` (60 um) along an
L-shaped path, vertical leg first, and the pin buffer on the memory pin.
The write clock of ``g_shell_bank[0]`` was tapped at (66.3, 47.2) um and its
pin is at (7.1, 99.1) um, on the west edge of the bank near the core top.
The vertical leg ran up to the pin's height, so the first repeater, 60 um
along the path, fell over the shell banks, where there are no rows.
Legalization moved it to (84.3, 98.3) um in the scheduler channel, and the
pin buffer 28 um down to the first row under the bank at (7.1, 71.0) um. The
chain check (R6) finds eleven such stages in the previous tree::

  clock: 53 stages of memory_*, longest 104.0 um from memory_clock_g_shell_bank0_u_bank_u_ram_wclk_repeater_1 to memory_clock_g_shell_bank0_u_bank_u_ram_wclk/A
  clock: stage of 102.9 um from memory_clock_g_shell_bank0_u_bank_u_ram_rclk_repeater_1 to memory_clock_g_shell_bank0_u_bank_u_ram_rclk_repeater_2/A
  clock: stage of 79.1 um from memory_clock_g_shell_bank2_u_bank_u_ram_rclk_repeater_1 to memory_clock_g_shell_bank2_u_bank_u_ram_rclk/A
  Error: feedtest.tcl, 23 clock: 11 stages of memory_* longer than 60 um

The same stages set the lane's skew. On the final extraction of the
previous build (R10) the earliest sink was ``g_ray_bank[0]``'s write clock
at 391.2 ps, and the five latest were shell-bank clock pins, up to
``g_shell_bank[0]``'s read clock at 484.0 ps, while 99% of the sinks came
before 432.3 ps.

The builder now puts each repeater and the pin buffer on a placeable site:
a row less the memories with their halo and the hard keep-outs
(``flow/lib/feeds.tcl``). Each repeater takes the site furthest along the
path that lies within 0.9 of the step of the one before, and the path leg
that needs fewer repeaters is taken first. The tree stage then legalizes the
chains and stops on any stage, from a chain buffer to its load pin, longer
than the step. In R7 the check passed::

  clock: round 2 g_shell_bank\[0\].u_bank.u_ram/wclk on clknet_leaf_0_g_ray_bank\[0\].u_bank.clk, 111.0 um, 419.5 ps against 434.4 ps
  clock: chain delay 46.8 ps + 0.668 ps/um, 0 pins outside 15 ps
  clock: 20 memory pins from 419.5 to 444.4 ps with 0 balancing buffers, registers' median 434.4 ps
  clock: 51 stages of memory_*, longest 54.9 um from memory_clock_g_shell_bank1_u_bank_u_ram_wclk_repeater_1 to memory_clock_g_shell_bank1_u_bank_u_ram_wclk_repeater_2/A

Slew after the global-route repair
----------------------------------

The slew estimates of the global route did not miss much (R2). Of the 35
routed violators, 26 were already over 150 ps on the global-route stage's
own final estimate and all 35 were over the repair's target of 112.5 ps
(150 ps less the 25% margin). Of the 6,203 pins estimated between 90 and
112.5 ps, none routed over 150 ps: the routed slew was 0.99 of the estimate
at the median, 1.23 at the 99th percentile and 1.37 at most. The margin is
therefore kept, and the misses are pins that the repair left above its
target.

R3 shows where they appear. The pins that routing left over the limit were
under it before and after ``repair_design``, and went over it in the
legalization and incremental route that follow (slews in ps):

=================  =============  =================  ======================
pin                before repair  after              after legalization
                                  ``repair_design``  and incremental route
=================  =============  =================  ======================
pins over 150 ps   87             1                  47
``_76535_/A``      100.8          104.4              216.0
``_76537_/A``      109.1          112.4              211.5
``place6509/A``    101.0          101.0              212.3
``wire11769/A``    no such pin    34.9               186.6
``_64415_/A2``     112.3          112.3              186.1
``_57875_/B2``     73.1           73.1               163.6
``_41593_/A``      78.0           80.9               186.5
=================  =============  =================  ======================

Two things happen there. The incremental route takes some unchanged long
nets on longer routes: ``net6967`` keeps its two pins at (85.3, 88.8) and
(6.7, 70.7) um, 96.8 um apart, and was routed in 151.7 um, 81.7 um of it on
M4. The legalization, which moved some cells by up to 30.5 um, also put the
repair buffer ``wire11770`` at (84.3, 101.0) um in the scheduler channel, so
that ``net11761`` from it to ``wire11769`` spans 85 um. No repair in the
stage runs after these moves. Run again on the stage's final estimates
(R4), the same repair fixes every data pin::

  [INFO RSZ-0034] Found 57 slew violations.
  [INFO RSZ-0038] Inserted 99 buffers in 54 nets.
  memory_clock_g_shell_bank0_u_bank_u_ram_wclk/A  150.00  195.76  -45.76 (VIOLATED)
  cand_data[63]                         150.00  151.40   -1.40 (VIOLATED)

The fix is a further round of slew, setup and hold repair after the last
incremental route of the global-route stage, run inside an incremental
route, legalized and routed again, until a round adds no cell (at most
three, ``grt_repair_rounds``). R8 ran it from a copy of the stage script
before it went into the stage::

  grt round 1: slow setup -5.3 ps tns -0.005 ns, hold 45.1 ps tns 0.000 ns
  grt round 1: fast setup 315.1 ps tns 0.000 ns, hold 19.7 ps tns 0.000 ns
  _56823_/A2                            150.00  203.23  -53.23 (VIOLATED)
  [INFO RSZ-0038] Inserted 97 buffers in 54 nets.
  grt: round 1 added 108 cells
  grt: round 2 added 9 cells
  grt: round 3 added 1 cells
  grt: slow setup 9.4 ps tns 0.000 ns, hold 45.1 ps tns 0.000 ns
  grt: fast setup 315.4 ps tns 0.000 ns, hold 20.0 ps tns 0.000 ns
  cand_data[63]                         150.00  151.40   -1.40 (VIOLATED)

The first two lines are the state that the stage's own sequence leaves on
the new tree. After the rounds no pin of a cell is over 150 ps, and one,
``_80538_/Y`` (144.0 ps), is over the target. It is the BUFx2 that drives
the constant ``cand_data[63]`` port, at 151.4 ps on the estimate; in the
previous build the same cell estimated at 144.0 ps routed at 102.4 ps.

Hold at the fast corner
-----------------------

The routed miss at FF, -7.65 ps at ``g_shell_bank[1]``'s ``raddr_in[0]``,
was -2.7 ps at the end of the previous global-route stage, whose hold repair
had reached +15.0 ps before the last legalization and incremental route.
From the stage's final estimate to the extraction (R5), the hold slack of
the 5,193 endpoints under 40 ps changed by -0.4 ps at the median and
-5.3 ps at the first percentile. The worst loss at a flop was 8.0 ps, and at
memory pins 13.0 ps (``g_ray_bank[1]``'s ``wdata_in[16]``), apart from one
loss of 35.7 ps at ``g_shell_bank[1]``'s ``raddr_in[2]``, whose path had an
estimated slew of 186.5 ps at ``_41593_/A`` that routing did not keep. Clock
wires account for part of the memory pins' loss: the clock came 11 to 31 ps
earlier on the extraction than on the estimate, 16.4 ps at the median sink
and up to 14 ps more at some memory pins.

The lane's hold margin is therefore 20 ps, from 15, so that 6 ps are left
after the largest loss seen at a memory pin. It applies to the repair of the
tree stage and of the global-route stage, and with the repair round above
it is met after the last incremental route (R8: +20.0 ps at FF, +45.1 ps at
SS).

Results
-------

Figures are on estimates at SS unless marked, except the first row. The
global-route figures of this study include the repair round of R8.

==============================================  ==============  ==============  ========
figure                                          previous build  this study      runs
==============================================  ==============  ==============  ========
skew on the final extraction                    92.8 ps         not routed      R10
longest memory chain stage, tree stage          104.0 um        54.1 um         R6, R9
longest memory chain stage, global route        104.9 um        54.9 um         R9
pins of cells over 150 ps, global route         25              0               R9
pins over 112.5 ps, global route                204             1 (144.0 ps)    R9
pins over 150 ps at FF, global route            15              0               R9
skew, global route                              96.1 ps         46.5 ps         R9
skew at FF, global route                        89.5 ps         36.7 ps         R9
skew, tree stage                                57.7 ps         44.5 ps         R9
memory clock pins, global route                 424.5-517.8 ps  426.2-457.7 ps  R9
setup, global route                             +5.4 ps         +9.4 ps         R8
hold at FF, tree stage                          +13.0 ps        +18.2 ps        R7
hold at FF, global route                        -2.7 ps         +20.0 ps        R8
hold at SS, global route                        +30.7 ps        +45.1 ps        R8
hold buffers, share of cell area, global route  2.24%           3.16%           R9
design area, global route                       8,464 um2       8,542 um2       R8
==============================================  ==============  ==============  ========

The previous build's figures come from its own tree and global-route logs
and from R9 on its kept databases.

Not run
-------

R1 to R10 ran no detailed route. The top's tree stage, which uses the same
chain builder for its memory chains, gate feeds and trunk taps, was run
once with it on a copy of the top's placement at three threads: the chains'
longest stage was 54.4 um, the top's four memory pins came at 434.3 to
462.3 ps against 430.7 to 454.9 ps before, and the stage ended at setup
-0.3 ps and hold +19.4 ps (SS) and +7.2 ps (FF), against +1.2, +29.6 and
+7.2 ps with the previous builder. The top has not been routed with it.

Routed build
------------

The lane was then built from its tree stage to GDS by ``make lane-final``
on commit 86b2fb0's scripts at six threads, beside the top's detailed route
at twelve, in a build folder of its own so that the top's running build
kept its lane views. The global-route stage repeated R8 exactly (setup
+9.4 ps, hold +20.0 ps at FF, rounds of 108, 9 and 1 cells, no overflow).
The detailed route went from 18,326 violations to 0 in eight rounds, in
7,143 s with a peak of 19.4 GB. The ECO stage only renamed nets (13 s),
and the trim found no path under its 5 ps margin::

  trim before: slow setup 8.8 ps tns 0.000 ns, hold 44.5 ps tns 0.000 ns
  trim before: fast setup 333.5 ps tns 0.000 ns, hold 12.8 ps tns 0.000 ns
  trim: round 1, 0 paths under 5 ps, 0 cells swapped

The project's checks on the final database, and the sign-off run:

=================================  ===================  ==================
figure                             previous build       this build
=================================  ===================  ==================
slew pins over 150 ps (sign-off)   2, worst 188.7 ps    0, worst 148.5 ps
setup, SS (sign-off)               +8.1 ps              +8.8 ps
hold, FF (sign-off)                +10.9 ps             +12.8 ps
skew, SS and FF                    92.8 and 83.5 ps     43.4 and 40.5 ps
hold buffers, tree stage           2.27%                3.09%
SLVT share of cells                14.0%                14.0%
time from tree stage to GDS        about 5.2 hours      about 2.5 hours
sign-off verdict                   OPEN (electrical)    SIGNOFF PASS
=================================  ===================  ==================

The previous build's time includes its routed ECO stage's full route
(8,970 s at four threads). Skew, hold buffers and SLVT share come from
``scripts/check_clock_skew.tcl``, ``scripts/check_hold_buffers.tcl`` and
``scripts/check_vt_share.tcl`` on this build's databases.

Rebuild on the netlist of commit 4aaeaf9
----------------------------------------

The arming register of commit 4aaeaf9 changed the lane's synthesized
netlist from 43,987 to 43,221 cells (``runs/gatesim.rst``), so the lane was
built again from synthesis to GDS by ``make lane-final`` on commit 78dbd7b at
eight threads, in a build folder of its own. The tree and global-route
stages ended much as before, and the detailed route went from 19,017
violations to 0 in 8,540 s, its first three rounds taking 29 to 37 minutes
each (3,531 and 2,780 left after rounds one and two). The trim swapped 22
cells, and the final stage read::

  final: slow setup 6.5 ps tns 0.000 ns, hold 44.2 ps tns 0.000 ns
  final: fast setup 354.0 ps tns 0.000 ns, hold 14.1 ps tns 0.000 ns

==================================  =====================  =====================
figure                              previous netlist       this netlist
==================================  =====================  =====================
synthesized cells                   43,987                 43,221
tree stage setup SS, hold FF        --                     -10.0 ps, +18.3 ps
global route setup SS, hold FF      +9.4 ps, +20.0 ps      +9.4 ps, +20.0 ps
detailed route                      7,143 s at six         8,540 s at eight
                                    threads                threads
setup SS, hold FF (sign-off)        +8.8 ps, +12.8 ps      +6.5 ps, +14.1 ps
worst data slew (sign-off, SS)      148.5 ps               138.6 ps
clock slew (sign-off)               35.5 ps                43.8 ps
skew SS and FF (own check)          43.4 and 40.5 ps       63.0 and 46.7 ps
hold buffers, tree stage            3.09%                  3.30%
IR drop (sign-off, estimate)        0.637%                 0.669%
wire length                         309,106 um             302,920 um
mutants caught                      27 of 30, 19 of 20     27 of 30, 19 of 20
==================================  =====================  =====================

Every check of the sign-off run passed but ``record``, whose wire length
came 2% under the recorded one; the run with ``--record`` renews
``runs/signoff.csv``. Skew and hold buffers come from ``make lane-check``.
The skew is within the specification's 100 ps, but at SS it is 3 ps over
the plan's budget for the lane, which holds every sink within 60 ps to
leave the top 40 ps: from ``u_slab.g_ray[5].held[41]`` at 362.8 ps to
``u_tag_pipe.g_stage[6].held[3]`` at 425.8 ps (the sign-off run's own
clock skew figure is 59.5 ps).
This build is replaced by the one in the next section.

Clock balanced after the tree
-----------------------------

The plan holds every sink of the lane within 60 ps at the slow corner. On
the build of the previous section the late end of the spread was the tag
pipe's stages 6 and 7 and the FIFO's entries, hung below a chain of seven
delay buffers that the tree builder adds to balance gated branches: at the
tree stage, after repair, their registers came 28 to 48 ps after the
median (placement estimates, SS), and the early end was ``u_slab``'s ray
stage 5 and the scheduler's slot registers, 14 ps before it. The shared
balancing step raises early gates only. The same spread showed on the
global-route parasitics (73.5 ps) and, compressed, on the routed lane
(63.0 ps): the tree stage had already set it. ``make lane-check`` judged
the skew against the specification's 100 ps and passed; against the plan's
60 ps, ``scripts/check_clock_skew.tcl`` fails on that build (63.0 ps at
SS), and ``make lane-check`` now gives it that limit at both corners.

The balancing script of the top's tree, ``flow/lib/clock_balance.tcl``,
now serves both levels, and the lane runs it after the shared step and
ahead of its memories' chains. Three attempts, judged at the tree stage:

#. The top's script as it stood, moving a late gate one net up at a time:
   the late gates hung on delay-buffer nets, 20 of them went onto one such
   net, and the latest register came 11 ps later than before (stopped).
#. Late delay buffers taken out, outermost first (``clock_bypass_delay``),
   a late gate moved to the net above that brings its registers nearest
   the median, at most four gates to a net, then early groups raised:
   registers 395.3 to 425.3 ps before legalization, but every sink,
   memories included, 389.9 to 446.0 ps after the stage's legalization. A buffer put at the tag pipe's stage-8 gate in a crowded
   corner was legalized 16 um away, and its registers went 33 ps late.
#. As 2, with each raising round legalized before it is measured: 43.6 ps
   at the tree stage after repair, against 67.9 ps on the previous build.

The lane was then built from its tree stage to GDS by ``make lane-final``
(tree stage and global route at five threads, detailed route at 14). The
tree stage took out two delay buffers (``delaybuf_24_clk`` above 942
registers that averaged 20 ps after the median, ``delaybuf_31_clk`` above
100), moved no gate and raised eight early groups. The detailed route went
from 18,429 violations to 0 in eight rounds, 6,780 s. The trim swapped no
cell, and the final stage read::

  final: slow setup 8.8 ps tns 0.000 ns, hold 43.2 ps tns 0.000 ns
  final: fast setup 368.2 ps tns 0.000 ns, hold 11.0 ps tns 0.000 ns

===================================  =====================  =====================
figure                               previous build         this build
===================================  =====================  =====================
spread at the tree stage, after      67.9 ps                43.6 ps
repair (SS, estimate)
spread on global-route parasitics    73.5 ps                45.3 ps
(SS, estimate)
global route setup SS, hold FF       +9.4 ps, +20.0 ps      +7.9 ps, +20.0 ps
setup SS, hold FF (sign-off)         +6.5 ps, +14.1 ps      +8.8 ps, +11.0 ps
worst data slew (sign-off, SS)       138.6 ps               140.7 ps
clock slew (sign-off)                43.8 ps                38.5 ps
skew SS and FF (own check)           63.0 and 46.7 ps       43.5 and 41.2 ps
mean insertion delay SS (own check)  387.8 ps               384.4 ps
sign-off's clock skew figure         59.5 ps                38.0 ps
hold buffers, tree stage             3.30%                  3.26%
IR drop (sign-off, estimate)         0.669%                 0.645%
wire length                          302,920 um             303,251 um
===================================  =====================  =====================

The spreads at the tree stage and on global-route parasitics come from a
script that reads every register and memory clock pin's late arrival; it is
not part of the flow. ``signoff run signoff/dtu_lane.toml`` gave SIGNOFF
PASS (29 passed, ``record`` among them) and ``make lane-check`` passed: skew
43.5 ps at SS, from ``u_schedule.slot_flight[17]`` at 366.6 ps to
``g_shell_bank[2].u_bank.u_ram/rclk`` at 410.0 ps, and 41.2 ps at FF, both
against 60 ps. ``runs/dtu_lane_route.png`` is drawn from this build's GDS. A
second sign-off run with ``--record`` (SIGNOFF PASS, 28 passed) renewed the
lane's rows of ``runs/signoff.csv``. On this lane the ECO revision has run
its first round only (``runs/eco_revision.rst``) and the top its tree stage
only (``runs/top_clock.rst``).

Rebuild from synthesis on a new machine
---------------------------------------

The build folder of the signed-off lane was lost with its machine, so the
lane was built again from synthesis on commit 00c328a's scripts (the lane's
flow as at commit 87f440b), with each stage at the thread count of the
signed-off build: placement at eight threads, the tree and the global route
at five, the detailed route at 14, the rest at eight. Commit 747ed35 pins
these counts in the Makefile, since ``make lane-final`` alone would have
run every stage at ``THREADS``.

=================  ==========  ==========================================
stage              time        result
=================  ==========  ==========================================
synthesis          104 s
placement          319 s
tree               500 s       setup -0.3 ps SS, hold +17.9 ps FF
global route       1,741 s
detailed route     3,524 s     18,429, 3,323, 2,773, 73, 15, 15, 3, 0
                               violations by round
trim, final, GDS   147 s       no cell swapped; setup +8.8 ps SS, hold
                               +43.2 ps SS and +11.0 ps FF
views              90 s        one session a corner
=================  ==========  ==========================================

The router's counts by round, the final stage's slacks and ``make
lane-check`` (skew 43.5 ps at SS and 41.2 ps at FF, the same earliest and
latest sinks) are those of the signed-off build, and ``signoff run
signoff/dtu_lane.toml`` on this build gave SIGNOFF PASS (29 passed; setup
+8.8 ps, hold +11.0 ps, wire length 3.0325e5 um). The detailed route took
about half its earlier time on this machine.

A second rebuild from synthesis, on another new machine (commit 887ece1's
scripts, ``make lane-final`` with the pinned thread counts), repeated it
again: the same router counts by round (18,429 to 0 in eight rounds), the
final stage's slacks (setup +8.8 ps SS, hold +43.2 ps SS and +11.0 ps FF)
and ``make lane-check`` (skew 43.5 ps at SS and 41.2 ps at FF, hold buffers
3.26%). Synthesis took 109 s, placement 262 s, the tree 506 s, the global
route 1,374 s and the detailed route 3,108 s. ``signoff run`` was not run
on this build.
