=======================================================
eco-e: the kit-update ECO on the mended frozen database
=======================================================

``make build/eco/repaired.odb THREADS=8`` at 6d3b8e0's scripts: the
ECO's repair round (``eco/eco.tcl`` with the updated kit) on the frozen
block's final database, which is now ``repair-j`` with its mend
(``mend-a``, ``runs/mend-a.rst``). Only the repair step ran in this
session: the route of every net takes about 73 minutes and 39 GB, which
could not run beside the frozen block's sign-off ``signoff-h``.

Slack that the ECO must recover, on the mended frozen database extracted
with the updated rules (``runs/eco-e/eco_recover.txt``): setup -20.2 ps at
SS on 47 reg-to-reg endpoints and -14.0 ps on 23 SRAM-read endpoints; no
hold miss. On ``repair-j`` before the mend the same step gave -19.7 ps
(51 endpoints) and -13.0 ps (22), and hold -1.4 ps (``eco-c``).

The round (``runs/eco-e/round.txt``): no banned instance; gate
``_118971_`` clocked one buffer earlier (26.5 ps), three capture gates
(``u_lookup.u_decision_gate``, ``u_stage9_gate`` and ``u_held_gate``)
delayed by one ``HB1xp67`` each; setup repair stopped at -14.4 ps on the
estimate (RSZ-0062), hold at +10.0 ps at FF with no endpoint left to
mend; 281 cells added, 30 removed, 65 resized, 95 swapped in threshold
voltage alone, 42 moved; 829 nets changed.

Route
=====

``make build/eco/routed.odb THREADS=8`` at 6d3b8e0's scripts, after the
records of 0fb1c3c were written: the route of every signal net of the
repaired database (``eco/route.tcl``, 88,760 wires destroyed). Violations
after each iteration: 45,923, 7,800, 6,316, 136, 7, 2, 2 and 0; 77.9
minutes in the router, peak 39.0 GB; no antenna violation
(``runs/eco-e/mend_log.txt``, ``build/eco/logs/route.log``).

Mend
====

``make eco-final THREADS=8`` in the working build folder, at 0fb1c3c's
scripts (those of 6d3b8e0): the mend (``eco/mend.sh``) on the ECO's
routed database, then fill, the final views and the GDS.

Before the mend, on the routed database's extraction with the updated
rules (``runs/eco-e/mend_before.txt``): no setup endpoint fails at SS or
FF; hold at FF fails on 2 reg-to-reg endpoints (-0.9 ps) and 19 inputs
(-14.3 ps, -110.2 ps in total). The new route of every net has moved the
input hold misses from -13.0 ps on 14 endpoints (``eco-d``, on ``eco-c``'s
route) to -14.3 ps on 19, the same class. The "worst" column of a class
with no failing endpoint is wrong (see ``report_path_classes`` in the
README's open items); the failing counts and totals are right.

* Setup: no path under +5 ps, so no cell was swapped.
* Design repair: 4 slew violations inside the 5% margin, 4 buffers.
* Hold: 84 endpoints under +5 ps at FF got a delay cell in the first
  pass and 3 in the second; the third found none. On the estimate
  (``runs/eco-e/mend_estimate.txt``) no endpoint fails; hold at FF is
  +5.0 ps on reg-to-reg and on inputs.
* 91 cells added; 179 changed nets and 4,197 neighbouring nets to route.

Route of the mend (``runs/eco-e/mend_log.txt``):

* Attempt 1 stopped in the router's first iteration, 22 minutes after
  the stage started, on ``[ERROR DRT-1231] Pin
  u_fingerprint.terms_length\[7\]_reg/SE does not have access point``.
* Attempt 2: 9,841 violations after the first iteration, 860 after the
  second, then DRT-1231 on ``u_axi_master.r_hold_data\[211\]_reg/D`` in the
  third (47 minutes).
* Attempt 3: 9,842 and 861, then DRT-1231 on
  ``u_regs.counter_copy\[15\]_reg/SI`` in the third (48 minutes).
* Attempt 4, with the three nets destroyed as well: 9,841, 864, 420, 21,
  5, 5 and 0 violations; 36.9 minutes in the router, peak 41.6 GB; no
  antenna violation. The whole stage took 2 hours 54 minutes, against
  about one hour on the frozen block (``mend-a``).

Each stop came on a flip-flop pin (SE, D, SI) in the router's first or
third iteration; each new attempt destroyed that pin's net as well. The
stage's limit of four attempts was reached exactly, so a fourth such pin
would have stopped ``make``.

After fill, on the flow's extraction with the updated rules
(``runs/eco-e/eco_after.txt``, ``runs/eco-e/final_summary.txt``): setup
+8.3 ps at SS, no failing endpoint; hold at FF -0.6 ps on one input
endpoint, the only failing one. ``check_cells.py`` on the ECO's netlist:
89,679 cells, 3.77% SLVT, no banned cell.

Hand-off views and picture
==========================

``make handoff handoff-check THREADS=3 CPUS=12-14
HANDOFF_DIR=build/handoff-eco-e`` on the ECO's final database, beside the
sign-off run: every view built, each timing model in a session of its
own; the read-back in a fresh session passes, every port a clock, held,
listed or timed at setup and hold (``runs/eco-e/read_back.txt``). Its
figures are in ``doc/integration.rst``.

``runs/eco-e/final.png``: the ECO's routed database, from
``flow/picture.tcl`` run by hand with ``FLOW_DIR=build/eco`` (the
``picture`` target serves the frozen flow only), scaled to 800 pixels.
