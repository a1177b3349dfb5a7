Penticton-ECC integration notes
===============================

Penticton-ECC is the ECC data path of one HBM3 channel, delivered as a hard macro in two outlines from one
netlist. Revision A (``penticton_ecc``) is the full outline. Revision B (``penticton_ecc_revb``) is 5% narrower
and gives the neighbouring channel a strip along its east edge. You place 80 instances, one in each channel's
slot, with the DFI pins facing the PHY (south), the fabric pins facing the fabric (north) and the scheduler pins
facing the channel's scheduler (west).

The figures in these notes come from a new layout of both revisions from the current netlist, made in a fresh
clone with an empty build folder and described in the run record "New layout of the repaired register port". It
replaces release 1.1's build, because the register port changed again. A write acknowledged during a core reset
was lost when ``reg_rst_n`` followed before the core reset ended, and the RTL is fixed. This build's final
databases are the runs ``final_a_24`` and ``final_b_22``, their views ``views_a_13`` and ``views_b_12``, and
their sign-off runs ``signoff_a_22`` and ``signoff_b_19``, which read SIGNOFF PASS. Every figure that can be
read from a final database or its views is printed by the probe ``flow/probes/integration_figures.tcl`` or by
the Liberty check (see `Figures`_), and each table names the run it was read from.

Placement
---------

Outline and slot
~~~~~~~~~~~~~~~~

Both revisions have their origin at the southwest corner and the same height. When you place revision B in
place of revision A at the same origin, the north, south and west pins and ``clk`` fall on the same points, and
the east 13.824 um of revision A's slot is free for the neighbouring channel.

.. list-table:: Outline (probe on ``final_a_24`` and ``final_b_22``)
   :header-rows: 1

   * - Figure
     - Revision A
     - Revision B
   * - Die
     - 273.456 x 142.560 um
     - 259.632 x 142.560 um
   * - Die area
     - 38,983.9 um2
     - 37,013.1 um2
   * - Core (rows and cells)
     - x 2.160 to 271.296 um, y 2.160 to 140.400 um
     - x 2.160 to 257.472 um, y 2.160 to 140.400 um
   * - SRAM macros
     - 8 in R0 (pc1), 8 in MY (pc0)
     - 8 in R0, 8 in MY

In revision A the eastern 5% holds only register port logic, with no macro and no north or south pin. Revision
B removes that strip. It was placed, given its own clock tree and routed again from the same netlist, with pc1's
outer macros flush with the new east edge and the east pins respaced.

Orientation
~~~~~~~~~~~

Place the block in R0, the orientation in which it was built. The north and south pins are on
M5 and the east and west pins on M4, so every pin meets its edge on a layer that runs across that edge. The
supply straps run north on M7 so that your M8 straps, which run east to west, cross them.

A quarter turn (R90, R270 and their mirrors) is not allowed. It would lay the M7 straps along your M8 straps,
with no crossing to feed them, and put every pin on a layer that runs along its edge.

MX and R180 are not allowed either. They turn the DFI pins to the north, away from the PHY, and turn the SRAM
macros inside into MX and R180, which their floorplan avoids to keep the macros' M4 pins on track.

MY is possible only in a slot that is itself mirrored east to west. It keeps every layer's direction, the M8
crossings and the SRAM macros in R0 and MY, but it puts the scheduler and test pins and the clock entry on the
east side, and revision B then frees a strip on the west. The block's M4 and M5 pin tracks are 0.048 um apart
from an offset of 0.012 um and the outline is a whole number of tracks, so a mirrored block lands on your
tracks only with its origin 0.024 um off the grid that serves R0. No run has checked a mirrored placement.

Pins
~~~~

.. list-table:: Pins by edge (probe on ``final_a_24`` and ``final_b_22``)
   :header-rows: 1

   * - Edge
     - Ports
     - Layer
     - Count
     - Revision A
     - Revision B
   * - South
     - ``clk``, ``dfi_*`` of both pseudo-channels
     - M5
     - 1,157
     - x 2.352 to 254.232 um
     - Same coordinates
   * - North
     - ``fab_*`` of both pseudo-channels
     - M5
     - 1,054
     - x 2.256 to 254.232 um
     - Same coordinates
   * - West
     - ``sch_*``, ``rst_n``, ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``
     - M4
     - 89
     - y 78.576 to 140.040 um
     - Same coordinates
   * - East
     - ``reg_*``, ``reg_clk``, ``reg_rst_n``
     - M4
     - 79
     - y 3.024 to 139.560 um
     - Respaced, y 78.624 to 140.040 um

