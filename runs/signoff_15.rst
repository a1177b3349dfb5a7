Revision B's clock insertion, closed in the final stage
========================================================

The third pass of ``runs/signoff_14.rst`` read SIGNOFF PASS on both levels, but ``tests/tree_check.tcl`` found
revision B's ``clk`` insertion at 351.6 ps at SS against the plan's 350 ps. This pass reran the build from the
final stage on with the fix below and closed it.

Cause
-----

A probe on ``final_b_18`` traced the latest sinks from the port. They were not the return registers behind the
pc1 return gate, as the earlier record supposed, but five registers beside them: pc1's two skid read pointers
and the three flops of the core reset synchronizer. The tree had put a chain of three LVT delay buffers
between their leaf buffer and them to balance them against the gated branches.

.. code-block:: text

   clkbuf_leaf_59_clock_tap_net_regs/A   BUFx8_ASAP7_75t_SL  (230.8,104.8)  233.3 ps
   clock_delay_198758/A                  BUFx4_ASAP7_75t_L   (230.9,105.0)  269.1 ps
   clock_delay_208759/A                  BUFx4_ASAP7_75t_L   (230.4,104.8)  295.5 ps
   clock_delay_218760/A                  BUFx4_ASAP7_75t_L   (230.8,104.2)  319.7 ps
   u_pc1.u_return_buffer.skid_read_pointer[0]$_SDFFE_PP0P_/CLK             351.6 ps

The next latest were pc0's return queue registers at 347.5 ps, behind an RVT ``ICGx1`` gate. Of the 115 clock
cells on the paths of registers after 335 ps, 18 were not SLVT, all delay buffers or clock gates.

Fix
---

The final stage (``flow/scripts/finish.tcl``, a227e73) now gives every clock buffer and clock gate that is not
SLVT on the path of a ``clk`` register arriving after 340 ps at SS its SLVT twin, before its setup and hold
rounds. The twin has the same outline and pins, so nothing is routed again. A trial of the stage on the slew
databases of the third pass, outside the build folder, gave the same swaps and tree check figures as the
build below.

Run
---

``make signoff SIGNOFF_RECORD=--record`` in the clone of ``runs/signoff_14.rst`` at a227e73. Make's
checksums reran the final stage and everything after it, 22:49 to 23:38: final stages 2 minutes, views 6
minutes, both sign-off runs and ``make checks`` beside them, then ``make handoff`` and ``make handoff-checks``.

.. code-block:: text

   Swapped 2 clock cells of 170 clk registers after 340 ps to SLVT; latest register now at 338.0 ps     (A)
   Swapped 13 clock cells of 233 clk registers after 340 ps to SLVT; latest register now at 339.4 ps    (B)
   SIGNOFF PASS penticton_ecc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS penticton_ecc_revb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS     clk_insertion: 338.0 ps at most, at u_pc0.u_return_buffer.g_skid[2].entry_beat[55]$_DFF_P_/CLK   (A)
   PASS     clk_insertion: 342.9 ps at most, at u_pc1.u_return_buffer.g_entry\[4\].u_ram.u_macro/wclk         (B)

Revision B's 13 swaps were eleven LVT delay buffers on three balancing chains and the RVT clock gates of pc0's
return queue and of its skid entry 2. Revision A's two were the RVT clock gates of pc0's output register and of
its skid entry 3. Every own check passed, and both hand-off folders were written and checked.

.. list-table::
   :header-rows: 1

   * - Figure
     - A, third pass (``final_a_20``, ``signoff_a_18``)
     - A, this pass (``final_a_21``, ``signoff_a_19``)
     - B, third pass (``final_b_18``, ``signoff_b_15``)
     - B, this pass (``final_b_19``, ``signoff_b_16``)
   * - ``clk`` insertion at SS (tree check)
     - 278.1 to 345.4 ps
     - 278.1 to 338.0 ps
     - 282.0 to 351.6 ps
     - 282.0 to 342.9 ps
   * - ``clk`` skew (tree check)
     - 67.3 ps
     - 60.0 ps
     - 69.6 ps
     - 61.0 ps
   * - Setup at SS (sign-off)
     - +17.0 ps
     - +17.0 ps
     - +15.1 ps
     - +15.1 ps
   * - Hold at SS, TT, FF (sign-off)
     - +9.2, +8.3, +5.0 ps
     - +9.2, +7.5, +5.0 ps
     - +5.2, +4.6, +5.0 ps
     - +5.2, +4.6, +5.0 ps
   * - SLVT share (tree check)
     - 2.5%
     - 2.5%
     - 2.5%
     - 2.5%
   * - Power at TT (sign-off)
     - 173.5 mW
     - 173.5 mW
     - 173.7 mW
     - 173.7 mW

The worst slew (297.7 ps A, 315.3 ps B, both at FF) and the IR drop (2.62%, 2.74%) are unchanged.

Not done
--------

The hand-off of this run was made from a clone whose ``runs/signoff.csv`` had been renewed by ``--record``, so
its manifest reads "tree not clean". The release run makes the hand-off again from a clean checkout. Revision
B's hold at TT (+4.6 ps) is still not repaired by the flow, which repairs hold at SS and FF only.
