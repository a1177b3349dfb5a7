Hold at the data inputs repaired without the driver, and sign-off of both revisions
====================================================================================

``runs/probes_3.rst`` found 27 inputs of revision B under 5 ps of hold at FF in the views' own SDC, which has no
driving cell, and 3 under 0 ps (worst -1.43 ps, ``fab_wr_data_pc1[57]``), where sign-off's constraints, with
the driver, found none under 5 ps. Commit 7b689e3 makes the slew and final stages time hold at the data
inputs without the driving cell (``flow/scripts/undriven_hold.tcl``), and reports the final stage's slack from
the worst paths. The stages up to the ECO are unchanged.

Runs
----

On the build of ``runs/signoff_10.rst`` (its slew-stage, final and view outputs copied aside first, outside the
repository):

1. ``make -j 2 final-a final-b NUM_CORES=7`` with the scripts of 7b689e3 before the final report's change,
   13:00 to 13:47: both slew stages and both final stages.
2. The final stage's closing line read -914.4 ps of setup at SS and -729.1 ps at FF on revision A. A fresh
   session on the written database read +5.7 ps, and a copy of the stage cut before that line (not
   committed) showed the cause:

   .. code-block:: text

      report_checks -path_delay max -corner slow:  5.7 slack (MET), u_pc0.u_candidates.t[20] to _145351_/D
      DBG worst before update: -914.3925098109455
      DBG worst after network_changed: 1.0000000190432691e+42

   ``sta::worst_slack``, which the stage's ``report_slack`` reads, kept a stale figure after the stage's
   cell swaps, while the path search that every decision of the stage reads was right. The stage now reports
   from the worst path of each path group and sums every endpoint under 0 ps. Revision B's line had read
   correctly.
3. ``make signoff SIGNOFF_RECORD=--record`` at 7b689e3, 13:58 to 14:30: both final stages again (the report
   only; revision B's final database came out byte-identical, so its views, written by ``make views-b``
   between steps 1 and 2, stood), revision A's
   views, both sign-off runs at 7 jobs and ``make checks`` beside them.

Slew stage
----------

.. code-block:: text

   revision A: Slew round: 24 endpoints under 5 ps of hold at FF on the ECO's extracted wires   (11 before)
               Slew round: 24 hold buffers placed by pin
               Slew round routed: 0 violations
               After the slew round, slow corner: worst setup slack -26.0 ps, TNS -46.9 ps, worst hold slack 7.8 ps
   revision B: Slew round: 378 endpoints under 5 ps of hold at FF on the ECO's extracted wires  (330 before)
               Slew round: 409 hold buffers placed by pin
               Slew round routed: 0 violations
               After the slew round, slow corner: worst setup slack -3.1 ps, TNS -3.1 ps, worst hold slack 7.7 ps

Each stage routed every signal net again in its guides. Revision A's setup after the round (-26.0 ps) is close
to ``slew_a_10``'s (-26.3 ps); revision B's came out at -3.1 ps against -10.6 ps. The router does not repeat
exactly, so this run does not separate the 48 new hold buffers' share from the router's.

Final stage
-----------

.. code-block:: text

   revision A:   Swapped 4 clock gates to SLVT for their enable's setup
                 Swapped 17 cells of late paths to SLVT
                 Slowed 109 cells of short paths by one threshold voltage
                 Final, slow corner: worst setup slack 5.7 ps, TNS 0.0 ps, worst hold slack 7.8 ps, hold TNS 0.0 ps (worst paths)
                 Final, fast corner: worst setup slack 190.5 ps, TNS 0.0 ps, worst hold slack 5.0 ps, hold TNS 0.0 ps (worst paths)
   revision B:   Swapped 1 clock gates to SLVT for their enable's setup
                 Swapped 70 cells of late paths to SLVT
                 Slowed 29 cells of short paths by one threshold voltage
                 Final, slow corner: worst setup slack 6.4 ps, TNS 0.0 ps, worst hold slack 7.9 ps, hold TNS 0.0 ps (worst paths)
                 Final, fast corner: worst setup slack 195.0 ps, TNS 0.0 ps, worst hold slack 5.0 ps, hold TNS 0.0 ps (worst paths)

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS penticton_ecc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS penticton_ecc_revb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - ``signoff_a_14`` (``final_a_16``)
     - ``signoff_b_11`` (``final_b_14``)
   * - Setup, func, SS
     - +5.7 ps, ``u_pc0.u_candidates.t[20]`` to ``_145351_/D`` (``signoff_a_13``: +6.1 ps)
     - +6.4 ps, ``u_pc1.u_candidates.t[5]`` to ``_145365_/D`` (+6.0 ps)
   * - Hold at FF
     - +5.0 ps (+5.0 ps)
     - +5.0 ps (+5.0 ps)
   * - Hold at TT
     - +7.7 ps (+7.1 ps)
     - +5.5 ps (+5.6 ps)
   * - Hold at SS
     - +7.8 ps (+6.4 ps)
     - +7.9 ps (+8.1 ps)
   * - Worst data slew, SS
     - 291.1 ps (293.0 ps)
     - 293.4 ps (292.9 ps)
   * - IR drop at TT, VSS / VDD
     - 2.62% / 2.25% (same)
     - 2.71% / 2.60% (same)
   * - Clock latency, skew, port skew, clock slew
     - 312.3, 50.5, 21.4, 30.9 ps
     - 308.4, 67.4, 30.4, 27.6 ps
   * - Power at TT
     - 173.4 mW
     - 174.1 mW
   * - Cells placed, wire
     - 109,092; 719,427 um
     - 108,782; 749,863 um

