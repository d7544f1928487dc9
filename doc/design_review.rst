Snowfield-DTU design review
===========================

The plan was reviewed before design work against the requirements alone. Each
finding below was shown with a failing case, and the plan was changed as the
fix column says. A second reading of the plan gave the cases D1 to D5. The
last column names the test or run that covers each case.

.. list-table::
   :header-rows: 1
   :widths: 5 8 29 29 29

   * - case
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - serious
     - The dispatcher's clk_en is 0 in reset, so the lane's synchronous reset never passes the root gate and stat_* stays unknown.
     - The top's clk_en flops reset to 1 and stay high in reset and four cycles after it. stat_* is read from the fifth cycle.
     - bench run ``reset`` (reset alone, then in mid-traffic with one lane busy and the others idle: no candidate from before the reset, every lane serves 32 rays after it); the four-state Icarus run ``tests/fourstate`` (every lane idle from an unknown start, no unknown control output after reset, and each lane's clk_en against the rule)
   * - R2
     - serious
     - A configuration packet decoded at ingest changes ten queued triangles and splits one triangle across two limits.
     - The queue word carries the limit and cull mode in force at arrival. Only the override acts at decode. The acknowledge follows earlier triangles' done replies.
     - bench run ``config``: full queue under back-pressure, ten triangles, then the packet (limit 4 to 2) and a rejected packet
   * - R3
     - serious
     - At limit 2 level-1 pops make candidates with no space reserved, and the FIFO overflows under back-pressure.
     - A FIFO entry is reserved at issue for every pop whose children reach the limit. Limits outside 1 to 4 are rejected.
     - bench run ``limits`` (limits 1 to 4 under long back-pressure) and the RTL's FIFO overflow assertion
   * - R4
     - serious
     - The last ray releases with candidates queued, clk_en falls and they are lost, or triangle done overtakes them.
     - The lane is busy while it holds a ray, a pop, a FIFO entry, a full output register, missing credits or a stat pulse. The done token travels behind the half's candidates.
     - bench run ``backpressure`` (cand_ready low for 50 cycles across the last release) and the RTL's assertion that the lane is clocked while busy
   * - R5
     - serious
     - Rounding each shell separately loses a hit when the maximum shell lies below the minimum shell.
     - Each grid word holds the floor of the smaller and the ceiling of the larger shell value per axis.
     - ``model/check_bounds.py`` containment check over all eight octants; grazing rays in the ``edge`` case
   * - R6
     - serious
     - One shared dispatch bus gives 9.4 box tests per cycle.
     - Each lane has its own link of two grid words or one ray a cycle. The expansion makes four words a cycle.
     - bench run ``workload`` prints box_tests_per_cycle (15.31) and the link occupancy; ``workload8`` records the 8-ray figure
   * - R7
     - serious
     - The single-port ray buffer passes at most half a ray per cycle.
     - A ray that can be dispatched at once bypasses the buffer. The workload needs 0.4.
     - bench run ``workload`` prints the ray-buffer rate and pops per ray
   * - R8
     - serious
     - A ray-state bank is written by a load and a pop update in one cycle.
     - The ray-state banks are written only at load. Pop fields are flops.
     - the RTL's assertions against two writes on one bank in a cycle, run by every bench run
   * - R9
     - serious
     - With two testers the second pair reaches the sort one cycle late and the loop grows to 13 cycles.
     - Box build joins the route stage, the pairs enter the testers at stages 6 and 7 and both reach the sort at stage 11.
     - lane loop bench at BOX_TESTERS 2 and 4 (``tests/lane/run.sh``) and the RTL's 12-cycle assertion; slow-corner timing of the merged stage (not run at 2 testers)
   * - R10
     - serious
     - The triangle queue does not fit the 56 um west column.
     - The queue macros are stacked with pins east. The ray-buffer macros face each other across a 6 um channel.
     - ``make check-floorplan-dtu_top`` on the placed top (macros inside the core and apart, queue pins east, ray buffer facing across 6.18 um, channels at most 12 um); the top's global route on the lane's final views: no overflow on any layer, after M8 was given to the router at no capacity so that M7 over the lanes is open, the queue's pin edge was kept free of cells and placement was made routability-driven; the build of commit 4562be4 again had no overflow, and its detailed route ended with one M4 spacing fault at the triangle queue's upper macro (``runs/top_route.rst``)
   * - R11
     - minor
     - A candidate can't be told from a status reply.
     - Each half carries its own valid and kind bits.
     - every bench run checks per-half valid and kind bits
   * - R12
     - minor
     - The lane's clock latency was taken as 150 ps, not 250 to 300 ps.
     - The clk_en budget is about 550 ps.
     - the lane's routed tree: 388.7 to 622.5 ps at the slow corner, the memory pins from 445.1 ps, and 330 to 626 ps from its clock pin in the slow view (``runs/lane_layout.rst``); the top's flat timing of clk_en on the routed top of commit 4562be4 (``make flat-timing``): setup slack +236.8 to +381.3 ps for lanes 0, 1 and 3 and -15.2 ps for lane 2 at the slow corner, hold +485.3 ps or more; lane 2's miss rides on the skew of its dispatch-data clock branch (``runs/checks.rst``)
   * - R13
     - minor
     - Hold buffers at the top's SRAM inputs may exceed 8% of area.
     - SRAM clock pins hang on the register tree.
     - hold-buffer area after the first tree (``scripts/check_hold_buffers.tcl``): lane 3.64%, passes; top 9.43% (12,128 BUFx2) on the tree of commit 4562be4, fails, most of it absorbing the lane view's spread from its memory clock chains (``runs/top_clock.rst``); no routed ECO, so no later figure
   * - R14
     - minor
     - Oblique rays give 0.6 candidates per pop, 13.3 box tests per cycle.
     - A bound of the requirements. The workload states its candidates per pop.
     - bench run ``oblique`` records its lower figure
   * - D1
     - serious
     - Rounding the inverse to fixed point culls a box that the ray hits (inverse y 1.0018 stored as 1.0).
     - The specification gives the ray format, its rounding and saturation. Box planes and the frame test are widened by one grid unit, which covers the worst error of 0.88 units.
     - ``model/check_bounds.py`` against exact arithmetic, including near-parallel rays; bench run ``edge``
   * - D2
     - serious
     - A lane can't tell when a bundle ends: all rays miss, or the first ray retires before the second arrives.
     - An end transfer follows the bundle's last ray, dispatched or retired. Done needs the end and no ray held. Zero-ray triangles get their reply in order.
     - bench run ``zero`` (no-ray and all-miss triangles, rays retired by the transform)
   * - D3
     - serious
     - A registered cand_ready loses or repeats a word.
     - The lane's candidate link is credit based, four credits per lane.
     - every bench run under back-pressure (each candidate exactly once)
   * - D4
     - serious
     - Sign-off never checks the 110 ps ECO data limit or the 80 ps clock limit.
     - The limits file can't be restated in the ECO configuration, which includes it, so the ECO's SDC sets 110 ps on data. Every SDC sets 80 ps on clock paths, and the sign-off command holds the layout to the SDC's limits.
     - the electrical check of the sign-off command on each mode's SDC; a project check of clock transition against 80 ps at every corner, before the tree is frozen (not built yet)
   * - D5
     - serious
     - A triangle-done reply overtakes a candidate waiting in the merge.
     - The done token leaves a lane behind its candidates, and the reply is issued only after the token has been taken in order.
     - every bench run checks that a done reply follows every candidate of its triangle

Clock regions, link placement and power grids
---------------------------------------------

The plan's sections Clock trees and Power grid were read again against the
requirements alone once the top's clock was laid out by regions, the links
were placed under the lanes' pins and both grids were derived from the
lanes' current. The cases C1 to C10 came from that reading. None has been
shown on a built top yet, because the top has not been built on these
changes, so each fix column says what is planned and each case stays open
until its run is made.

.. list-table::
   :header-rows: 1
   :widths: 5 8 29 29 29

   * - case
     - severity
     - failing case
     - fix
     - covered by
   * - C1
     - serious
     - The top's port registers lie 500 to 600 ps behind the edge at ``clk`` at SS, so the candidate outputs miss their 500 ps budget, and inputs with a single delay fail hold by up to 150 ps.
     - Open. The plan must give the top's insertion delay and count the port budgets from it.
     - the top's sign-off slack check at SS and FF, on the first top built with regions (not run)
   * - C2
     - serious
     - A link register under its lane's pin reaches the lane's first register through an inverter and a buffer, 25 to 40 ps at FF, against 30 ps of derate and the skew between the levels.
     - Open. The lane's input budget needs a minimum delay, and hold buffers go in the top's channels within the 8% cap.
     - flat timing hold at FF, base and ECO (not run on these changes)
   * - C3
     - serious
     - A memory's clock tap, chosen by arrival alone, can lie under another unit's gate or above the memory's own gate.
     - Open for the top. In the lane the taps are taken only from the tree below the memory's former clock net, which keeps its gate.
     - a netlist query of the gate above each macro's clock pin (not written); gate-level simulation of the final netlist
   * - C4
     - moderate
     - Skew is balanced at SS only, and paths between regions or levels share nothing below the port, so OCV costs 50 to 60 ps on them.
     - Open. Skew is judged at SS and FF by flat timing.
     - flat timing at SS and FF in both modes (not run on these changes)
   * - C5
     - moderate
     - The north lanes' link registers moved under the pins take the long wire in front of them, after the shell expansion's adder and the channel select.
     - Open. Setup into the links of lanes 2 and 3 is to be read at placement and after the tree.
     - the top's tree stage on a separate build: setup -0.8 ps after repair (runs/top_clock.rst); routed figures not made
   * - C6
     - moderate
     - If gate cloning or scan stitching ran before the link move, gated nets and scan wires would span two regions.
     - The order is placement, link move, scan stitch, then the tree's cloning. The clock crossing script reads the routed or global-route clock nets.
     - ``scripts/check_clock_crossing.py``, which fails on the landed top (5 clock nets over lane 0)
   * - C7
     - moderate
     - A cloned gate has no match in the RTL, and one with its test enable tied off would break scan shift.
     - Clones take the original gate's CLK, ENA and SE nets.
     - the sign-off equivalence check and the scan flush on the first top built with clones (not run)
   * - C8
     - moderate
     - The drop along the lanes' M6 pins is counted at neither level, the lane feeding them as ideal and the top injecting current beside an M7 via.
     - Open. A lane run fed only at the M7 crossings would show it.
     - not run
   * - C9
     - moderate
     - The plan gives the lane's insertion delay as both 250 to 300 ps and 430 ps, and the clones' enables cross up to 300 um with no budget.
     - Open. Setup on clk_en and on every clone's enable pin is to be read.
     - flat timing's clk_en figures (not run on these changes)
   * - C10
     - moderate
     - The IR figure rests on a 40 um bump grid aligned with the block's origin, and the clock transition at ``clk``, minimum port delays and scan port places are not given to the chip.
     - Open. The integration notes are to state each.
     - not written

Early groups and the bump feed
------------------------------

The plan's sections Clock trees and Power grid were read again against the
requirements alone once the top's early registers were raised in one pass
and the bump feed was given to sign-off. The cases D6 to D13 came from that
reading. The top has not been built on these changes, so most cases stay
open until their run is made.

.. list-table::
   :header-rows: 1
   :widths: 5 8 29 29 29

   * - case
     - severity
     - failing case
     - fix
     - covered by
   * - D6
     - serious
     - Every top register now sits at the registers' median, at least 518 ps behind ``clk`` at SS (544 ps with 5% late OCV), so ``tri_ready`` with its 555 ps output delay has 1111 - 555 - 33 - 544 = -21 ps before clock-to-output, and a ray input with no minimum delay fails hold by about 104 ps less its wire.
     - Open. The clock reference of the port budgets and the minimum input delays are to be agreed with integration and stated in the integration notes, then every port is to be timed at SS and FF with the top's insertion.
     - the top's sign-off slack check at SS and FF (not run on this tree); the tree stage on a separate build reads setup -15.1 ps on an internal path (runs/top_clock.rst)
   * - D7
     - serious
     - The lane's stage budget of 800 ps counts 40 ps for setup and clock variation, but a bank and its capturing flop may lie 60 ps apart and 5% OCV on the unshared part of a 430 ps tree adds up to 43 ps, so an SRAM-to-flop stage has about 735 ps.
     - Open. The lane's routed slack at SS is the measure; the stage budget in the plan is to be derived again from the skew window, the OCV and the flop's setup.
     - the lane's sign-off slack check (runs/eco_stage.rst)
   * - D8
     - serious
     - The taps sit behind 0 to 3 trunk repeaters, at least 66 ps apart, and the raise never lowers a late group, so gated groups under the far taps can stay 66 ps above the median.
     - Open. The tap arrivals are to be balanced in the trunk before the raise, and each tap's insertion and register count given.
     - the tree stage on a separate build: registers 374 to 599 ps after the raise at SS (runs/top_clock.rst); flat timing skew (not run)
   * - D9
     - serious
     - The lanes' branch shares nothing with the top's registers past the port, so 5% OCV costs about 52 ps on every link path at SS, which an inverter and two buffers after clock-to-output cannot cover together with 10 ps of ECO hold uncertainty.
     - Open. The lanes' branch is to leave the trunk as late as possible, and the link hold budget at SS and FF is to be given for both revisions.
     - flat timing hold at SS and FF, base and ECO (not run on this tree)
   * - D10
     - moderate
     - About 700 chain buffers switch every cycle in idle, ahead of any gate, and the plan gives no idle figure for them against the 15% target.
     - Open. The idle check is to be run on the first top built with the raise, and chains shared per tap if it fails.
     - ``make check-power-dtu_top`` (not run on this tree); 708 buffers on the separate build
   * - D11
     - moderate
     - Each raised group has a chain of its own that pessimism removal cannot recover, about 20 ps at SS between two raised groups, and the chains are matched at SS only, so the FF skew that the ECO's 10 ps of hold uncertainty meets is unknown.
     - Partly measured. A 10 ps hold uncertainty on the separate build's tree stage raised hold buffers from 5.93% to 7.73% of cell area. Shared chains per tap remain open.
     - ``make hold-probe-dtu_top`` on the separate build (runs/top_clock.rst); FF hold after the tree +8.1 ps
   * - D12
     - moderate
     - The power table's lanes and top rows add to 367.7 mW and 525 mA, but the top's total is given as 378.6 mW and 541 mA; the 10.9 mW left over is close to the top's four SRAMs.
     - Open. The table is to be taken from one sign-off power report with the SRAMs in a row of their own.
     - the top's sign-off power and IR checks (not run on this tree)
   * - D13
     - moderate
     - The bump array is anchored at the block's own origin on a 40 um pitch, though the block is one of 96 in the GPU, and only one phase of the array was run.
     - Open. The bump pitch, pad and offset range are requirements on the chip in the integration notes; the drop is to be run at the worst offset.
     - the top's IR check with ``signoff/dtu_top_bumps.toml`` (one phase, not run on a built top this commit)