Every north and south pin lies west of 254.314 um, 93% of revision A's width, so the same pins fit revision B.
``tests/pin_compare.tcl`` compared the final databases of both revisions in ``make checks`` of this build. It
found the 1,054 north, 1,157 south and 89 west pins identical, ``clk`` included, and the 79 east pins moved. The
west pins use only the span above pc0's raw store macros, which stand against the west edge. Every port has a
register next to its pin.

Power
-----

Block grid
~~~~~~~~~~

The block's supply pins are its M7 straps. They run north over the core and alternate between ``VSS`` and
``VDD`` every 5.4 um, so each net has one strap every 10.8 um. Nothing of the block lies above M7.

.. list-table:: M7 straps (probe on ``final_a_24`` and ``final_b_22``)
   :header-rows: 1

   * - Figure
     - Revision A
     - Revision B
   * - Width
     - 0.544 um
     - 0.544 um
   * - Pitch of one net
     - 10.800 um
     - 10.800 um
   * - ``VSS`` strap centres
     - x 4.860 to 264.060 um, 25 straps
     - x 4.860 to 253.260 um, 24 straps
   * - ``VDD`` strap centres
     - x 10.260 to 269.460 um, 25 straps
     - x 10.260 to 247.860 um, 23 straps
   * - Extent of every strap
     - y 2.151 to 140.409 um
     - y 2.151 to 140.409 um

Straps over your grid
~~~~~~~~~~~~~~~~~~~~~

You feed the block from M8 straps that run east to west over it, with a via at every crossing with an M7
strap of the same net. The static IR analysis placed its sources at exactly these crossings
(``flow/scripts/power_sources.tcl``, ``signoff/power_sources_a.toml`` and ``signoff/power_sources_b.toml``).

.. list-table:: M8 straps that the IR analysis assumed (probe on ``final_a_24`` and ``final_b_22``)
   :header-rows: 1

   * - Net
     - Strap centres above the block's south edge
     - Crossings in revision A
     - Crossings in revision B
   * - ``VDD``
     - 5.4 um, then every 21.6 um up to 135.0 um (7 straps)
     - 175
     - 161
   * - ``VSS``
     - 16.2 um, then every 21.6 um up to 124.2 um (6 straps)
     - 150
     - 144

The two nets alternate every 10.8 um. Each source is an ideal supply point 0.544 um square, the M7 strap's width,
so the analysis holds no resistance of your M8 straps or of the vias down to M7. Make each M8 strap at least
0.544 um wide, so that the via array at a crossing covers the whole crossing as assumed. A sparser grid or other strap
positions need the analysis repeated with your own feed points.

Macro power and drop
~~~~~~~~~~~~~~~~~~~~

The analysis takes the power of the sign-off workload at the typical corner and adds the specification's macro
power to the macro models' own (``[power] macro_mw`` of the limits).

.. list-table:: Macro power added
   :header-rows: 1

   * - Macro
     - Count
     - Added per macro
   * - ``fakeregfile_128x64`` (return buffer)
     - 10
     - 3.0 mW
   * - ``fakeram7_64x256`` (raw store data)
     - 2
     - 4.0 mW
   * - ``fakeram7_64x28`` (raw store check bits and tag)
     - 4
     - 1.0 mW

.. list-table:: Power and static drop at TT, 0.70 V
   :header-rows: 1

   * - Figure
     - Revision A (``signoff_a_22``)
     - Revision B (``signoff_b_19``)
   * - Block power
     - 172.7 mW
     - 173.9 mW
   * - Macro power within it
     - 121.2 mW
     - 121.2 mW
   * - ``VSS`` drop
     - 2.62% (18.3 mV)
     - 2.73% (19.1 mV)
   * - ``VDD`` drop
     - 2.23%
     - 2.49%

The limit is 3% of the supply on each net, 21 mV. The block is hardened flat and uses the whole 3% itself,
measured from the M8 crossings as ideal sources. The drop of your grid down to those crossings therefore adds to
the block's figure, and your own budget must hold it on top of the 3%.

Clocks
------

Entry and tree
~~~~~~~~~~~~~~

