Clean rebuild on a new machine and sign-off of both revisions (scripts of 35786d3)
==================================================================================

The build folder of the earlier builds was not on this machine, so every stage ran again from the netlist.
``make -j 2 route-a route-b NUM_CORES=7`` rebuilt synthesis through detailed routing with the scripts of
5494127; ``make -j 2 final-a final-b`` and ``make -j 2 views-a views-b`` (both at ``NUM_CORES=7``) then ran the
ECO, the slew stage and the final stage of 35786d3 and the views; ``make signoff SIGNOFF_RECORD=--record``
found every stage up to date but revision A's slew stage (see below) and ran ``signoff run`` on both levels
side by side at 7 jobs each, with ``make checks`` on two threads beside them. The scripts of the stages before
the ECO are the same in 5494127 and 35786d3.

Stage times on this machine (15 cores, both revisions side by side at 7 threads each):

.. list-table::
   :header-rows: 1

   * - Stages
     - Wall time
   * - Synthesis, floorplans, pins, grid, taps, placement
     - 14 minutes
   * - Clock tree, global route
     - 10 minutes
   * - Detailed route
     - 24 and 25 minutes (76 in ``route_a_8`` on the earlier machine)
   * - ECO, every net routed again
     - 35 minutes
   * - Slew stage (B only; A had nothing to repair)
     - 37 minutes
   * - Final stage, views
     - about 10 minutes

The placements and global routes repeat the earlier builds' figures (``place_a_9``, ``place_b_8``,
``cts_a_8``, ``cts_b_7``, ``grt_a_9``, ``grt_b_6``). The detailed routes came out with 0 markers but other
slack than on the earlier machine on the same global routes (revision A -25.2 ps where ``route_a_8`` read
-3.4 ps), so the router's result depends on the machine or its thread timing.

ECO: wide nets split before routing
-----------------------------------

``flow/scripts/eco.tcl`` of 35786d3 splits each signal net of 32 loads or more whose slew reaches 280 ps at a
load on the routed stage's SPEF (``flow/scripts/split.tcl``), before its repairs. On revision A it split 11
nets over 37 driver clones, ``net5493`` among them (87 loads, 299.0 ps on the routed wires, into four groups
of 21 to 22), ``net5790`` (115 loads, 338.2 ps, eight groups) and 8 scan enable leaves; on revision B 11 nets
over 37 clones. Both ECOs routed every net again with 0 markers. Revision A's ECO left 0 pins over a limit on
its own extracted wires, so its slew stage copied the database; revision B's left 2 pins on a 2-load net,
which its slew stage repaired (4 cells) before routing every net again.

The copy of revision A's database kept its source's date, so the next ``make`` (that of the views, and again
that of ``make signoff``) ran the slew stage again; each time it found nothing to repair and the final stage,
whose inputs' checksums had not changed, did not run again. Commit 6c9bd0e gives a copy the present time.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup (SS)
     - Hold (SS; FF)
     - Pins over slew
     - clk insertion, skew, port registers
   * - ``eco_a_8``
     - -33.8 ps
     - 10.2 ps; -6.0 ps
     - 0
     - 302.3 to 355.0 ps, 52.7 ps, 22.4 ps
   * - ``final_a_8``
     - +5.8 ps
     - 3.7 ps; 0.5 ps
     - 0
     -
   * - ``eco_b_9``
     - -43.3 ps
     - 11.6 ps; 4.0 ps
     - 2
     - 287.6 to 361.7 ps, 74.2 ps, 37.5 ps
   * - ``slew_b_3``
     - -39.6 ps
     - 12.5 ps; 4.2 ps
     - 0
     - 287.8 to 362.4 ps, 74.7 ps, 37.8 ps
   * - ``final_b_5``
     - +6.8 ps
     - 11.9 ps; 2.1 ps
     - 0
     -

Pending rows before the sign-off runs
-------------------------------------

Two rows were stale by the flow's own figures, and a stale row fails the check that it names. Each was read
with ``signoff run --only`` on the final database, each in its own output folder:

- ``signoff run signoff/penticton_ecc_revb.toml --only ir`` on ``final_b_5``: VSS 2.7063% (18.9 mV) and VDD
  2.601% (18.2 mV) against 3%, both at pc1's east-edge check-bit macro ``u_pc1.u_retry_queue.u_raw_check_low``
  (``signoff_b_3`` read VSS 3.07%). The check failed only on the row ``penticton_ecc_revb:ir``.
