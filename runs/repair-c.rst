=======================================
repair-c and repair-d: the repair round
=======================================

The repair round after routing (``make repair``, 8 threads) on
``route-e``'s ``route.odb``, with the platform's rules. ``eco/eco.tcl``
was not run again: its inputs were those of ``repair-b``
(``runs/route-e.rst``), so the repaired database, the 1,047 nets whose pins
changed and the estimate after repair (+20.4 ps setup, no hold endpoint
inside 10 ps) are ``repair-b``'s. Only the route of ``eco/route.py``
changed between the three.

repair-c: each route pass in a session of its own
=================================================

``repair-b``'s second route pass had stopped in the router (DRT-0218)
after a second ``global_route`` in the same session. ``eco/route.py`` now
writes each pass's wires (``route_pass1.json``) and the nets to route again
(``route_again1``), and the next pass replaces the process (``os.execv``),
so that the two never hold their memory together: it reads the repaired
DEF again, builds the earlier pass's wires by the wire encoder, holds every
net but the named ones, and routes those.

* Pass 1: 87,271 nets held, 1,992 routed (the 1,047 changed nets and 947
  held nets with a wire or via on M1 or M2 over a changed cell), 2 shorts
  as in ``repair-b``; 35 minutes, 30.8 GB peak.
* Pass 2: 89,259 nets held, the four named nets (among them the clock net
  ``clknet_1_0_0_clk_regs``) routed with no violation in 3 minutes.
* ``eco/import_wires.py`` built the 1,994 wires in ``repaired.odb``;
  ``eco/finish.tcl`` filled and wrote the views.

Timing on the flow's extraction (``runs/repair-c/eco_after.txt``): setup
-14.6 ps on 17 endpoints (the read select into ``dec_seq``), against +20.4
ps on the round's estimate; hold -23.3 ps at FF on 25 endpoints, against
+10.0 ps on the estimate; two hold buffers' inputs over the slew limit
(332.3 ps). The worst hold path (``runs/repair-c/hold_path.txt``) runs from
``u_axi_master.r_hold_data[63]`` to ``refill_beat_data[63]``: the capture
clock passes ``clknet_1_1_0_u_axi_master.r_out_clk``, which arrives 93 to
96 ps after its driver against 55 ps on the launch side's twin branch.
That net was one of 165 clock nets in the route: 4 whose pins the round
changed (the useful-skew delay cells), and 161 that were routed again only
because a wire or via of theirs on M1 or M2 lay over a changed cell. Their
new wires moved the clock arrivals that the round's repairs had been timed
on.

Cause and fix: a clock net is no longer routed again for lying over a
changed cell; only a net whose pins changed, or a signal net, is. A later
pass routes again the signal nets that a violation names (its clock nets
only where it names no signal net), with the signal nets that have a shape
within 2 um of it.

repair-d: clock nets held
=========================

The same round with that fix (``runs/repair-c/repair-d_route.txt``):
87,432 nets held, 1,831 routed (the 1,047 changed nets less the two
supplies, and 786 signal nets over changed cells), no violation after the
first pass; about 28 minutes.

Timing on the flow's extraction (``runs/repair-c/repair-d_eco_after.txt``):

.. list-table::
   :header-rows: 1

   * - Check
     - ``route-e`` final
     - round's estimate
     - ``repair-c``
     - ``repair-d``
   * - setup at SS
     - -39.0 ps (73)
     - +20.4 ps
     - -14.6 ps (17)
     - -26.9 ps (36)
   * - hold at FF
     - -4.4 ps (5)
     - +10.0 ps
     - -23.3 ps (25)
     - +8.6 ps (0)
   * - slew over 320 ps
     - 1 pin
     - 0
     - 2 pins, 332.3 ps
     - 2 pins, 325.0 ps

