===========================
Creede-DSC interface
===========================

This is what ``creede_dsc`` shows at its ports and registers. The design
plan gives the function behind it; the rules that a testbench checks are
collected here.

Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 12 48

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - core clock, 0.943 ns
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, low active
   * - ``rclk``
     - in
     - 1
     -
     - register clock, 8 ns, asynchronous to ``clk``
   * - ``rrst_n``
     - in
     - 1
     - async
     - register port reset, low active
   * - ``s_axis_tvalid``
     - in
     - 1
     - ``clk``
     - ingress beat valid (no ready)
   * - ``s_axis_tdata``
     - in
     - 64
     - ``clk``
     - ingress bytes, lane *i* in bits 8\ *i* + 7 to 8\ *i*, lane 0 first
   * - ``s_axis_tid``
     - in
     - 4
     - ``clk``
     - peer of the beat
   * - ``m_axis_tvalid``
     - out
     - 1
     - ``clk``
     - egress beat valid
   * - ``m_axis_tdata``
     - out
     - 64
     - ``clk``
     - egress bytes
   * - ``m_axis_tid``
     - out
     - 4
     - ``clk``
     - peer of the beat
   * - ``m_axis_tuser``
     - out
     - 32
     - ``clk``
     - chunk start and decision
   * - ``axi_awvalid``, ``axi_awready``
     - out, in
     - 1, 1
     - ``clk``
     - write address handshake
   * - ``axi_awaddr``
     - out
     - 40
     - ``clk``
     - spill address, bits 8:0 constant zero
   * - ``axi_awlen``, ``axi_awsize``, ``axi_awburst``
     - out
     - 8, 3, 2
     - ``clk``
     - 15, 5, 1 (INCR) for every burst
   * - ``axi_wvalid``, ``axi_wready``
     - out, in
     - 1, 1
     - ``clk``
     - write data handshake
   * - ``axi_wdata``, ``axi_wstrb``, ``axi_wlast``
     - out
     - 256, 32, 1
     - ``clk``
     - spill data
   * - ``axi_bvalid``, ``axi_bready``, ``axi_bresp``
     - in, out, in
     - 1, 1, 2
     - ``clk``
     - write response
   * - ``axi_arvalid``, ``axi_arready``
     - out, in
     - 1, 1
     - ``clk``
     - read address handshake
   * - ``axi_araddr``
     - out
     - 40
     - ``clk``
     - refill address, bits 8:0 constant zero
   * - ``axi_arlen``, ``axi_arsize``, ``axi_arburst``
     - out
     - 8, 3, 2
     - ``clk``
     - 15, 5, 1 (INCR) for every burst
   * - ``axi_rvalid``, ``axi_rready``
     - in, out
     - 1, 1
     - ``clk``
     - read data handshake
   * - ``axi_rdata``, ``axi_rresp``, ``axi_rlast``
     - in
     - 256, 2, 1
     - ``clk``
     - refill data
   * - ``reg_req``, ``reg_we``
     - in
     - 1, 1
     - ``rclk``
     - register request, write
   * - ``reg_addr``, ``reg_wdata``
     - in
     - 16, 32
     - ``rclk``
     - byte address, write data
   * - ``reg_ack``, ``reg_rdata``
     - out
     - 1, 32
     - ``rclk``
     - acknowledge, read data
   * - ``scan_en``, ``scan_mode``
     - in
     - 1, 1
     - test
     - scan shift enable, test mode (reset synchronizers bypassed)
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16, 16
     - test
     - chain 15 on ``rclk``, chains 0 to 14 on ``clk``

Every stream and AXI output comes from a flip-flop at the pin. Every
stream and AXI input except ``axi_awready``, ``axi_wready`` and
``axi_arready`` goes straight into a flip-flop. Each of those three loads
the next word of its channel into the channel's output registers in the
same cycle. In functional mode ``scan_en`` and ``scan_mode`` are low; in
the RTL ``scan_out`` is low and ``scan_in`` is not read, and the chains
are added by the flow.

