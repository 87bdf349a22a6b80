=============
Design review
=============

Each fault below was shown on the plan with a concrete failing case. The
table gives the case, its severity, the fix that the plan now carries or
the reason for none, and the test or run that covers it. Bench runs are
named by their ``+test=`` argument. Rows 1 to 10 come from the review of
the plan, rows 11 to 13 from a second review, and rows 14 to 17 from the
model checking described below.

Faults
======

.. list-table::
   :header-rows: 1
   :widths: 4 40 10 28 18

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Peer 0 sends 48 new chunks and ``rst_n`` falls while 30 of them are
       still in the delay line. After reset the fill count starts again at
       0, and a resend of chunk 18 hits the old index entry (0, 0, 18),
       verifies against the old open-slot word and leaves as a reference
       to data that the far end never received. After power-up the same
       words read as unknown.
     - critical
     - The index is swept invalid after ``rst_n`` (design plan, section
       Index). Chunks decided during the sweep leave as literals, and an
       open-slot hit needs its offset below the fill count.
     - ``reset_resend``, four-state reset simulation
   * - 2
     - A spill has its address and 6 of its 16 W beats accepted, a refill
       is owed 16 R beats and a B is outstanding when ``rst_n`` falls.
       After release the next spill's first 10 beats complete the old
       burst, the old B releases a refill early, and the old R beats shift
       every later refill.
     - critical
     - The AXI master drains before it resets. It sends no new address,
       completes every W burst whose AW it has put on the pins, with
       ``axi_wstrb`` zero for data it no longer holds, and accepts and
       drops every B and R. No W beat is sent before its AW is valid.
     - ``axi_reset``, with each channel stalled in mid-burst
   * - 3
     - Peer 3 inserts a chunk and peer 5 later sends the same bytes. The
       way matches on its tag alone, so peer 5 receives a reference into
       the history of peer 3, or parks and refills without end.
     - high
     - A way hits only when its peer equals the chunk's peer.
     - ``two_peers``, model unit tests
   * - 4
     - A 2 KB chunk spread over 1,009 cycles is decided at cycle 1,021. The
       lookup inserts it because its first beat has not left, but the
       egress has already sent that beat as a literal. The far end misses
       the new chunk and every later reference to it.
     - high
     - Lookup and egress apply one cutoff, K = 8 cycles before the first
       beat is loaded into the egress pin registers, counted from the same
       beat stamp. A decision after the cutoff is dropped and never
       inserted.
     - ``cutoff``, ``lookup_pipeline.m``
   * - 5
     - ``rrst_n`` pulses during traffic, the core sees ``HIST_BASE`` 0 and
       the reset window, and the next spill writes outside the history
       region. A window raised during traffic lets a reference to a
       segment that the far end has dropped pass the window check.
     - high
     - The core's copies of ``HIST_BASE`` and ``WINDOW_LOG2`` load only
       while ``rst_n`` holds the core in reset.
     - ``config``, ``registers``
   * - 6
     - The delay-line sideband, the decision queue and the park queue
       alone need about 14,000 flip-flops, more than the 13,000 first
       planned, and the core at 52% grows to about 48,000 um2.
     - high
     - A flip-flop budget for each structure, and area and outline derived
       again from it.
     - cell count of the first synthesis, placed utilization
   * - 7
     - When ``axi_wready`` is seen only through a pin register, beat 0
       transfers at edge *e*, the output register cannot load beat 1 at
       that edge, and beat 0 transfers twice.
     - high
     - Each ready input selects the next word of its channel's output
       registers in the same cycle, and those registers are placed beside
       their pins.
     - ``ready``, AXI port budget at sign-off
   * - 8
     - A 200-byte chunk of peer 3 ends at cycle 0, the stream is idle for
       20 cycles, and peer 5 arrives at cycle 21. The end of the chunk is
       known only then, and its decision comes at cycle 33.
     - medium-high
     - A provisional lookup starts on the first idle cycle after a chunk of
       64 bytes or more. Its result is held, committed on a peer change and
       dropped when the same peer goes on. A one-beat lookahead covers the
       peer change without a gap.
     - ``idle_peer``, decision latency of ``workload``
   * - 9
     - Eight 256x64 macros with their channels need 174 to 198 um against
       a middle third of 99 um, and the two 256x128 macros cannot be
       stacked in 149 um.
     - medium
     - One row of ten 84 um macro columns along the north edge, with the
       logic in a 60 um south band and at the west end.
     - placed floorplan, floorplan check script
   * - 10
     - SDFHx1 in LVT is 17 ps slower from clock to output and 4 ps slower
       in setup than in SLVT, so a path closed with SLVT flip-flops loses
       about 22 ps when the kit update bans them.
     - medium
     - The frozen design uses no xp33 cell and no SLVT flip-flop, latch or
       clock gate, and is closed with about 30 ps of setup slack at SS.
     - banned-cell check of the frozen database, ECO sign-off run
   * - 11
     - A chunk of 0xFF 0xFF 0xFF 0xFF followed by zeros brings both CRC
       registers to zero, so chunks of this form with different lengths
       share both CRCs and, without more, one fingerprint. One leaves as a
       reference to the other.
     - high
     - The chunk length is folded into bits 11:0 of the fingerprint.
     - ``ff_zeros``, ``vectors`` (the 104-byte and 96-byte chunks of
       ``tests/cases/chunk_expect.hex``), model unit tests
   * - 12
     - ``rst_n`` and ``rrst_n`` are asserted together at power-up or as a
       system reset. The AXI master waits in its drain for B and R
       responses that the fabric, itself in reset, never sends, so the
       core stays in reset.
     - critical
     - When both resets are asserted together (the system reset condition
       of the interface specification), the master clears its outstanding
       counts at once instead of draining.
     - ``axi_reset``, ``config``
   * - 13
     - A wrapping beat stamp comes round during a long idle gap inside a
       chunk. The chunk then looks young, is inserted after its first beat
       has left, and the far end misses it.
     - high
     - No wrapping stamp is used. The chunker keeps an age for each chunk
       that saturates at 2,047 cycles.
     - ``cutoff``
   * - 14
     - Segment *s* of a peer closes, and the AXI master takes its spill
       from the queue and starts to read it into its buffer. A hit on *s*
       then parks and requests a refill. The spill is neither queued nor
       waiting for its B, so the refill's AR is sent, reads the ring slot
       before the spill is written, and fills the slot for *s* with the
       segment *s* - *W* or with unwritten memory. Parked and later hits
       on *s* are verified against the wrong fingerprints.
     - high
     - For rule 3 a spill is pending from the close of its segment until
       its B response, including while the master reads it and while its
       address waits. The history unit keeps a segment queued until its
       reads start and in the outstanding list from then until its B.
     - ``history_messages.m``, ``ready``
   * - 15
     - A hit on closed segment *s* parks and its refill address is
       accepted, but the fabric holds the read data. The peer closes
       segments *s* + 1 and *s* + *W*, whose spill writes the same ring
       slot, and the fabric serves that write first, as AXI allows. The
       refill returns the fingerprints of segment *s* + *W* into the slot
       for *s*, and the parked hit is verified against them.
     - medium
     - The spill of segment *n* of a peer is not taken from the queue
       while a refill of segment *n* - *W* of that peer is queued or under
       way, and the round robin takes another peer's spill instead. When
       *n* closes, that refill is the only retired slot of the peer still
       filling, so the segment store marks the slot, and the mark holds
       the spill until the slot's 16th beat is written. The refill does not
       wait for the spill, so the hold always ends.
     - ``refill_order``, ``history_messages.m``
   * - 16
     - A resident slot holds segment *s* of a peer and is not taken for
       another refill. After 2^20 segments the sequence number *s* comes
       round into the window again, and a hit on *s* is verified against
       the fingerprints of the previous pass.
     - medium
     - The insert that closes segment *n* of a peer retires every slot of
       that peer whose sequence number has the ring position of *n* + 1,
       which is segment *n* + 1 - *W*. Lookups neither find a retired slot
       resident nor join its refill, and a refill under way for it
       completes retired. Parked hits that name the slot are still
       verified against it, and taking the slot for a new refill clears
       the state.
     - ``seq_wrap`` (a testbench deposit starts the peer's segment counter
       just below 2^20), ``retire_peers``, ``history_messages.m``
   * - 17
     - A repeated chunk whose age passes 1,015 cycles before its decision
       hits a closed segment and is parked. The egress drops the late
       decision and never reads or frees its park entry, so the entry and
       the resident slot that it names are held until ``rst_n``. Once every
       entry or slot is held, every parkable hit leaves as a literal.
     - high
     - A decision after the cutoff is a literal. It takes no park entry,
       starts no refill and takes no resident slot. The lookup turns a
       parkable hit past an age of 1,015 into a literal.
     - ``lookup_pipeline.m``, ``cutoff``

