Event counter span check
========================

Sign-off's ``mutants`` check leaves one survivor in its control draw (``signoff_a_10``, mutant 94): bit 28 of
the next value of counter 4 of pseudo-channel 1 in ``rtl/ecc_registers.sv`` stuck at 0. The full bench never
counts 2^28 events, and the register port cannot preset a counter, so no run of the design's bench reaches
that bit. Sign-off's extra benches must drive the same top, so a bench of the register core alone does not
count in that draw.

``tests/counter_span.sh`` (``make test-counters``, part of ``make test`` and so of CI) runs
``tests/counter_span_tb.sv`` on the register core in four-state Icarus. The bench presets each of the ten
counters through a hierarchical ``force`` and ``release`` two below every power of two from 2^1 to 2^31,
counts three events across the step, reads every counter through the register port after each event and
clears it again. It then counts from zero, counts into saturation from ``ffff_fffd``, and clears a counter
with its event high in the same cycle, which must read 1. The preset is the bench's only access below the
ports; the counting, clearing and reading go through the core's own ports.

On the head's RTL (commit of this note), 0.3 s:

.. code-block:: text

   Counter span check: 16510 reads, 0 mismatches
   Counter span check PASSED
   PASS     counter span: every bit of the ten event counters counts up and clears

Bad inputs: four broken copies of the register core, each made by one ``sed`` edit and given through
``REGISTERS_RTL``. Each failed the check (exit 1):

.. list-table::
   :header-rows: 1

   * - Copy
     - Edit
     - First line and count
   * - bit 28 stuck at 0 (mutant 94, in every counter)
     - ``value <= (value + 32'd1) & 32'hefff_ffff;``
     - ``FAIL counting across bit 28: counter 0 of pseudo-channel 0 reads 00000000, expected 10000000``;
       150 mismatches
   * - bit 10 stuck at 1 on the count
     - ``value <= (value + 32'd1) | 32'h0000_0400;``
     - ``FAIL counting across bit 1: counter 0 of pseudo-channel 0 reads 00000401, expected 00000001``;
       760 mismatches
   * - no saturation
     - ``&& (value != COUNT_MAX)`` removed
     - ``FAIL counting into saturation: counter 0 of pseudo-channel 0 reads 00000000, expected ffffffff``;
       20 mismatches
   * - clear drops the same cycle's event
     - ``value <= '0;`` in place of ``value <= {31'd0, count_event[index]};``
     - ``FAIL clear with an event: counter 0 of pseudo-channel 0 reads 00000000, expected 00000001``;
       10 mismatches

(The table gives the first failing read in each run's log.)

What this does not change: sign-off's draw still counts mutant 94 as a survivor, since its runs are those of
the design's own bench. The bars pass with it (``signoff_a_10``: 100% of the 30 over all modules and 95% of
the 20 in control logic).