Stream
======

Egress timing
-------------

A beat on the ingress pins in cycle *t* is on the egress pins in cycle
*t* + 1,024 with the same valid, data and peer. This holds for every beat
and every idle cycle. When ``m_axis_tvalid`` is low, ``m_axis_tdata``,
``m_axis_tid`` and ``m_axis_tuser`` are zero. For 1,024 cycles after
``rst_n`` is released, ``m_axis_tvalid`` is low.

``m_axis_tuser``
----------------

On a beat where a chunk starts:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 0
     - 1: a chunk starts in this beat
   * - 3:1
     - lane of the chunk's first byte
   * - 5:4
     - kind: 1 literal, 2 new, 3 reference
   * - 25:6
     - sequence number (new, reference), else 0
   * - 31:26
     - offset (new, reference), else 0

On any other beat ``m_axis_tuser`` is zero. Chunk starts follow the cut
rules of the plan exactly: at the first valid beat after ``rst_n`` (lane
0), at a valid beat whose peer differs from the last valid beat's (lane
0), and at the byte after a content or maximum-length cut.

A new chunk carries the sequence number and offset at which the far end
appends it. A reference carries the position of a chunk with the same
fingerprint that the far end holds in that peer's window at the moment
the reference leaves. A chunk shorter than 64 bytes is always a literal.

Decision latency
----------------

A chunk's decision is registered at most 12 cycles after the beat that
holds its last byte is on the ingress pins, under any traffic on the AXI
port and the register port. For a chunk that ends by a peer change after
an idle gap, the bound holds for its provisional result, counted from its
last byte. The held result is committed as a decision registered 11 cycles
after the next beat of another peer is on the ingress pins, and rules 4
and 6 of the plan, the index sweep and the park space are judged then.

The insert cutoff of rule 4 can be seen at the pins. Take a chunk whose
first beat is on the ingress pins in cycle *t0* and whose last byte is on
the pins in cycle *t1*, which ends by a content cut in a beat followed by
another valid beat, and whose fingerprint is new. It leaves as NEW when
*t1* - *t0* <= 1,003 and as a literal when *t1* - *t0* >= 1,004, so the
decision is registered in cycle *t1* + 12.

AXI port
========

The history port is an AXI4 master with one ID (no ID ports), so
responses come back in order. Every burst is 16 beats of 32 bytes (INCR,
``axlen`` 15, ``axsize`` 5). Addresses are 512-byte aligned:
``HIST_BASE + (peer * W + seq mod W) * 512``. Beat *j* of a segment holds
its fingerprints 4\ *j* to 4\ *j* + 3, fingerprint 4\ *j* + *i* in
``wdata[64i+63:64i]`` (and the same in ``rdata``).

* The W beats of a burst do not wait for ``axi_awready``. The first W beat
  of a burst is on the pins at the earliest in the cycle after its AW
  becomes valid, and ``axi_wlast`` is high on the 16th beat of each burst.
* A refill AR of a segment is never sent before the B response of every
  spill of that segment that was sent earlier.
* A spill AW is never sent to an address while a refill of that address
  is outstanding (its AR sent and its 16th R beat not yet received). The
  spill of segment *n* of a peer waits for the refill of segment *n* - *W*,
  and spills of other peers go ahead of it.
* ``axi_bready`` is high whenever the master is out of reset. ``axi_rready``
  can fall for some cycles while the refill buffer is full.
* At most four spill bursts wait for B, and at most four refill bursts
  wait for R.
* ``AXI_ERRORS`` counts one for each B whose ``bresp`` is not OKAY, and
  one for each refill burst in which any ``rresp`` is not OKAY or
  ``axi_rlast`` is high before the 16th beat or low on it. A refill burst
  always ends with its 16th R beat. An error response still completes its
  burst, and refill data with an error is used as returned (a wrong
  fingerprint fails verification).
