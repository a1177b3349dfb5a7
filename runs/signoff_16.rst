Register port ECO on release 1.1, and its sign-off
===================================================

The register port fix of ``runs/register_port_2.rst`` adds one gate to the netlist. Both revisions take it as an
ECO on release 1.1's slew-stage databases (built at d9ccb6c, ``runs/release_2.rst``), so that every other cell,
the clock tree and the grid stay as they were signed off. ``make -j 2 views-a views-b NUM_CORES=6`` ran the new
``port_eco`` stage, the final stage and the views, and both levels were then signed off side by side at
``-j 6`` with ``make checks`` at two threads beside them. The first sign-off failed the equivalence check on the
register names. The second pass, from the final stage on, passes every check but ``equiv`` on both levels, where
the proof leaves registers of the encoders undecided. The build is not signed off, and a new layout of the
repaired netlist replaces it.

The ECO
-------

``flow/scripts/port_eco.tcl`` (now ``flow/eco/port_eco.tcl``) finds the gate that drives ``replay_due``'s D pin,
checks that the synchronized port reset has no other functional load, and adds ``port_eco_abandon``
(``OR3x1_ASAP7_75t_R``) on the ``QN`` outputs of the port reset, request and taken flags ahead of it, as
synthesis of the repaired RTL does. In revision B the port reset also feeds the scan chain through a hold buffer
(``hold25193``), which the check allows. Every other cell is locked while the new gate is legalized, one row
from its clear gate, and every signal net is routed again in its guides, as in the slew stage.

.. code-block:: text

   Revision A: Port ECO: port_eco_abandon (OR3x1_ASAP7_75t_R) drives _135021_/A, placed near (260.28, 65.88) um
   Revision A: Port ECO: port_eco_abandon legalized at (260.28, 66.15) um
   Revision B: Port ECO: port_eco_abandon legalized at (226.10, 87.75) um
   Both:       Port ECO routed: 0 violations

The stage took about 50 minutes on each revision, most of it in the detailed router. Timing on the new routes,
at the ECO and after release 1.1's slew stage from which it starts:

.. list-table::
   :header-rows: 1

   * - Figure
     - A, release 1.1 slew stage
     - A, port ECO
     - B, release 1.1 slew stage
     - B, port ECO
   * - Setup at SS
     - -16.5 ps
     - -3.5 ps
     - -24.6 ps
     - -16.9 ps
   * - Hold at FF
     - +1.4 ps
     - +2.1 ps
     - +0.3 ps
     - -2.4 ps
   * - ``clk`` insertion at SS
     - 278.1 to 345.4 ps
     - 278.8 to 346.4 ps
     - 282.0 to 351.6 ps
     - 282.5 to 351.6 ps

The final stage then swapped 2 (A) and 13 (B) clock cells of the latest ``clk`` registers, 148 and 223 cells of
late paths to SLVT, and slowed 52 and 80 cells for hold, and ended at +15.2 and +16.1 ps of setup at SS.

First sign-off: the register names
----------------------------------

``signoff_a_20`` and ``signoff_b_17`` passed 27 checks each and failed ``equiv``:

.. code-block:: text

   fail registers: 42 of 18449 registers' next states differ from the synthesised netlist: u_pc0.u_reconciler.inverse_5[0], ...
   note: 1 registers of the final netlist have no partner: _144575_

Yosys leaves 34 registers of the candidate stages without a name of their own and numbers them with the other
cells. The repaired RTL's synthesis, whose mapping also differs elsewhere (86,887 cells against 86,663), numbers
them 448 higher (``_144546_`` to ``_144579_`` became ``_144994_`` to ``_145027_``), and each keeps its D net's
name. The ECO keeps release 1.1's cells and names, and sign-off pairs registers by name, so 26 of them met a
stranger and the reconcilers' ``inverse_5`` registers that read them differed as well. The final stage of
decc8cd gives each unnamed register the name that the current synthesis gives the register on the same D net
before it writes the database (now ``flow/eco/register_names.tcl``). It stops on a register without a partner or
a name already taken. Sign-off's proof then decides whether the pairing is right.

Second pass
-----------

``make -j 2 views-a views-b NUM_CORES=7`` ran the final stage and the views again, and sign-off ran as before.

Sign-off results (``signoff_a_21``, ``signoff_b_18``), each 27 of 28 checks passed:

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision A
     - Revision B
   * - Verdict
     - SIGNOFF FAIL, ``equiv``
     - SIGNOFF FAIL, ``equiv``
   * - Setup at SS, func
     - +15.2 ps
     - +16.1 ps
   * - Hold, func, at SS, TT and FF
     - +10.0, +7.3, +5.1 ps
     - +5.0, +5.1, +5.0 ps
   * - Shift mode setup at SS
     - +43.7 ps
     - +59.1 ps
   * - Worst data slew
     - 300.0 ps (SS)
     - 299.7 ps (FF)
   * - Clock slew
     - 39.3 ps
     - 36.4 ps
   * - Power at TT, IR drop
     - 173.3 mW, 2.62%
     - 173.5 mW, 2.74%
   * - Placed cells
     - 107,726
     - 108,654
   * - Mutants
     - 30 of 30, control 19 of 20 (survivor 95)
     - the same

.. code-block:: text

   ERROR equiv        5 of 6 items passed, 1081 s
           error registers: 23 of 18449 registers' next states are undecided: u_pc0.u_encoder.partial_check[10], ...
   PASS  rtl          7 of 7 items passed
           note: not a full proof: 271 of 58766 compare points rest on 20000 random cycles (...)

Revision B left 26 registers undecided, all ``partial_check`` bits of the two encoders. The final netlist keeps
release 1.1's mapping of the encoders' parity trees, and the repaired RTL's synthesis maps them differently
(86,887 cells against 86,663), although the encoder's RTL is unchanged. Sign-off hands the registers that it
cannot match at once to ABC with a conflict limit of 50,000, and parity trees of two different shapes are hard for
SAT. An ``--only equiv`` run of revision B with ``patience = 4`` called ABC with the same limit and left the same
26 registers undecided after 566 s, so the setting was not kept. ``rtl`` compares the final netlist with the RTL
and passed, with those points resting on random cycles.

``make checks`` passed on both revisions beside each pass, with the same lines (tree check: ``clk`` insertion
278.8 to 339.4 ps and 282.5 to 343.2 ps, skew 60.6 ps on both, port registers within 17.9 and 30.3 ps, SLVT
2.4% and 2.5%, the four-state reset check with 21 control outputs known in 197 samples).

Outcome
-------

An undecided point fails ``equiv``, and no setting of the sign-off command raises the limit, so the ECO build
cannot be signed off while its netlist keeps release 1.1's mapping. A layout of the current netlist is compared
with its own synthesis, so the flow returned to the whole flow at 2924388 for a new layout of both revisions.
``flow/eco/port_eco.tcl`` and ``flow/eco/register_names.tcl`` keep the ECO stage and the final stage's
renaming outside the build, and they run at decc8cd, where ``make views-a views-b`` builds this ECO build from
release 1.1's slew stage.

Not run
-------

- The second pass ran the final stage at seven threads against six in the first. Its timing and swaps were the
  same.
- No own proof of the undecided registers was written, since the new layout replaces this build.
