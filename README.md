# Penticton-ECC

Penticton-ECC is the read and write ECC data path of one HBM3 channel controller. It encodes write beats
and decodes, corrects or poisons read beats for both pseudo-channels with an RS(36,32) code over GF(256), one
symbol per pin burst. Each pipe takes one 288-bit beat per cycle at 1.1 GHz. A failed-pin mark turns a dead
pin into an erasure, and uncorrectable beats are returned poisoned and retried. The block is hardened flat in
ASAP7 with 16 SRAM macros and is delivered in two outlines, revision A (`penticton_ecc`) and revision B
(`penticton_ecc_revb`), from one netlist.

![Revision A routed](doc/images/routed_a.png)

## Status

The design is not signed off. Revision A is routed, repaired by ECO, filled and streamed to GDS, and its
hand-off views are written. Its whole sign-off run (`runs/signoff_a.rst`) found four misses: setup 6.1 ps
short on two endpoints, 31 scan enable pins over the slew limit, two DRC markers at the clock tap and an
11.3% VSS drop in the fabric band. Every other check passed. Its verdict reads FAIL, also because the
pending rows at its start still covered the checks that passed; those rows are now replaced by the misses.
Revision B is routed with no router marker, but its ECO stage stopped once and was running again at this
commit, so it has no final database, GDS or sign-off run yet.

The figures below come from the runs named in the last column, recorded in `runs/` (`runs/runs.csv` and a
note for each). The physical runs used the scripts of commit 1a13b91 through detailed routing and those of
commit 0ee40b6 for revision A's ECO and final stages, on the synthesis of commit 4a33c58, the RTL freeze.
Revision B's ECO stage runs with the script of the commit that adds its neighbour rule. Timing in the flow is at the
slow corner for setup and at the slow and fast corners for hold.