* The port accepts nothing while the master is in reset. On ``rst_n`` the
  master drains as the order table below gives. The system reset clears it
  at once.

Register port
=============

Protocol
--------

A transfer takes place in the ``rclk`` cycle in which ``reg_req`` and
``reg_ack`` are both high. The requester raises ``reg_req`` with
``reg_we``, ``reg_addr`` and ``reg_wdata`` and holds them until that
cycle. ``reg_ack`` is high for one cycle a transfer, at the earliest in
the cycle after ``reg_req`` rises, and ``reg_rdata`` is valid in that
cycle for a read (zero for a write). The next request can be raised in
the cycle after the acknowledge. ``reg_req`` may also stay high from one
transfer to the next, with the next request's ``reg_we``, ``reg_addr``
and ``reg_wdata`` from the cycle after the acknowledge. While ``rrst_n``
is asserted ``reg_ack`` is low and no transfer takes place. Addresses are
byte addresses of 32-bit registers; bits 1:0 are ignored. An unmapped
address reads zero and ignores writes, and is acknowledged.

Registers
---------

.. list-table::
   :header-rows: 1
   :widths: 10 20 8 14 48

   * - Address
     - Name
     - Access
     - Reset
     - Function
   * - 0x0000
     - ``ID``
     - RO
     - 0x43445343
     - block identifier
   * - 0x0004
     - ``STATUS``
     - RO
     - 0x4
     - bit 0 core in reset (``rst_n`` asserted or AXI master draining);
       bit 1 index sweep pending or running (high from ``rst_n`` until the
       sweep ends); bit 2 configuration qualifier high
       (the registers may be taken by the core); bit 3 snapshot busy
   * - 0x0008
     - ``HIST_BASE``
     - RW
     - 0
     - bits 30:0 are history address bits 39:9; bit 31 reads 0
   * - 0x000C
     - ``WINDOW_LOG2``
     - RW
     - 4
     - bits 4:0, *W* = 2^value; a write whose 32-bit value is above 16
       stores 16 (a write of 0x24 stores 16)
   * - 0x0010
     - ``SNAPSHOT``
     - WO
     -
     - any write starts a counter snapshot; reads 0
   * - 0x0020
     - ``CHUNKS``
     - RO
     - 0
     - fingerprinted chunks decided
   * - 0x0024
     - ``NEW``
     - RO
     - 0
     - chunks that left as new
   * - 0x0028
     - ``REFERENCES``
     - RO
     - 0
     - chunks that left as references
   * - 0x002C
     - ``LITERALS``
     - RO
     - 0
     - fingerprinted chunks that left as literals
   * - 0x0030
     - ``PARKED``
     - RO
     - 0
     - chunks parked
   * - 0x0034
     - ``SPILLS``
     - RO
     - 0
     - spill bursts completed (B received)
   * - 0x0038
     - ``REFILLS``
     - RO
     - 0
     - refill bursts completed (16th R beat)
   * - 0x003C
     - ``AXI_ERRORS``
     - RO
     - 0
     - B responses with an error, and refill bursts with an error or a
       misplaced ``axi_rlast`` (see AXI port)

Counters are 32 bits and wrap. They count in the ``clk`` domain from
``rst_n`` and are read from the last snapshot. ``NEW``, ``REFERENCES`` and
``LITERALS`` count a chunk when its first beat leaves. A chunk whose
decision is registered after its first beat has left (a chunk ended by a
peer change after a long idle gap) counts in ``LITERALS`` five cycles
after its decision. B and R responses that a drain takes, also after
``rst_n`` rises, are not counted. A snapshot takes a few ``rclk`` cycles;
``STATUS`` bit 3 is high until the counter registers hold it. While the
core is in reset a snapshot waits until the core leaves reset. The counter
registers are cleared by ``rrst_n`` and hold their values across
``rst_n``.

