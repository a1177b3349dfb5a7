The views' resolved SDC, and its guard on bad inputs
===================================================

Until 7f59364 the views stage wrote ``penticton_ecc_CORNER.sdc`` as a copy of ``flow/constraints/func.sdc``
without ``set_driving_cell``. That copy sources the sign-off command's SDC helpers (``/opt/signoff/sdc.tcl``),
whose ``at_mean_arrival`` picks each port budget's reference register from the clock arrivals when the file
is read, so it reads only on a machine that has the command, and only on this block's database. Since
7f59364 the stage writes that source copy into the results folder (``7_views_func_CORNER.sdc``), reads it, and
writes the timer's own SDC back with ``write_sdc -no_timestamp`` as the view: each port delay then names the
picked register as its ``-reference_pin``, and the file sources nothing. A guard (``helper_lines`` in
``flow/scripts/views.tcl``) stops the stage if the written file still holds a ``source`` line, an
``at_mean_arrival`` or a ``clock_arrival``.

The guard on bad inputs
-----------------------

``flow/probes/views_sdc_guard.tcl`` takes ``helper_lines`` from the stage script as written and runs it on the
files that it is given (``tclsh flow/probes/views_sdc_guard.tcl FILE...``). Run at 7f59364 on the project's
constraints and on a two-line SDC with one clock and one input delay::

    flow/constraints/func.sdc: 3 helper lines: 5: source /opt/signoff/sdc.tcl; 39: set core_clock [at_mean_arrival clk]; 40: set register_clock [at_mean_arrival reg_clk]
    /tmp/clean.sdc: 0 helper lines

``flow/constraints/shift.sdc`` gave its three lines (5, 40 and 41) as well. Each of those files, written as a
view, would have stopped the stage with the error that names them.

Round trip on the rebuilt final databases
-----------------------------------------

``flow/probes/views_sdc.tcl`` ran on ``final_a_14`` and ``final_b_12`` (the build of ``runs/signoff_9.rst``),
one thread, after the views stage and beside the two sign-off runs: each session reads the final database,
the corner's Liberty as the views stage does and the views' SPEF, then either the source constraints
(``TAG=source``) or the written view (``TAG=written``):

.. code-block:: text

   A SS source:  worst setup 6.1229 ps, worst hold 4.0293 ps, setup TNS 0.0000 ps, 2 clocks
   A SS written: worst setup 6.1229 ps, worst hold 4.0293 ps, setup TNS 0.0000 ps, 2 clocks
   A FF source:  worst setup 197.8660 ps, worst hold 2.0905 ps, setup TNS 0.0000 ps, 2 clocks
   A FF written: worst setup 197.8660 ps, worst hold 2.0905 ps, setup TNS 0.0000 ps, 2 clocks
   B SS source:  worst setup 6.0012 ps, worst hold 7.2812 ps, setup TNS 0.0000 ps, 2 clocks
   B SS written: worst setup 6.0012 ps, worst hold 7.2812 ps, setup TNS 0.0000 ps, 2 clocks
   B FF source:  worst setup 198.2367 ps, worst hold -1.4271 ps, setup TNS 0.0000 ps, 2 clocks
   B FF written: worst setup 198.2367 ps, worst hold -1.4271 ps, setup TNS 0.0000 ps, 2 clocks

The written SDC gives the figures of its source to the tenth of a femtosecond at both corners, setup and
hold. The TT views were not read back.

The -1.4 ps of hold on revision B at FF is not sign-off's figure (``signoff_b_9``: +2.1 ps at FF). It comes
from the views' constraints, which carry no ``set_driving_cell``, so every input switches in 0 ps. A
``report_checks -path_delay min`` on the written FF view (a session typed in for this note, not committed)
named the path:

.. code-block:: text

   0.00  182.79 v fab_wr_data_pc1[57] (in)
  11.83  194.62 v hold20043/Y (BUFx2_ASAP7_75t_R)
  ...
   1.27  250.29 v u_pc1.g_write_stage[0].stage_data[57]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
         251.72   data required time
          -1.43   slack (VIOLATED)

Sign-off's constraints give each input its driving cell, and its worst hold over every endpoint at FF is
+2.1 ps, so that path meets hold there. After the final stage's hold margin was raised to 5 ps, sign-off read
+5.0 ps and the zero-slew view still -1.4 ps on the same path (``runs/signoff_10.rst``). With a zero-slew edge at the pin the same input misses hold by
1.4 ps: its margin rests on the integrator's driver giving an edge no faster than sign-off's. On revision A
the zero-slew view's worst hold at FF (+2.09 ps) equals sign-off's worst, whose path runs from register to
register. The timing model carries one scalar hold value for this pin at FF (153.4 ps after
``clk`` at the pin, rise); how write_timing_model derived it from the paths was not traced. The integration
notes state the input's margin. The other revision and the other inputs were not searched for paths of this
kind beyond the worst one that each session reported.
