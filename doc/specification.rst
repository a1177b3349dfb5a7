Penticton-ECC specification
===========================

Penticton-ECC is the read and write ECC data path of one HBM3 channel controller. It sits between the HBM3
PHY (DFI), the fabric and the channel's scheduler, and serves both pseudo-channels of the channel (pc0 and
pc1) with two identical, independent pipes. Each 256-bit write beat gets 32 check bits on its way to the PHY.
Each 288-bit read beat is checked and returned corrected, or returned poisoned and read again, at one beat per
cycle per pipe at 1.1 GHz. The code is RS(36,32) over GF(256) with one 8-bit symbol per pin burst. It corrects
an error confined to one pin, an error in one bit position of one byte lane, and, once a failing pin is marked,
that pin together with one more. The accelerator has five HBM3 stacks and carries 80 instances of the block.

The block is hardened flat in ASAP7 and delivered in two outlines, revision A and revision B, from one netlist.
You find the ports, the registers and every timing seen at the ports in the Penticton-ECC interface guide.
This specification covers the code, the pipelines, the memories, the floorplan and the budgets. It uses the
port and register names of the interface guide, where ``N`` stands for the pseudo-channel 0 or 1.

Code
----

Field and symbols
~~~~~~~~~~~~~~~~~

The field is GF(256) with the field polynomial x^8 + x^4 + x^3 + x^2 + 1 (0x11D). The primitive element
``alpha`` is 0x02, the class of x. A byte is written in the polynomial basis, so bit i is the coefficient of
``alpha^i``, and addition is XOR.

A beat is 36 pins over a burst of eight transfers. Pins 0 to 31 are DQ and carry data, and pins 32 to 35 carry
the check symbols. The symbol ``r_p`` of pin ``p`` is the byte whose bit ``t`` is the pin's value at transfer
``t``. On the DFI buses that is bit ``36*t + p``, and on the fabric data buses it is bit ``32*t + p`` for a DQ
pin. Byte lane ``L`` (0 to 3) is pins ``8L`` to ``8L+7``.

Syndromes and encoder
~~~~~~~~~~~~~~~~~~~~~

The beat is a codeword of the code whose generator polynomial has the roots ``alpha^0`` to ``alpha^3``. The four
syndromes are the received polynomial ``R(x) = sum over p of r_p x^p`` taken at those roots, as in section 2.1
of "Two-parallel Reed-Solomon based FEC architecture for optical communications"::

    S_k = sum over p = 0..35 of r_p * alpha^(k*p)        k = 0, 1, 2, 3

They are packed as ``{S3, S2, S1, S0}`` with ``S0`` in bits 7:0, which is also the layout of ``LOG_SYNDROME``.
A beat with all four syndromes zero is a codeword. Each syndrome bit is the XOR of a fixed set of about half of
the 288 beat bits.

