Top global route
================

The top was globally routed once, on a separate build: the tree stage of the
top placed from commit d1fc7dd's netlist, with lane views written from the
lane's clock-tree database. The lanes' pins and outline are the same in the
final views. Routing used M2 to M7 with the flow's 0.25 adjustment on every
layer, and ``-allow_congestion`` so that the run ends with its overflow.

=====  =========  =========  ========  ========
layer  resource   demand     usage     overflow
=====  =========  =========  ========  ========
M2     836,699    314,184    37.6%     74
M3     1,062,705  389,503    36.7%     13,910
M4     812,984    295,431    36.3%     114
M5     846,795    216,670    25.6%     6,455
M6     608,126    160,932    26.5%     25
M7     600,698    48,756     8.1%      1,747
total  4,768,007  1,425,476  29.9%     22,325
=====  =========  =========  ========  ========

Nearly all of the overflow is vertical, in 20 um bins over the two south
lanes from their south edge to their north edge. Each overflowing gcell
there has a capacity of 0 and one net on M3 or M5, which the lane's
abstract blocks. The nets read there are pairs of repeaters that repair put
in the band and in the channel between the lane rows, so their wires cross a
south lane straight north. Over a lane only M7 is free, and the router puts
on it what fits. M7's 8% is an average over the whole die, most of which no
net needs to cross. A second run with no adjustment on M7 raised its resource by 48%
and its use to 69,230, and left the overflow at 21,970. Another 130
overflows lie along the triangle queue's east pin edge, and 13 near the ray
ports on the west edge.

The layer above the lanes
-------------------------

A test design of one lane abstract with 300 nets that must cross it showed
the cause. The global router gives the layer above a block's highest
obstruction no capacity over the block when that layer is the top routing
layer. The lane's abstract obstructs M1 to M6, and the top routes on M2 to
M7, so M7 over every lane was closed to it.

===========================  ==============  ===========  ========
routing layers of the test   M7 resource     M8 resource  overflow
===========================  ==============  ===========  ========
M2 to M7                     206,161         --           39,737
M2 to M8, M8 at no capacity  400,741         0            0
===========================  ==============  ===========  ========