Model checking
==============

The ordering rules of the history manager are checked by two Murphi models
in ``model/murphi``, which ``make model`` builds with rumur, compiles with
``-O2 -mcx16`` and runs together with the reference model's unit tests. A
run fails on an error, a crash, or when it passes five minutes. Each rule
of rows 14 to 17 is a constant in its model, and setting it false gives the
counterexample of that row.

.. list-table::
   :header-rows: 1
   :widths: 20 46 14 10

   * - Model
     - Size
     - States
     - Time
   * - ``history_messages.m``
     - 1 peer, *W* = 2, segments of 2 fingerprints, 4 sequence numbers,
       2 fingerprint values, 2 resident slots, 2 park entries, 2 chunks
       between lookup and egress, 2 spill bursts waiting for B
     - 722,283
     - 31 s
   * - ``lookup_pipeline.m``
     - 2 peers, 1 index set of 2 ways, 2 fingerprint values, *W* = 2,
       segments of 2 fingerprints, 2 resident slots, 2 park entries,
       2 records between lookup and egress, a refill buffer of 2 beats
     - 9,590,836
     - 119 s

Times are for three threads. The message model decides a chunk in one
step and lets the index name any position in the peer's window, which
covers stale entries and partial-tag collisions. It exchanges NEW,
REFERENCE and LITERAL with a far end that appends new chunks and keeps *W*
segments, and spill and refill bursts with a memory that orders reads
against writes only through B. It checks that every slot and park entry is
owned by its own segment, that spills and refills carry the data of their
own segment and pass of the sequence numbers, that new chunks reach the far
end at their append position and references name the fingerprint the far
end holds, and that every parked hit, refill and spill can complete.

