Rebuild at cbcc769 with the bench of the held uncorrectable count
=================================================================

The bench gained a core reset in a stream of uncorrectable beats at cbcc769 (``runs/counter_reset_1.rst``).
Sign-off's ``gatesim`` runs every bench run on the synthesized and the final netlists, so both revisions were
built again to sign them off with that bench. The layout of ``runs/signoff_17.rst`` was not on the machine. The
flow, constraints, RTL and netlist inputs are those of 2924388: no file that a stage reads changed since.

The build ran in a fresh clone at cbcc769 with an empty build folder: ``make synth``, ``make -j 2 final-a
final-b NUM_CORES=7`` and ``make -j 2 views-a views-b NUM_CORES=7``, 2 hours 48 minutes in all. Both levels
were then signed off side by side at ``-j 7`` with ``make checks`` at two threads beside them, which is the
body of ``make signoff`` without the hand-off.

Stages
------

Worst slack at the slow corner for setup and at the fast corner for hold, from the stage logs. The figures
equal ``runs/signoff_17.rst``'s through the clock tree, and through global route for revision B. Revision A's
global route repair ends 0.1 ps and 0.2 ps away, and both detailed routes differ from there on.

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
     - +0.2 ps
     - -6.5 ps
     - 0.0 ps
     - -9.8 ps
   * - Detailed route
     - +3.2 ps
     - -6.6 ps
     - -30.4 ps
     - -16.4 ps
   * - ECO
     - +4.7 ps
     - +0.8 ps
     - -33.1 ps
     - -9.3 ps
   * - Slew round
     - +8.0 ps
     - +4.4 ps
     - -21.5 ps
     - +2.6 ps
   * - Final
     - +17.4 ps
     - +5.4 ps
     - +18.0 ps
     - +5.0 ps

Each stage's own router reported 0 violations. The final stage gave 2 clock cells (A, 26 ``clk`` registers
after 340 ps) and 1 clock cell (B, 114 registers) their SLVT twins, swapped 169 and 225 cells of late paths to
SLVT, and slowed 47 and 67 cells for hold.

Sign-off
--------

.. code-block:: text

   SIGNOFF FAIL penticton_ecc (not signed off): 27 passed; failed: routing, drc; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL penticton_ecc_revb (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

Revision A (``signoff_a_23``):

.. code-block:: text

   FAIL  drc          3 of 4 items passed
           fail rule/M4.S.2: 2 of 'Min. horizontal spacing between M4 : 40nm' at (216.03, 2.32) in penticton_ecc, (216.06, 2.32) in penticton_ecc
   FAIL  routing      5 of 7 items passed
           fail rules/Lef58EolKeepOut/M4: 3 ... _009715_ and net6127 at 216.045 2.304 um, ... 2.316 um, ... 2.328 um
           fail rules/Lef58SpacingEndOfLine/M4: 1 ... _009715_ and net6127 at 216.045 2.316 um

The two markers of each check are one place: an M4 end of line of net ``_009715_`` (the ``QN`` output of ``u_pc1.beat_0[171]``, which also
feeds a scan input) against net ``net6127`` (the input buffer ``input6127`` to the hold buffer
``hold10654``) at the south edge. The router's checker was run again, outside the flow, in a 4 by 4 um box
around that place on each stage's database: 0 markers on ``5_route.odb`` and ``5_2_eco.odb``, 4 on
``5_3_slew.odb`` and ``6_final.odb``. The slew stage's reroute made them, and its ``detailed_route`` reported 0
violations. The flow has no step that runs the checker afresh after a reroute and repairs what it finds.

Revision B (``signoff_b_20``):

.. code-block:: text

   FAIL  record       16 of 17 items passed
           fail wire_length_um: 7.5672e+05, recorded as 7.3682e+05 (within 1.47e+04)

Revision B's wire length is 2.7% over the figure that ``runs/signoff.csv`` records from ``signoff_b_19``, and
every other check passes. Revision A's wire length, 724,748 um, is within the record's bound of 724,388 um.

``gatesim`` passed all 24 items on each level: the twelve runs of the new bench on the synthesized and on the
final netlist. ``bench``, ``coverage`` and ``mutants`` passed as in ``runs/counter_reset_1.rst``.

.. list-table:: Figures of the rebuild, with ``runs/signoff_17.rst``'s in brackets
   :header-rows: 1

   * - Figure
     - Revision A
     - Revision B
   * - Setup slack, SS
     - +17.4 ps (+16.9)
     - +18.7 ps (+15.7)
   * - Hold slack, FF / TT / SS
     - +5.6 / +8.5 / +7.3 ps (+5.3 / +9.0 / +12.1)
     - +5.0 / +5.4 / +5.2 ps (+5.1 / +6.1 / +6.4)
   * - Shift setup, SS
     - +40.3 ps (+36.3)
     - +59.8 ps (+60.1)
   * - Power, TT
     - 172.7 mW (172.7)
     - 174.3 mW (173.9)
   * - Static IR drop, worst rail
     - 2.62% (2.62%)
     - 2.73% (2.73%)
   * - Worst data slew
     - 290.2 ps, SS (297.8)
     - 297.3 ps, SS (310.7, FF)
   * - Clock slew
     - 30.0 ps (32.4)
     - 45.7 ps (39.1)
   * - Wire length
     - 724,748 um (724,388)
     - 756,721 um (736,817)
   * - Placed cells
     - 107,050 (107,073)
     - 109,567 (109,071)

Own checks
----------

``make checks`` passed on both revisions: the four-state reset check, the pin comparison, the scan shift on
every chain and its fault run, the floorplan and tree checks, and the LEF and Liberty checks of both levels'
views. From the tree check: ``clk`` insertion 281.9 to 338.4 ps, skew 56.5 ps, port registers within 21.4 ps
(A), and 271.5 to 336.6 ps, 65.1 ps, 23.9 ps (B); SLVT 2.6% of 110,963 cells (A) and 2.7% of 112,980 (B).

What this shows and what it does not
------------------------------------

- The new bench passes sign-off's ``bench``, ``coverage``, ``mutants`` and ``gatesim`` on both revisions.
- The committed flow does not rebuild the layout of ``runs/signoff_17.rst``: from the same inputs it gave
  revision A an M4 spacing fault and revision B 2.7% more wire. The layouts of ``runs/signoff_17.rst`` stay
  the ones signed off, and this rebuild is not signed off.
- Neither failure was repaired: no flow file was changed, and no hand-off or release run was made.
