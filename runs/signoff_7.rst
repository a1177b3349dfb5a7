Sign-off on the head's trees: a hold round and a clock slew rule in the slew stage
===================================================================================

The tap change of 0e92bc4 brought both trees under the plan's 350 ps of insertion delay at the flow's figures,
but revision B's ECO then read -27.0 ps of hold at FF once routed (``eco_b_11``) and its final stage kept
-22.0 ps (``final_b_7``, ``runs/tree_root.rst``). This note records two ``make signoff
SIGNOFF_RECORD=--record`` runs on those trees, the slew stage's changes between them, and what each run read.

Both runs resumed a build folder seeded with the stages of the second work tree of ``runs/tree_root.rst``:
synthesis, floorplans, placements, trees, routes and ECOs (``route_a_10``, ``eco_a_10``; ``route_b_7``,
``eco_b_11``), all made by this repository's ``make`` rules from scripts identical to the head's, with their
checksum records. ``make`` found those stages up to date and ran the slew stage, the final stage, the views,
both sign-off runs and ``make checks``. Neither run is a rebuild from the netlist; the last such run is
``runs/signoff_6.rst`` (scripts of 35786d3).

What the probes read on ``final_b_7``
-------------------------------------

A session on ``final_b_7`` and the slew stage's SPEF (``hold_probe``, not committed) found 356 endpoints under
3 ps of hold at FF and none at SS: 229 data pins of pc1's first write stage, fed from the ``fab_wr_data_pc1``
ports, and 127 scan pins of its first and second write stages. The worst, -22.0 ps, is
``u_pc1.g_write_stage[0].stage_data[188]`` from ``fab_wr_data_pc1[188]``. Their capture clock runs through
``clkbuf_leaf_10_clock_tap_net``, the clock driver that the ECO strengthened to a BUFx16f for pc1's return gate,
and reaches the write stage's gate 49.5 ps later at FF, over a long wire. A second session on ``eco_b_11`` read
the setup slack at SS of every endpoint under 5 ps of hold at FF: 180 to 240 ps on the data pins, 640 ps or
more on the scan pins.

First run: the resizer's hold repair (aac946b)
----------------------------------------------

The slew stage of aac946b counts, beside the pins over Liberty's slew and capacitance limits, the endpoints
under 5 ps of hold at FF on the ECO's extracted wires, runs ``repair_timing -hold`` on them, puts a buffer at
the pin of each endpoint that the resizer leaves, and routes every net again.

.. list-table::
   :header-rows: 1

   * - Run
     - Revision A
     - Revision B
   * - Slew stage (``slew_a_6``, ``slew_b_6``)
     - 15 pins over a limit, 5 hold endpoints; ``net5524`` split over 4 drivers, 4 slew buffers, 5 hold
       buffers; 12 cells changed, 0 router markers; after: setup -27.5 ps (SS), hold +4.0 ps (FF), 0 pins
       over; clk 288.3 to 339.8 ps, skew 51.5 ps
     - 0 pins over, 480 hold endpoints; 620 hold buffers from the resizer, 814 cells changed, 0 router
       markers; after: setup -314.7 ps (SS), hold -0.5 ps (FF), 10 pins over; clk 275.7 to 347.9 ps, skew
       72.2 ps
   * - Final stage (``final_a_10``, ``final_b_8``)
     - 60 path cells to SLVT, 5 cells slowed for hold; setup +9.8 ps, hold +2.4 ps (FF)
     - 310 path cells to SLVT, 12 slowed; 10 pins over the slew limit
   * - ``tests/tree_check.tcl``
     - PASS: clk 285.2 to 339.8 ps, skew 54.6 ps, port registers 20.9 ps; SLVT 2.5% of 112,655 cells
     - PASS: clk 275.7 to 348.0 ps, skew 72.3 ps, port registers 37.2 ps; SLVT 2.8% of 112,758 cells
   * - Sign-off (``signoff_a_8``, ``signoff_b_5``)
     - **SIGNOFF PASS**, 28 passed: setup +9.8 ps (SS), hold +1.9 ps (TT), +2.4 ps (FF); worst slew
       287.7 ps; ir VSS 2.62%, VDD 2.25%; clock latency 313.0 ps, skew 48.6 ps, port skew 22.3 ps, clock
       slew 41.8 ps; power 173.3 mW; 108,742 cells, wire 718,072 um
     - **SIGNOFF FAIL**, 25 passed; failed: ``slack`` (setup -82.2 ps at SS,
       ``fab_wr_data_pc1[59]`` to ``u_pc1.g_write_stage[0].stage_data[59]``, 10 endpoints; hold -3.0 ps at
       FF at ``u_pc1.u_return_buffer.return_beat[214]/SI``), ``electrical`` (10 pins over, worst 420 ps at
       SS against 320 ps), ``clocks`` (slew 60.7 ps at TT against 60 ps at
       ``u_pc0.u_return_buffer.fab_rd_tag[5]``); ir VSS 2.71%; power 174.7 mW; 109,345 cells