With M2 to M8 and a full lane obstruction, the router still takes away about
half of M7 over the lane, and M8 keeps all of its capacity. The top's global
route therefore names M8 in its layer range with an adjustment of 1.0, so
that nothing is routed on it, and the detailed router keeps to M2 to M7
(``grt_layer_above`` in the top's settings). All 300 test nets then crossed
the lane on M7. On the top, M7's resource rose from 600,698 to 1,079,856.

A probe of five iterations for each round of overflow removal, on a
separate build of the top's tree stage from the frame-decode RTL, then left
1,510 overflows. They sat in two places in the west column: the triangle
queue's pin edge, where about 1,040 pins leave east on M4, and a cluster of
the ray ingest's cells beside the ray ports. The floorplan now keeps an
8 um strip along the queue's pin edge free of cells, and the top's global
placement is routability-driven, with the same layer settings. The same
probe then left 340 overflows, and setup after the tree went from -17.6 ps
to -31.9 ps.

Top global route on the rebuilt lane
------------------------------------

The top built by ``make`` on commit 31c8903's scripts, with the frame decode
in the dispatcher and the rebuilt lane's views, routed globally with no
overflow. The router needed 35 of its 50 rounds of overflow removal and
16 minutes.

=====  =========  =========  ========  ========
layer  resource   demand     usage     overflow
=====  =========  =========  ========  ========
M2     802,520    331,431    41.3%     0
M3     1,023,110  368,259    36.0%     0
M4     782,258    312,385    39.9%     0
M5     814,436    215,384    26.5%     0
M6     588,297    174,890    29.7%     0
M7     1,076,070  89,313     8.3%      0
M8     0          0          --        0
total  5,086,691  1,491,662  29.3%     0
=====  =========  =========  ========  ========

Its timing on these routes is far from the tree stage's, because some clock
leaf nets of the middle channel are driven from the band
(``runs/top_clock.rst``). The stage's repair was stopped in its first round.

Detailed route of a separate build
----------------------------------

To see the detailed router on the top before its timing is repaired, the
tree-stage database of the top above was taken, on a separate build, through
the global route without its repair rounds and then through the flow's
detailed route at 14 threads. Its violations fell as below. The run had
not ended when this record was written, so it gave no GDS or sign-off run.

==========  ==========
iteration   violations
==========  ==========
0th         30,712
1st         10,424
2nd         9,119
3rd         1,488
4th         555
5th         363
6th, 90%    168
==========  ==========

The router can therefore clear the top's congestion at its present density.
Because the repair rounds were left out, its timing says nothing of the
design.

Top to GDS on commit 4562be4
----------------------------

The top was built by ``make`` on commit 4562be4's scripts from its tree
stage on: the tree with its leaf buffers moved onto their loads
(``runs/top_clock.rst``), global route with no repair (``grt_repair 0`` in
the top's settings, since the repair's first round had not ended after 40
minutes), detailed route, fill, extraction at three corners and the GDS
merge, at 12 threads.

The global route again had no overflow on any layer (M2 41.2%, M3 36.1%,
M4 40.2%, M5 26.4%, M6 29.4%, M7 8.1% used) and no antenna violation. The
detailed route took 1 h 56 min with a peak of 26.6 GB and stopped at its
24th round with one violation left:

==========  ==========  ==========  ==========
round       violations  round       violations
==========  ==========  ==========  ==========
0th         36,730      7th         177
1st         10,601      8th         129
2nd         9,770       9th         92
3rd         1,616       10th        40
4th         700         11th        18
5th         441         12th, 13th  8
6th         256         14th to     1
                        24th
==========  ==========  ==========  ==========

The one left is an M4 spacing fault at the triangle queue's upper macro
(``u_tri_ingest.u_queue.u_high``), on net ``head_word[0]``, at
(35.374, 48.960) um. No net broke an antenna rule after routing. The
placed area is 79,958 um2, 83% of the free core.

The final stage's timing on the extracted wires, with the flow's own
reading of the SPEF at each corner:

======  ==========  ==========  ==========  ==========
corner  setup WNS   setup TNS   hold WNS    hold TNS
======  ==========  ==========  ==========  ==========
slow    -436.8 ps   -38.19 ns   -374.5 ps   -5.92 ns
fast    -50.1 ps    -0.08 ns    -405.5 ps   -18.59 ns
======  ==========  ==========  ==========  ==========

The misses are those of the global route, the skew that lane 2's
dispatch-data branch takes on its routed wires: its latest register, at
``disp_data[151]``, reads 1,196 ps of clock latency at the slow corner and
the earliest 404 ps. ``dtu_top_route.png`` shows M3 to M7 of the GDS.

Route time and repair on global routes
--------------------------------------

The top's build on commit c98d53b's scripts routed in 11,610 s at 12
threads. Its rounds went from 30,455 violations to 95 after the tenth
round, and to 52 after the thirteenth. The eleven rounds after that took 7
to 8 minutes each, mostly on one thread, and ended at 52. Of those, 48 are
shorts on M6 inside lanes 0 and 2 beside the middle channel (x 126 to 144
um). They are on the lanes' M6 supply pins, from the tree's net
``clknet_1_1_0_clock_tap_middle_net`` and eleven link nets, such as::

  violation type: Short
    srcs: net:VDD net:clknet_1_1_0_clock_tap_middle_net
    bbox = (142.4530, 156.4800) - (144.4910, 156.5120) on Layer M6

The middle channel there holds the north lanes' link registers and their
repeaters (about 500 cells between x 100 and 160 um), and its global route
had 359 of its 827 overflows in the 20 um square at (120, 120) um. The
count did not move in the last eleven rounds, so the top's detailed route
now stops at round 16.

The same build showed the routed misses already on its global-route
parasitics, which the tree stage's estimates did not:

==========================  ============  ============  ============
figure                      tree stage    global route  extracted
==========================  ============  ============  ============
setup, SS                   -5.3 ps       -158.4 ps     -158.7 ps
hold, SS                    +19.7 ps      -43.6 ps      -34.6 ps
hold, FF                    +8.3 ps       -37.8 ps      -38.1 ps
==========================  ============  ============  ============

The extracted setup is the trim stage's reading of its own extraction
before its swaps, and the extracted hold is the sign-off run's after them.
The top's
global-route stage therefore repairs setup and hold on these parasitics
(``grt_repair timing``), in two rounds, each followed by legalization and an
incremental route. Slew and load repair stays at placement and the tree
stage: ``repair_design`` on the global-route parasitics of this build's tree
stage, run at three threads on a copy, had not finished after 28 minutes
and was stopped. At its start it read 420 ps at ``wire19686/A`` and 277 ps
at the clock gate ``g_channel[1].u_channel.u_state_gate``, both repeaters of
long wires from placement.

Build of commit 8d9b5d6's scripts on the previous lane
------------------------------------------------------

The top's build with the timing rounds at global route (on the views of
commit 25bec7b's lane) routed in 10,509 s at 12 threads and stopped at round
16 with 73 violations (32,912 after the first round, 78 from round 14 on):
66 shorts, 5 spacing faults and 2 cut-spacing faults, nearly all on M6 at
the lanes' supply pins beside the middle channel (x 125 to 145 um), where
the previous build stalled too. Its final stage read, on its own extraction:

======  ==========  ==========
corner  setup WNS   hold WNS
======  ==========  ==========
slow    -14.1 ps    +29.6 ps
fast    +251.3 ps   +5.0 ps
======  ==========  ==========

with 2,020 pins over the 150 ps slew limit. The timing rounds at global
route had thus taken the routed setup from -158.7 to -14.1 ps and hold from
-34.6 and -38.1 ps to +29.6 and +5.0 ps (flow's figures). The database was
kept as a test bed and the top was rebuilt on the signed-off lane.

Where the slew misses are
-------------------------

A probe on that final database with its SS extraction listed the 2,020
pins and their nets. 111 are inputs of ``wire*`` repeaters that placement's
repair set on either side of a south lane, on nets of 110 to 120 um from the
band (y 27 um) to the middle channel (y 135 um). The router took them round
the lane instead of over it: net ``net20182`` (``wire20205`` to
``wire20204``, 110 um apart) runs down to y 1 um in the band, 45 um east to
the channel between the lane columns (x 228 um), 90 um up that channel on
M3 and 45 um west along the middle channel on M2, about 250 um on the two
most resistive routing layers. Its end reads 476 ps. The global route's
final report had M7 at 7.4% use over the whole top, so the layer over the
lanes was not full. The rest of the misses are spread: 311 nets are driven
by an RVT scan flop's QN, and 896 of the pins are gate inputs, most of them
between 150 and 200 ps.

The same misses are on the global route's parasitics before any repair:
on a copy of that build's tree stage, the global route read 1,483 pins over
150 ps, the worst at ``wire23753/A`` with 364 ps. Resistance-aware layer
assignment (``global_route -resistance_aware``) on a second copy read 1,491
pins, setup -106.8 ps against -113.6 ps and hold -54.4 ps against -72.3 ps
at SS; it does not move the detoured nets, and it is not in the flow.

The trim stage of the top now also gives the driver of each net over the
limit less 3% its SLVT twin (same footprint and pins, so no wire moves),
where the driver's output keeps 15 ps of hold slack. On that build's routed
database, in a session of its own, it swapped 429 drivers besides 360 cells
of setup paths and left 1,574 pins over 150 ps (from 2,020), with setup
-14.1 ps and hold +29.6 and +5.0 ps unchanged. The swaps cannot reach the
detoured nets, whose wire alone exceeds the limit. Within the trim session
itself the timing after the swaps read -1,491 ps, a figure of that session
only: the fresh session on the same database and extraction read -14.1 ps,
so the flow judges swaps in a new session.

Build on the signed-off lane
----------------------------

The top was built again from its floorplan on the lane that gives SIGNOFF
PASS (commit 8d9b5d6's scripts with commit 87222f0's trim stage; placement
501 s, tree 662 s at 12 threads). Its global-route stage read:

==========================  ==========  ==========  ==========
round                       setup, SS   hold, SS    hold, FF
==========================  ==========  ==========  ==========
before repair               -158.0 ps   -85.8 ps    -53.8 ps
after timing round 1        -128.9 ps   -24.0 ps    -47.7 ps
after timing round 2        -274.4 ps   +10.2 ps    -23.1 ps
==========================  ==========  ==========  ==========

The second round's hold repair, legalization and incremental route left
setup at -274.4 ps on the transform's ``p2_offset`` paths, through repair
buffers of placement that now drive 28 to 34 fF (``place15575``, a BUFx2 with
16 loads, 170 ps of slew and 210 ps in the gate after it), since each round
ends with a legalization and a route that no repair follows. The stage's
two rounds are therefore not enough on this lane's views. A copy of its
tree stage routed globally with up to four rounds that stop once setup and
hold both meet had not finished its first round when the session that ran
it ended, and was not run again: the stage was changed instead (below).

Its detailed route came from 37,434 violations after the first round
(30 min) to 145 after the fifteenth (about 3.3 hours at 12 threads, peak
29.2 GB, beside the lane's ECO route) when the session that ran it ended, so
none of its routed figures exist. With setup at -274.4 ps before it, it was
not a build to sign off. Its first round's violations lie mostly on M2 to M4
(M2: 6,957 end-of-line keep-out, 3,708 shorts, 2,841 rechecks; M3: 2,688,
1,551 and 2,459), the marks of crowded pin access rather than of global
overflow (M2 at 37.7% of its global-route capacity).

Global-route rounds with unchanged cells held
---------------------------------------------

Where the -274.4 ps came from. The positions of every cell in the tree
stage's database and in the global-route stage's database of that build
were compared (a dump of name, place and master from each). Of 71,644 cells,
6,989 had moved and 329 had moved more than 10 um; 322 of those 329 lie in
the west strip within 15 um of the core's west edge, where the input ports
are, and 316 of them are input and hold buffers. The strip holds 2,749 of the
tree stage's 6,951 hold buffers, and the two rounds added 962 of their 2,685
cells there. The transform's logic shares the strip: ``place15575`` (a BUFx2
with 16 loads on the ``p2_offset`` path) moved 21 um, from y = 100.4 to
121.2 um, away from its loads, and the path went from +2.3 ps after the
round's repair to -274.4 ps after the legalization.

Why the strip is full. Every input port's minimum delay is 0 ps at the
register nearest the clock's mean arrival at every corner, which sign-off's
own SDC helper picks. A timing query on that build's database (placement
parasitics) gave:

=====================================  ==========  ==========
clock arrival                          SS          FF
=====================================  ==========  ==========
mean over the registers                565.1 ps    361.7 ps
reference register (``u_table``)       505.2 ps    314.8 ps
``u_tri_ingest.record[271]``           640.7 ps    409.9 ps
=====================================  ==========  ==========

No register lies near the mean at both corners: the reference, 60 ps early
at SS and 47 ps at FF, is the nearest, behind a raise buffer and two gates
on the band's tap. The ingest register lies behind the column's tap, which
the trunk reaches through three repeaters along the band (x = 196 to 88 um,
y = 15 um) and a last leg of about 136 um to the tap at (38.0, 100.7) um
(67 ps at SS), then two gates and three buffer levels: 135 ps after the
reference at SS and 95 ps at FF. Each input bit therefore needs about 100 ps of hold
delay at FF, five or so buffers, next to its port. The fix at its cause
belongs to the clock tree and is not built yet: the port registers on a tap
near the ports, left out of the raise step, so that they arrive with the
reference; their paths onward, into the queue and the ray buffer, then lose
those 60 ps of setup, which the query did not measure.

What the stage does now. Each global-route timing round locks the cells that
it left unchanged while its new and resized cells are legalised, as the
routed ECO stage already does, and the rounds go on (up to three at the top)
until setup and hold meet at both corners.

The stage on commit 6dea9cf's scripts, from the same tree-stage database
(the tree stage ran again and wrote a database identical to the earlier one
byte for byte), at 12 threads:

=====  ===========  ============  ==========  ==========  ==========  =============
round  repair's     setup SS      hold SS     hold FF     cells       displacement,
       own WNS      after legal.                          legalised   total / max
=====  ===========  ============  ==========  ==========  ==========  =============
1      +3.4 ps      -86.6 ps      -34.0 ps    -25.0 ps    7,068       1,906 / 30.7 um
2      -6.7 ps      -135.9 ps     +11.6 ps    +5.7 ps     5,407       521 / 27.9 um
3      -30.3 ps     -124.5 ps     +11.6 ps    +10.0 ps    5,340       428 / 26.4 um
=====  ===========  ============  ==========  ==========  ==========  =============

("cells legalised" counts new cells and cells of another master, threshold
swaps included, which keep their place.) Holding the unchanged cells cut the
first round's displacement from 5,636 to 1,906 um, and hold now meets at both
corners. Setup does not: the new buffers themselves now find room only up to
31 um from where the repair put them, which opens the paths again, and by the
third round the repair itself stops at -30.3 ps. The stage ends at -124.5 ps
(TNS -4.31 ns) on the transform's ``p4_leave`` and ``p2_offset`` registers:
the worst path starts at a scan flop of the smallest drive (SDFHx1, RVT) driving
10.7 fF at 141.7 ps of slew, runs through 30 gates, and its capture clock
comes 44 ps before its launch clock (611 against 567 ps). Global routing
left 1,190 overflows after its ten rounds (M2 365, M4 248, M6 552).

So the legalisation is a symptom; the cause is the west strip's fill of
input hold buffers, which the stage cannot change. The next change belongs
to the tree: clock the ingest registers at the reference's arrival, which
takes about 100 ps of hold delay off each input bit, and with it most of
the strip's 2,749 hold buffers. The detailed route was started on this
stage all the same, to measure the routed build on the signed-off lane and
its routing time.

The routed build on the signed-off lane
---------------------------------------

The detailed route on that stage (commit 6dea9cf's scripts, 12 threads)
took 11,421 s (peak 28.3 GB, beside the lane's ECO route) and came from
32,316 violations after its first round to 49 after its sixteenth:
32,316, 8,581, 7,768, 1,222, 668, 434, 342, 290, 237, 159, 135, 76, 63, 63,
51, 49. The 49 left are 46 shorts and 3 spacing faults, 46 of them on M6,
23 of the shorts against VDD or VSS: the lanes' supply pins beside the
middle channel, as on the earlier build.

On the flow's extraction of the routes, setup was -127.6 ps at SS (TNS
-4.65 ns) and hold +26.3 ps at SS and +0.3 ps at FF. The trim stage's setup
swaps then took hold at FF to -5.2 ps and the stage stopped on its floor of
6 ps, as it is written to. Commit ecb3e40 keeps the threshold of every cell
of a setup path whose output has less than 15 ps of hold slack (18 cells);
the stage then swapped 769 cells of setup paths and 377 drivers of nets
over 145.5 ps (its figures within the session after the swaps, -855.1 and
-1,433.3 ps, are again those of that session only). The final stage, in a
session of its own, read:

===========================  ==========  ==========
figure (flow, extracted)     SS          FF
===========================  ==========  ==========
setup                        -118.1 ps   +272.7 ps
setup TNS                    -2.34 ns    0
hold                         +20.6 ps    +0.3 ps
worst data transition        322.5 ps    --
===========================  ==========  ==========

The worst setup paths are the transform's ``p2_offset`` registers, as at
global route. This build is not one to sign off: setup misses by 118 ps,
hold at FF has no room for flat timing's 4 to 6 ps, and 49 routing
violations are left.

Its partial sign-off run (``signoff run signoff/dtu_top.toml --only
slack,electrical,clocks,routing``, not recorded) ended::

  OPEN  electrical   7 of 13 items passed, 275 s
          fail slew/func/SS: 1491 pins over; worst wire19748/A 0.3225 ns (at most 0.15), wire19804/A 0.3013 ns (at most 0.15)
          fail slew/func/TT: 406 pins over; worst wire19748/A 0.3104 ns (at most 0.15), wire20039/A 0.2832 ns (at most 0.15)
          fail slew/func/FF: 341 pins over; worst wire19748/A 0.3047 ns (at most 0.15), wire20039/A 0.279 ns (at most 0.15)
  OPEN  slack        35 of 36 items passed, 275 s
          fail setup/func/SS: -0.11807 ns (at least 0), u_transform.p1_frame_amount[0][6]$_DFF_P_/QN to u_transform.p2_offset[0][80]$_DFF_P_/D; 34 of 17379 endpoints miss, by 2.341 ns in all
  OPEN  routing      4 of 8 items passed, 623 s
          fail rules/Metal_Spacing/M3: 2 ...: inst:u_lane0 and net23045 at 128.133 131.856 um, inst:u_lane0 and net23045 at 135.405 131.856 um
          fail rules/Metal_Spacing/M4: 1 ...: head_word[0] and inst:u_tri_ingest.u_queue.u_high at 35.392 48.984 um
          fail rules/Short/M6: 78 ...: VDD and _01010_ at 132.848 145.680 um, VDD and _01010_ at 132.853 145.680 um, VDD and _01762_ at 131.728 145.616 um and 75 more
          fail shorts: 19 shorts: VSS to net13638 on M6 at 126.224 150.544 um, VSS to net23045 on V6 at 126.416 123.216 um, ...
  OPEN  clocks       8 of 10 items passed, 731 s
          fail slew/func/TT: 71.318 ps (at most 60), g_link[0].u_link.disp_valid$_SDFF_PN0_/CLK; 4 of 8000 pins over
  figures: wire_length_um=7.6931e+05 period_ns=1.111 setup_slack_ns=-0.11807 hold_slack_ns=0.000251

Hold passes at every corner, by 0.25 ps at the worst. The picture
``runs/dtu_top_route.png`` is this build's GDS, M3 to M7.

Where the M6 shorts lie. The routed DEF of this build shows the signal nets
of the 78 M6 shorts running on M6 and M7 inside the lanes' outlines beside
the middle channel: ``_01010_`` has M6 pieces at y = 141.5 to 145.7 um,
and lane 2 starts at y = 142.56 um, so its piece at 145.68 um lies on the
lane's lowest VDD pin (2.913 to 3.201 um up the lane). The lanes' abstract
obstructs M1 to M6 over the whole lane, so these are wires that the
detailed router left in an obstruction when the channel (10.37 um between
the lane rows) ran out of room: global routing had left 552 overflows on
M6, most of them there. The cause is the channel's load, not the abstract.

A routed ECO stage on the top that routes only the changed nets
---------------------------------------------------------------

The top's routed ECO stage is off. To act on the 1,491 slew pins and the
setup miss on the routed database, it was run once on this build with
repair on (SLVT swaps 15% under the limit, ``repair_design``, setup and
hold repair, new and resized cells legalised with every other cell locked)
and only the changed nets and their neighbours' routed again
(``eco_full_route 0``), at 8 threads:

* before: setup -127.6 ps SS (TNS -4.65 ns), hold +26.3 ps SS and +0.3 ps
  FF on the flow's extraction of the route;
* SLVT swaps: 3,755 pins over 127.5 ps, 1,263 drivers, 751 swapped (one
  more in a second round, none in a third); 2,875 pins stayed over;
* ``repair_design``: 955 slew violations, 997 buffers in 932 nets, 64
  cells resized; setup repair from -127.6 to -43.4 ps on its estimates
  (126 resized, 88 pin swaps, 4 clones), then 3 hold buffers;
* 1,004 cells added, 168 resized; 9,530 nets changed or beside a changed
  cell, 8,526 of them without wires;
* detailed route: 44,983 violations after the first round (42 minutes),
  5,594, 3,700, 817, 427, 291, 253, 193, ... and 62 after the sixteenth;
  the stage took 13,087 s, peak 30.1 GB.

The trim stage that followed read, on a fresh extraction::

  trim before: slow setup -2678.2 ps tns -237.243 ns, hold 24.1 ps tns 0.000 ns
  trim before: fast setup -1653.6 ps tns -85.438 ns, hold -11.8 ps tns -0.014 ns

The worst path runs from ``disp_data[200]`` (a link register in the middle
channel) through ``_77409_``, an INVx1 loaded with 104.5 fF at 2,879 ps of
slew, to lane 2's ``disp_data[52]``. Its net, ``disp_data\[200\]``, joins
two cells 38 um apart and was routed as 520.8 um (M2 248.0, M3 210.7 um)
from y = 132.5 to 245.9 um, round lane 2 by the die's north edge. Over the
routed DEF, 73 nets were routed longer than 150 um and more than three
times their pins' half perimeter plus 50 um (up to 588.5 um against
63.7 um); the route before the ECO had none. So the global route of the
changed nets, made with every kept wire in place, found the middle
channel full and sent them round the lanes. An incremental ECO of this
size cannot be routed in the channels as they are loaded; the stage stays
off at the top, and the build was taken back to its routes (the stage
again without repair, then trim and final, which gave the figures above
again). The run's logs and database were not kept in the repository.

The middle channel kept out of global placement
-----------------------------------------------

On the top's global route on the current RTL (commit cab54b7's scripts),
1,408 of the 1,748 overflows left after the first repair round lay in the
10 um channel between the lane rows, on nets of the transform and the
dispatcher: global placement had put 659.5 um2 of cells there (20% of the
channel), 131.2 um2 of them named in the transform, and the tree had
given 343 transform registers a branch of their own there. The channel
carries the north lanes' link registers and the wires that drop from M7 to
their pins, and its horizontal tracks were full.