``clk`` enters at the southwest corner, where the PHY's clock arrives, on an M5 pin at x 2.352 to 2.376 um of
the south edge in both revisions. A trunk of buffers carries it east on M6 along the south edge and north on M7
to the centre of the registers, and the tree is balanced from there. ``reg_clk`` is asynchronous to ``clk``. It
enters on the east edge on M4 (y 22.272 um in revision A, 87.264 um in revision B) and has its own small tree
beside the register port.

.. list-table:: ``clk`` insertion delay from a zero-slew edge at the pin (probe on ``final_a_24`` and
   ``final_b_22`` with ``views_a_13`` and ``views_b_12``)
   :header-rows: 1

   * - Corner
     - Revision A, all sinks
     - Revision A, mean of the registers
     - Revision B, all sinks
     - Revision B, mean of the registers
   * - SS
     - 268.9 to 326.3 ps
     - 298.5 ps
     - 266.1 to 325.2 ps
     - 297.5 ps
   * - TT
     - 207.8 to 257.8 ps
     - 232.2 ps
     - 212.3 to 262.3 ps
     - 232.3 ps
   * - FF
     - 175.3 to 221.8 ps
     - 196.9 ps
     - 176.6 to 230.4 ps
     - 197.5 ps

The sinks are the 18,391 registers and the 26 SRAM clock pins. Each arrival is taken midway between the early
and the late path. ``reg_clk`` reaches its 58 registers after 100.6 to 104.5 ps at SS in revision A and 93.0 to
100.6 ps in revision B. The specification's cap of 350 ps at SS is judged with ``clk`` driven from a
``BUFx2_ASAP7_75t_R``, which adds about 13 ps at SS. On the same databases ``tests/tree_check.tcl`` read 282.0
to 339.4 ps (A) and 279.3 to 338.3 ps (B) in ``make checks`` of this build, within the cap.

Timing model and your tree
~~~~~~~~~~~~~~~~~~~~~~~~~~

The timing model describes the block from its ``clk`` pin. Its clock-to-output arcs and its setup and hold arcs
include the block's own insertion delay, and its ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs on
``clk`` state that delay.

.. list-table:: Timing model at SS, ``clk`` arcs (probe on ``views_a_13`` and ``views_b_12``)
   :header-rows: 1

   * - Arc
     - Revision A
     - Revision B
   * - Clock tree path on ``clk``, rising, min and max
     - 261.4 and 333.8 ps
     - 259.0 and 333.7 ps
   * - Setup of the ``dfi_*`` inputs
     - -159.9 to -35.9 ps
     - -150.6 to -47.0 ps
   * - Hold of the ``dfi_*`` inputs
     - 143.5 to 205.8 ps
     - 111.7 to 217.7 ps
   * - Clock to ``dfi_*`` outputs at 5 fF
     - 408.7 to 491.5 ps
     - 410.8 to 568.9 ps
   * - Clock to ``fab_*`` outputs at 5 fF
     - 430.5 to 589.5 ps
     - 433.1 to 616.6 ps
   * - Clock to ``sch_*`` outputs at 5 fF
     - 451.6 to 646.5 ps
     - 433.7 to 612.3 ps

A negative setup and a hold of more than 100 ps show that the block's registers take each edge about 300 ps
after its pin does. The clock tree path arcs at TT are 202.6 and 263.3 ps (A) and 207.7 and 267.6 ps (B), and
at FF 171.4 and 226.1 ps (A) and 173.1 and 234.9 ps (B).

Your timer times every port path correctly with these arcs, whatever your tree does. The port budgets below,
however, hold only when your tree brings the edge to the block's ``clk`` pin earlier than to your own registers
on the port paths, by the block's mean arrival (298.5 ps at SS in revision A). Treat the ``clk`` pin as a sink
with that insertion delay. OpenROAD's ``clock_tree_synthesis`` does this from the model's clock tree path arcs
unless you give ``-no_insertion_delay``. If you balance the ``clk`` pin with your registers instead, every
output loses about that much of its budget, and every input needs about its hold arc as extra delay, up to
222.1 ps at SS in revision A (on a ``scan_in`` input).

Port budgets
------------

The block was closed to these external delays (``[[timing.port]]`` of ``signoff/penticton_ecc.limits.toml``
and ``signoff/penticton_ecc_revb.limits.toml``, and ``flow/constraints/func.sdc``), and your paths must meet
them. Each counts from the mean clock arrival at the block's registers. The resolved SDC of each corner names
the register nearest that mean as the reference pin of every port delay (``u_pc0.u_encoder.partial_data[43]``
at 298.5 ps at SS in revision A).

