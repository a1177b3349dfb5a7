# Penticton-ECC

Penticton-ECC is the read and write ECC data path of one HBM3 channel controller. It encodes write beats
and decodes, corrects or poisons read beats for both pseudo-channels with an RS(36,32) code over GF(256), one
symbol per pin burst. Each pipe takes one 288-bit beat per cycle at 1.1 GHz. A failed-pin mark turns a dead
pin into an erasure, and uncorrectable beats are returned poisoned and retried. The block is hardened flat in
ASAP7 with 16 SRAM macros and is delivered in two outlines, revision A (`penticton_ecc`) and revision B
(`penticton_ecc_revb`), from one netlist.

![Revision A routed](doc/images/routed_a.png)

Revision A routed (`final_a_21`, the build of `runs/signoff_15.rst`), without the grid and the fillers, as `make images` reduces it. Revision B's
picture is `doc/images/routed_b.png`. The chip team's guide is `doc/integration.rst`.

## Current build

A register write met by a core reset before its acknowledge was lost in release 1.0, and the shift mode never
timed `scan_en`. Both are fixed at f501735 (`runs/register_port_1.rst`), an RTL change after the freeze, so
both revisions were laid out again by `make signoff SIGNOFF_RECORD=--record` in a fresh clone with an empty
build folder (`runs/signoff_14.rst`). Its stages up to the route ran at f501735 and the ECO and slew stages at
568e482. The final stage and everything after it ran again at a227e73, which closed revision B's clock
insertion (`runs/signoff_15.rst`). Both levels read **SIGNOFF PASS** (`signoff_a_19`, `signoff_b_16`, 28
checks each), and every own check in `make checks` passes, so the design is signed off.

Release 1.1 is commit d9ccb6c on this build (`runs/release_2.rst`): `signoff run --release` reads SIGNOFF PASS
on both levels (`release_a_2`, `release_b_2`, 29 checks each, lock and record included), `make checks` passes,
and `make handoff` and `make handoff-checks` wrote and checked both hand-off folders, whose manifests name
d9ccb6c with a clean tree. The later commits change only records and documents.

The floorplan sizes the die from the netlist's cell area, so both dies are 0.432 um narrower than release
1.0's and the north and south pins lie up to 0.384 um further west (`doc/integration.rst`).

Release 1.0 (912afc6, `runs/release_1.rst`, `runs/signoff_13.rst`) was signed off on both levels. Its layout
carries the register port fault, so release 1.1 supersedes it.

## Targets

Every figure below comes from the build of `runs/signoff_15.rst` (a227e73) and its own checks, recorded in
`runs/runs.csv`. Timing in the flow is at the slow corner for setup and at the slow and fast corners for hold;
sign-off times every mode and corner.

