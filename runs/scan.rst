Scan shift simulation
=====================

The flush in ``tests/scan`` writes the netlist of each placed database in an
OpenROAD session of its own, keeps the cells that feed a scan output, an SI,
an SE or a clock pin, and shifts a random stream through every chain at once
with ``scan_en`` at 1 in Icarus Verilog. Every functional input floats, and a
flop's D and a clock gate's ENA stay on undriven nets, so a flop or gate
whose SE is not 1 reads X and fails. Cells are the kit's models from
``$FLOW_HOME/platforms/asap7/verilog/stdcell``, every threshold flavour
simulated with the RVT model. The kit's ICGx1 model works in Icarus as it
stands. The flop is the kit's SDFHx1 behind a 20 ps delay on QN, because in
a netlist without delays a flop behind a deeper clock branch would otherwise
take its SI after the flop before it had changed.

A chain of L flops must return its input L cycles later, inverted when L is
odd, since SDFHx1 has only QN. L for each port is the length that placement
logged when it stitched the chain (``scan stitch:`` in
``build/LEVEL/place.log``), and the scan flops of each netlist must add up to
the stitched total. At the top, the lane's netlist stands in for each of the
four instances, and the bench also checks in every cycle that lane ``n``
chain ``k`` is on scan port ``4 + 8n + k``.

::

  sh tests/scan/run.sh lane
  sh tests/scan/run.sh top

Results
-------

Both levels were run on the placed databases that ``make top`` builds from
the sources of commit f628a70. Later commits change none of its inputs.

==========  ======  ==========================  ====================  ========
level       chains  length (flops)              flush                 run time
==========  ======  ==========================  ====================  ========
dtu_lane    8       550, then 551 on ports 1-7  8 of 8 pass           25 s
dtu_top     4       1618, 1619, 1619, 1619      36 of 36 pass         356 s
lanes       4 x 8   as the lane, ports 4 to 35  (in the top's 36)
==========  ======  ==========================  ====================  ========

Chain 0 of each level holds an even number of flops and does not invert,
every other chain inverts. The lane has 4,407 scan flops and the top 6,475 of
its own, 24,103 in all, and every one of them is on a chain. Each lane's
chains come out on their own top ports.

Both levels still fail, because of what the netlist writer does with nets
that the chain stitching left behind. When ``scripts/scan_stitch.tcl`` moves
a scan output port from its tie net to the chain's last flop, the old net
keeps the port's name and its driver, a buffer fed by a tie cell. The top
has the same kind of net for ports 20 to 35, where a repeater drives the net
named after the port while the port itself hangs on the output buffer.
``write_verilog`` writes each such net as the port, so in the written netlist
every lane scan output and the top's ports 0 to 3 are driven both by the
chain and by a tie-low buffer, and ports 20 to 35 by two buffers. Written
that way, all 8 lane chains and all 36 top chains failed, with about half of
their bits X:

::

  prepare: dtu_lane: net scan_out[0] has 2 drivers: _80511_, assign \scan_out[0]9122
  SCAN port 0: length 550 expected, 64 of 129 bits wrong from cycle 550, no length and polarity reproduces the input: FAIL

The flush's own netlist session now renames such a net and reports it, so
that the simulation sees the database's wiring, and the level fails on the
report:

::

  write netlist: net scan_out[0] is not on port scan_out[0], pins: _80511_/Y
  write netlist: net scan_out[20] is not on port scan_out[20], pins: wire3836/Y

There are 8 such nets in the lane and 28 in the top. Any netlist written
from these databases by ``write_verilog`` has the same short. The fix
belongs in the stitching, which should remove the tie's buffer together with
the tie cell, or give the old net a new name, and the flush will pass once it
does. The tie buffers and tie cells are also cells with no load.

The top's own chains hold 1,618 to 1,619 flops, twice the 800 or so that the
Snowfield-DTU architecture plan (Clock, reset, scan and power) expects,
because the top has 6,475 flops for its 4 chains. A shift takes 1,619
cycles, 16.2 us at 100 MHz.

Failing inputs
--------------

Each of these was run once and failed as it should:

===============================================  =========================================================
input                                            result
===============================================  =========================================================
lane netlist with SI of ``cand_data[19]`` moved  port 4: 128 of 128 bits wrong, no length reproduces the
from ``_04018_`` to ``_01008_``                  input; 7 of 8 ports pass; ``scan: lane FAIL``
``LANE_NETLIST=/tmp/none.v``                     ``scan: no netlist /tmp/none.v``, exit 1
``iverilog`` missing from ``PATH``               ``scan: FAIL, no iverilog``, exit 1
``FLOW_HOME`` without the kit                    ``scan: FAIL, no cell models at ...``, exit 1
===============================================  =========================================================

Not checked
-----------

The flush has no delays, so it says nothing of hold in shift, which is left
to timing in the ``shift`` mode, and it does not check capture. The lane flush runs in CI, on
the lane that CI places. The top's takes about six minutes in Icarus, with
most of the time in the kit's flop model, and CI does not place the top, so
it runs outside CI.
