Sign-off of both revisions by make signoff
==========================================

``make signoff SIGNOFF_RECORD=--record`` ran as one command on this build (commit bc077b0 for the scripts;
``runs/eco_3.rst`` for the stages). Its global and detailed routes had been built by ``make route-a route-b``
from the same scripts just before, so the command rebuilt the ECO, the final stage (twice, see below) and the
views of both revisions, ran ``signoff run`` on both levels side by side at 7 jobs each (``signoff_a_4``,
``signoff_b_2``), and then ``make checks``.

The final stage ran twice for each revision: ``finish.tcl`` was committed while the first ``make`` inside
``make signoff`` was in its ECOs, so the first run read the new script under the old checksum record, and the
views' ``make`` found the record changed and ran the stage again on the same inputs. Its log lines repeat.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Check
     - ``signoff_a_4`` (revision A, ``final_a_6``)
     - ``signoff_b_2`` (revision B, ``final_b_3``)
   * - slack
     - FAIL: hold -1.8 ps at FF (2 endpoints) and -0.65 ps at SS (1), both modes; setup met
     - passes (the pending row of ``signoff_b_1`` is stale)
   * - electrical
     - FAIL: slew over 320 ps on 10 pins at SS, 11 at TT, 19 at FF, up to 340.3 ps, one net
     - passes (stale row)
   * - clocks
     - passes
     - passes (stale row)
   * - ir
     - passes on both rails (the VSS row of ``signoff_a_3`` is stale)
     - VSS 3.07% (21.5 mV) at pc1's ``u_raw_check_low`` by the east edge; VDD passes
   * - lvs
     - FAIL: gds/wires, 20 M2 shapes of the database missing from the GDS
     - FAIL: gds/wires, 264 M2 shapes missing
   * - drc
     - FAIL: V1.M2.EN.2 24,683, M3.S.6 1,952, M2.S.6 311, V1.S.3 12, M2.S.2 1, and gds/wires
     - FAIL: V1.M2.EN.2 24,971, M3.S.6 2,037, M2.S.6 279, V1.S.3 5, M4.S.2 2, and gds/wires
   * - every other check
     - passes
     - passes

What the run shows
------------------

The ECO's two changes did what they were for where they could. The check-bit macros' M6 feed straps took
revision A's VSS drop under 3% (the check passes on both rails; ``signoff_a_3`` read 3.48%) and revision B's
from 3.65% to 3.07% at the macro flush with its east edge. The slew round cleared revision B's 20 pins and with
them its ``electrical`` check, and revision B now passes ``slack``, ``electrical`` and ``clocks``, which all
failed in ``signoff_b_1``.

The slew round also broke the layout of both revisions. The ECO extracted its wires, repaired, routed a second
time and only then wrote its database; the database before this change was written straight after routing,
because extraction in the session drops the router's patches (``flow/scripts/eco.tcl``). The GDS of this
build lacks small M2 rectangles that the last one had: at (96.3, 28.3) um in revision B, the GDS of
``final_b_2`` has an M2 patch from x = 96.286 to 96.309 um next to a VIA12, and that of ``final_b_3`` does not
(read with KLayout from both GDS files). Without them V1's enclosure by M2 and the M2 and M3 corner spacing
fail all over the die. Where the second routing ran, the DEF also holds M2 paths with short end segments;
KLayout joined them with a warning (23 in revision A's GDS log, 266 in B's, none in ``final_b_2``'s), and
sign-off's gds/wires lists 20 and 264 missing M2 shapes. Whether the extraction or the second routing dropped
the patches was not isolated. ``flow/scripts/eco.tcl`` now writes its database before extraction again and has
no slew round; the round has to come back as a stage of its own that reads the ECO's database.

Revision A's slew round did not reach its net (``net5493``, ``runs/eco_3.rst``), and revision A's hold misses
(-1.8 ps into pc1's return buffer SRAM, -0.65 ps into a skid pointer's scan input) come from the ECO's
routing after its hold repair.

Own checks
----------

``make checks`` ran last inside ``make signoff``, on the final databases ``final_a_6`` and ``final_b_3``, and
exited 1 for the two insertion misses below.

.. list-table::
   :header-rows: 1

   * - Check
     - Revision A
     - Revision B
   * - ``tests/reset_xcheck.sh`` (four-state reset)
     - passes: 21 control outputs known in 189 samples up to 245 ns
     - same RTL
   * - ``tests/pin_compare.tcl``
     - 1,054 north, 1,157 south and 89 west pins and ``clk`` unmoved; 79 east pins moved, as planned
     -
   * - ``tests/scan_shift.sh`` on the final database; ``tests/scan_shift_fault.sh``
     - passes on all 16 chains; the faulty copy fails on chain 0, as it should
     - not run on revision B (the rule runs it on revision A only)
   * - ``tests/floorplan_check.tcl``
     - passes
     - passes
   * - ``tests/tree_check.tcl``
     - clk insertion 355.2 ps (FAIL, at most 350 ps), skew 58.7 ps, port registers within 27.1 ps of the mean,
       SLVT 2.4% of 113,230 cells, utilization 50.8% (final)
     - clk insertion 363.7 ps (FAIL), skew 74.9 ps, port registers within 31.3 ps, SLVT 2.6% of 111,279 cells,
       utilization 53.7% (final)
