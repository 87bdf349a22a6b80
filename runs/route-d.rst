=================================
route-d and the repair round trial
=================================

The whole flow from an empty build folder, 8 threads: synthesis to
placement at 05f531b (the same inputs as ``place-f``), the clock tree
scripts of ``cts-g`` with the scan restitch fix (9c465f6), global route
with the repair margins of 30c24b4, detailed route and the final views
from ``make gds``. Figures below are on the flow's extraction (the
platform's rules), SS setup and FF hold, unless a line says otherwise.

Clock tree
==========

The tree of ``cts-g`` was built on this placement for the first time.
Wide gates were copied per band (8 gates into 2 or 3 parts), 29 leaves
split for slew, 88 late branches fed from higher up and 7 early gates
moved to later nets. The restitched chains cross clock leaves 3,134 times
(17,440 before).

.. list-table::
   :header-rows: 1

   * - ``clk`` flip-flops (``make clock-tree``)
     - insertion (ps)
     - spread (ps)
   * - ``cts-d`` on placement parasitics
     - 435.4
     - 99.8
   * - ``route-d``, routed, flow's extraction
     - 439.3
     - 136.8
   * - ``route-c`` (the tree before ``cts-g``)
     - 469.6
     - 144.1

The plan's 60 ps is not reached; the SRAM clocks stay in their window
(94.4 ps before to 7.3 ps after the mean), and ``rclk`` passes
(``runs/route-d/clock_tree.txt``).

Global route
============

0 overflow. Design repair with 20% slew and capacitance margin and a flow
fanout limit of 64 inserted 1,082 buffers in 150 nets; setup repair left
-33.2 ps (77 endpoints, TNS -651.7 ps); hold repair inserted 480 buffers
and met hold (+3.1 ps).

Detailed route
==============

The router took 59.6 minutes, peaked at 39.0 GB and ended with no
violation and no antenna violation (``runs/route-d/droute.txt``).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``route-c``
     - ``route-d``
   * - Setup WNS (ps)
     - -15.5
     - -41.6
   * - Setup TNS (ps)
     - -115.7
     - -786.3
   * - Hold WNS (ps)
     - -13.1
     - -6.6
   * - Pins over the 320 ps slew limit, SS
     - 209, worst 391.1 ps
     - 14, worst 335.5 ps
   * - Hold cells in the netlist
     - 5,342 at ``groute-e``
     - 5,385
   * - Standard cells, SLVT share
     - 87,762, 2.52%
     - 88,834, 3.74%

The slew margins at global route removed 195 of the 209 slew pins. Setup is
worse: the worst paths (``runs/route-d/worst_path.txt``) again run from
``u_segment_store.read_select`` through the resident-read compare into
``dec_seq`` (NAND5/NOR5 chain, 540 ps of logic), and the tree adds to
them: the launch flip-flop's clock comes through four root delay buffers,
the register tree and gate ``_118971_`` at 417 ps, while ``dec_seq`` sits
behind ``u_lookup.u_decision_gate`` at about 315 ps. ``cts-g`` moved
``_118971_`` 35 ps later to bring its flip-flops to the mean, which is what
this path does not want. Of 55 failing register paths and 31 from the
SRAM read ports (``runs/route-d/repair_recover.txt``), all end in the
decision and slot registers of ``u_lookup`` and the top level.

Repair round trial (``make repair``, dcc2e2d)
===============================================

The repair round of ``eco/`` on ``route.odb`` with the platform's rules:

* useful skew: ``u_lookup.u_decision_gate`` got one ``HB1xp67`` on its
  clock input (captures -41.6 to -13.7 ps, its own launches then -9.5 ps),
  and ``u_lookup.u_held_gate`` one (captures to +5.7 ps);
* setup repair reached +20.0 ps on the estimate with its 20 ps margin
  (51 cells resized, 1 buffer); hold repair inserted 2 buffers and stopped
  at -7.6 ps inside its margin (RSZ-0064);
* 342 cells added, 3 removed, 50 resized, 4 moved; 868 nets to route again.

``eco/route.py`` held the other 88,306 nets as 1,967,842 special shapes
and routed the 868 nets; the router stood at 11 M2 shorts from its 4th
iteration on, and the process was then killed for memory (29.9 GB) when
the sign-off run of the frozen block started beside it. The shorts are
where added or moved cells sit under held M2 wires, which the router may
not move. The round now routes again every held net with an M1 or M2
shape or a first- or second-level via over an added, resized or moved
cell, stops its route at 16 iterations, and must run alone on the machine.
It is out of the chain to ``final.odb`` until it has routed clean.
