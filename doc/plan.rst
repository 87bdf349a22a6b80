=====================
Creede-DSC design plan
=====================

Creede-DSC is one content-defined deduplication engine of a WAN
optimization accelerator. It takes a 64-bit byte stream with a 4-bit peer
ID, cuts it into chunks by content, fingerprints each chunk, and decides
whether the chunk goes to the far end as a literal, as a new chunk that the
far end appends to that peer's history, or as a reference into that
history. The bytes themselves leave the block unchanged, exactly 1,024
cycles after they entered, with the decision for each chunk in
``m_axis_tuser`` on the beat that holds the chunk's first byte. The
accelerator places four copies of the block, which is hardened flat
(module ``creede_dsc``) on ASAP7 at 1.06 GHz.

The ports, registers and every ordering rule that can be seen at them are
given in the interface specification (``doc/interface.rst``). This document
gives the function, pipeline, memories, sizes, floorplan and clocking.

Units
=====

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Module
     - Function
   * - ``cdsc_ingress``
     - Input registers at the west pins, one register copy per consumer
       (chunker, fingerprinter, delay line)
   * - ``cdsc_chunker``
     - Gear hash over eight byte lanes, cut rules, chunk ID, chunk end,
       length and age, provisional end on an idle cycle
   * - ``cdsc_fingerprint``
     - CRC-32 and CRC-32C over each chunk, length fold, lookup request
   * - ``cdsc_delay_line``
     - Two ``fakeram_256x128`` for the data, a shift register of valid and
       peer, registers that carry the data from west to east
   * - ``cdsc_lookup``
     - Index read, tag and peer compare, window check, residency check,
       verify read, decision register, provisional result
   * - ``cdsc_index``
     - Eight ``fakeram_256x64``, 512 sets of four ways, insert, way choice,
       sweep after reset
   * - ``cdsc_segment_store``
     - Four resident and four open ``fakeram_256x64``, resident slot tags,
       access arbitration of both macro groups
   * - ``cdsc_history``
     - Per-peer sequence number and fill count at the lookup, spill and
       refill ordering, outstanding spill list
   * - ``cdsc_park_queue``
     - ``PARK_DEPTH`` parked hits, refill requests, verification of parked
       hits once their segment is resident
   * - ``cdsc_axi_master``
     - 256-bit AXI4 master: spill bursts, refill bursts, drain on ``rst_n``
   * - ``cdsc_egress``
     - Decision queue, chunk start tracking, egress window re-check,
       ``m_axis_*`` pin registers
   * - ``cdsc_regs``
     - Register port (``rclk``), configuration, counters, crossings
   * - ``cdsc_sram_256x64``, ``cdsc_sram_256x128``
     - Wrappers of the two fakeram macros
   * - ``cdsc_clock_gate``
     - ``ICGx1_ASAP7_75t_L`` with its test enable on ``scan_en``
   * - ``cdsc_sync``
     - Two-flop synchronizer

Stream and delay
================

A beat is taken in every cycle in which ``s_axis_tvalid`` is high. Cycle
numbers in this document count clock edges: the beat that is on the
ingress pins in cycle *t* is loaded into the ingress register by edge *t*.
The same beat is loaded into the egress pin registers by edge *t* + 1,023,
so it is on the egress pins in cycle *t* + 1,024. Idle cycles travel
through the delay line as beats with valid low, so the delay is exactly
1,024 cycles for every beat whatever the load.

The data is held in two ``fakeram_256x128`` macros, 512 words of two
beats. The beats of cycles 2*p* and 2*p* + 1 form pair *p* (mod 512), which
is written in one access to macro *p* mod 2 at word *p* / 2 on an odd cycle,
and read back on an even cycle, so the two macros never see a read and a
write in the same cycle. Valid and peer (five bits a beat) travel in a
shift register of 1,017 stages, which with the ingress register and the
six egress stages makes up the 1,024 cycles, and is cheaper than an
addressed array with a 1,024-way read multiplexer. Pairs with no valid
beat are neither written nor read, so the macros idle with the stream. The read data leaves the delay line macros at
the west end and crosses the block in registers that count toward the
1,024 cycles. When a beat is not valid, the egress drives
``m_axis_tdata``, ``m_axis_tid`` and ``m_axis_tuser`` low.

After ``rst_n`` the valid bits of the shift register are cleared, so the
egress is idle for 1,024 cycles.

Chunks
======

Gear hash
---------

The chunker keeps a 32-bit hash *h*, updated for each valid byte *b* in
lane order (lane 0 is ``s_axis_tdata[7:0]``, the first byte of the beat)::

    h = (h << 1) + GEAR[b]    (mod 2^32)

