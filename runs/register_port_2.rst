Acknowledged register writes lost to a port reset inside a core reset
======================================================================

Release 1.1 repeats a register write after a core reset when the ``clk`` side had carried it out before
``rst_n`` fell, since the core reset clears it. The synchronized port reset cleared that pending repeat
(``replay_due``) whenever it was high, so a write whose ``reg_ack`` rose during the core reset was lost when
``reg_rst_n`` followed before the core reset ended. No access was in progress at the port by then, so the port
reset had nothing to abandon, and the write was acknowledged and never carried out. The RTL is frozen, and this
data loss after an acknowledge is the reason for the change (design review P3).

Cause and fix
-------------

In ``rtl/ecc_register_port.sv`` the ``clk`` side cleared ``replay_due`` on ``port_reset_sync`` alone. It now
clears it only while the taken access is still requested (``port_reset_sync && request_sync && access_taken``),
which is when the port reset abandons that access. The ``reg_clk`` side's internal reset rises on one ``reg_clk``
edge and lowers the request flag on the next, so the synchronized reset reaches the ``clk`` side about one
``reg_clk`` period (11 ``clk`` cycles) before the synchronized request falls. A request lowered by ``reg_ack``
before ``reg_rst_n`` fell is gone before the reset arrives, and its repeat is kept. Where ``reg_ack`` rises on
the same ``reg_clk`` edge as the internal reset, that is after ``reg_rst_n`` has fallen, both synchronizers
change within a cycle of each other and either outcome can occur, which the interface guide allows for an
abandoned access. Requiring the taken flag keeps the repeat of an acknowledged write when the port reset abandons
a newer request made during the core reset, which the core reset holds back untaken.

Synthesis of the repaired RTL adds one ``OR3x1`` of the three flags' ``QN`` outputs ahead of the ``AND3`` that
drives the flag's D pin, and changes nothing else in the netlist. Every register keeps its name.

Power-up
--------

The released RTL defined ``replay_due`` at power-up through the same unconditional clear. After the fix no reset
can do that. At power-up every flip-flop holds an arbitrary value, and a state that holds an acknowledged write's
repeat with both resets asserted, the request down and the taken and done flags clear is one of those values. The
two reset inputs are the only way to reach the block, so the repeat must survive that state and cannot be
cleared by it. The first end of the core reset therefore carries out whatever repeat and command the flip-flops
powered up with, as one register write of undefined address and data. The interface guide, the specification
and the integration notes now ask for a second core reset, at least five ``clk`` cycles after ``rst_n`` first
rises and at least four cycles long, before the block is used. The bench's start-up does this.

The four-state reset check (``tests/reset_xcheck.sh``) did not show the problem. Icarus takes the unknown core
reset of the first ``clk`` edge as released, takes the ``else`` branch and clears the flag, so the check passed
on the repaired RTL with the old stimulus (21 control outputs known in 189 samples). ``tests/reset_xcheck_top.sv``
now makes the flag unknown again while both resets are held, gives the second core reset, and requires
``replay_due`` to be 0 as ``rst_n`` rises the second time, ahead of the existing check of the control outputs.

.. code-block:: text

   Repaired RTL, documented sequence:
   replay_due is 0 as rst_n rises at 68.175 ns
   Reset check PASSED: 21 control outputs known in 197 samples up to 265.000 ns

   Repaired RTL, second core reset left out (a copy of the top, outside the repository):
   FAIL     replay_due is x as rst_n rises at 56.300 ns
   Reset check FAILED: 0 unknown control values in 189 samples, replay_due not 0

   Repaired RTL, second core reset 3 clk edges after the first release:
   FAIL     replay_due is x as rst_n rises at 61.812 ns

The control outputs stay known in the failing runs, so only the new item catches a missing second reset. A
second reset that starts within three ``clk`` edges of the first release does not end the first core reset inside
the block and fails as well, hence the five cycles in the documents.

Bench
-----