.. list-table:: Functional mode
   :header-rows: 1

   * - Ports
     - Edge
     - Clock
     - Maximum delay outside the block
     - Minimum delay outside the block
   * - ``dfi_rddata_pcN``, ``dfi_rddata_valid_pcN`` (in), ``dfi_wrdata_pcN``, ``dfi_wrdata_en_pcN`` (out)
     - South
     - ``clk``, 909 ps
     - 320 ps
     - 0 ps
   * - ``fab_rd_ready_pcN``, ``fab_wr_valid_pcN``, ``fab_wr_data_pcN`` (in), ``fab_rd_*_pcN``,
       ``fab_wr_ready_pcN`` (out)
     - North
     - ``clk``, 909 ps
     - 450 ps
     - 0 ps
   * - ``sch_rd_valid_pcN``, ``sch_rd_tag_pcN``, ``sch_rd_retry_pcN``, ``sch_retry_ready_pcN`` (in),
       ``sch_rd_ready_pcN``, ``sch_retry_*_pcN``, ``sch_done_*_pcN`` (out)
     - West
     - ``clk``, 909 ps
     - 410 ps
     - 0 ps
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata`` (in), ``reg_ack``, ``reg_rdata`` (out)
     - East
     - ``reg_clk``, 10 ns
     - 4 ns
     - 0 ns
   * - ``scan_in[14:0]``, ``scan_out[14:0]``
     - West
     - ``clk``, 909 ps
     - 454.5 ps
     - 0 ps
   * - ``scan_in[15]``, ``scan_out[15]``
     - West
     - ``reg_clk``, 10 ns
     - 5 ns
     - 0 ns
   * - ``rst_n``, ``reg_rst_n``
     - West, east
     - None
     - 909 ps from the pin to the synchronizer, no hold check
     - None

For an input, the maximum covers your register's clock-to-output and every wire and cell up to the pin, and the
minimum is the least of that same path for hold. For an output, the maximum covers every wire and cell from the
pin to your register and its setup time, and your path there plus your register's hold requirement must come to
at least the minimum. The block counted 25 ps of setup and 8 ps of hold uncertainty inside its own share, with
5% on-chip variation. It was closed with a ``BUFx2_ASAP7_75t_R`` driving every input and 5 fF on every output.
In scan shift, every port on ``clk`` gets half the 10 ns period, 5 ns, and the register port keeps its 4 ns.
``scan_en`` is held at 0 in functional mode and timed as a signal in scan shift, with 5 ns outside the block and
a minimum of 0 ns against ``clk``, to the scan flip-flops and clock gates of both clocks. ``test_mode`` has no
budget. It is 0 in functional mode and 1 throughout a test, from before the first shift to after the last
capture, so you must not switch it while either clock runs.

The timing model was written without a driving cell, so that your driver applies in its place. Hold at the
inputs was repaired for a zero-slew edge. Timed flat in the views' own SDC at FF, every data and scan input
meets hold by at least 7.30 ps in ``views_a_13`` and 9.02 ps in ``views_b_12``. Sign-off, with its
``BUFx2_ASAP7_75t_R`` drivers, found every hold path met by at least 5.3 ps (``signoff_a_22``) and
5.1 ps (``signoff_b_19``). The margin is thin, so time hold at the block's inputs with your real drivers.

Timing models against flat timing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The Liberty check (``tests/liberty_check.sh``, part of ``make checks``) times each final database flat at SS
and FF with the views' SPEF and resolved SDC. It then times each corner's model alone under the same budgets,
uncertainty and 5 fF load, and compares the worst slacks. On ``views_a_13`` and ``views_b_12`` the model reads
more slack than flat timing on every figure, and the check explains each difference, because the model
without derates and unloaded agrees with flat timing without derates within 0.001 ps. ``test_mode`` is a
constant and has no arc to judge.
``make handoff-checks`` repeats the check on the hand-off folders and compares the flat slacks with sign-off's.