``GEAR[i]`` is the low 32 bits of SplitMix64 output *i*::

    z = (i + 1) * 0x9E3779B97F4A7C15          (mod 2^64)
    z = (z ^ (z >> 30)) * 0xBF58476D1CE4E5B9  (mod 2^64)
    z = (z ^ (z >> 27)) * 0x94D049BB133111EB  (mod 2^64)
    GEAR[i] = (z ^ (z >> 31)) mod 2^32

The hash is never cleared. Bits 31:20 depend only on the last 32 bytes,
and no cut is taken in the first 63 bytes of a chunk, so the cut points of
a chunk depend only on its own bytes. Idle cycles do not change the hash.
The hash is cleared by ``rst_n``.

Cut rules
---------

A chunk ends after byte *b* when one of these holds:

1. The chunk holds at least 64 bytes including *b*, and ``h[31:20] < 21``
   after *b*. This content cut has a probability of 21/4,096 a byte, so
   random data gives chunks of 64 + 195 bytes on average, about 256 bytes.
2. The chunk holds 2,048 bytes including *b* (maximum-length cut).
3. *b* is the last byte of a valid beat, and the next valid beat carries
   another peer (peer change).

A content or maximum-length cut can fall in any lane, and the next chunk
starts in the following lane of the same beat, or in lane 0 of the next
valid beat. A peer change always starts the new chunk in lane 0. Since a
content or maximum-length cut needs 64 bytes, at most one chunk starts in
any beat and at most one chunk of 64 bytes or more ends in any beat.

A chunk shorter than 64 bytes can only end by a peer change. It is never
fingerprinted, looked up or inserted, and always leaves as a literal.

Chunk ID and age
----------------

Every chunk start (the first valid beat after ``rst_n``, a peer change, or
the lane after a content or maximum-length cut) takes the next 11-bit
chunk ID, counted from 0 after ``rst_n``. The egress counts chunk starts
in the same way, so a decision is matched to its chunk by ID. Fewer than
1,025 chunks lie between the egress and the ingress, so 11 bits never
alias.

The age of a chunk is the number of cycles since the edge that loaded its
first beat into the ingress register. The chunker counts it from the
chunk's start and saturates it at 2,047, so a chunk that spans a long idle
gap stays expired however long the gap is.

Provisional end
---------------

A chunk of at least 64 bytes whose last beat is followed by an idle cycle
may end there, if the next valid beat carries another peer. The chunker
sees the next beat's valid and peer one stage ahead of its cut stage, so
on the first idle cycle it sends a provisional lookup for the chunk so
far. The lookup runs it to the end like any other and holds its result
(literal, new, reference or parked) without writing the index, the open
segment, the park queue or the decision queue. The next valid beat
decides:

* another peer: the held result is committed (the chunk has ended);
* the same peer: the held result is dropped and the chunk goes on.

No other chunk can end during the gap, so one held result is enough. A
commit or drop that arrives while the provisional lookup is still in the
pipeline applies when it reaches the decision register. Rules 4 and 6
below, the index sweep and the park queue's space are judged at the
commit, not at the provisional lookup.

Fingerprint
-----------

The fingerprint of a chunk of *n* bytes (64 to 2,048) is::

    FP = {CRC-32C(chunk), CRC-32(chunk)} ^ n      (n in bits 11:0)

Both CRCs are the usual reflected forms (CRC-32 with polynomial
0x04C11DB7, CRC-32C with 0x1EDC6F41), initial value 0xFFFFFFFF and final
XOR 0xFFFFFFFF, bytes taken in lane order. CRC-32 of the ASCII string
``123456789`` is 0xCBF43926 and CRC-32C is 0xE3069283. The length fold is
needed because a chunk of 0xFF 0xFF 0xFF 0xFF followed by zeros brings
both CRC registers to zero, so chunks of different lengths would otherwise
share a fingerprint.

The index set is ``FP[8:0]``, the partial tag is ``FP[41:9]``, and the
other 22 bits are checked only by the full compare at verification.

Lookup pipeline
===============

The lookup decides one chunk at a time, in chunk order. The table gives
the edge at which each stage is loaded, counted from the edge that loads
the beat with the chunk's last byte into the ingress register (edge 0).

