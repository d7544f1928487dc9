Gate-level simulation of the top
================================

The sign-off command's gate-level check runs the twelve bench runs on the
top's synthesized netlist and on its final netlist, each from three random
starts and from all ones, with every uninitialised register and memory
filled accordingly. The lanes are simulated from their RTL, assertions
included, inside the top's netlist.

Cause
-----

Every one of the 96 simulations stopped in its first clock cycle on an
assertion of lane 0::

  [1000] %Error: dtu_lane.sv:395: Assertion failed in dtu_tb.dut.u_u_lane0.a_loop_length: 'assert' failed.
  [1000] %Error: dtu_lane.sv:397: Assertion failed in dtu_tb.dut.u_u_lane0.a_busy_clocked: 'assert' failed.

The lane's assertions were disabled only while its reset was low. The
lane's reset passes through four registers: the two of the top's reset
synchronizer, the top's ``lane_reset_n`` and the lane's own ``reset_n``.
In these runs all four start at random or at 1, so the assertions were
checked against unreset state before the pin's reset had reached the lane.
The RTL bench never showed this, because its registers start at 0.

Arming after one reset cycle is not enough. A probe with each module's
assertions armed once its reset had been seen low at a single edge passed
every final-netlist run, but every synthesized-netlist run from seed 1
stopped in the fourth cycle::

  [4000] %Error: dtu_lane_output.sv:92: Assertion failed in dtu_tb.dut.u_u_lane0.u_output.a_credit_limit: 'assert' failed.

There, the power-on values gave the lane a single cycle of reset ahead of
the real one. The lane's credit counter was reset, but the top was not yet,
and a credit return came from its random state.

Change
------

Each module that has assertions (``dtu_lane``, ``dtu_lane_load``,
``dtu_lane_fifo``, ``dtu_lane_output``, ``dtu_shell_channel`` and
``dtu_tri_ingest``) counts the clock edges at which its reset is low, and its
assertions wait for four. The power-on values of the four registers ahead of
a lane can give at most three such edges before a released cycle and the
real reset, and those ahead of a top module at most one. The count is taken
on the lane's gated clock, so a reset held while the root gate is closed is
counted once. The bench holds reset for at least six cycles, so every run is
armed from its first reset on.

Only assertion code changed. The edges are counted by pushing onto a queue
from the action block of ``a_reset_count``. Synthesis and the mutation
check's reader leave out assertions and drop queues, so neither sees the
count. A first version held the count in an ``int``. That changed the
lane's synthesized netlist from 43,987 to 43,247 cells, and the unused
declaration alone gave 44,214, because Yosys's results follow the order of
the names that it reads. The bank check of ``dtu_lane_load`` moved out of
the ``g_bank`` loop to stand with the other assertions.

Results
-------

=================================  ===============  =================  ====================================
check                              before           after              run folder (after)
=================================  ===============  =================  ====================================
top gatesim, synthesized netlist   0 of 12 runs     12 of 12           ``build/signoff/gatesim_after``
top gatesim, final netlist         0 of 12 runs     12 of 12           ``build/signoff/gatesim_after``
lane gatesim                       24 of 24         24 of 24           ``build/signoff/lane_gatesim_after``
lane synthesized netlist           sha256 bf2abee9  identical          ``build/dtu_lane/synth.v``
top synthesized netlist            sha256 006d8867  identical          ``build/dtu_top/synth.v``
top design, bench, coverage        pass             pass               ``build/signoff/dtu_top_rtl_checks``
lane design, bench, coverage       pass             pass               ``build/signoff/dtu_lane_rtl_checks``
lane mutants                       27 of 30, 19/20  same draw, same    ``build/signoff/lane_mutants_after``
                                                    verdicts
top mutants                        25 of 30, 16/20  same draw, same    ``build/signoff/top_mutants_after``
                                                    verdicts
=================================  ===============  =================  ====================================

