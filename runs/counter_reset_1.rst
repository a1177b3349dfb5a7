Uncorrectable count held through a core reset
=============================================

The fault
---------

``rtl/ecc_pseudo_channel.sv`` registers the counter pulses of the beat that stage 7 writes into the return
buffer. One one-line fault removes the reset of the uncorrectable pulse (line 459, ``count_uncorrectable <=
1'b0;`` made an empty statement). The RTL was not changed; the fault was tried in copies outside the
repository.

Without that reset, the pulse register keeps through a core reset the value it had when the reset began. The
retime stage in ``rtl/penticton_ecc.sv`` and the counter in ``rtl/ecc_registers.sv`` are reset, but on the first
``clk`` edge after the reset ends the retime stage takes the held pulse, and ``UNCORRECTABLE`` counts one beat
that the reset discarded. The specification (section Resets) has a core reset clear every beat in both pipes
and the counters, so the counter must then hold only beats written after the reset. The fault shows at the
ports only when a poisoned beat is at stage 6 in the last cycle before the internal reset acts. At power-up the
register starts at a random value, but the power-up sequence's second core reset clears a count that the first
one let through, and the register holds 0 by then.

Why the bench missed it
-----------------------

The ``core_reset`` run resets the core in traffic three times: mostly correctable reads with 20 double errors
per pseudo-channel, a short reset in mixed traffic, and a reset in test mode. In none of them was a poisoned
beat at stage 6 when the internal reset acted. With the fault in a copy of the RTL and the bench of 3335cc2,
all twelve runs printed ``BENCH PASS`` (Verilator 5.046 with the bench build options of sign-off 1.6d, seed 1).

The new test
------------

``test_core_reset`` gained a section after the reset in test mode. Both pseudo-channels read 200 double errors
each at a fixed PHY latency of 24 cycles, with a read offered in every cycle, the fabric always ready and no
writes. The retry link of pc0 is held and pc1 does not reissue, as in the run's first section, so no clean
reissue enters the stream and every beat in the pipe is an uncorrectable first issue, returned poisoned with
class 4 while a slot is free and class 5 after (specification, section Poison and retry). The new task ``wait_uncorrectable_stream`` waits until both PHY inputs have
carried a beat on 16 cycles in a row, which it requires within 2,000 cycles, and ``rst_n`` then falls for 6
cycles. A beat reaches the return buffer 8 cycles after the PHY gives it, and the reset takes three ``clk``
edges through its synchronizer (specification, section Resets), so stage 6 holds a beat of the stream when the
internal reset acts. After the reset the remaining reads are issued with the retry link and
reissues back on, and once the channels are quiet every register is read and each counter compared with the
model's count of the beats after the reset. The run grew from 155,444 to 157,894 cycles (1.35 to 1.61 s CPU).

Runs of ``+test=core_reset`` with the bench build options of sign-off 1.6d:

.. code-block:: text

   Head RTL, seeds 1, 7 and 23, and seed 1 with +verilator+rand+reset+2:
   core_reset: 16 back-to-back uncorrectable beats on both pseudo-channels at cycle 16224   (16235, 16301)
   BENCH PASS

   Copy with the fault, same four runs:
   cycle 17239 ERROR pc0: UNCORRECTABLE reads 159, expected 158
   cycle 18030 ERROR pc1: UNCORRECTABLE reads 159, expected 158
   BENCH FAIL: 2 failures in test core_reset, first: pc0: UNCORRECTABLE reads 159, expected 158

   Copy of the bench asking for 400 beats in a row, which 200 reads cannot give (the guard's bad input):
   cycle 18183 ERROR bench: no 400 back-to-back PHY beats on both pseudo-channels in 2000 cycles
   BENCH FAIL: 1 failures in test core_reset, ...

The fault fails the run on both pseudo-channels, and the other eleven runs are unchanged.

``make test-bench`` (``signoff run signoff/penticton_ecc.toml --only lock,design,bench,coverage,mutants -j 4``)
on the head RTL with the new bench, run ``bench_signoff_3``: lock, design, bench (16 of 16), coverage and mutants
pass; 281.6 Gb/s read and write; lines 100% (747 of 747), branches 97.8% (220 of 225); mutants 30 of 30 and 19 of
20 in control logic, the one survivor being mutant 95 as before, which the counter span check catches.

The same fault in the other pulses
----------------------------------

A probe outside the repository removed, one at a time, the other resets of the same kind and ran all twelve
runs of the new bench at seed 1:

.. list-table::
   :header-rows: 1

   * - Reset removed
     - Result
   * - ``count_corrected``, ``rtl/ecc_pseudo_channel.sv`` line 458
     - ``core_reset`` fails: ``pc1: CORRECTED reads 710, expected 709``
   * - ``log_valid``, line 461
     - ``core_reset`` fails on ``LOG_INFO``
   * - ``count``, retime stage, ``rtl/penticton_ecc.sv`` line 336
     - ``core_reset`` fails (6 failures, first on ``CORRECTED``)
   * - ``log_valid``, retime stage, line 337
     - ``core_reset`` fails on ``LOG_INFO``
   * - ``count_persistent``, ``rtl/ecc_pseudo_channel.sv`` line 460
     - all twelve runs pass
   * - ``count_dropped``, line 229
     - all twelve runs pass

The persistent-pin and dropped-beat pulses keep the same weakness: no run resets the core while such a beat is
at the stage that counts it. They are listed as open in the README and have no test yet.

What was not run
----------------

- The probe of the other pulses used seed 1 only and no other fault.
- No run resets the core while a persistent-pin or dropped beat is being counted (above).