.. list-table::
   :header-rows: 1
   :widths: 10 20 70

   * - Edge
     - Unit
     - Stage
   * - 0
     - ingress
     - input registers, one copy per consumer
   * - 1
     - chunker
     - Gear table values of the eight lanes and two carry-save group sums
   * - 2
     - chunker
     - running hash and the hash after each lane
   * - 3
     - chunker
     - cut lane, chunk end, next-beat lookahead
   * - 4
     - fingerprint
     - CRC data terms of the chunk's bytes in the beat
   * - 5
     - fingerprint
     - CRC state and fold of the last partial beat
   * - 6
     - fingerprint
     - fingerprint with length, lookup request (west end)
   * - 7
     - lookup
     - request at the index columns, index address
   * - 8
     - index
     - index macros read (four macros, one for each way)
   * - 9
     - lookup
     - valid, tag and peer compare, way choice
   * - 10
     - lookup
     - window check, residency and open-slot check, verify address
   * - 11
     - segment store
     - verify macro read (one resident or open macro)
   * - 12
     - lookup
     - full compare, decision register

The decision register is loaded no more than 12 cycles after the beat with
the chunk's last byte is on the ingress pins. The lookup has the highest
priority at every macro it reads (index read at edge 8, verify read at
edge 11), so other accesses never delay it and the bound of 12 cycles
holds under contention too. The accesses that yield wait:

* an insert write and the index sweep yield to index reads;
* refill writes yield to lookup verify reads on the resident macros, so a
  refill beat waits at most one cycle for each lookup in its way, and R
  beats are held in a two-beat buffer (``axi_rready`` falls when it is
  full);
* parked-hit verify reads yield to every lookup verify read, on the
  resident or the open macros, and to refill beats waiting in the buffer
  (see Park queue);
* spill reads yield to lookup verify reads and insert writes on the open
  macros.

A fingerprinted chunk holds at least eight beats, so two lookups of
different chunks enter the pipeline at least eight cycles apart. The
insert of one chunk (edge 13) is therefore written before the next
chunk's index read (edge 8 of that chunk, at least edge 16 of this one),
and the per-peer state that the window check reads is up to date. No
bypass is needed. Provisional lookups of the same chunk can follow each
other every second cycle; they write nothing.

Decision rules
==============

These rules keep the engine's history and the far end's in step. The far
end appends every chunk marked NEW, in egress order, at the sequence number
and offset that the decision gives, and keeps the last *W* segments of
each peer (*W* = 2^``WINDOW_LOG2``).

1. A way hits only if its entry is valid, its tag equals ``FP[41:9]``, and
   its peer equals the chunk's peer.
2. A hit is in the window when ``(open_seq[peer] - seq) mod 2^20 < W``,
   where ``open_seq`` is the peer's open segment at the lookup. It is
   verified by comparing all 64 bits with the fingerprint in the slot that
   holds that exact (peer, seq): the open slot when ``seq`` is the open
   segment and ``offset`` is below its fill count, or a resident slot
   that is not retired. Anything else is not a hit.
3. A hit in the window on a closed segment that is not resident is parked,
   and a refill of the segment is requested (or joined, when a refill of
   that segment is already under way). The refill read of a segment is not
   issued before the write response of that segment's spill.
4. A chunk is inserted (NEW) only when no verified or parkable hit is
   found, and only if the decision register is loaded at least K = 8
   cycles before the edge that loads the chunk's first beat into the
   egress pin registers. With the chunk's first beat loaded into the
   ingress register at edge *t0* and the decision at edge *d*, that is
   ``d <= t0 + 1015``, or an age of at most 1,015 cycles at the decision.
   The egress uses a decision only if it was loaded by that same edge,
   and drops any that comes later.
5. At the egress, a reference is checked again against the window that
   NEW chunks have opened at the egress: it leaves as a reference only if
   ``(open_seq_e[peer] - seq) mod 2^20 < W``, and, when ``seq`` equals
   ``open_seq_e[peer]``, ``offset`` is below ``fill_e[peer]``. A parked
   chunk leaves as a reference only if it was verified before the egress
   takes its decision, and passes the same check.
6. An insert that would overwrite an open-segment word that the spill of
   the peer's previous segment has not yet read is refused, and the chunk
   leaves as a literal.

Other outcomes are literals: a chunk shorter than 64 bytes; a chunk
decided during the index sweep; a miss past the cutoff of rule 4; a hit
that is parkable when the park queue is full or no resident slot can be
given to its refill; a parked chunk that is not verified in time or whose
verification fails. A parked chunk is never inserted, even when its
verification fails.

An insert writes the index entry, writes the fingerprint into the peer's
open slot at the fill count, and increments the fill count. The 64th
insert closes the segment: it is queued for spill, and the slot opens the
next sequence number with a fill count of zero.

