Routing of revision A
=====================

Revision A was routed by ``flow/scripts/route.tcl`` from the tree of ``cts_a_1`` and finished by
``flow/scripts/finish.tcl``. Five runs were needed before detailed routing started. Timing is at the slow
corner for setup and at both corners for hold. The routed figures come from an extraction with the platform's
``rcx_patterns.rules``, read back from SPEF at each corner, with ``flow/constraints/func.sdc`` as sign-off reads
it (scan enable held at 0).

Global route
------------

The first global route met the layer reserves (M2 0.40, M3 0.30, M4 to M7 0.20) with no overflow::

   [INFO GRT-0096] Final congestion report:
   Total          4774870       1206395           25.27%             0 /  0 /  0
   Global route, slow corner: worst setup slack -45.1 ps, TNS -2873.5 ps, worst hold slack -4.3 ps
   Global route, fast corner: worst setup slack 154.2 ps, TNS 0.0 ps, worst hold slack -11.1 ps

Repair on the global routes took four attempts:

.. list-table::
   :header-rows: 1

   * - Run
     - What was tried
     - Outcome
   * - ``route_a_1``
     - Setup and hold repair inside the router's incremental mode
     - Hold repair had not ended its first pass after ten minutes. Stopped.
   * - ``route_a_2``
     - Repair outside incremental mode, on the global routes
     - Setup reached +0.003 ps in 8 minutes. Hold repair stuck again. Stopped.
   * - ``route_a_3``
     - Hold repair on placement estimates
     - 5,438 endpoints and 8,237 buffers, because the session still had the platform's 51 ohm/um clock
       wires. Legalization in incremental mode then crashed in ``grt::GlobalRouter::addDirtyNet``.
   * - ``route_a_4``
     - The tree's wire RC, legalization outside incremental mode, a second global route
     - 527 endpoints, 506 buffers. The second routes left setup at -59.2 ps. Detailed routing stopped at
       once on ``DRT-0509`` (``-bottom_routing_layer`` is deprecated).
   * - ``route_a_5``
     - A second setup repair on the second routes, legalized in incremental mode
     - Setup +0.3 ps, hold -7.9 ps (SS) and -24.7 ps (FF) on the global routes

The trunk's guides are replaced before detailed routing, and the router kept it on its layers::

   [INFO GRT-0240] Net clock_trunk_0_net detailed route wire length: 130.00um
           Layer M6   : 126.00um
   [INFO GRT-0240] Net clock_trunk_1_net detailed route wire length: 66.54um
           Layer M7   : 57.98um

Detailed route
--------------

Detailed routing took 2 h 26 min on 8 threads, with a peak of 18.6 GB. It went from 27,815 markers after the
first pass to 4,259 after the second and 16 to 25 from the fourth on, and stopped at the 64th iteration with 19:

.. list-table::
   :header-rows: 1

   * - Markers
     - Rule and place
     - Cause and fix
   * - 15
     - Rect only on M4 and M5 at both ends of both trunk nets
     - The double width of the trunk's rule on M4 and M5 met the via stacks. The rule now covers M6 and M7
       only (in ``cts.tcl``), which revision B already uses.
   * - 4
     - M4 spacing between a pin of one raw store macro and the one below it, at y = 59.76 and 65.76 um in both
       pseudo-channels
     - ``macros.tcl`` stacks the 64x28 macros flush on the 64x256 macro, so a bottom pin touches the macro
       below. A gap of at least one M4 pitch is needed there.

Routed timing and tree
----------------------