- ``signoff run signoff/penticton_ecc.toml --only electrical`` on ``final_a_8``: 13 of 14 items passed, the
  14th being the row ``penticton_ecc:electrical``.

Both rows were removed before ``make signoff``.

Verdicts
--------

``make signoff SIGNOFF_RECORD=--record`` (both runs about 31 minutes at 7 jobs each):

- ``signoff_a_6`` (revision A, ``final_a_8``): **SIGNOFF PASS**, 28 checks passed; N/A: frozen, antenna,
  rebuilt, levels, faults, record.
- ``signoff_b_4`` (revision B, ``final_b_5``): **SIGNOFF PASS**, 28 checks passed; the same six N/A.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off's)
     - ``signoff_a_6``
     - ``signoff_b_4``
   * - Setup, worst over modes and corners
     - +5.8 ps (func, SS)
     - +6.8 ps (func, SS)
   * - Hold, worst
     - +0.5 ps (FF)
     - +2.1 ps (FF)
   * - Slew, worst pin (limit 320 ps)
     - 293.1 ps at SS, a scan enable pin; 0 pins over
     - 294.1 ps at SS, a scan enable pin; 0 pins over
   * - Static IR drop at TT (limit 3%)
     - VSS 2.62% (18.3 mV), VDD 2.25% (15.7 mV)
     - VSS 2.71% (18.9 mV), VDD 2.60% (18.2 mV)
   * - clk port registers from the mean (limit 45.45 ps), clock slew at TT (limit 60 ps)
     - 21.5 ps, 41.0 ps
     - 31.9 ps, 58.6 ps at ``u_pc0.u_return_buffer.fab_rd_tag[5]`` (1.4 ps under the limit)
   * - DRC markers, router markers
     - 0, 0
     - 0, 0
   * - Power at TT on the workload
     - 173.6 mW
     - 173.8 mW
   * - Wire length
     - 722,526 um
     - 739,885 um
   * - Mutants (all, control)
     - 100%, 95% (survivor 94: bit 28 of a 32-bit event counter stuck at 0)
     - the same

The electrical miss of ``signoff_a_5`` (``net5493``) and the ir miss of ``signoff_b_3`` are closed: the
first by the ECO's split of wide nets, the second by the check-bit macros' straps that reach 21.6 um on
(6d9c6ac). ``runs/signoff.csv`` was renewed by the run.

Own checks
----------

``make checks`` ran beside the sign-off runs on two threads (``build/signoff/checks.log``) and exited 1 on
the tree check alone:

.. list-table::
   :header-rows: 1

   * - Check
     - Revision A (``final_a_8``)
     - Revision B (``final_b_5``)
   * - Four-state reset
     - PASS: 21 control outputs known in 189 samples
     - same RTL
   * - Scan shift through every chain
     - PASS: 16 chains; the faulty copy fails chain 0 as it should
     - not run on B (the check reads revision A)
   * - Pin comparison
     - PASS: 1,054 north, 1,157 south and 89 west pins and ``clk`` identical
     -
   * - Floorplan check
     - PASS (utilization 43.9% at the start)
     - PASS (46.8% at the start)
   * - clk insertion at SS (plan 350 ps)
     - **FAIL** 353.9 ps at ``u_pc0.g_write_stage[1].stage_data[106]``
     - **FAIL** 362.6 ps at ``u_pc1.u_return_buffer.return_beat[80]``
   * - clk skew (plan 80 ps), port registers (plan 45 ps)
     - PASS 58.2 ps (295.7 to 353.9 ps), 21.5 ps
     - PASS 74.8 ps (287.8 to 362.6 ps), 31.9 ps
   * - SLVT share (at most 25%)
     - PASS 2.4% of 113,157 cells
     - PASS 2.6% of 111,316 cells
   * - Utilization, final (cells over core less macros)
     - 50.8%
     - 53.8%

Both insertion misses stand in ``signoff/pending`` under ``clock_insertion_a`` and ``clock_tree_b``.

The tree after this build
-------------------------

``runs/tree_root.rst`` reads these routed trees and follows two changes made after this build: the tap now
drives the tree builder's first stage (0e92bc4), which brought revision A's ECO to 339.1 ps, and an ECO rule
for late clock gates (3741551), which made revision B's tree worse and is reverted. Neither build of those
scripts reached the final stage or sign-off. The repository's head therefore holds scripts (``cts.tcl``,
``eco_slew.tcl``) newer than those that made the signed-off databases.
