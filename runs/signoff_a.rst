Sign-off run of revision A
==========================

``signoff run signoff/penticton_ecc.toml -j 8 --record`` (signoff 1.6d) ran on ``build/penticton_ecc/6_final.odb``
and ``6_final.gds`` of ``final_a_2``: the scripts of commit 0ee40b6 (the ECO stage of ``eco_a_1`` and the final
stage with the nets renamed apart from the instances) on the synthesis of 4a33c58. It started with the earlier
``signoff/pending``, which still held a row for every check of this level, so each check that passed is
reported as failed with "nothing fails under the pending row", and the verdict is FAIL for that reason alone.
The rows were replaced by the real misses below. A second whole run with the new rows has not been made. The run took 56 minutes at 8 jobs.

An earlier start of this run, on the final database before the renaming, stopped the netlist checks at once:
Yosys could not read the netlist written from the database, because the scan enable tree named 502 buffers
and their output nets alike (``Cannot add cell `\scan_enable_branch_0' because a signal with the same name was
already created``). ``finish.tcl`` now renames those nets. The same start found 24 unread inputs, the
``reg_wdata`` bits that no register holds, which ``signoff/common.toml`` now lists with their reason;
``signoff run --only structure`` then passed (7 of 7).

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Result of the check itself
     - Figure or finding
   * - lock, size, design, bench, coverage, mutants
     - pass
     - 87,074 cells; bench 16 of 16; lines 100%, branches 97.7%; mutant bars pass (one survivor, bit 28 of a
       counter)
   * - rtl, equiv, structure, crossings, gatesim
     - pass (structure once the unread inputs were listed)
     - compared with scan_en and test_mode at 0
   * - placement, macros, grid, routing, lvs, parasitics, corners, power
     - pass
     - every macro reaches the grid; LVS traced the GDS to the cells' pins (the kit has no LVS deck)
   * - antenna
     - not applicable
     - the kit has no antenna rules
   * - slack
     - 41 of 42 items
     - setup/func/SS -6.1 ps at 2 of 38,299 endpoints (``fab_rd_ready_pc1`` to a skid clock gate of pc1);
       hold met in both modes at SS, TT and FF
   * - electrical
     - 11 of 13 items
     - slew at SS, both modes: 31 scan enable pins of pc1's skid registers at up to 336 ps against 320 ps
   * - drc
     - 3 of 4 items
     - M6.W.3, 2 markers at (134.48, 71.31) and (134.73, 71.31) um; 84 of 420 windows checked
   * - ir
     - 1 of 2 items
     - VDD within 3%; VSS 11.3% (79.1 mV) at ``clock_sram_11`` (70.6, 133.9 um), in the first row of the
       fabric band over pc0's return buffers; pc1's band reaches about 49 mV
   * - clocks, sdc, constrained, exceptions
     - pass
     - port registers near their mean arrival; reset inputs timed by ``set_max_delay`` alone
   * - goals, record
     - pass; 15 figures written to ``runs/signoff.csv``
     - bench 281.6 Gb/s; power 174.8 mW; worst setup -6.1 ps, worst hold +2.8 ps; 79,002 timed endpoints
   * - levels, faults, frozen, rebuilt
     - not applicable
     - no hardened block, fault, frozen item or rebuilt view is listed

Diagnosis
---------

The setup miss is a clock gate's enable from an input port. The port budget counts from the register nearest
the mean arrival, 363.8 ps, while the gate's clock arrives at 196 ps, and its setup time is 70 ps. The hold
repair put three buffers (83 ps) on the same input. A register on ``fab_rd_ready`` ahead of the gate, or a
later clock at the gate, would mend it.

The slew miss is one branch of the scan enable tree of the placement stage. The flow's extraction found no
pin over 320 ps after the ECO, so the ECO's slew margin of 10 ps was not enough against sign-off's extraction.

The DRC markers lie where the trunk's last net reaches the tap. Its non-default rule doubles the width on M6,
and a width of twice the minimum is not allowed on a wrong-way segment of M6.
