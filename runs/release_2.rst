Release 1.1 of both revisions
=============================

Release 1.1 is commit d9ccb6c on the build of ``runs/signoff_14.rst`` and ``runs/signoff_15.rst``
(``final_a_21``, ``final_b_19``, built by the stages at f501735, 568e482 and a227e73). It carries the register
port repair and the timed ``scan_en``, and supersedes release 1.0. The commits after a227e73 changed the bench
(5f78cab), the records and the README, and no stage script, constraint, RTL or sign-off configuration.

Runs
----

In the clone of the build, at d9ccb6c with a clean tree:

1. ``signoff run signoff/<level>.toml -j 7 --release --out build/signoff/<level>`` for both levels side by
   side, 23:40 to 00:14, with ``make checks NUM_CORES=2`` beside them.
2. ``make handoff NUM_CORES=7`` and ``make handoff-checks NUM_CORES=7``, 00:14 to 00:22.

.. code-block:: text

   SIGNOFF PASS penticton_ecc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS penticton_ecc_revb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  lock         3 of 3 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   note: survivor 95 (control): rtl/ecc_registers.sv:137: bit 28 of the value after
         'value <= {31'd0, count_event[index]};' stuck at 0
   GDS compare PASSED: penticton_ecc_revb equals penticton_ecc on 38 layers, XOR empty, 2320381 labels matched
   Wrote build/handoff/work/penticton_ecc_revb/files/manifest.txt: 15 files, commit d9ccb6c19a66, tree clean

The release runs judged the same GDS and databases as ``signoff_a_19`` and ``signoff_b_16``, and their figures
equal those runs' and the record in ``runs/signoff.csv``. Their bench, coverage and mutant checks ran the bench
with the replay window sweep, which the build's own sign-off runs at a227e73 had not yet held. ``make checks``
passed every check on both revisions, and the LEF and Liberty checks passed on both hand-off folders, their
flat slacks within 2 ps of sign-off's.

What was not run
----------------

No chip-level merge or LVS of the hand-off files was run. The scan shift simulation covers revision A only.
