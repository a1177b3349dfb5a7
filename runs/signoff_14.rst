Both revisions laid out again for the register port repair
==========================================================

The register port repair and the scan enable's constraints (commit f501735, ``runs/register_port_1.rst``)
change the netlist and the shift mode, so both revisions were laid out again by ``make signoff
SIGNOFF_RECORD=--record`` in a fresh clone with an empty build folder, at the thread counts that the Makefile
pins. Its third pass reads SIGNOFF PASS on both levels; revision B's clock insertion misses the tree check by 1.6 ps.

First pass and the ECO stage's fix
----------------------------------

The first pass ran at f501735 from 15:12 and was stopped in the slew stage at 17:10. Synthesis gave 86,679
cells against 87,074 before, and the placement and tree changed with it. The ECO stage ended far short of
setup:

.. code-block:: text

   Revision A: After ECO, slow corner: worst setup slack -44.0 ps, TNS -104.9 ps
   Revision B: After ECO, slow corner: worst setup slack -66.9 ps, TNS -303.1 ps

   Startpoint: fab_rd_ready_pc1 (input port clocked by clk)
   Endpoint: u_pc1.u_return_buffer.g_skid[3].u_skid_gate.u_cell
     1    4.01   28.53   13.64  808.35 v fab_rd_ready_pc1 (in)
     1    0.59   10.97   34.91  843.26 v hold25864/Y (BUFx2_ASAP7_75t_R)
     1    4.54   32.09   40.08  883.33 v hold22887/Y (BUFx2_ASAP7_75t_R)
     3   12.44   31.11   32.58  915.91 v hold22682/Y (BUFx4f_ASAP7_75t_SL)
   ...                                   -66.93   slack (VIOLATED)

``fab_rd_ready_pc1`` feeds pc1's output registers and, through four gates, the enables of its skid and output
gates, which the tree clocks about 185 ps after the pin against 345 ps at the budget's reference register.
Hold repair, which may break setup (``-allow_setup_violations``), had put 107 ps of buffers on the stem for
the registers. The global route stage left one of them (``hold22682``) and the ECO's repair added two.

Commits 14aad89 to e6f83cd change the ECO stage. Before its repairs, it removes each hold
buffer on a clock gate enable path under 50 ps of setup at the slow corner, and after setup repair it marks the
nets of those paths dont_touch for ``repair_timing -hold``, so that hold is repaired on the branches to the
registers. ``remove_buffers`` stopped the incremental global route (GRT-0703), so the buffer's loads are moved
to its input net by hand. Two more tries failed on path points without a pin and on a port's net before the
stage ran through. The stages up to the route were not run again.

.. code-block:: text

   Revision A: ECO: 1 hold buffers removed from clock gate enables: hold21663
               ECO: 17 nets on clock gate enables under 50 ps kept from hold repair
               After ECO, slow corner: worst setup slack -0.7 ps, TNS -0.7 ps, worst hold slack 9.6 ps
   Revision B: ECO: 1 hold buffers removed from clock gate enables: hold22682
               ECO: 43 nets on clock gate enables under 50 ps kept from hold repair
               After ECO, slow corner: worst setup slack -16.3 ps, TNS -33.1 ps, worst hold slack -4.6 ps

Revision B's worst setup after the ECO is a read pointer to the address of pc0's raw store macro, which the
final stage's threshold swaps are for.

Stage by stage
--------------

The stages from placement to the route are those of the first pass, which the second kept by checksum.

