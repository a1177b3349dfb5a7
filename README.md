# Penticton-ECC

Penticton-ECC is the read and write ECC data path of one HBM3 channel controller. It encodes write beats
and decodes, corrects or poisons read beats for both pseudo-channels with an RS(36,32) code over GF(256), one
symbol per pin burst. Each pipe takes one 288-bit beat per cycle at 1.1 GHz. A failed-pin mark turns a dead
pin into an erasure, and uncorrectable beats are returned poisoned and retried. The block is hardened flat in
ASAP7 with 16 SRAM macros and is delivered in two outlines, revision A (`penticton_ecc`) and revision B
(`penticton_ecc_revb`), from one netlist.

![Revision A routed](doc/images/routed_a.png)

Revision A routed (`final_a_21`, release 1.1's build of `runs/signoff_15.rst`), without the grid and the fillers, as `make images` reduces it. Revision B's
picture is `doc/images/routed_b.png`. The chip team's guide is `doc/integration.rst`.

## Current build

Release 1.1 lost a register write that a core reset met after the `clk` side had carried it out, when
`reg_ack` rose during the core reset and `reg_rst_n` followed before the core reset ended. The RTL is fixed at
16e5995 (`runs/register_port_2.rst`), which adds one gate and a second core reset to the power-up sequence
(interface guide, section Clocks and resets). The design is not signed off at this RTL yet.

An ECO of the gate on release 1.1's slew-stage databases (24b9ec8, decc8cd) passes 27 of the 28 sign-off checks
on both levels (`signoff_a_21`, `signoff_b_18`) and every own check in `make checks`. It fails `equiv`, whose
proof leaves 23 (A) and 26 (B) registers of the encoders undecided, since the layout keeps release 1.1's mapping
of the encoders' parity trees and the current synthesis maps them differently (`runs/signoff_16.rst`). The
flow is back to the whole flow at 2924388, and a new layout of both revisions from the current netlist has no
result at this commit. The ECO's scripts stay in `flow/eco/` and run at decc8cd.

Release 1.1 (d9ccb6c, `runs/release_2.rst`) is the last build signed off on both levels, on the RTL before this
fix. Release 1.0 (912afc6, `runs/release_1.rst`) carries the first register port fault as well. The floorplan
sizes the die from the netlist's cell area, so both dies of release 1.1 are 0.432 um narrower than release
1.0's and the north and south pins lie up to 0.384 um further west (`doc/integration.rst`).

## Targets

Every figure below comes from the port ECO build (decc8cd, `runs/signoff_16.rst`) and its own checks, recorded
in `runs/runs.csv`. Its sign-off reads SIGNOFF FAIL on `equiv` alone, so these figures are not signed off; release
1.1's signed-off figures are in `runs/signoff_15.rst`. Timing in the flow is at the slow corner for setup and at
the slow and fast corners for hold; sign-off times every mode and corner.

| Target (the specification's) | Revision A | Revision B | Run |
|---|---|---|---|
| Final netlist proved equal to the synthesized one (sign-off `equiv`) | not met: 23 encoder registers undecided | not met: 26 undecided | `signoff_a_21`; `signoff_b_18` |
| Core clock 0.909 ns at SS with 5% OCV and 25 ps setup uncertainty, every mode and corner | met: setup +15.2 ps, hold +5.1 ps (FF; +7.3 ps at TT, +10.0 ps at SS) | met: setup +16.1 ps, hold +5.0 ps (FF; +5.1 ps at TT, +5.0 ps at SS) | `signoff_a_21`; `signoff_b_18` |
| Scan shift at 10 ns, `scan_en` timed | hold at least +5.1 ps, setup +43.7 ps (SS) | hold at least +5.0 ps, setup +59.1 ps (SS) | `signoff_a_21`; `signoff_b_18` |
| Die area at most 39,100 um2 (A) and 37,150 um2 (B), goal `die_area_um2` | 38,983.9 um2, 273.5 x 142.6 um | 37,013.1 um2, 259.6 x 142.6 um | `signoff_a_21`; `signoff_b_18` |
| Clock insertion delay at most 350 ps at SS | 278.8 to 339.4 ps | 282.5 to 343.2 ps | `tests/tree_check.tcl` on `final_a_23`, `final_b_21` |
| Clock skew at most 80 ps | 60.6 ps | 60.6 ps | as above |
| Port registers within 45 ps of the mean arrival | 17.9 ps | 30.3 ps | as above; sign-off `clocks` passes |
| Starting utilization 44% (A), about 48% (B) | 43.9% at the floorplan, 44.7% placed, 50.5% final | 46.8%, 47.5%, 54.0% | `tests/floorplan_check.tcl` on release 1.1's placement, `tests/tree_check.tcl` |
| SLVT at most 25% of cells | 2.4% of 111,639 cells | 2.5% of 112,067 cells | `tests/tree_check.tcl` |
| Cells: at most 100,000 (the specification's ceiling), 150,000 allowed in the netlist | 86,887 after synthesis (sign-off's count); 107,726 placed | same netlist; 108,654 | `signoff_a_21`; `signoff_b_18` |
| Read and write throughput per pipe at least 281 Gb/s | 281.6 and 281.6 Gb/s | same RTL | sign-off `bench` |
| Read latency at most 10 cycles to the return buffer | 8 cycles, 11 to the fabric port | same RTL | bench, every run |
| Routing on M1 to M7 with no violation | sign-off `routing` passes | same | `signoff_a_21`; `signoff_b_18` |
| Slew within Liberty's 320 ps | worst 300.0 ps (SS) | worst 299.7 ps (FF) | `signoff_a_21`; `signoff_b_18` |
| Clock slew at most 60 ps | 39.3 ps | 36.4 ps | `signoff_a_21`; `signoff_b_18` |
| Static IR drop within 3% per rail at TT | worst rail 2.62% (18.4 mV) | worst rail 2.74% (19.2 mV) | `signoff_a_21`; `signoff_b_18` |
| DRC and LVS | sign-off `drc` and `lvs` pass | same | `signoff_a_21`; `signoff_b_18` |
| Power at TT | 173.3 mW | 173.5 mW | `signoff_a_21`; `signoff_b_18` |
| North, south and west pins and `clk` unchanged in revision B | identical (`tests/pin_compare.tcl` passes) | east pins respaced | `tests/pin_compare.tcl` on `final_a_23`, `final_b_21` |

## Closed

- RTL at full size with the 16 macros, the reference model, the self-checking testbench and the Murphi
  models of the retry protocol. Sign-off's `design`, `bench`, `coverage` and `mutants` pass (lines 100%,
  branches 97.7%, mutants 100% and 95% in control logic).
- The register port keeps every write that a core reset meets before its acknowledge, also when `reg_rst_n`
  follows inside the core reset after `reg_ack`, and `reg_rdata` never samples a changing word. The bench's
  `core_reset` run sweeps the reset through writes and reads and failed 63 of 161 writes on the RTL before the
  first fix (`runs/register_port_1.rst`). Its 16 writes acknowledged in a core reset and followed by
  `reg_rst_n` were all lost on release 1.1, and none is now (`runs/register_port_2.rst`). A second sweep
  lowers `rst_n` 0 to 3 `clk` cycles after `reg_ack` in 91 writes, and a write lands again only with `rst_n` at
  most 0.758 ns after `reg_ack`, inside the two cycles that the interface guide gives. Sign-off's `design`,
  `bench`, `coverage` and `mutants` pass on this RTL. The shift mode times `scan_en` at 10 ns, and sign-off's
  shift-mode hold and setup pass on both revisions.
- Release 1.1: both revisions laid out again for the first register port fix, signed off on both levels with
  every own check passing (`runs/signoff_14.rst`, `runs/signoff_15.rst`). Revision B's clock insertion, 351.6 ps at first,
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

- The layout of the current RTL is not signed off. The port ECO build fails sign-off's `equiv` on undecided
  encoder registers (`runs/signoff_16.rst`), and the new layout from the current netlist has no result at this
  commit.
- The power-up sequence needs a second core reset, because no reset may clear the register port's pending
  repeat. Only the four-state reset check tests it: the bench's runs start every register at 0, and with random
  starting values they pass without the second reset too (`runs/register_port_2.rst`).
- Where `reg_ack` rises on the same `reg_clk` edge on which the port reset acts, which is after `reg_rst_n`
  has fallen, the outcome depends on which synchronizer resolves first. The interface guide counts that access
  as abandoned, and the simulation shows one order only.
- The integration notes' figures are release 1.1's (`final_a_21`, `final_b_19`), and the ECO build's are not
  entered there.
- Hold margins are thin: +5.1 ps (A) and +5.0 ps (B) at FF in the ECO build, the final stage's own margin, and
  +5.1 ps on revision B at TT, where the flow does not repair hold (it repairs at SS and FF).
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
failing test, written in its commit message and in `runs/`. The changes since are the register port's handling
of a core reset (f501735, `runs/register_port_1.rst`) and of a port reset inside a core reset (16e5995,
`runs/register_port_2.rst`).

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

