New layout of the repaired register port
========================================

The port ECO build of ``runs/signoff_16.rst`` could not pass ``equiv``, because its netlist keeps release 1.1's
mapping of the encoders and the repaired RTL's synthesis maps them differently. This build lays out both
revisions anew from the current netlist with the whole flow of 2924388, in a fresh clone with an empty build
folder: ``make synth``, then ``make -j 2 final-a final-b NUM_CORES=7`` and ``make -j 2 views-a views-b
NUM_CORES=7``, 2 hours 16 minutes in all. The synthesized netlist equals the one of ``runs/signoff_16.rst`` but
for the source paths in its attributes. Both levels were then signed off side by side at ``-j 6`` with
``make checks`` at two threads beside them.

Stages
------

No stage reported a routing violation or global-route overflow. Worst slack at the slow corner for setup and at
the fast corner for hold, from the stage logs:

.. list-table::
   :header-rows: 1

   * - Stage
     - A setup
     - A hold
     - B setup
     - B hold
   * - Placement (ideal clocks)
     - +3.2 ps
     - +9.3 ps
     - +4.1 ps
     - +9.4 ps
   * - Clock tree, repaired
     - -27.5 ps
     - +0.8 ps
     - -22.3 ps
     - +0.3 ps
   * - Global route, repaired
     - +0.1 ps
     - -6.3 ps
     - 0.0 ps
     - -9.8 ps
   * - Detailed route
     - +2.2 ps
     - -6.7 ps
     - -20.1 ps
     - -16.6 ps
   * - ECO
     - +4.3 ps
     - -8.5 ps
     - -24.0 ps
     - -4.1 ps
   * - Slew round
     - +3.2 ps
     - +3.8 ps
     - -26.5 ps
     - +3.1 ps
   * - Final
     - +16.9 ps
     - +5.3 ps
     - +15.7 ps
     - +5.1 ps

The final stage swapped 159 (A) and 235 (B) cells of late paths to SLVT and slowed 2 and 32 cells for hold.
Revision B's latest ``clk`` registers arrived after 340 ps at SS, and the stage gave 2 clock cells on their
paths their SLVT twins, which left the latest register at 338.3 ps. In revision A no register arrived after
340 ps.

Sign-off
--------

Both levels read SIGNOFF PASS (``signoff_a_22``, ``signoff_b_19``, 28 checks each), and ``make checks`` passed on
both revisions beside them. ``equiv`` proved the final netlists equal to their synthesis in 242 s (A) and 370 s
(B), where the ECO build had left 23 and 26 encoder registers undecided.

.. code-block:: text

   SIGNOFF PASS penticton_ecc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS penticton_ecc_revb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision A
     - Revision B
   * - Setup at SS, func
     - +16.9 ps
     - +15.7 ps
   * - Hold, func, at SS, TT and FF
     - +12.1, +9.0, +5.3 ps
     - +6.4, +6.1, +5.1 ps
   * - Shift mode setup at SS, hold at least
     - +36.3 ps, +5.3 ps
     - +60.1 ps, +5.1 ps
   * - Worst data slew
     - 297.8 ps (SS)
     - 310.7 ps (FF)
   * - Clock slew
     - 32.4 ps
     - 39.1 ps
   * - Power at TT, IR drop
     - 172.7 mW, 2.62% (18.3 mV)
     - 173.9 mW, 2.73% (19.1 mV)
   * - Placed cells, cell area
     - 107,073, 15,475.6 um2
     - 109,071, 15,629.3 um2
   * - ``clk`` insertion at SS, skew (tree check)
     - 282.0 to 339.4 ps, 57.4 ps
     - 279.3 to 338.3 ps, 59.0 ps
   * - Port registers from the mean (tree check)
     - 21.6 ps
     - 22.8 ps
   * - SLVT share (tree check)
     - 2.6% of 110,986 cells
     - 2.7% of 112,484 cells
   * - Mutants
     - 30 of 30, control 19 of 20 (survivor 95)
     - the same

The four-state reset check read 21 control outputs known in 197 samples, and the pin comparison, the scan shift
check, the floorplan checks and the LEF and Liberty checks passed. ``runs/signoff.csv`` was recorded by these
runs.

Not run
-------

- The hand-off (``make handoff``, ``make handoff-checks``) and a release run were not made on this build.
- The integration notes' figures were renewed from the probe and the Liberty check of this build, and nothing
  else in them was measured again.