The pipeline model steps one clock edge at a time through the lookup
stages of the plan, the index, open and resident macros with the
priorities the plan gives, the park queue, spills, refills and the egress
cutoff. It checks the same ownership and order, that no insert overwrites
an open-slot word before the spill has read it, that lookup and egress
agree on the cutoff, and that a park entry is always held by a chunk on its
way to the egress.

The models leave out the following.

* Two peers in the message model, which run past five minutes. Peers share
  slots, park entries and bursts in the pipeline model only.
* Provisional lookups and held results in the pipeline model. They take
  the macros at lookup priority and write nothing before their commit,
  which the model treats as a lookup.
* Wrapping sequence numbers, fingerprint data and partial tags in the
  pipeline model, which names a segment by its age. The message model
  covers them.
* Stalls of single AXI channels in the pipeline model, whose fabric
  stalls all channels together, and progress, which it checks through
  ownership invariants instead of liveness.
* The index sweep, ``rst_n`` and ``rrst_n``, which the bench covers.

The models also fix these points, which the plan leaves open. Refill
writes go ahead of parked-hit verify reads on the resident macros, and
both yield to the lookup's verify read. Write bursts of one AXI ID take
effect in order. In neither model did the egress check of rule 5 turn a
reference into a literal, and the pipeline model asserts that it never
does, so the check guards only against a disagreement between lookup and
egress.
