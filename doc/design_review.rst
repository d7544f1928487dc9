Snowfield-DTU design review
===========================

The plan was reviewed before design work against the requirements alone. Each
finding below was shown with a failing case, and the plan was changed as the
fix column says. A second reading of the plan gave the cases D1 to D5. The
last column names the test or run that covers each case.

==== ======== ================================ ================================ ==================================
case severity failing case                     fix                              covered by
==== ======== ================================ ================================ ==================================
R1   serious  The dispatcher's clk_en is 0 in  The top's clk_en flops reset to  bench runs ``reset`` and
              reset, so the lane's            1 and stay high in reset and     ``midreset`` (one lane busy, the
              synchronous reset never passes   four cycles after it. stat_* is  others idle, no candidate from
              the root gate and stat_* stays   read from the fifth cycle.       before the reset, every lane
              unknown.                                                          serves 32 rays after it); the
                                                                                four-state Icarus run
R2   serious  A configuration packet decoded   The queue word carries the limit bench run ``config``: full queue
              at ingest changes ten queued     and cull mode in force at        under back-pressure, ten
              triangles and splits one         arrival. Only the override acts  triangles, then the packet
              triangle across two limits.      at decode. The acknowledge       (limit 4 to 2) and a rejected
                                               follows earlier triangles'       packet
                                               done replies.
R3   serious  At limit 2 level-1 pops make     A FIFO entry is reserved at      bench run ``limits`` (limits 1 to
              candidates with no space         issue for every pop whose        4 under long back-pressure) and
              reserved, and the FIFO           children reach the limit.        the RTL's FIFO overflow assertion
              overflows under back-pressure.   Limits outside 1 to 4 are
                                               rejected.
R4   serious  The last ray releases with       The lane is busy while it holds  bench run ``drain`` (cand_ready
              candidates queued, clk_en        a ray, a pop, a FIFO entry, a    low for 50 cycles across the last
              falls and they are lost, or      full output register, missing    release) and the RTL's assertion
              triangle done overtakes them.    credits or a stat pulse. The     that the lane is clocked while
                                               done token travels behind the    busy
                                               half's candidates.
R5   serious  Rounding each shell separately   Each grid word holds the floor   ``model/check_bounds.py``
              loses a hit when the maximum     of the smaller and the ceiling   containment check over all eight
              shell lies below the minimum     of the larger shell value per    octants; grazing rays in the
              shell.                           axis.                            ``edge`` case
R6   serious  One shared dispatch bus gives    Each lane has its own link of    bench run ``workload`` prints
              9.4 box tests per cycle.         two grid words or one ray a      box_tests_per_cycle and the link
                                               cycle. The expansion makes four  occupancy; ``workload8`` records
                                               words a cycle.                   the 8-ray figure
R7   serious  The single-port ray buffer       A ray that can be dispatched at  bench run ``workload`` prints the
              passes at most half a ray per    once bypasses the buffer. The    ray-buffer rate and pops per ray
              cycle.                           workload needs 0.4.
R8   serious  A ray-state bank is written by   The ray-state banks are written  the RTL's assertion against two
              a load and a pop update in one   only at load. Pop fields are     writes on one bank in a cycle, run
              cycle.                           flops.                           by every bench run
R9   serious  With two testers the second     Box build joins the route stage, lane loop bench at BOX_TESTERS 2
              pair reaches the sort one        the pairs enter the testers at   (``tests/lane/run.sh``) and the
              cycle late and the loop grows    stages 6 and 7 and both reach    RTL's 12-cycle assertion; slow
              to 13 cycles.                    the sort at stage 11.            corner timing after synthesis
R10  serious  The triangle queue does not fit  The queue macros are stacked     the floorplan check in CI; global
              the 56 um west column.           with pins east. The ray-buffer   routing of the top
                                               macros face each other across a
                                               6 um channel.
R11  minor    A candidate can't be told from   Each half carries its own valid  every bench run checks per-half
              a status reply.                  and kind bits.                   valid and kind bits
R12  minor    The lane's clock latency was     The clk_en budget is about       the lane's clock tree report and
              taken as 150 ps, not 250 to      550 ps.                          the top's flat timing
              300 ps.
R13  minor    Hold buffers at the top's SRAM   SRAM clock pins hang on the      hold-buffer area after the first
              inputs may exceed 8% of area.    register tree.                   clock tree and after the ECO
R14  minor    Oblique rays give 0.6            A bound of the requirements.     bench run ``oblique`` records its
              candidates per pop, 13.3 box     The workload states its          lower figure
              tests per cycle.                 candidates per pop.
D1   serious  Rounding the inverse to fixed    The specification gives the ray  ``model/check_bounds.py`` against
              point culls a box that the ray   format, its rounding and         exact arithmetic, including
              hits (inverse y 1.0018 stored    saturation. Box planes are       near-parallel rays; bench run
              as 1.0).                         widened by one grid unit, which  ``edge``
                                               covers the worst error of 0.88
                                               units.
D2   serious  A lane can't tell when a bundle  An end transfer follows the      bench run ``zero`` (no-ray and
              ends: all rays miss, or the      bundle's last ray, dispatched    all-miss triangles, rays retired
              first ray retires before the     or retired. Done needs the end   by the transform)
              second arrives.                  and no ray held. Zero-ray
                                               triangles get their reply in
                                               order.
D3   serious  A registered cand_ready loses    The lane's candidate link is     every bench run under
              or repeats a word.               credit based, four credits per   back-pressure (each candidate
                                               lane.                            exactly once)
D4   serious  Sign-off never checks the 110 ps The limits file can't be         the electrical check of the
              ECO data limit or the 80 ps      restated in the ECO              sign-off command on each mode's
              clock limit.                     configuration, which includes    SDC; a project check of clock
                                               it, so the ECO's SDC sets 110 ps transition against 80 ps at every
                                               on data. Every SDC sets 80 ps on corner, before the tree is frozen
                                               clock paths. The sign-off        (not built yet)
                                               command holds the layout to the
                                               SDC's limits.
D5   serious  A triangle-done reply overtakes  The done token leaves a lane     every bench run checks that a
              a candidate waiting in the       behind its candidates, and the   done reply follows every
              merge.                           reply is issued only after the   candidate of its triangle
                                               token has been taken in order.
==== ======== ================================ ================================ ==================================