The top's floorplan now lays a hard placement blockage over the channel
(``flow/dtu_top/floorplan.tcl``, box from ``flow/dtu_top/channel.tcl``),
and the place stage's ``links.tcl`` takes it away after global placement,
before it moves the north lanes' link registers in; legalisation, the tree
and repair may use the channel again. Taps are unchanged (203 in the
channel either way). Built from synthesis on the current RTL with the tree
of the two sections of ``runs/top_clock.rst`` above (five threads):

=========================================  ===================  ===================
stage, slow corner unless marked           channel open         channel kept out
                                           (tree before)
=========================================  ===================  ===================
cells in the channel after placement       659.5 um2            296.2 um2 (18.6 of
                                                                 the transform)
placement, setup                           -22.4 ps (TNS        -45.1 ps (TNS
                                           -0.415 ns)           -2.653 ns)
tree stage, setup after repair             -26.1 ps             +8.0 ps
tree stage, hold SS and FF                 +14.6, +6.7 ps       +20.5, +5.9 ps
hold cells after the tree stage            6,824 (5.42%)        5,690 (4.56%)
global route before repair, overflows      1,522 (M2 497, M4    123 (M2 3, M3 31,
                                           348, M6 641)         M4 48, M6 20)
global route, first routing                26 to 32 minutes     5 minutes
global route before repair, setup          -148.6 ps (TNS       -137.3 ps (TNS
                                           -17.25 ns)           -14.41 ns)
