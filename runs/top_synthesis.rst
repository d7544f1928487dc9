Top synthesis: open clock gates and cell count
==============================================

Clock gates with a constant enable
----------------------------------

The top's final netlist held four ICGx1 gates with ENA on a TIEHI cell and SE
on a TIELO cell, one for each lane's ``u_lane_clock.hold`` register (16 flops
in all). Every branch of that register's process assigns it, so it loads in
every cycle and its enable is always true. Yosys's ``clockgate`` pass made a
gate of the enable before mapping, and abc then reduced the enable to a
constant 1. OpenSTA passes no rising edge through an ICG whose ENA is held at
1, so the flow's repair left the 16 flops untimed, and the flat timing of the
top reported them without a clock arrival.

Synthesis now looks for such gates after abc and the last ``opt_clean``. Each
ICGx1 whose ENA is the constant 1 is removed, and its GCLK net is joined to its
CLK net, so that its registers take the clock directly. The log reports the
count (``synth: 4 clock gates with a constant enable removed`` at the top, 0 in
the lane).

=========================  ==========  ==========
figure                     before      after
=========================  ==========  ==========
ICGx1 in the top           114         110
gates with ENA tied to 1   4           0
top cells, synthesized     48,829      48,824
size check, logic cells    45,728      45,724
=========================  ==========  ==========

The TIEHI cell went with the gates, since nothing else used it. The lane's
synthesized netlist is byte-identical to the one it was built from, checked
with ``cmp`` after this change and again after the next one. Flat timing was
not run again, because it needs the top's final database.

Cell count
----------

Sign-off's size check counts the top's own synthesized cells, buffers and
ties aside, against the specification's limit of 45,000 (1.5 times the
planned 30,000). The unchanged scripts gave 45,728. The table splits the
logic cells of the flat netlist (after the gate fix) by the register, memory
or lane pin that each cell feeds. A cell that feeds several is shared out
between them. The 110 clock gates and 89 cells outside those cones are left
out.

==================================  ===========  =========  ========
unit                                logic cells  registers  total
==================================  ===========  =========  ========
ray transform                       21,937       2,775      24,712
shell channels (two)                5,781        1,150      6,931
dispatch links and lane pins        3,598        728        4,326
dispatcher                          2,376        1,332      3,708
candidate merge and ports           1,643        925        2,568
completion table                    1,011        427        1,438
ray and triangle ingest             721          604        1,325
other control                       457          59         516
==================================  ===========  =========  ========

The three products of the transform take 8,291 of its logic cells and 348
registers. Of the 5,417 inverters, 3,615 follow a register. The only flop
with a scan twin (DFFHQNx1) has an inverted output alone. Of these
inverters, 1,169 drive lane or memory pins (250 of them logic as well), 799
drive only registers and 88 drive ports. They can be removed only by storing
inverted values, which the sign-off equivalence would have to match register
by register, and this was not tried.

abc's delay target does not set the count. At ``-D`` 800, 900, 1000 and 1200,
and without ``-D``, the mapper ``&nf`` gave the same cover, and only
``upsize`` and ``dnsize`` changed the cells' sizes. ``&nf -v`` shows that the
area recovery already runs at the depth of the delay-optimal cover:

::

  ABC: Delay :  Delay =   28.00  Area =     6008.75  Gate = 56038  Inv =  4885
  ABC: Ela   :  Delay =   28.00  Area =     4133.31  Gate = 37588  Inv =  5367

So the count follows from the structure that abc maps. Variants of the script
were run from one netlist saved before abc, and none of them was placed
except the last. The delay is abc's estimate after sizing, at a target of
800 ps.

=============================================  ===========  =============
abc script                                     logic cells  delay (ps)    
=============================================  ===========  =============
own script (``&dch -f; &nf``)                  45,724       799
``&nf -R 10``, ``-R 25``, ``-R 50``            45,627 to    831 to 1,027
                                               45,414
``&nf -F 8``                                   45,395       797
``&nf -C 32``                                  45,362       842
``&dch`` in place of ``&dch -f``               45,492       815
``&dc2`` ahead of ``&dch -f``                  45,087       970
``opt -full`` ahead of abc                     47,053       798
``&synch2`` in place of ``&dch -f``            44,684       800
=============================================  ===========  =============

``&synch2`` is abc's newer computation of structural choices, and with it the
mapper's cover came out 1,040 gates smaller at the same depth (Gate =
36548, Delay = 28.00). It was the only variant under the limit, and its
estimate did not grow, so it was taken to placement. The script is written out by
synthesis from ``abc_commands`` in the top's setup. The lane keeps the speed
script, and its netlist is unchanged.

Results
-------

Every run is ``make build/dtu_top/place.odb`` at 3 threads in one build
folder, from synthesis through floorplan, scan and placement. Slack is at the
slow corner with 5% OCV and 33 ps of setup uncertainty, with parasitics
estimated from placement. Paths through the SRAMs use their typical-only
views, so those figures are estimates. The cell counts are from
``signoff run signoff/dtu_top.toml --only size`` on each synthesized netlist.

=======================  ===========  ===========  ========  ========  ==========  ====================
run                      logic cells  synthesized  WNS (ps)  TNS (ns)  failing     folder
                                                                       endpoints
=======================  ===========  ===========  ========  ========  ==========  ====================
unchanged scripts        45,728       48,829       -25.0     -0.453    44          build/runs/baseline
open gates removed       45,724       48,824       -21.3     -0.196    --          build/runs/open_gates
``&synch2``              44,684       47,915       -11.8     -0.045    7           build/runs/synch2
=======================  ===========  ===========  ========  ========  ==========  ====================

::

  cells pass 44684 cells (at most 45000), buffers and ties aside; 30000 planned
  Design area 78635 um^2 82% utilization.
  worst slack max -11.83
  tns max -44.99
  u_transform.p5_start[49]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_R) 1036.48 1048.32  -11.83 (VIOLATED)

The unchanged scripts gave exactly the netlist and slack of the landed build,
and their count of failing endpoints was read from that build's placed
database. The
``&synch2`` netlist placed 2,577 repair buffers against 2,995, and its worst
paths are still in the transform, from the crossings to the selection
(``p4_leave``, ``p5_start``) and at ``p6_tau_max``. The removal of five cells
alone moved TNS from -0.453 to -0.196 ns, so part of the gain in slack is the
spread between placements. The SLVT share fell from 11.4% to 10.7%.

Only one of the three attempts was needed. The routed stages, hold, the
sign-off checks other than size (equivalence with the RTL, gate-level
simulation) and flat timing were not run on the new netlist. Its function
was compared with the netlist before the change by abc's ``cec``, with every
register, clock gate and macro as a cut point, and the two were equivalent.
The same comparison failed on a copy with one XNOR2 changed to XOR2.