| Target (the specification's) | Revision A | Revision B | Run |
|---|---|---|---|
| Core clock 0.909 ns at SS with 5% OCV and 25 ps setup uncertainty, every mode and corner | -6.1 ps setup at SS on 2 endpoints (a port to a clock gate); hold +2.8 ps, met at SS, TT and FF in both modes | -73.5 ps setup, -68.7 ps hold at FF after routing, before the ECO (flow) | `signoff_a`; `route_b_2` |
| Clock insertion delay at most 350 ps at SS | 304.8 to 364.2 ps (missed by 14.2 ps) | 305.8 to 448.2 ps after routing (missed) | `tests/tree_check.tcl` on `final_a_2`; `route_b_2` |
| Clock skew at most 80 ps | 59.4 ps | 142.5 ps after routing (missed) | as above |
| Port registers within 45 ps of the mean arrival | 26.4 ps | 72.5 ps after routing (missed) | as above |
| Starting utilization 44% (A), about 48% (B) | 43.9% at the floorplan, 44.7% placed, 52.4% final | 46.8% at the floorplan, 47.6% placed | `place_a_7`, `place_b_6`, `tests/tree_check.tcl` |
| Outline about 2:1, revision B 5% narrower | 273.9 x 142.6 um die | 260.1 x 142.6 um die | `place_a_7`, `place_b_6` |
| SLVT at most 25% of cells | 2.2% of 119,708 cells | 2.5% after routing | `tests/tree_check.tcl`; `route_b_2` |
| Cells: 100,000 planned, 150,000 allowed in the netlist | 87,074 after synthesis, 119,708 final with taps and hold buffers | same netlist | `synth_3`; sign-off `size` passes |
| Read and write throughput per pipe at least 281 Gb/s | 281.6 and 281.6 Gb/s | same RTL | sign-off `bench` |
| Read latency at most 10 cycles to the return buffer | 8 cycles, 11 to the fabric port | same RTL | bench, every run |
| Routing on M1 to M7 with no violation | 0 router markers; sign-off `routing` passes | 0 router markers | `route_a_6`, `eco_a_1`, `route_b_2` |
| Static IR drop within 3% per rail at TT | VDD within 3%; VSS 11.3% (79.1 mV) at an SRAM clock buffer in the fabric band (missed) | not run | `signoff_a` |
| DRC and LVS | DRC: 2 markers of M6.W.3 at the clock tap; LVS passes | not run | `signoff_a` |
| North, south and west pins and `clk` unchanged in revision B | 2,300 pins and `clk` identical | 79 east pins respaced | `tests/pin_compare.tcl` on `place_a_7`, `place_b_6` |

What is closed:

- The RTL at full size with all 16 macros, the reference model, the 12-run self-checking testbench and the
  Murphi models of the retry protocol. `signoff run --only lock,design,bench,coverage,mutants,size` passes
  (lines 100%, branches 97.7%).
- Synthesis (87,074 cells), both floorplans and placements, scan in 16 chains, both clock trees, global and
  detailed routing of both revisions with no router marker, and the ECO stage, fill and GDS of revision A.
- The own checks: four-state reset, pin comparison between the revisions, scan shift through every chain, the
  floorplan check of each revision, and the tree check of a finished revision. Each but the scan shift was
  seen to fail on a bad input (`runs/checks_2.rst`).
- Revision A's sign-off: logic (equivalence, RTL match, structure, crossings, gate-level simulation), placement,
  macros, grid, LVS, parasitics, corners, power and the other checks listed in `runs/signoff_a.rst` pass.
- The hand-off views of revision A (`make views-a`): LEF, netlist, SPEF, SDC and Liberty at SS, TT and FF.
- RTL freeze, and coverage in CI.

What is open, each listed in `signoff/pending` with its figure:

- Revision A: setup -6.1 ps at SS on the path from `fab_rd_ready_pc1` to a skid clock gate of pc1, whose clock
  arrives 168 ps before the register that the port budget counts from; 31 scan enable pins of pc1's skid
  registers at up to 336 ps against the 320 ps slew limit; two DRC markers (M6.W.3) where the trunk's
  double-width rule meets a wrong-way M6 jog at the tap. Each needs an ECO round or a script change and a new
  sign-off run.
- Revision A's clock insertion delay, 364.2 ps against 350 ps. The tree builder keeps every gated branch level
  with the deepest (`runs/cts_2.rst`).
- Revision B: the ECO stage, fill, GDS, views and the sign-off run. Its routed clock tree misses skew and the
  port-register bar, because the second global route detoured a leaf that drives four clock gates
  (`runs/route_2.rst`). A leaf of its own for each clock gate is the planned fix.
- The flow's sessions free `test_mode` for hold repair, so they also repair the test-mode reset bypass paths,
  which the functional mode does not time.
- The scan shift simulation has not yet been seen to fail on a bad input.
- `make signoff` has not been run from a clean checkout to its end; its stages ran one by one in this build.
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
| Rumur | `make model`, the Murphi models of the retry protocol |

## Commands

| Command | What it does | Time on 15 cores |
|---|---|---|
| `make test` | CI: lock, design description, bench, coverage and mutants, synthesis, placement of both revisions, `signoff --early` and the floorplan check on each | about 50 minutes |
| `make model` | Both Murphi models and their rule-dropped variants | a few minutes |
| `make checks` | The own checks: four-state reset, pin comparison, scan shift, floorplan and tree check of each revision | about 15 minutes |
| `make final-a`, `make final-b` | One revision from the netlist to `6_final.gds` through the stages below | about 3 hours |
| `make views-a`, `make views-b` | LEF, netlist, SPEF, SDC and Liberty at SS, TT and FF of one finished revision | about 15 minutes |
| `make signoff` | Both revisions from a clean checkout to GDS and views, then `signoff run` on each level and `make checks`. It runs outside CI. | about 5 hours |

Each physical stage writes its database to `build/<level>/` and reruns only when the content of one of its
inputs changed. The stages are `floorplan`, `macros`, `pins`, `pdn`, `taps`, `place` (`flow/physical.mk`)
and `cts`, `grt`, `route`, `eco`, `finish` and `views` (`flow/backend.mk`), each a script in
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

