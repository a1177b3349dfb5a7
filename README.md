# Penticton-ECC

Penticton-ECC is the read and write ECC data path of one HBM3 channel controller. It encodes write beats
and decodes, corrects or poisons read beats for both pseudo-channels with an RS(36,32) code over GF(256), one
symbol per pin burst. Each pipe takes one 288-bit beat per cycle at 1.1 GHz. A failed-pin mark turns a dead
pin into an erasure, and uncorrectable beats are returned poisoned and retried. The block is hardened flat in
ASAP7 with 16 SRAM macros and is delivered in two outlines, revision A (`penticton_ecc`) and revision B
(`penticton_ecc_revb`), from one netlist.

![Revision A routed](doc/images/routed_a.png)

![Revision B routed](doc/images/routed_b.png)

Revision A above (`final_a_13`) and revision B below (`final_b_11`), both of the signed-off build: the final
stage's pictures without the grid and the fillers, reduced to 64 colours as `make images` does.

## Status

**Both levels read SIGNOFF PASS** (`signoff_a_11`, `signoff_b_8`): every check of the sign-off command passed
on both revisions, timing in every mode and corner, slew, clock slew, IR drop, DRC and LVS included, and every
own check of `make checks` passed, the clock insertion delay included. `signoff/pending` holds no row.

The figures below come from `make signoff SIGNOFF_RECORD=--record` at commit 400e866, run from an empty build
folder: synthesis, both floorplans, placements, clock trees, routes, ECOs, slew and final stages, GDS, views,
both sign-off runs and `make checks`, in 3 hours 6 minutes with both revisions side by side
(`runs/signoff_8.rst`). The stage scripts of 400e866 are the head's; later commits changed only tests,
probes, documents and the Makefile's `test` target.

Since the build of `runs/signoff_7.rst`, whose routed databases came from a second work tree: the views read
the extracted wires before the constraints (400e866), as the ECO, slew and final stages do since 115f78a. The
SDC picks each port budget's reference register when it is read; the views read that way give clock-to-output
arcs up to 16 ps longer at SS than before (`runs/probes_1.rst`).

Timing in the flow is at the slow corner for setup and at the slow and fast corners for hold; sign-off times
every mode and corner. Each figure comes from the run named in the last column, recorded in `runs/runs.csv`
and a note for each.