.. list-table:: Model slack minus flat slack (Liberty check on ``views_a_13`` and ``views_b_12``)
   :header-rows: 1

   * - Figure
     - SS, revisions A and B
     - FF, revisions A and B
     - What you do
   * - Input setup
     - 17.4 and 26.2 ps
     - 11.4 and 11.7 ps
     - Hold your paths to the budgets above, not to the model's slack
   * - Input hold
     - 13.7 and 17.1 ps
     - 8.6 and 4.3 ps
     - Time it flat, or add the difference to your hold requirement at the pin
   * - Output setup
     - 16.9 and 17.4 ps
     - 11.3 and 11.6 ps
     - Hold your paths to the budgets above, with only your own load on the pin
   * - Output hold
     - 49.1 and 49.0 ps
     - 27.7 and 27.4 ps
     - Time it flat, or take the difference off the model's slack

The differences have these causes:

- ``write_timing_model`` sets the derates aside while it writes the arcs, so the models carry no on-chip
  variation. Input setup and hold therefore read optimistic by the amounts in the table, 13.7 to 26.2 ps at SS
  and 4.3 to 11.7 ps at FF.
- The views were written with the constraints' 5 fF output load still set. Each clock-to-output arc already
  holds the delay into that load, and the load that your timer puts on the pin adds to it. On the worst paths
  this makes an output 12.0 to 14.8 ps later at SS and 6.3 to 6.7 ps later at FF than the block drives it. The
  clock-to-output figures at 5 fF in `Timing model and your tree`_ count the load twice in this way.
- The clock-to-output arcs carry the late delay only, so output hold is timed from the late arrival. That is
  part of the output hold difference in the table, together with the missing derates and the load counted twice.
- The models hold the block's insertion delay as clock tree path arcs, so you must time them with propagated
  clocks. With an ideal clock, OpenSTA takes the clock pin's arrival for that of the block's registers. When
  the check was written on an earlier build, a wrapper timed with ideal clocks was off by 130 to 346 ps.

The block met its side of every budget with 5% on-chip variation, so a path of yours that meets its budget
needs no more margin, and the model's extra slack is not yours to spend. The models also list ``VDD`` and
``VSS`` as plain inputs without arcs, and 24 inputs (``reg_wdata[6]``, ``reg_wdata[7]`` and ``reg_wdata[10]``
to ``reg_wdata[31]``) reach no cell and have no arc.

Resets and the scheduler
------------------------

Each clock domain has its own reset, ``rst_n`` for ``clk`` and ``reg_rst_n`` for ``reg_clk``, both active low.
Each may be asserted asynchronously and is released through the block's own synchronizer. A reset needs at
least four cycles of its clock while it is asserted. Counted in rising edges of the domain's clock, the outputs
reach their reset values from the second or third edge after the reset input falls, and leave them from the
fourth or fifth edge after it rises.

At power-up, keep both resets asserted while each clock runs at least four of its cycles and release them in
either order. At least five ``clk`` cycles after ``rst_n`` rises, assert it once more for at least four ``clk``
cycles, before you use the block. The first end of the core reset can carry out one register write of undefined
address and data, because the register port keeps a write to be repeated after a core reset through a port reset
and no reset defines that store at power-up. The second core reset clears what that write changed. Until
``reg_rst_n`` has acted, the register port's request has no defined value, and a core that leaves reset earlier
can carry it out as a register write. The write path takes a beat from the first cycle after
the core reset ends. The tag link stays closed for a drain time of 255 cycles after it, with
``sch_rd_ready_pcN`` at 0, so that a late beat of a read from before the reset is dropped and counted rather than
returned. Bits 0 and 1 of ``STATUS`` read 1 once the tag link of each pseudo-channel is open. A register access
made during the core reset waits until it ends.

A core reset alone forgets every outstanding tag without a release on ``sch_done_valid_pcN``. Reset the
scheduler and the fabric with the core, or have them treat every read outstanding at the reset as ended. A
register port reset alone abandons the access in progress, which may or may not have taken effect, and leaves
the registers and the traffic as they are.

The block sees no addresses and does not check the scheduler. Tags and data stay correct only when your
scheduler keeps these rules (Penticton-ECC interface guide, sections Tag link and Write path):

#. It sends a read command to the PHY in the cycle in which the block accepts its tag, never while
   ``sch_rd_ready_pcN`` is 0, and every read returns exactly one beat, in command order.
#. The PHY's read latency, from the edge that accepted the tag to the edge that takes the beat, is at least 2
   cycles and at most 255 cycles.
#. It uses a tag for a new read only after ``sch_done_valid_pcN`` has released it.
#. It sets ``sch_rd_retry_pcN`` only for the reissue of a tag named by an accepted retry request, and reissues
   each such request exactly once, with the same tag and address.
