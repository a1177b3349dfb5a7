Penticton-ECC interface
=======================

Penticton-ECC sits between the HBM3 PHY (DFI), the fabric and the channel's scheduler, and protects both
pseudo-channels of one HBM3 channel with an RS(36,32) code. This guide gives everything that is seen at the
ports and registers, with the exact timing that a testbench can check. The code itself, the pipeline and the
floorplan are in the Penticton-ECC specification.

Every port name ends in ``_pc0`` or ``_pc1`` where the port belongs to one pseudo-channel. The two
pseudo-channels are identical and independent. In the tables, ``N`` stands for 0 or 1.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``
     - in
     - Core clock, 1.1 GHz (0.909 ns) in functional mode, 100 MHz in scan shift. Every port except the
       register port is timed on its rising edge.
   * - ``rst_n``
     - in
     - Core reset, active low, asynchronous assertion. It resets everything in the ``clk`` domain.
   * - ``reg_clk``
     - in
     - Register port clock, 100 MHz, asynchronous to ``clk``. ``reg_clk`` may stop while no access is in
       progress (``reg_req`` and ``reg_ack`` at 0).
   * - ``reg_rst_n``
     - in
     - Register port reset, active low, asynchronous assertion. It resets only the ``reg_clk`` domain.

Each reset passes through a synchronizer of two flip-flops with asynchronous clear, followed by one plain
flip-flop, so both edges of the internal reset are synchronous to the domain's clock. Counted in rising edges
of the domain's clock after the reset input changes:

.. list-table::
   :header-rows: 1

   * - Event
     - Edge
   * - Outputs of the domain at their reset values (valids and readies 0)
     - From the second or third edge after the reset input falls
   * - Outputs leave their reset values, ``fab_wr_ready`` and ``reg_ack`` may rise
     - From the fourth or fifth edge after the reset input rises

Until the outputs are at their reset values, a transfer can still be accepted, and it is then lost in the reset.
A clock must run while its reset is asserted, for at least four cycles. At power-up, keep both resets asserted
while each clock runs at least four of its cycles and release them in either order. At least five ``clk`` cycles
after ``rst_n`` rises, assert it once more for at least four ``clk`` cycles, before you use the block. The
register port keeps a write that it has to repeat after a core reset through a port reset (see Resets of one
domain), so no reset defines that store at power-up, and the first end of the core reset can carry out one
register write of undefined address and data. The second core reset clears what that write changed. "The first
cycle after the reset ends" is the first cycle in which the domain's outputs may leave their reset values.

When ``test_mode`` is 1 the synchronizers are bypassed and each internal reset follows its reset input
directly.

Data mapping
------------

A beat is 36 pins over a burst of eight transfers. Pins 0 to 31 are DQ and pins 32 to 35 carry the check bits.
The symbol of pin ``p`` is the 8-bit value whose bit ``t`` is the value of pin ``p`` at transfer ``t``.

.. list-table::
   :header-rows: 1

   * - Bus
     - Width
     - Bit for pin ``p`` at transfer ``t``
   * - ``dfi_rddata_pcN``, ``dfi_wrdata_pcN``
     - 288
     - ``36*t + p``, with ``p`` from 0 to 35
   * - ``fab_rd_data_pcN``, ``fab_wr_data_pcN``
     - 256
     - ``32*t + p``, with ``p`` from 0 to 31

The code is defined in the Penticton-ECC specification (section Code). On the write path the block computes
the symbols of pins 32 to 35 from the 32 data symbols. On the read path it returns the 32 corrected data
symbols. The check symbols are not returned.

Write path
----------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``fab_wr_valid_pcN``
     - in
     - 1
     - Write beat valid
   * - ``fab_wr_ready_pcN``
     - out
     - 1
     - Write beat ready
   * - ``fab_wr_data_pcN``
     - in
     - 256
     - Write data, fabric order
   * - ``dfi_wrdata_en_pcN``
     - out
     - 1
     - Write data enable to the PHY
   * - ``dfi_wrdata_pcN``
     - out
     - 288
     - Encoded write beat, DFI order

A write beat is accepted at a rising edge of ``clk`` at which ``fab_wr_valid_pcN`` and ``fab_wr_ready_pcN``
are both 1. ``fab_wr_ready_pcN`` is 0 while the core is in reset and 1 at all other times, so the path takes one
beat every cycle. A beat accepted at edge ``E`` is driven on ``dfi_wrdata_pcN`` with ``dfi_wrdata_en_pcN`` = 1
during the cycle that starts at edge ``E+5``, exactly one cycle long. Beats leave in the order in which they
were accepted. ``dfi_wrdata_en_pcN`` is 0 in every other cycle. The value of ``dfi_wrdata_pcN`` is undefined
while ``dfi_wrdata_en_pcN`` is 0.