The ``core_reset`` run gained ``test_port_reset_in_core_reset``. Each write of ``CTRL`` = 0x210 or pc0's
``MARK`` = 0x11A has ``rst_n`` falling 21 ns after the ``reg_clk`` edge that first samples ``reg_req``, after
the ``clk`` side has carried the write out, and ``reg_ack`` rising in the core reset. ``reg_rst_n`` then falls
0, 1, 2 or 5 ``reg_clk`` cycles after ``reg_ack``, while the core is still in reset, and the resets are released
in both orders. Each of the 16 writes must read back. Twelve more writes are abandoned, with ``rst_n`` at 6, 11
or 21 ns and ``reg_rst_n`` falling with ``reg_req`` at 15 or 25 ns. A write abandoned before any ``reg_ack``
must read the reset value, and one whose ``reg_ack`` rose after ``reg_rst_n`` fell may read either. A following
write and read must then work. A probe build outside the repository read ``done_flag`` at 1 at each of the 28
falls of ``rst_n`` and ``replay_due`` at 1 when ``reg_rst_n`` fell.

Verilator 5.046 with the bench's own build options, seed 1, run ``+test=core_reset``:

.. code-block:: text

   RTL of release 1.1 (d9ccb6c):
   ERROR     CTRL write of 00000210 acknowledged in a core reset, reg_rst_n 0 reg_clk cycles after reg_ack fell, reg_rst_n released first, lost: reads 00000333
   reset_access: 16 writes, 16 lost
   reset_access: 12 writes abandoned, 0 landed, 12 did not, reg_ack rose after reg_rst_n in 4

   Repaired RTL:
   reset_access: 16 writes, 0 lost
   reset_access: 12 writes abandoned, 4 landed, 8 did not, reg_ack rose after reg_rst_n in 4
   BENCH PASS

   Repaired RTL with the taken flag stuck at 0 in the abandon term (sign-off's mutant 98):
   reset_access: 12 writes abandoned, 12 landed, 0 did not, reg_ack rose after reg_rst_n in 4
   BENCH FAIL: 8 failures in test core_reset, first:     CTRL write of 00000210 abandoned by reg_rst_n in a core reset before any reg_ack landed after the reset

The four that land are the 25 ns points, whose ``reg_ack`` rises after ``reg_rst_n`` falls. The run grew from
133,016 to 155,444 cycles, 1.4 s. All twelve runs pass on the repaired RTL with seed 1, and ``core_reset`` and
``random`` with seeds 7 and 23.

A first draw of ``signoff run signoff/penticton_ecc.toml --only lock,design,bench,coverage,mutants`` passed
(bench 281.6 Gb/s both ways, mutants above their bars) but left mutant 98 alive, the taken flag stuck at 0 in
the abandon term. The abandoned writes then only had to read either value. The bench now requires the reset
value for a write abandoned before any ``reg_ack``, as the specification states, and the mutant fails 8 of the
12. In the sign-off runs of ``runs/signoff_16.rst`` the one survivor is the earlier mutant 95, which the counter
span check catches.

Weaknesses and what was not run
-------------------------------

- ``--x-initial unique`` with ``+verilator+seed+N`` alone starts every register at 0, so the bench's runs never
  start ``replay_due`` at 1, and no bench run shows that the second core reset is needed. With
  ``+verilator+rand+reset+2`` all twelve runs pass on seeds 1, 7 and 23, and the bench of release 1.1 without
  the second reset also passes on the repaired RTL (seed 7 replays a write to pc0's ``MARK`` that clears it). The
  four-state check is the test of the power-up sequence.
- No write has ``reg_rst_n`` falling between ``reg_ack`` rising and ``reg_req`` falling. By the RTL it behaves
  as the 0-cycle point.
- The outcome where ``reg_ack`` and the internal port reset share a ``reg_clk`` edge depends on which
  synchronizer resolves first, and the simulation shows one order only.
- The reference model has no rule for port resets and was not changed. Its ``mark_write_finish`` sets the
  written mark one cycle after ``mark_resolve`` reads the register, so a ``MARK`` write that reads back its
  reset value is still taken as written until the next ``MARK`` write, as before.
