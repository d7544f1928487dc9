ECO revision
============

The ECO revision takes each level's routed final database to the next
stepping's rules: 10 ps of hold uncertainty (5 ps in the base) and a data
transition limit of 110 ps (150 ps in the base), with the clock tree,
memories, outline and pins frozen. ``make eco-lane`` copies the base's final
database into ``build/eco/dtu_lane`` (``eco/start.tcl``), runs the closure's
routed ECO stage (``flow/lib/eco.tcl``) there with the ECO's settings
(``eco/dtu_lane/route_eco.tcl``) and constraints (``eco/dtu_lane/*.sdc``),
then the trim, final, GDS and view stages. Since commit 6dea9cf the lane's
ECO takes two rounds of that stage, the second on the first one's routes and
their extraction (below). The top's ECO has not been run.

The ECO's limits on the base lane
---------------------------------

The ECO configuration, read on the base lane's final database
(``signoff run signoff/dtu_lane_eco.toml -D layout=build/dtu_lane --only
slack,electrical``, base lane built on commit 86b2fb0's scripts), fails the
110 ps limit on data nets that the base's 150 ps passes, and passes slack
with the 10 ps hold uncertainty::

  FAIL  electrical   7 of 13 items passed, 261 s
          fail slew/func/SS: 666 pins over; worst _76531_/A 0.1485 ns (at most 0.11),
          g_shell_bank[0].u_bank.u_ram/waddr_in[5] 0.1376 ns (at most 0.11)
          fail slew/func/TT: 129 pins over; worst _56525_/C 0.1291 ns (at most 0.11)
          fail slew/func/FF: 174 pins over; worst _57995_/B1 0.1332 ns (at most 0.11)
  PASS  slack        36 of 36 items passed, 261 s
  figures: period_ns=1.111 setup_slack_ns=0.008783 hold_slack_ns=0.007767

So the 110 ps reaches the command through the ECO's SDC, although the
included limits file sets 150 ps, and the lane's ECO is a transition ECO:
its hold already meets the 10 ps uncertainty (+7.8 ps at FF).

Transition by threshold first
-----------------------------

A probe on the same database gave the driver of every net over 110 ps its
SLVT twin, which has the same footprint and pins, so that no wire moves:
116 drivers took the pins over from 669 to 230 at SS, setup from +8.8 to
+15.8 ps, and hold at FF from +7.8 to +5.7 ps. The rest were nets whose
drivers were already SLVT (31) and need buffers or larger cells. The ECO
stage therefore swaps first (``eco_slew_swap``, aiming 10% under the limit),
then repairs the rest with ``repair_design``, setup and hold, legalizes the
new cells with every other cell locked, and routes every signal and clock
net again from its global route (``eco_full_route``), since incremental
routes of the lane stopped on scan pins without access points
(``runs/eco_stage.rst``).

The lane's ECO
--------------

Run ``make eco-lane`` on commit 87222f0's scripts, from the base lane of
commit 86b2fb0's scripts, at four threads beside the top's build::

  eco before repair: slow setup 8.8 ps tns 0.000 ns, hold 39.5 ps tns 0.000 ns
  eco before repair: fast setup 333.5 ps tns 0.000 ns, hold 7.8 ps tns 0.000 ns
  eco: slew swap round 1, 2891 pins over 99.0 ps, 466 drivers, 246 swapped to SLVT
  eco: slew swap round 2, 1813 pins over 99.0 ps, 288 drivers, 3 swapped to SLVT
  [INFO RSZ-0038] Inserted 485 buffers in 283 nets.
  [INFO RSZ-0032] Inserted 16 hold buffers.
  eco: 501 cells added, 13 resized, 0 removed, 249 swapped to SLVT for transition
  eco: full route, 51434 signal and clock nets lose their wires
  eco after repair: slow setup -13.8 ps tns -0.064 ns, hold 39.5 ps tns 0.000 ns
  eco after repair: fast setup 333.5 ps tns 0.000 ns, hold 11.2 ps tns 0.000 ns

The router went from 18,366 violations to 0 in eight rounds; the stage
took 10,897 s. The trim stage then swapped 68 cells of setup paths to SLVT
(setup -2.3 to +5.5 ps at SS on its own extraction, hold +3.7 ps at FF).

=================================  ================  ================
figure, lane                       base              ECO
=================================  ================  ================
setup, SS (sign-off)               +8.8 ps           passes
hold, FF, 10 ps uncertainty        +7.8 ps           +3.7 ps (flow)
pins over 110 ps, SS               666               36
worst data transition, SS          148.5 ps          158.8 ps
cells added                        --                501 (485 buffers,
                                                     16 hold buffers)
cells resized                      --                322 (the moved
                                                     check's count; the
                                                     stages logged 249
                                                     swaps, 13 resized,
                                                     68 in the trim)
cells moved                        --                4 (0.01%), at most
                                                     0.76 um
hold buffers, share of cell area   3.16%             3.15%
routing violations                 0                 0
=================================  ================  ================

The moved share and the hold-buffer share are the ECO's own checks
(``make eco-check-moved-dtu_lane eco-check-hold-dtu_lane``)::

  moved cells: 51094 cells in build/dtu_lane/final.odb, 501 added, 322 resized, 4 moved (0.01%), 0 removed, largest move 0.756 um
  moved cells: PASS, 0.01% against 2.00%, no cell removed and no macro moved
  eco hold buffers: ECO 2817 cells (16 added), 205.4 um2 of 6513.4 um2 (3.15%) in build/eco/dtu_lane/final.odb
  eco hold buffers: PASS, 3.15% against under 8.00%

Each of the ECO's own checks failed once on its case in ``tests/cases``
(``make eco-check-failures``, on the base lane)::

  moved cells: FAIL, 3.29% of the cells moved against 2.00%
  eco hold buffers: FAIL, 9.00% against under 8.00%
  eco sdc: FAIL, build/eco/tests/dtu_lane_func.sdc: differs from constraints/dtu_lane_func.sdc in 2 lines beside the two limits
  eco skew: FAIL, func slow, 445.7 ps over 17709 pins of the top and its lanes against 100.0 ps

The sign-off run of the ECO lane
--------------------------------

``signoff run signoff/dtu_lane_eco.toml`` on the ECO lane passes slack (with
the 10 ps hold uncertainty), routing, LVS, equivalence of the final netlist
with the synthesized one, frozen, IR drop, the bench and the gate-level
runs, and fails electrical::

  FAIL  electrical   7 of 13 items passed, 852 s
          fail slew/func/SS: 36 pins over; worst place8731/A 0.1588 ns (at most 0.11), _64507_/A 0.1529 ns (at most 0.11)
          fail slew/func/TT: 7 pins over; worst place8731/A 0.121 ns (at most 0.11), _64507_/A 0.1134 ns (at most 0.11)
          fail slew/func/FF: 5 pins over; worst _56904_/B1 0.1158 ns (at most 0.11), _56929_/B1 0.1155 ns (at most 0.11)

The repair judged new nets on estimates and the full route gave some nets
longer wires than before, so 36 pins are over at SS, two of them worse
than the base's worst. A probe on the ECO's final database with its
extraction swapped 8 of their drivers to SLVT and left 25 pins over; the
other 8 drivers are already SLVT and need buffers, that is, one more
repair round with its route. That round is not run: the only route that
has served the lane after an ECO is the full one, 10,897 s. The miss stays
in ``signoff/pending`` as ``dtu_lane_eco:electrical``. With that row, a
second run of the same configuration with ``--record`` (its figures in
``runs/signoff.csv``) ended::

  SIGNOFF OPEN dtu_lane_eco (not signed off): 28 passed; open: electrical; not applicable: antenna, rebuilt, levels, faults, record

A second round on the first one's routes
----------------------------------------

Commit 6dea9cf's ``make eco-lane`` runs the routed ECO stage twice on the
lane: the first round as above (its database kept as ``eco_round1.odb``),
then an extraction of its routes, then a second round on them with the
transition repair aimed 20% under the limit, since the first round's full
route gave some nets up to 60% more transition than their estimates. The
first round's files were kept, not run again: its script differs from
commit 87222f0's only in the names of the stage it reads and saves and of
its reports. At four threads beside the top's detailed route::

  eco: round 2 sets eco_slew_margin to 20
  eco before repair: slow setup -2.3 ps tns -0.010 ns, hold 35.2 ps tns 0.000 ns
  eco before repair: fast setup 332.7 ps tns 0.000 ns, hold 3.7 ps tns 0.000 ns
  eco: slew swap round 1, 5625 pins over 88.0 ps, 823 drivers, 423 swapped to SLVT
  eco: slew swap round 2, 2678 pins over 88.0 ps, 450 drivers, 3 swapped to SLVT
  [INFO RSZ-0038] Inserted 727 buffers in 434 nets.
  [INFO RSZ-0032] Inserted 33 hold buffers.
  eco: 760 cells added, 33 resized, 0 removed, 426 swapped to SLVT for transition
  eco: full route, 51717 signal and clock nets lose their wires

The router went from 18,516 violations to 0 in seven rounds (the stage
9,776 s, peak 19.6 GB); the trim stage swapped 85 cells of setup paths
(setup -14.1 to +5.2 ps at SS on its extraction, hold +5.5 ps at FF with
the 10 ps uncertainty).

=================================  ================  ================  ================
figure, lane                       base              ECO, one round    ECO, two rounds
=================================  ================  ================  ================
pins over 110 ps, SS (sign-off)    666               36                26
pins over 110 ps, TT / FF          129 / 174         7 / 5             1 / 0
worst data transition, SS          148.5 ps          158.8 ps          163.2 ps
setup, SS / hold, FF (sign-off)    +8.8 / +7.8 ps    pass              +5.2 / +5.5 ps
cells added (moved check)          --                501               1,261
cells resized (moved check)        --                322               771
cells moved                        --                4 (0.01%)         18 (0.04%),
                                                                       at most 0.76 um
hold buffers, share of cell area   3.16%             3.15%             3.16%
=================================  ================  ================  ================

The second round repaired every pin that the first round's routes left
over the limit, yet 26 others are over after its own full route: the worst
two, ``place8786/A`` (163.2 ps) and ``_64400_/A`` (159.7 ps), were not among
the first round's worst. A route of every net after each repair gives
untouched nets new wires, so aiming further under the limit moves the
misses rather than removing them; the cure is a route of the changed nets
alone, which the lane's router has refused so far (DRT-1231 at untouched
scan pins). The checks of the two-round revision::

  moved cells: 51094 cells in build/dtu_lane/final.odb, 1261 added, 771 resized, 18 moved (0.04%), 0 removed, largest move 0.756 um
  moved cells: PASS, 0.04% against 2.00%, no cell removed and no macro moved
  eco hold buffers: ECO 2850 cells (49 added), 207.9 um2 of 6576.0 um2 (3.16%) in build/eco/dtu_lane/final.odb
  eco hold buffers: PASS, 3.16% against under 8.00%

and its sign-off run (``make eco-signoff-lane``)::

  OPEN  electrical   9 of 13 items passed, 438 s
          fail slew/func/SS: 26 pins over; worst place8786/A 0.1632 ns (at most 0.11), _64400_/A 0.1597 ns (at most 0.11)
          fail slew/func/TT: 1 pins over; worst place8786/A 0.1121 ns (at most 0.11)
  PASS  slack        36 of 36 items passed, 439 s
  figures: ... setup_slack_ns=0.005159 hold_slack_ns=0.005515

Every other check passed except record, whose figures had moved from the
first round's; the run with ``--record`` is below.

With the pending row brought up to these figures, the run with ``--record``
(its figures in ``runs/signoff.csv``) ended::

  SIGNOFF OPEN dtu_lane_eco (not signed off): 28 passed; open: electrical; not applicable: antenna, rebuilt, levels, faults, record

A probe of a third round that routes only the changed nets
-----------------------------------------------------------

A copy of the stage with ``eco_full_route 0`` and the 20% margin ran on the
two-round lane's final database and extraction, in a folder of its own at
four threads: 66 drivers swapped, 121 cells added, 1,525 nets changed or
beside a changed cell, 1,404 of them without wires. The router came from
5,457 violations to 1,069 in two rounds (about 40 minutes each) and then
stopped on DRT-1231 at ``u_slab.g_ray\[6\].held\[104\]$_DFF_P_/SI``, a scan
pin of an untouched register. The stage's retry, which routes such a
pin's net again, failed on it: it looked the instance up with the
brackets unescaped, and this lane's database keeps them escaped. Commit
b9b019d looks the name up as printed first, then unescaped, and
stops with the name when neither is found; that retry has not been run
since. The probe's transition figures do not exist.

A third round that routes only the changed nets, with the retry
---------------------------------------------------------------

The stage was then run as a third round of ``make eco-lane`` (a draft of
the make rules: the second round's database under its own name, its
extraction, then the stage with ``eco_full_route 0`` and the 20% margin),
at four threads. The round started from setup -14.1 ps SS and hold +5.5 ps
FF on the second round's routes (10 ps hold uncertainty), swapped 67
drivers, added 121 cells (87 slew buffers in 69 nets, 34 hold buffers),
resized 27, and took the wires off 1,647 of the 1,768 nets that changed or
lie beside a changed cell:

=======  ===========  ===========  ================================================
attempt  round 1      round 2      round 3
=======  ===========  ===========  ================================================
1        5,936 (31')  1,203 (29')  DRT-1231 at ``u_slab.g_ray\[6\].held\[104\]$_DFF_P_/SI``
2        7,143 (34')  2,405 (32')  DRT-1231 at ``u_schedule.slot_live\[13\]$_SDFFCE_PN0P_/SE``
=======  ===========  ===========  ================================================

The retry of commit b9b019d found the printed instance and routed its net
(``net11933``) again, and the second attempt passed that pin; it stopped
at the start of its own third router round on the enable pin of another
register that the ECO had not touched (``net1187``). Each attempt starts
the router's rounds again and costs about 1.5 hours at four threads, and
each stops at the same round on a new pin of an untouched register, so
the retry of one net at a time does not reach a routed lane within a
session. The run was stopped in its third attempt, and the make rules and
the lane's ECO folder were taken back to the two rounds above, whose
sign-off figures stand. What keeps those pins without an access point in
the third round, and not in the first two, was not found.

Clock routes
------------

Until commit 40259ba the full route took the wires off every signal and
clock net, so each round routed the frozen clock tree again (51,434 signal
and clock nets in the lane's first round, 51,717 in its second), and no
check compared the result with the base. The stage now takes signal nets
only, and two ECO checks measure the clock: ``eco-check-clock-routes-LEVEL``
compares every clock net's pins and wire segments in the base's and the
ECO's final DEF (``scripts/check_eco_clock_routes.py``), and
``build/eco/dtu_lane/clock_check.txt`` judges the ECO lane's clock arrivals
against the base lane's at SS and FF (``scripts/check_eco_lane_clock.tcl``)
before the top's ECO starts.

Kept wires are not enough. A probe on the routed ``gcd`` example of the
flow's ASAP7 platform (6 clock nets, 430 signal nets, two threads) did what
the stage does: it took the wires off every signal net, ran the incremental
global route and routed in detail, then compared the clock nets with the
check above. The router routed one of the six clock nets again
(``clknet_0_clk``, 66 of 314 segments), with new access points at the
three clock buffer inputs that it feeds:

==========================================  ================================
probe                                       clock nets
==========================================  ================================
clock wires kept                            1 routed again
clock wires kept, ``-no_pin_access``        1 routed again (the same net)
clock wires kept, nets do-not-touch         1 routed again
clock nets marked special                   router stops, DRT-0218 (guide
                                            not connected)
marked special, guides cleared              the router crashes
clock wires FIXED through a DEF round trip  router stops, DRT-0626 (guide
                                            loading failed)
==========================================  ================================

The detailed router rips up and reroutes nets that are already routed when
it repairs around them, and it has no option that leaves named nets alone.

On the probe's base DEF, the failing input of ``make eco-check-failures``
(``tests/cases/eco_clock_route_moved.py``, the first routed clock net's first
point moved by one track) fails the clock-route check as it must::

  eco clock routes: FAIL, 1 clock nets routed differently (2 segments), for example clk

On the lane built on commit 78dbd7b, ``make eco-check-failures`` saw every
ECO check fail on its bad input, the two new ones with::

  eco clock routes: FAIL, 1 clock nets routed differently (2 segments), for example _40186_
  eco lane clock: FAIL, slow, mean insertion delay moved -20.0 ps against 5.0 ps; 4427 pins moved more than 10.0 ps

and the lane clock check passes the base lane against its own arrivals
(4,427 pins, insertion delay 362.8 to 425.8 ps at SS, skew 63.0 ps). The
clock-route check finds 1,045 clock nets and 44,583 wire segments in the
lane's final DEF, the port net ``clk`` to the root gate included.
The lane's ECO has not been run on these scripts, so its clock figures are
not yet measured; on the probe's evidence the clock-route check is
expected to find rerouted clock nets.

Clock nets routed without guides or rules
-----------------------------------------

The rerouted net of the probe, ``clknet_0_clk``, has the tree's non-default
rule ``CTS_NDR_0``, whose widths are the layers' default widths and whose
spacing is twice the default. In the base DEF its vias at the clock buffer
inputs are marked TAPER (the default rule at the pin). The router's copy of
the kept wire loses those marks (in every probe the ECO's DEF writes them
without), so that the rule's spacing is broken against the buffers' own M1
shapes, and the router routes the net again to repair it. The same probe
(four threads) was run three more ways:

==================================================  ========================  ======================
probe                                               clock nets                router's violations
                                                                              at the end
==================================================  ========================  ======================
clock pins disconnected for the route, connected    every wire kept           145, all of clock
after                                                                         nets against their
                                                                              own unconnected pins
clock nets' guides cleared                          every wire kept           5, ``clknet_0_clk``
                                                                              against the buffers'
                                                                              M1 under its rule
guides cleared, non-default rules lifted for the    every wire kept           0
route and set again after it
==================================================  ========================  ======================

The ECO stage (``flow/lib/eco.tcl``) now does the last: before the
detailed route every routed clock net loses its guides and its
non-default rule, and the rule goes back after the route. The stage stops
if a rule's width on any layer differs from the layer's default width,
where lifting it would change a wire's shape; on ASAP7 only the spacing
differs, so new signal wires may come as close to a clock wire as the
default rule allows, where the base's router kept twice that.

With the rule set again, the DEF writer marks every segment of the
rebuilt wire TAPER, so the check now compares shapes, not marks: a wire
segment is compared with its width (the layer's default from the
technology LEF under TAPER, else the rule's width), and a via or patch at
one point without regard to TAPER, since its shape is the via's under
either rule. On the probe the check now passes the last three rows and
still fails the first probe (``1 clock nets routed differently
(66 segments), for example clknet_0_clk``). A second failing input,
``tests/cases/eco_clock_route_wider.py``, doubles the first rule's M4
width in a copy of the lane's final DEF, so that no point moves but wires
widen; on the lane built on commit 78dbd7b::

  eco clock routes: FAIL, 17 clock nets routed differently (52 segments), for example clknet_0_g_ray_bank\[0\].u_bank.clk

The lane's ECO on the current RTL
---------------------------------

``make ECO_THREADS=8 eco-lane`` ran on the lane built on commit 78dbd7b's
scripts (the current RTL) with commit 0b228d0's ECO stage, in two rounds as
before:

=====================================  ==================  ==================
                                       round 1             round 2
=====================================  ==================  ==================
drivers swapped to SLVT for slew       234 (2,660 pins     421 in all
                                       over 99 ps)         (88 ps margin)
cells added, resized                   469, 11             710, 32
nets changed or beside a change        771                 1,207
signal nets routed again               50,224              50,496
clock nets: wires kept, rules lifted   1,045, 282          1,045, 282
router's violations by round           19,309 to 0 in 8    19,598 to 0 in 15
detailed route                         1 h 00 min          1 h 06 min
stage                                  4,078 s             4,486 s
=====================================  ==================  ==================

The trim stage then swapped 54 cells, and the final stage read setup
+5.6 ps at SS and hold +3.4 ps at FF (the flow's extraction, with the ECO's
10 ps of hold uncertainty).

The ECO's checks::

  eco clock routes: FAIL, 14 clock nets routed differently (278 segments), for example clknet_0__40203_
  eco lane clock: slow, mean insertion delay +2.7 ps, skew +2.3 ps, largest pin shift +15.1 ps at u_tag_pipe.g_stage[7].held[32]$_DFF_P_/CLK
  eco lane clock: FAIL, slow, 143 pins moved more than 10.0 ps
  moved cells: PASS, 0.02% against 2.00%, no cell removed and no macro moved
  eco hold buffers: PASS, 3.35% against under 8.00%

So the clock nets keep their wires through the first round but not the
second. After the first round one clock net of 1,045 differed from the
base: the router had added a 36 x 24 nm M4 patch at the end of one wire of
``clknet_0__40203_``, every other segment unchanged. After the second,
eleven nets of ``u_slab``'s ray stage clocks (``g_ray[3]`` to ``g_ray[6]``,
x 100 to 108 um, y 82 to 86 um) had been routed again and three more carried
an added patch. Of the 143 register clock pins more than 10 ps from their
base arrival at SS, 105 are in ``u_slab.g_ray`` and 38 in
``u_tag_pipe.g_stage``; over all 4,427 pins the median shift is +2.2 ps and
the 99th percentile +10.5 ps. The mean and skew stay within the check's
5 ps. The clock check stops at its first failing corner, so FF was not
measured. Why the second round's router took those eleven nets up again
(they have no guides) was not found. The second round placed seven new
buffers inside that box, three of them BUFx12f at (103.95, 84.24),
(105.62, 85.32) and (106.11, 86.13) um, beside the rerouted nets' wires,
and resized six (to SLVT, same footprint). Comparing the base's removed
segments with the new cells' outlines (both final DEF files): three of the
rerouted nets had an M2 or M3 wire over one of two new BUFx12f
(``load_slew15774``, ``load_slew15872``); the other changed nets had none
over a new cell. Keeping new cells off the kept clock wires' tracks is the
next change; see the next section. The first round's patch shows that the router also
repairs kept clock wires in place.

``make eco-check-failures`` on these builds saw all seven cases fail as
they must, the new one with
``eco clock routes: FAIL, 17 clock nets routed differently (52 segments)``.

The sign-off run (``signoff run signoff/dtu_lane_eco.toml``, six jobs)
passed every check but two: electrical is open with 20 pins over the ECO's
110 ps at SS (worst 135.3 ps at ``place9959/A``; the ECO on the previous
netlist left 26, worst 163.2 ps), and record failed on the figures recorded
for the previous ECO (wire length 302,550 against 310,540 um, cells moved
0.0236% against 0.0352%). Slack, DRC, LVS, routing, the frozen items,
equivalence, clocks and gate-level simulation passed.

The run was repeated with ``--record`` (three jobs, 2,597 s) and renewed
the ECO lane's rows of ``runs/signoff.csv``; it ended::

  SIGNOFF OPEN dtu_lane_eco (not signed off): 28 passed; open: electrical; not applicable: antenna, rebuilt, levels, faults, record

New cells kept off the clock wires
----------------------------------

The ECO stage now legalizes its new and resized cells off the clock nets'
low wires (``eco_clock_keepout`` in ``eco/LEVEL/route_eco.tcl``): before
the legalization it puts a placement blockage over every M2 segment and
every V1 and V2 via of each clock net, read from the nets' wires, and takes
them away after it. On the lane's routed database, 200 buffers inserted at
flops' D pins and legalized with these blockages (unchanged cells locked)
all came off the clock wires, with a largest move of 13.3 um; the same
test without blockages was not run.

The first round of the lane's ECO ran on the signed-off lane (commit
87f440b's scripts) with this stage, by ``make ECO_THREADS=8
build/eco/dtu_lane/eco_round1.spef``:

=====================================  ==================================
round 1                                signed-off lane
=====================================  ==================================
drivers swapped to SLVT for slew       220 (2,568 pins over 99 ps)
placement blockages                    23,100
cells added, resized                   454, 6 (largest move 20.4 um)
nets changed or beside a change        728
signal nets routed again               50,294
clock nets: wires kept, rules lifted   1,051, 282
router's violations by round           18,857 to 0 in 7
stage                                  4,223 s
=====================================  ==================================

Its database, written as DEF and compared with the base's final DEF by
``scripts/check_eco_clock_routes.py``::

  eco clock routes: FAIL, 2 clock nets routed differently (2 segments), for example clknet_0_u_slab.g_ray\[4\].stage_clk

Both differences are added M4 patches, 24 nm wide, at the end of a wire
(``clknet_0_u_slab.g_ray[4].stage_clk`` and
``clknet_4_2__leaf_u_slab.g_ray[4].stage_clk``); no segment of the base
was removed. The round on the previous lane had one such patch. Whether the
blockages keep the second round from routing clock nets again was then
found by the second round (``make ECO_THREADS=8 eco-lane``, 4,451 s): 744
cells added, 34 resized, 426 drivers swapped to SLVT, the router from its
first round to no violation. The trim stage ran and the final stage wrote
its DEF; the run was then stopped for the change below, so its views,
checks and sign-off were not run. Against the base's final DEF::

  eco clock routes: FAIL, 4 clock nets routed differently (4 segments), for example clknet_0_link_clk

The blockages thus took the count from 14 nets (278 segments) on the
previous lane to 4 nets, but do not keep every wire.

Clock nets held as special nets in the route
--------------------------------------------

The ECO's detailed route now holds each clock net as a special net: the
net's wire is taken off it, its segments and vias are written as special
wires of the net, the router (which reads a special net's shapes as fixed
and routes none of it) routes every other net, and the wire goes back on
its net afterwards (``flow/lib/eco_route.tcl``). With the clock nets
special in the session of the route, the router stopped with a crash in its
last step, where it writes the pins' access points (``setAccessPoint`` in
``updateDbAccessPoints``, on the flow's gcd example). So ``flow/lib/eco.tcl``
now finds the access points on the database as it is (``pin_access``),
saves the stage ``ROUND_grt`` and runs the route in a session of its own
with ``detailed_route -no_pin_access``. On the gcd example, routed by the
flow and given five new buffers, with every signal net's wire destroyed and
routed again from an incremental global route, the router ended with no
violation, every net was routed, and the check above passed::

  eco clock routes: PASS, 6 clock nets with the same pins and 314 identical wire segments

Clearing the clock nets' guides and lifting their rules, which the held
nets no longer need, was taken out.


The lane's ECO with the held clock nets
---------------------------------------

The lane's ECO was run again on the signed-off lane with the held route
(commit 02b0b21's scripts, ``make ECO_THREADS=8 eco-lane``, beside the top's
detailed route at 10 threads). Its first round, 4,307 s:

=====================================  ==================================
round 1                                held clock nets
=====================================  ==================================
drivers swapped to SLVT for slew       220 (2,568 pins over 99 ps)
cells added, resized                   454, 6
nets changed or beside a change        728
signal nets routed again               50,294
clock nets held as special wires       1,051 (39,356 shapes)
router's violations by round           16,537, 3,272, 2,502, 86, 18, 18, 0
antenna violations                     0
after repair (estimates for new nets)  setup -5.4 ps SS, hold +38.2 ps SS
                                       and +10.5 ps FF
=====================================  ==================================

Its database, written as DEF and compared with the base's final DEF::

  eco clock routes: PASS, 1051 clock nets with the same pins and 45182 identical wire segments

Its second round, 4,180 s: 795 cells added, 72 resized, 506 drivers swapped
to SLVT (7,465 pins over 88 ps at first), 50,368 signal nets routed again,
the router from 17,450 violations to none in seven rounds, no antenna
violation. The trim swapped 90 cells of setup paths; the final stage read
setup +6.2 ps at SS and hold +31.1 ps at SS and +3.9 ps at FF on its own
extraction (the ECO's SDC, 10 ps of hold uncertainty). The ECO's checks
(``make ECO_THREADS=8 -k eco-checks-lane``):

==========================  ====================================================
check                       result
==========================  ====================================================
ECO SDC                     pass, both levels and modes
moved cells                 pass, 23 of 50,960 (0.05%), 1,249 added, 874
                            resized, none removed, largest move 1.188 um
hold buffers                pass, 3.39% (3,015 cells, 31 added)
clock routes                pass, 1,051 clock nets with the same pins and 45,182
                            identical wire segments
lane clock arrivals, SS     fail: mean insertion delay +2.0 ps (386.4 against
                            384.4 ps), skew 50.7 against 43.5 ps (+7.2 ps, over
                            the check's 5 ps), 178 pins moved more than 10 ps,
                            largest +18.9 ps at ``u_slab.g_ray[3].held[48]``;
                            the check stops there, so FF was not measured
==========================  ====================================================

Why the arrivals moved with every clock wire kept. The extracted total
capacitance of each clock net, base against ECO (``final_slow.spef``),
rose most on the roots of the gated trees: ``clknet_0_`` of the testers'
gates, ``u_box_build.stage5_clk``, ``u_slab.stage8_clk`` and others by 2.5
to 3.9 fF on 6.7 to 11 fF (the mean over 974 clock nets is unchanged). These
are the nets under the tree's non-default rule (double spacing). Counted on
the two DEF files, same-layer signal segments lying closer than the rule's
spacing to the clock nets' 2,235 rule segments (not their TAPER pieces at
pins): none in the base, 2,005 in the ECO, all at the default spacing (M3
911, M4 910, M5 141, M2 35, M6 8). Held as special nets, the clock wires
carry no rule, so the router kept only the default spacing from them, and
the coupling to the new neighbours slowed the roots. Commit afc2160 writes
each rule segment of a held net wider by the rule's extra spacing on every
side (TAPER pieces and vias as they are), so that new wires keep the rule's
spacing from the real wire; on the gcd example the route with it ended with
no violation and kept every clock wire. The lane's ECO was started again on
it.

Sign-off of this build (``signoff run signoff/dtu_lane_eco.toml -j 8
--record``):

::

  SIGNOFF FAIL dtu_lane_eco (not signed off): 26 passed; failed: routing, drc; open: electrical

- slack passes: setup +6.2 ps SS, hold +3.9 ps FF with the ECO's 10 ps of
  hold uncertainty; frozen, equivalence, LVS, clocks, IR and gate-level
  runs pass.
- electrical: 34 pins over 110 ps at SS (6 at TT and FF), worst
  ``_56302_/B2`` at 152.1 ps.
- routing: the routed database's rule check finds 223 violations, every
  one between a clock net and a signal net: Corner_Spacing on M2 (25), M3
  (163), M4 (25) and M5 (1), and Lef58EolKeepOut on M3 (9).
- drc: the deck on 36 of the die's 176 windows finds M2.S.6 (10) and M3.S.6
  (63) corner-to-corner spacing and M4.S.2 (2), each beside a clock wire.

So the router keeps the plain spacing from a held net's special wires but
not its corner-spacing and line-end rules, which it applies between two
routed nets. The base and the ECO on the previous lane (clock nets routed,
not held) passed both. The held route therefore keeps the clock wires and
breaks these rules beside them; making the router keep them from the held
shapes, or a cleanup route of the signal nets beside them, is the next
change, not yet written. This build's ECO hand-off folder was built from
it (``make handoff-dtu_lane_eco``).

The ECO on commit afc2160's scripts (rule segments widened) was started
with ``make ECO_THREADS=8 eco-lane`` beside the top's detailed route. Its
first round held the 1,051 clock nets with 2,235 of 39,356 shapes widened;
its router went from 17,909 violations to 134 after four rounds and then
stood at 3 (7 and 6 in three rounds) through its 21st round, whereas the
rounds without widening reached none in seven. The round, the second round
and the checks had not ended when this was written.

Rule check and cleanup beside the held wires
--------------------------------------------

The router keeps the plain spacing from a held net's special wires, but not
the corner-spacing and line-end rules, which it applies between two routed
nets. The flow's gcd example reproduces the lane's markers
(``tests/held_route``): with two of every three routed signal nets retyped
as clock nets and held, and the third routed again, the router ended with
no violation, but the router's rule check (``drt::check_drc``) in a new
session found four corner-spacing markers between a held and a routed net.
The same check run in the session of the route found none: there it reads
the router's own copy of the design, not the database, and it did not see
a short written into the database after the route either. A second route
in that session likewise moved nothing that a route in a new session moved.

The held route (``flow/lib/held_route.tcl``) therefore runs each route and
each check in an OpenROAD session of its own on a saved database
(``flow/lib/held_route_step.tcl``):

#. the route with the clock nets held, rule segments widened on their long
   sides (not their ends) by the rule's extra spacing, above the lowest
   routing layer, to ``eco_held_end_iteration`` router rounds (16 for the
   lane);
#. the rule check with every wire back on its net, in windows of 40 um,
   each read 2 um wider than itself; its markers between a clock net and a
   signal net are kept;
#. while there are any, up to ``eco_held_cleanup_rounds`` (3; none in the
   lane's first round, whose routes the second round routes again): each
   signal net of a marker loses its wires, a routing blockage covers the
   marker's box and reaches twice the layer's spacing beyond it, the nets
   are routed with the clock nets held (at most 8 router rounds), the
   blockages are taken away and the check runs again.

The check over the whole lane in one call reached 38 GB and was stopped by
the kernel, which ended the first try of the lane's ECO; in twelve windows
it takes 10 GB and 3 minutes at eight threads. A bare check also reports
false markers where its own tiles meet, on multiples of 3.99 um (seven
global-routing cells) from the origin: on the signed-off base lane, which
sign-off finds free of routing violations, the windows gave 504 markers,
every one on such a line, 4 of them between clock and signal nets. Markers
on those lines are counted apart; they are routed again as well, and the
cleanup also stops once none is left off them and their count has not
fallen since the last check.

On the gcd probe, with a short across a held wire added on purpose
(``tests/cases/held_route_short.tcl``), the first check found 6 markers
(3 corner spacing on M2, 2 on M3, the short):

===========================  =============================================
cleanup                      markers left
===========================  =============================================
blockage reach 1 spacing     2 after two rounds (a line end at a pin's
                             access via moved one track and met the next
                             corner of the same via)
reach 2 spacings             1 after one round, none after two
reach 3 spacings             1 after one round, none after two
reach 2, routes to 8 rounds  none after one round
===========================  =============================================

With cleanup routes let run to 64 rounds, one of them spent 14 minutes on
a short against a blockage over a pin's access via, which the router cannot
move; the short goes with the blockage, so the cleanup's routes stop at 8
rounds and the check after each route judges. ``tests/held_route`` (CI step
``held_route``) runs this probe and requires the short to be found, no
marker to be left and all 290 held nets to keep their 4,007 wire segments;
with no cleanup round it fails with 6 markers left.

The lane's ECO with the cleanup
-------------------------------

``make ECO_THREADS=8 eco-lane`` on commit 048e2f1's scripts, on the lane
rebuilt from synthesis (``runs/lane_study.rst``, section Rebuild from
synthesis on a new machine). Its first round (2,974 s) repaired as the
round of commit 02b0b21's scripts did (220 drivers swapped to SLVT, 454
cells added, 6 resized, 50,294 signal nets routed again) and held the
1,051 clock nets with 2,119 of their 39,356 shapes widened. The router went
from 17,561 violations to none in seven rounds (17,561, 3,677, 2,669, 96,
14, 14, 0), and the check found 242 markers between clock and signal nets,
27 of them on the check's tile edges: corner spacing 135 on M3, 32 on M2,
21 on M4 and 2 on M5, line-end keep-out and spacing 51, and one metal
spacing on M4. The first round runs no cleanup, since the second round
routes every signal net again.

A probe ran the cleanup on that route alone, at six threads beside the ECO
(``held_route_cleanup`` with two rounds):

=======================  ===============================  =================
cleanup round            router's violations by round     markers after it
=======================  ===============================  =================
1 (199 nets, 242         1,158, 326, 313, 30, 18, 18, 5,   10 (1 on a tile
blockages)               5, 5                             edge), corner
                                                          spacing on M3
2                        84, 23, 14, 1, 1, 1              2, corner spacing
                                                          on M3
=======================  ===============================  =================

Each cleanup route took about 24 minutes and each check about 3, and every clock
net's wires came back unchanged (the release step stops on any wire that
the router wrote on a held net).

The second round (started on the first round's routes and their
extraction) swapped 516 drivers to SLVT, added 834 cells and resized 31,
routed 50,444 signal nets again with the clock nets held (router 17,851,
3,486, 2,729, 90, 19, 18, 18, 0 by round) and its check found 230 markers
between clock and signal nets, 14 of them on tile edges (corner spacing
130 on M3, 32 on M2, 16 on M4 and 1 on M5; line-end keep-out and spacing
50; one metal spacing on M4). Its first cleanup (192 nets, 230 blockages)
did not settle in the router as the probe's did: its counts went 1,170,
351, 1,517, 705, 1,860, 1,047, 1,020 and 757 over its eight rounds, most
of them shorts (218 on M2, 467 on M3, 141 on M4 in the fifth), metal
spacing and line-end keep-out. With the blockages gone, the check found
14 markers between clock and signal nets
(corner spacing 11 on M3, 2 on M4, 1 on M2; 2 of them on tile edges), and
a check of every marker on the same database (a one-off script with the
step's windows and tile-edge rule) found 15 off the tile edges, 12 of them
beside clock wires and 3 line-end keep-out markers between signal nets on
M5, and 510 on the tile edges (504 on the signed-off base). The second
cleanup (14 markers) routed to no router violation in six rounds (134, 14,
10, 3, 3, 0), and its check found 7 markers between clock and signal nets
(corner spacing 6 on M3, one line-end keep-out on M3; 2 on tile edges). The
third cleanup round was running when this was written (commit bf0760f);
the round's end, its sign-off, its checks and the top's ECO have not been
run.
Blockages on the signal side of a marker only, or cleanup routes that stop
after the router's first rounds, are changes to try, since each cleanup
route spent most of its 20 to 25 minutes in rounds against the blockages.

The lane's ECO on the lane rebuilt again
----------------------------------------

``make ECO_THREADS=8 eco-lane`` on commit 887ece1's scripts, on the lane
built again from synthesis on a new machine (``runs/lane_study.rst``),
whose figures and sign-off equal the signed-off build's. The first round
(2,297 s) and the second round's repair and route repeated the figures
above: 242 markers after the first round, and after the second 834 cells
added, 31 resized, 516 drivers swapped to SLVT, the router at 17,851,
3,486, 2,729, 90, 19, 18, 18 and 0, and 230 markers beside clock wires
(14 on tile edges). The second round with its three cleanup rounds took
6,733 s:

=======  ================================  ==============================
cleanup  router's violations by round      markers beside clock wires
                                           after it
=======  ================================  ==============================
1        four runs: 1,170, 351; 1,517,     14 (2 on tile edges)
         705; 1,860, 1,047 (each stopped
         by DRT-1231 at the scan pin of
         an untouched register, whose net
         was routed again); 1,020, 757,
         704, 699, 699, 697, 697
2        134, 14, 10, 3, 3, 0              7 (2 on tile edges)
3        37, 3, 1, 1, 0                    4 (corner spacing, 3 on M3
                                           and 1 on M2; none on tile
                                           edges)
=======  ================================  ==============================

Read on this build's log, the first cleanup's counts are those of four
router runs, not one; the record of the earlier build above, which gave
them as one run of eight rounds ending at 757, misread the same log.

``make ECO_THREADS=4 -k eco-checks-lane`` passed every check::

  moved cells: 50960 cells in build/dtu_lane/final.odb, 1288 added, 776 resized, 14 moved (0.03%), 0 removed, largest move 1.188 um
  eco hold buffers: PASS, 3.39% against under 8.00%
  eco clock routes: PASS, 1051 clock nets with the same pins and 45182 identical wire segments
  eco lane clock: slow, mean insertion delay -2.4 ps, skew -3.6 ps, largest pin shift -5.6 ps at g_shell_bank[2].u_bank.u_ram/wclk
  eco lane clock: PASS, slow, insertion delay within 5.0 ps of the base (mean) and 10.0 ps (each pin), skew 39.9 ps
  eco lane clock: fast, mean insertion delay -1.3 ps, skew -2.6 ps, largest pin shift -3.3 ps at g_shell_bank[2].u_bank.u_ram/wclk
  eco lane clock: PASS, fast, insertion delay within 5.0 ps of the base (mean) and 10.0 ps (each pin), skew 38.6 ps

The clock check, which failed on commit 02b0b21's build (178 pins moved
over 10 ps), passes: with the rule segments widened, new wires keep the
rule's spacing from the tree's double-spaced roots, and the arrivals come
out a little earlier than the base's.

``signoff run signoff/dtu_lane_eco.toml -j 6`` then found::

  OPEN  electrical   11 of 13 items passed
          fail slew/func/SS: 20 pins over; worst place9959/A 0.1576 ns (at most 0.11), _62943_/A 0.1571 ns (at most 0.11)
  OPEN  routing      5 of 7 items passed
          fail rules/Corner_Spacing/M2: 1 ... clknet_3_1_0_u_slab.stage8_clk and net8882 at 81.389 28.413 um
          fail rules/Corner_Spacing/M3: 3 ... _26949_ and clknet_1_0__leaf_g_ray_bank[0].u_bank.clk at 77.319 22.157 um, ...
  OPEN  drc          3 of 5 items passed
          fail rule/M2.S.6: 1 ... at (81.39, 28.41)
          fail rule/M3.S.6: 2 ... at (113.21, 88.94), (122.53, 22.78)
  figures: ... setup_slack_ns=0.005141 hold_slack_ns=0.002075 ... cells_moved_pct=0.027478

with every other check passed (slack, frozen, equivalence, LVS, gate-level
runs, clocks among them) and ``record`` failed, since its figures had
moved from the earlier build's. The routing and deck markers are the
four that the third cleanup left, at the same places. Of the transition
misses, 20 pins against 34 on commit 02b0b21's build: the repair still
judges new nets on estimates, and the full route after it gives some
untouched nets longer wires. A fourth cleanup round, and a route of the
changed nets alone, were not run.

The run was repeated with ``--record`` (eight jobs) and renewed the ECO
lane's rows of ``runs/signoff.csv``; it ended::

  SIGNOFF OPEN dtu_lane_eco (not signed off): 26 passed; open: routing, drc, electrical; not applicable: antenna, rebuilt, levels, faults, record

Content keys for the ECO's stages, and slew swaps in the ECO lane's trim
------------------------------------------------------------------------

The ECO's make rules judged their stages by file dates, so a new checkout
built both revisions again from their start. From commit 619d037 each ECO
stage has a key of its inputs' hashes (``build/eco/LEVEL/STAGE_stage.key``),
written by the closure's key macro, and runs again only when that changes.
The lane ECO's start, its two rounds and the first round's extraction,
built on commit 887ece1's scripts, whose inputs are unchanged, kept their
databases.

The 20 pins over 110 ps at SS were read on this build: they lie on five
nets of wire buffers that the ECO's repair had placed (``wire15723``,
``wire15743``, ``wire15771``, ``wire15779``, ``wire15797``; BUFx2 and BUFx3,
LVT), each driving three to five loads over about 60 um of HPWL. A probe
on the final database with sign-off's SS extraction read the same 20
pins (worst 157.6 ps) and, with the five drivers swapped to their SLVT
twins, 6 pins (worst 137.7 ps). The ECO lane's trim stage now reads
``eco/dtu_lane/trim.tcl`` in the ECO's run folder: the base lane's setup
settings, and SLVT twins for the drivers of nets over 110 ps less 5%
where the output keeps 15 ps of hold slack, as the top's trim does. It
swapped 22 cells of setup paths and 6 drivers (29 pins over 104.5 ps on
the flow's extraction, 11 after; the 3 drivers left are SLVT already);
hold at FF stayed at +2.1 ps.

``make ECO_THREADS=3 -k eco-checks-lane`` passed every check with the
figures above (moved 0.03%, hold buffers 3.39%, 45,182 identical clock
wire segments, skew 39.9 ps at SS and 38.6 ps at FF).
``signoff run signoff/dtu_lane_eco.toml -j 3`` (27 passed, ``record``
among them), then again with ``--record``, ended::

  OPEN  electrical   11 of 13 items passed
          fail slew/func/SS: 6 pins over; worst place9959/A 0.1377 ns (at most 0.11), _62943_/A 0.1371 ns (at most 0.11)
  OPEN  routing      5 of 7 items passed
          fail rules/Corner_Spacing/M2: 1 ... clknet_3_1_0_u_slab.stage8_clk and net8882 at 81.389 28.413 um
          fail rules/Corner_Spacing/M3: 3 ...
  OPEN  drc          3 of 5 items passed
  SIGNOFF OPEN dtu_lane_eco (not signed off): 26 passed; open: routing, drc, electrical; not applicable: antenna, rebuilt, levels, faults, record

Setup (+5.1 ps) and hold (+2.1 ps, with the ECO's 10 ps of uncertainty)
are as before. The 6 pins left are on two nets whose drivers are SLVT
now: ``net15789`` (``wire15797``, BUFx2) and ``net15715`` (``wire15723``,
BUFx3, 112 ps). Larger drivers change the cells' footprints, so their
wires must be routed again, with the clock nets held; that round, and a
fourth cleanup round for the 4 corner-spacing markers, were not run.
