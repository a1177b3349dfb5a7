Penticton-ECC integration notes
===============================

Penticton-ECC is delivered as a hard macro in two outlines from one netlist. Revision A (``penticton_ecc``) is
the full outline. Revision B (``penticton_ecc_revb``) gives the neighbouring channel a strip of 5% of the
width along the east edge and is otherwise the same block. You place either one in the channel's slot with
the DFI pins facing the PHY (south), the fabric pins facing the fabric (north) and the scheduler pins facing
the channel's scheduler (west).

Views
-----

For each revision the hand-off holds the routed database (``6_final.odb``, ``6_final.def``), the GDS and the views
that ``make views-a`` or ``make views-b`` writes to ``build/<level>/views/``. The views of both revisions take
the design's name, ``penticton_ecc``, for their files and for the cell that they describe, so the folder tells
the revisions apart; rename the cell of one of them if both outlines meet in one library.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``penticton_ecc.lef``
     - Abstract of the routed block, with the occupied layers blocked
   * - ``penticton_ecc_SS.lib``, ``penticton_ecc_TT.lib``, ``penticton_ecc_FF.lib``
     - Timing model at each corner, each written in a session of its own
   * - ``penticton_ecc.v``
     - Final netlist without fillers and taps
   * - ``penticton_ecc.spef``
     - Parasitics extracted from the routed wires with the platform's rules, which serve every corner
   * - ``penticton_ecc_func.sdc``, ``penticton_ecc_shift.sdc``
     - The project's constraints of the functional and the shift mode, as the block was closed against them.
       They source the sign-off command's SDC helpers (``/opt/signoff/sdc.tcl``), which pick each port
       budget's reference register from the clock arrivals when the file is read
   * - ``penticton_ecc_SS.sdc`` and the others
     - The functional constraints that each timing model was written from, without ``set_driving_cell``, as
       the timer wrote them back at that corner: each port delay names its picked reference register as its
       ``-reference_pin``, and the file sources no helper, so it reads in any timer

The timing models are written from constraints without a driving cell on the inputs, so that the model's arcs
do not count the port driver, and the driver at your level applies instead.

Hold at the inputs is repaired for a zero-slew edge. The slew and final stages time hold at the data inputs
without the driving cell, as the views do, while the clock ports keep it. On the delivered build every input
of both revisions meets hold in the views' own SDC at FF by at least 5.0 ps (revision A 5.03 ps, revision B
5.00 ps, worst over every path), and sign-off, which drives every input from a ``BUFx2_ASAP7_75t_R``, finds
every hold path of both revisions met by at least 5.0 ps (``runs/probes_3.rst``, ``runs/signoff_11.rst``).
The margin is thin: time hold at the block's inputs with your real drivers.

The 16 SRAM macros inside the block have typical Liberty views only. They are timed with a 10% derate, and every
timing figure that depends on them is an estimate.

Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Rule between the revisions
   * - South
     - ``dfi_*`` of both pseudo-channels, ``clk`` at the southwest corner
     - Same coordinates in both revisions
   * - North
     - ``fab_*`` of both pseudo-channels
     - Same coordinates in both revisions
   * - West
     - ``sch_*``, ``rst_n``, ``scan_*``, ``test_mode``
     - Same coordinates in both revisions
   * - East
     - ``reg_*``, ``reg_clk``, ``reg_rst_n``
     - Respaced along the new east edge in revision B

Every north, south and west pin lies in the western 93% of revision A's width, so the same pins fit revision B.
Every port has a register next to its pin. The external delays that the block is closed against are the
specification's budgets: 320 ps on ``dfi_*``, 450 ps on ``fab_*``, 410 ps on ``sch_*`` of the 909 ps core clock,
and 4 ns on ``reg_*`` of the 10 ns register port clock. They count from the mean clock arrival at the block's
registers, so your budget for a port is the same number measured from that arrival.

Clocks
------

``clk`` enters at the southwest corner, where the PHY's clock arrives. The block's own tree carries it on an M7
and M6 trunk to the centre of its registers. Its insertion delay is at most 350 ps at the slow corner, and you
balance the channel's other registers to that figure. ``reg_clk`` is asynchronous to ``clk`` and has its own small
tree next to the register port on the east edge.

Power
-----

The block has ``VDD`` and ``VSS`` supply pins on its M7 straps and uses no layer above M7, so M8 and up are free
over the whole outline. The IR drop analysis assumes that the chip's grid feeds the block through M8 straps
that run east to west, ``VDD`` and ``VSS`` alternating every 10.8 um from 5.4 um above the block's south edge, so
one strap of each net every 21.6 um, with vias at every crossing with an M7 strap of the same net. The block's
static drop is held to 3% of the supply on each net at the typical corner with those feed points. The block is
hardened flat, so the whole 3% is its own. A chip grid that is sparser than this assumption, or that spends part
of the 3% itself, needs the analysis repeated with its own feed points.

Resets and test
---------------

``rst_n`` and ``reg_rst_n`` may be asserted asynchronously. Each is released through the block's own
synchronizer, and its clock must run for at least four cycles while it is asserted. In scan shift
(``scan_en`` = 1, ``test_mode`` = 1) both clocks run at 100 MHz and the synchronizers are bypassed. There are 16
chains from ``scan_in[15:0]`` to ``scan_out[15:0]``. Chain 15 holds the ``reg_clk`` registers.
