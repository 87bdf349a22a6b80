=============================================================
eco-c: the kit-update ECO on repair-j, and its sign-off eco-d
=============================================================

``make build/eco/repaired.odb`` at 1e2a85a, 8 threads: the ECO's repair
round (``eco/eco.tcl`` with the updated kit of ``eco/kit_update.py``) on
the frozen block's final database, which is now the repair round
``repair-j`` (``runs/repair-h.rst``). Only the repair step was run: the
new route of every net (about 70 minutes and 38 GB, ``eco/route.tcl``)
could not run beside the frozen block's sign-off run ``signoff-g``; it
was started after that run (``make eco-final``, same scripts). Its route,
extraction and sign-off (``eco-d``) are in the sections below.

Slack that the ECO must recover, on the frozen final database extracted
with the updated rules (``runs/eco-c/eco_recover.txt``): setup -19.7 ps at
SS on 51 reg-to-reg endpoints and -13.0 ps on 22 SRAM-read endpoints, hold
-1.4 ps at FF on 1 reg-to-reg and 1 SRAM-write endpoint. The frozen
block's own extraction gave +10.3 ps setup (``repair-j``), so the update
(+12% capacitance on M1 to M4, +8% on M5 to M7) costs the worst path
30 ps.

The round (``runs/eco-c/round.txt``): no banned instance (the frozen
block holds none); gate ``_118971_`` clocked one buffer earlier (26.5 ps),
two capture gates delayed by one ``HB1xp67`` each; setup repair stopped at
-12.8 ps on the estimate (RSZ-0062), hold repair 29 buffers and 1 more
after the last design repair, to +10.0 ps at FF; 316 cells added, 30
removed, 75 resized, 93 swapped in threshold voltage alone, 48 moved; 906
nets changed. The worst setup endpoints after repair are the enables of
the W-channel output gates ``u_axi_master.g_w_out[*].u_gate.u_icg/ENA``
from the input ``axi_wready`` (-12.8 ps on ``g_w_out[4]``, -1.9 ps and
better on three more); that path was not read further in this session.

Route and extraction
====================

``eco/route.tcl`` on the repaired database (``build/eco/logs/route.log``):
every signal wire of 88,709 nets destroyed, then 45,986, 7,763, 6,049,
196, 3, 1, 1 and 0 violations; 73 minutes in the router, peak 38.9 GB.
On the ECO's extraction after the route (``runs/eco-d/eco_after.txt``):
setup -9.3 ps at SS on 1 endpoint (``u_lookup.stage10_verify_reg`` into
the enable ``ce_in`` of ``u_resident_m3``), hold at FF -26.2 ps on 30
input endpoints, -3.9 ps on 10 reg-to-reg and -3.9 ps on 2 SRAM-write
endpoints; the estimate had left every endpoint at +10.0 ps or more.

eco-d: the sign-off of eco-c
============================

``make eco-verdicts ECO_SIGNOFF_OUT=build/signoff/eco-d`` at 67bf4c8
(the same scripts), on ``eco-c``'s final database
(``runs/eco-d/signoff_excerpt.txt``, ``runs/eco-d/verdicts.txt``):
SIGNOFF FAIL, 23 checks passed.

* Routing, DRC and LVS pass at the ECO level for the first time: their
  only failures are the four pending rows from ``eco-b`` under which
  nothing fails now (13,103 corner-spacing faults, 21 missing M2 wire
  pieces and the new DRC markers all came from the held-wire route). The
  rows are removed.
* Slack: setup -9.3 ps at SS (1 endpoint, as the flow's extraction);
  hold -13.0 ps at FF in mode func on 14 endpoints (worst ``axi_arready``
  into ``u_axi_master.ar_hold_valid_reg``), -3.9 ps in mode shift on 10.
* Electrical: 2 pins over 320 ps at SS, 352.1 ps at ``place2321/A`` and
  321.4 ps at ``u_axi_master.r_data_reg[98]_reg/D``.
* Clocks: 197 of 903 port registers over 47.2 ps from the mean at SS
  (144 at TT, 128 at FF), worst ``u_axi_master.r_data_reg[230]`` at
  +81.6 ps (``eco-b``: 90, 32 and 31).
* Record: ``runs/signoff.csv`` holds no row for ``creede_dsc_eco``, since
  no ECO run was made with ``--record``.
* Own checks on the ECO database: macros, cells, floorplan, scan shift
  and reset simulation pass; the clock tree check fails (spread 156.4 ps,
  insertion 473.0 ps, against 60 and 460).

Why the AXI inputs lost hold after the route
--------------------------------------------

Read on the two final databases, each on its own extraction
(``runs/eco-d/hold_axi_inputs.txt``, a session of ``report_checks`` at FF):

* ``axi_rdata[56]`` into ``u_axi_master.r_data_reg[56]``: -18.4 ps on
  the ECO, +24.3 ps on ``repair-j``. The capture clock came 22.1 ps later
  (278.1 against 256.0 ps) while the port budget's reference (the mean
  arrival, 190.6 against 190.0 ps) stayed; the wire from the input buffer
  ``input6834`` to the register took 15.4 ps against 46.4 ps, with a
  similar load (19.7 against 21.8 fF), so it was routed on less resistive
  layers.
* ``axi_arready`` into ``u_axi_master.ar_hold_valid_reg``: -26.2 ps on
  the ECO, +35.0 ps on ``repair-j``. The ECO's repair took one of the two
  hold buffers off the path (``hold13771``), and the capture clock came
  17.0 ps later.

Both are the new route of every net, clock nets included, and not the
updated rules: the repair's estimate kept the frozen route's clock and
data wires, and the route moved both by about 20 ps on these short paths.
A mend after the route (``eco/mend.sh``) takes such misses on the routed
database's own extraction.