global route before repair, hold SS, FF    -41.9, -28.6 ps      -35.9, -31.1 ps
=========================================  ===================  ===================

The left column is the build on the earlier tree; the tree's own gain at
the tree stage is in ``runs/top_clock.rst`` (setup +2.3 ps and 5,386 hold
cells with the channel open).

The global-route stage's repair rounds on that build (commit ebdd378's
scripts, five threads; the stage ended at 04:57 after 42 minutes):

==========================  ==================  ==================
round                       setup SS (TNS)      hold SS, FF
==========================  ==================  ==================
before repair               -137.3 (-14.41 ns)  -35.9, -31.1 ps
1 (6,501 cells legalised)   -69.7 (-0.54 ns)    +6.8, +4.3 ps
2 (5,290)                   -31.5 (-0.82 ns)    +10.4, +10.0 ps
3 (5,212)                   +10.1 (0)           +10.4, +10.0 ps
==========================  ==================  ==================

Setup and hold met after the third round, for the first time on the top
at this stage. The stage's last incremental route leaves 124 overflows,
all in the west column (86 congestion entries in
``grt_congestion.rpt``); hold cells are 6,418 (5.11% of cell area) and the
design area 79,744 um2 (83%). The detailed route was started on it at 12
threads (05:14): its first round took 52 minutes and left 29,138
violations (32,316 on the earlier build), and the route had not ended when
these records were written.

