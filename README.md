# Penticton-ECC

Penticton-ECC is the read and write ECC data path of one HBM3 channel controller. It encodes write beats
and decodes, corrects or poisons read beats for both pseudo-channels with an RS(36,32) code over GF(256), one
symbol per pin burst. Each pipe takes one 288-bit beat per cycle at 1.1 GHz. A failed-pin mark turns a dead
pin into an erasure, and uncorrectable beats are returned poisoned and retried. The block is hardened flat in
ASAP7 with 16 SRAM macros and is delivered in two outlines, revision A (`penticton_ecc`) and revision B
(`penticton_ecc_revb`), from one netlist.

![Revision A routed](doc/images/routed_a.png)

![Revision B routed](doc/images/routed_b.png)

Revision A above (`final_a_6`) and revision B below (`final_b_3`), both of this build: the final stage's
pictures without the grid and the fillers, reduced to 64 colours as `make images` does.

## Status

The design is not signed off. The figures below come from one build of both revisions (scripts of commit
bc077b0 for the stages that ran). Synthesis, floorplans, placement and the trees are those of the clean
rebuild in `runs/rebuild_3.rst`; both revisions were then routed again from global route with the 5 ps hold
margin (`grt_a_8`, `route_a_8`, `grt_b_5`, `route_b_5`), and `make signoff` rebuilt the ECO, the final stage and
the views of both and signed both levels off (`signoff_a_4`, `signoff_b_2`, `runs/eco_3.rst`,
`runs/signoff_4.rst`).

Both sign-off runs read SIGNOFF FAIL. Each failing item stands in `signoff/pending` with its figure.

- The ECO's new slew round broke the layout of both revisions: it wrote its database after an extraction and
  a second routing, and that database lacks the router's M2 patches. Sign-off's `drc` then finds about 25,000
  V1 enclosure markers and 2,300 corner-spacing markers in the windows it checks, and `lvs` finds M2 shapes of
  the database missing from the GDS (20 in A, 264 in B). The last build, whose ECO wrote its database straight
  after routing, had no DRC marker. `flow/scripts/eco.tcl` at the current commit writes it so again, and the
  slew round is a stage of its own after it; neither has been run in `build/` yet.
- The ECO's M6 feed straps over the check-bit macros took revision A's VSS drop under 3% (the `ir` check
  passes) and revision B's from 3.65% to 3.07%, still 0.07 points over.
- Revision B now meets setup and hold in every mode and corner and passes `electrical` and `clocks`; the tree
  check passes its skew and port-register targets and misses insertion (363.7 ps).
- Revision A misses hold by 1.8 ps at FF into a return buffer SRAM and by 0.65 ps at SS into a scan input, and
  slew on one 88-pin net (up to 340.3 ps at FF).

The figures come from the runs named in the last column, recorded in `runs/runs.csv` and a note for each.
Timing in the flow is at the slow corner for setup and at the slow and fast corners for hold; sign-off times
every mode and corner.