Hold is met once the clock wires stay. Setup stays on the read select into
``dec_seq`` (``runs/repair-c/repair-d_setup_path.txt``): the round's delay
cell moved the capture gate ``u_lookup.u_decision_gate`` 31 ps later, but
the data path lost 19 ps on one net, ``net4868`` (``place4868``,
``BUFx8_ASAP7_75t_SL``, 41 loads): the round had swapped the threshold
voltage of one of its cells, so its pins' masters changed and the net was
routed again, with 14.45 fF of wire against 11.41 fF on ``route-e``
(100.4 to 119.3 ps from the buffer to ``_085862_``). The L, SL and R views
of an ASAP7 cell differ only in their implant layers (the platform's two
cell LEFs compared macro by macro), so such a swap needs no new wire.
The two slew pins are the inputs of hold buffers that the round added
after its design repair.

Fixes for the next round (``eco/eco.tcl``, ``eco/eco_procs.tcl``,
``eco/eco_settings.tcl``): a net's signature and a cell's lock compare
footprints, so that a swap of threshold voltage alone reroutes nothing and
moves no cell; design repair runs again after hold repair with a slew and
capacitance margin of 10; and the setup margin goes from 20 to 35 ps, for
the rest of the gap between the round's estimate and the extraction on the
worst path (47 ps, 19 of it from the rerouted net).

repair-e: threshold swaps kept in place, margin 35 ps, in the chain
===================================================================

The round with those fixes (102d2fd; ``runs/repair-c/repair-e_round.txt``):
the same three delay cells for useful skew, setup repair to +31.9 ps on the
estimate (two endpoints short of its 35 ps margin), hold repair with 367
buffers to -3.9 ps and 26 endpoints mended, design repair again (15
buffers in 11 nets, 3 cells resized). 479 cells added, 9 removed, 15
resized, 86 swapped in threshold voltage alone (no longer rerouted, none
moved), 4 moved; 1,032 nets changed, 1,816 routed with no violation in one
pass (about 25 minutes).

On the flow's extraction (``runs/repair-c/repair-e_eco_after.txt``,
``runs/repair-c/repair-e_summary.txt``): setup -2.7 ps on 6 endpoints at
SS, all from ``u_segment_store.read_select[2]`` into ``dec_seq``; hold
-12.6 ps at FF on 3 endpoints, the inputs ``axi_rdata[24]``, ``[21]`` and
``[20]`` into ``u_axi_master.r_data_reg``; two pins over the slew limit
(330.4 and 322.0 ps). This round was the chain's final database at 102d2fd and af33733 (``make finish`` copied the round's views), until ``repair-f``.

Causes of what is left (``runs/repair-c/repair-e_hold_slew_paths.txt``):

* The three hold misses: the design repair after hold repair put two
  ``BUFx2`` long-wire buffers (``wire15397``, ``wire15398``) behind the hold
  buffer of ``axi_rdata[24]``, which took the path's wire delay away; that
  design repair checks no hold. The next round mends hold endpoints once
  more after it.
* The slew pins: the input buffer ``input6677`` (``BUFx2``) drives 30.3 fF
  of wire to the hold buffer that the mending step put at the flip-flop, 87
  ps at FF and 330 ps at SS. A mended delay cell belongs near the driver of
  such a net, or the port buffer needs a larger size.

