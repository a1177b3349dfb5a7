# Penticton-ECC

Penticton-ECC is the read and write ECC data path of one HBM3 channel controller. It encodes write beats
and decodes, corrects or poisons read beats for both pseudo-channels with an RS(36,32) code over GF(256), one
symbol per pin burst. Each pipe takes one 288-bit beat per cycle at 1.1 GHz. A failed-pin mark turns a dead
pin into an erasure, and uncorrectable beats are returned poisoned and retried. The block is hardened flat in
ASAP7 with 16 SRAM macros and is delivered in two outlines, revision A (`penticton_ecc`) and revision B
(`penticton_ecc_revb`), from one netlist.

![Revision A routed](doc/images/routed_a.png)

Revision A routed (`final_a_26`, the build of `runs/signoff_19.rst`), without the grid and the fillers, as `make images` reduces it. Revision B's
picture is `doc/images/routed_b.png`. The chip team's guide is `doc/integration.rst`.

## Current build

Both revisions were laid out by the committed flow of 586ac34 in a fresh clone with an empty build folder
(synthesis through global route at 019a7cb, whose inputs to those stages are the same), and both levels were
signed off at d4c12a8 with the bench of d48e9e1 (`runs/signoff_19.rst`). Both read **SIGNOFF PASS**
(`signoff_a_24`, `signoff_b_21`, 28 checks each), and every own check in `make checks` passes, so this build is
signed off. The sign-off ran with `--record`, so `runs/signoff.csv` holds this build's figures. No hand-off or
release run was made on it.

The flow checks the routing afresh after every detailed route, in the route, ECO and slew stages, and repairs
what the check finds before the stage writes its database (`flow/scripts/route_check.tcl`). In this build
each of the six checks found no marker, so no repair ran. The RTL is that of 16e5995, which fixed the register
port's handling of a port reset inside a core reset (`runs/register_port_2.rst`). Since that fix the bench
resets the core in streams of uncorrectable beats, of reissues that find a persistent pin, and of beats with no
read outstanding (`runs/counter_reset_1.rst`, `runs/counter_reset_2.rst`), and sign-off's `gatesim` runs those
tests on both revisions' netlists.

An ECO of the register port's gate on release 1.1's slew-stage databases (24b9ec8, decc8cd) was tried before
the new layouts. It passed 27 of the 28
sign-off checks on both levels but not `equiv`, whose proof left 23 (A) and 26 (B) encoder registers undecided,
because the layout kept release 1.1's mapping of the encoders' parity trees (`runs/signoff_16.rst`). Its
scripts stay in `flow/eco/`, outside the build and CI, and run at decc8cd.

Release 1.1 (d9ccb6c, `runs/release_2.rst`) and release 1.0 (912afc6, `runs/release_1.rst`) were signed off on
the RTL before the register port fixes and carry register port faults, so this build supersedes them.

## Targets

Every figure below comes from the build of `runs/signoff_19.rst` (layout at 586ac34, signed off at d4c12a8)
and its own checks, recorded in `runs/runs.csv`. Timing in the flow is at the slow corner for setup and at the
slow and fast corners for hold; sign-off times every mode and corner.