Way choice on insert, in order: a way whose tag and peer equal the chunk's
(a stale or failed entry for the same fingerprint), the lowest invalid
way, else the way that a 2-bit round-robin counter gives, which is reset
to 0 by ``rst_n`` and advances on every insert.

Memories
========

Index
-----

Each index entry is one 64-bit word:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 63
     - valid
   * - 62:59
     - peer
   * - 58:39
     - segment sequence number
   * - 38:33
     - offset in the segment
   * - 32:0
     - partial tag, ``FP[41:9]``

Way *w* is held in two macros, ``u_index_w<w>_lo`` for sets 0 to 255 and
``u_index_w<w>_hi`` for sets 256 to 511, each at word ``set[7:0]``. A
lookup reads the four macros of its half in one cycle.

After ``rst_n`` is released the index sweep writes zero (valid low) to
the 256 words of all eight macros in parallel, one word in each cycle
without an index read. It starts at edge *s*, the edge that takes the
first ingress beat after ``rst_n`` rises (the third rising edge of
``clk``), so with no lookup during it the last word is written at edge
*s* + 255. Each lookup during the sweep delays its end by one cycle. A
chunk decided at or before the edge of the last write leaves as a literal
and is not inserted, and ``STATUS`` bit 1 is high until the sweep ends. A
single chunk after an idle stream, whose own index read delays the end to
*s* + 256, therefore leaves as a literal when it is decided at edge
*s* + 256 and is decided normally from edge *s* + 257.

Segments
--------

A segment is 64 fingerprints (512 bytes, 16 AXI beats). Fingerprint *k*
of a segment is stored in macro *k* mod 4 of its group at word
``slot * 16 + k / 4``, so one AXI beat is one word in each of the four
macros of a group, with fingerprint 4*j* + *i* in ``wdata[64i+63:64i]``
of beat *j*.

.. list-table::
   :header-rows: 1

   * - Group
     - Macros
     - Slots
   * - Open
     - ``u_open_m0`` to ``u_open_m3``
     - one per peer (slot = peer), the peer's open segment
   * - Resident
     - ``u_resident_m0`` to ``u_resident_m3``
     - 16 slots of refilled segments

Slot tags, sequence numbers and fill counts are flip-flops and are reset
by ``rst_n``, so no stale macro word can be read as a hit.

A resident slot is empty, filling (its refill is under way) or resident
(peer, seq). A slot for a new refill is taken by a round-robin pointer
among the slots that are neither filling nor named by a parked hit; when
there is none, the parkable hit leaves as a literal.

A filling or resident slot is also retired once its segment leaves the
peer's window. The insert that closes segment *n* of a peer moves the
window on, and every slot of that peer whose sequence number has the ring
position of *n* + 1 (that is, segment *n* + 1 - *W*) is retired in the
next cycle. A retired slot keeps its data, so parked hits that name it are
still verified, but lookups neither find it resident nor join its refill,
and a refill under way for it completes into the retired state. Taking
the slot for a new refill clears the state. Without this a sequence
number that comes round after 2^20 segments would hit the fingerprints of
the previous pass.

Delay line
----------

``u_delay_m0`` and ``u_delay_m1``, as described under Stream and delay.

History in DRAM
===============

Each peer has a ring of *W* segments at::

    HIST_BASE + (peer * W + seq mod W) * 512

``HIST_BASE`` is 512-byte aligned. A spill is one INCR burst of 16 beats
of 32 bytes with all strobes set; a refill is one INCR burst of 16 beats.
Both use AXI ID 0, so responses return in order.

Spills are queued per peer (at most one a peer, since a peer's next close
needs the whole previous segment read). The history unit takes the
queued peers in round-robin order, the segment store reads the 16 words
of the segment from the open macros into a small buffer, and the AXI
master sends AW, then W. At most four spill bursts wait for their B
response; the outstanding list of (peer, seq) is what rule 3 checks before
a refill read is issued.

A spill counts as pending for rule 3 from the close of its segment until
its B response: it stays in the peer's queue until its reads start and is
in the outstanding list from then until its B. Refill requests are queued
in order. The head is issued on AR when no spill of that segment is
pending, else it waits. Write bursts of the one AXI ID take effect in
order. At most four refills are outstanding. R beats are written into the
resident slot in order; the slot becomes resident after the 16th beat.

The spill of segment *n* of a peer is not taken from the queue while a
refill of segment *n* - *W* of that peer, which reads the same ring
position, is queued or under way, because the fabric may serve the later
write before the earlier read. The round robin passes over that peer and
takes another peer's spill. When *n* closes, the refill of *n* - *W* is
the only retired slot of the peer that is still filling (every older one
held the spill before), so that slot is marked then, and the mark holds
the spill until the slot's 16th beat is written. The refill never waits
for this spill, so the hold always ends. While the spill waits, the
peer's inserts are refused by rule 6.