| Target (the specification's) | Revision A | Revision B | Run |
|---|---|---|---|
| Core clock 0.909 ns at SS with 5% OCV and 25 ps setup uncertainty, every mode and corner | met: setup +17.0 ps, hold +5.0 ps (FF; +7.5 ps at TT, +9.2 ps at SS) | met: setup +15.1 ps, hold +4.6 ps (TT; +5.0 ps at FF, +5.2 ps at SS) | `signoff_a_19`; `signoff_b_16` |
| Scan shift at 10 ns, `scan_en` timed | hold at least +5.0 ps, setup +43.0 ps (SS) | hold at least +4.6 ps, setup +64.3 ps (SS) | `signoff_a_19`; `signoff_b_16` |
| Die area at most 39,100 um2 (A) and 37,150 um2 (B), goal `die_area_um2` | 38,983.9 um2, 273.5 x 142.6 um | 37,013.1 um2, 259.6 x 142.6 um | `signoff_a_19`; `signoff_b_16` |
| Clock insertion delay at most 350 ps at SS | 278.1 to 338.0 ps | 282.0 to 342.9 ps | `tests/tree_check.tcl` on `final_a_21`, `final_b_19` |
| Clock skew at most 80 ps | 60.0 ps | 61.0 ps | as above |
| Port registers within 45 ps of the mean arrival | 19.1 ps | 30.3 ps | as above; sign-off `clocks` passes |
| Starting utilization 44% (A), about 48% (B) | 43.9% at the floorplan, 44.7% placed, 50.5% final | 46.8%, 47.5%, 54.0% | `tests/floorplan_check.tcl`, `tests/tree_check.tcl` |
| SLVT at most 25% of cells | 2.5% of 111,638 cells | 2.5% of 112,066 cells | `tests/tree_check.tcl` |
| Cells: at most 100,000 (the specification's ceiling), 150,000 allowed in the netlist | 86,663 after synthesis (sign-off's count); 107,725 placed | same netlist; 108,653 | `signoff_a_19`; `signoff_b_16` |
| Read and write throughput per pipe at least 281 Gb/s | 281.6 and 281.6 Gb/s | same RTL | sign-off `bench` |
| Read latency at most 10 cycles to the return buffer | 8 cycles, 11 to the fabric port | same RTL | bench, every run |
| Routing on M1 to M7 with no violation | sign-off `routing` passes | same | `signoff_a_19`; `signoff_b_16` |
| Slew within Liberty's 320 ps | worst 297.7 ps (FF) | worst 315.3 ps (FF) | `signoff_a_19`; `signoff_b_16` |
| Clock slew at most 60 ps | 39.0 ps | 38.2 ps | `signoff_a_19`; `signoff_b_16` |
| Static IR drop within 3% per rail at TT | worst rail 2.62% (18.4 mV) | worst rail 2.74% (19.2 mV) | `signoff_a_19`; `signoff_b_16` |
| DRC and LVS | sign-off `drc` and `lvs` pass | same | `signoff_a_19`; `signoff_b_16` |
| Power at TT | 173.5 mW | 173.7 mW | `signoff_a_19`; `signoff_b_16` |
| North, south and west pins and `clk` unchanged in revision B | identical (`tests/pin_compare.tcl` passes) | east pins respaced | `tests/pin_compare.tcl` on `final_a_21`, `final_b_19` |

## Closed

- RTL at full size with the 16 macros, the reference model, the self-checking testbench and the Murphi
  models of the retry protocol. Sign-off's `design`, `bench`, `coverage` and `mutants` pass (lines 100%,
  branches 97.7%, mutants 100% and 95% in control logic).
- The register port keeps every write that a core reset meets before its acknowledge, and `reg_rdata` never
  samples a changing word. The bench's `core_reset` run sweeps the reset through writes and reads and failed
  63 of 161 writes on the RTL before the fix (`runs/register_port_1.rst`). A second sweep lowers `rst_n` 0 to
  3 `clk` cycles after `reg_ack` in 91 writes, and a write lands again only with `rst_n` at most 0.758 ns after
  `reg_ack`, inside the two cycles that the interface guide gives. The shift mode times `scan_en` at
  10 ns, and sign-off's shift-mode hold and setup pass on both revisions.
- Both revisions laid out again for the register port fix, signed off on both levels with every own check
  passing (`runs/signoff_14.rst`, `runs/signoff_15.rst`). Revision B's clock insertion, 351.6 ps at first,
  is 342.9 ps after the final stage gave the LVT delay buffers and RVT clock gates on the latest paths their
  SLVT twins.
- The documents' corrections of the drain time (255 cycles), the tag link's ready, the read latency at the
  PHY's peak rate (86 cycles) and the register port's rules, in the interface guide, the specification and
  the integration notes.
- Release 1.0, signed off at both levels on the RTL before the register port fix (see Current build). The
  stages report, and the ECO stage decides, from the worst paths (`runs/probes_5.rst`).
- The own checks, each seen to fail on a bad input: four-state reset, pin comparison, scan shift through every
  chain, floorplan and tree checks, the counter span check (`runs/checks_2.rst` to `runs/checks_5.rst`), and
  the LEF and Liberty checks of the hand-off (`runs/checks_6.rst`). The hand-off's renames and GDS
  comparisons (`runs/handoff_1.rst`).
- The specification's size by unit, measured on the frozen netlist (`flow/probes/unit_size.sh`), and the
  hold buffers counted by class on the release build (`runs/hold_buffers_2.rst`).

The build history up to the clean build is in `runs/history.rst`.

## Open

- Hold and slew margins are thin: hold +4.6 ps on revision B at TT, where the flow does not repair hold (it
  repairs at SS and FF), and worst data slew 315.3 ps on revision B at FF against 320 ps.
- The detailed router does not repeat exactly: from the same placement and tree, revision A's route read
  -26.1 ps in `runs/signoff_13.rst` against -22.2 ps in `runs/signoff_9.rst`.
- The timing models are written by `write_timing_model` without the on-chip variation derates, and with the
  constraints' 5 fF output load still set, so their input arcs read up to 18.3 ps optimistic at SS and their
  output arcs count the load twice; output hold comes from the late delay only. The Liberty check accounts
  for each difference against flat timing to within 0.001 ps (`runs/checks_6.rst`, `runs/release_1.rst`).
  The views stage is left as it is.
