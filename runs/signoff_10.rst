Hold margin of the final stage raised to 5 ps, and sign-off of both revisions
============================================================================

``runs/signoff_9.rst`` signed off both revisions at +2.1 ps of hold at FF, with the final stage slowing cells
until each hold path had 2 ps. The sign-off command's notes on closing (section "asap7, at 20,000 cells and
more") read hold inside a block 4 to 6 ps worse in flat timing at the top than in the block alone, so at the
top these margins could turn into misses. Commit 58c8070 raises the final stage's hold margin to 5 ps and
changes nothing else.

Run
---

On the build of ``runs/signoff_9.rst``: ``make -j 2 final-a final-b NUM_CORES=7`` with the new script
(09:12 to 09:26), then ``make signoff SIGNOFF_RECORD=--record`` at 58c8070, which found every stage up to the
final one current by its checksums and ran the views, both sign-off runs and ``make checks`` in 32 minutes.
The final databases of ``runs/signoff_9.rst`` were copied aside first and are kept outside the repository.

Final stage
-----------

.. code-block:: text

   revision A:   hold round 1: 103 paths under 5 ps, 102 cells slowed, 0 kept for setup
                 hold round 2: 0 paths under 5 ps, 0 cells slowed, 0 kept for setup
                 Final, slow corner: worst setup slack 6.1 ps, TNS 0.0 ps, worst hold slack 6.4 ps
                 Final, fast corner: worst setup slack 191.0 ps, TNS 0.0 ps, worst hold slack 5.0 ps
   revision B:   hold round 1: 24 paths under 5 ps, 24 cells slowed, 0 kept for setup
                 Final, slow corner: worst setup slack 6.0 ps, TNS 0.0 ps, worst hold slack 8.1 ps
                 Final, fast corner: worst setup slack 192.6 ps, TNS 0.0 ps, worst hold slack 5.0 ps

Each slowed cell takes its twin of the next slower threshold voltage, of the same outline and pins, so no
net was routed again and the GDS differs only in the cells' masters. The setup swaps of the stage, ahead of
the hold rounds, are those of ``final_a_14`` and ``final_b_12``.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS penticton_ecc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS penticton_ecc_revb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - ``signoff_a_13`` (``final_a_15``)
     - ``signoff_b_10`` (``final_b_13``)
   * - Setup, func, SS
     - +6.1 ps (``signoff_a_12``: +6.1 ps)
     - +6.0 ps (+6.0 ps)
   * - Hold at FF
     - +5.0 ps, ``u_pc1.u_return_buffer.g_skid[0].entry_beat[239]`` to ``fab_rd_data[185]/SI`` (+2.1 ps)
     - +5.0 ps, ``u_pc1.u_reconciler.out_data[223]`` to ``u_pc1.u_return_buffer.queue[52][6]/SI`` (+2.1 ps)
   * - Hold at TT
     - +7.1 ps (+3.1 ps)
     - +5.6 ps (+4.1 ps)
   * - Hold at SS
     - +6.4 ps (+4.0 ps)
     - +8.1 ps (+7.3 ps)
   * - Worst data slew, clock slew
     - 293.0 ps (SS), 31.3 ps
     - 292.9 ps (SS), 29.1 ps
   * - IR drop at TT, power at TT
     - VSS 2.62%, VDD 2.25%; 173.4 mW
     - VSS 2.71%, VDD 2.60%; 174.1 mW

The shift mode reads the same hold figures at each corner. IR drop and power did not move at the tenth of
a unit. ``make checks`` passed on both revisions with the figures of ``runs/signoff_9.rst``, the tree and
utilization checks included, since no cell moved. ``runs/signoff.csv`` was renewed by the run's
``--record``.

The views' input hold
---------------------

``flow/probes/views_sdc.tcl`` at FF on the new views: revision A's resolved SDC and its source both read a
worst hold of 5.0136 ps. Revision B's both read -1.4271 ps, the figure of ``runs/probes_2.rst``: the path from
``fab_wr_data_pc1[57]`` kept its cells (``input7006`` is still ``BUFx2_ASAP7_75t_L``), because under the
functional constraints, with their ``BUFx2_ASAP7_75t_R`` driver, it already had more than 5 ps. The driver's
edge is thus worth more than 6 ps of hold at that input, and the margin at a zero-slew edge stays negative.
