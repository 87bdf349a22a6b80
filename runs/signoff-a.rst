=========
signoff-a
=========

The first whole ``signoff run`` (every group, modes ``func`` and ``shift``,
SS, TT and FF), on the GDS and database of ``route-a`` at b990a41, from
``make signoff SIGNOFF_FLAGS=--record``. The project's own checks ran beside
it on the same netlist.

Verdicts
========

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
     - Figure
   * - lock, design, size, structure, crossings, equiv, rtl
     - pass
     - ``rtl``: 96 of 69,308 compare points rest on 20,000 random cycles
   * - bench, gatesim, coverage, mutants
     - pass
     - 16 bench items; 24 netlist runs
   * - placement, macros, grid, power, parasitics, corners
     - pass
     -
   * - drc, lvs
     - pass
     -
   * - sdc, constrained, exceptions
     - pass
     -
   * - antenna, frozen, rebuilt
     - not applicable
     - the kit has no antenna rules; nothing frozen or rebuilt
   * - slack
     - fail
     - setup -84.2 ps (102 endpoints); hold -15.7 ps in ``func``, -108.9 ps in ``shift``
   * - electrical
     - fail
     - 401 pins over the 320 ps slew limit at SS; 16 ``scan_in`` ports unbuffered
   * - clocks
     - fail
     - 48 port registers over 47.2 ps from the mean; 142 clock pins over 60 ps of slew at TT
   * - ir
     - fail
     - 9.5% on VDD, 8.9% on VSS
   * - routing
     - fail
     - 8 M4 spacing faults, the same as the router's
   * - goals
     - pass
     - stream rate 8, delay 1,024, decision latency 12
   * - record, levels, faults
     - not applicable
     - 17 figures written to ``runs/signoff.csv``; no hardened block; no fault listed
   * - own: ``check_floorplan.py``, ``check_cells.py``
     - pass
     - SLVT 2.92% of 86,543 cells, no banned cell, 16 chains, pins by edge
   * - own: scan shift, four-state reset
     - pass
     - 16 chains of 375 to 1,467 flip-flops (667 s); 8 control outputs known from edge 8
   * - own: clock tree
     - fail
     - ``clk`` spread 123.9 ps against 120 ps

The verdict line:

.. code-block:: text

   SIGNOFF FAIL creede_dsc (not signed off): 23 passed; failed: routing, ir, slack, clocks, electrical;
   not applicable: frozen, antenna, rebuilt, levels, faults, record

The run took 34 minutes. Its main figures went to ``runs/signoff.csv``:
power 166.0 mW, wire length 905,700 um, cell area 14,068 um2, 92,998 timed
endpoints.

Tool lines:

.. code-block:: text

   fail setup/func/SS: -0.084156 ns (at least 0), u_egress.read_select[22]_reg/QN to u_egress.next_record[1]_reg/D; 102 of 46471 endpoints miss
   fail hold/func/FF: -0.015701 ns (at least 0), u_egress.entry[2879]_reg/QN to u_egress.entry[1455]_reg/SI; 11 of 46460 endpoints miss
   fail hold/shift/SS: -0.10888 ns (at least 0), scan_in[5] to u_delay_line.peer_stage[3965]_reg/SI; 17 of 45682 endpoints miss
   fail slew/func/SS: 401 pins over; worst _115037_/C 0.4024 ns (at most 0.32)
   fail port_buffers: 16 ports meet logic with no buffer or pad between: scan_in[0], scan_in[10], ...
   fail port_skew/func/SS/clk: 0.062671 ns (at most 0.04715), u_axi_master.r_data_reg[150]_reg/CLK at 0.4419, mean 0.3793; 48 of 903 port registers over
   fail slew/func/TT: 126.84 ps (at most 60), u_egress.entry[1447]_reg/CLK; 142 of 22369 pins over
   fail drop/VDD: 9.5176 % (at most 3), 66.6 mV at u_segment_store.u_open_m3.u_ram (312.4, 98.592)

Diagnosis
=========

* Setup, hold in ``func`` and slew agree with the flow's own reading of
  ``route-a`` (``runs/route-a.rst``): the repairs before routing worked
  on estimates that fall short of the extracted loads.
* Hold in ``shift`` and the port buffers come from the scan inputs. The
  flow times mode ``func`` only, where ``scan_in`` is held at 0 by case
  analysis, so ``buffer_ports`` skipped those ports and no repair ever saw
  the shift paths from them. The place stage must buffer ``scan_in`` by
  name, as it does ``scan_en`` and ``scan_mode``, and a repair pass must
  read the shift constraints.
* Port skew: 48 of the AXI R data registers sit 47 to 63 ps after the mean
  arrival that the port budgets count from, on leaves that the tree
  balanced against the rest of the register tree rather than against the
  port registers.
* Clock slew: the 142 register clock pins over 60 ps at TT (up to 127 ps)
  are all ``u_egress.entry`` registers, behind the 128 egress entry gates
  whose clock nets lost their doubled spacing in ``groute-c``. The
  subtrees behind those gates need stronger or more buffers.
* IR drop: every instance of the block sits 55 to 67 mV below the supply,
  the SRAMs of the north-east corner lowest, so the drop is in the feed and
  not local. The sources were one point a bump, and the whole current of a
  bump entered the thin M9 strap at that point (11 mA on each side of the
  point). The configuration now reads each bump as a 16 um pad, five points
  4 um apart on its strap. ``signoff run --only ir`` on a copy of the
  configuration with those sources (named ``ir_pads``,
  ``runs/signoff-a/ir_pads.txt``) gave 3.30% on VDD and 3.26% on VSS, still over 3%, at
  ``u_resident_m3`` (312.4, 140.6): the straps themselves must carry more.

Every failed check stands in ``signoff/pending`` with its figure.

signoff-b
=========

The same whole run again (``signoff run signoff/creede_dsc.toml --out
build/signoff/whole-b``) on the same database, with ``signoff/pending``
and the pad sources committed (ee5cab7). Every failed item was on the
pending list, and ``record`` compared the figures with
``runs/signoff.csv`` and passed (``runs/signoff-a/verdicts_b.txt``):

.. code-block:: text

   SIGNOFF OPEN creede_dsc (not signed off): 24 passed; open: routing, ir, slack, clocks, electrical;
   not applicable: frozen, antenna, rebuilt, levels, faults
