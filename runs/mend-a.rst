============================================================
mend-a: the mend after the repair round's route, on repair-j
============================================================

A stage after the repair round's route (``eco/mend.sh``, ``eco/mend.tcl``,
``eco/mend_procs.tcl``, ``eco/mend_settings.tcl``): the routed database's
last misses on its own extraction, fixed on that database with the wires
of unchanged nets kept, before fill and the final views. It runs at both
levels, in the frozen block's round and in the kit-update ECO's.

* Extraction of ``routed.odb`` in a session of its own (``eco/extract.tcl``
  into ``mend/``), as the round does for its start.
* Setup: the cells of each path under +5 ps at SS take the SLVT view of
  the same layout (no placement or wire change), then the parasitics are
  read again, since a swap leaves the estimator inconsistent; up to three
  rounds.
* Slew and capacitance: design repair with a 5% margin.
* Hold: a delay cell (``HB1xp67``) on each endpoint under +5 ps at FF
  whose setup at SS keeps 30 ps, in three passes.
* Legalization with every unchanged cell locked, then the wires of the
  changed nets and of the signal nets on every standard cell within
  1.08 um (four rows) of a changed cell are destroyed; incremental global
  route (``-start_incremental`` before the changes, ``-end_incremental``
  after) and detailed route.
* A pin of an unchanged net without an access point (``DRT-1231``) stops
  the router; ``eco/mend.sh`` then runs the stage again with that pin's
  net destroyed as well, up to four attempts.

mend-a: the frozen block
========================

``make build/flow/final.gds`` at 6d3b8e0's scripts, 8 threads, on
``repair-j``'s ``routed.odb`` (the repair round's cached result; its
hashes are unchanged). Logs: ``build/flow/repair/logs/mend_1.log`` and
``mend_2.log``; excerpts in ``runs/mend-a/mend_log.txt``.

Before the mend, on the routed database's extraction
(``runs/mend-a/mend_before.txt``): hold at FF -0.5 ps on one reg-to-reg,
-0.6 ps on one input and -0.5 ps on one SRAM-write endpoint; no setup
endpoint under 0.

* Setup: no path under +5 ps, so no cell was swapped.
* Design repair found 1 slew violation inside its 5% margin and buffered
  that net.
* Hold: 8 endpoints under +5 ps got one delay cell each, among them the
  SRAM write pin ``u_resident_m1`` ``wd_in[40]`` that ``signoff-g``
  failed; the next two passes found none. On the estimate
  (``runs/mend-a/mend_estimate.txt``) no endpoint fails, hold at FF
  +5.2 ps.
* 9 cells added; 18 changed nets and 435 neighbouring nets routed again.

Route:

* Attempt 1 stopped in the router's first iteration, 27 minutes after
  the session started, on ``[ERROR DRT-1231] Pin
  u_axi_master.aw_hold_addr\[37\]_reg/SE does not have access point``,
  on a scan-enable branch that the mend had not changed.
* Attempt 2, with that net's wire destroyed too: 1,277 violations after
  the first iteration, 112, 58, 4, 4 and then none after the sixth;
  32.8 minutes in the router, peak 41.0 GB (the whole route of
  ``repair-j``: 70 minutes, 38.7 GB).

After fill, on the flow's extraction (``runs/mend-a/eco_after.txt``,
``build/flow/reports/final_summary.txt``): no failing endpoint in setup or
hold at either corner; worst setup +12.2 ps at SS (+10.3 ps on
``repair-j``), worst hold +3.2 ps at FF (-0.6 ps on ``repair-j``).

signoff-h: the sign-off after the mend
=======================================

``make signoff-block SIGNOFF_FLAGS=--record
SIGNOFF_OUT=build/signoff/signoff-h`` in the working build folder (not a
clean clone), on ``mend-a``'s final database
(``runs/signoff-h/signoff_excerpt.txt``, ``runs/signoff-h/verdicts.txt``,
``runs/signoff-h/slack_items.txt``): SIGNOFF FAIL, 26 checks passed.

* Slack: every item passes. Setup +12.2 ps at SS in mode func
  (``u_segment_store.read_select[2]`` into ``dec_seq[16]``), +204.7 ps in
  mode shift; hold +3.2 ps at FF in both modes (``dec_slot[0]`` into
  ``u_segment_store.slot_filling[5]``), +13.0 ps at SS. The check failed
  only on the pending row for hold (-0.5 ps on ``signoff-g``), under which
  nothing fails now; the row is removed.
* Clocks (open): 85 of 903 port registers over 47.2 ps from the mean at
  SS (53 at TT, 49 at FF), worst ``u_axi_master.r_data_reg[230]`` at
  +63.7 ps (65, 53 and 34 on ``signoff-g``).
* Routing, DRC, LVS, IR drop (2.04%), electrical (no slew pin over), the
  bench, coverage, mutants, gate-level runs, equivalence and the SDC checks
  pass.
* Own checks: floorplan, cells (3.69% SLVT of 89,337 cells), scan shift
  and reset simulation pass; the clock tree check fails (spread 135.5 ps,
  insertion 443.4 ps; ``runs/signoff-h/final_tree_arrivals.txt``).

With the hold row removed, the only failing check left is under a pending
row, so the same figures give SIGNOFF OPEN; no run was made to show it.
The setup slack of +12.2 ps is the margin that the kit update starts from
at the frozen level; on ``eco-e`` the updated rules took the worst path
to -20.2 ps before the ECO's repair.

mend-a at the ECO level, on eco-c
=================================

The same stage by hand on ``eco-c``'s routed database (``build/eco``,
``ECO_KIT_DIR=build/eco/kit``, 8 threads), so that the ECO's misses of
``eco-d`` are taken by it before the ECO runs again on the mended frozen
database; ``make`` would instead rebuild the ECO from the new frozen
``final.odb``.

* Setup: 13 cells on the paths under +5 ps took their SLVT view; worst
  setup at SS then +8.6 ps on the estimate.
* Design repair buffered 5 nets (5 slew violations inside the margin).
* Hold: 118 endpoints under +5 ps got a delay cell in the first pass, 2
  in the second and 1 in the third; 1 endpoint was left (no setup room or
  a port), at +2.9 ps. On the estimate no endpoint fails
  (``build/eco/reports/mend_estimate.txt``).
* 126 cells changed; 249 changed nets and 5,480 neighbouring nets to
  route.

Route (``build/eco/logs/mend_1.log``, excerpts in
``runs/mend-a/eco/mend_log.txt``): 13,086 violations after the first
iteration and 974 after the second; in the third, 51 minutes after the
session started, ``[ERROR DRT-1231] Pin
u_lookup.stage9_fingerprint\[34\]_reg/D does not have access point``, on a
net that the mend had not changed or freed. The second attempt was
stopped by hand in its repair step, so that the frozen block's sign-off
could run (the router's 41 GB leave no room beside it), and the ECO was
then started again on the mended frozen database (below). The mend has no
routed result at the ECO level.

What it shows: with 126 changed cells the halo freed 5,480 nets, whose new
wires gave 13,086 violations in the first iteration against 1,277 on the
frozen block, and the iterations that repair them route unchanged nets
again, where the router finds pins without an access point. Each such
stop costs a new session of about an hour at this size.
