===============================================================
skew-a to skew-c: the port register step after the mend
===============================================================

The frozen block's last open class at sign-off was the port register
skew (``signoff-j``: 85 of 903 port registers more than 47.15 ps after
the mean ``clk`` arrival at the flip-flops at SS, 53 at TT, 49 at FF,
worst ``u_axi_master.r_data_reg[230]`` at +63.7 ps). The late ones hang
on east leaves of the register tree whose parents arrive late
(``runs/mend-b.rst``). Moving leaves on the routed database made them
later once routed (``mend-b``), so this step changes no wire: the clock
buffers above a late port register take their SLVT view, which has the
layout, pins and wires of the LVT one (``eco/skew.sh``,
``eco/skew.tcl``, ``eco/skew_procs.tcl``, ``eco/skew_settings.tcl``;
``eco/finish.tcl`` applies the list of swaps before fill). It runs after
the mend, on the mended database's own extraction, one corner a session,
since sign-off measures each register's arrival at one corner at a time.

The measure
===========

Sign-off measures a port register's clock arrival without the derates,
the mean of the late and early rising arrival, against
``mean_clock_arrival clk``. A session that reads ``signoff-j``'s
extraction of ``mend-a``'s final database and measures so
(``nominal_arrival`` in ``eco/skew_procs.tcl``) gives 85 over at SS,
worst +63.7 ps, and 53 at TT, as sign-off does; at FF it gives 47
where sign-off gives 49. The step's own count uses 47.2 ps, the flow's
``port_skew_limit``, where sign-off's limit is 47.15 ps (5% of 943 ps).

Trials on ``signoff-j``'s extraction
====================================

Sessions that read ``mend-a``'s final database and ``signoff-j``'s
extraction (scripts under ``/tmp``, not kept) swapped, for each port
register more than 42.2 ps late at SS, the lowest LVT buffer of its
clock path, pass after pass, with no timing check:

* SS: 42 leaf buffers in the first pass (85 to 49 over), then 7, 2 and
  1 buffers higher up: 0 over, worst +41.4 ps, 52 buffers in all
  (``BUFx8`` 42, ``BUFx12f`` 10).
* The same 52 swaps at TT: 0 over (worst +44.2 ps); at FF: 10 over
  (worst +48.1 ps); one more buffer took FF to 0.
* Hold at SS fell from +13.0 ps to -2.2 ps, on one scan path:
  ``u_egress.stage2_data[62]_reg/QN`` to ``dec_offset[2]_reg/SI``,
  whose launch clock passes ``clkbuf_3_6_0``, ``clkbuf_4_12_0`` and
  ``clkbuf_6_49_0`` of the register tree, all swapped, while its capture
  clock comes through the decision queue's clock gate. Setup at SS stayed
  at +12.2 ps.

So the step checks hold and setup after each pass and takes a swap back
where an endpoint falls under its floor. Sessions of the step's scripts
in a scratch folder of the build cache, before the runs below, tried the
take-back: taking back every swap on the failing launch path at once left
7 over at SS (three swaps taken back for one endpoint); taking back only
the pass's swaps, then the one nearest the root first, and trying the
next buffer up for a register whose buffer was refused, left 0 over at
SS and TT and between 0 and 10 at FF, as the FF session's swaps near the
root were kept or, in a later session at SS, taken back.

The runs through ``make``
=========================

Each ran ``make finish gds`` with 8 threads on the frozen round's cached
``mended.odb`` (``mend-a``), so only the new step, the finish stage and
the GDS ran. Each session reads one corner's Liberty views
(``flow/corner_liberty.tcl``, shared with the hand-off views) and the
round's extraction; hold is timed with the scan inputs free, as the
mend does.

``skew-a`` (stopped): sweeps of SS, TT and FF, two of them; a swap whose
launch clock path reaches a hold endpoint under 2 ps is taken back, the
one nearest the root first, and a hold endpoint that a swap takes under
the floor first gets its capture clock advanced (the lowest LVT buffer of
the capture path below the shared part). At SS it reached 0 over in
four passes, advancing ``clkbuf_3_7__f_u_lookup.decision_clock`` for
``dec_offset[2]``; at FF a pass left hold at +1.7 ps and took nothing
back. The cause: the walk up a register's clock path stopped at the
first cell that is no buffer, so a launch flip-flop behind a clock gate
that hangs on the register tree never showed the swapped buffers above
the gate. It was stopped; the walk now passes clock gates and delay
cells.

``skew-b`` and its sign-off ``signoff-k`` (``make signoff-block``, 8
threads; ``runs/signoff-k/signoff_lines.txt`` and ``hold_ss.txt``): 55
swaps. Sign-off: SIGNOFF FAIL, 26 passed.

* Port registers: 0 over at SS and TT; 3 of 903 at FF, worst
  ``u_axi_master.r_data_reg[230]`` at 47.19 ps against 47.15 ps.
* Hold: -1.9 ps at SS in both modes on the same scan path
  (``stage2_data[62]`` to ``dec_offset[2]/SI``), one endpoint. Setup:
  +8.9 ps at SS, into ``u_park_queue.entry_verified[0]``.
* Cause of both: the second sweep's TT session swapped
  ``delaybuf_80_clk``, the first buffer of the register tree, which the
  SS session had not seen, since no session came after it at SS. The
  same second sweep had taken back at SS six swaps that the FF session of
  the first sweep had kept (``delaybuf_81`` to ``delaybuf_83``,
  ``clkbuf_regs_0_clk``, ``clkbuf_0_clk_regs`` and ``clkbuf_1_1_0``, all
  for that scan path), which left FF at the limit.

