Sign-off of both revisions rebuilt on a new machine, with the grid feeds in the power grid stage
===============================================================================================

The build folder of ``runs/signoff_8.rst`` was lost with its machine, so nothing of it was reused. This note
records the rebuild of both revisions from the netlist at commit 7f59364 in an empty build folder on the new
machine: ``make synth`` and the floorplan stages of both revisions (``make floorplan-a floorplan-b``) first,
3 minutes, then ``make signoff SIGNOFF_RECORD=--record``, which found synthesis and the floorplans current by
their checksums and ran every stage from placement on, the views, both sign-off runs and ``make checks`` in
2 hours 41 minutes (06:21 to 09:02, GNU ``time``: 20.1 GB peak resident). Both revisions ran side by side at
seven threads, both sign-off runs at seven jobs with ``make checks`` beside them at two threads. The figures
below are copied from the make's output, the stage logs and each level's ``report.json``, all kept outside
the repository.

What changed in the stage scripts
---------------------------------

Commit 7f59364 moves two fixes out of the ECO stage into the stages that cause them:

- The power grid stage (``flow/scripts/pdn.tcl``) now runs ``feed_cut_rails`` and ``feed_small_macros``
  (``flow/scripts/pdn_feed.tcl``, moved without change from the ECO) right after pdngen. They fed 47 rail
  crossings on revision A and 45 on revision B and added 16 M6 straps over the check-bit macros on each, the
  counts that the ECO stage reported in every build before (``eco_a_6``, ``eco_b_6``). Placement, both
  routers and every later stage now see the grid that sign-off reads.
- The placement stage renames the nets that ``repair_design`` gives their buffers' names
  (``flow/scripts/net_names.tcl``): 502 on revision A, 464 on revision B. The ECO runs the same rename for any
  net of a later stage, and found none (``ECO: renamed 0 nets``, ``0 nets renamed in the SPEF``).

The views stage now also writes a resolved SDC (``runs/probes_2.rst``).

Stage by stage
--------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Revision A
     - Revision B
   * - Synthesis (``synth_6``)
     - 87,074 cells, the netlist of ``synth_5``
     - same netlist
   * - Placement (``place_a_11``, ``place_b_10``)
     - repeats ``place_a_10``: +2.8 ps, 89,264 cells, 44.7%
     - repeats ``place_b_9``: +3.2 ps, 89,276 cells, 47.6%
   * - Clock tree (``cts_a_11``, ``cts_b_10``)
     - repeats ``cts_a_10``: -16.8 ps, hold +1.7 ps, 105,243 cells
     - -27.4 ps, hold -0.2 ps, 104,676 cells (one more than ``cts_b_9``)
   * - Global route (``grt_a_12``, ``grt_b_9``)
     - +0.6 ps after repair (``grt_a_11``: +0.3 ps); 896,949 um, no overflow
     - +0.1 ps after repair (``grt_b_8``: +0.5 ps); 927,313 um, no overflow
   * - Detailed route (``route_a_12``, ``route_b_9``)
     - 0 markers; -22.2 ps, TNS -64.7 ps (``route_a_11``: -6.9 ps); hold -15.4 ps at FF
     - 0 markers; -19.1 ps, TNS -46.8 ps (``route_b_8``: -7.4 ps); clk skew 100.5 ps
   * - ECO (``eco_a_13``, ``eco_b_14``)
     - 3,563 hold buffers, 46 clones, 0 markers, 0 pins over; -20.3 ps, hold -1.5 ps at FF
     - return and output gates strengthened, 2,606 hold buffers, 31 clones, 0 markers, 0 pins over
       (``eco_b_13``: 25); -5.7 ps, hold -8.7 ps at FF; skew 67.9 ps
   * - Slew stage (``slew_a_10``, ``slew_b_10``)
     - 11 hold endpoints, 11 hold buffers in one round, 0 markers; 14 pins over a limit after; hold +1.8 ps
       at FF
     - 330 hold endpoints, 1 slow clock sink given a leaf buffer; 361 hold buffers in three rounds (330,
       31, 0), 0 markers; 0 pins over; hold +2.2 ps at FF
   * - Final stage (``final_a_14``, ``final_b_12``)
     - 4 clock gates and 39 path cells to SLVT, 1 driver of 38 pins over 300 ps to SLVT (0 pins over the
       limit after), 1 cell slowed; +6.1 ps, hold +2.1 ps at FF
     - 1 clock gate and 71 path cells to SLVT, 1 driver of 20 pins to SLVT, 0 cells slowed; +6.0 ps, hold
       +2.1 ps at FF
   * - Views (``views_a_4``, ``views_b_3``)
     - written by ``views.tcl`` of 7f59364, with the resolved SDC at each corner
     - same

