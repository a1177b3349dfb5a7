Sign-off of both revisions rebuilt from the netlist on the head's scripts
=========================================================================

``runs/signoff_7.rst`` signed off both revisions on stages seeded from a second work tree. This note records
the run that rebuilt everything in this repository's build folder: ``make signoff SIGNOFF_RECORD=--record``
at commit 400e866, started at 02:58 with an empty build folder (the earlier build moved aside) and finished
at 06:04, 3 hours 6 minutes. Both revisions ran side by side at seven threads, both sign-off runs at seven
jobs with ``make checks`` beside them at two threads. The stage scripts of 400e866 are those of the head;
later commits touched only the Makefile's ``test`` target, tests and probes. Log: the make's output, kept
outside the repository; the figures below are copied from it, from the stage logs and from each level's
``report.json``.

Stage by stage
--------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Revision A
     - Revision B
   * - Synthesis (``synth_5``)
     - 87,074 cells, the netlist of ``synth_4`` apart from source paths in its attributes
     - same netlist
   * - Placement (``place_a_10``, ``place_b_9``)
     - repeats ``place_a_9``: +2.8 ps, 89,264 cells, 44.7%
     - repeats ``place_b_8``: +3.2 ps, 89,276 cells, 47.6%
   * - Clock tree (``cts_a_10``, ``cts_b_9``)
     - after repair repeats ``cts_a_9``: -16.8 ps, hold +1.7 ps, 105,243 cells
     - after repair repeats ``cts_b_8``: -27.4 ps, hold -0.2 ps, 104,675 cells
   * - Global route (``grt_a_11``, ``grt_b_8``)
     - +0.3 ps after repair (``grt_a_10``: +0.1 ps); 897,077 um, no overflow
     - repeats ``grt_b_7``: +0.5 ps, 928,246 um, no overflow
   * - Detailed route (``route_a_11``, ``route_b_8``)
     - 0 markers; -6.9 ps, TNS -7.0 ps (``route_a_10``: -21.8 ps); hold -13.6 ps at FF
     - 0 markers; -7.4 ps, TNS -32.8 ps (``route_b_7``: -9.5 ps); hold -24.9 ps at FF
   * - ECO (``eco_a_12``, ``eco_b_13``)
     - 3,205 hold buffers, 43 clones, 0 markers, 0 pins over; -22.7 ps, hold -2.1 ps at FF
     - return gate strengthened, 2,684 hold buffers, 31 clones, 0 markers, 25 pins over; -16.5 ps, hold
       -22.1 ps at FF
   * - Slew stage (``slew_a_9``, ``slew_b_9``)
     - 9 hold endpoints, 9 hold buffers in one round, 0 markers; hold +5.0 ps at FF
     - 25 pins over (one scan enable net split), 333 hold endpoints, 1 slow clock sink given a leaf
       buffer; 470 hold buffers in four rounds (334, 122, 14, 0), 0 markers; hold +1.8 ps at FF, 0 pins
       over
   * - Final stage (``final_a_13``, ``final_b_11``)
     - 4 clock gates and 56 path cells to SLVT, 7 cells slowed for hold; +5.2 ps, hold +2.3 ps at FF
     - 8 clock gates and 52 path cells to SLVT, 9 cells slowed; +5.3 ps, hold +2.2 ps at FF
   * - Views (``views_a_3``, ``views_b_2``)
     - written by ``views.tcl`` of 400e866, the wires read before the constraints
     - same

The placements and trees repeat the earlier builds of the same scripts. The global and detailed routes of
revision A do not: its global route ends at +0.3 ps against +0.1 ps and its detailed route at -6.9 ps
against -21.8 ps, from inputs that the logs show as the same netlist and placement. Revision B's global
route repeats to the micron and its detailed route differs (-7.4 ps against -9.5 ps). The ECO and the final
stage took both to positive slack again.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS penticton_ecc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS penticton_ecc_revb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - ``signoff_a_11`` (``final_a_13``)
     - ``signoff_b_8`` (``final_b_11``)
   * - Setup, func, SS
     - +5.2 ps, ``u_pc0.u_reconciler.mark_pin[4]`` to ``u_pc0.u_candidates.t[9]``
     - +5.3 ps, ``u_pc1.u_candidates.t[5]`` to ``_145365_/D``
   * - Hold, worst corner
     - +1.6 ps at TT, ``u_pc0.u_return_buffer.g_skid[3].entry_beat[248]`` to ``taken_valid/SI``; +2.3 ps
       at FF
     - +2.2 ps at FF, ``u_pc1.u_return_buffer.g_skid[1].entry_beat[33]`` to ``fab_rd_data[2]/SI``; +4.3
       ps at TT
   * - Setup, shift, SS
     - +51.5 ps, ``rst_n`` to a counter bit
     - +85.2 ps, ``rst_n`` to ``fab_rd_data[255]``
   * - Worst data slew (320 ps)
     - 296.8 ps at FF (``signoff_a_10``: 291.5 ps)
     - 293.7 ps at SS (``signoff_b_7``: 308.6 ps)
   * - Clock slew at TT (60 ps)
     - 30.9 ps
     - 28.1 ps
   * - Clock latency, skew, port skew at SS
     - 312.9 ps, 46.6 ps, 21.0 ps
     - 307.0 ps, 72.1 ps, 30.9 ps
   * - IR drop at TT (3%)
     - VSS 2.62% (18.3 mV), VDD 2.25%
     - VSS 2.71% (18.9 mV), VDD 2.60%
   * - Power at TT
     - 173.3 mW
     - 174.1 mW
   * - Cells placed, wire
     - 108,725; 717,934 um
     - 108,928; 749,371 um

Each sign-off run took 25 minutes. ``make checks`` passed on both revisions: four-state reset, pin comparison
(1,054 north, 1,157 south and 89 west pins and ``clk`` unchanged, 79 east pins moved), scan shift through all 16
chains of revision A's final database and the faulty copy seen to fail, both floorplan checks, and both tree
checks:

.. code-block:: text

   revision A: PASS clk_insertion: 338.9 ps at most ... over 18413 sinks (at most 350 ps)
               PASS clk_skew: 51.6 ps, from 287.3 to 338.9 ps (at most 80 ps)
               PASS clk_port_registers: 2330 port registers within 21.0 ps of the mean 312.9 ps
               PASS slvt: 2.5% of 112638 cells (at most 25%); utilization 50.7%
   revision B: PASS clk_insertion: 344.7 ps at most ... over 18413 sinks (at most 350 ps)
               PASS clk_skew: 68.6 ps, from 276.1 to 344.7 ps (at most 80 ps)
               PASS clk_port_registers: 2330 port registers within 30.9 ps of the mean 307.0 ps
               PASS slvt: 2.5% of 112341 cells (at most 25%); utilization 54.0%

What this run closes: the head's stage scripts have now been run from the netlist to GDS, views and
sign-off in one ``make signoff``, in an empty build folder, and both levels read SIGNOFF PASS with every own
check passing. Revision B's thin margins of ``signoff_b_7`` moved: its worst data slew fell from 308.6 to
293.7 ps and its hold rose from +1.4 to +2.2 ps; revision A's hold at TT fell from +2.9 to +1.6 ps. These
are the router's spread between two runs of the same scripts, not the effect of a change.