Park queue
==========

A decision after the cutoff of rule 4 is a literal even when the hit is
parkable, so it takes no park entry, refill or slot; the egress would drop
its record and never free them. A parked hit holds its fingerprint,
sequence number, offset and resident slot, and waits for the slot to
become resident.

The resident macros serve one access a cycle. The lookup's verify read
goes first, then the write of a refill beat waiting in the refill buffer,
then a parked-hit verify read. The verify read data passes one registered
select for both macro groups, so a parked read is granted only in a cycle
with no lookup verify read at all, on the resident or the open macros,
and only when no refill beat waits in the buffer.

Take *r* as the edge that takes a refill's 16th R beat. The slot becomes
resident at edge *r* + 3, one cycle later for each lookup verify read on
the resident macros that holds up the writes of its last beats. Parked
hits whose slot is resident are then verified one at a time, lowest park
entry first, by a read of the slot word and a full compare. A request for
the lowest entry that is valid, neither checked nor being read, and on a
resident slot is registered at the end of any cycle in which no request is
pending. It is granted in the first cycle that allows a parked read, the
slot word is read at the edge that ends that cycle, and the compare result
is registered at the next edge. Without contention the first entry's result
is registered at edge *r* + 6 and each further entry's two cycles after
the one before, and every cycle in which a grant is refused delays that
entry and the ones after it by one cycle.

The egress reads the entry of a parked chunk at edge *t0* + 1,021, where
*t0* is the edge that loads the chunk's first beat into the ingress
register, and frees it at edge *t0* + 1,022, verified or not. The chunk
leaves as a reference only if the entry's result was registered by edge
*t0* + 1,020 and it passes the check of rule 5. A result registered later
is discarded, and so is a verify read in flight for an entry that is
freed. A single parked hit with no other traffic therefore leaves as a
reference when its refill's 16th R beat is taken by edge *t0* + 1,014, and
as a literal when it is taken later.

The depth ``PARK_DEPTH`` (16 to 48) is set from the first synthesis; the
value in the RTL and the reason are given under Size.

Egress
======

The decision queue holds one record for each fingerprinted chunk, written
in chunk order: chunk ID, length, kind (literal, new, reference, parked),
and sequence number and offset (or the park entry for a parked chunk).
It holds 130 records: a head, a next record, and eight lanes of 16 that
take the later records in turn. Each lane keeps its oldest record in a
front register, loaded from the lane's 15 entries or, when the lane is
empty, straight from the incoming record. The next record is loaded from
the front of the lane in turn, so every read is a 16-way select into a
lane front and an 8-way select into the next record, each from
flip-flops, and a lane is read again only after the other seven, so pops
on consecutive cycles need no bypass. A single 128-way select into the
next record missed setup at SS by 84 ps after routing (run ``route-a``),
and the lanes hold the same records with 56 more flip-flops.

The egress tracks chunk starts as the chunker does. A chunk starts at the
first valid beat after ``rst_n``, at a valid beat with another peer than
the last valid beat, and at the byte after the end of a chunk whose record
gives its length. Each start takes the next chunk ID. When the queue head
carries the ID of the starting chunk and was written in time (rule 4), its
decision is used; a parked decision is resolved against its park entry,
and a reference is re-checked (rule 5). Otherwise the chunk leaves as a
literal. A record that arrives after its chunk started still gives the
chunk's length. The end of every fingerprinted chunk is known at the
egress in time, because its record is written at most 12 cycles after its
last byte entered, and that byte leaves 1,024 cycles after.

The egress keeps its own ``open_seq_e`` and ``fill_e`` per peer, updated
by every NEW that leaves.

Registers and configuration
===========================

The register port runs on ``rclk``. The core runs on ``clk``-domain copies
of ``HIST_BASE`` and ``WINDOW_LOG2``, loaded only while the core is in
reset. A write to either register lowers a ready qualifier. Two ``rclk``
cycles later a held copy of both registers is loaded, and the qualifier
rises two cycles after that. The core copies load from the held copy while
the core is in reset and the synchronized qualifier is high. The ``clk`` period must be below one fifth
of the ``rclk`` period for this to hold (0.943 ns against 8 ns). A write
during traffic takes effect at the next ``rst_n``, and ``rrst_n`` alone
leaves the copies unchanged.