| Target (the specification's) | Revision A | Revision B | Run |
|---|---|---|---|
| Core clock 0.909 ns at SS with 5% OCV and 25 ps setup uncertainty, every mode and corner | met: setup +18.8 ps, hold +5.1 ps (FF; +7.3 ps at TT, +6.2 ps at SS) | met: setup +18.7 ps, hold +5.0 ps (FF; +5.4 ps at TT, +5.2 ps at SS) | `signoff_a_24`; `signoff_b_21` |
| Scan shift at 10 ns, `scan_en` timed | hold at least +5.1 ps, setup +43.2 ps (SS) | hold at least +5.0 ps, setup +59.8 ps (SS) | `signoff_a_24`; `signoff_b_21` |
| Die area at most 39,100 um2 (A) and 37,150 um2 (B), goal `die_area_um2` | 38,983.9 um2, 273.5 x 142.6 um | 37,013.1 um2, 259.6 x 142.6 um | `signoff_a_24`; `signoff_b_21` |
| Clock insertion delay at most 350 ps at SS | 282.4 to 338.6 ps | 271.5 to 336.6 ps | `tests/tree_check.tcl` on `final_a_26`, `final_b_24` |
| Clock skew at most 80 ps | 56.2 ps | 65.1 ps | as above |
| Port registers within 45 ps of the mean arrival | 22.0 ps | 23.9 ps | as above; sign-off `clocks` passes |
| Starting utilization 44% (A), about 48% (B) | 44.0% at the floorplan, 44.7% placed, 50.4% final | 46.9%, 47.7%, 54.3% | `tests/floorplan_check.tcl`, `tests/tree_check.tcl` |
| SLVT at most 25% of cells | 2.6% of 110,955 cells | 2.7% of 112,980 cells | `tests/tree_check.tcl` |
| Cells: at most 100,000 (the specification's ceiling), 150,000 allowed in the netlist | 86,887 after synthesis (sign-off's count); 107,042 placed | same netlist; 109,567 | `signoff_a_24`; `signoff_b_21` |
| Read and write throughput per pipe at least 281 Gb/s | 281.6 and 281.6 Gb/s | same RTL | sign-off `bench` |
| Read latency at most 10 cycles to the return buffer | 8 cycles, 11 to the fabric port | same RTL | bench, every run |
| Routing on M1 to M7 with no violation | sign-off `routing` passes (0 violations); the flow's fresh check found 0 markers after each reroute | same | `signoff_a_24`; `signoff_b_21` |
| Slew within Liberty's 320 ps | worst 298.1 ps (FF) | worst 297.3 ps (SS) | `signoff_a_24`; `signoff_b_21` |
| Clock slew at most 60 ps | 30.2 ps | 45.7 ps | `signoff_a_24`; `signoff_b_21` |
| Static IR drop within 3% per rail at TT | worst rail 2.62% (18.3 mV) | worst rail 2.73% (19.1 mV) | `signoff_a_24`; `signoff_b_21` |
| DRC and LVS | sign-off `drc` and `lvs` pass | same | `signoff_a_24`; `signoff_b_21` |
| Power at TT | 172.6 mW | 174.3 mW | `signoff_a_24`; `signoff_b_21` |
| North, south and west pins and `clk` unchanged in revision B | identical (`tests/pin_compare.tcl` passes) | east pins respaced | `tests/pin_compare.tcl` on `final_a_26`, `final_b_24` |

## Closed

- RTL at full size with the 16 macros, the reference model, the self-checking testbench and the Murphi
  models of the retry protocol. Sign-off's `design`, `bench`, `coverage` and `mutants` pass (lines 100%,
  branches 97.8%, mutants 100% and 95% in control logic).
- The register port keeps every write that a core reset meets before its acknowledge, also when `reg_rst_n`
  follows inside the core reset after `reg_ack`, and `reg_rdata` never samples a changing word. The bench's
  `core_reset` run sweeps the reset through writes and reads and failed 63 of 161 writes on the RTL before the
  first fix (`runs/register_port_1.rst`). Its 16 writes acknowledged in a core reset and followed by
  `reg_rst_n` were all lost on release 1.1, and none is now (`runs/register_port_2.rst`). A second sweep
  lowers `rst_n` 0 to 3 `clk` cycles after `reg_ack` in 91 writes, and a write lands again only with `rst_n` at
  most 0.758 ns after `reg_ack`, inside the two cycles that the interface guide gives. Sign-off's `design`,
  `bench`, `coverage` and `mutants` pass on this RTL. The shift mode times `scan_en` at 10 ns, and sign-off's
  shift-mode hold and setup pass on both revisions.
- A core reset clears the uncorrectable, persistent-pin and dropped-beat count pulses of the beats that it
  meets. The `core_reset` run resets the core while back-to-back beats of each kind arrive on both
  pseudo-channels (uncorrectable beats, reissues that find a persistent pin, beats with no read outstanding)
  and then compares every counter and the log with the model. With any one of those three resets removed in a
  copy of the RTL, the run fails on both pseudo-channels, where the earlier benches passed all twelve runs
  (`runs/counter_reset_1.rst`, `runs/counter_reset_2.rst`). Sign-off's `gatesim` passes this bench on both
  revisions' netlists (`runs/signoff_19.rst`).
- Both revisions laid out by the committed flow from a fresh clone and signed off on both levels with the
  current bench, every own check passing (`runs/signoff_19.rst`). Every stage that routes in detail checks
  the routing afresh with the router's checker and repairs what it finds, so that no stage hands on a
  violation that its router did not count, as revision A's slew stage did in `runs/signoff_18.rst`. On that
  stage's database the check finds exactly the fault that sign-off reported.