.. list-table::
   :header-rows: 1

   * - Stage
     - Revision A
     - Revision B
   * - Synthesis (``synth_8``)
     - 86,679 cells (Yosys's count), 18,443 scan flip-flops after the swap
     - same netlist
   * - Placement (``place_a_13``, ``place_b_12``)
     - setup +5.2 ps, 88,738 cells, 44.7%
     - setup +8.6 ps, 88,607 cells, 47.5%
   * - Tree before repair (``cts_a_13``, ``cts_b_12``)
     - ``clk`` 325.4 to 392.1 ps, skew 66.7 ps
     - 317.6 to 379.5 ps, skew 61.9 ps
   * - Tree after repair
     - setup -15.5 ps, hold +1.8 ps (SS), -9.5 ps (FF), 103,966 cells
     - setup -45.2 ps, hold +5.4 ps (SS), +1.3 ps (FF), 105,021 cells
   * - Global route, repaired (``grt_a_14``, ``grt_b_11``)
     - setup +1.1 ps, hold -8.4 ps (FF)
     - setup -0.2 ps, hold -13.1 ps (FF)
   * - Detailed route (``route_a_14``, ``route_b_11``), 0 violations
     - setup -13.9 ps, hold -19.7 ps (FF); ``clk`` 280.2 to 356.0 ps, skew 75.8 ps
     - setup -12.3 ps, hold -16.3 ps (FF); 282.2 to 364.9 ps, skew 82.6 ps
   * - ECO, first pass (``eco_a_15``, ``eco_b_16``)
     - setup -44.0 ps, hold -0.2 ps (FF)
     - setup -66.9 ps, hold -9.4 ps (SS)
   * - ECO, second pass (``eco_a_16``, ``eco_b_17``), 0 violations
     - setup -0.7 ps, hold -0.6 ps (FF); ``clk`` 278.7 to 346.4 ps, skew 67.7 ps
     - setup -16.3 ps, hold -4.6 ps (SS); 281.9 to 351.0 ps, skew 69.1 ps
   * - Slew stage (``slew_a_13``, ``slew_b_13``), 0 violations
     - 38 hold buffers; setup +2.4 ps, hold +2.8 ps (FF); ``clk`` 278.1 to 345.7 ps
     - 265 hold buffers, 3 driver clones; setup -5.1 ps, hold -0.8 ps (SS); 282.3 to 350.4 ps
   * - Final stage (``final_a_19``, ``final_b_17``)
     - 142 cells to SLVT, 23 slowed for hold; setup +15.9 ps, hold -0.0 ps (SS), +5.0 ps (FF)
     - 209 cells to SLVT, 113 slowed for hold; setup +15.1 ps, hold +5.0 ps (SS and FF)

The tree's latest sinks at the tree stage were the return registers of both pseudo-channels
(``u_pcN.u_return_buffer.return_beat``), 267 registers behind one clock gate and spread over 100 um by 47 um.
The ECO stage's reroute of the two trunk nets on their run layers took 9.6 ps (A) and 13.9 ps (B) off the
latest arrival. A trial at the tree stage on revision B moved every clock gate more than 20 um from the middle of
its registers to that middle, unless its enable kept less than 150 ps of setup (42 of 52 gates moved). The
latest sink stayed at 379.5 ps, and the return gate of pc1 was found at the same place after the tree was built
as without the move. Why it ends there was not traced, and the change was not kept.
A later trace found the latest sinks beside that gate, behind a chain of LVT delay buffers, and the final
stage's swap of those to SLVT closed the miss (``runs/signoff_15.rst``).

Sign-off and the own checks
---------------------------

The second pass ran from 17:20 at e6f83cd. The final stages ended at 19:05, the views at 19:15, and both
sign-off runs (``signoff_a_17``, ``signoff_b_14``) and ``make checks`` ended at about 19:45.

.. code-block:: text

   SIGNOFF FAIL penticton_ecc (not signed off): 27 passed; failed: electrical
     fail port_buffers: 1 ports meet logic with no buffer or pad between: fab_rd_ready_pc0
   SIGNOFF FAIL penticton_ecc_revb (not signed off): 26 passed; failed: drc, electrical
     fail port_buffers: 1 ports meet logic with no buffer or pad between: fab_rd_ready_pc1
     fail rule/M7.W.3: 2 of 'M7 horizontal width may not be an even integer multiple of its minimum width'
          at (129.49, 71.09) in penticton_ecc, (129.49, 70.64) in penticton_ecc; stock blocks have none
   FAIL     clk_insertion: 350.4 ps at most, at u_pc1.u_return_buffer.skid_read_pointer[0]$_SDFFE_PP0P_/CLK,
            over 18417 sinks (at most 350 ps)                                   (tree check, revision B)
   FAIL     flat: test_mode has no max delay                          (Liberty check, SS and FF, both)

.. list-table::
   :header-rows: 1

   * - Figure
     - ``signoff_a_17``
     - ``signoff_b_14``
   * - Setup at SS, TT, FF (functional)
     - +15.9, +144.8, +201.8 ps
     - +14.5, +137.2, +198.9 ps
   * - Hold at SS, TT, FF (functional)
     - +9.4, +8.3, +5.2 ps
     - +5.0, +5.1, +5.0 ps
   * - Shift mode, ``scan_en`` timed: setup at SS, worst hold
     - +41.6 ps, +5.2 ps
     - +63.6 ps, +5.0 ps
   * - Die area
     - 38,983.9 um2
     - 37,013.1 um2
   * - Cells after synthesis, placed
     - 86,663, 107,743
     - 86,663, 108,686
   * - Worst data slew, clock slew
     - 277.6 ps, 39.6 ps
     - 286.1 ps, 38.2 ps
   * - IR drop, worst rail; power at TT
     - 2.62% (18.4 mV); 173.5 mW
     - 2.74% (19.2 mV); 173.7 mW

Causes of the misses:

- The ECO stage removed ``hold21663`` (A) and ``hold22682`` (B) from the enable paths. Each was the only
  buffer behind its port (``fab_rd_ready_pc0``, ``fab_rd_ready_pc1``), so each port met logic directly.
- In revision B the tap was legalized to x = 123.9 um and the corner buffer of the M7 trunk stands at
  129.2 um, so the double-width M7 trunk net jogs 5.3 um on M7, against the layer's direction.
- Revision B's latest sink after the slew stage was 350.4 ps. The ECO's trunk reroute had brought it from
  364.9 ps after the route to 351.0 ps.
- The Liberty check still required a budget on ``test_mode``. At 568e482 it classes ``test_mode`` as a constant
  and passes on the views of both revisions of this build (run by hand, ``SIGNOFF_REPORT=none``).

Commit 568e482 also changes the ECO stage: a hold buffer whose input net is a port's stays, as its SLVT twin,
and ``clock_trunk_1_net`` gets the default width on M7 where the corner buffer and the tap are not in one
column. Neither change has run to sign-off. The remaining checks passed: four-state reset, pin comparison,
scan shift on revision A's final database (16 chains) and its fault check, the floorplan checks, the tree
check of revision A (278.1 to 345.7 ps, skew 67.7 ps) and the LEF checks. No hand-off was made.

Third pass
----------

At 568e482 the ECO stage and everything after it ran again from the route databases, 19:49 to 22:00. Both
port buffers stayed (``hold21663 stays behind its port as BUFx3_ASAP7_75t_SL``, ``hold22682 ... as
BUFx4f_ASAP7_75t_SL``), and revision B's north trunk run got the default width.

.. code-block:: text

   SIGNOFF PASS penticton_ecc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS penticton_ecc_revb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   FAIL     clk_insertion: 351.6 ps at most, at u_pc1.u_return_buffer.skid_read_pointer[0]$_SDFFE_PP0P_/CLK,
            over 18417 sinks (at most 350 ps)                                   (tree check, revision B)

.. list-table::
   :header-rows: 1

   * - Figure
     - ``signoff_a_18``
     - ``signoff_b_15``
   * - ECO (``eco_a_17``, ``eco_b_18``)
     - setup -4.8 ps; ``clk`` 278.7 to 345.4 ps
     - setup -13.9 ps; 282.0 to 349.1 ps
   * - Slew stage (``slew_a_14``, ``slew_b_14``)
     - setup -16.5 ps; 278.1 to 345.4 ps
     - setup -24.6 ps; 282.0 to 351.6 ps
   * - Final stage (``final_a_20``, ``final_b_18``)
     - setup +17.0 ps, hold +0.2 ps (SS)
     - setup +15.1 ps, hold +5.2 ps (SS)
   * - Sign-off setup at SS, TT, FF
     - +17.0, +145.8, +202.1 ps
     - +15.1, +139.8, +199.2 ps
   * - Sign-off hold at SS, TT, FF
     - +9.2, +8.3, +5.0 ps
     - +5.2, +4.6, +5.0 ps
   * - Shift mode: setup at SS, worst hold
     - +43.0 ps, +5.0 ps
     - +64.3 ps, +4.6 ps
   * - Worst data slew; clock slew
     - 297.7 ps (FF); 39.0 ps
     - 315.3 ps (FF); 38.2 ps
   * - Cells placed; power at TT; IR drop
     - 107,725; 173.5 mW; 2.62%
     - 108,653; 173.7 mW; 2.74%

``make checks`` passed apart from revision B's tree check: four-state reset, pin comparison, scan shift on
revision A (16 chains) and its fault check, floorplan and tree checks of A, and the LEF and Liberty checks of
both. The slew stage's hold buffers took revision B's latest sink from 349.1 to 351.6 ps. No hand-off was
made, since ``make signoff`` stops at the failed check.