.. code-block:: text

   Routed, clk: insertion 301.3 to 382.2 ps, mean 331.5 ps, skew 80.9 ps, port registers within 33.7 ps of the mean
   Routed, reg_clk: insertion 133.3 to 137.8 ps, mean 135.4 ps, skew 4.5 ps, port registers within 2.4 ps of the mean
   slow: setup -23.3 ps, TNS -104.8 ps, hold -14.2 ps
   fast: setup 178.3 ps, TNS 0.0 ps, hold -28.9 ps

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Tree (estimate)
     - Routed (extracted)
   * - Worst setup slack, SS
     - 0 ps
     - -27.5 ps
     - -23.3 ps
   * - Worst hold slack, FF
     - 0 ps
     - -5.7 ps
     - -28.9 ps
   * - clk insertion delay, SS
     - 350 ps at most
     - 372.4 ps
     - 382.2 ps
   * - clk skew, SS
     - 80 ps at most
     - 61.9 ps
     - 80.9 ps
   * - Port registers from the mean, SS
     - 45 ps at most
     - 31.7 ps
     - 33.7 ps
   * - Global route overflow
     - 0
     - 0
     - 0
   * - Router markers
     - 0
     -
     - 19
   * - Cells, cell area
     -
     - 103,217, 15,252.3 um2
     - 103,743, 15,291.8 um2

The worst hold path runs on a scan chain from ``u_pc0.g_write_stage[1]`` to a skid register of the return
buffer. The clock groups were balanced at the slow corner, and the skid gate's branch has a leaf stage with
long wires (70.8 ps at FF, against about 20 ps for a buffer stage), so at the fast corner the capture clock is
90 ps late against the launch. Wire delay does not scale with the cell corner, so a balance at SS alone leaves
such a skew at FF. The worst setup path, from ``u_pc1.u_syndrome`` to ``u_pc1.u_candidates``, lost 23 ps
between the global routes and the extraction.

Final stage
-----------

``finish.tcl`` placed 424,883 fillers (plain fillers in all three flavours, since each gap takes its
neighbours' threshold voltage), connected every supply pin, wrote ``6_final.odb`` and ``6_final.def`` and
streamed ``6_final.gds`` (158.6 MB) with KLayout. The three fakeram cells stay empty in the GDS, as their views
have no layout. The picture is ``6_final.png``.

Trial sign-off run
------------------

``signoff run --only layout,decks,timing`` (version 1.6d, 4 jobs) was run on this ``6_final.odb`` and
``6_final.gds`` through a scratch configuration that differed from ``signoff/layout_a.toml`` only in those two
paths. The database comes from the netlist of 256c6b0, not the committed synthesis, so the logic checks were
left out. Its findings, in its own words where quoted:

.. code-block:: text

   PASS  placement    4 of 4 items passed
   FAIL  grid         fail connected/VDD: 32 pins and shapes are cut off: u_pc0.u_retry_queue.u_raw_check_low.u_macro/VDD, ...
   FAIL  lvs          fail opens: 2 of 106189 nets open: VDD (...u_raw_check_low.u_macro/VDD on M4 ... does not reach port VDD), VSS (...)
   FAIL  electrical   fail slew/func/SS: 7 pins over; worst _135153_/A 0.3241 ns (at most 0.32)
                      fail slew/func/FF: 16 pins over; worst _097987_/A2 0.3243 ns (at most 0.32)
   PASS  parasitics   3 of 3 items passed
   PASS  corners      11 of 11 items passed
   FAIL  slack        fail setup/func/SS: -0.023323 ns, 15 of 37125 endpoints miss
                      fail hold/func/TT: -0.020912 ns, 69 endpoints; hold/func/FF: -0.028873 ns, 341 endpoints
                      (the shift mode gives the same hold figures)
   PASS  power        4 of 4 items passed
   ERROR ir           VDD is not in one piece; see the check grid
   FAIL  macros       supply/fakeram7_64x28: ...u_raw_check_low.u_macro/VSS does not reach the grid of VSS (4 faults)

Diagnosis and fixes, all in commit 4a33c58:

- The top 64x28 macro of each raw-store stack had M4 to M5 cuts but no M5 to M6 cut, because it abutted the
  macro below. ``macros.tcl`` now leaves 2.16 um between stacked macros, which also clears the four M4 spacing
  markers of the router. ``tests/floorplan_check.tcl`` has a new item, ``macro_supplies``, which fails on this
  placement (4 supply connections missing) and passes on the new one.
- The hold misses at TT and FF match the router's own extraction (-28.9 ps at FF), and the slew misses are
  within 5 ps of the limit. A scripted ECO stage (``flow/scripts/eco.tcl``) now repairs slew, setup and hold on
  the extracted wires of the routed database and routes the changed nets again.