- Both revisions laid out anew for the second register port fix and signed off on both levels with every own
  check passing (`runs/signoff_17.rst`).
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

- The fresh routing check's repair has not run in a build: no stage of `runs/signoff_19.rst` found a marker.
  In a trial, a reroute of only the two nets of the earlier fault stopped after 20 minutes on a pin without an
  access point (DRT-1231), so a repair will in practice lose that time and then route every signal net again,
  about 40 minutes more. That fallback, a second `detailed_route` in the session after the router stopped on
  an error, has not been run. The check leaves out markers within 0.05 um of the checker's tile edges, as
  sign-off's routing check leaves out tile edge markers; a true fault there is left to sign-off's `drc`.
- Revision B's wire length is 756,721 um, 2.7% over the 736,817 um of `signoff_b_19`, from a detailed route
  that the same inputs gave twice; `runs/signoff.csv` now records this build's figure.
- No hand-off (`make handoff`, `make handoff-checks`) and no `signoff run --release` were made on this build.
- The power-up sequence needs a second core reset, because no reset may clear the register port's pending
  repeat. Only the four-state reset check tests it: the bench's runs start every register at 0, and with random
  starting values they pass without the second reset too (`runs/register_port_2.rst`).
- Where `reg_ack` rises on the same `reg_clk` edge on which the port reset acts, which is after `reg_rst_n`
  has fallen, the outcome depends on which synchronizer resolves first. The interface guide counts that access
  as abandoned, and the simulation shows one order only.
- Margins are thin: hold +5.1 ps (A) and +5.0 ps (B) at FF, the final stage's own margin, and worst data slew
  298.1 ps (A, FF) and 297.3 ps (B, SS) against 320 ps.
- The detailed router does not repeat exactly: from the same global route, revision A's detailed route read
  +5.9 ps of setup in `runs/signoff_19.rst` against +3.2 ps in `runs/signoff_18.rst`, while revision B's
  repeated to the last figure.
- The timing models are written by `write_timing_model` without the on-chip variation derates, and with the
  constraints' 5 fF output load still set, so their input arcs read up to 18.3 ps optimistic at SS and their
  output arcs count the load twice; output hold comes from the late delay only. The Liberty check accounts
  for each difference against flat timing to within 0.001 ps (`runs/checks_6.rst`, `runs/release_1.rst`).
  The views stage is left as it is.
- The wide-net split and the clock sinks' leaf buffer have not been tried on a probe's inputs. In this build
  the ECO split 17 (A) and 12 (B) wide nets, and no clock sink needed a leaf buffer.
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
| `make final-a`, `make final-b` | One revision from the netlist to `6_final.gds` through the stages below | about 3 hours from the netlist, both side by side at `NUM_CORES=7`, in `runs/signoff_19.rst` with the fresh routing checks and no repair (2 hours 48 minutes without them in `runs/signoff_18.rst`) |
| `make views-a`, `make views-b` | LEF, netlist, SPEF, the source SDCs, a resolved SDC and Liberty at SS, TT and FF of one finished revision | about 5 minutes |
| `make signoff` | Both revisions from a clean checkout to GDS and views, then `signoff run` on each level with `make checks` beside it, then the hand-off and its checks. It runs outside CI. | 3 hours 15 minutes to sign-off in `runs/signoff_13.rst`, with other work on the machine |
| `make handoff` | `build/handoff/<level>/` of each signed-off revision: database, DEF, GDS, LEF, Liberty, netlists, SPEF, SDCs and a manifest, revision B renamed `penticton_ecc_revb` and its GDS compared by XOR | about 8 minutes |
| `make handoff-checks` | The LEF and Liberty checks on the hand-off folders | about 10 minutes |

Each physical stage writes its database to `build/<level>/` and reruns only when the content of one of its
inputs changed. The stages are `floorplan`, `macros`, `pins`, `pdn`, `taps`, `place` (`flow/physical.mk`)
and `cts`, `grt`, `route`, `eco`, `slew`, `finish` and `views` (`flow/backend.mk`), each a script in
`flow/scripts/`. The `route`, `eco` and `slew` stages check the routing afresh before they write their
databases, and stop if a violation remains (`flow/scripts/route_check.tcl`). Give `NUM_CORES=7` to run both
revisions side by side.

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