``make checks`` passed on both revisions: four-state reset, pin comparison, scan shift through all 16 chains
and its check failing on the faulty copy, the floorplan checks and the tree checks (A: clk insertion 283.6 to
337.8 ps, skew 54.2 ps, port registers 21.4 ps, SLVT 2.4% of 113,005 cells, utilization 50.8%; B: 278.0 to
345.4 ps, 67.4 ps, 30.4 ps, 2.6% of 112,195 cells, 54.0%).

Inputs in the views
-------------------

``flow/probes/port_hold.tcl`` on the new views at FF, one thread a session, beside the sign-off runs:

.. code-block:: text

   PORT HOLD a view FF: 1150 ports timed, 28 without a hold path, 0 under 5 ps, 0 under 0 ps; worst hold of every path 5.03 ps
   PORT HOLD b view FF: 1150 ports timed, 28 without a hold path, 0 under 5 ps, 0 under 0 ps; worst hold of every path 5.00 ps
   PORT HOLD a flow FF: 1152 ports timed, 26 without a hold path, 2 under 5 ps, 0 under 0 ps; worst hold of every path 4.94 ps
   PORT HOLD b flow FF: 1152 ports timed, 26 without a hold path, 0 under 5 ps, 0 under 0 ps; worst hold of every path 5.00 ps

Revision B's view, which read -1.43 ps and 27 inputs under 5 ps on ``final_b_13``, now reads no input under 5
ps. The two ports of revision A at 4.94 ps in the flow's constraints (``fab_wr_data_pc1[213]``,
``fab_wr_data_pc0[8]``) are on the views' SPEF, extracted from the final database; the final stage timed them
on the slew stage's SPEF and held them to 5 ps there.
Afterwards, at 82cd864, the same probe on the TT and SS views and on the driven constraints at TT:

.. code-block:: text

   PORT HOLD a view SS:   1150 ports timed, 28 without a hold path, 0 under 5 ps, 0 under 0 ps; worst hold of every path 7.83 ps, worst setup 5.72 ps
   PORT HOLD b view SS:   1150 ports timed, 28 without a hold path, 0 under 5 ps, 0 under 0 ps; worst hold of every path 7.94 ps, worst setup 6.40 ps
   PORT HOLD a view TT:   1150 ports timed, 28 without a hold path, 0 under 5 ps, 0 under 0 ps; worst hold of every path 7.73 ps
   PORT HOLD b view TT:   1150 ports timed, 28 without a hold path, 0 under 5 ps, 0 under 0 ps; worst hold of every path 5.53 ps
   PORT HOLD a driven TT: 1150 ports timed, 28 without a hold path, 0 under 5 ps, 0 under 0 ps; worst hold of every path 7.73 ps
   PORT HOLD b driven TT: 1150 ports timed, 28 without a hold path, 0 under 5 ps, 0 under 0 ps; worst hold of every path 5.53 ps

No input of either revision is under 5 ps at any corner in the views. The worst figures of every path equal
sign-off's to the hundredth of a ps (A: setup 5.72 ps at SS, hold 7.73 ps at TT; B: setup 6.40 ps, hold 7.94
ps at SS and 5.53 ps at TT), so the views' SDC and SPEF time the block as sign-off does.

What stays open
---------------

Setup is thin on both revisions (+5.7 and +6.4 ps), and revision A lost 0.4 ps against ``signoff_a_13``. Hold
at FF is the final stage's 5 ps margin on both. TT hold (+5.5 ps on B) is timed by sign-off alone.