The scheduler must accept write data from the fabric only when the PHY will take it five cycles later, because
the DFI write port has no backpressure.

Read path
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``sch_rd_valid_pcN``
     - in
     - 1
     - Tag of an issued read is valid
   * - ``sch_rd_ready_pcN``
     - out
     - 1
     - The block takes the tag
   * - ``sch_rd_tag_pcN``
     - in
     - 7
     - Tag of the read
   * - ``sch_rd_retry_pcN``
     - in
     - 1
     - The read is the reissue of a read that was returned with class 4
   * - ``dfi_rddata_valid_pcN``
     - in
     - 1
     - Read beat valid from the PHY
   * - ``dfi_rddata_pcN``
     - in
     - 288
     - Read beat, DFI order
   * - ``fab_rd_valid_pcN``
     - out
     - 1
     - Returned beat valid
   * - ``fab_rd_ready_pcN``
     - in
     - 1
     - The fabric takes the returned beat
   * - ``fab_rd_data_pcN``
     - out
     - 256
     - Corrected data, fabric order
   * - ``fab_rd_tag_pcN``
     - out
     - 7
     - Tag of the returned beat
   * - ``fab_rd_poison_pcN``
     - out
     - 1
     - The data is known to be wrong (class 4 and 5)
   * - ``fab_rd_class_pcN``
     - out
     - 3
     - Error class, see the table below
   * - ``sch_retry_valid_pcN``
     - out
     - 1
     - Request to reissue the read of a tag
   * - ``sch_retry_ready_pcN``
     - in
     - 1
     - The scheduler takes the retry request
   * - ``sch_retry_tag_pcN``
     - out
     - 7
     - Tag to reissue
   * - ``sch_done_valid_pcN``
     - out
     - 1
     - The read of a tag has ended and the tag is free
   * - ``sch_done_tag_pcN``
     - out
     - 7
     - Tag that is released

Tag link
~~~~~~~~

The scheduler gives the block the tag of every read that it issues, in issue order. A tag is accepted at a
rising edge at which ``sch_rd_valid_pcN`` and ``sch_rd_ready_pcN`` are both 1, and ``sch_rd_tag_pcN`` and
``sch_rd_retry_pcN`` are taken with it. The tag queue holds 64 tags. ``sch_rd_ready_pcN`` is 0 while the queue
is full, while the core is in reset, and for a drain time of 255 cycles after the core reset ends. A beat taken
at edge ``E`` gives up its place in the queue at edge ``E+1``, so after the queue was full ``sch_rd_ready_pcN``
rises again from edge ``E+1``. Reads flow at one beat per cycle as long as fewer than 64 reads are outstanding
between the tag link and the DFI, which at the PHY's peak rate of one beat every 1.375 cycles allows a read
latency of up to 86 cycles.

The scheduler must keep these rules, which the block relies on and does not check:

#. The read command is sent to the PHY in the cycle in which its tag is accepted, never before and never
   while ``sch_rd_ready_pcN`` is 0. Every read returns exactly one beat, in command order.
#. The PHY's read latency, from the edge that accepted the tag to the edge that takes the beat from
   ``dfi_rddata_pcN``, is at least 2 cycles and at most 255 cycles.
#. A tag is used for a new read only after ``sch_done_valid_pcN`` has released it. Tags of outstanding reads are
   therefore unique.
#. ``sch_rd_retry_pcN`` is 1 only for the reissue of a tag named by an accepted retry request. Each accepted
   retry request is reissued exactly once, with the same tag and address.
#. No write to an address is issued until ``sch_done`` has been given for every earlier read of that address.
   Otherwise the reissue of a read could return data of the younger write, and the raw compare could mark a
   healthy pin.

Read beats
~~~~~~~~~~

A read beat is taken at a rising edge at which ``dfi_rddata_valid_pcN`` is 1. The DFI read port has no
backpressure, and the block takes one beat in every cycle. Each beat takes the oldest tag from the tag queue.
A beat that finds the queue empty is dropped: it is not returned, and the counter ``DROPPED`` counts it.
Beats that arrive while the core is in reset are ignored and not counted.

Each beat is decoded and written into the return buffer under its tag. The return buffer passes beats to the
fabric in the order in which they were taken from the PHY. A beat is returned at a rising edge at which
``fab_rd_valid_pcN`` and ``fab_rd_ready_pcN`` are both 1. While ``fab_rd_valid_pcN`` is 1 and
``fab_rd_ready_pcN`` is 0, the block holds every ``fab_rd_*_pcN`` output unchanged.

