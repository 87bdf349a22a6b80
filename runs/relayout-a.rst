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

The round's route of every signal net (``eco/route.tcl``) on
``repair-k``'s database was in its first optimization iteration (47,894
violations after iteration 0, as on ``route-f``) when it was stopped
unfinished. The mend, the port register step, the final views and both
sign-off runs have not run on this RTL.
