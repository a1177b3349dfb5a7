Clock tree of both revisions, second round
==========================================

These trees were built by ``flow/scripts/cts.tcl`` on the placements of the synthesis of commit 4a33c58
(87,074 cells), whose stacked macros stand 2.16 um apart. Figures are at the slow corner, with wires estimated
from the placement and the clock wires at M5's resistance. The insertion delay runs from the ``clk`` port,
the port's driving cell included, to every register and SRAM clock pin.

Experiments on the earlier placement
------------------------------------

Each experiment rebuilt only the tree of revision A on the placement of ``route_a`` (netlist of 256c6b0) and
stopped after the report of the balanced tree. The stock script gave 311.7 to 372.6 ps there.

.. list-table::
   :header-rows: 1

   * - Change to the stock script
     - clk insertion (ps)
     - Skew (ps)
     - Finding
   * - Clock gates swapped to ICGx1 in SLVT
     - 314.4 to 374.1
     - 59.7
     - The builder's own latency balance kept every branch level with the slowest.
   * - BUFx16f and BUFx24 offered, BUFx16f root, ``-balance_levels``
     - 316.8 to 377.8
     - 61.0
     - No gain.
   * - ICGx2 in SLVT, BUFx24 root
     - 321.0 to 382.7
     - 61.8
     - Larger input loads slowed the stages above.
   * - SLVT gates, tree buffers one size up where the output slew exceeded 30 ps
     - 296.4 to 370.3
     - 73.9
     - The early groups gained, the late ones by 2 ps.
   * - As above, clock gates moved to their registers' centroid
     - 296.2 to 371.6
     - 75.4
     - The gates then lay farther from the tap.
   * - Sink clusters of 30 and 40 registers, 60 and 80 um
     - group means up to 382
     - not built
     - Worse; stopped after the first balancing pass.

Trees on the new placements
---------------------------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Revision A clk insertion, skew
     - Revision B clk insertion, skew, port registers
   * - ``cts_a_2``, ``cts_b_2``
     - Each late group that enters through one clock gate moved to its tree buffer's input
     - group means up to 433 ps, stopped
     - 333.8 to 389.3 ps, 55.4 ps, 23.4 ps
   * - ``cts_a_3``, ``cts_b_3``
     - The stock script of ``cts_a_1``
     - 335.5 to 443.0 ps, 107.5 ps
     - 316.4 to 404.0 ps, 87.6 ps, 49.8 ps
   * - ``cts_a_4``, ``cts_b_4``
     - The root buffer of each gated tree moved beside its clock gate
     - 338.2 to 437.3 ps, 99.1 ps
     - 315.8 to 384.3 ps, 68.5 ps, 37.1 ps
   * - ``cts_a_5``, ``cts_b_5``
     - As ``cts_a_4``, and a clock gate whose root buffer stays over 5 um away becomes ICGx4 in SLVT
     - 338.2 to 393.5 ps, 55.3 ps, 23.5 ps
     - 315.8 to 384.3 ps, 68.5 ps, 37.1 ps

Moving the late groups up the tree (``cts_a_2``) loaded the upper stages with long wires: in revision B one
upper buffer drove 23 loads and 108 fF, with a 111 ps slew, and a clock gate behind it took 133 ps.

In ``cts_a_3`` the latest registers, the return beat of pc0, sat behind ``u_return_gate``. That ICGx1 drove
8.7 fF of wire to its tree's root buffer 39 um away, with a 134 ps slew, and took 72 to 79 ps against about
35 ps for the other gates. The gate lies in the full fabric band over the return buffers, and its root buffer
lies under the macros. Moving the root buffers beside their gates (``cts_a_4``) served every other gate, but
the legalizer put this one back under the macros, since the channel beside the gate has no rows. The stronger
gate of ``cts_a_5`` removed the outlier: 43 ps of skew less in revision A.

What binds now
--------------

The trunk brings the clock to the tap in about 125 ps (the port's driver 10.7 ps, ``clock_trunk_0``
24 ps, ``clock_trunk_1`` with 132 um of M6 52 to 59 ps, ``clock_tap`` 31 to 35 ps). From the tap, the tree
builder's latency balance holds every gated branch level with the deepest, about 240 ps. The plan's cap of
350 ps is missed by 43.5 ps in revision A and 34.3 ps in revision B. The skew and port-register targets are met.
A shorter path would need a tree that is not balanced to its deepest gated branch, such as an H-tree to the
clock gates with a fixed depth below each; that is not built.