The decode is written into the return buffer 8 cycles after the beat is taken from the PHY, and never later
than 10 cycles. With ``fab_rd_ready_pcN`` held at 1 and no earlier beat waiting, a beat taken at edge ``E`` is
presented on ``fab_rd_valid_pcN`` from edge ``E+11``. This read latency is fixed. If wire stages are added
inside the pipe it may grow to at most ``E+13``, and this guide then gives the new figure. With the fabric
always ready, the block returns one beat every cycle.

Error classes
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - ``fab_rd_class``
     - Name
     - Poison
     - Meaning
   * - 0
     - Clean
     - 0
     - All four syndromes are zero, and correction is enabled. This holds whether or not a pin is marked.
   * - 1
     - Corrected pin
     - 0
     - One pin burst was in error and is corrected (no mark set).
   * - 2
     - Corrected lane
     - 0
     - One bit position of one byte lane was in error on two or more pins and is corrected (no mark set).
   * - 3
     - Corrected erasure
     - 0
     - A pin is marked, and the marked pin and at most one other pin were in error and are corrected.
   * - 4
     - Uncorrectable, retry follows
     - 1
     - The beat is returned as received. The read will be reissued, and the tag is still in use.
   * - 5
     - Uncorrectable, final
     - 1
     - The beat is returned as received. The read of this tag has ended.
   * - 6
     - Unchecked
     - 0
     - Correction is disabled for this pseudo-channel (``CTRL``). The beat is returned as received.

A beat with class 4 or 5 carries the received data unchanged. Class 7 is never returned.

Retry
~~~~~

A beat that cannot be corrected is returned with class 4 when all of these hold: it is a first issue
(``sch_rd_retry`` was 0 for its tag), retry is enabled for the pseudo-channel, and a raw store slot was free
when the beat arrived. Otherwise it is returned with class 5. A reissued beat is never retried again.

The block requests the reissue of a tag only after the fabric has accepted that tag's class 4 beat. If the beat
was accepted at edge ``E``, the request is presented on ``sch_retry_valid_pcN`` from the cycle that starts at
edge ``E+3`` or, if an older request still waits then, from the edge that takes the last older one. Requests leave
on the retry link in the order in which the class 4 beats were accepted. A request is taken at a rising edge at
which ``sch_retry_valid_pcN`` and ``sch_retry_ready_pcN`` are both 1. While ``sch_retry_valid_pcN`` is 1 and
``sch_retry_ready_pcN`` is 0, ``sch_retry_tag_pcN`` does not change.

The block releases a tag with a one-cycle pulse on ``sch_done_valid_pcN`` in the cycle that starts at edge
``E+1``, where ``E`` is the edge at which the fabric accepted the tag's beat of class 0, 1, 2, 3, 5 or 6. A class 4
beat never releases its tag. At most one tag is
released per cycle, and ``sch_done_valid_pcN`` needs no ready.

The raw store has 64 slots per pseudo-channel. A first-issue beat reserves a free slot when it arrives and keeps
it only if it is returned with class 4. The slot is released when the reissued beat of the same tag has been
read from it, whatever that beat's decode. A reissued beat whose tag holds no slot, which happens only when a
core reset came between the retry request and the reissue, is decoded as usual with no raw compare, and is
returned with class 5 if it cannot be corrected.

Persistent pin and mark
~~~~~~~~~~~~~~~~~~~~~~~

When a reissued beat is corrected with class 1 at pin ``p``, or with class 3 at a pin ``p`` other than the
marked one, and pin ``p`` holds the same symbol in the stored first-issue beat and in the reissued beat, pin
``p`` is persistent. The event is counted in ``PERSISTENT`` and written to the error log. If no pin is marked
and automatic marking is enabled, pin ``p`` becomes the mark.

While a pin is marked, a beat with a non-zero syndrome is decoded with the marked pin as an erasure and room for
one more bad pin. Byte-lane errors are then not corrected as such. A lane error on the marked pin and one
other pin is corrected as an erasure (class 3), and any other lane error is returned with class 4 or 5.

Cycle ``n`` of a beat is the clock cycle that starts at edge ``E+n``, where ``E`` is the edge that took the
beat from the PHY. The decode of a beat uses the mark as it stands in the beat's cycle 2. The test whether a
mark is already set, and the mark update itself, use the mark as it stands in the beat's cycle 5. A beat taken within a few cycles of a mark change may therefore be decoded with either mark.
The register port's crossing makes the exact cycle of a register write unobservable, so you should change a
mark only while the read path is idle if you need a known decode.

