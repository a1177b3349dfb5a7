Routing of both revisions
=========================

Both revisions were routed from the trees of ``cts_a_5`` and ``cts_b_5`` by ``make final-a`` and
``make final-b`` at seven threads each, side by side, with the scripts of commit 1a13b91 on the synthesis of
4a33c58. Timing is from the flow's own sessions at the slow corner (setup) and at the slow and fast corners
(hold), on the global routes or on wires extracted with the platform's ``rcx_patterns.rules``. These sessions
free ``test_mode`` and ``scan_en`` for hold repair, so their worst setup paths include the reset bypass of the
test mode (``rst_n`` through the bypass to the fabric output registers), which the functional mode of the
sign-off does not time.

Global route (``grt``)
----------------------

.. list-table::
   :header-rows: 1

   * - Step
     - Revision A
     - Revision B
   * - First routes: usage, wire, overflow
     - 24.7%, 883,156 um, 0
     - 26.1%, 881,104 um, 0
   * - Setup and hold on the first routes (SS setup, FF hold)
     - -33.6 ps, -8.8 ps
     - -31.0 ps, -8.3 ps
   * - Hold buffers at a 15 ps margin on the placement estimate
     - 9,808
     - 10,661
   * - Second routes: usage, wire, overflow
     - 25.9%, 930,653 um, 0
     - 30.9%, 1,033,577 um, 0
   * - Setup and hold on the second routes
     - -69.6 ps, -5.5 ps
     - -290.3 ps, -57.1 ps
   * - After the second setup repair
     - 0.0 ps, -5.5 ps
     - -19.9 ps, -57.1 ps

The second routes of revision B needed 11 extra passes to remove overflow and came out 17% longer than the
first. The clock tree suffered most, as the routed figures below show.

Detailed route (``route``)
--------------------------

Pin access took 15 minutes and the passes 71 minutes (A) and 81 minutes (B), with a peak of 17.6 and 18.1 GB.
Both ended with no marker: revision A went from 29,332 markers after the first pass to 2,757 and 0 after the
tenth or so, revision B from 32,999 to 5,876, 4,389, 215 and 0. The trunk stayed on its layers (revision A:
131.1 of 131.5 um of ``clock_trunk_0_net`` on M6).

.. list-table::
   :header-rows: 1

   * - Routed, extracted
     - Revision A
     - Revision B
   * - Router markers
     - 0
     - 0
   * - Worst setup slack, SS (TNS)
     - -19.5 ps (-42.6 ps)
     - -73.5 ps (-1,947.3 ps)
   * - Worst hold slack, SS and FF
     - -0.9 ps, -13.5 ps
     - -36.1 ps, -68.7 ps
   * - clk insertion, skew, port registers from the mean
     - 304.9 to 363.5 ps, 58.6 ps, 26.2 ps
     - 305.8 to 448.2 ps, 142.5 ps, 72.5 ps
   * - Slew violations (Liberty's 320 ps)
     - 0
     - 208
   * - Cells, cell area, SLVT
     - 115,544, 16,094.9 um2, 2.3%
     - 114,940, 16,042.7 um2, 2.5%

Revision B's worst setup path is a fabric output register of pc1 whose clock arrives at 443 ps. Its branch
runs through ``clkbuf_leaf_10_clock_tap_net``, a leaf buffer that drives four clock gates 51 fF away with an
85 ps slew, and the clock gate behind it then takes 102 ps. The same leaf structure exists in revision A
(four clock gates on one leaf), but its wires stayed short. In both revisions the tree builder treats the
clock gates as sinks of the upper tree and clusters several of them on one leaf; a leaf of its own for each
clock gate, or the tree built after the final routes' detours are known, is the next step.
