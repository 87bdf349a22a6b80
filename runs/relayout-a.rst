==========================================================
relayout-a: the frozen block laid out again after 0d5d4c0
==========================================================

The RTL of 0d5d4c0 changes every database, so ``make gds`` ran from an
empty build folder (the machine was new), with 8 threads on cores 0 to 7
and the flow scripts of feae221. The outline, macro places, grid and
settings are the frozen ones. Figures are SS setup and FF hold on the
flow's estimates or extraction, unless a line says otherwise.

A first start on a variant of the RTL with a 256-cycle reset history was
stopped in its detailed route: it filled 52.57% of the core at the
floorplan, over the bound of ``check_floorplan.py`` (``func-a``).

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS, TNS (ps)
     - Hold WNS (ps)
     - Other
   * - synthesis
     -
     -
     - 76,203 cells, 22,645 flip-flops; 52.46% of the core at the
       floorplan (52.33% on ``groute-e``)
   * - placement (``place-g``)
     - +24.7, 0
     - not timed
     - 27,049 um2; placer's overflow estimate 1.52% of tiles
   * - clock tree and repair (``cts-i``)
     - +26.8, 0
     - +7.8
     - 26 hold buffers; 28,482 um2
   * - global route, before repair
     - -40.3, -2,481.9
     - -33.7
     - 0 overflow
   * - global route, after repair (``groute-f``)
     - +10.9, 0
     - +5.0
     - 1,364 buffers on 162 nets for slew and fanout, 936 hold buffers;
       no slew pin over; 0 overflow, 21.9% of resources in use; 28,726 um2
   * - detailed route (``route-f``), the repair round's timing of it on
       its own extraction
     - +8.7, 0
     - -21.4 at FF (-12.8 at SS)
     - 0 violations after 75 minutes (iteration 0: 47,753), peak 39.9 GB;
       4 slew pins over, the worst 329.8 ps; 28,728 um2
   * - repair round's repair (``repair-k``), on its estimate
     - +35.3, 0
     - +10.0
     - 148 hold buffers, a delay cell on 4 endpoints within 10 ps, no
       useful skew; 282 cells added, 1 removed, 10 resized, 25 threshold
       swaps; 605 nets to route again

The tree stage's port register step moved 4 port registers to leaves
nearer the mean, and left 18 of 903 more than 47.2 ps from it on the
placement estimate (worst +47.9 ps); ``route-e`` had 68. The ``clk``
flip-flops' arrivals (``check_clock_tree.py``) spread over 90.7 ps with
437.0 ps of insertion after the tree, and over 114.6 ps with 472.2 ps at
global route (``groute-e``: 153.7 ps and 505.3 ps), against the plan's 60
ps and 460 ps; the SRAM clocks stay in their window (78.3 ps before to
3.6 ps before the mean at global route).

At global route the worst setup paths after repair are the refill address
adder into ``refill_req_addr`` (+10.9 ps), ``axi_wready`` into the W
channel's registers (+11.8 ps) and the open SRAMs' read data into
``dec_seq`` (+12.9 ps). ``groute-e`` left -10.5 ps on the SRAM read paths.

The routed database's setup on extraction is +8.7 ps (``route-e``: -39.0
ps): the worst paths are the window size into the slot retirement and the
W hold register into ``axi_wdata``. Its hold misses are one input path
(``axi_rdata[36]`` into ``r_data_reg[36]``, -21.4 ps at FF, -12.8 ps at
SS) and two register paths at FF (-6.9 ps and -3.5 ps), which the round
repairs before its route
of every signal net (``eco/route.tcl``), the mend, the port register step
and the final views.

``runs/relayout-a/route.png`` is the routed database
(``make build/flow/reports/route.png``, reduced as ``make picture`` does).
The logic sits below the north macro row as on ``route-e``, with the
delay-line and index macros west and the segment store east.

The own checks on ``route-f``'s netlist (``write_verilog`` of
``route.odb``, with ``make scan-shift reset-sim NETLIST=...``) pass: every
pattern leaves each of the 16 chains (375 to 1,485 flip-flops, 22,645 in
all) after exactly its length, and no control output is unknown from
``clk`` edge 136 with both resets held 24 ``rclk`` cycles.

The repair round
================

