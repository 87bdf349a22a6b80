====
Runs
====

Every run is of the full design, from ``make`` with 8 OpenROAD threads.
Slack is setup slack at SS (0.63 V, 100 C) with 5% derates, 10% on the
SRAMs, 28 ps of uncertainty, ideal clocks and placement parasitics. Hold is
not timed before the clock tree. Overflow is the global placer's estimate of
routing overflow (share of tiles). Area is standard cells and macros.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Area (um2)
   * - ``place-a``
     - 072d43b
     - placement, database not written
     - +1.8
     - 0
     - not timed
     - not read
     - not run
     - 28,018
   * - ``place-b``
     - 0cdab98
     - scan stitching
     - not timed
     -
     - not timed
     -
     - not run
     -
   * - ``place-c``
     - 0cdab98
     - detailed placement and repair
     - +6.7
     - 0
     - not timed
     - 1.51%
     - not run
     - 27,157
   * - ``place-d``
     - 0b978e7
     - detailed placement and repair
     - +27.1
     - 0
     - not timed
     - 1.48%
     - not run
     - 26,817
   * - ``cts-a``
     - 7efeaf5
     - clock tree and repair
     - -173.1
     - -11,429
     - -60.3 ps
     - not run
     - not run
     - 29,296
   * - ``cts-b``
     - 7efeaf5
     - clock tree and repair, database not written
     - -71.5
     - not read
     - -57.6 ps
     - not run
     - not run
     - not read
   * - ``cts-c``
     - cddd91b
     - clock tree and repair
     - -20.3
     - -215.0
     - +8.8 ps
     - not run
     - not run
     - 28,255
   * - ``cts-d``
     - cddd91b
     - clock tree and repair
     - +13.5
     - 0
     - +8.8 ps
     - not run
     - not run
     - 28,245

   * - ``groute-a``
     - 39356db
     - global route, stopped in its second round
     - not timed
     -
     - not timed
     - not cleared
     - not run
     -
   * - ``groute-b``
     - 39356db
     - global route, stopped in its third round
     - not timed
     -
     - not timed
     - not cleared
     - not run
     -
   * - ``groute-c``
     - 39356db
     - global route and repair
     - +3.1
     - 0
     - -2.4 ps
     - 0
     - not run
     - 28,373

   * - ``route-a``
     - b990a41
     - detailed route, fill, final views, GDS
     - -84.2
     - -1,721.5
     - -15.7 ps
     - 0 (global)
     - 8
     - 28,375

   * - ``place-e``
     - bc2cdc1
     - detailed placement and repair, 7 threads
     - +25.6
     - 0
     - not timed
     - not read
     - not run
     - 26,813
   * - ``cts-e``
     - bc2cdc1
     - clock tree and repair, 7 threads
     - +1.2
     - 0
     - +7.3 ps
     - not run
     - not run
     - 28,291
   * - ``groute-d``
     - bc2cdc1
     - global route and repair, 7 threads
     - -5.2
     - -11.3
     - -12.4 ps
     - 0
     - not run
     - 28,438
   * - ``route-b``
     - bc2cdc1
     - detailed route, killed at 40.3 GB
     - not timed
     -
     - not timed
     -
     - not read
     -
   * - ``place-f``
     - 813127b
     - detailed placement and repair
     - +24.0
     - 0
     - not timed
     - not read
     - not run
     - 26,992
   * - ``cts-f``
     - 813127b
     - clock tree and repair
     - +20.3
     - 0
     - +7.6 ps
     - not run
     - not run
     - 28,396
   * - ``groute-e``
     - 813127b
     - global route and repair
     - -10.5
     - -61.6
     - -0.2 ps
     - 0
     - not run
     - 28,522
   * - ``route-c``
     - 813127b, b34be1f
     - detailed route, fill, final views, GDS
     - -15.5
     - -115.7
     - -13.1 ps
     - 0 (global)
     - 0
     - 28,524
   * - ``eco-a``
     - 813127b
     - repair on extracted parasitics, stopped in its detailed route
     - -15.5 before
     -
     - -13.1 ps before
     -
     - 1,504,797 at 40% of the first iteration
     -
   * - ``route-d``
     - 05f531b to f2f341d
     - clock tree (``cts-g`` scripts), global and detailed route, final views, GDS
     - -41.6
     - -786.3
     - -6.6 ps
     - 0 (global)
     - 0
     - 28,637
   * - ``repair-a``
     - dcc2e2d
     - repair round after routing on ``route-d``, killed in its route at 11 shorts
     - +20.0 estimated after repair
     -
     - -7.6 ps estimated
     -
     - 11 M2 shorts
     -
   * - ``cts-h``
     - 990bef1, trial script in ``runs/cts-h``
     - clock tree stage alone, late parents of leaves fed from higher up
     - +14.6
     - 0
     - +9.1 ps estimated
     - not run
     - not run
     - not read
   * - ``route-e``
     - 990bef1
     - whole flow from an empty build folder, port register step, final views, GDS
     - -39.0
     - -1,458.5
     - -4.4 ps
     - 0 (global)
     - 0
     - 28,627 at global route
   * - ``repair-b``
     - c826b94
     - repair round after routing on ``route-e``; first route pass at 2 shorts, second pass stopped (DRT-0218)
     - +20.4 estimated after repair
     -
     - +10.0 ps estimated
     -
     - 2 shorts
     -
   * - ``repair-c``
     - b03c9e6 (route script before its clock fix)
     - repair round on ``route-e``, each route pass in its own session; clean after pass 2, 161 clock nets routed again
     - -14.6 (flow extraction)
     - -139.4
     - -23.3 ps
     -
     - 0
     -
   * - ``repair-d``
     - b03c9e6
     - repair round on ``route-e`` with clock nets held; clean after pass 1
     - -26.9 (flow extraction)
     - -515.3
     - +8.6 ps
     -
     - 0
     -
   * - ``repair-e``
     - 102d2fd
     - repair round on ``route-e``, threshold swaps kept in place, setup margin 35; the chain's final database at 102d2fd, whose routed patches its extraction had dropped
     - -2.7 (flow extraction)
     - -6.0
     - -12.6 ps
     -
     - 0
     - 28,677
   * - ``signoff-f``
     - 102d2fd
     - ``make signoff`` from a clean clone: frozen level SIGNOFF FAIL, 22 passed (routing, drc, lvs failed); stopped in the ECO's route
     - -2.7 (sign-off)
     - -6.0
     - -3.8 ps
     -
     - 28,941 minimum-area faults and more
     -
   * - ``repair-f``
     - af33733
     - repair round with its extraction in a session of its own; pass 1 at 17 violations, pass 2 (1,198 nets) at 62 when stopped
     - not timed
     -
     - not timed
     -
     - 62 when stopped
     -
   * - ``repair-g``
     - 990009d with the later passes' reach at 0.1 um (committed after)
     - later route passes by hand on ``repair-f``'s first pass: pass 2 (72 nets) at 3, pass 3 (25 nets) at 7 when stopped
     - not timed
     -
     - not timed
     -
     - 7 when stopped
     -
   * - ``repair-h``
     - f7be96e with an incremental route script (not committed)
     - ``repair-f``'s repaired database routed in place, unchanged wires kept: the first attempt stopped on DRT-1231 at an unchanged scan net's pin; the second routed to 0 violations but left the round's 479 new nets without guides, so unrouted
     - not timed
     -
     - not timed
     -
     - 0, 479 nets unrouted
     -
   * - ``repair-i``
     - the same, with hold repair after the last design repair and a slew margin of 20 (not committed)
     - repaired to setup +31.9 ps and hold +10.0 ps on the estimate; the incremental route stopped on DRT-1231 at another unchanged scan net's pin in its third iteration
     - not timed
     -
     - not timed
     -
     - stopped
     -
   * - ``repair-j``
     - 1e2a85a
     - the chain's repair round: launch and capture gates skewed, repairs as ``repair-i``, then a new route of every signal net, fill and final views; routed in 70 minutes
     - +10.3 (flow's extraction)
     - 0
     - -0.6 ps at FF (3)
     -
     - 0
     - 28,419
   * - ``signoff-g``
     - 1e2a85a
     - ``make signoff-block SIGNOFF_FLAGS=--record`` from a clean clone, ``repair-j`` as final database: SIGNOFF FAIL, 25 passed (slack and electrical failed only on pending rows for setup and slew, which no longer miss; open: clocks)
     - +10.3
     - 0
     - -0.5 ps at FF (1)
     -
     - 0
     - 28,419
   * - ``eco-c``
     - 1e2a85a
     - the kit-update ECO's repair on ``repair-j``: -19.7 ps before repair, -12.8 ps on its estimate after; routed clean (every net again, 73 minutes), then -9.3 ps on its extraction
     - -9.3 (ECO extraction)
     - -9.3
     - -26.2 ps at FF (30 inputs)
     -
     - 0
     -
   * - ``eco-d``
     - 67bf4c8
     - ``make eco-verdicts`` on ``eco-c``: SIGNOFF FAIL, 23 passed; routing, DRC and LVS pass for the first time at the ECO level (failed only on the four old pending rows); open: slack, clocks, electrical; record: no ECO row in ``runs/signoff.csv``
     - -9.3
     - -9.3
     - -13.0 ps at FF (14)
     -
     - 0
     -
   * - ``mend-a``
     - 6d3b8e0
     - the mend after the repair round's route (``eco/mend.sh``) on ``repair-j``: 8 delay cells and 1 buffer, 471 nets routed again, clean at the second attempt (DRT-1231 on an unchanged scan-enable pin in the first); at the ECO level by hand on ``eco-c``: 13 SLVT swaps, 5 buffers and 121 delay cells, stopped on DRT-1231 in the route's third iteration
     - +12.2 (flow's extraction)
     - 0
     - +3.2 ps at FF
     -
     - 0
     - 28,683
   * - ``signoff-h``
     - 6d3b8e0
     - ``make signoff-block SIGNOFF_FLAGS=--record`` in the working build folder on ``mend-a``: SIGNOFF FAIL, 26 passed; slack failed only on the pending hold row, under which nothing fails now; open: clocks (85 of 903 port registers)
     - +12.2
     - 0
     - +3.2 ps at FF
     -
     - 0
     - 28,683
   * - ``eco-e``
     - 6d3b8e0
     - the kit-update ECO on the mended frozen database: -20.2 ps before repair (47 reg-to-reg endpoints), -14.4 ps on the repair's estimate; the route of every net clean after 8 iterations (78 minutes); its mend (91 cells, 4,376 nets) routed clean at the fourth and last attempt after three stops on DRT-1231
     - +8.3 (flow's extraction)
     - 0
     - -0.6 ps at FF (1 input)
     -
     - 0
     - 28,717
   * - ``signoff-i``
     - 0fb1c3c
     - ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone, frozen level on ``mend-a``: SIGNOFF OPEN, 27 passed; open: clocks (85 of 903 port registers); own clock tree check fails (135.5 ps spread)
     - +12.2
     - 0
     - +3.2 ps at FF
     -
     - 0
     - 28,683
   * - ``eco-f``
     - 0fb1c3c
     - the same run, ECO level on ``eco-e``: SIGNOFF FAIL, 26 passed; slack and electrical failed only on three pending rows that no longer match a miss (removed since); open: clocks (177 of 903 port registers); own clock tree check fails
     - +8.3
     - 0
     - +2.7 ps at FF
     -
     - 0
     - 28,717
   * - ``signoff-j``
     - 7a5c427
     - ``make signoff`` from a clean clone, frozen level on ``mend-a``: SIGNOFF OPEN, 28 passed; open: clocks (85 of 903 port registers); own clock tree check fails
     - +12.2
     - 0
     - +3.2 ps at FF
     -
     - 0
     - 28,683
   * - ``eco-g``
     - 7a5c427
     - the same run, ECO level on ``eco-e``: SIGNOFF OPEN, 29 passed; open: clocks (177 of 903 port registers); own clock tree check fails
     - +8.3
     - 0
     - +2.7 ps at FF
     -
     - 0
     - 28,717
   * - ``mend-b``
     - 2531b2c, trial scripts in ``runs/mend-b``
     - the mend on ``repair-j``'s routed database with port register leaves fed from above their parent; routed at the fourth attempt, final views; not kept
     - +10.2
     - 0
     - -65.8 ps at FF (171 endpoints)
     -
     - 0
     - 28,690
   * - ``mutants-a``
     - 7781766
     - ``signoff run --only bench,mutants``: bench 16 of 16 items, mutants 28 of 30 and 19 of 20 in control
     -
     -
     -
     -
     -
     -
   * - ``skew-a``
     - a696785 with the step's first scripts, not kept
     - the port register step after the mend on ``mend-a``'s database; stopped in the FF session, whose walk up the clock path stopped at clock gates
     -
     -
     - +1.7 ps at FF, not taken back
     -
     -
     -
   * - ``skew-b``
     - a696785 with the step's second scripts, not kept
     - the step in two sweeps, fill, GDS: 55 swaps
     - +10.1
     - 0
     - +2.6 ps at SS on the step's own timing
     -
     -
     - 28,683
   * - ``signoff-k``
     - the same
     - ``make signoff-block`` on ``skew-b``: SIGNOFF FAIL, 26 passed; failed: slack (hold -1.9 ps at SS, one scan path); open: clocks (3 of 903 port registers at FF)
     - +8.9
     - 0
     - -1.9 ps at SS
     -
     - 0
     - 28,683
   * - ``skew-c``
     - bccfedb
     - the step in three sweeps, the last only checking, fill, GDS: 61 swaps, 10 buffers refused
     - +10.1
     - 0
     - +2.6 ps at SS
     -
     -
     - 28,683
   * - ``signoff-l``
     - bccfedb
     - ``make signoff-block`` on ``skew-c``: SIGNOFF OPEN, 27 passed; open: clocks (11 of 903 port registers at FF, none at SS or TT); own clock tree check fails (spread 121.8 ps)
     - +10.1
     - 0
     - +2.6 ps at SS, +3.7 ps at FF
     -
     - 0
     - 28,683
   * - ``mend-c``
     - 30a3ade
     - the mend of the frozen round again, every pin of a DRT-1231 stop recorded: stopped once, routed at the second attempt, the same mended database byte for byte; no later stage ran
     -
     -
     -
     -
     - 0
     -
   * - ``func-a``
     - 0d5d4c0
     - bench, coverage and mutants of the functional repairs: 16 of 16 bench items, 100% of lines and branches, 28 of 30 mutants
     -
     -
     -
     -
     -
     -
   * - ``kit-rc-a``
     - 3384e9b
     - the kit update's estimates scaled from the flow's layer RC: one net's placement estimate +12.0% over the flow's (+6.0% with the script of feae221)
     -
     -
     -
     -
     -
     -
   * - ``place-g``
     - 0d5d4c0
     - detailed placement and repair
     - +24.7
     - 0
     - not timed
     - 1.52%
     - not run
     - 27,049
   * - ``cts-i``
     - 0d5d4c0
     - clock tree and repair
     - +26.8
     - 0
     - +7.8 ps
     - not run
     - not run
     - 28,482
   * - ``groute-f``
     - 0d5d4c0
     - global route and repair
     - +10.9
     - 0
     - +5.0 ps
     - 0
     - not run
     - 28,726
   * - ``route-f``
     - 0d5d4c0
     - detailed route, timed on its extraction by the repair round
     - +8.7
     - 0
     - -21.4 ps
     - 0
     - 0
     - 28,728
   * - ``repair-k``
     - 0d5d4c0
     - the repair round's repair on ``route-f``'s extraction (282 cells added) and its route of every signal net: 0 violations after 88.5 minutes
     - +35.3 on the estimate, +6.1 on the routed extraction
     - 0
     - +10.0 ps on the estimate, -1.4 ps on the routed extraction (2 inputs)
     - 0
     - 0
     -
   * - ``mend-d``
     - 0d5d4c0
     - the mend: 13 delay cells, 4 buffers; stopped once on a pin without an access point, routed at the second attempt
     - +6.1
     - 0
     - +5.2 ps on the estimate
     -
     - 0
     -
   * - ``skew-d``
     - 0d5d4c0
     - the port register step in three sweeps, fill, final views, GDS: 54 swaps, 10 refused; port registers over 118 to 5 at SS
     - +11.0 on the step's own timing
     - 0
     - +4.9 ps at FF
     -
     -
     - 28,758
   * - ``signoff-m``
     - 9b1d3f7
     - ``make signoff-block`` on ``skew-d``: SIGNOFF FAIL, 26 passed; failed: crossings (a reset entry that matches no crossing); open: clocks
     - +11.2
     - 0
     - +4.9 ps at FF
     -
     - 0
     - 28,758
   * - ``signoff-n``
     - a7131a1
     - ``make signoff-block`` on ``skew-d``: SIGNOFF OPEN, 27 passed; open: clocks (5, 5 and 7 of 903 port registers at SS, TT and FF); own clock tree check fails (spread 94.2 ps)
     - +11.2
     - 0
     - +4.9 ps at FF, +13.6 ps at SS
     -
     - 0
     - 28,758
   * - ``eco-h``
     - 73f5993
     - the kit-update ECO's repair on ``skew-d``'s final database (261 cells added, 721 nets to route); no later stage ran
     - -19.3 re-timed with the updated kit, +27.3 on the estimate after repair
     - -138.3 re-timed, 0 after
     - +3.9 ps re-timed, +10.0 ps after
     -
     -
     - 28,784
   * - ``place-h``
     - 57310e3
     - detailed placement and repair
     - -19.0
     - -144.2
     - not timed
     - 1.39%
     - not run
     - 27,080
   * - ``cts-j``
     - 57310e3
     - clock tree and repair; setup repair gave 10 clock buffers their SLVT view
     - -46.0
     - -789.1
     - -35.7 ps
     - not run
     - not run
     - 28,483
   * - ``groute-g``
     - 57310e3
     - global route, stopped in its hold repair
     - -74.6 after setup repair
     -
     -
     - 0
     - not run
     -
   * - ``cts-k``
     - 1ebf70e without its useful skew
     - clock tree and repair with the clock buffers held
     - -26.4
     - -218.2
     - -26.6 ps
     - not run
     - not run
     - 28,497
   * - ``groute-h``
     - 1ebf70e without its useful skew
     - global route and repair
     - -53.6 (-66.9 before repair)
     - -2,262.9
     - -31.5 ps
     - 0
     - not run
     - 28,722
   * - ``cts-l``
     - 1ebf70e
     - clock tree, useful skew (2 gates earlier, 25 delayed) and repair
     - -3.6
     - -4.7
     - -95.0 ps (a scan input)
     - not run
     - not run
     - 28,523
   * - ``groute-i``
     - 1ebf70e
     - global route and repair
     - +1.6 (-37.1 before repair)
     - 0
     - +5.7 ps
     - 0
     - not run
     - 28,759
   * - ``route-g``
     - 1ebf70e
     - detailed route of ``groute-i``: 0 violations after 74.4 minutes, peak 39.4 GB; the repair round stopped reading back its extraction (SPEF names with backslashes)
     - not timed
     -
     - not timed
     - 0
     - 0
     -
   * - ``cts-m``
     - fedefe1
     - clock tree, useful skew and repair, with the delay cells named without backslashes; the figures of ``cts-l``
     - -3.6
     - -4.7
     - -95.0 ps (a scan input)
     - not run
     - not run
     - 28,523
   * - ``groute-j``
     - fedefe1
     - global route and repair; the figures of ``groute-i``
     - +1.6
     - 0
     - +5.7 ps
     - 0
     - not run
     - 28,759
   * - ``route-h``
     - fedefe1
     - detailed route of ``groute-j``, the route of ``route-g`` again (85.2 minutes, peak 39.0 GB); timed by the repair round on its own extraction
     - -37.9
     - -123.9 (and -20.8 on SRAM reads)
     - -12.1 ps at FF
     - 0
     - 0
     - 28,760
   * - ``repair-l``
     - fedefe1
     - the repair round's repair of ``route-h`` (useful skew on 2 more gates, 369 cells added) and its route of every signal net: 0 violations after 96.0 minutes, peak 39.9 GB
     - -27.0 on the repair's estimate
     - -80.8
     - +10.0 ps
     -
     - 0
     - 28,799
   * - ``mend-e``
     - fedefe1
     - the mend on ``repair-l``'s extraction (64 SLVT swaps, 58 hold delay cells), routed clean at its second attempt (43.5 minutes, peak 41.8 GB); timed on its own extraction by the port register step
     - -23.1 (-27.8 before the mend)
     - -125.7
     - +4.2 ps at FF
     -
     - 0
     -
   * - ``mend-f``
     - 96ea3db
     - the mend on ``repair-l``'s extraction with slow wires buffered (64 SLVT swaps, 21 wires, 59 hold delay cells); its second route attempt (7,611 violations in the first iteration) stopped with the machine, so it has no result
     - -23.5 on its estimate
     -
     - +2.9 ps at FF on its estimate
     -
     - not ended
     -
   * - ``place-i``
     - 96ea3db
     - placement on a new machine, with an empty build folder; the figures of ``place-h``
     - -19.0
     - -144.2
     - not timed
     - 1.39%
     - not run
     -
   * - ``cts-n``
     - 454ca89
     - clock tree, useful skew and repair with the folded repair procedures; the figures of ``cts-m``
     - -3.6
     - -4.7
     - -95.0 ps (a scan input)
     - not run
     - not run
     - 28,523
   * - ``groute-k``
     - 454ca89
     - global route and repair; the figures of ``groute-j``
     - +1.6
     - 0
     - +5.7 ps
     - 0
     - not run
     - 28,759
   * - ``route-i``
     - 454ca89
     - detailed route of ``groute-k`` on a new machine: 0 violations after 95.6 minutes, peak 39.1 GB (does not repeat ``route-h``); timed by the repair round on its own extraction
     - -52.2
     - -538.0 (and -27.7 on SRAM reads)
     - -9.3 ps at FF
     - 0
     - 0
     - 28,760
   * - ``repair-m``
     - 454ca89
     - the repair round's repair of ``route-i`` (3 gates delayed for useful skew, 391 cells added) and its route of every signal net: 0 violations after 99.6 minutes, peak 39.1 GB
     - -7.2 on the repair's estimate
     - -16.9
     - +10.0 ps
     -
     - 0
     - 28,801
   * - ``mend-g``
     - 0a4b736
     - the mend on ``repair-m``'s extraction (26 SLVT swaps, 14 slow wires buffered, 98 hold delay cells, 115 changed cells); its route had not ended when this row was written
     - -4.5 on its estimate (-4.5 before the mend)
     - -9.0
     - +1.7 ps at FF on its estimate (-23.2 before)
     -
     - not ended
     -
   * - ``place-j``
     - 48e223e
     - placement on a third machine, with an empty build folder; the figures of ``place-i``
     - -19.0
     - -144.2
     - not timed
     - 1.39%
     - not run
     -
   * - ``cts-o``
     - 48e223e
     - clock tree, useful skew and repair; the figures of ``cts-n``
     - -3.6
     - -4.7
     - -95.0 ps (a scan input)
     - not run
     - not run
     - 28,523
   * - ``groute-l``
     - 48e223e
     - global route and repair; the figures of ``groute-k``
     - +1.6
     - 0
     - +5.7 ps
     - 0
     - not run
     - 28,759
   * - ``route-j``
     - 48e223e
     - detailed route of ``groute-l``: 0 violations after 69.2 minutes, peak 38.8 GB (does not repeat ``route-i``); timed by the repair round on its own extraction
     - -49.4
     - -394.0 (and -35.0 on SRAM reads)
     - -8.9 ps at FF
     - 0
     - 0
     - 28,760
   * - ``repair-n``
     - 48e223e
     - the repair round's repair of ``route-j`` (3 gates delayed for useful skew, 426 cells added) and its route of every signal net: 0 violations after 61.0 minutes, peak 39.1 GB
     - -11.9 on the repair's estimate
     - -33.6
     - +10.0 ps
     -
     - 0
     - 28,804
   * - ``mend-h``
     - 48e223e
     - the mend on ``repair-n``'s extraction (16 SLVT swaps, 14 slow wires buffered, 80 hold delay cells, 96 changed cells); routed clean at its second attempt (33.2 minutes, peak 41.6 GB), the first having stopped on a pin without an access point
     - -14.1 on its estimate (-22.1 before the mend)
     - -50.6
     - +2.3 ps at FF on its estimate (-18.1 before)
     -
     - 0
     -
   * - ``skew-e``
     - 48e223e
     - the port register step on ``mend-h``'s extraction, one corner a session: 20 clock buffers in SLVT (7 of the SRAM clock strings), no refusal; 31 early port registers left at SS
     - -7.9 on its estimate (-22.9 before the step)
     - not read
     - +4.4 ps at FF, +9.7 ps at SS on its estimate
     -
     -
     -
   * - ``signoff-o``
     - 48e223e
     - ``make signoff-block`` on the final database after ``skew-e`` (fill and final views in 4 minutes); not ended when this row was written: 24 groups passed, slack and clocks failed (31 of 903 port registers early at SS), frozen, routing, antenna, rebuilt, levels, goals, faults and record not reported
     - -7.8 (2 endpoints, ``axi_wready`` into the W gates' enables)
     - -14.2
     - met in both modes
     -
     - drc passed
     - 28,811
   * - ``place-k``
     - 17566dd
     - placement on the machine kind of ``route-i``, with an empty build folder; the figures of ``place-j``
     - -19.0
     - -144.2
     - not timed
     - 1.39%
     - not run
     -
   * - ``cts-p``
     - 17566dd
     - clock tree, useful skew and repair; the figures of ``cts-o``
     - -3.6
     - -4.7
     - -95.0 ps (a scan input)
     - not run
     - not run
     - 28,523
   * - ``groute-m``
     - 17566dd
     - global route and repair; the figures of ``groute-l``
     - +1.6
     - 0
     - +5.7 ps
     - 0
     - not run
     - 28,759
   * - ``route-k``
     - 17566dd
     - detailed route of ``groute-m``: 0 violations after 65.9 minutes, peak 39.6 GB; repeats ``route-i`` violation for violation; timed by the repair round on its own extraction
     - -52.2
     - -538.0 (and -27.7 on SRAM reads)
     - -9.3 ps at FF
     - 0
     - 0
     - 28,760
   * - ``repair-o``
     - 17566dd
     - the repair round on ``route-k``, repeating ``repair-m`` (3 gates delayed, 391 cells added); its route of every signal net: 0 violations after 69.1 minutes, peak 39.4 GB, the violations of ``repair-m`` after each iteration
     - -7.2 on the repair's estimate
     - -16.9
     - +10.0 ps
     -
     - 0
     - 28,801
   * - ``mend-i``
     - 2e83938
     - the mend one corner a session on ``repair-o``'s extraction (29 SLVT swaps, 3 slow wires buffered, no gate delayed at SS; 61 hold delay cells at FF; 67 changed cells)
     - -4.5 on its estimate (-4.5 before the mend; inputs +27.0)
     - -9.0
     - +3.2 ps at FF on its estimate (-12.2 before)
     -
     -
     -
   * - ``skew-f``
     - 2e83938
     - the port register step on ``mend-i``'s extraction, one corner a session: 5 clock buffers in SLVT, no refusal; 31 early port registers left at SS; the mend routed clean at its fourth attempt (31.1 minutes, peak 40.5 GB)
     - -15.9 on its estimate (a session of its own on the mended database reads ``axi_wready`` into ``g_w_out[6]``'s enable at -15.5, +4.5 before the mend)
     - not read
     - +3.2 ps at FF, +2.9 ps at SS on its estimate
     -
     -
     -
   * - ``signoff-p``
     - 0f5b035
     - ``make signoff-block SIGNOFF_FLAGS=--record`` on the final database after ``skew-f``: SIGNOFF FAIL, 25 passed; slack failed on setup at SS in func, electrical on slew at FF (11 pins, worst 327.8 ps against 320), clocks open (31 of 903 port registers early at SS); figures recorded
     - -17.1 (6 endpoints, ``axi_wready`` into the W gates' enables)
     - -58.2
     - +2.9 ps, met in both modes
     -
     - drc passed
     - 28,805
   * - ``mend-j``
     - 0f65cbf
     - the mend on ``repair-o``'s routed database, each change judged on the wires it adds: the ``axi_wready`` wire buffer rejected (+4.5 to -17.7 ps with its wires), 29 SLVT swaps, 2 output wires buffered, 3 W gates delayed by one delay cell; 83 hold cells on 82 endpoints, none rejected at ``SS_CHECK``; design repair at a 12% slew margin (6 buffers); routed clean at its second attempt (peak 40.5 GB), 1 hour 44 minutes
     - -4.5 on its estimate (3 SRAM reads; W enables +22.8 at worst)
     - -9.0
     - +3.2 ps at FF on its estimate
     -
     - 0
     -
   * - ``skew-g``
     - 0f65cbf
     - the port register step on ``mend-j``'s extraction, one corner a session: 6 launch-side swaps (setup -17.9 to +1.0 at SS) and 9 above late port registers (33 late to 0 at SS); 28 early left at SS, none over at TT or FF
     - +1.0 on its estimate
     - not read
     - +2.9 ps at SS, +4.9 at TT, +3.2 at FF on its estimate
     -
     -
     -
   * - ``signoff-q``
     - 0f65cbf
     - ``make signoff-block SIGNOFF_FLAGS=--record`` on the final database after ``skew-g``: SIGNOFF OPEN, 27 passed; every slack and electrical item passes; clocks open (30 of 903 port registers early at SS, worst 63.7 ps); own clock tree check fails (501.7 ps, 177.9 ps); figures recorded
     - +1.0 (``read_select[3]`` into ``insert_valid_reg``)
     - 0
     - +2.9 ps at SS, +3.2 ps at FF, both modes
     -
     - drc passed
     - 28,807
   * - ``eco-i``
     - 9fe4c58
     - ``make eco-final`` on ``signoff-q``'s final database: the kit derived; the repair took the re-timed database from -29.5 to +2.6 ps of setup, hold +10.0 ps, 315 cells added, none banned, 3 gates delayed; the route of every signal net stopped with the machine during its first iterations (46,295 violations after the first); no database kept
     - +2.6 on its estimate
     - not read
     - +10.0 ps on its estimate
     -
     - not run
     -
   * - ``place-l``
     - 9fe4c58
     - ``make place`` from an empty build folder; the figures of ``place-k``
     - -19.0
     - -144.2
     - not timed
     - 1.39%
     - not run
     - 27,080
   * - ``cts-q``
     - trial on 9fe4c58 (uncommitted)
     - tree stage with the segment store's SRAMs 70 ps early, no second pass, capture delays capped 20 ps after the mean; SRAMs up to 121.8 ps early (limit 100); insertion 458.3 ps, spread 117.5 ps
     - -1.0
     - -1.3
     - +9.4 ps
     - not run
     - not run
     - 28,499
   * - ``cts-r``
     - trial on 9fe4c58 (uncommitted)
     - as ``cts-q`` with no capture delays; the same tree figures, SRAMs up to 120.3 ps early
     - -1.0
     - -1.3
     - +9.4 ps
     - not run
     - not run
     - 28,495
   * - ``groute-n``
     - trial on 9fe4c58 (uncommitted)
     - global route and repair of ``cts-r``: insertion 486.6 ps, spread 135.4 ps, SRAMs up to 133.1 ps early
     - -20.4
     - -229.2
     - +6.6 ps
     - 0
     - not run
     - 28,740
   * - ``cts-s``
     - trial on 9fe4c58 (uncommitted)
     - tree stage with the segment store's SRAMs 50 ps early and the second pass, no capture delays: insertion 454.2 ps, spread 114.1 ps, SRAMs up to 79.2 ps early
     - -25.7
     - -324.5
     - -28.4 ps (one scan input)
     - not run
     - not run
     - 28,501
   * - ``cts-t``
     - e2cac17
     - tree stage with the second pass and capture delays capped: insertion 454.2 ps, spread 114.1 ps, SRAMs up to 80.7 ps early
     - -6.0
     - -23.9
     - +9.7 ps
     - not run
     - not run
     - 28,504
   * - ``groute-o``
     - e2cac17
     - global route and repair of ``cts-t``: insertion 480.5 ps, spread 129.5 ps, SRAMs up to 84.5 ps early; every worst path but the park queue's is ``u_resident_m2``'s read data into the decision registers
     - -33.9
     - -1,006.8
     - +8.3 ps
     - 0
     - not run
     - 28,719
   * - ``route-l``
     - e2cac17
     - detailed route of ``groute-o``: 0 violations after 74.6 minutes, peak 39.6 GB, 794,744 um of wire
     - not timed
     -
     - not timed
     - 0
     - 0
     - 28,719
   * - ``repair-p``
     - e2cac17
     - the repair round's repair on ``route-l``'s extraction (-46.8 ps before): one gate advanced, no capture delay (4 gates at the ceiling of 414.6 ps), 272 cells added; stopped at the start of its route
     - -41.8
     - -952.0
     - +10.0 ps at FF
     -
     - not run
     -
   * - ``cts-v``
     - aecb644
     - tree stage with each SRAM's level inside a window (85 ps before the mean to 10 ps after its target): insertion 462.4 ps, spread 121.6 ps, SRAMs up to 91.2 ps early; no SRAM read path among the five worst
     - -0.9
     - -1.2
     - +8.9 ps
     - not run
     - not run
     - 28,500
   * - ``groute-v``
     - aecb644
     - global route and repair of ``cts-v``: insertion 493.7 ps, spread 142.7 ps, SRAMs up to 96.1 ps early; SRAM read paths +2.0 ps and more; hold misses on four scan inputs
     - -3.3
     - -3.3
     - -9.7 ps (scan inputs)
     - 0
     - not run
     - 28,748

Records
=======

* ``place-a.rst``: the first placement of the full design.
* ``place-c.rst``: the placement that set ``PARK_DEPTH`` and the size.
* ``place-d.rst``: ingress registers kept ahead of the Gear tables.
* ``cts-a.rst``: the first clock trees, SRAM clocks and ``scan_en`` (with ``cts-b``).
* ``signoff-a.rst``: the first whole sign-off run, its misses and their causes (with ``signoff-b``, SIGNOFF OPEN).
* ``route-a.rst``: detailed route, its eight faults at abutting SRAMs, and timing on extracted parasitics.
* ``groute-c.rst``: local overflow at the gated clocks' roots (with ``groute-a`` and ``groute-b``).
* ``cts-c.rst``: chains restitched by clock leaf, SRAM clock strings and the W gates' delay (with ``cts-d``).
* ``layer-fit-a.rst``: extracted against estimated wire capacitance on ``route-a``, and the layer fit.
* ``place-e.rst``: the gapped floorplan, buffered scan ports and timed scan inputs (with ``cts-e``, ``groute-d`` and ``route-b``).
* ``groute-e.rst``: the RTL with the laned decision queue and the fitted capacitance (with ``place-f`` and ``cts-f``).
* ``route-c.rst``: routed without violations, timing on the flow's extraction, and the stopped repair stage (with ``eco-a``).
* ``cts-g.rst``: clock tree trials on the placement of ``route-a``, whose scripts come after ``route-c``.
* ``route-d.rst``: the ``cts-g`` tree routed, the global-route margins, and the trial of the repair round (with ``repair-a``).
* ``signoff-d.rst``: the whole sign-off of ``route-d``, against ``signoff-c``.
* ``cts-h.rst``: a trial of the tree stage that feeds the late parents of leaves from higher up.
* ``route-e.rst``: the whole flow again on a new machine, the port register step, and the repair round's second trial (with ``repair-b``).
* ``repair-c.rst``: the repair round routed clean, its clock, threshold-swap and extraction faults, and why it is out of the chain again (with ``repair-d``, ``repair-e``, ``signoff-f``, ``repair-f`` and ``repair-g``).
* ``repair-h.rst``: the round's route redone, useful skew on the launch side, and the round back in the chain (with ``repair-i``, ``repair-j`` and ``signoff-g``).
* ``eco-c.rst``: the kit-update ECO on ``repair-j``, routed, and its sign-off (with ``eco-d``).
* ``mend-a.rst``: the mend after the repair round's route, at both levels, and the frozen block's sign-off after it (with ``signoff-h``).
* ``eco-e.rst``: the kit-update ECO on the mended frozen database: repair, route and mend.
* ``signoff-i.rst``: the whole ``make signoff`` of both levels from a clean clone (with ``eco-f``).
* ``signoff-j.rst``: the same from a clean clone of 7a5c427, the release commit (with ``eco-g``).
* ``mend-b.rst``: port register leaves fed from above their parent in the mend, which made the block worse.
* ``mutants-a.rst``: the bench run ``retire_peers`` and the mutants it catches.
* ``skew-a.rst``: the port register step after the mend, its trials and the frozen block's sign-off with it (with ``skew-b``, ``skew-c``, ``signoff-k`` and ``signoff-l``).
* ``mend-c.rst``: the mend again with every pin of a stop recorded.
* ``func-a.rst``: the functional repairs on the bench, coverage and mutants.
* ``kit-rc-a.rst``: the kit update's layer RC scaled from the flow's own, with one net's estimate under both.
* ``func-b.rst``: the system reset condition judged by the held reset's history, on the bench (with ``rtl-o`` and ``rtl-p``).
* ``relayout-a.rst``: the frozen block laid out again on the repaired RTL (with ``place-g``, ``cts-i``, ``groute-f``, ``route-f``, ``repair-k``, ``mend-d``, ``skew-d``, ``signoff-m``, ``signoff-n`` and ``eco-h``).
* ``relayout-b.rst``: the frozen block laid out again after the system reset repair, clock buffers held in the repairs and useful skew at the tree stage (with ``place-h`` to ``place-j``, ``cts-j`` to ``cts-o``, ``groute-g`` to ``groute-l``, ``route-g`` to ``route-j``, ``repair-l`` to ``repair-n`` ``mend-e`` to ``mend-i``, ``skew-e`` and ``signoff-o``, ``place-k`` to ``signoff-p``, the mend one corner a session, and ``mend-j`` to ``signoff-q``, the mend judged on the wires it adds).
* ``relayout-c.rst``: the frozen block rebuilt from an empty build folder with the tree stage's SRAM leads by macro and its capture delays capped (with ``place-l``, ``cts-q`` to ``cts-t``, ``groute-n``, ``groute-o``, ``route-l``, ``repair-p``, ``cts-v`` and ``groute-v``).