The encoder chooses the check symbols ``c_q`` of pins ``32+q`` (q = 0 to 3) so that all four syndromes of the
written beat are zero. With the data symbols ``r_d`` (d = 0 to 31) this is the Lagrange interpolation over the
four check locators::

    c_q = sum over d = 0..31 of r_d * w(q, d)
    w(q, d) = product over q' != q of (alpha^d + alpha^(32+q')) / (alpha^(32+q) + alpha^(32+q'))

Each check bit is therefore the XOR of a fixed set of data bits.

Candidates
~~~~~~~~~~

An error of value ``e_p`` on each pin ``p`` gives ``S_k = sum over p of e_p * alpha^(k*p)``, the form of
equation (5) in section 2.3 of "Two-parallel Reed-Solomon based FEC architecture for optical communications".
A general decoder solves the key equation and then searches for the error locations and values, as the
introduction of "Pipelined recursive modified Euclidean algorithm block for low-complexity, high-speed
Reed-Solomon decoder" describes. Penticton-ECC never corrects more than one unknown location, so it tests every
possible location in parallel, each in closed form, and needs neither a key-equation solver nor a search. A
candidate holds when the syndromes match its pattern.

Pin candidate ``i`` (0 to 35) is an error on pin ``i`` alone. It holds when ``S0 != 0``, ``S1 = alpha^i S0``,
``S2 = alpha^i S1`` and ``S3 = alpha^i S2``. Its error value is ``e_i = S0``.

Byte-lane candidate ``(L, t)`` has the index ``8L + t`` (0 to 31). It is an error in bit ``t`` of some pins of
lane ``L``, where ``b_j`` is 1 when pin ``8L+j`` is in error. The eight error bits come from ``S1`` by one
constant multiply, and the other syndromes are checked against them::

    B   = alpha^-(8L+t) * S1                                 bit j of B is b_j
    S0  = alpha^t * (b_0 + b_1 + ... + b_7)                  0 when the parity of B is even
    S2  = alpha^t * sum over j of b_j * alpha^(2*(8L+j))
    S3  = alpha^t * sum over j of b_j * alpha^(3*(8L+j))

The candidate holds when the three equations hold and ``B`` has at least two bits set, because a single bit is
already a pin candidate. Its correction inverts bit ``t`` of every pin ``8L+j`` with ``b_j = 1``.

Erasure candidates are used while pin ``m`` is marked. The modified syndromes remove the marked pin's
contribution::

    T_k = S_(k+1) + alpha^m * S_k                            k = 0, 1, 2

Candidate ``j`` (j not m) is an error on pin ``j`` and possibly on pin ``m``. It holds when ``T0 != 0``,
``T1 = alpha^j T0`` and ``T2 = alpha^j T1``, and its error values are ``e_j = T0 / (alpha^j + alpha^m)`` and
``e_m = S0 + e_j``. Candidate ``m`` is an error on the marked pin alone. It holds when ``T0``, ``T1`` and ``T2``
are all zero and ``S0 != 0``, and its error value is ``e_m = S0``. At most one erasure candidate can hold.

Accept rule
~~~~~~~~~~~

A beat whose four syndromes are zero is clean, whether or not a pin is marked. For any other beat, the set of
candidates is chosen by the mark that the beat sampled. With no mark, the set is the 36 pin candidates and the
32 byte-lane candidates. With a mark, it is the 36 erasure candidates, and byte-lane candidates are not
accepted. The beat is corrected when exactly one candidate of its set holds, and it is uncorrectable otherwise.

For every single-pin error (36 x 255) and every byte-lane error of two or more bits (32 x 247), exactly the
right candidate holds and no other. With a mark on any of the 36 pins, a byte-lane error holds an erasure
candidate only when it has exactly two bits and one of them is on the marked pin, and that candidate then
corrects it exactly. These properties were checked by enumeration, and the pins and lanes runs of the testbench
repeat them.

Units
-----

Every unit exists once per pseudo-channel, inside ``ecc_pseudo_channel`` (instances ``u_pc0`` and ``u_pc1``),
unless the table says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Unit
     - Module
     - Function
   * - Write encoder
     - ``ecc_encoder``
     - Computes the check symbols of a write beat in two stages, with no backpressure.
   * - Syndrome unit
     - ``ecc_syndrome``
     - Partial syndromes of six groups of six pins beside the DFI input registers, then ``S0`` to ``S3`` and
       the zero flag.
   * - Candidate array
     - ``ecc_candidates``
     - 36 pin, 32 byte-lane and 36 erasure candidates, each match vector reduced to a count and an index.
   * - Reconciler
     - ``ecc_reconciler``
     - Accept decision, error values, correction, class and poison, persistent-pin test and the mark
       register.
   * - Retry queue
     - ``ecc_retry_queue``
     - Raw store and its 64 slots (state in flip-flops), raw compare, 64-entry retry FIFO and the retry link.
   * - Return buffer
     - ``ecc_return_buffer``
     - 128 corrected beats indexed by tag, 128-entry completion queue, fabric read return and tag release.
   * - Tag queue
     - ``ecc_tag_queue``
     - 64 tags of issued reads with their retry flags, popped in order by DFI beats, and the drain time after
       a core reset.
   * - Register core (one)
     - ``ecc_registers``
     - ``CTRL``, ``STATUS``, marks, counters and error logs in the ``clk`` domain.
   * - Register port (one)
     - ``ecc_register_port``
     - Four-phase handshake in the ``reg_clk`` domain and its crossing to ``clk``.
   * - Top (one)
     - ``penticton_ecc``
     - ``u_pc0``, ``u_pc1``, ``u_registers``, ``u_register_port``, the two reset synchronizers, and one
       register stage on each signal between the register core and the pseudo-channels.

SRAMs, clock gates and synchronizers are used only through the wrappers ``ecc_ram_2p_128x64``,
``ecc_ram_1p_64x256``, ``ecc_ram_1p_64x28``, ``ecc_clock_gate``, ``ecc_sync`` and ``ecc_reset_sync``.

Read pipeline
-------------

A read beat is taken from the PHY at a rising edge ``E`` into the DFI input register. Cycle ``n`` of the beat is
the cycle that starts at edge ``E+n``, so the DFI input register holds the beat in cycle 0. The table gives,
for each cycle, the registers that hold the beat and the logic that works on them. The result of that logic
loads the registers of the next cycle.

.. list-table::
   :header-rows: 1
   :widths: 8 38 54

   * - Cycle
     - Registers holding the beat
     - Logic in the cycle
   * - 0
     - DFI input register at the south edge (288 bits and valid)
     - Pop the tag and retry flag at the head of the tag queue. A first-issue beat reserves a free raw store
       slot, and a reissued beat finds its slot by comparing its tag with the 64 slot tags. Partial
       syndromes of six groups of six pins.
   * - 1
     - Partial syndromes beside the input registers, raw bits, tag, retry flag and slot
     - Raw store access on the single port. A first-issue beat writes its raw beat into its slot, and a
       reissued beat reads its stored raw beat and releases the slot. Sum of the partial syndromes.
   * - 2
     - ``S0`` to ``S3`` and the zero flag
     - Compare of the stored and the reissued raw beat per pin. Pin and byte-lane candidates on ``S``.
       ``T0`` to ``T2`` from the mark register as it stands in this cycle.
   * - 3
     - Pin and byte-lane match vectors, lane bits, ``T0`` to ``T2``, the sampled mark, the 36-bit equal vector
     - Erasure candidates on ``T``. Each match vector reduced to a count (0, 1, or 2 for two or more) and the
       lowest index.
   * - 4
     - Counts and indexes of the three candidate sets
     - Accept decision, class, poison, retry decision and error location.
       ``1/(alpha^j + alpha^m)`` looked up for the erasure candidate ``j``.
   * - 5
     - Accept decision, class, poison, the inverse
     - The mark loop (persistent-pin test against the current mark register, mark write at the end of the
       cycle). Slot kept or released. Error values (one multiply for the erasure case), error pattern and
       correction.
   * - 6
     - Corrected data (256 bits), tag, class and poison
     - No logic. The beat travels north to the return buffer.
   * - 7
     - Return buffer write registers
     - The macros sample the beat at the end of the cycle (edge ``E+8``), and the tag enters the completion
       queue.

The raw bits travel north with the beat in pipeline registers that are placed along the path. After cycle 2
only the 256 DQ bits are needed, because the check symbols are neither corrected nor returned. The inverse
depends only on ``j`` and ``m``, so it is looked up from them, in the way that section 2.3 of "Two-parallel
Reed-Solomon based FEC architecture for optical communications" replaces a division with a table of inverses.
It is looked up in cycle 4 and registered, outside the mark loop, so cycle 5 holds only one multiply before
the correction. A beat that finds the tag queue empty in cycle 0 is dropped and counted in ``DROPPED``.

The corrected beat must be written into the return buffer within 10 cycles, by edge ``E+10``. The pipeline writes
it at edge ``E+8``, and cycles 8 and 9 are kept for wire stages that placement may show to be necessary. Each
added stage moves the write and the fabric return one edge later, up to the limits that the interface guide
gives. The pipe never stalls, because the DFI read port has no backpressure. Each stage's data registers sit
behind a clock gate enabled by the stage's valid bit, and the valid bits are on the free-running clock.

The return side pops the completion queue from cycle 8 on, reads the entry from the two-port macros, and
presents the beat on the fabric output registers through a return register and a skid of four entries, so
that one beat per cycle flows while ``fab_rd_ready_pcN`` is high and nothing is lost when it falls. With an empty queue and the fabric
ready, ``fab_rd_valid_pcN`` rises at edge ``E+11``.

Mark timing
~~~~~~~~~~~

The mark is read twice for each beat. The decode uses the mark as it stands in the beat's cycle 2, which is
captured into the cycle 3 registers with ``T0`` to ``T2`` and travels with the beat. The test whether a mark is
already set, and the mark write itself, use the current mark register in the beat's cycle 5.

The accept decision and the mark update take one cycle for each beat, so each beat's update is in the mark
register before the next beat's cycle 5. Only the mark register feeds back on itself, which makes this a
one-cycle loop. When beat ``n`` sets the mark, beats ``n+1`` to ``n+3`` of a back-to-back run are already
past cycle 2 and keep the mark they sampled, and beat ``n+4`` is the first to be decoded with the new mark. A
beat decoded with the earlier mark is still decoded correctly for that mark.
A register write to ``MARK`` in the same cycle as a hardware mark update wins.

Lane evaluators
~~~~~~~~~~~~~~~

``LANE_EVALUATORS`` is fixed at 32, so every byte-lane candidate is evaluated in the one pass of cycle 2. An
option of fewer evaluators, with a second pass for the beats that need one, is not offered. A second pass could
take a beat past the 10-cycle bound once the wire stages are in, and that beat would then be poisoned and
retried. A lane error that is stored in the DRAM comes back the same on the reissue, which is never retried
again, so a correctable error would end as "uncorrectable, final". The Penticton-ECC statement of work plans
32 evaluators, and with them the netlist holds 87,058 cells, under the specification's ceiling of 100,000.

Write pipeline
--------------

A write beat accepted from the fabric at edge ``E`` leaves on the DFI write port in the cycle that starts at
edge ``E+5``. The path takes one beat per cycle and never stalls.

.. list-table::
   :header-rows: 1
   :widths: 8 38 54

   * - Cycle
     - Registers holding the beat
     - Logic in the cycle
   * - 0
     - Fabric write input register at the north edge
     - The data travels south.
   * - 1, 2
     - Pipeline registers placed along the path
     - The data travels south.
   * - 3
     - Encoder input register
     - Partial check bits of four groups of eight DQ pins.
   * - 4
     - Partial check bits and the data
     - Sum of the partial check bits, beat assembled in DFI order.
   * - 5
     - Encoder output register, which is the DFI write output register at the south edge
     - ``dfi_wrdata_pcN`` and ``dfi_wrdata_en_pcN`` are driven.

``fab_wr_ready_pcN`` is a register that is 0 while the core is in reset and 1 otherwise. The scheduler accepts
write data from the fabric only when the PHY will take it five cycles later.

Decode rules
------------

The reconciler gives each beat one class, in this order of precedence:

#. With correction disabled for the pseudo-channel in ``CTRL``, the beat is returned as received with class
   6 (unchecked).
#. A beat whose four syndromes are zero has class 0 (clean).
#. With no mark sampled, a beat for which exactly one pin or byte-lane candidate holds is corrected with class
   1 (pin) or class 2 (lane).
#. With a mark sampled, a beat for which exactly one erasure candidate holds is corrected with class 3.
#. Any other beat is uncorrectable. It is returned as received and poisoned, with class 4 when it may be
   retried and class 5 when it may not (see `Mark, poison and retry`_).

A corrected beat has its error values added to the symbols of the corrected pins, and only the 32 DQ symbols
are returned. The counters of the interface guide count each beat as it is written into the return buffer.
The error log takes its syndrome and tag from the same beat.

Mark, poison and retry
----------------------

Raw store slots
~~~~~~~~~~~~~~~

The raw store has 64 slots per pseudo-channel. Each slot has an occupied bit, a reserved bit and a 7-bit tag
in flip-flops with synchronous reset. The free slot is found by a priority encoder over
the 64-bit vector of slots that are neither occupied nor reserved, so a core reset leaves no slot in use. The
slot rules are:

#. Every first-issue beat reserves a free slot in cycle 0 and writes its raw beat and tag into it in cycle 1.
   A first-issue beat that finds no free slot writes nothing.
#. A reissued beat finds its slot in cycle 0 by its tag and reads the stored raw beat in cycle 1.
#. Each beat therefore uses the single port exactly once, in its cycle 1, and no access ever waits.
#. A first-issue beat keeps its slot only when it is returned with class 4. Otherwise the slot is released in
   its cycle 5.
#. A reissued beat always releases its slot after the read in cycle 1, whatever its decode. This holds when
   the reissue is uncorrectable again, so no slot outlives its tag's read, and no two occupied slots ever
   hold the same tag.
#. A reissued beat whose tag holds no slot, for example after a core reset, is decoded as usual without a raw
   compare.

The reissued beat reads and releases the slot in its cycle 1. A first-issue beat taken two cycles later or after
can reserve it, and writes it in its own cycle 1, after the read.

Poison and retry
~~~~~~~~~~~~~~~~

An uncorrectable beat is returned with class 4 ("uncorrectable, retry follows") when it is a first issue,
retry is enabled for its pseudo-channel and it holds a slot. Any other uncorrectable beat is returned with
class 5 ("uncorrectable, final"). Both are poisoned and carry the received data.

When the fabric accepts a class 4 beat, its tag enters the retry FIFO, and the tag is sent on the retry link.
The FIFO has 64 entries, one per slot, so it cannot overflow. The tag stays in use, and the scheduler reissues
the read with the same tag and address and with the retry flag on the tag link. A reissued beat is never
retried again. The read of a tag ends with the first beat of a class other than 4, and the tag is released on
``sch_done_valid_pcN`` in the cycle after the fabric accepts that beat.

Persistent pin and mark
~~~~~~~~~~~~~~~~~~~~~~~

In cycle 2 the stored raw beat is compared with the reissued raw beat pin by pin, giving a 36-bit equal vector.
When the reissued beat is corrected at pin ``p`` with class 1, or with class 3 at a pin ``p`` other than the
marked one, and pin ``p`` holds the same symbol in both raw beats, then pin ``p`` failed the same way twice and
is persistent. The event is counted and logged. If the current mark register holds no mark in the beat's cycle
5 and automatic marking is enabled, pin ``p`` becomes the mark. Otherwise the event is only counted and logged.

Each pseudo-channel has one mark register (valid, pin, set by hardware). It is written by the persistent-pin
test and by register writes to ``MARK``, and a register write wins in the same cycle. Register writes reach
the mark register one or two cycles after the access, through the register stages at the top level.

Scheduler rules
~~~~~~~~~~~~~~~

The block sees no addresses and cannot check the scheduler, so your scheduler must keep the rules that the
interface guide lists. Tags and data stay correct only with these two of them:

- A read command is sent to the PHY only in the cycle in which its tag is accepted, and the PHY's read latency
  from that cycle is at least 2 cycles and at most 255 cycles, so that the drain time of 255 cycles after a core
  reset covers it. A tag that waited while ``sch_rd_ready_pcN`` was low could otherwise be taken by the beat of
  a later read, and every following read would be returned under the wrong tag.
- No write to an address is issued until ``sch_done_valid_pcN`` has been given for every earlier read of that
  address. Without this rule the reissue of a read could return the data of a younger write as clean, and the
  raw compare could mark a healthy pin.

The protocol between the tag link, the retry link, the return buffer and the raw store is model-checked in
Murphi. ``model/murphi/retry_protocol.m`` models the messages, and
``model/murphi/retry_pipeline.m`` models the read pipe cycle by cycle with its tables. Both check that every
read ends with exactly one beat that is not class 4, that no beat is returned under another read's tag, that
a reissue returns the data of its first issue, that no two occupied slots hold the same tag, and that nothing
deadlocks.

Memories
--------

Each pseudo-channel has eight macros. The 16 macros cover 6,272 um2. They have only typical Liberty views, so
they are timed with a 10% derate, and every figure that rests on them is an estimate.

.. list-table::
   :header-rows: 1
   :widths: 20 8 14 20 38

   * - Macro
     - Per pc
     - Size (um)
     - Use
     - Bit allocation
   * - ``fakeregfile_128x64`` (two ports)
     - 5
     - 8.36 x 33.60
     - Return buffer, 128 entries indexed by tag, 320 bits each
     - Macros 0 to 3 hold data bits 0 to 255 in fabric order, 64 bits each. Macro 4 holds the tag in bits
       6:0, poison in bit 7, the class in bits 10:8, and 53 spare bits (63:11) written as 0.
   * - ``fakeram7_64x256`` (single port)
     - 1
     - 33.25 x 46.80
     - Raw store data, 64 slots
     - The 256 DQ bits of the raw beat in fabric order.
   * - ``fakeram7_64x28`` (single port)
     - 2
     - 14.63 x 6.00
     - Raw store check bits and tag, 64 slots
     - 56 bits over the two macros. Check bit ``4*t + q`` is pin ``32+q`` at transfer ``t``, the DFI order.
       The first macro holds check bits 27:0. The second holds check bits 31:28 in bits 3:0, the tag in bits 10:4, and 17 spare
       bits (27:11).

The return buffer is written in cycle 7 and read by the return side through the second port. An entry is read
only after it was written and entered the completion queue, and a tag's entry is written again only by its
reissued beat, after the fabric took the class 4 beat from it. The raw store port is used once per beat, in
cycle 1.

The tag queue (64 entries of tag and retry flag), the completion queue (128 tags), the retry FIFO (64 tags)
and the slot state are flip-flops with synchronous reset.

Clocks
------

The block has two clocks, which are asynchronous to each other.

.. list-table::
   :header-rows: 1

   * - Clock
     - Port and entry
     - Period in func
     - Period in shift
   * - ``clk``
     - Core clock from the PHY, enters at the southwest corner
     - 0.909 ns (1.1 GHz)
     - 10 ns
   * - ``reg_clk``
     - Register port clock, east edge
     - 10 ns
     - 10 ns

The only crossings are the register port's request and done flags, through ``ecc_sync``, and the command
and read data words, which are held stable while their flag is set and sampled without synchronizers. The
reset synchronizers are the other asynchronous inputs.

Resets
------

Each clock domain has its own reset, ``rst_n`` for ``clk`` and ``reg_rst_n`` for ``reg_clk``, both active
low. Each passes through ``ecc_reset_sync``, which has two flip-flops with asynchronous clear followed by a
third, plain flip-flop. The domain's logic is reset only from the third flip-flop, so both edges of the internal reset are
synchronous to the clock and are timed as ordinary paths to every flip-flop that they reach. Without the third
flip-flop, an asynchronous assertion could reach some of the flip-flops with synchronous reset before a clock
edge and others after it. A poisoned beat could then leave with ``fab_rd_valid_pcN`` still high and its
poison already cleared. The third flip-flop samples the asynchronously cleared second stage, so it may see
the assertion one edge late, which is why the interface guide allows the second or third edge.

Every other flip-flop uses a synchronous reset, because the ASAP7 scan flip-flops have no asynchronous reset.
Data registers behind clock gates have no reset. A clock must run for at least four cycles while its reset is
asserted. No port accepts a transfer while the logic behind it is in reset.

A core reset alone clears the tag queue, the slots, the completion queue, every beat in both pipes, the marks,
the counters, the error logs and ``CTRL``. Every outstanding tag is forgotten without ``sch_done``. The tag
link stays closed for the 255-cycle drain after the reset ends, and a late DFI beat of an old read that
arrives in that time finds the tag queue empty and is dropped and counted. Such a beat arrives at most 255 edges
after the edge that accepted its tag, and the first cycle after the reset starts at least five edges after the
last edge that can accept a tag, so every such beat comes before the tag link opens. The write path accepts a
beat from the first cycle after the reset. A register access waits until the core reset ends.

The core reset leaves the register port's done flag, its taken flag and the captured command alone, so the
``reg_clk`` side always sees a whole done. An access that the reset cut short before it was done is taken again
after the reset. A write that the core had already carried out is applied once more from the captured command,
because the reset cleared it, even when ``reg_clk`` has acknowledged it in the meantime. A read that had already
loaded its word keeps it, and only a newly taken read loads the word, so ``reg_rdata`` never samples a word that
is changing. The port reset, synchronized into the ``clk`` domain, cancels a pending repeat only while the taken
access is still requested, which is when it abandons that access. The ``reg_clk`` side's internal reset rises on
one ``reg_clk`` edge and lowers the request flag on the next, so the synchronized reset reaches the ``clk`` side
about one ``reg_clk`` period before the request falls. A write whose ``reg_ack`` rose before ``reg_rst_n`` fell
has already lowered its request, so its repeat is kept through the port reset. A write that the core reset met
and the port reset abandoned before its ``reg_ack`` rose is not carried out after the core reset. No reset
clears a pending repeat while the core is in reset, so at power-up the first end of the core reset can carry out
one write of undefined address and data, and the power-up sequence resets the core a second time.

A register port reset alone lowers ``reg_ack`` and abandons the access in progress, which may or may not have
taken effect. The registers keep their values and the core continues its traffic. The ``reg_clk`` side's
synchronizer of the done flag resets to busy, so that a done flag left from the abandoned access is not taken
as the completion of a new one.

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - Clocks
   * - ``func``
     - 0
     - 0
     - ``clk`` at 0.909 ns, ``reg_clk`` at 10 ns
   * - ``shift``
     - 1
     - 1
     - Both at 10 ns

The design has full scan. Every flip-flop except the three of each reset synchronizer is a scan flip-flop, on
one of 16 chains (``scan_in[15:0]`` to ``scan_out[15:0]``). Chain 15 holds the ``reg_clk`` flip-flops and
chains 0 to 14 the ``clk`` flip-flops, so no chain mixes clocks, and no chain ends on the first stage of an
``ecc_sync``. The chains are stitched after placement, and ``scan_out`` is tied to 0 in the RTL. In
``test_mode`` the reset synchronizers are bypassed, so each internal reset follows its reset input.

Each pipeline stage has a clock gate, an ``ICGx1_ASAP7_75t_R`` cell inside ``ecc_clock_gate``, enabled by the
stage's valid bit. Its test enable is ``scan_en``, so every gated clock runs during shift.

Size
----

The frozen netlist holds 87,058 standard cells and the 16 macros. Of the standard cells, 18,445 are flops and
83 are clock gates, and their area as synthesized is 12,272.7 um2. The specification's ceiling is 100,000
cells, and sign-off allows 1.5 times the ceiling, 150,000, in the synthesized netlist, where it counts 81,449
cells with buffers and ties left out. The planned size is the measured one given here.

Size by unit
~~~~~~~~~~~~

The table is printed by ``flow/probes/unit_size.sh`` from the frozen netlist, which is that of synthesis run
``synth_6`` (``build/synth/1_synth.v``, sha256
``b0c22643a29a3f3ecb320cf26fc1b0d787cf6a3225c3a79e103c2a2cd8ae2260``). The frozen netlist is flat, and the
cells that ABC maps carry no unit in their names. The script therefore synthesizes the same RTL again in a
scratch folder that you name, with the project's synthesis settings and two threads, but with every unit kept
as a module. It then counts both netlists with ``flow/probes/unit_size.tcl``, and the rows below come from the
one with the units kept. The script stops when the RTL that it reads differs from the frozen synthesis's
reading of it. You run it from the repository as ``bash flow/probes/unit_size.sh FOLDER`` with a folder
outside the repository, and it takes about 3 minutes. With ``REGISTERS=1`` it also lists the frozen netlist's
registers by name and size, from which the flops of each unit in Against the estimate are counted. The
netlist with the units kept is left in the scratch folder, and two runs gave the same one (sha256
``044559bedef535ebd24a4e1b1434043e3676aeb10b3d6c84889bae76584de9a9``).

A flop is a Liberty cell with an ``ff`` group, which in this netlist is DFFHQNx1, and DFFASRHQNx1 in the reset
synchronizers. Clock gates (ICGx1) are counted apart from the flops, and both are among the cells. Macros are
left out of the cells and of the area. Area is the Liberty area of the cells, from the Liberty files that
synthesis read, before the flops are swapped for scan flops.

.. list-table::
   :header-rows: 1
   :widths: 17 23 10 8 9 8 7 9

   * - Unit
     - Module and instances
     - Cells per pc
     - Flops per pc
     - Cells
     - Flops
     - Clock gates
     - Area (um2)
   * - Syndrome unit
     - ``ecc_syndrome`` (``u_pcN.u_syndrome``)
     - 2,071
     - 227
     - 4,142
     - 454
     - 4
     - 726.4
   * - Candidate array
     - ``ecc_candidates`` (``u_pcN.u_candidates``)
     - 7,091
     - 213
     - 14,182
     - 426
     - 4
     - 1,749.2
   * - Reconciler
     - ``ecc_reconciler`` (``u_pcN.u_reconciler``)
     - 4,115 and 4,164
     - 668
     - 8,279
     - 1,336
     - 4
     - 1,111.9
   * - Return buffer control and skid
     - ``ecc_return_buffer`` (``u_pcN.u_return_buffer``) without its five macros
     - 10,417
     - 2,812
     - 20,834
     - 5,624
     - 18
     - 2,974.0
   * - Retry queue
     - ``ecc_retry_queue`` (``u_pcN.u_retry_queue``) without its three macros
     - 6,638 and 6,626
     - 1,135
     - 13,264
     - 2,270
     - 8
     - 1,750.0
   * - Tag queue
     - ``ecc_tag_queue`` (``u_pcN.u_tag_queue``)
     - 3,058
     - 566
     - 6,116
     - 1,132
     - 2
     - 794.4
   * - Write encoder
     - ``ecc_encoder`` (``u_pcN.u_encoder``)
     - 3,318
     - 674
     - 6,636
     - 1,348
     - 4
     - 1,123.7
   * - DFI and fabric port registers and pipeline
     - ``ecc_pseudo_channel`` (``u_pc0``, ``u_pc1``) outside its units
     - 5,163
     - 2,564
     - 10,326
     - 5,128
     - 20
     - 1,729.9
   * - Register core
     - ``ecc_registers`` (``u_registers``)
     -
     -
     - 2,594
     - 430
     - 13
     - 336.2
   * - Register port
     - ``ecc_register_port`` (``u_register_port``)
     -
     -
     - 334
     - 159
     - 4
     - 55.7
   * - Top level
     - ``penticton_ecc`` outside its instances
     -
     -
     - 381
     - 172
     - 2
     - 62.1
   * - Sum of the units
     -
     -
     -
     - 87,088
     - 18,479
     - 83
     - 12,413.4
   * - Removed or merged by flattening
     -
     -
     -
     - -30
     - -34
     - 0
     - -140.8
   * - Frozen netlist
     -
     -
     -
     - 87,058
     - 18,445
     - 83
     - 12,272.7

The two pseudo-channels differ only in the reconciler and the retry queue, by at most 49 cells, because ABC
maps each copy on its own. The scheduler link registers are counted in the tag queue and the retry queue, and
the fabric read output registers in the return buffer. Each area is rounded to 0.1 um2, so the rows add up to
0.1 um2 more than the sum.

Flat and kept units
~~~~~~~~~~~~~~~~~~~

The frozen netlist holds 30 cells, 34 flops and 140.8 um2 less than the sum of the units. Flattening lets
synthesis merge and remove registers across the boundaries of the units. The script places each flop of the
frozen netlist in its unit by its name, and a flop that lost its name by a hierarchical net on its pins or by
a named flop on the same D net. The table below gives each unit whose flops differ. The 34 flops take 9.9 um2,
and the other 130.9 um2 come from the mapping. ABC maps the flat netlist in one run and each kept unit in a
run of its own, and it chooses a different mix of gates. The cells other than flops and clock gates therefore
number about the same (68,530 against 68,526) but are 1.9% smaller in the frozen netlist. A unit's cells and
area hold to about 2%, and its flops are exact.

.. list-table::
   :header-rows: 1
   :widths: 22 12 12 54

   * - Unit
     - Units kept
     - Frozen netlist
     - Cause
   * - Syndrome unit, pc0
     - 227
     - 226
     - ``partial_valid`` loads the same as the pseudo-channel's ``valid_1`` and is merged into it. In pc1 the
       merge goes the other way.
   * - Candidate array
     - 213 per pc
     - 228 in pc0, 229 in pc1
     - The reconciler looks up ``alpha^j`` and ``alpha^m`` for the erasure inverse in a table. In the frozen
       netlist the two 8-bit lookups move ahead of the array's output registers, and 16 flops per
       pseudo-channel hold the looked-up values, while the index registers stay for their other loads. In
       pc0 ``match_valid`` is merged into ``valid_3``.
   * - DFI and fabric port registers and pipeline, pc1
     - 2,564
     - 2,555
     - ``valid_1`` and ``valid_3`` are merged into their copies in the syndrome unit and the candidate array.
       The register-side copies of the mark pin and mark valid (7 flops) equal those of pc0 and are merged
       into them.
   * - Register port
     - 159
     - 111
     - The register core reads only bits 5:0, 8 and 9 of the write data, so the other 24 bits of
       ``held_write_data`` and ``access_write_data`` (48 flops) are removed.
   * - Top level
     - 172
     - 165
     - The register core gives both channels the same mark pin and mark valid, so the retime stage of
       channel 0 for them (7 flops) is merged into that of channel 1.
   * - All
     - 18,479
     - 18,445
     -

After these merges, one retime stage and pc0's register-side copy carry the mark writes of both
pseudo-channels across the die. Timing closes with them at sign-off, so they stay. A keep on the registers, as
on ``fab_wr_ready``, would bring the copies back.

The frozen netlist's 18,445 flops are 18,441 DFFHQNx1 and 4 DFFASRHQNx1, and the size check of sign-off counts
the same 18,445 registers (``signoff_a_15``). The figure of 18,444 flops was counted on the second synthesis
(``synth_2``, commit ad38849), in which synthesis had merged the two pseudo-channels' ``fab_wr_ready``
registers. The keep that has held one in each since commit 4a33c58 adds one flop. That netlist is not kept,
so its count was not repeated.

Against the estimate
~~~~~~~~~~~~~~~~~~~~

Before the first synthesis this specification estimated the block at 50,000 cells, of which 13,000 scan flops
at 0.36 um2 and 37,000 other cells at 0.125 um2, 9,300 um2 in all. The estimate gave no figure by unit.

.. list-table::
   :header-rows: 1
   :widths: 30 25 45

   * - Item
     - Estimate
     - Frozen netlist
   * - Standard cells
     - 50,000
     - 87,058
   * - Flops
     - 13,000
     - 18,445
   * - Other cells
     - 37,000
     - 68,613, which are 49,655 logic gates, 13,266 inverters, 5,607 buffers, 83 clock gates and 2 ties
   * - Flop area with scan flops
     - 4,680 um2
     - 6,723.1 um2, SDFHx1 at 0.3645 um2 and the six synchronizer flops unswapped
   * - Other cell area
     - 4,625 um2
     - 6,893.8 um2, 0.100 um2 on average
   * - Standard-cell area
     - 9,300 um2
     - 12,272.7 um2 as synthesized, 13,616.9 um2 with scan flops

The frozen netlist holds 74% more cells, 42% more flops and, with scan flops, 46% more area than the
estimate. Most of the difference comes from three sources:

- Inverters. Every flop is a DFFHQN, whose one output is inverted, because DFFHQx4, the kit's only flop with
  a true output, has no scan twin and is barred. Of the 13,266 inverters (580.6 um2), 11,865 sit directly on
  a flop output.
- Copies of the beat. Each pseudo-channel holds the beat in 20 registers of 256 to 288 bits, 14 on the read
  side from the DFI input register to the fabric output registers and 6 on the write side. Together they are
  10,650 flops, 58% of all.
- The return side. The estimate counted one skid entry at the fabric output registers. The return buffer
  has four, and a return register after the macro read, which add 1,068 flops per pseudo-channel.

The other cells are smaller than estimated, 0.100 um2 on average against 0.125 um2, so the area grew less than
the cell count.

The estimate gave no figure by unit, so the table sets each unit against the registers that the sections of
this specification give it. "As specified" means that the unit holds those registers and no more. The flops
are those of one pseudo-channel in the frozen netlist, and the other cells (cells less flops and clock gates)
are those of pc0 with the units kept.

.. list-table::
   :header-rows: 1
   :widths: 16 38 12 34

   * - Unit
     - Flops of one pseudo-channel
     - Other cells, of which inverters and buffers
     - Against the specification
   * - Syndrome unit
     - 192 partial syndromes (six groups of 32), 32 syndrome bits, the zero flag and the valid bits
     - 1,842, 47
     - As specified. Its cells are nearly all XOR2 and XNOR2 (1,783) in the 32 parity trees over 288 bits.
   * - Candidate array
     - 132 in the match stage (36 pin and 32 lane matches, ``T0`` to ``T2``, the mark, the syndromes and the
       zero flag), 79 in the output stage, 16 for the locator lookups and the valid bits
     - 6,876, 1,177
     - As specified. Its cells are the parity functions of 36 pin, 32 byte-lane and 36 erasure candidates,
       the three count and index trees, and the lane bits, which are formed a second time from the held
       ``S1``. This count does not separate the 32 lane evaluators from the rest.
   * - Reconciler
     - 512 in the data stages of cycles 5 and 6, 64 in two copies of the syndromes for the error log, 8 in the
       mark register and 84 in the decision and error values
     - 3,445, 709
     - As specified. Its cells are the correction of 256 bits, the error-value multiply and the two tables.
   * - Return buffer control and skid
     - 267 write registers, 267 in the return register, 1,068 in four skid entries, 267 fabric output
       registers, 896 in the completion queue (128 tags of 7 bits) and 47 in its control
     - 7,596, 2,300
     - Grew by three skid entries and the return register. ``fab_rd_ready_pcN`` is registered at the port,
       and the five credits run through the macro read, the return register, the output registers and the
       registered take, so four beats are in flight when the fabric stops. Its logic is the completion
       queue's 128-way read and the 267-bit skid and output selection.
   * - Retry queue
     - 448 slot tags and 128 held and reserved bits of the 64 slots, 448 in the retry FIFO (64 tags), 36
       equal bits, 14 in the retry skid and 61 in its control
     - 5,499, 960
     - As specified, with the slot state in flops. Its logic is the 64-way tag compare, the free-slot
       search, the FIFO's 64-way read and the compare of 288 bits.
   * - Tag queue
     - 512 in 64 entries of tag and retry flag, 54 in the input, head, counts and drain time
     - 2,491, 530
     - As specified. Its logic is the 64-way read and the entry write.
   * - Write encoder
     - 128 partial check bits, 256 data bits, the 288-bit output register and the valid bits
     - 2,642, 612
     - As specified. Of its cells, 2,028 are the XOR2 and XNOR2 of the parity trees of the 32 check bits.
   * - DFI and fabric port registers and pipeline
     - 289 in the DFI input register, 1,088 beat bits of cycles 1 to 4, 1,028 in the fabric write input
       register and its three carry stages, 92 tag, slot, retry and equal bits of cycles 1 to 4, and 67 in the
       log, the counter pulses, the register-side inputs and ``fab_wr_ready``
     - 2,589, 2,569
     - As specified. Its other cells are nearly all inverters at the flop outputs, because its registers
       pass the beat on with no logic between them.
   * - Register core
     - 320 in the ten 32-bit counters, 100 in the two error logs, 4 log flags and 6 ``CTRL`` bits, for both
       pseudo-channels
     - 2,151, 423
     - As specified. Its logic is the ten counters and the read selection.
   * - Register port
     - 111 (159 in the RTL) in the request, done and data registers on both sides of the crossing, for both
       pseudo-channels
     - 171, 157
     - As specified, less the unused write data bits.
   * - Top level
     - 159 in the retime stages between the register core and the pseudo-channels and 6 in the reset
       synchronizers, for both pseudo-channels
     - 207, 187
     - As specified.

Cells beyond the function
~~~~~~~~~~~~~~~~~~~~~~~~~

The RTL is frozen, so none of the cells below is changed, and a change needs the reason given here.

.. list-table::
   :header-rows: 1
   :widths: 24 30 18 28

   * - Cells
     - Where
     - Count
     - What a change needs
   * - Unused write data bits
     - ``ecc_register_port``, bits 7:6 and 31:10 of ``held_write_data`` and ``access_write_data``
     - 48 flops in the RTL, none in the netlist
     - Nothing in the netlist, because synthesis removes them. Both registers could be narrowed to the 8
       bits that the register core reads.
   * - Equal registers in one unit
     - ``s0_5`` (``syndrome_5[7:0]``) in ``ecc_reconciler``, ``write_tag`` (the tag field of ``write_word``)
       in ``ecc_return_buffer``, ``sch_done_tag`` (``push_tag``) in ``ecc_retry_queue``
     - 22 flops per pc in the RTL, none in the netlist
     - Nothing in the netlist, because synthesis merges them.
   * - Equal registers in two units
     - ``valid_1`` and ``u_syndrome.partial_valid``, ``valid_3`` and ``u_candidates.match_valid``, the mark
       pin and valid copies of both channels
     - 18 flops in the RTL, none in the netlist
     - Nothing in the netlist (see Flat and kept units).
   * - Locator lookups ahead of the registers
     - Output stage of ``ecc_candidates``
     - 32 flops in the netlist only
     - Synthesis registers the looked-up ``alpha^j`` and ``alpha^m`` beside their indexes. The RTL does not
       ask for it.
   * - Second retry skid pointer
     - ``ecc_retry_queue``, a copy of ``retry_skid_read_pointer`` made by synthesis for the skid's read
     - 2 flops
     - Nothing, because the RTL holds no such copy.
   * - Inverters at flop outputs
     - Every unit
     - 11,865 of the 13,266 inverters
     - A flop with a true output and a scan twin. The kit's only flop with a true output, DFFHQx4, has no
       scan twin, so synthesis bars it.
   * - Lane bits formed twice
     - ``ecc_candidates``, 32 lanes of 8 parity functions of ``S1``
     - Not separated in this count
     - A timing reason. Selecting the lane bits by the match vector in cycle 2 would be that stage's longest
       path.
   * - Queues that could be SRAM
     - Completion queue (128 x 7), tag queue (64 x 8) and retry FIFO (64 x 7)
     - 1,856 flops per pc, 3,712 in all, 1,353.0 um2 as scan flops, and their read selection
     - Each is written and read in one cycle, so each needs a two-port macro. The kit's fakeregfile_128x64
       (280.9 um2) and two fakeregfile_64x64 (234.1 um2 each) per pseudo-channel take 1,498.1 um2 in all,
       against 1,353.0 um2 of scan flops and a read selection that this count does not separate. They would
       also add six macros to the 16 that the Penticton-ECC statement of work names. The slot tags are
       searched all at once and must stay in flops.

The beat registers of the read and write pipelines have no logic between some stages. They hold the beat
while the decode runs and fill the latencies that the interface guide fixes, so they are not on this list.

Floorplan and clocking
----------------------

Outline
~~~~~~~

The outline is a rectangle of about 2:1 with its long edges north and south, at 44% starting utilization.
Utilization is the standard-cell area over the core area less the macro outlines. The floorplan stage derives
revision A's outline from the synthesized netlist after the scan swap, before any pin on the kept edges is
placed. Revision B reuses revision A's netlist unchanged, keeps its height and takes 95% of its width. The
kit's LEF sizes of the standard cells equal their Liberty areas, so the floorplan stage, which sums LEF sizes,
gets the same 13,616.9 um2. ``flow/probes/unit_size.tcl`` repeats the arithmetic
below, and the floorplan stage of the signed-off build (``place_a_11``, ``place_b_10``) prints the same areas
and dies.

.. list-table::
   :header-rows: 1
   :widths: 24 40 36

   * - Item
     - Revision A
     - Revision B
   * - Standard cells as synthesized
     - 12,272.7 um2
     - Same netlist
   * - Scan swap
     - 18,439 DFFHQNx1 of 0.2916 um2 become SDFHx1 of 0.3645 um2, +1,344.2 um2
     - Same
   * - Standard cells placed
     - 13,616.9 um2
     - Same
   * - Macros
     - 10 x 8.36 x 33.60 + 2 x 33.25 x 46.80 + 4 x 14.63 x 6.00 = 6,272.3 um2
     - Same
   * - Core area at 44%
     - 13,616.9 / 0.44 + 6,272.3 = 37,219.7 um2
     - From revision A's outline
   * - Core height in 2.16 um steps, at 2:1
     - sqrt(37,219.7 / 2) = 136.4 um, rounded up to 64 x 2.16 = 138.240 um
     - 138.240 um, revision A's
   * - Width in 0.432 um steps
     - Core 37,219.7 / 138.240 = 269.2 um, rounded up to 624 x 0.432 = 269.568 um, and the die 2.16 um wider
       on each side, 273.888 um
     - Die 0.95 x 273.888 = 260.194 um, rounded down to 602 x 0.432 = 260.064 um, core 255.744 um
   * - Die
     - 273.888 x 142.560 um (273.9 x 142.6 um)
     - 260.064 x 142.560 um (260.1 x 142.6 um)
   * - Starting utilization
     - 13,616.9 / (269.568 x 138.240 - 6,272.3) = 43.9%
     - 13,616.9 / (255.744 x 138.240 - 6,272.3) = 46.8%

Revision B starts at 46.8%, below the about 48% that the Penticton-ECC statement of work names, because its
strip takes 6.2% of the area free of macros rather than about 8%. The core of revision A is 269.6 x 138.2 um against the
234 x 117 um that the estimate gave.

Placement
~~~~~~~~~

Pc0 is in the western half and pc1 in the eastern half, mirrored. Each half is laid out south to north in
pipeline order, so the beat flows from the DFI pins to the fabric pins.

::

     north: fab_* pins of pc0                        fab_* pins of pc1             strip
    +--------------------------------------------------------------------------+------+
    |  fabric port registers              |          fabric port registers     |      |
    |  RB RB RB RB RB                     |                    RB RB RB RB RB  | reg  |
    |  reconciler, return control         |        return control, reconciler  | port |
    |  64x28  candidate array             |            candidate array  64x28  | logic|
    |  RAW    syndrome, compare, encoder  |  encoder, compare, syndrome   RAW  |      |
    |  64x256 DFI port registers          |          DFI port registers 64x256 |      |
    +--------------------------------------------------------------------------+------+
     south: clk at the southwest corner, dfi_* pins of pc0 and pc1

The write data crosses the half from north to south in three carry stages, and the encoder sits beside the DFI
output registers. Each raw store (the 64x256 macro and its two 64x28 macros) stands at its half's outer edge just north of the
DFI register band, because it is written and read in cycle 1. Its pins face the logic, so pc0's raw store uses
MY and pc1's uses R0. Only the 36-bit equal vector travels north from it. The five return buffer macros of each
half form a row below the fabric port registers, with a routing channel on each macro's pin side. Macros use
R0 or MY only, so that their M4 pins stay on track. The floorplan, macro and pin scripts find the macros by
their master and their ``u_pc0`` or ``u_pc1`` hierarchy, and compute every position from the outline.

Macros are placed flush with the core edge where they meet it, because the tap insertion leaves row pieces
narrower than 14 um without taps. In revision A the eastern 5% strip (11.7 um) holds no macro, so pc1's outer
macros cannot be flush with the east edge. They stand more than 14 um plus the row halo from the east core
edge instead, so that every row piece east of them is wide enough to get taps. In revision B the east edge
moves in by the strip, and these macros are placed flush with it. The floorplan check
(``tests/floorplan_check.tcl``) holds both revisions to taps in every row piece.

In revision A the strip holds only the register port logic, and no macro and no north or south pin. Revision B
therefore moves only what the narrower core forces, which is pc1's outer macros, the register port logic and
the east pins.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Count
   * - South
     - ``clk`` at the southwest corner, ``dfi_*`` of pc0 and pc1, each pseudo-channel in its own half
     - 1,157
   * - North
     - ``fab_*`` of pc0 and pc1, each pseudo-channel in its own half
     - 1,054
   * - West
     - ``sch_*``, ``rst_n``, ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``
     - 89
   * - East
     - ``reg_*``, ``reg_clk``, ``reg_rst_n``
     - 79

North and south pins lie in the western 93% of revision A's width (217.6 um), clear of the strip. Revision B
keeps every north, south and west pin and the clock entry at revision A's coordinates, and respaces only the
east pins. The south edge is the densest, with one pin every 0.19 um, about four M5 tracks of 0.048 um per
pin.

Clock tree
~~~~~~~~~~

The clock enters at the southwest corner from the PHY. The insertion delay cap of 350 ps binds at the
northeast return buffers, about 320 um of wire away. A scripted trunk of low-Vt buffers on M7 and M6, with a
double-width rule, carries ``clk`` from the corner to a tap at the centroid of the sinks, and the tree builder
balances the tree from there. The SRAM clock pins are detached before the tree is built and joined to the
register tree after it. The targets at the slow corner are 80 ps skew, 350 ps insertion delay, and every port
register within 45 ps of the mean arrival, because the port budgets count from that mean arrival. Revision B
rebuilds the tree.

Power grid
~~~~~~~~~~

The grid has M1 and M2 rails, M5 and M6 straps, and M7 straps as the top layer with the block's supply pins.
No net, signal or supply, goes above M7. The chip's grid is taken to feed the M7 straps at their crossings
with M8 straps laid VDD and VSS alternately every 10.8 um, so one strap of each net every 21.6 um. Those
crossings are the sources of the static IR analysis, and the Penticton-ECC integration notes state the same
assumption. The block is flat, so the whole limit of 3% of the supply on each of VDD and VSS is its own, which
is 21 mV at the typical corner (0.70 V). The analysis takes 3 mW for each 128x64 macro, 4 mW for each 64x256
macro and 1 mW for each 64x28 macro.

Budgets
-------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Item
     - Budget
   * - Stage at SS (0.63 V, 100 C)
     - 909 ps, less 25 ps uncertainty, about 85 ps scan flip-flop clock-to-Q, 35 ps setup and the 5% derate,
       leaves about 720 ps of logic and wire. An XOR2 takes about 25 to 35 ps, so a stage holds about 10 to
       12 XOR levels and its wire.
   * - DFI input to first register
     - 909 - 320 - 25 = 564 ps, so the DFI input register stands at the pin.
   * - Other ports
     - Fabric 909 - 450 - 25 = 434 ps, scheduler 909 - 410 - 25 = 474 ps. Every port has a register at the
       pin.
   * - Read latency
     - Return buffer write 8 cycles after the DFI input register is loaded, 10 allowed.
   * - Throughput
     - One beat per cycle per pipe, 256 bits x 1.1 GHz = 281.6 Gb/s, against the pseudo-channel's 205 Gb/s.
       The PHY delivers at most one beat every 1.375 cycles.
   * - SLVT cells
     - At most 25% of the cells.
   * - Cells
     - 87,058 standard cells and the 16 macros (see Size). The specification's ceiling is 100,000 cells, and
       sign-off allows 1.5 times it, 150,000, in the synthesized netlist without buffers and ties, where it
       holds 81,449.
   * - IR drop
     - 3% of the supply on each rail at the typical corner.

Verification
------------

The reference model (``model/ecc_model_pkg.sv``) and the self-checking testbench
(``tb/penticton_ecc_tb.sv``) are written from this specification and the interface guide, and the testbench by
someone other than the RTL's author. The testbench sees the block only at its ports. Every run checks each
returned beat, retry request and tag release against the model, the fixed write latency and the bound on the
read latency. You select a run with ``+test=NAME``.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - Content
   * - ``clean``
     - Mixed reads and writes on both pseudo-channels, back-to-back reads, registers after clean traffic.
   * - ``pins``
     - Every single-pin burst error on all 36 pins.
   * - ``lanes``
     - Every byte lane and transfer, with patterns of two or more bits.
   * - ``mark``
     - Marks set through ``MARK``, clean traffic under a mark, the marked pin alone and with one more pin,
       two pins off the mark and lane errors under a mark, marks set by persistent pins, and a register write
       against a hardware mark update.
   * - ``retry``
     - Uncorrectable first issues and their reissues, a persistent pin, a reissue that fails again, class 5
       with no free slot, back-to-back first issues interleaved with back-to-back reissues, two back-to-back
       reissues that each find a persistent pin, retry and automatic marking disabled.
   * - ``slots``
     - All 64 slots filled with the retry link held, the next uncorrectable beat final, reissues that fail
       again releasing every slot.
   * - ``backpressure``
     - ``fab_rd_ready_pcN`` and ``sch_retry_ready_pcN`` toggling at random, a full tag queue, and a fabric
       that stops until every tag is outstanding.
   * - ``registers``
     - Reset values, every field, unknown addresses, correction and retry disabled, counters and the error
       log, and counter reads and clears that meet a count.
   * - ``core_reset``
     - ``rst_n`` alone in mid-traffic with held slots and pending reissues, a register write that waits for
       it, the drain time, a short reset in full traffic, a reset in test mode, and resets while back-to-back
       beats arrive of three kinds: uncorrectable beats, reissues that find a persistent pin (automatic marking
       off), and beats with no read outstanding. After each reset the counters and the log hold only the beats
       that followed it.
   * - ``reg_reset``
     - ``reg_rst_n`` alone while traffic runs, accesses abandoned at several points, an access in the first
       cycle after it, and registers keeping their values.
   * - ``workload``
     - One read beat and one write beat per cycle on both pseudo-channels. It prints ``FIGURE read_gbps`` and
       ``FIGURE write_gbps`` (the lower pseudo-channel, 256 bits per beat over the time from the first to the
       last beat) and gives the activity for power.
   * - ``random``
     - Random traffic, errors, marks and register accesses from a seed.

The protocol models were written beside the first retry queue RTL rather than before it. They found that a
two-entry skid at the fabric output cannot keep one beat per cycle, which the RTL already avoided, and they
settled how a released raw store slot may be reserved again (interface guide, Requests that meet).

Scripts of the project check what the sign-off command does not. ``tests/floorplan_check.tcl`` holds the
placed design and the flow settings to utilization, keep-outs, pin sides, macro orientation, taps in every row
piece, chains and routing layers. ``tests/pin_compare.tcl`` compares revision B's pins with revision A's.
``tests/reset_xcheck.sh`` is a four-state simulation in which no control output is unknown after reset, and
``tests/scan_shift.sh`` shifts a pattern through every chain. Each run that decides something has a record in
``runs/``.