``make repair`` with 8 threads ran the rest of the round on ``repair-k``'s
database: its route of every signal net, the mend, the port register step
and the final views. Figures are from each stage's own log and reports
(``build/flow/repair``).

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Other
   * - the round's route of every signal net (``eco/route.tcl``)
     -
     -
     - 0 violations after 88.5 minutes (47,894, 7,747 and then fewer
       each iteration), peak 39.4 GB
   * - its extraction, before the mend (``mend-d``)
     - +6.1 (an output path)
     - -1.4 on 2 inputs; +0.4 on register paths, +1.1 at SRAM writes
     - no failing setup endpoint at any corner
   * - the mend (``mend-d``), on that extraction and the new nets' estimate
     - +6.1
     - +5.2
     - no SLVT swap; 4 buffers on 3 nets for slew; a delay cell
       (``HB1xp67``) on 13 endpoints within 5 ps; 17 changed cells, 33
       changed nets and 701 nets around them routed again
   * - the port register step (``skew-d``), by its own count on the mended
       database's extraction
     - +11.0
     - +4.9
     - 54 clock buffers swapped to SLVT, 10 refused; port registers over
       47.15 ps from the mean: 118 to 5 at SS, 86 to 5 at TT, 86 to 7 at
       FF (latest +51.7 ps at SS)
   * - final views (``eco/finish.tcl``), on the round's extraction
     - +2.7 (``axi_wdata[83]``)
     - +2.7 (an input)
     - 89,850 cells, 3,180 of them SLVT (3.54%)

The mend's first attempt stopped 15 minutes into its detailed route on a
pin without an access point (``u_egress.g_lane[4].entry[459]_reg/SE``,
DRT-1231); the second, with that pin's net destroyed too, routed clean
after 40 minutes (2,908 violations after iteration 0), peak 40.9 GB. The
round took 3 hours 45 minutes from its route to the final views.

The port register step's refusals are the register tree's string from
``clkbuf_leaf_494_clk_regs`` up to the root (``clkbuf_0_clk_regs``): each
swap there makes a max check of ``u_axi_master.r_data_reg[232]`` or
``[202]`` fail. The late port registers left are all in
``u_axi_master.r_data_reg``, on the east side of the tree.

Sign-off of the new frozen block
================================

``signoff-m`` (``make signoff-block SIGNOFF_FLAGS=--record`` with 8
threads, after the round): SIGNOFF FAIL, 26 checks passed. The crossings
check failed on the reset entry of ``rst_n_synced_reg``, which matches no
crossing any more: since 0d5d4c0 the synchronized core reset reaches
``rclk`` only through ``core_in_reset_reg``, which the synchroniser entry
names. The entry is removed from both configurations.

``signoff-n`` (the same command at a7131a1, which removes it; verdict
lines in ``runs/relayout-a/signoff_lines.txt``): SIGNOFF OPEN, 27 checks
passed, open: clocks. The crossings check passes (9 of 9 items). The
record check wrote the figures to ``runs/signoff.csv`` (``--record``) and
did not compare them. Every figure below is the same in both runs.

Timing on sign-off's extraction (``signoff-n``, 5% OCV):

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - func
     - +11.2
     - +115.2
     - +156.9
     - +13.6
     - +11.8
     - +4.9
   * - shift
     - +203.3
     - +387.8
     - +487.7
     - +13.6
     - +11.8
     - +4.9

The clocks check stays open under its pending row: 5 of 903 port
registers over 47.15 ps from the mean at SS (worst
``u_axi_master.r_data_reg[236]`` at +51.7 ps), 5 at TT (+50.3 ps) and 7
at FF (+50.5 ps); ``signoff-l`` on the old layout had 11 at FF and none
at SS or TT. IR drop 2.01% on VDD and 1.91% on VSS, no slew pin over;
routing, DRC, LVS, equivalence, the gate-level runs, bench, coverage and
mutants pass.

Own checks on the final database: floorplan, cells (SLVT 3.54% of 89,850
cells, no banned cell), scan shift and the four-state reset pass. The
clock tree check fails on the spread: ``clk`` arrivals at 22,270
flip-flops spread over 94.2 ps with 433.0 ps of insertion (``signoff-l``:
121.8 ps and 429.7 ps), against the plan's 60 ps and 460 ps; the SRAM
clocks lie from 80.0 ps before to 3.7 ps before the flip-flops' mean.

``runs/relayout-a/final.png`` is the final database
(``make build/flow/reports/final.png``, reduced as ``make picture`` does).

The kit-update ECO on this frozen database
==========================================

Only the ECO's first stage ran (``eco-h``: ``make build/eco/repaired.odb``
with 8 threads, about 10 minutes, on the kit that ``eco/kit_update.py`` of
6e54a50 derived). Re-timed with the updated kit on its own extraction,
the new frozen database misses setup at SS by 19.3 ps (TNS -138.3 ps; the
worst paths are ``axi_wdata[83]``, ``[108]`` and ``[82]`` to their ports
and the segment store's read select into ``u_park_queue.entry_verified``
and ``dec_seq``), and holds +3.9 ps at its worst corner (``eco-g`` on the
old layout:
-20.2 ps of setup). On its estimate after the stage: setup +27.3 ps, hold
+10.0 ps; 261 cells added, 4 removed, 54 resized, 124 swapped in
threshold voltage alone, 27 moved, one clock gate clocked one buffer
earlier and one delayed for useful skew; 721 nets to route again. No
banned cell was found. The route of every signal net, the mend, the port
register step, the final views and the ECO's sign-off have not run.