The own checks of ``make checks`` all passed on both revisions in this run, the tree check included.

Diagnosis of revision B's misses:

- Setup and slew. The resizer put its hold buffers near the driver, some at the ``fab_wr_data_pc1`` ports:
  ``fab_wr_data_pc1[59]`` drove 22.8 fF into a BUFx2 hold buffer there, which then drove the long wire to the
  write stage, with slews of 140 to 197 ps on the way (the probe's report of ``slew_b_6`` at SS). The resizer
  timed the new nets without wires, since the ECO's SPEF has none for them.
- Clock slew. ``fab_rd_tag[5]`` of pc0 sits on a branch net of the return buffer's output clock,
  ``clknet_1_1__leaf_u_pc0.u_return_buffer.output_clk``, 48 um from its BUFx12f driver, with ten leaf buffers
  as its other loads. It read 58.6 ps at TT in ``signoff_b_4`` (scripts of 35786d3) and 60.7 ps here; 64.7 ps
  at SS in the flow, where the next register read under 38 ps. Its arrival at SS is 286.9 ps, 20 ps before the
  mean, and its paths have 179 ps or more of setup at SS and 17 ps or more of hold at FF.

Second run: buffers at the endpoints and a leaf buffer for a slow clock sink (6da21bb, 64dc810)
-----------------------------------------------------------------------------------------------

- 6da21bb: the slew stage drops the resizer's hold repair and puts one BUFx2 a round at each endpoint's
  register, for up to four rounds, since every endpoint under the margin had 180 ps or more of setup.
- 64dc810: each register or macro clock pin over 56 ps of slew at SS gets a BUFx8 SLVT, the tree's leaf cell,
  at its register, before the hold rounds. A trial session on ``final_b_8`` found that one pin and none after
  the buffer; the sink's arrival rose from 286.9 ps by the buffer's 22.5 ps, before routing.

.. list-table::
   :header-rows: 1

   * - Run
     - Revision A
     - Revision B
   * - Slew stage (``slew_a_7``, ``slew_b_7``)
     - 15 pins over a limit, 5 hold endpoints, no slow clock sink; ``net5524`` split, 5 hold buffers at the
       endpoints in one round; 0 router markers; after: setup -27.2 ps (SS), hold +2.0 ps (FF), 0 pins over;
       clk 288.4 to 339.2 ps
     - 480 hold endpoints, 1 slow clock sink (``fab_rd_tag[5]``, 64.7 ps); 857 hold buffers at the endpoints
       in three rounds (481, 307 and 69 endpoints), 858 cells changed, 0 router markers; after: setup
       -56.6 ps (SS), hold +3.7 ps (FF), 0 pins over, 0 clock sinks over 56 ps; clk 275.8 to 345.3 ps
   * - Final stage (``final_a_11``, ``final_b_9``)
     - 47 path cells to SLVT, 4 slowed; setup +8.3 ps, hold +2.0 ps (FF)
     - 65 path cells to SLVT, 3 slowed and 1 kept; setup +5.1 ps, hold -0.1 ps (FF)
   * - ``tests/tree_check.tcl``
     - PASS: clk 285.3 to 339.2 ps, skew 53.9 ps, port registers 20.8 ps; SLVT 2.4%
     - PASS: clk 275.8 to 345.0 ps, skew 69.1 ps, port registers 34.6 ps; SLVT 2.5%
   * - Sign-off (``signoff_a_9``, ``signoff_b_6``)
     - **SIGNOFF PASS**, 28 passed: setup +8.3 ps, hold +2.0 ps; worst slew 287.1 ps; ir VSS 2.62%, VDD
       2.25%; clock latency 313.0 ps, skew 48.5 ps, port skew 20.8 ps, clock slew 41.0 ps; power 173.3 mW;
       wire 718,003 um
     - **SIGNOFF FAIL** on ``slack`` alone, 27 passed: setup -8.1 ps at SS at the enables of pc1's skid
       gates 3 and 1, from ``fab_rd_ready_pc1`` (2 endpoints); hold -0.1 ps at FF at
       ``u_pc1.u_return_buffer.return_beat[214]/SI``, both modes. ``electrical`` passes (worst 313.0 ps),
       ``clocks`` passes (clock slew 26.8 ps, port skew 34.6 ps); ir VSS 2.71%, VDD 2.60%; power 174.5 mW

``make checks`` passed on both revisions. The leaf buffer took revision B's clock slew from 60.7 ps to
26.8 ps, and the hold buffers at the endpoints left no pin over the slew limit.

Diagnosis of revision B's two misses:

- Hold. The final stage swapped nine clock gates to SLVT for their enables' setup, pc1's skid gate 2 among
  them (-41.4 ps before the swap), which made the clock of ``g_skid[2].entry_beat[265]`` earlier; its scan
  path into ``return_beat[214]`` ended at -0.1 ps at FF, where the slew stage had left every endpoint at
  +3.7 ps or more. The only cell left to slow on that path was the LVT launching flop, and the
  stage kept it since its own SI pin had 8.3 ps of hold, under the 10 ps guard. In the kit's FF Liberty
  the swap to RVT raises SDFHx1's SI hold time by 1.8 to 3.4 ps at clock slews up to 20 ps and its clock to
  QN delay by 5.8 ps; commit 802206d sets the guard to 5 ps.
- Setup. The flow read +10.8 ps on those enables and sign-off -8.1 ps. The SDC picks each clock's port
  budget reference, the register nearest the mean arrival, when it is read, and the ECO, slew and final
  stages read it before their SPEF, so the pick was made on wires without resistance:
  ``u_pc0.u_return_buffer.queue[104][1]``, at 288.8 ps at SS on the extracted wires against a mean of
  306.8 ps. Sign-off reads the wires first and picked ``u_pc0.data_3[194]`` at 306.8 ps. A session on
  ``final_b_9`` with the wires read first picked a register at 307.0 ps and read -8.5 ps on the same enable
  (TNS -16.5 ps, sign-off 15.8 ps). Every port path of every earlier build was judged by the flow against
  a reference some ps off sign-off's; the input paths' setup was read that much better and their hold that
  much worse. The enables' path runs through three of the ECO's hold buffers on the port's net, all
  already SLVT, so the final stage had nothing left to swap; the stage's log had read the two enables at
  -56.6 and -56.5 ps before it swapped their gates to SLVT. Commit 115f78a reads the wires before the
  constraints in the ECO, slew and final stages.

Third run: the wires before the constraints (115f78a)
-----------------------------------------------------

``make signoff SIGNOFF_RECORD=--record`` on 115f78a's scripts (with 802206d's register guard in the final
stage) ran the ECO, the slew stage, the final stage, the views, both sign-off runs and ``make checks`` on
``route_a_10`` and ``route_b_7``. With the wires read first, the ECO's first reading of revision B's routed
database was setup -9.5 ps and hold -25.2 ps at FF, and its resizer placed 2,641 hold buffers against 2,765
in ``eco_b_11``.