| Target (the specification's) | Revision A | Revision B | Run |
|---|---|---|---|
| Core clock 0.909 ns at SS with 5% OCV and 25 ps setup uncertainty, every mode and corner | met: setup +5.2 ps, hold +1.6 ps (TT; +2.3 ps at FF), both modes; sign-off `slack` passes | met: setup +5.3 ps, hold +2.2 ps (FF; +4.3 ps at TT); sign-off `slack` passes | `signoff_a_11`; `signoff_b_8` |
| Clock insertion delay at most 350 ps at SS | met: 287.3 to 338.9 ps | met: 276.1 to 344.7 ps | `tests/tree_check.tcl` on `final_a_13`, `final_b_11` |
| Clock skew at most 80 ps | 51.6 ps | 68.6 ps | as above |
| Port registers within 45 ps of the mean arrival | 21.0 ps; sign-off `clocks` passes | 30.9 ps; sign-off `clocks` passes | as above; `signoff_a_11`, `signoff_b_8` |
| Starting utilization 44% (A), about 48% (B) | 43.9% at the floorplan, 44.7% placed, 50.7% final | 46.8% at the floorplan, 47.6% placed, 54.0% final | `tests/floorplan_check.tcl`, `tests/tree_check.tcl` on `final_a_13`, `final_b_11` |
| Outline about 2:1, revision B 5% narrower | 273.9 x 142.6 um die | 260.1 x 142.6 um die | `place_a_10`, `place_b_9` |
| SLVT at most 25% of cells | 2.5% of 112,638 cells | 2.5% of 112,341 cells | `tests/tree_check.tcl` on `final_a_13`, `final_b_11` |
| Cells: 100,000 planned, 150,000 allowed in the netlist | 87,058 after synthesis (sign-off's count; 87,074 in the synthesis log), 108,725 placed after the slew stage | same netlist; 108,928 | `signoff_a_11`; `signoff_b_8` |
| Read and write throughput per pipe at least 281 Gb/s | 281.6 and 281.6 Gb/s | same RTL | sign-off `bench` |
| Read latency at most 10 cycles to the return buffer | 8 cycles, 11 to the fabric port | same RTL | bench, every run |
| Routing on M1 to M7 with no violation | met: 0 router markers; sign-off `routing` passes | met | `slew_a_9`, `signoff_a_11`; `slew_b_9`, `signoff_b_8` |
| Slew within Liberty's 320 ps | met: worst 296.8 ps (FF); sign-off `electrical` passes | met: worst 293.7 ps (SS) | `signoff_a_11`; `signoff_b_8` |
| Clock slew at most 60 ps (sign-off's limit) | 30.9 ps | 28.1 ps | `signoff_a_11`; `signoff_b_8` |
| Static IR drop within 3% per rail at TT | met: VSS 2.62% (18.3 mV), VDD 2.25% | met: VSS 2.71% (18.9 mV), VDD 2.60% | `signoff_a_11`; `signoff_b_8` |
| DRC and LVS | met: sign-off `drc` and `lvs` pass | met | `signoff_a_11`; `signoff_b_8` |
| Power at TT | 173.3 mW | 174.1 mW | `signoff_a_11`; `signoff_b_8` |
| North, south and west pins and `clk` unchanged in revision B | 1,054 north, 1,157 south and 89 west pins and `clk` identical | 79 east pins respaced | `tests/pin_compare.tcl` on `final_a_13` and `final_b_11` |

What is closed:

- The RTL at full size with all 16 macros, the reference model, the 12-run self-checking testbench and the
  Murphi models of the retry protocol. Sign-off's `design`, `bench`, `coverage` and `mutants` pass (lines
  100%, branches 97.7%; mutants 100% and 95% in control logic).
- Synthesis (87,074 cells in its log, 87,058 in sign-off's count), both floorplans and placements, scan in
  16 chains, both clock trees and routes, the ECO, the slew stage, fill, GDS and hand-off views of both
  revisions, each with no router marker.
- Sign-off of both levels: SIGNOFF PASS on `signoff_a_11` and `signoff_b_8`, with `signoff/pending` empty.
- `make signoff` from an empty build folder on the head's stage scripts (`runs/signoff_8.rst`): every stage
  from synthesis to GDS and views, both sign-off runs and `make checks`, in 3 hours 6 minutes with both
  revisions side by side; the two sign-off runs took 25 minutes.
- The own checks: four-state reset, pin comparison between the revisions, scan shift through every chain, the
  floorplan check of each revision and the tree check of a finished revision, and in CI the counter span check
  of the register core. Each has been seen to fail on a bad input (`runs/checks_2.rst` to `runs/checks_5.rst`).
  On this build all pass on both revisions, the clock insertion delay included.
- RTL freeze, and coverage in CI.

What is open:

- The slew stage's finders have been fed bad inputs of their own (`flow/probes/slew_rules.tcl`,
  `runs/probes_1.rst`): a loaded data net, a late capture clock and a loaded clock leaf net on revision A's
  slew-stage database were each named by their rule. The repairs that those finders feed (leaf buffer, endpoint
  hold buffers, wide-net splits) have acted only on the stage's real inputs (in this build 25 pins over a
  limit, 333 hold endpoints and one clock sink on revision B, 9 hold endpoints on revision A), not on a
  probe's.
- The margins at sign-off are thin on both revisions: setup +5.2 and +5.3 ps, hold +1.6 ps (A, TT) and
  +2.2 ps (B, FF), worst data slew 296.8 and 293.7 ps against 320 ps (`signoff_a_11`, `signoff_b_8`). Between
  two runs of the same scripts they moved by up to 15 ps (B's worst slew from 308.6 ps in `signoff_b_7`).
- The detailed router does not repeat exactly: from the same placement and trees, revision A's route read
  -6.9 ps in this build against -21.8 ps in the build before it on this machine (`runs/signoff_8.rst`), and
  -25.2 ps against -3.4 ps between two machines earlier. A rebuild can land on other figures; so far the ECO and
  the final stage have brought every build of these scripts to positive slack.
- Two fixes live in the ECO stage but not yet in the stages that cause them: the placement stage still names
  the scan enable nets like their buffers (the ECO renames them before it reads the SPEF), and pdngen still stops
  the straps short of the first rail past a macro halo and gives a check-bit macro one M6 strap of each net
  (the ECO feeds those rails and adds the macro straps).
- `make signoff` records each script's checksum when it starts, so a stage script committed while it runs
  makes a later `make` run that stage again.
- One mutant survives sign-off's draw: bit 28 of a saturating 32-bit event counter stuck at 0. No run of the
  design's bench reaches 2^28 events, and the register port cannot preset a counter. The own counter span
  check (`tests/counter_span.sh`, in `make test`) presets each counter of the register core below every power
  of two and catches that mutant and three other broken copies (`runs/checks_5.rst`), but sign-off counts only
  benches of the whole design, so its draw still lists the survivor. Both bars pass.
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
| `make test` | CI: lock, design description, bench, coverage and mutants, the counter span check, synthesis, placement of both revisions, `signoff --early` and the floorplan check on each | about 50 minutes |
| `make model` | Both Murphi models and their rule-dropped variants | a few minutes |
| `make checks` | The own checks: four-state reset, pin comparison, scan shift and the scan shift check on a faulty copy, floorplan and tree check of each revision | about 20 minutes at `NUM_CORES=2` |
| `make images` | Copies each revision's final picture into `doc/images/`, reduced to 64 colours | seconds |
| `make final-a`, `make final-b` | One revision from the netlist to `6_final.gds` through the stages below | about 2 hours 35 minutes from the netlist, both side by side at `NUM_CORES=7` (`runs/signoff_8.rst`) |
| `make views-a`, `make views-b` | LEF, netlist, SPEF, SDC and Liberty at SS, TT and FF of one finished revision | about 5 minutes |
| `make signoff` | Both revisions from a clean checkout to GDS and views, then `signoff run` on each level with `make checks` beside it. It runs outside CI. | about 3 hours |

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

