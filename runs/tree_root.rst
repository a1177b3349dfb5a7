Clock insertion delay: one stage fewer at the tap, and the late gates' tree roots
=================================================================================

The plan's insertion delay, at most 350 ps at SS to every register and SRAM clock pin, was missed on both
revisions in every build so far (356.4 ps on ``final_a_7``, 364.0 ps on ``final_b_4``). This note reads the
routed trees of the rebuild of scripts 5494127 (``route_a_9``, ``route_b_6``), the probes run on them, the two
changes that followed and the routed trees after the first.

All figures are the flow's, at SS, on each stage's extracted wires unless a line says otherwise. The probes
are in ``flow/probes/``; none of them writes a database.

Where the time goes
-------------------

``flow/probes/clock_path.tcl`` on ``route_b_6`` (latest sink ``u_pc1.u_return_buffer.return_beat[78]``,
373.8 ps), arrival at each cell's input:

.. list-table::
   :header-rows: 1

   * - Cell
     - Place (um)
     - Arrival (ps)
   * - ``clock_trunk_0`` (BUFx16f SLVT, at the clock entry)
     - 2.4, 2.2
     - 8.3
   * - ``clock_trunk_1`` (corner of the trunk)
     - 129.4, 2.2
     - 43.4
   * - ``clock_tap`` (the sinks' centroid)
     - 128.1, 71.0
     - 80.6
   * - ``clkbuf_0_clock_tap_net`` (the builder's root, BUFx12f)
     - 134.8, 72.1
     - 104.7
   * - ``clkbuf_1_1_0_clock_tap_net``
     - 169.9, 72.1
     - 127.3
   * - ``clkbuf_leaf_10_clock_tap_net`` (BUFx8, five clock gates in the north band)
     - 187.7, 134.2
     - 177.6
   * - ``u_pc1.u_return_buffer.u_return_gate`` (ICGx1 RVT)
     - 204.1, 133.9
     - 228.9
   * - root of the gate's tree (BUFx12f, beside the gate)
     - 203.8, 134.2
     - 269.4
   * - ``clkbuf_2_0__f`` of the gate's tree
     - 163.3, 108.3
     - 313.6
   * - leaf buffer
     - 179.2, 94.0
     - 344.9
   * - register clock pin
     - 177.6, 95.6
     - 373.8

The tap and the builder's root buffer stand 7 um apart (20 um in revision A): two buffers in a row at the
centroid. ``flow/probes/gate_spread.tcl`` showed that the lateness is not one group's: on ``route_a_9``
ten clock gates and the ungated tree had registers after 350 ps, and on ``route_b_6`` 1,962 of 18,387
sinks arrived after 350 ps, behind six gates and the ungated tree. A gated group's registers span up to
100 um, and the gates of the return buffers stand in the north band, up to 38 um from their registers'
centroid. The ECO's late-gate rule (registers' mean over 30 ps after the clock's mean) took no gate on
either revision.

Probes on the routed trees
--------------------------

.. list-table::
   :header-rows: 1

   * - Probe (on ``route_a_9``, ``route_b_6``)
     - Revision A clk insertion
     - Revision B clk insertion
   * - As routed
     - 303.6 to 359.5 ps
     - 300.7 to 373.8 ps
   * - Trunk on BUFx24 in SLVT (``clock_trunk_0``, ``clock_trunk_1``, ``clock_tap``)
     - 316.9 to 372.8 ps
     - 314.9 to 388.0 ps
   * - Trunk on BUFx24, the tree's top three buffers on BUFx16f
     - 315.5 to 372.4 ps
     - 313.4 to 387.0 ps
   * - The tree's top three buffers on BUFx16f alone
     - 302.1 to 359.1 ps
     - 299.1 to 372.7 ps
   * - Without the tap buffer, the trunk driving the builder's roots (``flow/probes/tap_stage.tcl``)
     - 273.5 to 329.5 ps
     - 262.7 to 335.8 ps

The BUFx24's larger input slows the stage before it, the port's driving cell included. The probe without the
tap loses the tap net's own wire from the SPEF, so its gain of 30 ps (A) and 38 ps (B) is an upper bound; it
moved worst setup by -1.3 ps (A) and 0 ps (B).

The tap drives the builder's first stage (commit 0e92bc4)
---------------------------------------------------------

The trunk keeps its three buffers, so the global route's trunk guides, which expect one load on each trunk
net, stay as they were. After the builder has run, ``flow/scripts/cts.tcl`` moves the loads of each root
buffer on the tap's net onto that net and deletes the buffer: in both revisions ``clkbuf_regs_1_`` (the
registers' tree, one load) and ``clkbuf_0_clock_tap_net`` (the clock gates' tree, two loads). The tap, a
BUFx16f, drives them itself. The rest of the stage (roots beside their gates, SRAM buffers, balancing,
repair) is unchanged.

.. list-table::
   :header-rows: 1

   * - Run
     - Balanced to
     - clk insertion, skew, port registers
     - Setup, hold (SS; FF)
   * - ``cts_a_8`` (before)
     - 360.9 ps
     - 336.2 to 390.5 ps, 54.3 ps, 21.5 ps (placement estimate)
     - -21.7 ps; 5.6 ps, 0.6 ps
   * - ``cts_a_9``
     - 343.3 ps
     - 323.6 to 370.4 ps, 46.8 ps, 18.4 ps (placement estimate)
     - -16.8 ps; 4.9 ps, 1.7 ps
   * - ``cts_b_7`` (before)
     - 348.5 ps
     - 314.2 to 383.8 ps, 69.5 ps, 36.6 ps (placement estimate)
     - -25.7 ps; 7.1 ps, -1.0 ps
   * - ``cts_b_8``
     - 332.4 ps
     - 299.4 to 366.6 ps, 67.3 ps, 35.1 ps (placement estimate)
     - -27.4 ps; 7.1 ps, -0.2 ps
   * - ``route_a_9`` (before)
     -
     - 303.6 to 359.5 ps, 55.9 ps, 24.7 ps
     - -25.2 ps; -14.0 ps, -14.6 ps
   * - ``route_a_10``
     -
     - 289.9 to 341.5 ps, 51.6 ps, 21.0 ps
     - -21.8 ps; -4.5 ps, -14.7 ps
   * - ``route_b_6`` (before)
     -
     - 300.7 to 373.8 ps, 73.1 ps, 36.8 ps
     - -30.6 ps; 2.4 ps, -8.2 ps
   * - ``route_b_7``
     -
     - 288.7 to 372.2 ps, 83.5 ps, 34.3 ps
     - -9.5 ps; -16.1 ps, -25.2 ps

Revision A's latest sink came 18.0 ps earlier after routing. Revision B's mean came 15.2 ps earlier, and the
sinks after 350 ps fell from 1,962 to 212, but its latest sink moved by 1.6 ps only: the 18 sinks after
370 ps all sit behind pc1's return gate, where the path now reads tap 80.3, ``clkbuf_1_1_0`` 113.0, leaf
163.2, gate 214.0, the gate's tree root 254.3, its next buffer 308.2 ps. That root, a BUFx12f, took 54 ps to
drive five buffers up to 40 um away. Skew rose to 83.5 ps, over the plan's 80 ps, before the ECO.

The late-gate rule of the ECO (commit 3741551)
----------------------------------------------

The ECO already gave a gate whose registers' mean lay 30 ps after the clock's the strong SLVT gate (ICGx4)
and its clock driver the strong SLVT buffer (BUFx16f). It now also gives the gate's tree root the BUFx16f,
and takes every gate whose latest register arrives after 345 ps, 5 ps under the plan's limit, since the limit
binds the latest register and not the mean. ``flow/probes/late_gate_swap.tcl`` applied the rule alone, without
legalizing or routing:

- ``route_b_7``: five gates (pc1's return gate, at a mean of 356.7 ps; pc0's output and return gates; pc1's
  queue gate and skid gate 1), insertion 288.7 to 372.2 ps before and 283.8 to 342.0 ps after, skew 83.5 to
  58.1 ps.
- ``route_a_10``: no gate (latest register 341.5 ps).

Hold and setup moved by these swaps are left to the ECO's repair, which runs after them.

After the ECO
-------------

``make -j 2 final-a final-b`` ran the ECO of 3741551 on both routes side by side at 7 threads each
(47 minutes).

.. list-table::
   :header-rows: 1

   * - Run
     - Late gates
     - clk insertion, skew, port registers
     - Setup (SS), hold (SS; FF)
   * - ``eco_a_8`` (tree of 5494127)
     - none
     - 302.3 to 355.0 ps, 52.7 ps, 22.4 ps
     - -33.8 ps; 10.2 ps, -6.0 ps
   * - ``eco_a_9``
     - none
     - 288.7 to 339.1 ps, 50.4 ps, 19.6 ps
     - -28.6 ps; 6.2 ps, -0.4 ps
   * - ``eco_b_9`` (tree of 5494127)
     - none
     - 287.6 to 361.7 ps, 74.2 ps, 37.5 ps
     - -43.3 ps; 11.6 ps, 4.0 ps
   * - ``eco_b_10``
     - five, with drivers and tree roots
     - 271.2 to 361.4 ps, 90.2 ps, 37.6 ps
     - -69.2 ps; -5.6 ps, -28.6 ps

Revision A's tree now meets the plan's 350 ps with 10.9 ps to spare at the ECO; its slew stage, which had
15 pins to repair, was stopped to free memory for the sign-off of the other build, so it has no final stage.

Revision B's ECO made the tree worse. ``flow/probes/gate_spread.tcl`` on its database: pc1's return gate, now
an ICGx4 moved 4.6 um by legalization, still had registers at a mean of 343.9 ps and a latest of 361.4 ps,
while the strengthened skid gate 1 brought its registers to a mean of 298.4 ps and the earliest groups came to
a mean of 274.7 ps. The probe without legalizing and routing had read 283.8 to 342.0 ps; the rerouting of every
net moved the tree by more than the rule gained. The final stage then slowed 389 cells for hold and its own
last report read -992.0 ps of setup at SS (the stage's report after its hold swaps, as in ``final_a_6``; not
read again in a new session). The rule of 3741551 is reverted; the probes stay.

What is left
------------

The change at the tap (0e92bc4) stands and has not been through sign-off. Revision B's latest registers sit
behind pc1's return gate, which stands in the north band 33 um from its registers' centroid, so its tree
runs north to the gate and back south. The next step is a placement of that gate, and of pc0's, nearer their
registers, whose cost on the enable's setup has not been measured.

The tap change with the ECO of 35786d3's rule
---------------------------------------------

``make -j 2 final-a final-b`` in the second work tree ran the ECO of a9ab643 (the late-gate rule of 35786d3:
gate and clock driver, registers' mean over 30 ps after the clock's) on ``route_a_10`` and ``route_b_7``:

- ``eco_a_10``: no late gate; every figure equal to ``eco_a_9`` (insertion 288.7 to 339.1 ps). Its slew stage
  had 15 pins to repair and was still routing when this was written.
- ``eco_b_11``: pc1's return gate and its clock driver strengthened. Insertion 275.4 to 345.1 ps, skew
  69.7 ps, port registers 36.4 ps, setup -51.6 ps, hold -27.0 ps at FF after routing, where the ECO's hold
  repair before routing had left no endpoint under its 8 ps margin.
- ``final_b_7``: ``tests/tree_check.tcl`` passes the insertion delay (345.1 ps at
  ``u_pc0.u_return_buffer.fab_rd_tag[4]``), skew 69.7 ps and port registers 38.4 ps. Timed again in a new
  session on the slew stage's SPEF, setup is +5.1 ps but hold at FF is -22.0 ps at pc1's
  ``write_stage[0].stage_data`` D pins; the final stage's hold swaps (409 cells) did not reach them. It is not
  signed off.

So the tap change with the old rule meets the plan's insertion delay on both revisions at the flow's figures,
and revision B misses hold at FF by 22 ps after the ECO's routing moved the clock of the strengthened gate.
The ECO repairs hold before it routes; a hold round on the routed wires, as the slew stage does for slew, is
the next step for revision B.

Revision A on the head's scripts
--------------------------------

The slew stage split one more net (``slew_a_5``) and the final stage (``final_a_9``) ended at setup +5.0 ps
and hold +1.8 ps at FF, with 0 pins over the slew limit. ``tests/tree_check.tcl`` passes on it: clk insertion
282.3 to 339.6 ps (the latest pin is an SRAM's write clock), skew 57.3 ps, port registers 18.5 ps. ``signoff
run signoff/penticton_ecc.toml -j 12`` on it, by hand in the second work tree (``signoff_a_7``), read SIGNOFF
PASS with 28 checks passed; its ``lock`` check was N/A there, since that tree has no lock beside it. This is
not a ``make signoff`` run, and revision B on the same scripts misses hold (above), so the signed-off
hand-off stays the build of 35786d3.