Register port
-------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``reg_req``
     - in
     - 1
     - Request
   * - ``reg_ack``
     - out
     - 1
     - Acknowledge
   * - ``reg_write``
     - in
     - 1
     - 1 for a write, 0 for a read
   * - ``reg_addr``
     - in
     - 10
     - Word address
   * - ``reg_wdata``
     - in
     - 32
     - Write data
   * - ``reg_rdata``
     - out
     - 32
     - Read data

Every register port signal is sampled or driven on the rising edge of ``reg_clk``. An access is a four-phase
handshake. You set ``reg_write``, ``reg_addr`` and ``reg_wdata``, then raise ``reg_req``, and hold all four until
``reg_ack`` rises. ``reg_write``, ``reg_addr`` and ``reg_wdata`` may be set in the same cycle in which ``reg_req``
rises. For a read, ``reg_rdata`` is valid while ``reg_ack`` is 1. You then lower ``reg_req``, and the block lowers
``reg_ack``. A new access may start once ``reg_ack`` is 0. The access is carried out in the ``clk`` domain.
``reg_ack`` rises at the third or fourth ``reg_clk`` edge after the edge that first samples ``reg_req`` at 1, and
later only while the core is in reset.

Registers
~~~~~~~~~

Addresses are word addresses on ``reg_addr``. An address that is not listed reads 0 and ignores writes, and
its access is acknowledged as usual. Writes to read-only fields are ignored.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``CTRL``
     - read/write
     - 0x00000333
     - [0] correction enable pc0, [1] correction enable pc1, [4] retry enable pc0, [5] retry enable pc1, [8]
       automatic marking enable pc0, [9] automatic marking enable pc1. Other bits read 0. A beat samples the
       correction and retry enables in its cycle 4 and automatic marking in its cycle 5.
   * - 0x001
     - ``STATUS``
     - read
     - 0x00000000
     - [0] tag link open pc0, [1] tag link open pc1 (the drain time after the core reset has passed).
   * - 0x010 + 0x10*N
     - ``MARK``
     - read/write
     - 0x00000000
     - [5:0] marked pin, [8] valid, [9] set by hardware (read only)
   * - 0x011 + 0x10*N
     - ``CORRECTED``
     - read, write clears
     - 0
     - Beats returned with class 1, 2 or 3
   * - 0x012 + 0x10*N
     - ``UNCORRECTABLE``
     - read, write clears
     - 0
     - Beats returned with class 4 or 5
   * - 0x013 + 0x10*N
     - ``RETRIES``
     - read, write clears
     - 0
     - Retry requests taken by the scheduler
   * - 0x014 + 0x10*N
     - ``DROPPED``
     - read, write clears
     - 0
     - Read beats dropped for an empty tag queue
   * - 0x015 + 0x10*N
     - ``PERSISTENT``
     - read, write clears
     - 0
     - Persistent pins found
   * - 0x016 + 0x10*N
     - ``LOG_INFO``
     - read, write clears
     - 0x00000000
     - [0] valid, [1] overflow, [3:2] event, [6:4] class, [14:8] tag, [21:16] pin
   * - 0x017 + 0x10*N
     - ``LOG_SYNDROME``
     - read
     - 0x00000000
     - {S3, S2, S1, S0} of the logged beat
   * - 0x018 + 0x10*N
     - ``SLOTS``
     - read
     - 0x00000000
     - [6:0] raw store slots kept for the reissue of a class 4 beat (slots reserved by beats in flight are not
       counted)

The counters are 32 bits wide and stop at 0xFFFFFFFF. Each counts the beats of its pseudo-channel as they are
written into the return buffer (``CORRECTED``, ``UNCORRECTABLE``), as requests are taken (``RETRIES``), as beats
are dropped (``DROPPED``) and as persistent pins are found (``PERSISTENT``). A write of any value clears a
counter.

A write to ``MARK`` with [8] = 1 and [5:0] at most 35 sets the mark to that pin. A write with [8] = 0 clears
the mark and sets [5:0] to 0. A write with [8] = 1 and [5:0] above 35 is ignored. A register write that sets or clears the mark clears [9]. An ignored write leaves the whole register unchanged.

