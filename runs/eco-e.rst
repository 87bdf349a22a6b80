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