Build of commit 39a893b's scripts on the signed-off lane
--------------------------------------------------------

The top was placed, built to its tree stage with its gates sized for their
loads (``runs/top_clock.rst``, section Clock gates sized for their loads)
and routed globally on the signed-off lane's views (five threads for
placement and the tree, 963 s and 984 s; six for global route, 3,639 s):

===========================  ==================  ==================
round                        setup SS (TNS)      hold SS, FF
===========================  ==================  ==================
tree stage, after repair     +8.6 (0)            +26.3, +7.3 ps
global route, before repair  -139.2 (-17.77 ns)  -14.4, -26.5 ps
1 (7,106 cells legalised)    -81.3 (-3.99 ns)    +20.1, +2.1 ps
2 (5,295)                    -10.2 (-0.01 ns)    +20.1, +2.1 ps
3 (5,220)                    +9.5 (0)            +20.1, +2.1 ps
===========================  ==================  ==================

Setup and hold met after the third round, hold at FF by 2.1 ps only (10.0
ps on the previous lane's build), which leaves less than the 4 to 6 ps that
flat timing has taken from a block's hold. The global route had 83
overflows before repair; the stage's last incremental route left 108
congestion entries with 206 overflows, all in the west column at the ray
and triangle ports (x 0 to 20 um, y 80 to 120 um). Hold buffers, by
``scripts/check_hold_buffers.tcl``: 3,675 (3.00%) on the tree stage's
database, 5,134 (4.14%) on the global route's. The detailed route was
started on it at 10 threads, beside the lane's ECO at 8.

Build on a new machine (commit 048e2f1's scripts)
-------------------------------------------------

The build folder was lost with its machine. On the rebuilt lane (the
signed-off lane's figures, ``runs/lane_study.rst``), the top was built
again from synthesis to its global route with the counts of the build
above, which the Makefile now pins: placement and tree at five threads
(525 s and 602 s), global route at six (3,588 s). The tree stage repeated
the build above (setup +8.6 ps SS, hold +26.3 ps SS and +7.3 ps FF after
repair), and the global route had 83 overflows before repair as before, but
its timing repair did not repeat it:

===========================  ==================  ==================
round                        setup SS (TNS)      hold SS, FF
===========================  ==================  ==================
global route, before repair  -159.5 (-14.21 ns)  -36.3, -48.8 ps
1 (7,753 cells legalised)    -66.7 (-3.92 ns)    +6.4, -11.0 ps
2 (5,338)                    -34.3 (-0.04 ns)    +32.0, +6.9 ps
3 (5,251)                    +10.1 (0)           +32.0, +10.0 ps
===========================  ==================  ==================

Setup and hold met after the third round, hold at FF by 10.0 ps (2.1 ps on
the build above). The stage's last incremental route left 126 congestion
entries with 281 overflows, all within 10 um of the west edge between
y = 94 and 107 um, at the ray and triangle ports.
Hold buffers, by ``scripts/check_hold_buffers.tcl``: 3,675 (3.00%) on the
tree stage's database, as before, and 5,822 (4.67%) on the global route's.
The detailed route was started on it at seven threads, beside the lane's
ECO at eight.

Where the west overflows come from (read from this build's global-route
database): the triangle queue's lower memory stands at the west edge from
y = 49.0 to 95.8 um, 2.16 um from it, and the triangle ports' region is the
queue's west edge (``flow/dtu_top/pins.tcl``). The pin placer put them at
its north end, by their loads above the queue: of the 583 west ports, 173
lie between y = 80 and 90 um and 105 between 90 and 100 (M4 and M6). Their
wires run north in the 2.16 um strip beside the memory and turn east at
its corner into the west column, whose cells fill 71% of the area within
10 um of the edge between y = 100 and 110 um (16% between 90 and 100). The
126 congestion entries lie exactly there. Ports beside the logic that they
feed, above the queue, rather than beside the memory, are the change that
this suggests; it has not been tried. The detailed route on this build
was stopped after its first round (30,197 violations, about an hour at
seven threads), since it could not end within the session and took memory
from the lane's ECO.

Triangle ports above the queue, and hold cells at the west ports
----------------------------------------------------------------

Two changes were judged at global route on the lane rebuilt again from
synthesis (``runs/lane_study.rst``), with commit 887ece1's scripts
otherwise and the pinned thread counts.

Triangle ports between the queue and the ray buffer (``flow/dtu_top/pins.tcl``
region ``left:queue_top-buffer_bottom``, y = 95.76 to 162.24 um), as the
section above suggested: the first global route had 30 overflows, but the
stage's repair left 644 congestion entries with 1,535 overflows, all at
x = 0 to 20 um and y = 100 to 145 um (564 of them horizontal), with setup
+7.2 ps SS and hold +25.4 ps SS and +10.0 ps FF. Cell area per 10 um
square read from that database: 74 to 96% between x = 0 and 30 um and
y = 100 and 140 um, with 2,338 hold buffers there; the ports' wires and
their registers' hold chains now met in the same squares. The change was taken
back.

What fills the west column is the input ports' hold repair. Read on the
same database at FF: ``ray_data[100]`` reaches its register at 468.6 ps
through five hold BUFx2 and its input buffer, against a capture clock at
422.7 ps; the port's reference is the registers' mean arrival (380 ps at
FF), and the ingest registers, behind two clock gates off the column's tap,
are clocked about 43 ps after it at FF but 33 ps before it at SS. Each of
the 580 west input bits so takes five or six BUFx2 (about 12 to 17 ps
each at FF); on that database 4,380 hold cells stood within 50 um of the
west edge between y = 90 and 180 um. The platform's dont-use
list bars the library's hold buffers (HB1xp67 to HB4xp67) with the other
xp cells. ``flow/dtu_top/layout.tcl`` now frees the RVT hold buffers for
the top's hold repair alone, in the tree and global-route stages, and bars
them again after it; the lane is unchanged.

With the ports back on the queue's edge and the hold buffers free (tree
646 s, global route 2,045 s at the pinned counts):

===============================  ====================  ====================
figure                           BUFx2 only (commit    hold buffers free
                                 048e2f1's build)
===============================  ====================  ====================
hold cells after the tree        3,675 (3.00%)         1,983 HB4xp67 (2.29%)
hold cells after global route    5,822 (4.67%)         2,974 (3.37%)
first global route, overflows    83                    108
after the stage's repair         126 entries, 281      34 entries, 87
                                 overflows             overflows (32 entries
                                                       at x 0 to 10 um, y 90
                                                       to 100 um; 2 at the
                                                       band's east end)
setup SS after round 3           +10.1 ps              +4.1 ps
hold SS, FF after round 3        +32.0, +10.0 ps       +18.6, -4.6 ps
===============================  ====================  ====================

Hold cells by ``scripts/check_hold_buffers.tcl`` on the stage databases.
The one hold miss at FF is a scan hop,
``u_transform.p1_origin_amount[0][0]`` QN to
``u_dispatcher.xform_ray[34]`` SI (capture clock 62 ps after launch at
FF, 945 ps of setup slack at SS), whose net also feeds ``place17429``. The
tree stage and each of the three global-route rounds ended on it with
RSZ-0064 (hold not repaired within margin) and no buffer inserted. On the
saved global-route database, a lone ``repair_timing -hold`` in a session
of its own mended it with one buffer, with the hold buffers free (+40.3 ps)
and without them (+19.8 ps). Run as the stage runs it, after a setup
repair in the same session, the hold repair again inserted nothing: the
setup repair leaves the worst setup slack at its 10 ps margin
(``u_transform.p2_offset[0][48]``, +10.3 ps at SS, whose path runs
through ``place17429`` on the same net), and the hold repair's
``-setup_margin 10`` then refuses a buffer on that net. With
``-setup_margin 0`` for the hold repair it inserted one buffer and the
hop read +40.3 ps; setup after it was not read. So this build is not yet
ready for the detailed route: the miss is open, the flow's hold repair at
the top needs a smaller setup margin or a second pass for such nets, and
the detailed route, its sign-off and the flat timing have not been run on
it.

A second hold pass without setup margin (commit 389c5c2's scripts)
------------------------------------------------------------------

The top's ``repair_timing`` wrapper (``flow/dtu_top/layout.tcl``) now runs
the hold repair a second time with ``-setup_margin 0`` wherever a hold
miss under zero is left. On the global-route database above, that pass
mended the hop with one buffer (hold +10.0 ps at FF), and setup read
+8.8 ps at SS afterwards. The tree and global-route stages were run again
on it (tree 535 s at five threads, global route 1,553 s at six):

===============================  ====================  ====================
figure                           commit 66f01e2's      commit 389c5c2's
                                 scripts               scripts
===============================  ====================  ====================
tree stage, setup SS             +8.6 ps               +8.6 ps
tree stage, hold SS, FF          +26.3, +7.3 ps        +25.9, +7.3 ps (the
                                                       second pass mended a
                                                       -4.4 ps miss)
hold cells after the tree        2.29%                 2.29%
first global route, overflows    108                   107
global route, before repair      not recorded          setup -155.9 ps SS,
                                                       hold -50.3 ps FF
round 1, setup SS / hold FF      not recorded          -60.0 / -14.0 ps
round 2                          not recorded          -8.6 / -14.0 ps
round 3                          +4.1 / -4.6 ps        +6.9 / -14.0 ps
after the stage's repair         34 entries, 87        32 entries, 87
                                 overflows             overflows (30 at x 0
                                                       to 10 um, y 90 to
                                                       100 um; 2 in the
                                                       band)
hold cells after global route    3.37%                 3.09%
===============================  ====================  ====================

Hold at SS read +18.3 ps. The one miss at FF is another scan hop:
``g_link[0].u_link.ray_state[126]`` QN to ``u_transform.p6_id[12]`` SI,
-14.0 ps, its capture clock (behind ``u_transform.u_stage6_gate``) 66 ps
after its launch (behind ``u_transform.u_output_gate``), with 382.4 ps of
setup slack at the driver. In each of the three rounds both hold passes
resized 22 cells and inserted no buffer (RSZ-0064), so the second pass,
which mends a miss that the setup margin blocks, did not act on this one.
Probes on the saved database:

* ``repair_timing -hold -hold_margin 10 -setup_margin 10`` in a session
  of its own, after no setup repair: 2 buffers, hold +10.0 ps at FF.
* Two HB2xp67 placed by a probe script in front of the SI pin alone (``make_instance``
  and ``connect_pin``, no other change): the hop +30.2 ps, hold at FF
  +8.5 ps for the design, setup unchanged (+6.9 ps at SS).

The cause inside the repair was not found. The detailed route was started
on this build as it stands, at twelve threads, to measure the routed top
on the current RTL.

The routed top on the current RTL (commit 389c5c2's scripts)
------------------------------------------------------------

The detailed route on the global-route stage above (twelve threads,
6,452 s, peak 27.2 GB) came from 25,724 violations after its first round to
1 after its ninth, and stayed at 1 to its sixteenth: 25,724, 5,715, 4,753,
340, 78, 17, 7, 7, 1, 1, 1, 1, 1, 1, 1, 1. The one left is an M4 spacing
fault between ``head_word[0]`` and the triangle queue's upper memory
(``u_tri_ingest.u_queue.u_high``) at 35.39, 48.98 um, the place of the
earlier build's M4 fault. No antenna violation. The routed ECO stage is
off for the top, as before. The trim stage read setup -28.9 ps at SS and
hold -7.2 ps at FF on the flow's extraction, swapped 239 cells of 32 setup
paths and 376 drivers of nets over 145.5 ps (1,814 pins stayed over
145.5 ps on 568 drivers that the stage leaves: SLVT already, registers,
or cells without an SLVT twin), and the final stage read
setup +7.6 ps at SS and hold +23.4 ps at SS and -7.2 ps at FF. Hold
buffers, by ``scripts/check_hold_buffers.tcl`` on the final database:
3.09%.

``signoff run signoff/dtu_top.toml --only slack,electrical,clocks,routing
-j 10`` (not recorded) ended::

  OPEN  electrical   7 of 13 items passed, 210 s
          fail slew/func/SS: 1601 pins over; worst place12362/A 0.3825 ns (at most 0.15), wire19282/A 0.3721 ns (at most 0.15)
          fail slew/func/TT: 421 pins over; worst place12362/A 0.3798 ns (at most 0.15), wire19282/A 0.3592 ns (at most 0.15)
          fail slew/func/FF: 354 pins over; worst place12362/A 0.3814 ns (at most 0.15), wire19282/A 0.3528 ns (at most 0.15)
  OPEN  slack        33 of 36 items passed, 210 s
          fail setup/func/SS: -0.000974 ns (at least 0), tri_data[276] to u_tri_ingest.record[276]$_DFFE_PP_/D; 1 of 17387 endpoints miss, by 0.000974 ns in all
          fail hold/func/FF: -0.007156 ns (at least 0), g_link[0].u_link.ray_state[126]$_DFF_P_/QN to u_transform.p6_id[12]$_DFF_P_/SI; 1 of 17386 endpoints miss, by 0.007156 ns in all
          fail hold/shift/FF: -0.007156 ns (at least 0), (the same hop)
  OPEN  clocks       8 of 10 items passed, 800 s
          fail slew/func/TT: 66.858 ps (at most 60), u_dispatcher.in_transform[0][1]$_SDFF_PN0_/CLK; 2 of 8000 pins over
  OPEN  routing      5 of 6 items passed, 854 s
          fail rules/Metal_Spacing/M4: 1 ...: head_word[0] and inst:u_tri_ingest.u_queue.u_high at 35.392 48.984 um
  figures: wire_length_um=7.1851e+05 period_ns=1.111 setup_slack_ns=-0.000974 hold_slack_ns=-0.007156

(the shift-mode slew and clock lines repeat the func ones). Against the
earlier build on the signed-off lane: setup from -118.1 ps (34 endpoints)
to -1.0 ps at one input port's path, hold at FF from +0.3 to -7.2 ps at
the one scan hop that the global-route stage left, routing from 81
violations and 19 supply shorts (the M6 shorts at the lanes' supply pins
beside the middle channel) to one M4 fault, and the transition misses
about as many (1,601 at SS against 1,491): they are the nets that the
global routes send round lanes or across the middle channel, and only the
trim stage's SLVT swaps act on them. ``runs/dtu_top_route.png`` is drawn
from this build's GDS (M3 to M7).

``make -k flat-timing`` on this top with the lane's final views (lane on
commit 887ece1's scripts):

============  =====================  ===================  ===================
corner, mode  setup                  hold                 clock arrivals
============  =====================  ===================  ===================
SS, func      -0.4 ps                +23.4 ps             553.4 to 664.3 ps,
                                                          skew 110.9 ps
SS, shift     +4,864.8 ps            +23.4 ps             as func
FF, func      +242.3 ps              -7.2 ps              346.8 to 434.5 ps,
                                                          skew 87.7 ps
FF, shift     +6,146.2 ps            -7.2 ps              as func
============  =====================  ===================  ===================

All four runs fail: setup at SS in func by 0.4 ps, hold at FF by the
scan hop's 7.2 ps, and the skew at SS over 25,712 sinks (17,708 of them in
the lanes) against 100 ps, from ``u_merge.g_buffer[2].g_entry[1]`` at the
earliest to ``g_channel[1].u_channel.step_column[1][10]`` at the latest
(200.1 ps on the earlier build). Every lane's ``clk_en`` meets: setup at
least 69.6 ps (lane 2 at SS) and hold at least 275.7 ps (lane 0 at FF).
Drc, LVS, IR drop, gate-level runs and the other sign-off items were not
run on this build.

Probes toward the open items (not in the flow)
----------------------------------------------

Slew at global route. On the saved global-route database of commit
389c5c2's scripts, the global-route parasitics put 1,577 pins over 150 ps
at SS on 491 nets (worst 410 ps): wire buffers' nets that cross the
middle channel (110 to 190 um of HPWL), and flops' and gates' nets of 25
to 50 um in the band along the south edge. ``repair_design -slew_margin
25`` on that database, in a session of its own at three threads, took
662 s, added 2,904 buffers and resized 216 cells, and left 11 pins over
(9 of them inputs of the band's clock buffers, which it does not repair),
with setup at -33.0 ps (SS) and hold at -20.4 ps (FF) before any timing
repair. Within the global-route stage it did not serve, on a build at
three threads in a folder of its own:

* run as it is, ahead of the first round's setup repair, it had repaired
  no net after more than 20 minutes: with the router's routes in the
  session, each buffer it placed sent the changed net to the global
  router again (``EstimateParasitics::ensureWireParasitic`` to
  ``GlobalRouter::updateDirtyRoutes``, read from the stopped process);
* with new nets estimated from placement (``est::set_parasitics_src
  placement``) it took 15 s on a fresh global route (1,459 violations,
  1,808 buffers; 1,738 pins over to 39 in a separate probe), but the
  session then crashed in the global router (``addDirtyNet``), once in
  the setup repair with the routes' source set back, and once in the
  legalization of the round's 8,255 cells with it left on placement.

So the slew repair needs the global-route stage's own structure changed,
or a stage of its own between global and detailed routing; neither was
done.

The hold miss. Two HB2xp67 placed in front of the hop's SI pin alone, by
``make_instance`` and ``connect_pin`` in a session of their own, took it
to +30.2 ps (above). The same step in the top's ``repair_timing``
wrapper, wherever a miss under zero is left after both passes, was run
in the global-route stage from this build's tree-stage database (six
threads, a folder of its own): after both passes left -14.0 ps it put two
buffers in front of the pin (+24.2 ps on the session's estimates), and
the session crashed in the global router (``addDirtyNet``) when the
round's 6,385 new and resized cells were legalized. Nets made outside
the resizer are not known to the global router in that session, as with
the slew repair above. The resizer's own ``insert_buffer`` stopped in a
session of its own in the detailed placer's legalization of the new
buffer (``pointOffMacro``, before any ``detailed_placement`` had run in
that session). The hop stays open; neither step is in the flow.