Placement and the clock trees repeat the earlier builds, so the grid feeds and the renamed nets did not
change them. From global routing on the figures differ, and the detailed routes came out 15 and 12 ps worse
than in the build before; the detailed router has not repeated exactly between builds of the same inputs
either (``runs/signoff_8.rst``), so this run does not tell the grid's share from the router's. Revision B's
route read 100.5 ps of clk skew. ``flow/probes/clock_path.tcl`` on ``route_b_9`` (one thread, beside the
run) named the same place as in ``route_b_7``: the 194 sinks after 370 ps all sit behind pc1's return gate

.. code-block:: text

   u_pc1.u_return_buffer.u_return_gate.u_cell/CLK   ICGx1_ASAP7_75t_R   (204.1, 133.9)  231.5 ps
   clkbuf_0_u_pc1.u_return_buffer.return_clk/A      BUFx12f_ASAP7_75t_SL (203.8, 134.2)  277.4 ps
   ...
   u_pc1.u_return_buffer.return_beat[102]$_DFF_P_/CLK                    (151.8, 114.2)  389.5 ps

and the ECO's late-gate rule strengthened that gate and pc1's output gate, which brought the skew to
67.9 ps. Revision B's ECO ended with no pin over a limit, where ``eco_b_13`` had left 25 for the slew stage.
Both final stages ended with more setup margin than in ``runs/signoff_8.rst`` (+6.1 and +6.0 ps against
+5.2 and +5.3 ps).

Revision A's slew stage left 14 pins over the slew or capacitance limit after its own reroute (its log gives
the count, not the pins). The final stage's rule for drivers of pins over 300 ps swapped one driver of 38
such pins to SLVT and then counted 0 pins over the limit, and sign-off's ``electrical`` check passed.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS penticton_ecc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS penticton_ecc_revb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - ``signoff_a_12`` (``final_a_14``)
     - ``signoff_b_9`` (``final_b_12``)
   * - Setup, func, SS
     - +6.1 ps, ``u_pc0.u_candidates.t[1]`` to ``_145351_/D``
     - +6.0 ps, ``u_pc0.u_candidates.t[16]`` to ``_145351_/D``
   * - Hold, worst corner
     - +2.1 ps at FF, ``u_pc0.u_return_buffer.g_skid[1].entry_beat[213]`` to
       ``g_skid[2].entry_beat[213]/SI``; +3.1 ps at TT, +4.0 ps at SS
     - +2.1 ps at FF, ``u_pc0.u_return_buffer.fab_rd_class[0]`` to ``g_skid[0].entry_beat[265]/SI``;
       +4.1 ps at TT, +7.3 ps at SS
   * - Setup, shift, SS
     - +55.3 ps, ``rst_n`` to a counter bit
     - +114.5 ps, ``rst_n`` to ``fab_rd_data[255]``
   * - Worst data slew (320 ps)
     - 293.3 ps at SS (``signoff_a_11``: 296.8 ps at FF)
     - 292.9 ps at SS (``signoff_b_8``: 293.7 ps)
   * - Clock slew at TT (60 ps)
     - 31.3 ps
     - 29.1 ps
   * - Clock latency, skew, port skew
     - 312.5 ps, 50.4 ps, 22.3 ps
     - 308.6 ps, 67.4 ps, 30.8 ps
   * - IR drop at TT (3%)
     - VSS 2.62% (18.3 mV), VDD 2.25%
     - VSS 2.71% (18.9 mV), VDD 2.60%
   * - Power at TT
     - 173.4 mW
     - 174.1 mW
   * - Cells placed, wire
     - 109,079; 719,445 um
     - 108,734; 748,954 um

The IR drop figures equal those of ``runs/signoff_8.rst`` to the tenth of a millivolt, as the grid's shapes
are the same; only the stage that adds them moved. Each sign-off run took 25 minutes. ``make checks`` passed
on both revisions: four-state reset, pin comparison (1,054 north, 1,157 south and 89 west pins and ``clk``
unchanged), scan shift through all 16 chains of revision A's final database and the faulty copy seen to fail,
both floorplan checks, and both tree checks:

.. code-block:: text

   revision A: PASS clk_insertion: 338.6 ps at most ... over 18413 sinks (at most 350 ps)
               PASS clk_skew: 54.4 ps, from 284.2 to 338.6 ps (at most 80 ps)
               PASS clk_port_registers: 2330 port registers within 22.1 ps of the mean 312.6 ps
               PASS slvt: 2.4% of 112992 cells (at most 25%)
               FIGURE utilization: 50.8%
   revision B: PASS clk_insertion: 345.2 ps at most ... over 18413 sinks (at most 350 ps)
               PASS clk_skew: 67.4 ps, from 277.9 to 345.2 ps (at most 80 ps)
               PASS clk_port_registers: 2330 port registers within 30.8 ps of the mean 308.6 ps
               PASS slvt: 2.6% of 112147 cells (at most 25%)
               FIGURE utilization: 54.0%

``runs/signoff.csv`` was renewed by the run's ``--record``.
