Hand-off views on wired clock arrivals, and the slew stage's finders on bad inputs
==================================================================================

Both probes ran on the build of ``runs/signoff_7.rst`` (``final_a_12``, ``final_b_10``), kept outside the
build folder, at one thread each while ``make signoff`` rebuilt the head in the build folder.

Views: constraints read after the wires
---------------------------------------

``flow/scripts/views.tcl`` read its SDC before the SPEF, as the ECO, slew and final stages did before
115f78a. The SDC's ``at_mean_arrival`` picks each port budget's reference register from the clock arrivals
when it is read, and read before the wires it picked one 18 ps early on revision B (``signoff_b_6``). Commit
400e866 reads the SPEF first. The views of both revisions were written again with the new script, one
session for each corner, and each Liberty table compared value by value with the views of that build
(a short Python comparison of the ``values`` rows, not committed):

.. list-table::
   :header-rows: 1

   * - Revision
     - Corner
     - Tables
     - Values changed of 38,182
     - Change
   * - A
     - SS / TT / FF
     - 9,406
     - 16,786
     - 0 to +16.0 / +10.4 / +7.5 ps
   * - B
     - SS / TT / FF
     - 9,406
     - 16,786
     - 0 to +16.3 / +10.5 / +7.5 ps

The changed tables are the clock-to-output arcs (the first is ``dfi_wrdata_en_pc0``'s ``cell_rise`` from
``clk``); no value fell. The views read before this change gave the integrator clock-to-output times up to
16 ps short at SS. The SPEF written by the slow session differs only in its date line.

The slew stage's finders on bad inputs
--------------------------------------

``flow/probes/slew_rules.tcl`` takes the slew stage's three finders and two limits from
``flow/scripts/eco_slew.tcl`` as written (``electrical_violations``, ``hold_endpoints`` with its 5 ps margin at
FF, ``slow_clock_sinks`` with its 56 ps limit at SS), counts on revision A's slew-stage database and SPEF, spoils
one place for each rule in the timer only, and counts again. Run with ``BUILD_DIR`` set to that build and
``REVISION=a``:

.. code-block:: text

   Clean: 0 pins over the slew or capacitance limit, 1 endpoints under 5 ps of hold at FF, 0 clock sinks over 56 ps of slew at SS
   Spoiled: 60 fF on u_pc1.g_write_stage\[0\].stage_data\[190\] (driver _076830_/Y); 60 ps from
     clkbuf_leaf_37_u_pc0.stage4_clk/Y to u_pc0.data_4[163]$_DFF_P_/CLK (hold at FF 10.0 ps on
     u_pc0.data_4[163]$_DFF_P_/D); 80 fF on clknet_3_3_0_u_pc0.u_candidates.output_clk (_145343_/CLK, 18.2 ps of
     slew at SS)
   After: hold slack at FF on u_pc0.data_4[163]$_DFF_P_/D -52.8 ps, slew at SS on _145343_/CLK 85.5 ps
   Spoiled: 2 pins over the slew or capacitance limit, 13 endpoints under 5 ps of hold at FF, 14 clock sinks over 56 ps of slew at SS
   PASS     electrical_violations names u_pc1.g_write_stage\[0\].stage_data\[190\]
   PASS     hold_endpoints names u_pc0.data_4[163]$_DFF_P_/D
   PASS     slow_clock_sinks names _145343_/CLK
   SLEW RULES PROBE PASS

The first trial put 25 fF on the leaf net, which took the sink from 18.2 to 34.8 ps, inside the 56 ps limit,
and the rule rightly left it out; the probe now fails when a spoiled place stays inside its rule's limit, and
the load is 80 fF. A wire delay in the timer (``set_assigned_delay``) stands for a late capture clock; the
``set_annotated_delay`` command is not in this OpenROAD build.

What was not probed: the repairs that these finders feed (the leaf buffer, the endpoint hold buffers and the
split of wide nets) were not run on the spoiled places. They have acted only on the stage's real inputs:
296 hold endpoints and one clock sink on revision B, 6 hold endpoints on revision A (``runs/signoff_7.rst``).