Counters are kept in the ``clk`` domain and read through a snapshot: a
write to ``SNAPSHOT`` raises a request, the core copies every counter into
a snapshot bank and answers through a synchronizer, and the register side
copies the bank into its own registers, which reads return.

Clocks, resets and test
=======================

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Domain
   * - ``clk``
     - 0.943 ns
     - everything but the register port
   * - ``rclk``
     - 8.0 ns, asynchronous to ``clk``
     - register port, configuration registers
   * - both, mode ``shift``
     - 10.0 ns
     - scan shift

``rst_n`` and ``rrst_n`` are asynchronous. Each is synchronized into its
domain by two flip-flops and applied synchronously, because no ASAP7 scan
flip-flop has an asynchronous reset. ``rrst_n`` is also synchronized into
``clk``. In ``scan_mode`` every synchronized reset is taken straight from
its pin.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Reset
     - Effect
   * - ``rst_n`` alone
     - The core resets: chunker, lookup, index (swept after release),
       segment tags, history, park queue, decision queue, egress, counters
       and the delay line's valid bits. The AXI master first drains: it
       issues no new address, holds an AW that is on the pins valid until
       it is accepted, completes every W burst whose AW it has put on the
       pins (with ``axi_wstrb`` zero for data it no longer holds),
       accepts and drops every outstanding B and R response, and only
       then resets. The configuration copies keep their values and reload
       while the reset is held. The register port keeps working.
   * - ``rrst_n`` alone
     - The register port, configuration registers and the register side of
       the crossings reset. ``reg_ack`` stays low. The core runs on.
   * - system reset
     - Both resets asserted together under the condition that the
       interface specification gives (section Order of requests that
       meet), as at power-up. The fabric is taken to be in reset too, so
       the AXI master clears its outstanding counts at once instead of
       draining, and the configuration copies take their reset values.
       Two resets that do not meet the condition each act as they do
       alone.

Both clock trees are built by the flow. The tree builder gives the clock
gates of ``clk`` a tree of their own and the ungated flip-flops another,
and balances the two with delay buffers. A gate whose registers spread
over more than 100 um is copied for each 100 um band of them, so that no
gated tree spans the block. After the tree is built, leaves whose
flip-flops see more than 40 ps of slew are split, leaves and gates whose
flip-flops arrive more than 20 ps after the mean get a branch of their
own from higher up the tree, and gates more than 20 ps early move to a
later net nearby. The SRAM clock pins hang on the register tree, each
by a string of buffers from the level above its nearest leaf that comes
closest to its target: the segment store's eight macros 50 ps before the
flip-flops' mean, the others 30 ps before. An SRAM more than 10 ps from
its target once every string is built tries each level again. Before
its setup repair the tree stage takes useful skew with the repair
round's rules: a gate whose registers launch failing paths takes its
clock one buffer earlier, and a gate whose registers capture them gets
up to three delay cells on its clock input, each only while the gate's
own launches stay better than its captures and while its flip-flops'
latest clock, with the cell's delay, stays within 20 ps after the
flip-flops' mean. The repairs at the tree stage and at global route
leave every buffer and delay cell of the trees as built.

Port registers are held within 47.2 ps (5% of the period) of the
flip-flops' mean arrival at every corner. On the placement estimate, one
more than 30 ps off moves to a leaf of its clock domain within 40 um
whose flip-flops arrive within 15 ps of the mean. On the routed and
mended database, the clock buffers above a port register that still
arrives more than 42.2 ps after the mean take their SLVT view, from the
leaf up, one corner a session in three sweeps of SS, TT and FF, the last
of which only checks (``eco/skew.sh``; ``eco/finish.tcl`` applies the
swaps). The SLVT view has the layout, pins and wires of the LVT one, so
the step needs no routing. Where a swap takes a hold endpoint under 2 ps,
the capture clock is advanced too, and where it takes a setup endpoint
under 10 ps (or under the mended database's worst slack, where that is
lower), the launch clock; a swap that still leaves an endpoint under its
floor is taken back, the buffer nearest the root first, and is not tried
again.

``clk`` has these targets at SS:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Target
     - Limit
   * - Latest arrival at a flip-flop or SRAM
     - 460 ps
   * - Spread of the latest arrivals at the flip-flops
     - 60 ps
   * - SRAM clock against the flip-flops' mean arrival
     - 100 ps before to 20 ps after