``HIST_BASE`` and ``WINDOW_LOG2`` reach the core only while the core is in
reset. The qualifier rises four ``rclk`` cycles after the register port leaves
reset, so the reset values are offered to the core at its next reset. A
configuration write lowers it in the cycle of the write, and it rises
again four cycles later. To change them, write the registers, wait until ``STATUS`` bit 2 is
high, then assert ``rst_n`` for at least 8 ``clk`` cycles (the system
reset gives the reset values).

Order of requests that meet
===========================

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests
     - Outcome
   * - register write against counter update
     - Counters are read-only and never written by the port. A snapshot
       taken in the cycle of a counter event holds the count before or
       after it; which one is free.
   * - insert against lookup of the same set
     - Cannot meet: lookups of different chunks are at least eight cycles
       apart and the insert is written first. A later lookup always sees
       the insert.
   * - refill write against verify read on a resident macro
     - The lookup's verify read goes first; the refill beat waits in the
       refill buffer. A verify read of the slot being filled is not made,
       since the slot is not resident until its 16th beat.
   * - spill read against insert on an open slot
     - An insert to a word that the spill has not read is refused (the
       chunk leaves as a literal). An insert to a word that it has read is
       made. The spill never reads a word of the new segment.
   * - parked-hit verify read against lookup verify read or refill write
     - The lookup's verify read, on the resident or the open macros, and
       any refill beat waiting to be written go first. The parked read
       waits, and its chunk leaves as a literal if it is not verified in
       time. The design plan, section Park queue, gives the edges.
   * - two parked hits on one segment
     - One refill serves both. Each is verified on its own after the
       refill, lowest park entry first.
   * - two lookups of one fingerprint from two peers
     - A way hits only for its own peer, so each peer inserts and refers
       to its own copy.
   * - ``SNAPSHOT`` write while a snapshot is under way
     - One more snapshot follows the current one. ``STATUS`` bit 3 falls
       when the counter registers hold a snapshot taken after the last
       write.
   * - configuration write during traffic
     - The registers change at once; the core keeps its copies until the
       next ``rst_n``.
   * - ``rrst_n`` alone
     - The register port resets; the core and its copies run on. A
       snapshot under way is abandoned.
   * - register access while the core is in reset
     - Served normally. Configuration writes load into the core copies
       while the reset lasts. A snapshot waits for the end of the reset.
   * - ``rst_n`` during an AXI burst
     - The master drains before it resets. It sends no new address, holds
       an AW that is on the pins valid until it is accepted, completes
       every W burst whose AW it has put on the pins (the beats it no
       longer holds with zero strobes), and takes and drops every
       outstanding B and R response.
   * - ``rst_n`` and ``rrst_n`` both asserted
     - They are the system reset, while both are asserted, only if the
       later was asserted within 15 ``clk`` cycles of the earlier, or once
       both have been asserted together for more than 128 ``clk`` cycles.
       The system reset clears the AXI master at once, with no drain, and
       gives the configuration its reset values. Resets asserted 16 or
       more ``clk`` cycles apart each act as they do alone, whatever the
       other reset is doing, until their overlap exceeds 128 cycles.
   * - access in the first cycle after a reset ends
     - The synchronizers release the core two ``clk`` edges after
       ``rst_n`` rises. The first beat taken is the one on the pins at
       the third rising edge of ``clk`` after ``rst_n`` rises; beats
       before it are taken as idle. Likewise the first register request
       served can be on the pins at the third rising edge of ``rclk``
       after ``rrst_n`` rises, and is acknowledged normally.

Each reset is held low for at least three cycles of its own clock. At
power-up both resets are asserted together and held for at least 132
``clk`` cycles with both clocks running, because the block cannot see when
they were asserted. Until then the AXI master's outputs are undefined, so
the fabric must be held in reset at least as long. An overlap of two independent resets must stay shorter
than 127 ``clk`` cycles, since a longer one can be taken as the system
reset and clear the AXI master at once. The cycle counts of the system
reset are taken after the reset synchronizers, so at the pins a separation
or overlap within one cycle of a bound can fall either way.
