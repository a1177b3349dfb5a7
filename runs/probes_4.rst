The slew stage's hold and slew repairs on bad inputs of their own
=================================================================

``runs/probes_1.rst`` fed the slew stage's three finders bad inputs in the timer. The repairs behind them (the
endpoint hold buffers, the slew repair, the clock sinks' leaf buffers) had acted only on the stage's real
inputs. ``flow/probes/slew_repairs.tcl`` spoils two places in a copy of the ECO's database and lets the stage
script itself, unchanged, repair that copy in a scratch build folder.

Run
---

At 557ee18 plus the probe, on revision A's ECO database of the build of ``runs/signoff_11.rst`` (``eco_a_13``),
with the scratch folder outside the build folder:

1. ``STEP=spoil``, 4 threads: reads the ECO's database and SPEF with the slew stage's constraints, removes the
   hold buffers of the first register path at FF that runs through two or more of them with 5 to 60 ps of
   hold, and gives the driver of the worst data slew pin at SS that then goes over 320 ps its RVT twin.
2. ``flow/scripts/eco_slew.tcl`` with ``BUILD_DIR`` set to the scratch folder, 8 threads, about 40 minutes.
3. ``STEP=check``, 4 threads, on the stage's result; and once more on the spoiled database itself, copied as
   if it were the stage's result, to see the check fail.

.. code-block:: text

   spoil: Register u_pc0.g_write_stage[0].stage_data[77]$_DFF_P_/D: hold 5.0 ps at FF through 3 hold buffers: hold21496, hold11192, hold11193
          [INFO RSZ-0026] Removed 3 buffers.
          Register u_pc0.g_write_stage[0].stage_data[77]$_DFF_P_/D: hold -37.8 ps at FF without them
          Data pin _130933_/A: slew 289.80 ps at SS, 355.59 ps with its driver _077758_ from INVx1_ASAP7_75t_L to INVx1_ASAP7_75t_R
   stage: Slew round: 8 pins over the slew or capacitance limit on the ECO's extracted wires
          Slew round: 25 endpoints under 5 ps of hold at FF on the ECO's extracted wires
          Slew round: u_pc0.syndrome\[24\] (7 loads) left to repair_design
          [INFO RSZ-0039] Resized 1 instances.
          [INFO RSZ-0038] Inserted 3 buffers in 2 nets.
          Slew round: hold round 1, 25 endpoints under 5 ps
          Slew round: hold round 2, 1 endpoints under 5 ps
          Slew round: hold round 3, 1 endpoints under 5 ps
          Slew round: hold round 4, 1 endpoints under 5 ps
          Slew round: 28 hold buffers placed by pin
          Slew round routed: 0 violations
          Slew round: 0 pins over the slew or capacitance limit after the round
          Slew round: 0 endpoints under 0 ps of hold at FF after the round
   check: Register u_pc0.g_write_stage[0].stage_data[77]$_DFF_P_/D: hold 19.8 ps at FF, through the slew stage's buffers slew_hold_026395, slew_hold_2526420, slew_hold_2626421, slew_hold_2726422
          Data pin _130933_/A: slew 100.0 ps at SS, driven by load_slew26392/Y (BUFx3_ASAP7_75t_L)
          SLEW REPAIRS PROBE PASS: both spoiled places repaired
   check on the spoiled database:
          Register u_pc0.g_write_stage[0].stage_data[77]$_DFF_P_/D: hold -30.3 ps at FF, through the slew stage's buffers
          Data pin _130933_/A: slew 355.59 ps at SS, driven by _077758_/Y (INVx1_ASAP7_75t_R)
          SLEW REPAIRS PROBE FAIL: hold -30.254105 ps at u_pc0.g_write_stage[0].stage_data[77]$_DFF_P_/D, slew 355.59 ps at _130933_/A

Reading
-------

- The endpoint hold repair found the spoiled register among the 24 real endpoints of this build's ECO
  database and gave it one buffer a round in all four rounds; it ended at +19.8 ps on the routed wires. A miss
  of more than about 50 ps at FF would outlast the four rounds: the stage then still routes, and its closing
  count of endpoints under 0 ps shows it.
- The slew repair took the spoiled net through ``repair_design``, since it has 7 loads, under the 32 that the
  wide-net split needs; the split itself was not exercised by this probe. The check lists slews over 100 ps
  only, so the repaired pin's figure reads as 100.0 ps: it is at most that.
- The spoil step's -37.8 ps comes from the session in which the buffers were removed, where the joined net
  has no parasitics of its own; read back from the SPEF, the same database reads -30.3 ps.
- The clock sinks' leaf buffer was not spoiled or exercised here.
- The stage's setup after the round on this copy (-25.4 ps at SS) is close to the build's own slew stage
  (-26.0 ps); the final stage was not run on the copy.