The insertion limit keeps the 5% derate on the unshared part of a path
below 23 ps. It is the 436 ps that the tree reaches on placement
parasitics plus 20 ps for routing, the difference seen between the clock
tree stage and the routed database of the earlier tree. The
SRAMs are clocked early on purpose, because their read paths into the
decision logic are the longest in the block. ``rclk`` has at most 300 ps
of insertion and 120 ps of spread. The flow reports arrivals at every
clock pin, and ``scripts/check_clock_tree.py`` holds them to these
targets.

Every flip-flop is scanned (16 chains, chains 0 to 14 on ``clk``, chain 15
on ``rclk``) and every register bank with an enable is clock gated through
``cdsc_clock_gate``, whose test enable is ``scan_en``. No chain ends on a
synchronizer's first stage.

Unit interfaces
===============

Signals between units are active high and registered at the sending
unit's output unless a row says otherwise.

Lookup request (``cdsc_fingerprint`` to ``cdsc_lookup``, loaded at edge 6)
--------------------------------------------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Signal
     - Meaning
   * - ``req_valid``
     - a chunk of 64 bytes or more ended, or may end (provisional)
   * - ``req_provisional``
     - the end is provisional (the cycle after the chunk's last beat is idle)
   * - ``req_fingerprint[63:0]``
     - fingerprint with the length folded in
   * - ``req_peer[3:0]``, ``req_length[11:0]``, ``req_chunk_id[10:0]``
     - chunk peer, length in bytes, chunk ID
   * - ``req_age[10:0]``
     - the chunk's age at edge 6 of this request, saturated at 2,047
   * - ``held_commit``
     - the last provisional chunk has ended (a valid beat of another peer)
   * - ``held_drop``
     - the last provisional chunk goes on (a valid beat of the same peer)

``held_commit`` and ``held_drop`` travel through the same pipeline as the
requests, so they reach the lookup in stream order. ``held_drop`` and a
real ``req_valid`` of the same chunk can come in one cycle.

Decision record (``cdsc_lookup`` to ``cdsc_egress``, the decision register)
---------------------------------------------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Signal
     - Meaning
   * - ``dec_valid``
     - a committed decision, loaded at edge *d*
   * - ``dec_chunk_id[10:0]``, ``dec_length[11:0]``, ``dec_peer[3:0]``
     - as in the request
   * - ``dec_kind[1:0]``
     - 1 literal, 2 new, 3 reference (the ``m_axis_tuser`` codes)
   * - ``dec_parked``, ``dec_park_index[5:0]``
     - the chunk is parked in this entry (``dec_kind`` is then 3)
   * - ``dec_seq[19:0]``, ``dec_offset[5:0]``
     - position of a new chunk or of the referenced fingerprint
   * - ``dec_age[10:0]``
     - the chunk's age at edge *d*; the egress drops a record with an
       age above 1,015

Park read port (``cdsc_egress`` and ``cdsc_park_queue``)
--------------------------------------------------------

The egress drives ``park_read_valid`` and ``park_read_index[5:0]`` in
cycle *n*; the park queue returns ``park_read_verified``,
``park_read_seq[19:0]`` and ``park_read_offset[5:0]`` from its registers
in cycle *n* + 1, and frees the entry at the end of cycle *n* + 1. A
verification that completes in cycle *n* + 1 or later is discarded.

Configuration and counters (``cdsc_regs``)
------------------------------------------

``cfg_hist_base[30:0]`` (address bits 39:9) and ``cfg_window_log2[4:0]``
are the ``clk``-domain copies. Counter events are one-cycle pulses in the
``clk`` domain: ``count_chunk``, ``count_new``, ``count_reference``,
``count_literal`` (from the egress, for fingerprinted chunks as they
leave), ``count_parked`` (lookup), ``count_spill``, ``count_refill`` and
``count_axi_error`` (AXI master).

AXI master (``cdsc_axi_master`` and the core)
---------------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Signal
     - Meaning
   * - ``spill_req_valid``, ``spill_req_ready``, ``spill_req_addr[39:0]``
     - a spill burst's address (valid and ready handshake)
   * - ``spill_beat_valid``, ``spill_beat_ready``, ``spill_beat_data[255:0]``
     - the spill's 16 data beats in order, from the open macros
   * - ``spill_done``
     - pulse for each B response, in AW order
   * - ``refill_req_valid``, ``refill_req_ready``, ``refill_req_addr[39:0]``
     - a refill burst's address
   * - ``refill_beat_valid``, ``refill_beat_ready``, ``refill_beat_data[255:0]``
     - R beats in order, 16 a refill; ``axi_rready`` follows
       ``refill_beat_ready``
   * - ``core_reset``, ``system_reset``, ``axi_drained``
     - resets in, drain done out

Floorplan and power grid
========================

The die is 322.92 by 163.62 um and the core 318.60 by 159.30 um, 2.16 um
in from the die edge. The outline was fixed at RTL freeze, where the
synthesized cells (with every flip-flop at its scan size) and the macros
fill 52% of the core, and the floorplan script takes it as fixed numbers.

The 18 macros stand unrotated in one row of ten columns along the north
core edge, ending at the east edge, west to east: ``u_delay_m0``,
``u_delay_m1``, the four index ways (``lo`` above ``hi``), and the four
pairs of resident and open segment macros (resident above open). Each
column is the macro width plus an 8 um channel on its west side, where the
pins face and their wires and hold buffers lie. The channels carry a soft
placement blockage. Every macro's bottom edge lies on the 0.048 um M4
track grid, so that its pins land on tracks, and the two macros of a
column stand 0.96 um (20 M4 tracks) apart, because a wire into a pin on
the bottom edge of the northern macro otherwise breaks the spacing to the
southern macro's obstruction. Each macro has a 1 um halo. The logic fills
the south band under the row and the west end.

.. list-table:: Pins
   :header-rows: 1

   * - Edge
     - Layer
     - Ports
   * - West
     - M4
     - ``s_axis_*``
   * - East
     - M4
     - ``m_axis_*``
   * - North
     - M5
     - ``axi_*``
   * - South
     - M5
     - ``reg_*``, ``clk``, ``rclk``, ``rst_n``, ``rrst_n``, ``scan_*``
   * - Straps
     - M9
     - ``VDD``, ``VSS``

.. list-table:: Power grid
   :header-rows: 1

   * - Layer
     - Width
     - Pitch of each net
     - Purpose
   * - M1, M2
     - 0.018 um
     - every row
     - cell rails
   * - M5
     - 0.12 um
     - 5.4 um
     - core straps
   * - M5 over macros
     - 0.12 um
     - 2.16 um
     - macro supply pins on M4
   * - M6
     - 0.288 um
     - 5.4 um
     - core straps
   * - M7
     - 0.544 um
     - 21.6 um
     - core straps
   * - M8, M9
     - 1.6 um
     - 10.8 um
     - core straps; M9 are the block's supply pins

The parent supplies the block through bumps on the M9 straps. The IR-drop
result holds for a 16 um VDD or VSS pad on every second strap of its net
(every 21.6 um), in two rows at a quarter and three quarters of the core
height (y = 41.99 um and 121.64 um). The parent must place its bumps at
least as densely, and its own drop adds to the block's.

Size
====

The planned size was about 50,000 standard-cell instances and 18,500
flip-flops. The first synthesis of the full design at ``PARK_DEPTH`` 32
gave 79,002 cells and 24,239 flip-flops; at 16 it gives 73,888 cells and
22,369 flip-flops, and placement (run ``place-d`` in ``runs/``) holds
75,393 standard cells without taps. Each park entry costs about 97
flip-flops and 300 cells, so no depth from 16 to 48 comes near 50,000.
``PARK_DEPTH`` is set to 16, the depth nearest the plan, and the planned
size is corrected to about 76,000 placed instances. The design is neither
padded nor cut to reach a figure. The decision queue lanes, the retired
slot state and the spill hold (see Egress and History in DRAM) took
``make synth`` from 73,906 cells and 22,369 flip-flops to 75,845 cells and
22,499 flip-flops, an estimate until a placement is run on them. The
table is from the synthesis of run ``place-c``, before the ingress registers were kept ahead of the Gear
tables, which took 314 flip-flops from the chunker.

.. list-table:: Flip-flops by structure, ``PARK_DEPTH`` 16
   :header-rows: 1

   * - Structure
     - Planned
     - Synthesized
   * - Decision queue and egress (130 records of 52 bits, per-peer state,
       pin registers)
     - about 5,500
     - 8,065
   * - Delay line sideband (1,017 x valid and peer) and crossing registers
     - 5,120
     - 5,422
   * - Park queue (16 entries)
     - about 1,650
     - 1,647
   * - Stream and AXI pin registers, reset synchronizers
     - about 1,000
     - 1,874
   * - Segment store, history, lookup, index
     - about 1,200
     - 2,666
   * - Chunker, fingerprinter, AXI master, registers
     - about 2,500
     - 3,009
   * - Total
     - about 17,000
     - 22,683

The combinational logic is larger than planned mainly because of the
eight Gear tables (256 words of 32 bits each, about 9,900 cells) and the
decision queue's read multiplexer. ASAP7 flip-flops have an inverted
output only, which adds about 9,600 inverters.