- The wide-net split and the clock sinks' leaf buffer acted on real inputs in this build, but not on a probe's.
  A hold miss of more than about 50 ps at FF would outlast the slew stage's four buffer rounds.
- The slew and final stages' undriven hold constraints read up to 1.8 ps worse than the views
  (`runs/probes_3.rst`).
- `make signoff` records each script's checksum when it starts, so a script committed during a run makes a
  later `make` run that stage again.
- One mutant survives sign-off's draw (95, bit 28 of a saturating event counter stuck at 0), which no bench
  run reaches. The own counter span check catches it (`runs/checks_5.rst`).
- That `reg_rdata` never samples a changing word rests on reading the RTL, since a bench at the ports cannot
  see it.
- No bench run tests the scheduler's rule on writes to an address with a read outstanding, because the block
  sees no addresses. The protocol model covers it (`make model`).
- Revision B's hand-off database keeps the block name `penticton_ecc`, since it is the signed-off file byte
  for byte; its other views carry `penticton_ecc_revb`. The scan shift simulation runs on revision A only.
- The hold buffers are 15% of the placed cells: 45% and 43% of them on the scan chains, between registers
  under different clock gates, 26% and 33% behind the input ports and a fifth at the SRAM pins
  (`runs/hold_buffers_2.rst`, release 1.0). Their recovery needs other scan stitching.

## RTL freeze

The RTL is frozen at commit 4a33c58. After it, an RTL change needs a reason from a report, a review or a
failing test, written in its commit message and in `runs/`. The one change since is the register port's
handling of a core reset (f501735, `runs/register_port_1.rst`).

## Tools

You need these on the machine. `.ci/run` installs `make`, `jq` and GNU `time` and checks for the others.

| Tool | Used for |
|---|---|
| `signoff` | The project's sign-off: every check of `make test` and `make signoff` that reads the lock, the bench, the netlists and the layout |
| OpenROAD-flow-scripts with the ASAP7 platform (`FLOW_HOME`) | Synthesis through Yosys, and every physical stage through OpenROAD |
| Yosys with `read_slang` | Synthesis, and the netlists of the own checks |
| Verilator | The scan shift simulation |
| Icarus Verilog | The four-state reset simulation |
| KLayout (and its Python module in `$PYTHON_EXE`) | The GDS stream of the final stage, and the hand-off's GDS rename and XOR |
| ImageMagick (`convert`) | `make images` |
| Rumur | `make model`, the Murphi models of the retry protocol |

## Commands

| Command | What it does | Time on 15 cores |
|---|---|---|
| `make test` | CI: lock, design description, bench, coverage and mutants, the counter span check, synthesis, placement of both revisions, `signoff --early` and the floorplan check on each | about 20 minutes (22 minutes in a fresh clone's `.ci/run` with an empty HOME at dd298d7, 18 in CI at 7e2f09f) |
| `make model` | Both Murphi models and their rule-dropped variants | a few minutes |
| `make checks` | The own checks: four-state reset, pin comparison, scan shift and the scan shift check on a faulty copy, floorplan and tree check of each revision, and the LEF and Liberty checks of each revision's views | about 30 minutes at `NUM_CORES=2` |
| `make images` | Copies each revision's final picture into `doc/images/`, revision A's reduced to stay under 100 KB | seconds |
| `make final-a`, `make final-b` | One revision from the netlist to `6_final.gds` through the stages below | about 2 hours 15 minutes from the netlist, both side by side at `NUM_CORES=7`, on the machine of `runs/signoff_9.rst` (2 hours 35 minutes on the one before) |
| `make views-a`, `make views-b` | LEF, netlist, SPEF, the source SDCs, a resolved SDC and Liberty at SS, TT and FF of one finished revision | about 5 minutes |
| `make signoff` | Both revisions from a clean checkout to GDS and views, then `signoff run` on each level with `make checks` beside it, then the hand-off and its checks. It runs outside CI. | 3 hours 15 minutes to sign-off in `runs/signoff_13.rst`, with other work on the machine |
| `make handoff` | `build/handoff/<level>/` of each signed-off revision: database, DEF, GDS, LEF, Liberty, netlists, SPEF, SDCs and a manifest, revision B renamed `penticton_ecc_revb` and its GDS compared by XOR | about 8 minutes |
| `make handoff-checks` | The LEF and Liberty checks on the hand-off folders | about 10 minutes |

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

