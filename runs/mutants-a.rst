===================================================
mutants-a: a bench run for the slot retirement
===================================================

``signoff run signoff/creede_dsc.toml --only bench,mutants --out
build/signoff/mut18`` on the working tree of the commit that adds the run
``retire_peers`` to ``tb/creede_dsc_tb.sv`` (RTL and layout unchanged):
SIGNOFF PARTIAL, as ``--only`` gives.

The survivor
============

Mutant 18 of ``signoff-j`` forces the peer match of the slot retirement on
one resident slot (``rtl/cdsc_segment_store.sv``, line 182: ``retire_valid
& (slot_peer[slot] == retire_peer)`` stuck at 1): a close of any peer then
retires that slot whenever it fills or holds a segment. No bench run had a
resident segment of one peer in every slot while another peer closed
segments, so the loss showed nowhere.

The run
=======

``retire_peers``, written from the design plan's section on segments (a
close retires only the closing peer's slots; refills take slots in turn):

* With a window of four segments, segments 0 and 1 of peers 0 to 7 are
  refilled one at a time into all sixteen resident slots.
* Peer 8 then closes its segments 3 and 4, which by the plan retire only
  its own slots at ring positions 0 and 1.
* A hit on each of the sixteen segments must then verify with no refill
  read, and the counters must read 16 chunks parked, 21 spills and 16
  refills.

The bench allows at most twelve entries, and ``design.json`` had twelve,
so the run follows ``refill_order`` in one entry
(``+test=refill_order+retire_peers``); the bench resets the design between
the two.

A first version used two peers and two resident slots. It failed on a
copy of the RTL with the mutation applied to every slot by hand, but the
sign-off's mutant still survived, since the mutation sits on one slot of
the unrolled loop; the run now fills every slot.

Results
=======

* Bench: 16 of 16 items pass, ``test=refill_order+retire_peers`` among
  them; stream rate 8.000 bytes a cycle, stream delay 1,024 cycles and
  decision latency 12 cycles, as in ``signoff-j``.
* Mutants: 28 of 30 caught (93.3%, at least 85), mutant 18 by
  ``test=refill_order+retire_peers``; 19 of 20 in control (95%, at least
  70); one mutant set aside (an SRAM address pin, as in ``signoff-j``).
  Survivors 1, 25 and 91 remain (README, Open).
* With the two closes of peer 8 left out of the run, a copy of the RTL
  with the mutation on one slot or on all passes it, so the run's failure
  on the mutant comes from the other peer's close.
