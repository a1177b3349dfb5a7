Own checks, second round
========================

Each check below was run once on a bad input, to see it fail, and on the current databases.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input and result
     - Current result
   * - ``tests/tree_check.tcl``, new
     - The finished trial layout of revision A (netlist of 256c6b0, ``runs/route_a.rst``): FAIL on
       ``clk_insertion`` (382.2 ps against 350 ps) and ``clk_skew`` (80.9 ps against 80 ps), exit 1
     - Revision A's ``6_final.odb``: FAIL on ``clk_insertion`` only (364.2 ps); skew 59.4 ps, port registers
       26.4 ps, SLVT 2.2% of 119,708 cells pass; utilization 52.4%. Revision B has no final database yet.
   * - ``tests/floorplan_check.tcl``, new item ``macro_supplies``
     - The placement of the trial layout, whose stacked macros abutted: FAIL, 4 supply connections missing
       (no M5 to M6 cut in the top 64x28 macro of each stack)
     - Both placements of 4a33c58: PASS, and every other item passes (0 failed, 0 not run)
   * - ``tests/pin_compare.tcl``
     - Revision A's placement against revision B's placement of the earlier netlist (256c6b0), whose die
       was narrower: FAIL, 2,291 pins moved on the north, south and west edges, exit 1
     - PASS on both placements: 1,054 north, 1,157 south and 89 west pins and ``clk`` unchanged, 79 east pins
       moved
   * - ``tests/scan_shift.sh``
     - Not seen to fail yet. The placement tried as a bad input (an earlier scratch placement) had its chains
       stitched after all and passed; a database with a broken chain is still to be made
     - PASS on revision A's placement: every chain shifts its pattern through (chain 15, 55 reg_clk flops)
   * - ``tests/reset_xcheck.sh``
     - Failed on the RTL before ``fab_rd_class`` and ``fab_rd_poison`` had a reset (commit 2d83a8c)
     - PASS on the RTL of 4a33c58

The scan shift and pin comparison ran on the placed databases, not on the final one.