.. list-table::
   :header-rows: 1

   * - Run
     - Revision A
     - Revision B
   * - ECO (``eco_a_11``, ``eco_b_12``)
     - 3,232 hold buffers, 40 driver clones, 0 router markers; after: setup -28.2 ps, hold -2.0 ps (FF), 1
       pin over; clk 288.1 to 338.9 ps
     - pc1's return gate strengthened, 2,641 hold buffers, 31 driver clones, 0 router markers; after:
       setup -18.8 ps, hold -21.4 ps (FF), 0 pins over; clk 276.6 to 345.8 ps
   * - Slew stage (``slew_a_8``, ``slew_b_8``)
     - 1 pin over, 6 hold endpoints; 6 hold buffers at the endpoints; 0 markers; after: hold +3.2 ps (FF),
       0 pins over; clk 288.9 to 339.4 ps
     - 296 hold endpoints (480 in ``slew_b_7``), 1 slow clock sink given a leaf buffer; 416 hold buffers in
       three rounds; 0 markers; after: hold +3.6 ps (FF), 0 pins over, 0 clock sinks over 56 ps; clk 277.1
       to 345.1 ps
   * - Final stage (``final_a_12``, ``final_b_10``)
     - 43 path cells to SLVT, 4 slowed, 0 kept; setup +5.0 ps, hold +2.2 ps (FF)
     - 19 path cells to SLVT, 17 slowed, 0 kept; setup +5.8 ps, hold +2.0 ps (FF)
   * - ``tests/tree_check.tcl``
     - PASS: clk 285.3 to 339.4 ps, skew 54.0 ps, port registers 21.7 ps; SLVT 2.4% of 112,660 cells;
       utilization 50.7%
     - PASS: clk 277.1 to 343.7 ps, skew 66.5 ps, port registers 29.3 ps; SLVT 2.5% of 112,237 cells;
       utilization 54.0%
   * - Sign-off (``signoff_a_10``, ``signoff_b_7``)
     - **SIGNOFF PASS**, 28 passed: setup +5.0 ps (SS), hold +2.9 ps (TT), +2.2 ps (FF); worst slew
       291.5 ps; ir VSS 2.62%, VDD 2.25%; clock latency 313.0 ps, skew 49.4 ps, port skew 21.9 ps, clock
       slew 41.1 ps; power 173.3 mW; 108,747 cells, wire 718,008 um
     - **SIGNOFF PASS**, 28 passed: setup +5.8 ps (SS), hold +1.4 ps (TT), +2.0 ps (FF); worst slew
       308.6 ps; ir VSS 2.71%, VDD 2.60%; clock latency 306.5 ps, skew 70.7 ps, port skew 30.3 ps, clock
       slew 27.5 ps; power 174.1 mW; 108,824 cells, wire 749,207 um

``make checks`` passed on both revisions: four-state reset, pin comparison, scan shift through all 16 chains
(and the faulty copy seen to fail), both floorplan checks and both tree checks. Each sign-off run took 27
minutes at 7 jobs beside the other; the whole ``make signoff`` took about 1 hour 55 minutes from the ECO.
``runs/signoff.csv`` was renewed by the run.

What this closes and what it leaves
-----------------------------------

- The plan's insertion delay is met on both revisions in a sign-off build: 339.4 ps (A) and 343.7 ps (B),
  and the two rows of ``signoff/pending`` are removed.
- Revision B's clock slew, 1.4 ps under the limit in ``signoff_b_4``, is 27.5 ps with the leaf buffer.
- Revision B's worst data slew reads 308.6 ps at SS against 320 ps, at ``_076971_/A``; revision A's
  291.5 ps.
- The stages from synthesis to the routes were not run again: they are those of the second work tree,
  made by the same rules and scripts at seven threads. The head's scripts have not been run from the
  netlist in one ``make signoff``.
- ``flow/scripts/views.tcl`` still reads its SDC before the wires; what that changes in the written Liberty
  views was not measured. The stages before routing read the SDC without extracted wires by design.
