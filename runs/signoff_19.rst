New layout with a fresh routing check after each reroute
========================================================

The rebuild of ``runs/signoff_18.rst`` was not signed off: revision A's slew stage left an M4 end-of-line
spacing fault that its own ``detailed_route`` had not counted, and revision B's wire length came out 2.7% over
the record. The flow now runs the router's checker afresh after every detailed route and repairs what it finds
(586ac34, ``flow/scripts/route_check.tcl``), and the bench gained core resets in streams of persistent-pin
reissues and of beats with no read outstanding (d48e9e1, ``runs/counter_reset_2.rst``). Both revisions were
laid out once more with the committed flow and signed off with that bench.

The routing check
-----------------

``check_routing`` runs in the route, ECO and slew stages, after their ``detailed_route`` and before the
database is written. It runs ``drt::check_drc`` over the whole die in 14 vertical strips of 4 checker tiles,
leaves out the markers on the checker's tile edges, and for each marker left routes again the signal nets that
it names, then checks again, for up to three rounds. A marker left after them, a marker that names no signal
net, or a report line that is not understood stops the stage.

What it was tried on, outside ``build/``, on the databases of the rebuild of ``runs/signoff_18.rst``:

- On revision A's slew database, a first draft over the whole die at once found 478 markers in 3 minutes at
  4 threads and took 21 GB. 474 of them lay within 0.04 um of the lines (k + 1/2) x 7 global-route cells, in x
  or in y: the false end-of-line markers at the checker's tile edges that sign-off's routing check also
  leaves out. The other 4 were the fault that sign-off reported (``_009715_`` and ``net6127`` at
  (216.0, 2.3) um).
- The committed check, in strips, found those 4 markers and no other on that database, and left out 406 at
  tile edges: 3 minutes at 7 threads, 6.8 GB for the session. On the same build's ECO database it found none.
- A reroute of only the two nets of that fault, on the routed database, stopped in its first pass after
  20 minutes at 4 threads with DRT-1231 on a scan enable pin of an untouched register
  (``u_pc0.u_return_buffer.fab_rd_data[111]$_DFFE_PN_/SE``), as did a first draft that routed again the 227
  nets of all 478 markers. ``check_routing`` therefore routes every signal net again in its guides when a
  partial reroute stops. That fallback was not run: no stage of this build needed a repair.

The build
---------

The build ran in a fresh clone with an empty build folder. ``make synth`` and ``make -j 2 grt-a grt-b
NUM_CORES=7`` ran at 019a7cb, 28 minutes; the clone was then fast-forwarded to 586ac34, whose changes touch
only the stages from detailed route on (``route.tcl``, ``eco.tcl``, ``eco_slew.tcl``, ``route_check.tcl`` and
their rules in ``flow/backend.mk``), and ``make -j 2 final-a final-b NUM_CORES=7`` (2 hours 32 minutes) and
``make -j 2 views-a views-b NUM_CORES=7`` (5 minutes) ran there. Make's checksum records found every input of
the stages through global route unchanged, so those stages were not run again. While one revision's stage ran
its fresh check, the other revision's session was paused by a watcher outside the repository if it reached
its own check, so that the two checks did not take memory at once; the pause (3 minutes, in the route stage)
changes no result. The clone was then fast-forwarded to d4c12a8, whose changes since 586ac34 are the bench,
the documents and the records, and both levels were signed off there side by side at ``-j 7`` with
``--record``, with ``make checks`` at two threads beside them, which is the body of ``make signoff`` without
the hand-off.

Stages
------

Worst slack at the slow corner for setup and at the fast corner for hold, from the stage logs. Through global
route the figures equal ``runs/signoff_18.rst``'s on both revisions. Revision B's equal them through the final
stage, so its detailed route repeated that build's; revision A's detailed route did not.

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
     - +5.9 ps
     - -6.3 ps
     - -30.4 ps
     - -16.4 ps
   * - ECO
     - +5.2 ps
     - -2.7 ps
     - -33.1 ps
     - -9.3 ps
   * - Slew round
     - +1.5 ps
     - +4.6 ps
     - -21.5 ps
     - +2.6 ps
   * - Final
     - +18.8 ps
     - +5.1 ps
     - +18.0 ps
     - +5.0 ps

Each stage's own router reported 0 violations, and each fresh check found no marker and made no repair:

.. code-block:: text

   Revision A, route:      Routing check: 14 strips, 0 markers, 424 markers at tile edges left out
   Revision A, ECO:        Routing check: 14 strips, 0 markers, 407 markers at tile edges left out
   Revision A, slew round: Routing check: 14 strips, 0 markers, 422 markers at tile edges left out
   Revision B, route:      Routing check: 14 strips, 0 markers, 377 markers at tile edges left out
   Revision B, ECO:        Routing check: 14 strips, 0 markers, 308 markers at tile edges left out
   Revision B, slew round: Routing check: 14 strips, 0 markers, 381 markers at tile edges left out

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS penticton_ecc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS penticton_ecc_revb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Revision A is ``signoff_a_24`` and revision B ``signoff_b_21``. Both ran with ``--record``, so ``record`` wrote
the 15 main figures of each level to ``runs/signoff.csv`` and compared none: that file now holds this build's
figures. Revision B's layout is the one of ``signoff_b_20``, whose 756,721 um of wire failed ``record`` against
the 736,817 um of ``signoff_b_19``; this run renews that figure, and no other check looks at it. ``routing``
passes on both with 0 violations, and ``drc`` with 0 violations of the kit's rules.

``gatesim`` passed 24 of 24 items on each level: the twelve runs of the bench of d48e9e1 on the synthesized
and on the final netlist. ``bench``, ``coverage`` (lines 100%, branches 97.8%) and ``mutants`` (30 of 30, and 19
of 20 in control logic with survivor 95 as before) passed as in ``runs/counter_reset_2.rst``, and ``equiv``
proved every output, register and macro input of both layouts equal to the synthesized netlist.

.. list-table:: Figures of this build, with ``runs/signoff_17.rst``'s in brackets
   :header-rows: 1

   * - Figure
     - Revision A
     - Revision B
   * - Setup slack, SS
     - +18.8 ps (+16.9)
     - +18.7 ps (+15.7)
   * - Hold slack, FF / TT / SS
     - +5.1 / +7.3 / +6.2 ps (+5.3 / +9.0 / +12.1)
     - +5.0 / +5.4 / +5.2 ps (+5.1 / +6.1 / +6.4)
   * - Shift setup, SS
     - +43.2 ps (+36.3)
     - +59.8 ps (+60.1)
   * - Power, TT
     - 172.6 mW (172.7)
     - 174.3 mW (173.9)
   * - Static IR drop, worst rail
     - 2.62%, VSS (2.62%)
     - 2.73%, VSS (2.73%)
   * - Worst data slew
     - 298.1 ps, FF (297.8, SS)
     - 297.3 ps, SS (310.7, FF)
   * - Clock slew, TT
     - 30.2 ps (32.4)
     - 45.7 ps (39.1)
   * - Wire length
     - 724,675 um (724,388)
     - 756,721 um (736,817)
   * - Placed cells
     - 107,042 (107,073)
     - 109,567 (109,071)

Own checks
----------

``make checks`` passed on both revisions beside the sign-off runs: the four-state reset check (21 control
outputs known in 197 samples up to 265 ns), the pin comparison, the scan shift on every chain and its fault
run (which fails, as it must, on the faulty database), the floorplan and tree checks, and the LEF and Liberty
checks of both levels' views. From the tree check: ``clk`` insertion 282.4 to 338.6 ps, skew 56.2 ps, port
registers within 22.0 ps (A), and 271.5 to 336.6 ps, 65.1 ps, 23.9 ps (B); SLVT 2.6% of 110,955 cells (A) and
2.7% of 112,980 (B); final utilization 50.4% (A) and 54.3% (B).

The final stage gave 2 clock cells (A, 43 ``clk`` registers after 340 ps) and 1 clock cell (B, 114 registers)
their SLVT twins, swapped 168 and 225 cells of late paths to SLVT, and slowed 42 and 67 cells for hold.

What this shows and what it does not
------------------------------------

- Both revisions, laid out with the committed flow of 586ac34 from a fresh clone, sign off at the locked
  limits with the bench of d48e9e1, and every own check passes.
- The fresh routing check ran after each of the six reroutes and found no marker. Its repair, and the fallback
  to a full reroute, did not run in this build; the partial reroute was seen to stop on DRT-1231 in the trial
  above, and the full reroute is what the ECO and slew stages run every time.
- The check leaves out markers within 0.05 um of a tile edge line, so a true fault that close to one is left to
  sign-off's ``drc`` check of the GDS.
- Revision A's detailed route again differed from the earlier build's from the same inputs; revision B's
  repeated it. The router does not repeat exactly across runs.
- No hand-off (``make handoff``, ``make handoff-checks``) and no ``signoff run --release`` were made on this
  build.
