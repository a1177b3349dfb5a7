ECO of both revisions, third round, and the rebuild from global route
=====================================================================

Both revisions were built again in ``build/`` from their trees of this build (``cts_a_7``, ``cts_b_7``) with
the committed global route stage, whose hold margin is now 5 ps for both (``grt_a_8``, ``grt_b_5``,
``route_a_8``, ``route_b_5``), and then went through the ECO stage of commit 4ad839c by ``make signoff``. Its
two changes answer the two misses of revision A's last sign-off run (``signoff_a_3``, ``runs/signoff_3.rst``).

Global and detailed routes
--------------------------

Flow figures at SS for setup and at SS and FF for hold, on placement estimates at global route and on the
extracted wires after detailed routing, from each stage's log.

.. list-table::
   :header-rows: 1

   * - Run
     - Hold buffers at global route
     - Second global routes
     - Setup (SS)
     - Hold (SS / FF)
     - Routed: clk insertion, skew, port registers
     - Markers
   * - ``grt_a_8`` / ``route_a_8``
     - 226 (9,808 at 15 ps in ``grt_a_7``)
     - 900,757 um, 25.1% usage, no overflow
     - +0.2 ps repaired; -3.4 ps routed
     - +6.5 / -2.1 ps; -12.1 / -16.6 ps routed
     - 304.7 to 360.8 ps, 56.1 ps, 27.3 ps
     - 0
   * - ``grt_b_5`` / ``route_b_5``
     - 971
     - 920,703 um, 27.3% usage, no overflow
     - +0.1 ps repaired; -32.1 ps routed
     - +2.3 / -5.7 ps; +2.2 / -8.3 ps routed
     - 300.8 to 373.8 ps, 73.0 ps, 36.0 ps
     - 0

Revision B's global and detailed routes in ``build/`` repeat ``grt_b_4`` and ``route_b_4`` (built outside
``build/`` with the same scripts) figure for figure, at 7 threads each. Revision A's detailed routing took 76
minutes of passes and 17.0 GB.

The check-bit macros' supply drop
---------------------------------

Read in ``signoff_a_3``'s VSS voltages (``ir/VSS.voltage.csv`` of that run): the worst node is pc0's
``u_raw_check_low`` macro at 24.3 mV, its neighbour ``u_raw_check_high`` reads 17.0 mV, the return buffer
SRAMs 10.0 to 13.7 mV, and the cells 10 um east of the check-bit macros 9.8 mV. The
drop is therefore local to the macro's feed. Its geometry, read from the final database: the macro
(``fakeram7_64x28``) is 14.6 by 6.0 um, with eight M4 pins of each net; the macro grid puts seven M5 straps of
each net over it; the core grid's M6 straps, a pair every 5.4 um, leave one strap of each net over a 6 um
macro; one VDD and two VSS M7 straps cross it. The macro's whole current therefore reaches M7 through one
0.288 um M6 strap and two or three V6 arrays.

The ECO now adds, over each ``fakeram7_64x28``, an M6 strap of each net 1.8 um and 3.6 um from the core grid's
(four straps a macro, 16 in all), with V5 arrays to the macro grid's M5 straps and V6 arrays to the M7 straps
of its net, from the via definitions of the grid.

``flow/probes/macro_feed_drop.tcl`` gave an estimate of the gain before the run. It runs OpenROAD's own drop
analysis on a final database with the macros' powers of the limits and no other load, and feeds each rail
at the points of ``signoff/power_sources_a.toml``. Its absolute figures are not calibrated against
sign-off's (its south rows read up to 0.78 V, which was not traced), so only differences were read from it.
On ``final_a_5``, the VSS drop between pc0's ``u_raw_check_low`` macro and the cells at (19.3, 67.5) um fell
from 162 mV to 94 mV with the straps, by 42%. Scaled to sign-off's 14.5 mV for that difference, that would be
about 18 mV (2.6%) at the macro. The sign-off run below measures the real figure.

The slew that the ECO's own repairs leave
-----------------------------------------

``signoff_a_3`` found ten C pins of ``net32888`` (69 pins, behind ``wire32905``, a BUFx16f that the ECO's
``repair_design`` inserted) at up to 325.1 ps against 320 ps at FF. Read in a probe on that layout
(``5_2_eco.odb`` with its own SPEF): the routed net carries 30.6 fF of wire and 25.8 fF of pins; OpenROAD's
placement estimate gives it 27.3 fF of wire. The ECO times the nets that its repairs make without wires,
since the routed stage's SPEF has none for them, so it saw the pins alone.

Two ways to give the new nets an estimate failed in probes on this OpenROAD: ``est::estimate_parasitic_net``
on one net after ``read_spef`` stops the program (signal 11 in ``computeAverageCutResistance``), and
``read_spef`` after ``estimate_parasitics -placement`` left the estimate in place (the net still read 27.3 fF).
The ECO therefore now counts the pins over the slew or capacitance limit at both corners on its own extracted
wires once it has routed. Where there are any, ``repair_design`` with the same 10% margins runs on those wires,
the new and resized cells are legalized with every other cell locked, only the nets of the changed cells lose
their wires, and the detailed router runs once more.

The clock insertion delay
-------------------------

