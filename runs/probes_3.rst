Hold at every input port without the input driver
=================================================

The views' timing models and SDC are written without ``set_driving_cell`` (``flow/scripts/views.tcl``), so at
the integrator's level an input may switch in 0 ps. ``runs/probes_2.rst`` found revision B's worst hold path in
that view, from ``fab_wr_data_pc1[57]``, at -1.43 ps at FF, where sign-off, which drives every input from a
``BUFx2_ASAP7_75t_R``, found every hold path met; the other inputs were not searched then.

The probe
---------

``flow/probes/port_hold.tcl`` reads the final database, the corner's Liberty as the views stage does and the
views' SPEF, then one of three sets of constraints: ``TAG=view``, the view's resolved SDC (no driver);
``TAG=driven``, the functional constraints as sign-off reads them; ``TAG=flow``, the constraints that the slew
and final stages read since 7b689e3 (below). It finds the worst hold path from each input port one port at a
time, so that no port hides behind another path to the same endpoint, and prints the counts under 5 ps and
under 0 ps, the worst hold and setup of every path, the ports with no hold path by name and each port under
5 ps with its slack and endpoint.

Search on the signed-off build (``final_a_15``, ``final_b_13``)
-----------------------------------------------------------------

Run at 998877c plus the probe, one thread a session, on the databases and views of ``runs/signoff_10.rst``:

.. code-block:: text

   PORT HOLD a driven FF: 1150 ports timed, 28 without a hold path, 0 under 5 ps, 0 under 0 ps
   PORT HOLD a view FF:   1150 ports timed, 28 without a hold path, 0 under 5 ps, 0 under 0 ps
   PORT HOLD b driven FF: 1150 ports timed, 28 without a hold path, 0 under 5 ps, 0 under 0 ps
   PORT HOLD b view FF:   1150 ports timed, 28 without a hold path, 27 under 5 ps, 3 under 0 ps
        -1.43 ps  fab_wr_data_pc1[57] -> u_pc1.g_write_stage[0].stage_data[57]$_DFF_P_/D
        -0.56 ps  fab_wr_data_pc1[65] -> u_pc1.g_write_stage[0].stage_data[65]$_DFF_P_/D
        -0.00 ps  fab_wr_data_pc1[18] -> u_pc1.g_write_stage[0].stage_data[18]$_DFF_P_/D
         2.52 ps  fab_wr_data_pc1[89] -> u_pc1.g_write_stage[0].stage_data[89]$_DFF_P_/D
         ... 23 more fab_wr_data_pc1 bits up to 4.95 ps, all into pc1's first write stage

At SS and TT no input of either revision was under 5 ps with or without the driver. The 28 ports without a
hold path are ``rst_n``, ``reg_rst_n``, ``scan_en``, ``test_mode`` (held by case analysis in the functional
mode; the resets also have no hold check by their written reason) and ``reg_wdata[7:6]`` and
``reg_wdata[31:10]``: the register map reads bits 0 to 5, 8 and 9 of the write data only
(``rtl/ecc_registers.sv``), so synthesis kept no holding register for the others. The 27 ports of revision B
are the probe's bad input: each is named with its endpoint, while the driven constraints name none.

With the driver, the port's arrival carries the driver's delay (5.7 ps at FF for ``fab_wr_data_pc1[57]``) and
a 13 ps edge; without it the first hold buffer switches from a 0 ps edge, and the path is 7.0 ps shorter
(driven +5.56 ps, view -1.43 ps).

The change (7b689e3)
--------------------

``flow/scripts/undriven_hold.tcl`` writes a copy of ``flow/constraints/func.sdc`` into the results folder in
which the driving cell applies to the late analysis only (``set_driving_cell -max``), reads it, and gives the
clock ports their driving cell for the early analysis as well, so that setup keeps the driver's delay, the
clock arrivals stay sign-off's, and hold sees each data input switch in 0 ps as the views do. The slew stage
(``flow/scripts/eco_slew.tcl``) and the final stage (``flow/scripts/finish.tcl``) read it in place of
``read_built_constraints``; the stages up to the ECO are unchanged. A driving cell line of another form, or
more than one, stops the stage. On copies of the constraints in a scratch folder (not committed):

.. code-block:: text

   set_driving_cell without -pin:  undriven hold: driving cell line not understood: set_driving_cell -lib_cell BUFx2_ASAP7_75t_R [all_inputs]
   a second set_driving_cell line: undriven hold: 2 driving cell lines in flow/constraints/func.sdc, one expected

With these constraints (``TAG=flow``) the same databases read, at FF:

.. code-block:: text

   PORT HOLD a flow FF: 1152 ports timed, 26 without a hold path, 16 under 5 ps, 0 under 0 ps; worst hold of every path 3.74 ps
   PORT HOLD b flow FF: 1152 ports timed, 26 without a hold path, 51 under 5 ps, 3 under 0 ps; worst hold of every path -3.23 ps

and at SS the worst setup and hold of every path equal the driven constraints' (A +6.12 and +6.40 ps, B +6.00
and +8.09 ps). ``scan_en`` and ``test_mode`` are timed here because the flow frees them. The flow's figures
are up to 1.8 ps worse than the view's: ``fab_wr_data_pc1[57]`` reads -3.23 ps against -1.43 ps, because the
driven clock port's pin capacitance differs between the early and the late analysis (2.42 against 3.01 fF on
``clk``), which adds 1.43 ps to the capture clock and gets no reconvergence credit in these sessions. That is
also sign-off's clock, so the flow holds the inputs to a zero-slew edge under sign-off's clock arrivals.

Result on the rebuilt slew and final stages
-------------------------------------------

After 7b689e3 the slew stages placed 24 (A) and 378 (B) hold buffers in place of 11 and 330, and on the new
views at FF no input of either revision is under 5 ps without the driver (revision B's worst +5.00 ps, against
-1.43 ps before). Both revisions read SIGNOFF PASS (``runs/signoff_11.rst``).