#. It sends no write to an address until ``sch_done_valid_pcN`` has been given for every earlier read of that
   address.
#. It accepts write data from the fabric only when the PHY will take it five cycles later, because the DFI write
   port has no backpressure.

Test
----

The design has full scan in 16 chains, stitched after placement in bands from south to north so that each chain
starts and ends near the west pins. Chains 0 to 14 hold the ``clk`` registers and chain 15 the ``reg_clk``
registers. The three flip-flops of each reset synchronizer are on no chain.

.. list-table:: Scan chains (probe on ``final_a_24`` and ``final_b_22``, the same in both revisions)
   :header-rows: 1

   * - Chain
     - Clock
     - Flip-flops
     - Data at ``scan_out`` against ``scan_in``
   * - 0 to 13
     - ``clk``
     - 1,226 each
     - Not inverted
   * - 14
     - ``clk``
     - 1,224
     - Not inverted
   * - 15
     - ``reg_clk``
     - 55
     - Inverted

All 18,443 scan flip-flops are on the chains. To shift, you set ``scan_en`` and ``test_mode`` to 1 and run both
clocks at 100 MHz (10 ns). ``scan_en`` also enables every clock gate, and ``test_mode`` bypasses the reset
synchronizers, so each reset follows its pin and your tester drives it in step with the clocks. In functional
mode you tie ``scan_en`` and ``test_mode`` to 0. A full load takes 1,226 shift cycles, 12.26 us.

``tests/scan_shift.sh`` shifted a pattern through every chain of revision A's final database in ``make checks``
of this build and found every chain's length and polarity as above. That simulation was not run on revision
B, whose chains the probe traced through the netlist only. The stitching script (``flow/scripts/scan_stitch.tcl``)
printed the same lengths for both revisions in ``build/<level>/logs/3_place.log``.

Routing over the block
----------------------

The block holds shapes up to M7 and none above. Its signal wires, supply straps and supply pins reach M7, and
its cells and macros reach M4. The abstract blocks M1 to M7 over the whole outline.

.. list-table:: Layers (probe on ``final_a_24`` and ``final_b_22`` and their abstracts)
   :header-rows: 1

   * - Figure
     - Revision A
     - Revision B
   * - Highest layer holding any shape of the block
     - M7
     - M7
   * - Signal nets with wires on M7
     - 388
     - 488
   * - Routing layers free of the block's shapes
     - M8, M9, Pad
     - M8, M9, Pad
   * - Layers blocked over the whole outline in the LEF
     - M1 to M7
     - M1 to M7

You may not route on M1 to M7 over the block. Your signals reach its pins from outside the outline on the pin's
own layer. M8 and M9 are free, and M8 carries the supply straps of `Straps over your grid`_. The block's
parasitics were extracted with nothing above M7, so your wires on M8 over it add coupling that its SPEF does
not hold.

Estimates
---------

The 16 SRAM macros have typical Liberty views only. Every corner reads that one view, and the constraints
derate the macros' delays by 10% (0.90 early, 1.10 late) in place of slow and fast views. Every timing figure
that depends on them, the block's timing models included, is therefore an estimate. The macro power added in
the IR analysis is the specification's estimate, so the drop figures rest on it too. One SPEF, extracted with
the platform's rules, serves every corner.

Views
-----

``make handoff`` writes each revision's hand-off into ``build/handoff/<level>/``, where the level is
``penticton_ecc`` or ``penticton_ecc_revb``. Every file is named after its level, written LEVEL below, and the
cell or design in it carries that name, so both outlines can share one library. The one exception is revision
B's database (see the table). The views stage writes both revisions' views under the name ``penticton_ecc``.
For revision B the hand-off renames exactly the lines that name the design: the LEF macro, the Liberty library
and cell, the netlists' top module, the DEF and SPEF design and the resolved SDC's ``current_design``. Revision
A's files are copies with those lines checked.

