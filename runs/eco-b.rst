=====
eco-b
=====

The kit-update ECO on the final database of ``route-d`` (``make
eco-final``, 8 threads, scripts of f2f341d; the splice step of e68641c run
by hand on the route that f2f341d's ``eco/route.py`` had written, see
below). Figures are on the updated extraction rules, SS setup and FF hold.

The updated kit
===============

``eco/kit_update.py`` read 73 Liberty files of the installed platform and
banned 132 cells: 90 xp33 cells in LVT, RVT and SLVT, and 42 SLVT
flip-flops, latches and clock gates. The frozen block holds none of them
(its flow never used xp33 cells nor read the SLVT sequential library), so
the ECO swapped no cell, and ``check_cells.py`` on the ECO netlist passes.
Layer capacitance is raised by 12% on M1 to M4 and 8% on M5 to M7, in the
layer RC of the estimates and in the extraction rules.

One net under both rule sets, on the same wires of the frozen database
(``build/flow/final.spef`` against ``build/eco/frozen.spef``):

.. list-table::
   :header-rows: 1

   * - Net
     - Platform rules (fF)
     - Updated rules (fF)
     - Change
   * - ``net5308`` (38 loads, from ``place5308``)
     - 30.00
     - 33.59
     - +12.0%

Slack to recover
================

The frozen routed database re-timed with the updated extraction, before any
change (``build/eco/reports/eco_recover.txt``):

.. list-table::
   :header-rows: 1

   * - Path class (SS setup, FF hold)
     - frozen, platform rules
     - frozen, updated rules
     - ECO, updated rules
   * - setup reg-to-reg
     - -41.6 (55)
     - -77.2 (83 endpoints)
     - -53.2 (39)
   * - setup from SRAM read ports
     - -34.8 (31)
     - -63.3 (55)
     - -18.9 (15)
   * - setup reg-to-out
     - +10.8
     - -11.8 (2)
     - +16.2
   * - hold reg-to-reg, FF
     - -2.8 (5)
     - not read
     - -3.7 (10)
   * - hold in-to-reg, FF
     - -6.6 (6)
     - not read
     - -9.5 (4)

The kit update costs the worst path 35.6 ps.

The round
=========

* Useful skew: one ``HB1xp67`` on the clock input of
  ``u_lookup.u_decision_gate`` (captures to -49.4 ps, its launches then
  -25.9 ps), three on ``u_lookup.u_held_gate`` (captures to +6.7 ps) and one
  on ``u_lookup.u_stage9_gate`` (captures to +22.7 ps).
* Design repair buffered 10 slew nets; setup repair stopped with
  violations left (RSZ-0062); hold repair inserted 381 buffers and stopped
  inside its margin (RSZ-0064).
* 398 cells added, 19 removed, 131 resized, 15 moved (88,684 unchanged cells
  locked through legalization); 1,248 nets changed.
* ``eco/route.py`` held 86,886 nets as 1,883,967 special shapes and routed
  the 1,248 changed nets with 1,080 held nets released over changed cells
  (2,328 nets): 10,186 violations after the first iteration, 1,595 after
  the second, none at the end, in 28.9 minutes and 31.4 GB.
* The splice check of f2f341d then stopped on ``VDD`` and ``VSS``, which the
  new cells join and which the routed DEF holds as special nets. The splice
  became ``eco/splice.py`` (e68641c), which was run by hand on that route
  (2,335 nets spliced, 86,888 kept), then ``eco/finish.tcl`` and the GDS
  with the same commands as ``make``. A ``make`` from a clean checkout runs
  the route again.

The worst setup path of the ECO (``runs/eco-b/worst_path.txt``) is the one
of the frozen block: ``u_segment_store.read_select`` through the
resident-read compare to ``dec_seq``, 840 ps from the launch clock pin to
the capture pin, with the capture clock (334.2 ps, after the delay cell)
still 92 ps earlier than the launch clock (426.2 ps).

Sign-off
========

``make eco-verdict-*`` with ``ECO_SIGNOFF_OUT=build/signoff/eco-a``, run
one by one since ``make eco-verdicts`` would have routed again after the
splice change (``runs/eco-b/verdicts.txt``, ``runs/eco-b/own_checks.txt``).
SIGNOFF FAIL with 23 checks passed, among them ``frozen`` (logic, pins,
pin order and outline of the frozen block kept), equivalence, the RTL
check, bench, gate-level runs, IR drop (2.07% on ``VDD``, 1.92% on ``VSS``)
and the SDC checks. The own checks: cells, floorplan, macro places, scan
shift and the reset simulation pass; the clock tree check fails (151.3 ps
of spread, 462.9 ps of insertion).

It fails on setup (-53.2 ps, 39 endpoints), hold (-3.7 ps at FF, 10
endpoints), one slew pin (335.2 ps), 90 port registers over the skew
limit, and three checks of the layout itself:

* ``routing``: 13,103 corner-spacing faults on M2 to M5, among them pairs
  of nets that the ECO did not route again (``_000033_`` and
  ``_021062_``), which passed on the frozen database;
* ``lvs`` and ``drc``: 21 M2 wire pieces of the database missing from the
  GDS, whose streaming warned 26 times of short-edged M2 path ends that it
  joined (none for the frozen block);
* ``drc``: 25,267 V1.M2.EN.2, 3,297 M3.S.6, 964 M2.S.6, 226 V1.S.3 and a
  few M2.S.2 and M4.S.2 markers in the deck's sampled windows.

Faults between nets that were held mean that held wiring changed after the
route: ``eco/finish.tcl`` builds the final database by reading the spliced
DEF back, and that round trip of ``write_def`` and ``read_def`` is where
held wiring can change. The next step keeps ``repaired.odb`` and brings in
only the routed nets' wires; it was not run. ``record`` fails because
``runs/signoff.csv`` holds no row for ``creede_dsc_eco`` yet.