signoff-f: the routed patches lost
==================================

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` from a clean clone of
102d2fd, with the build folder of the runs above (every stage up to date;
``runs/signoff-f/signoff_excerpt.txt``, ``runs/signoff-f/verdicts.txt``).
The frozen level gives SIGNOFF FAIL, 22 passed; failed: routing, drc, lvs;
open: slack, clocks, electrical. The run was stopped in the ECO's route,
once the cause below was found, so the ECO level has no verdict from it.

* Setup -2.7 ps at SS on 6 endpoints (``read_select[2]`` into
  ``dec_seq``); hold -3.8 ps at FF on 3 endpoints (``axi_rdata[24]`` into
  ``u_axi_master.r_data_reg[24]``); 2 slew pins, worst 330.4 ps; port
  registers over the skew limit 69, 35 and 31 of 903 at SS, TT and FF.
* Routing: 28,941 minimum-area faults on M2 and 2,659 on M3, 13,346
  corner-spacing faults on M2 to M6, and a few end-of-line faults; DRC:
  25,891 V1.M2.EN.2, 3,293 M3.S.6, 914 M2.S.6, 232 V1.S.3, 9 M2.S.2 and 2
  M4.S.2 markers; 18 M2 pieces of the database missing from the GDS. The
  nets named (``_000000_``, ``_000061_``, ``_021061_``, ``_000033_``) are
  none of the 1,816 that the round routed.

Cause: the wire of an unchanged net differs between ``route.odb`` and the
round's ``repaired.odb`` (``runs/repair-c/wire_reordered.txt``): the
first has 15 wire operations with a minimum-area patch on M2, the second 8,
in another order, with the patch gone. ``eco/eco.tcl`` extracted parasitics
in the repair session before writing ``repaired.odb``, and the extraction
orders every wire of the database again. ``flow/finish.tcl`` of the
frozen flow had written ``final.odb`` before its extraction, which is why
``signoff-e`` passed routing. ``eco-b``'s routing, DRC and GDS faults, put
down to the DEF read-back, have the same cause.

Fix: the round's extraction runs in a session of its own
(``eco/extract.tcl``, called by ``eco/eco.tcl``), so the repair session
never orders the wires.

repair-f: the wires kept, the route not clean
=============================================

The round of af33733 with its extraction in ``eco/extract.tcl``. Its
repair made the same decisions as ``repair-e`` (479 cells added, 86 swapped
in threshold voltage alone, 1,032 nets changed), and the wire of every
sampled unchanged net (``_000000_``, ``_000002_``, ``_000061_``,
``_021061_``, ``_000033_``, ``net5201``) in ``repaired.odb`` is now that
of ``route.odb``, operation for operation.

With the routed patches kept as held special wiring (2,026,229 shapes
against 1,916,398), the route did not close:

* Pass 1 (1,816 nets): 6,594, 923, 472, 76 violations in the first four
  iterations, then 20 from the 7th to the 13th and 17 at the end (11
  end-of-line keep-out, 3 metal spacing and 3 shorts, among them
  ``net2519`` against ``net4857`` on M2;
  ``runs/repair-c/repair-f_pass1_violations.txt``).
* Pass 2 routed again the 11 named nets and every signal net with a shape
  within 2 um of a violation: 1,187 nets, 1,198 in all. It fell from 8,221
  to 62 violations by its 10th iteration and stood there to the 12th; it
  was stopped there, since a third pass would have released more nets
  still. The 2 um reach was too wide: it turned 17 local faults into a
  route of 1,198 nets.

So the chain to ``final.odb`` is again the frozen flow's fill of
``route.odb`` (``flow/finish.tcl``), and the round stays ``make repair``.
``eco/import_wires.py`` now also checks that every net that the round did
not route keeps the start's wire, operation for operation: on the
``repair-f`` data it passes against ``route.odb`` (87,469 nets kept) and
fails against the final database of ``repair-e``, whose reordered wires
hold a short-wire operation that the decoder refuses
(``runs/repair-c/import_check.txt``). It stopped there at the decoder, so
its comparison branch has not yet been seen to fail on a wire that decodes.

Next tries, each judged on one route pass: a pass-2 reach of one routing
track or none (the named nets alone), and the violations of pass 1 seen
against the new cells' pins, since with every patch held the new cells'
pin access is tighter than in ``repair-e``.

repair-g: narrower later passes, by hand
========================================

On ``repair-f``'s first pass (its wires and its 17 violations), the later
passes were run by hand (``eco/route.py build/flow/repair --route-pass 2``,
8 threads) with a reach of 0.1 um around each violation in place of 2 um
(``runs/repair-c/repair-g_route.txt``):

* Pass 2: the 11 named nets and 61 signal nets touching the violations,
  72 nets; 1,145, 277, 170, 20 and 14 violations, then 3 from the 7th
  iteration on (two shorts and one spacing fault on M2 between ``net5980``,
  ``net6594`` and ``_042746_``, near x 26 to 28 um, y 96 to 100 um, by the
  core's west edge).
* Pass 3: those 3 nets and 22 neighbours; 383 down to 7 violations, where
  it stood from its 6th iteration; stopped.

The narrower reach routes few nets and converges quickly, but in that
corner every held wire around the three nets stays, and the router finds no
clean way between them. No final database came of it. The next try there:
release the held nets whose wires pass the violation's gcell, clock nets
excepted, rather than only those that touch it.
