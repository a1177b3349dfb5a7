Persistent-pin and dropped-beat counts held through a core reset
================================================================

The faults
----------

``rtl/ecc_pseudo_channel.sv`` registers two more counter pulses that a core reset must clear: the
persistent-pin pulse of the beat that stage 7 writes into the return buffer (line 460, ``count_persistent``),
and the dropped-beat pulse of a PHY beat that finds the tag queue empty in cycle 1 (line 229,
``count_dropped``). Each fault makes one reset an empty statement. The RTL was not changed; the faults were
tried in copies outside the repository.

Without its reset, a pulse register keeps through a core reset the value that it had when the reset began, and
the counter counts it once after the reset. The interface guide (section Resets of one domain) has a core reset
clear every beat in the pipes and the counters, so ``PERSISTENT`` and ``DROPPED`` must then count only beats
taken after the reset. With the bench of cbcc769 both faults passed all twelve runs at seed 1
(``runs/counter_reset_1.rst``): no run reset the core while a reissue that finds a persistent pin was at stage
6, or while a beat into an empty tag queue was at stage 0.

The new tests
-------------

``test_core_reset`` gained two sections after the reset in a stream of uncorrectable beats (d48e9e1).

Persistent pins. ``CTRL`` is written 0x033: correction and retry on, automatic marking off, so that no mark
makes a later first issue correctable. Each pseudo-channel gets 40 reads whose first issue has three bad pins,
one of them a fixed pin (8 on pc0, 25 on pc1) with a value kept for the read's reissue, and is uncorrectable
(new function ``add_persistent_stream_read``). Every first issue returns class 4 and keeps a raw store slot.
The bench takes every retry request and holds the reissues, and the new task ``wait_reissues_held`` waits
until 40 reissues wait on each pseudo-channel with nothing else in flight, which it requires within 4,000
cycles. The reissues are then offered in every cycle at a fixed PHY latency of 24 cycles; each has only the
fixed pin wrong and is corrected with class 1 as a persistent pin. After 16 back-to-back beats on both PHY
inputs, ``rst_n`` falls for 6 cycles. Once the channels are quiet every register is read and compared with the
model: no reissue after the reset holds a slot, so ``PERSISTENT`` must read 0.

Dropped beats. With no read outstanding, 24 beats that no read asked for arrive back to back on both pseudo-
channels. After 16 of them ``rst_n`` falls for 12 cycles, so the last beat arrives 8 cycles after it falls, while
the internal reset still holds. The model counts a beat near the end of the reset as possibly counted or not, since
the synchronizer's release is known only to a window of cycles; a stream that went on past the reset, as in a first
draft of this section with 40 beats, let the held pulse hide in that window, and the fault passed at seeds 1, 7 and
23. With the stream ending inside the reset the model expects ``DROPPED`` to read 0.

The stream wait of ``runs/counter_reset_1.rst`` is renamed ``wait_beat_stream`` and names the stream in its
message. The ``core_reset`` run grew from 157,894 to 162,224 cycles.

Runs of ``+test=core_reset`` with the bench build options of sign-off 1.6d (Verilator 5.046):

.. code-block:: text

   Head RTL, seeds 1, 7 and 23, and seed 1 with +verilator+rand+reset+2:
   core_reset: 16 back-to-back reissues that find a persistent pin on both pseudo-channels at cycle 18853
   core_reset: 16 back-to-back beats with no read outstanding on both pseudo-channels at cycle 20921
   BENCH PASS

   Copy without the reset of count_persistent, same four runs:
   cycle 19756 ERROR pc0: PERSISTENT reads 1, expected 0
   cycle 20547 ERROR pc1: PERSISTENT reads 1, expected 0
   BENCH FAIL: 2 failures in test core_reset, first: pc0: PERSISTENT reads 1, expected 0

   Copy without the reset of count_dropped, same four runs:
   cycle 21734 ERROR pc0: DROPPED reads 1, expected 0
   cycle 22525 ERROR pc1: DROPPED reads 1, expected 0
   BENCH FAIL: 2 failures in test core_reset, first: pc0: DROPPED reads 1, expected 0

   Copy of the bench that holds the retry link in the persistent section, so that no reissue is queued
   (the new guard's bad input), seed 1:
   cycle 22733 ERROR bench: 40 reissues expected on each pseudo-channel, 0 and 0 held
   cycle 24732 ERROR bench: no 16 back-to-back PHY beats on both pseudo-channels in 2000 cycles
   BENCH FAIL: 2 failures in test core_reset, ...

Each fault fails the run on both pseudo-channels.

``make test-bench NUM_CORES=2`` (``signoff run signoff/penticton_ecc.toml --only lock,design,bench,coverage,mutants
-j 2``) at d48e9e1, run ``bench_signoff_4``: lock, design, bench (16 of 16), coverage and mutants pass; 281.6 Gb/s
read and write; lines 100% (747 of 747), branches 97.8% (220 of 225); mutants 30 of 30 and 19 of 20 in control
logic, the one survivor being mutant 95 as before, which the counter span check catches. ``.ci/run``
(``make test``, with ``make test-counters``) passed in a fresh clone at a1eb62b with an empty ``HOME``, in 25
minutes.

What was not run
----------------

- The other eleven runs were not run with either fault; ``core_reset`` alone was.
- No other fault was tried against the new sections.