| Target (the specification's) | Revision A | Revision B | Run |
|---|---|---|---|
| Core clock 0.909 ns at SS with 5% OCV and 25 ps setup uncertainty, every mode and corner | setup +5.6 ps (SS); hold -1.8 ps at FF (2 endpoints) and -0.65 ps at SS (1), both modes (missed) | met: setup +5.6 ps (SS), hold +0.2 ps (FF), both modes; sign-off `slack` passes | `signoff_a_4`; `signoff_b_2` |
| Clock insertion delay at most 350 ps at SS | 296.6 to 355.2 ps (missed by 5.2 ps) | 288.8 to 363.7 ps (missed by 13.7 ps) | `tests/tree_check.tcl` on `final_a_6`, `final_b_3` |
| Clock skew at most 80 ps | 58.7 ps | 74.9 ps | as above |
| Port registers within 45 ps of the mean arrival | 27.1 ps; sign-off `clocks` passes | 31.3 ps; sign-off `clocks` passes | as above; `signoff_a_4`, `signoff_b_2` |
| Starting utilization 44% (A), about 48% (B) | 43.9% at the floorplan, 44.7% placed, 50.8% final | 46.8% at the floorplan, 47.6% placed, 53.7% final | `place_a_8`, `place_b_7`, `tests/tree_check.tcl` on `final_a_6`, `final_b_3` |
| Outline about 2:1, revision B 5% narrower | 273.9 x 142.6 um die | 260.1 x 142.6 um die | `place_a_8`, `place_b_7` |
| SLVT at most 25% of cells | 2.4% of 113,230 cells | 2.6% of 111,279 cells | `tests/tree_check.tcl` on `final_a_6`, `final_b_3` |
| Cells: 100,000 planned, 150,000 allowed in the netlist | 87,058 after synthesis, 109,317 placed after the ECO | same netlist; 107,866 after the ECO | `signoff_a_4`; `eco_a_6`, `eco_b_6` |
| Read and write throughput per pipe at least 281 Gb/s | 281.6 and 281.6 Gb/s | same RTL | sign-off `bench` |
| Read latency at most 10 cycles to the return buffer | 8 cycles, 11 to the fabric port | same RTL | bench, every run |
| Routing on M1 to M7 with no violation | 0 router markers; sign-off `routing` fails on the database without the router's patches (missed) | as A (missed) | `eco_a_6`, `signoff_a_4`; `eco_b_6`, `signoff_b_2` |
| Slew within Liberty's 320 ps | 19 pins of one net over at FF, up to 340.3 ps (missed) | met; sign-off `electrical` passes | `signoff_a_4`; `signoff_b_2` |
| Static IR drop within 3% per rail at TT | met: worst 2.71% (19.0 mV) | VDD within 3%; VSS 3.07% (21.5 mV) at the east-edge check-bit macro (missed) | `signoff_a_4`; `signoff_b_2` |
| DRC and LVS | about 27,000 DRC markers in 84 of 420 windows; 20 M2 shapes missing from the GDS (missed) | about 27,000 markers in 81 of 405 windows; 264 M2 shapes missing (missed) | `signoff_a_4`; `signoff_b_2` |
| Power at TT | 173.6 mW | 173.8 mW | `signoff_a_4`; `signoff_b_2` |
| North, south and west pins and `clk` unchanged in revision B | 1,054 north, 1,157 south and 89 west pins and `clk` identical | 79 east pins respaced | `tests/pin_compare.tcl` on `final_a_6` and `final_b_3` |

What is closed:

- The RTL at full size with all 16 macros, the reference model, the 12-run self-checking testbench and the
  Murphi models of the retry protocol. `signoff run --only lock,design,bench,coverage,mutants,size` passes
  (lines 100%, branches 97.7%).
- Synthesis (87,058 cells), both floorplans and placements, scan in 16 chains, both clock trees and routes,
  each with no router marker; the ECO, fill, GDS and hand-off views of both revisions.
- In both sign-off runs: size, structure, design, placement, bench, crossings, coverage, equivalence, grid,
  power, gate-level simulation, corners, parasitics, macros, RTL and mutants. Revision A passes `ir` and
  `clocks`; revision B passes `slack`, `electrical` and `clocks`.
- `make signoff` has run as one command (on routes that `make route-a route-b` had built just before),
  through the ECO, the final stage, the views, both sign-off runs and `make checks`.
- The own checks: four-state reset, pin comparison between the revisions, scan shift through every chain, the
  floorplan check of each revision and the tree check of a finished revision. Each has been seen to fail on a
  bad input (`runs/checks_2.rst`, `runs/checks_3.rst`, `runs/checks_4.rst`). On this build all pass on both
  revisions but the clock insertion delay (`runs/signoff_4.rst`).
- RTL freeze, and coverage in CI.

What is open (each sign-off miss and own-check miss stands in `signoff/pending` with its figure):

- Both revisions' layout: the ECO's database of this build lacks the router's M2 patches, which fails
  `drc`, `lvs` and `routing` (`runs/signoff_4.rst`). `flow/scripts/eco.tcl` now writes the database before
  extraction again and has no slew round, as it did in the build whose `drc` passed; both ECOs have to be run
  again with it.
- The slew round on extracted wires is now a stage of its own (`flow/scripts/eco_slew.tcl`, `5_3_slew.odb`)
  that reads the ECO's database and routes every signal net again where it repairs. A first trial that
  routed only the changed nets stopped on DRT-1231; the second, on revision B's ECO outside `build/`
  (`slew_b_1`), cleared its 20 pins with 0 markers and gave a GDS with the router's patches. Neither the new
  ECO nor this stage has run in `build/` or been signed off.
  Without it the ECO leaves revision B's 20 scan enable pins at SS (up to 327 ps) to the final stage's driver
  swap, which cleared them in the flow's timing of `final_b_2`; revision A's 88-pin `net5493` needs splitting
  by its loads, which `repair_design` did not do.
- Revision A's hold: -1.8 ps at FF into pc1's return buffer SRAM `g_entry[3]`, whose clock comes through three
  LVT delay cells of the tree stage, and -0.65 ps at SS into a scan input (`runs/eco_3.rst`).
- Revision B's VSS drop at the east-edge check-bit macro, 3.07%.
- The clock insertion delay of both revisions (own check): 355.2 ps (A) and 363.7 ps (B).
  Faster cells on the late branches reach 354 ps at best (`flow/probes/late_branch_swap.tcl`); the tree
  builder keeps every gated branch level with the deepest (`runs/cts_2.rst`).
- The final stage's own last timing report on revision A read -693.0 ps of setup after its slew driver swap,
  which a new session on the written database does not repeat; not traced (`runs/eco_3.rst`).
- Two fixes live in the ECO stage but not yet in the stages that cause them: the placement stage still names
  the scan enable nets like their buffers (the ECO renames them before it reads the SPEF), and pdngen still stops
  the straps short of the first rail past a macro halo and gives a check-bit macro one M6 strap of each net
  (the ECO feeds those rails and adds the macro straps).
- One mutant survives the bench: bit 28 of a saturating 32-bit counter stuck at 0. No run of bench length
  reaches 2^28 events, and the counters cannot be preset through the register port. Both bars pass.
- No bench run tests the scheduler's rule on writes to an address with a read outstanding, because the block
  sees no addresses. The protocol model covers it (`make model`).

## RTL freeze

The RTL is frozen at commit 4a33c58, the last change being one `fab_wr_ready` register in each
pseudo-channel. After it, an RTL change needs a reason from a report, a review or a failing test, written in
its commit message and in `runs/`.

## Tools

You need these on the machine. `.ci/run` installs `make`, `jq` and GNU `time` and checks for the others.

| Tool | Used for |
|---|---|
| `signoff` | The project's sign-off: every check of `make test` and `make signoff` that reads the lock, the bench, the netlists and the layout |
| OpenROAD-flow-scripts with the ASAP7 platform (`FLOW_HOME`) | Synthesis through Yosys, and every physical stage through OpenROAD |
| Yosys with `read_slang` | Synthesis, and the netlists of the own checks |
| Verilator | The scan shift simulation |
| Icarus Verilog | The four-state reset simulation |
| KLayout | The GDS stream of the final stage |
| ImageMagick (`convert`) | `make images` |
| Rumur | `make model`, the Murphi models of the retry protocol |

## Commands

| Command | What it does | Time on 15 cores |
|---|---|---|
| `make test` | CI: lock, design description, bench, coverage and mutants, synthesis, placement of both revisions, `signoff --early` and the floorplan check on each | about 50 minutes |
| `make model` | Both Murphi models and their rule-dropped variants | a few minutes |
| `make checks` | The own checks: four-state reset, pin comparison, scan shift and the scan shift check on a faulty copy, floorplan and tree check of each revision | about 25 minutes |
| `make images` | Copies each revision's final picture into `doc/images/`, reduced to 64 colours | seconds |
| `make final-a`, `make final-b` | One revision from the netlist to `6_final.gds` through the stages below | about 4 hours, both side by side at `NUM_CORES=7` |
| `make views-a`, `make views-b` | LEF, netlist, SPEF, SDC and Liberty at SS, TT and FF of one finished revision | about 15 minutes |
| `make signoff` | Both revisions from a clean checkout to GDS and views, then `signoff run` on each level and `make checks`. It runs outside CI. | about 6 hours |

Each physical stage writes its database to `build/<level>/` and reruns only when the content of one of its
inputs changed. The stages are `floorplan`, `macros`, `pins`, `pdn`, `taps`, `place` (`flow/physical.mk`)
and `cts`, `grt`, `route`, `eco`, `slew`, `finish` and `views` (`flow/backend.mk`), each a script in
`flow/scripts/`. Give `NUM_CORES=7` to run both revisions side by side.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | The RTL, and `rtl/macros/` the behavioural models of the SRAM macros |
| `tb/`, `model/` | The self-checking testbench, the reference model and the Murphi models |
| `doc/` | Specification, interface guide, integration notes, design review |
| `flow/` | Synthesis settings, constraints of both modes, the stage scripts and the revision settings |
| `signoff/` | The locked limits, the sign-off configuration of each level and `signoff/pending` |
| `tests/` | The own checks |
| `runs/` | The record of each decisive run: `runs/runs.csv` and a note for each |