.. list-table::
   :header-rows: 1

   * - Content
     - File
     - Notes
   * - Routed database
     - ``LEVEL.odb``
     - The signed-off final database, byte for byte. In revision B its block keeps the name ``penticton_ecc``,
       because renaming it would change the file that sign-off judged.
   * - Routed design
     - ``LEVEL.def``
     - The final database's DEF, with the design named LEVEL
   * - GDS
     - ``LEVEL.gds``
     - The layout with its filler cells and the top cell LEVEL. Revision A's is the signed-off file byte for
       byte. Revision B's has its top cell renamed and is compared with the signed-off GDS by XOR on every
       layer and by label.
   * - Abstract
     - ``LEVEL.lef``
     - M1 to M7 blocked over the outline, signal pins on M4 and M5, supply pins on the M7 straps
   * - Timing model at SS, TT and FF
     - ``LEVEL_SS.lib``, ``LEVEL_TT.lib``, ``LEVEL_FF.lib``
     - Library ``LEVEL_SS`` and the others, cell LEVEL. Each corner was written in a session of its own,
       without a driving cell on the inputs.
   * - Netlist without physical cells
     - ``LEVEL.v``
     - The final netlist without fillers and taps, for timing and equivalence
   * - Netlist with supply connections
     - ``LEVEL_pg.v``
     - The final netlist with ``VDD`` and ``VSS`` connected on every kept cell, for LVS
   * - Parasitics
     - ``LEVEL.spef``
     - Extracted from the routed wires with the platform's rules, for every corner
   * - Constraints of each mode
     - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - The constraints that the block was closed against. They pick each port budget's reference register from
       the clock arrivals when read, through the procedures of the sign-off command's ``/opt/signoff/sdc.tcl``.
   * - Resolved constraints of each corner
     - ``LEVEL_SS.sdc`` and the others
     - The functional constraints that each timing model was written from, as the timer wrote them back. Each
       port delay names its reference register, and the file sources no other file, so it reads in any timer.
   * - Manifest
     - ``manifest.txt``
     - The checksums, the commit and sign-off's report, as below

A revision is handed off only when sign-off's ``report.json`` names its level, reads PASS and holds the
checksums of the built GDS and database. The hand-off also checks that the views' netlist is the final
database's and that every kept cell has ``VDD`` and ``VSS`` on the supply nets. It then reads the abstract, the
timing models, both netlists, the DEF, the SPEF and the resolved constraints back in OpenROAD or Yosys and
stops at any unexpected warning. The files are moved into ``build/handoff/<level>/`` only when every step has passed.
Last, every cell name that both revisions' GDS files hold is compared by XOR (``build/handoff/shared_cells.log``),
so that no name stands for two layouts when both outlines meet in your GDS.

The manifest gives the level, the commit and whether the tree was clean, the path, sha256, verdict and version
of sign-off's report, and the sha256 of the GDS and database that sign-off judged. It says how the handed-off
GDS and database relate to those files, and it lists every file with its sha256, its size in bytes and the
build file it was made from. Check every file against its checksum before you use it, and check that the
manifest reads ``signoff_verdict PASS`` and ``tree clean``.

``make handoff-checks`` runs the LEF and Liberty checks on each hand-off folder against its own ``LEVEL.odb``.
They hold the abstract's size, pins and obstructions to the database, and each timing model's ports, arcs and
slacks to flat timing (`Timing models against flat timing`_), and they compare the flat slacks with sign-off's
report. The hand-off folders are made by ``make handoff`` from the signed-off build, so it makes none from a
build whose sign-off report reads FAIL.

Figures
-------

Every figure in the tables above that comes from a final database or its views, apart from the Liberty check's,
is printed by ``flow/probes/integration_figures.tcl``, one figure a line, each line starting with ``FIGURE`` and
its name. You run it from the repository's root. Without ``CORNER`` it prints the layout figures, and with
``CORNER`` it reads that corner's Liberty, the views' SPEF and the corner's resolved SDC in a session of its
own, because with several corners loaded the fast corner takes slow delays.

.. code-block:: sh

   for revision in a b; do
     for corner in "" SS TT FF; do
       CORNER=$corner REVISION=$revision BUILD_DIR=build QT_QPA_PLATFORM=offscreen \
         openroad -no_init -no_splash -threads 2 -exit flow/probes/integration_figures.tcl
     done
   done

The probe stops with an error on a missing file, an unparsed section or a chain that it cannot trace. It was run
on ``final_a_24`` and ``final_b_22`` with ``views_a_13`` and ``views_b_12``. The power and drop figures come
from sign-off (``signoff_a_22``, ``signoff_b_19``) and are not printed by the probe. The flat and model slacks,
the input hold at FF in `Port budgets`_ included, come from the Liberty check of ``make checks`` on the same
views. Every figure was read from ``build/<level>/`` and its views, where both revisions carry the name
``penticton_ecc``. The hand-off files are made from these files, with only the design's name changed in
revision B.