``flow/probes/late_branch_swap.tcl`` looked for a cheap way under the plan's 350 ps on ``final_a_5``. 4,753 of
the 18,387 register clock pins arrive after 345 ps at SS. The 707 clock cells on their paths are 557 BUFx8 and
103 BUFx12f that are already SLVT, 24 BUFx4 (LVT), 22 ICGx1 (RVT) and one ICGx4 (SLVT). Swapping the 46 that are
not SLVT for their SLVT twins (a first version of the probe) took the latest arrival from 364.5 to 354.2 ps and
hold from +12.9 to +1.7 ps at SS and from +3.1 to +1.8 ps at FF; the committed version also upsizes them (ICGx4,
BUFx8) and reads 354.3 ps with hold at -0.3 and -0.8 ps. Neither meets 350 ps, and both spend the hold margin,
so neither went into the ECO. The delay lies in the tree's depth and wires.

ECO and final stage
-------------------

``make signoff`` ran both ECOs side by side at 7 threads each (about 20 GB each, 2 h 10 min), then both final
stages. Figures are the flow's, at SS for setup and at SS and FF for hold, on each stage's extracted wires.

.. list-table::
   :header-rows: 1

   * - Run
     - Hold buffers
     - After routing: setup (SS), hold (FF)
     - Pins over slew: before the slew round, after
     - clk insertion, skew, port registers
     - Final stage
   * - ``eco_a_6`` / ``final_a_6``
     - 3,337
     - -34.8 ps, -1.8 ps
     - 20, 20 (4 buffers on 3 other nets)
     - 302.0 to 354.9 ps, 53.0 ps, 24.9 ps
     - 8 skid clock gates and 29 path cells to SLVT: setup +5.6 ps, hold -0.7 ps (SS) and -1.8 ps (FF),
       10 pins at SS and 19 at FF over the slew limit
   * - ``eco_b_6`` / ``final_b_3``
     - 2,589
     - -40.4 ps, +3.6 ps
     - 20, 0 (7 cells changed, 12 nets routed again, 0 markers)
     - 288.8 to 363.6 ps, 74.8 ps, 39.0 ps
     - 10 skid clock gates and 59 path cells to SLVT: setup +5.6 ps, hold +7.4 ps (SS) and +0.2 ps (FF), no
       pin over the slew limit

Revision A's final figures come from a new session on the written database with the ECO's SPEF
(``/var/cache`` probe of the final stage's reports, not committed): the stage's own last report read -693.0 ps
of setup at SS and -427.8 ps at FF after its slew driver swap, which the new session does not repeat. The cause
was not traced; revision B's stage, which swapped no slew driver, reported the same figures as a new session
would.

Revision A's slew round did not help. The pins over the limit are all C pins of OA211x2 cells on
``net5493``: 88 pins behind ``place5493``, a BUFx10 SLVT from the placement stage's repair, with 29.8 fF of
routed wire and 32 to 39 fF of pins. They read up to 324.5 ps at SS and 340.3 ps at FF. ``repair_design``
found three other nets in the slew round (RSZ-0034) and left this one, whose driver's own output slew is under
the limit while the far pins are not. The net needs to be split by its loads, which the ECO does not yet do.

Revision A's hold at FF (-1.8 ps, ``5_2_eco_hold_paths.rpt``) lies on paths from pc1's ``write_word``
registers into the ``wdata_in`` pins of its return buffer SRAM ``g_entry[3]``, whose view asks 50 ps of hold.
The data path ends in an RVT hold buffer (``hold23915``, BUFx2); the SRAM's clock comes 244.4 ps after the edge
through three BUFx4 LVT delay cells that the tree stage put in front of ``clock_sram_1``, against 201.5 ps at
the launching register. The final stage's hold swap found no cell on the six paths under 2 ps that it could
slow, since it leaves registers, clock cells and RVT cells alone.

The slew round as a stage of its own
------------------------------------

After ``signoff_a_4`` and ``signoff_b_2`` (``runs/signoff_4.rst``) the round left the ECO, which again writes
its database straight after routing, and became ``flow/scripts/eco_slew.tcl`` (``5_3_slew.odb``), which reads
the ECO's database and SPEF in a session of its own. A first trial on revision B's ECO of the 5 ps margin
(``eco_b_5``, outside ``build/``, 14 threads) found the same 20 pins, changed 7 cells and routed only the nets
of the changed cells: the router stopped after 9 minutes on DRT-1231 at
``u_pc0.u_tag_queue.entries[1][7]/SE``, a pin of an untouched flop. The stage now routes every signal net
again in its guides, as the ECO does.

Its second trial on the same database (``slew_b_1``, 14 threads) routed every signal net again with 0 markers
and left no pin over the slew or capacitance limit; setup stayed at -40.1 ps for the final stage's clock gate
swap, and hold at FF went from +3.6 to +2.7 ps. The final stage on it read setup +6.8 ps, hold +1.5 ps at FF and
no pin over the slew limit, and its GDS log has no joined path (266 in ``final_b_3``). At (96.3, 28.3) um the
GDS holds the M2 patch that ``final_b_3`` lacked (read with KLayout). No sign-off run has been made on it.