The error log keeps the first event after it was cleared. Its events are 1 for a beat returned with class 4 or
5, 2 for a persistent pin that set the mark, and 3 for a persistent pin found while a mark was already set or
automatic marking was off. The pin field is 0 for event 1. ``LOG_SYNDROME`` holds the syndromes of the beat of
the stored event, which is the reissued beat for events 2 and 3. Events are logged in the order in which their
beats were taken from the PHY. An event that arrives while [0] is 1 sets [1] and is not stored. A write to
``LOG_INFO`` clears the log, ``LOG_SYNDROME`` included.

Requests that meet
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A register write to ``MARK`` in the same cycle as a hardware mark update
     - The register write wins. The persistent pin is still counted and logged as event 2.
   * - A counter read in a cycle in which it counts
     - The read returns the value from before that cycle's count.
   * - A counter write in a cycle in which it counts
     - The counter reads 1 afterwards. The clear applies to the old value and the new count is kept.
   * - A write to ``LOG_INFO`` in the cycle of a new event
     - The log is cleared and the new event is stored.
   * - A tag's return buffer entry written and read
     - An entry is read only after it was written and entered the completion queue, at least one cycle later.
       A tag's entry is written again only by its reissued beat, which comes after the fabric took the class 4
       beat from it.
   * - A raw store slot released by a reissued beat and wanted by a new beat
     - The reissued beat reads and releases the slot in its cycle 1. A first-issue beat taken two cycles later
       or after can reserve it, and writes it in its own cycle 1, after the read. Each beat uses the single port
       once, in its cycle 1, so no access ever waits.
   * - A raw store slot released by a first-issue beat and wanted by a new beat
     - A slot that a first-issue beat releases in its cycle 5 can be reserved by a beat taken six cycles later or
       after.
   * - A retry request and a tag release for one tag
     - A class 4 beat gives a retry request and never a release. The release of that tag follows its reissued
       beat.
   * - Two reissued beats back to back that each find a persistent pin
     - The first sets the mark. The second sees the mark set and is only logged and counted.
   * - A tag offered in the first cycle after a core reset ends
     - It is not accepted, because ``sch_rd_ready`` stays 0 for the drain time.
   * - A write beat offered in the first cycle after a core reset ends
     - It is accepted, because ``fab_wr_ready`` is 1 from that cycle.
   * - A register access started in the first cycle after ``reg_rst_n`` is released
     - It is carried out and acknowledged.

Resets of one domain
~~~~~~~~~~~~~~~~~~~~

A core reset alone (``rst_n``) clears the tag queue, the raw store slots, the return buffer's completion queue,
every beat in the pipes (write beats already accepted from the fabric included), the marks, the counters, the
error log and ``CTRL``. Every tag that was outstanding is forgotten, and the block gives no ``sch_done`` for it.
The scheduler and the fabric are expected to be reset with the core, or to treat every read that was outstanding
at the reset as ended, including one whose class 4 beat was already delivered. A retry request taken before the
reset may still be reissued after the drain. While the core is in reset, ``fab_rd_valid``, ``sch_retry_valid``,
``sch_done_valid`` and ``dfi_wrdata_en`` are 0, and ``fab_wr_ready`` and ``sch_rd_ready`` are 0. A register
access made while the core is in reset waits, and is carried out after the core reset ends. An access that is in
progress when the core reset is asserted, and not yet acknowledged, is also carried out after the reset ends, so
a write then applies to the reset values. A read then returns the value from before or after the reset. A write
acknowledged less than two ``clk`` cycles before ``rst_n`` falls can also be carried out again after the reset.
Once ``reg_ack`` has risen, a port reset no longer cancels this repeat. A write whose ``reg_ack`` rose before
``reg_rst_n`` fell is carried out after the core reset ends, even when ``reg_rst_n`` is asserted and released
while the core is still in reset.

A register port reset alone (``reg_rst_n``) lowers ``reg_ack`` and abandons the access in progress, which
includes an access whose ``reg_ack`` rises after ``reg_rst_n`` falls. That access may or may not have taken
effect. It takes effect, if at all, before the next access is carried out. Every
register keeps its value, and the core goes on with its traffic. While ``reg_rst_n`` is asserted, no access is
taken.

Test ports
----------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``scan_en``
     - in
     - 1
     - Scan enable. Also enables every clock gate.
   * - ``test_mode``
     - in
     - 1
     - Bypasses the reset synchronizers. It must not change while either clock runs.
   * - ``scan_in``
     - in
     - 16
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - Scan chain outputs

In functional mode ``scan_en`` and ``test_mode`` are 0. Chain 15 holds the ``reg_clk`` registers, and chains 0
to 14 hold the ``clk`` registers. The chains are stitched after placement. The flip-flops of the scan library
have an inverting output, so a chain may invert the data that you shift in.
