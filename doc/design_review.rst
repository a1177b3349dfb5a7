Penticton-ECC design review
===========================

The plan of Penticton-ECC was reviewed before design work by working concrete cases through it and keeping
only the faults that a case could show. Findings R1 to R11 come from the first review, and S1 to S6 from a
second pass over the plan. P1 to P3 were found at the ports and in the constraints of the released block. Each fix is now part of the Penticton-ECC specification or the Penticton-ECC
interface guide. The last column says how far the covering test or run has come as of the last change to this file. Every
bench run named there passes in ``signoff run signoff/penticton_ecc.toml --only lock,design,bench,mutants``,
and both Murphi models pass in ``make model``.

The Reed-Solomon arithmetic was checked by enumeration. Every single-pin error (36 x 255) and every byte-lane
error of two or more bits (32 x 247) satisfies exactly its own candidate. With a mark on any pin, a byte-lane
error satisfies an erasure candidate only when it has two bits and one of them is on the marked pin, and that
candidate corrects it exactly.

In the table, ``tb`` stands for ``tb/penticton_ecc_tb.sv`` with the named ``+test`` run.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 26 20 12

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run that covers it
     - Status
   * - R1
     - With pin 5 marked, an all-zero beat has a zero syndrome and so a zero ``T``. No erasure candidate
       holds, and the clean beat was poisoned, and poisoned again on its reissue.
     - Serious
     - A zero syndrome is clean whether or not a mark is set. Erasure candidates judge only beats with a
       non-zero syndrome.
     - ``tb +test=mark``
     - Specification fixed. Run passes.
   * - R2
     - Raw beats of uncorrectable first issues went through a two-entry holding register, and reads for
       reissues had priority. Three uncorrectable first issues back to back, with their reissues five cycles
       later, blocked three writes. A lost write leaked its tag.
     - Serious
     - Every first issue writes its raw beat in cycle 1 into a slot reserved in cycle 0, and every reissue
       reads in cycle 1. Each beat uses the single port once, in a fixed cycle, so nothing waits.
     - ``tb +test=retry``, with an assertion of one raw store access per cycle in every run.
       ``model/murphi/retry_pipeline.m``
     - Specification fixed. Runs and model pass.
   * - R3
     - One poisoned class served a beat that would be retried (tag 17), a beat with no free slot (tag 18) and
       a reissue that failed again (tag 19). The fabric could not tell which reads had ended, and could take a
       reused tag's data for a retry.
     - Serious
     - Two classes, 4 (retry follows) and 5 (final). A tag's read ends only with a beat of a class other
       than 4.
     - ``tb +test=retry`` for the three cases, ``tb +test=slots`` with the raw store full
     - Specification fixed. Runs pass.
   * - R4
     - A tag sent in the first cycle after a core reset was lost, and every later beat was returned under the
       next read's tag. Reads outstanding at a core reset alone did the same.
     - Serious
     - The tag link has a ready that is low in reset and for a 255-cycle drain after it. A core reset frees
       every tag and slot, and a beat that finds no tag is dropped and counted.
     - ``tb +test=core_reset``, ``model/murphi/retry_protocol.m``
     - Specification fixed. Run and model pass.
   * - R5
     - With fewer than 32 lane evaluators, a lane fault on every beat halved the pipe's rate against the
       PHY's one beat per 1.375 cycles. The fourth beat of a run missed the 10-cycle bound, and the DFI
       cannot be stalled.
     - Serious
     - Superseded by S5. Every lane candidate is evaluated in one pass, so no beat takes a second one.
     - ``tb +test=lanes`` at the PHY's peak rate, with the 10-cycle latency assertion in every run
     - Superseded by S5.
   * - R6
     - Slot state kept in the single-port 64x28 macros could neither be reset nor searched in one cycle.
       Slots in use at a core reset leaked, and the first uncorrectable beat after it could not find a free
       slot in time.
     - Serious
     - Slot occupancy, reservations and tags are flip-flops with synchronous reset, searched as a 64-bit
       vector. The 64x28 macros hold only check bits and tag.
     - ``tb +test=slots`` (all 64 slots filled), ``tb +test=core_reset`` (reset with slots in use)
     - Specification fixed. Runs pass.
   * - R7
     - The erasure error value did not fit one stage. An inversion (about 360 ps), a multiply (265 ps), the
       add of ``S0`` and the spread over the beat came to about 880 ps against 720 ps at SS.
     - Serious
     - ``1/(alpha^j + alpha^m)`` is looked up in cycle 4 and registered, outside the mark loop. Cycle 5 keeps
       only the multiply and the correction.
     - Placed timing at SS of the reconciler stages, both revisions, recorded in ``runs/NAME.rst``
     - Specification fixed. Placed at SS with +1.4 ps worst slack (``runs/place_a_5.rst``), before the clock
       tree.
   * - R8
     - The 3% IR limit could be met trivially with feed points close to ideal, and the drops of stacked
       levels add.
     - Serious, partly accepted
     - The block is flat, so the whole 3% is its own. The feed was made sparse and stated, one M8 strap of
       each net every 21.6 um, in the specification and the integration notes.
     - Static IR at the typical corner in ``signoff run signoff/penticton_ecc.toml`` and
       ``signoff/penticton_ecc_revb.toml``, recorded in ``runs/NAME.rst``
     - Specification fixed. No IR run yet, because no routed database exists.
   * - R9
     - A reissued beat that had sampled no mark could overwrite a mark that another reissued beat had set one
       cycle earlier.
     - Minor
     - The decode uses the mark sampled in cycle 2. The test whether a mark is set, and the mark write, use
       the current register in cycle 5. A register write in the same cycle wins.
     - ``tb +test=mark`` (back-to-back reissues that each find a persistent pin, and a register write at every
       offset from a hardware update), ``model/murphi/retry_pipeline.m``
     - Specification fixed. Run and model pass.
   * - R10
     - The plan took the 100,000-cell setting as the ceiling of the netlist, while the synthesized netlist may
       hold 1.5 times that, 150,000 cells.
     - Minor
     - Budget corrected.
     - Synthesis cell count in ``runs/NAME.rst``, size check of ``signoff run signoff/penticton_ecc.toml``
     - Budget corrected. 86,107 cells, 80,621 without buffers and ties (``runs/synth_2.rst``). Size check
       not run yet.
   * - R11
     - The plan's registers need about 13,000 flip-flops, not 10,000. Its 221 x 111 um outline would start
       near 48%, and revision B near 51%.
     - Minor
     - Estimate raised to 9,300 um2 of cells and about 234 x 117 um. The outline is derived from the first
       synthesis, before any kept pin is placed.
     - Utilization in ``tests/floorplan_check.tcl``, both revisions
     - Estimate corrected. The check passes on both placed revisions (44.0% and 46.9% at the start).
   * - S1
     - Read R of address X is issued, then a younger write W to X. R's beat is uncorrectable and returned with
       class 4, and by the time of the reissue W has changed X. The reissue returns W's data as clean under R's
       tag, and the raw compare of old and new data can mark a healthy pin. The block sees no addresses.
     - Serious
     - Scheduler rule that no write to an address is issued until ``sch_done`` has been given for every
       earlier read of that address.
     - ``model/murphi/retry_protocol.m`` (writes, with the rule switched off to show the fault),
       ``tb +test=random`` with a scheduler model that keeps the rule
     - Rule in the specification and the interface guide. The model passes with the rule and gives the
       counterexample without it. No bench run tests the rule.
   * - S2
     - After a core reset alone the tag link is closed. A scheduler that sends read A and holds its tag loses
       A's beat, which finds no tag, and then queues tag A. Read B's beat takes tag A, and every later read is
       off by one. A command held back instead returns after the drain and takes a new read's tag.
     - Serious
     - Scheduler rules that a read command is sent only in the cycle its tag is accepted, and that the PHY's
       read latency from that cycle is at most 255 cycles, which the 255-cycle drain covers.
     - ``tb +test=core_reset`` (tags offered in the first cycle after the reset, late beats of old reads),
       ``model/murphi/retry_protocol.m``
     - Rules in the specification and the interface guide. Run and model pass.
   * - S3
     - ``rst_n`` falls just before a clock edge. The asynchronous reset reaches the poison flip-flop of the
       fabric output before the edge and its valid flip-flop after it, so for one cycle ``fab_rd_valid`` is 1
       with poison 0. ``dfi_wrdata_en`` can likewise stay high with part of the data cleared. RTL simulation
       and timing both miss it.
     - Serious
     - A third plain flip-flop in each reset synchronizer. The logic is reset only from it, so both reset
       edges are synchronous and timed.
     - ``tests/reset_xcheck.sh``, reset paths in the timing of ``signoff run signoff/penticton_ecc.toml``,
       ``tb +test=core_reset``
     - Fixed in ``rtl/ecc_reset_sync.sv``. ``tb +test=core_reset`` and ``tests/reset_xcheck.sh`` pass, the
       latter once ``fab_rd_poison`` and ``fab_rd_class`` were given a reset. In the sign-off run of revision
       A the reset inputs are timed by their ``set_max_delay`` and the checks slack, constrained and
       crossings pass for them. Revision B is not run yet.
   * - S4
     - With two dead pins, tag 5's first issue keeps a slot, its reissue is uncorrectable again and keeps
       the slot too, and nothing frees it. Reused, tag 5 holds two slots, so the compare may use the wrong raw
       beat. After 64 such reads every transient error is final until a core reset.
     - Serious
     - A reissued beat always releases its slot after its read in cycle 1, whatever its decode.
     - ``tb +test=slots`` (one tag with two failing pins reused more than 64 times),
       ``model/murphi/retry_protocol.m`` and ``model/murphi/retry_pipeline.m`` (no two occupied slots hold
       the same tag)
     - Specification and interface guide fixed. Run and both models pass.
   * - S5
     - The first synthesis gives 52,000 cells and ``LANE_EVALUATORS`` drops to 24. With both spare cycles used
       for wires, a beat that needs a second pass would take 11 cycles, so it is poisoned and retried. A lane
       error stored in the DRAM fails the same way on the reissue, which is final, so eight lane candidates
       could never be corrected.
     - Serious
     - ``LANE_EVALUATORS`` is fixed at 32 and the option of fewer evaluators is removed. The Penticton-ECC
       statement of work plans 32, and the specification's cell limit leaves room.
     - ``tb +test=lanes`` (every lane candidate on first issue and on reissue), synthesis cell count in
       ``runs/NAME.rst``
     - Specification fixed. Run passes, and synthesis kept 32 evaluators (``runs/synth_2.rst``).
   * - S6
     - In revision A the east strip (0.05 x 234 = 11.7 um) may hold no macro, so pc1's raw store cannot be
       flush with the east edge. At the strip's boundary it leaves row pieces 11.7 um wide over its 46.8 um
       height, about 170 rows without taps, where the register port logic is placed.
     - Serious
     - Revision A keeps pc1's outer macros more than 14 um plus the halo from the east core edge. Revision B
       places them flush with its east edge.
     - Taps in every row piece in ``tests/floorplan_check.tcl`` and the tap rule of ``signoff run --early``,
       both revisions
     - Fixed in the specification and ``flow/revision_a.tcl``. Both checks pass on both placed revisions.
   * - P1
     - A register write that the ``clk`` side had carried out was acknowledged and then lost when ``rst_n``
       fell before ``reg_ack``. The core reset cleared the done flag a few cycles after it rose, and the
       ``reg_clk`` side caught that short pulse. After a short reset a read could also run twice and change
       the word that ``reg_rdata`` was sampling.
     - Serious
     - The core reset leaves the register port's done and taken flags alone. A write already done is applied
       again after the reset, and only a newly taken read loads the word.
     - ``tb +test=core_reset`` (CTRL and MARK writes met by ``rst_n`` every 0.25 ns from ``reg_req`` to
       ``reg_ack``, reads met by a short reset)
     - RTL fixed (``runs/register_port_1.rst``). Run passes, and lost 63 of 161 writes before the fix.
   * - P2
     - The shift mode held ``scan_en`` at 1 by case analysis, so no mode timed it, and the switch between
       shift and capture rested on an unchecked delay.
     - Serious
     - ``scan_en`` is timed as a signal in the shift mode at 10 ns. ``test_mode`` stays a constant, since it
       is static through a test.
     - Sign-off's timing in the shift mode, both revisions
     - Constraints fixed (``runs/register_port_1.rst``).
   * - P3
     - A write that the ``clk`` side had carried out when ``rst_n`` fell, and whose ``reg_ack`` rose during the
       core reset, was lost when ``reg_rst_n`` followed before the core reset ended. The synchronized port
       reset cleared the pending repeat although it abandoned no access.
     - Serious
     - The port reset cancels the repeat only while the taken access is still requested. At power-up the
       core is reset a second time, since no reset may clear the repeat.
     - ``tb +test=core_reset`` (CTRL and MARK writes met by ``rst_n``, acknowledged during the core reset and
       followed by ``reg_rst_n``, the resets released in both orders)
     - RTL fixed (``runs/register_port_2.rst``). Both revisions laid out anew and signed off
       (``runs/signoff_17.rst``).