The runs before the change are in ``build/signoff/gatesim_before``, and the
one-edge probe in ``build/signoff/gatesim_seen_once``. Both gate-level runs
used the synthesized netlists and the top's final database of commit
4562be4's build, with the lane's views of commit 31c8903's build. The
sign-off command's own line after the change::

  FAIL  gatesim      24 of 25 items passed, 168 s
          fail pending/*: nothing fails under the pending row dtu_top:gatesim: remove the row

The remaining failure is the stale row in ``signoff/pending``, which goes
with this change. Coverage is unchanged at 100% of lines and 99.76% of
branches in the top (the same branch of ``dtu_ray_ingest`` is not reached),
and 100% of both in the lane. The four-state run (``tests/fourstate``),
whose Yosys reading also drops the queue, and the lane loop bench
(``tests/lane``) pass.

At two cores, a gate-level check of the top takes 168 s, its mutation check
16 minutes, a synthesis of the lane 91 s and of the top 46 s. The mutation
checks drew the same mutants as before and gave each the same verdict. Only
the run that caught a mutant first, and the line numbers of
``dtu_lane_load``, differ.

The assertions were checked on two broken copies of the RTL, outside the
repository, with ``signoff run signoff/dtu_top.toml --only bench``:

- ``clk_en`` of ``dtu_lane_clock`` without its busy and hold terms. All 12
  runs fail, for example ``[164000] %Error: dtu_lane.sv:405: Assertion
  failed in dtu_tb.dut.u_lane1.a_busy_clocked``.
- ``room`` of ``dtu_lane_fifo`` compared with ``<=``, so that one entry too
  many can be claimed. 7 of 12 runs fail, for example ``[5718000] %Error:
  dtu_lane_fifo.sv:112: Assertion failed in
  dtu_tb.dut.u_lane0.u_fifo.a_fifo_claimed``.

Mutants and assertions
----------------------

The top's five survivors that change only power cannot be caught by an RTL
assertion. The mutation check simulates ``mutated.v``, the netlist that it
writes from Yosys's reading of the RTL, and that reading leaves out every
assertion, so the bench's runs of a mutant contain none. A rule such as
``stat_busy`` implying ``clk_en`` would be checked in the bench and the
gate-level runs, but not on mutants.

Not checked
-----------

Equivalence, structure, timing and the layout checks were not rerun,
because both synthesized netlists are byte-identical and no layout was
built. The top's mutation check still catches 25 of 30 against 26, so its
row in ``signoff/pending`` stands.

Arming with checking off through reset
--------------------------------------

The queue above was filled only by the action block of ``a_reset_count``,
and an action block runs only while assertion checking is on. A testbench
that turns checking on after the power-up reset therefore never armed any
assertion. ``tests/arming`` shows it: with ``$assertoff`` at time 0 and
``$asserton`` after the reset, a forced violation of ``a_queue_room`` (top)
or ``a_busy_clocked`` (lane 0) fired nothing on commit 1899c98.

Since commit 4aaeaf9, ``dtu_top`` and ``dtu_lane`` each count the edges at
which their reset is low in a three-bit register, ``armed_after_reset``
after four, and the units' assertions read it by the level's module name
(``dtu_lane.armed_after_reset``). Both forced violations now fire. Only
assertions read the register, so synthesis removes it, but as with the
``int`` above its removal changes Yosys's mapping of the rest: the lane's
synthesized netlist has 43,221 cells against 43,987. No form of the count
was found that Yosys does not read and that runs with checking off:

==========================================  ================================
form                                        result
==========================================  ================================
queue pushed from an ``always`` block       Yosys: unsupported system task
count under ```ifndef SYNTHESIS``           sign-off design check fails (a
                                            tool switch outside assertions)
``real``, string, dynamic array             Yosys fails on each
``initial`` loop, event trigger, checker    Yosys fails on each
covergroup with ``at_least``                Verilator ignores covergroups
``$assertcontrol`` lock                     unsupported in Yosys and
                                            Verilator
==========================================  ================================

The lane was therefore laid out again from the new netlist. The top's
netlist changes anyway with the dispatcher's mend of the same commit.