``skew-c`` (the step of bccfedb, whose scripts it ran): endpoints that
a pass's swaps take under a floor get the other end's clock advanced, the capture clock for
hold and the launch clock for setup, and so do the swaps of the sessions
before, once before the first pass; a swap that still leaves an endpoint
under its floor is taken back and refused for the later sessions; a
third sweep only checks. The setup floor is 10 ps, so that the step
spends at most about 2 ps of the setup slack at SS that the kit update
needs (``signoff-j``: +12.2 ps); the hold floor is 2 ps.

Lines of its sessions: ``runs/skew-c/skew_log.txt``; the 61 swaps kept
and the 10 buffers refused: ``runs/skew-c/swaps.txt``.

* Sweep 1: at SS 52 swaps in four passes and one capture clock advanced
  (``clkbuf_3_7__f_u_lookup.decision_clock``, for ``dec_offset[2]``): 0
  over, worst +41.4 ps, setup +10.1 ps, hold +2.6 ps. At TT one more
  swap; at FF one capture clock advanced and three swaps: 0 over at each.
* Sweep 2: at SS, for the swaps of the sessions before, seven capture
  clocks and one launch clock advanced and five swaps taken back
  (``clkbuf_regs_0_clk``, ``clkbuf_0_clk_regs`` and ``clkbuf_1_1_0``
  for the scan path, ``clkbuf_2_3_0_u_lookup.decision_clock`` for the
  setup of ``dec_offset[4]``, ``clkbuf_2_3_0_clk_regs`` for the setup of
  the input register ``u_axi_master.r_data_reg[209]``); TT and FF then
  swapped two more each, near the root, FF ending at +45.6 ps.
* Sweep 3, checks only: at SS two clocks advanced and five swaps taken
  back (``delaybuf_80`` to ``delaybuf_83``, the register tree's first
  buffers, for the scan path and for ``r_data_reg[209]``, and
  ``clkbuf_0_u_lookup.decision_clock``, advanced in that session, for
  ``dec_offset[4]``); TT and FF took nothing back. The step ends with 0
  over at SS (+41.4 ps) and TT (+44.2 ps), and 10 over at FF (+48.1 ps),
  by its own count.
* The flow's extraction after fill (``build/flow/reports``): setup
  +10.1 ps, hold +2.6 ps (both at SS, the SRAM read into ``dec_offset[4]``
  and a scan path); ``make clock-tree``: ``clk`` insertion 429.7 ps and
  spread 121.8 ps (``mend-a``: 443.4 ps and 135.5 ps).

Sign-off ``signoff-l`` (``make signoff-block SIGNOFF_FLAGS=--record``, 8
threads; ``runs/skew-c/signoff_lines.txt``): SIGNOFF OPEN, 27 passed;
open: clocks, with 11 of 903 port registers over at FF, worst
``u_axi_master.r_data_reg[230]`` at 48.14 ps against 47.15 ps, and none
at SS or TT. Setup +10.1 ps at SS (func), +204.7 ps (shift); hold +2.6 ps
at SS, +3.7 ps at FF, +10.3 ps at TT, in both modes; the slack, routing,
DRC, LVS, IR drop and every other check pass, the record check writes the
figures (``--record``) and does not compare them. Own checks: floorplan,
cells (SLVT 3.76% of 89,337 cells), scan shift and reset pass; the clock
tree check fails on the spread (121.8 ps against 60 ps).

The port registers that stay late at FF hang on the register tree below
buffers whose SLVT views the step refuses: the scan path from
``u_egress.stage2_data[62]`` to ``dec_offset[2]/SI`` has its launch clock
on that part of the tree and its capture clock behind the decision
queue's clock gate, and at SS it holds only 2.6 ps. Advancing its capture
clock takes the SRAM read paths into ``dec_offset`` under the setup
floor. The swaps would need a delay cell on that ``SI`` pin, which only a
routing stage can add: the next step is to run the port register step
before the mend's hold step, whose delay cells are routed with the mend's
other changes.

A session on the same mended database and extraction (script under
``/tmp``, not kept), with the 61 swaps and the 10 refused buffers all in
their SLVT view, shows the bound: 0 over at SS (worst +23.0 ps) and at
FF (+39.1 ps), no failing endpoint at FF, but 43 hold and 14 setup
endpoints fail at SS (func mode, scan inputs held low). The refused
buffers include the register tree's root string, whose swaps move the
ungated flip-flops earlier against the gated trees; a step before the
mend's hold step would still pick its swaps one by one, and count the
delay cells that each one costs.

The ECO level
=============

The same step runs in the kit-update ECO's round. A trial on ``eco-e``'s
mended database and its extraction with the updated rules (``skew-c``'s
scripts, 4 threads) took the port registers over at SS from 177 to 38,
at TT from 124 to 31: the east half of the register tree is late by more
than the SLVT views of its buffers give, and the setup floor (the ECO's
own +8.3 ps) refuses the swaps near the root. The ECO was not run again
on the new frozen database here.

* Sweep 1: at SS 177 to 38 over (latest +57.3 ps), setup +8.8 ps; at TT
  124 to 31; at FF 74 to 31.
* After the three sweeps: 38 over at SS (+57.5 ps), 36 at TT (+57.2 ps),
  48 at FF (+58.7 ps); setup +8.8 ps at SS, hold +2.7 ps at FF, by the
  step's own count on that extraction.
