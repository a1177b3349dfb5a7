Register writes lost across a core reset, and the untimed scan enable
=====================================================================

Both faults change what is laid out, so they share one RTL change after the freeze (commit f501735) and one
new layout of both revisions. The RTL change is made for a failing test, which this record gives.

Register port
-------------

A write of ``CTRL`` = 0x210 with ``rst_n`` falling 9 to 29 ns after the ``reg_clk`` edge that first samples
``reg_req`` was acknowledged, and ``CTRL`` then read 0x333, its reset value. The ``clk`` side had carried the
write out before the reset. The core reset cleared ``done_flag`` two or three cycles after it rose, the
``reg_clk`` side's synchronizer sometimes caught that short pulse, acknowledged the access and lowered
``request_flag``, and the ``clk`` side left the reset with no request to carry out again. After a short reset
the ``clk`` side could instead run the access a second time and reload ``response_data`` just as ``reg_clk``
sampled it into ``reg_rdata``.

The change in ``rtl/ecc_register_port.sv``:

- The core reset no longer clears ``done_flag`` or ``access_taken``, so the ``reg_clk`` side always sees a
  whole done.
- No access is taken while the core is in reset. An access taken but not yet done when the reset came is
  taken again after it.
- A write already done when the reset came is replayed once from the captured command after the reset
  (``replay_due``), even when ``reg_clk`` acknowledges it during the reset. A new access waits for the replay.
- ``reg_rst`` passes a two-flop synchronizer into the ``clk`` domain and clears ``replay_due``. This defines
  it at power-up and cancels a replay when the port abandons its access.
- Only a newly taken read (``access_fresh``) loads ``response_data``, so the word stays still while
  ``done_flag`` is up. That is what the ``qualified`` crossing of the sign-off configuration states.

The bench's ``core_reset`` run gained ``test_reset_access``. It writes ``CTRL`` and pc0's ``MARK`` with
``rst_n`` falling at every 0.25 ns from 0 to 40 ns after ``reg_req`` rises (each register every 0.5 ns), moved
40 ps off any ``clk`` edge, with the reset held 4 to 33 cycles. Each ``reg_clk`` low phase is stretched by
90 ps during these writes, so that ``reg_ack`` rises at a different phase of ``clk`` in each trial. The test
reads the register back after the reset. A write not yet acknowledged when ``rst_n`` fell must read back, and
one acknowledged before may read back only if ``rst_n`` fell less than two ``clk`` cycles after ``reg_ack``.
It then reads ``CTRL`` = 0x121 with a 4-cycle reset at every 0.5 ns, and the word must be 0x121 or 0x333. In
the reference model a core reset keeps an open ``MARK`` write open, since the block now carries it out after
the reset.

Verilator 5.046, the bench's own build options, seed 1, run ``+test=core_reset``:

.. code-block:: text

   RTL of 463a82d:
   reset_access: 161 writes, 63 lost, 19 acknowledged before rst_n fell, 0 of them carried out again
   reset_access: 81 reads, 25 returned the word from before the reset
   ERROR pc0 MARK write of 0000011a, not yet acknowledged when rst_n fell 14.25 ns after reg_req (low 31 cycles), lost: reads 00000000
   BENCH FAIL: 63 failures in test core_reset

   RTL of f501735:
   reset_access: 161 writes, 0 lost, 19 acknowledged before rst_n fell, 3 of them carried out again (latest 0.640 ns before it)
   reset_access: 81 reads, 67 returned the word from before the reset
   BENCH PASS

   RTL of f501735 with replay_due set for any captured write at a reset:
   ERROR pc0 MARK write acknowledged 1.890 ns before rst_n fell landed again after the reset
   ERROR     CTRL write acknowledged 2.140 ns before rst_n fell landed again after the reset

The last run shows the window check failing on a bad input. The run grew from 16,178 to 99,719 cycles, under
1 s, and the other eleven runs pass unchanged. Before the stretch was added, ``reg_ack`` always rose 15 ps
before a ``clk`` edge and no acknowledged write fell in the window.

``signoff run signoff/penticton_ecc.toml --only lock,design,bench,coverage,mutants -j 4`` passed at f501735,
before the stretch (bench 281.6 Gb/s both ways). One control mutant survives, 95, bit 28 of a saturating counter
stuck at 0, which is the earlier survivor 94 under a new number and which the counter span check catches. A
draw on the new RTL with the bench before ``test_reset_access`` had also left 93 alive, the clear of
``replay_due`` stuck at 1. The new run kills it. ``tests/reset_xcheck.sh`` passed, with 21 control outputs
known in 189 samples.

A bench at the ports cannot see a word of ``reg_rdata`` that changes at its sampling edge. That the word stays
still while ``done_flag`` is up rests on reading the RTL.

Replay window
-------------

The sweep above put rst_n after ``reg_ack`` in only three writes that were carried out again. A second sweep in
``test_reset_access`` now waits for ``reg_ack`` of each write and lowers ``rst_n`` 0 to 3 ``clk`` cycles after
it, in 91 steps of 30 ps, alternating ``CTRL`` and pc0's ``MARK``, with ``reg_clk`` turning as above. The same
check applies: a write may land again only if ``rst_n`` fell less than two ``clk`` cycles after ``reg_ack``.

.. code-block:: text

   RTL of f501735 (run core_reset, under 1 s more):
   reset_access: 91 writes, 15 carried out again after the reset (rst_n at most 0.758 ns after reg_ack), 76 not (rst_n from 0.182 ns after reg_ack)
   BENCH PASS

   RTL of f501735 with replay_due set for any captured write at a reset:
   reset_access: 91 writes, 91 carried out again after the reset (rst_n at most 2.727 ns after reg_ack), 0 not (rst_n from 1000000000.000 ns after reg_ack)
   ERROR pc0 MARK write acknowledged 1.848 ns before rst_n fell landed again after the reset
   (28 such errors in this sweep)

On the RTL the replay window ends within one ``clk`` cycle of ``reg_ack`` at every phase that the sweep reached,
inside the two cycles that the interface guide gives.

Scan enable
-----------

The shift mode's constraints held ``scan_en`` at 1 by case analysis and the functional ones at 0, so no mode
timed a path from it. ``flow/constraints/shift.sdc`` now times it as a signal against ``clk`` with 5 ns and
0 ns, to the scan flip-flops and clock gates of both clocks. ``test_mode`` stays a constant in both modes, is
static through a test, and has no input delay. The flow already freed ``scan_en`` after the tree was built,
so its hold repair saw these paths, and its comment in ``flow/scripts/timing.tcl`` now says so.

The new layout and its sign-off are in ``runs/signoff_14.rst``.
