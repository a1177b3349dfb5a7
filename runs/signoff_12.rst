Setup margin of the final stage raised to 15 ps, and sign-off of both revisions
===============================================================================

``runs/signoff_11.rst`` signed off both revisions at +5.7 and +6.4 ps of setup at SS, with the final stage
swapping the cells of paths under 5 ps to SLVT. Commit b09b161 raises that margin to 15 ps and changes nothing
else. The swapped cells have the same outline and pins as before, so no net is routed again.

Runs
----

On the build of ``runs/signoff_11.rst`` (its final databases, views and sign-off logs copied aside first,
outside the repository): ``make -j 2 final-a final-b NUM_CORES=7`` with the new script, 16:12 to 16:19, then
``make signoff SIGNOFF_RECORD=--record`` at b09b161, which found the final stages current by their checksums
and ran the views, both sign-off runs and ``make checks`` in 33 minutes.

Final stage
-----------

.. code-block:: text

   revision A:   round 1: 21 paths under 15 ps, 162 cells swapped, 2 kept for hold
                 round 2: 1 paths under 15 ps, 0 cells swapped, 1 kept for hold
                 Slowed 109 cells of short paths by one threshold voltage
                 Final, slow corner: worst setup slack 14.2 ps, TNS 0.0 ps, worst hold slack 7.8 ps, hold TNS 0.0 ps (worst paths)
                 Final, fast corner: worst setup slack 190.4 ps, TNS 0.0 ps, worst hold slack 5.0 ps, hold TNS 0.0 ps (worst paths)
   revision B:   round 1: 60 paths under 15 ps, 310 cells swapped, 0 kept for hold
                 Slowed 29 cells of short paths by one threshold voltage
                 Final, slow corner: worst setup slack 15.1 ps, TNS 0.0 ps, worst hold slack 7.9 ps, hold TNS 0.0 ps (worst paths)
                 Final, fast corner: worst setup slack 195.0 ps, TNS 0.0 ps, worst hold slack 5.0 ps, hold TNS 0.0 ps (worst paths)

With 5 ps the stage had swapped 17 (A) and 70 (B) cells. Revision A's last path under 15 ps kept its one
candidate cell for hold (the hold guard of 15 ps at its output), and ended at 14.2 ps. The hold rounds slowed
the same counts of cells as in ``runs/signoff_11.rst``.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS penticton_ecc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS penticton_ecc_revb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - ``signoff_a_15`` (``final_a_17``)
     - ``signoff_b_12`` (``final_b_15``)
   * - Setup, func, SS
     - +16.3 ps, ``fab_rd_ready_pc1`` to ``u_pc1.u_return_buffer.g_skid[1].u_skid_gate.u_cell/ENA``
       (``signoff_a_14``: +5.7 ps)
     - +15.4 ps, ``fab_rd_ready_pc0`` to ``u_pc0.u_return_buffer.g_skid[1].u_skid_gate.u_cell/ENA`` (+6.4 ps)
   * - Hold at FF, TT, SS
     - +5.0, +7.7, +7.8 ps (unchanged)
     - +5.0, +5.5, +7.9 ps (unchanged)
   * - Worst data slew, SS
     - 291.1 ps (unchanged)
     - 293.4 ps (unchanged)
   * - Power at TT, of which leakage
     - 173.4 mW, 2.231 mW (2.228 mW)
     - 174.1 mW, 2.235 mW (2.231 mW)
   * - SLVT share (``tests/tree_check.tcl``)
     - 2.5% of 113,005 cells (2.4%)
     - 2.8% of 112,195 cells (2.6%)

IR drop, clock figures, cell counts and wire length are those of ``runs/signoff_11.rst``: the layout differs
only in the cells' threshold voltages. ``make checks`` passed on both revisions. The worst setup path of both
revisions is now the port budget of ``fab_rd_ready`` into a skid clock gate's enable, which the final stage's
clock gate swap judges with its own margin of 10 ps.

``flow/probes/port_hold.tcl`` on the new FF views, one thread a session, beside the sign-off runs: no input of
either revision under 5 ps (worst hold of every path +5.03 ps on A, +5.00 ps on B), as on the build before.
