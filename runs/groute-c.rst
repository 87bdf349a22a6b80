=====================
groute-a to groute-c
=====================

The global route stage on the database of ``cts-d``: pin access, global
route on M2 to M7, then ``repair_design``, setup and hold repair on
global-route parasitics inside an incremental route, and antenna repair.

groute-a and groute-b
=====================

``groute-a`` ran with 50 congestion iterations a round. The first round
ended without clearing the overflow, the router then dropped the
non-default rule of one net, ``clknet_0_u_egress.g_entry[119].entry_clk``,
and started a second round of 50. It was stopped after 22 minutes. A
scratch global route of the same database without pin access and with 5
iterations a round cleared the overflow in the second round, after
dropping the rule of ``clknet_0_u_egress.g_entry[127].entry_clk``, and
read 25.5% of the derated resources in use (M3 the most, at 40.6%). So the
overflow is local, at the roots of the 128 gated clocks of the egress
entries, which lie close together and carry doubled spacing, and not a
shortage of tracks. ``groute-b``, with 10 iterations a round and pin
access, dropped one such rule a round and was stopped in its third round.

groute-c
========

The stage takes the non-default rule off every clock net behind a clock
gate (572 nets) before routing. The clock nets above the gates keep it.
The overflow was then zero after four iterations.

The stage log of ``groute-c`` was overwritten by a restart that was stopped
at once, so the repair lines in ``runs/groute-c/repair.txt`` are condensed
from the log as read during the run. The congestion table and the summary
are the tool's own.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``cts-d`` (placement parasitics)
     - ``groute-c`` before repair
     - ``groute-c`` after repair
   * - Setup WNS at SS (ps)
     - +13.5
     - -50.2
     - +3.1
   * - Setup TNS (ps)
     - 0
     - -2,729
     - 0
   * - Hold WNS at FF (ps)
     - +8.8
     - -59.0
     - -2.4 (one endpoint)
   * - Hold cells in the database
     - 4,794
     -
     - 5,898
   * - Overflow
     - not routed
     - 0
     - 0
   * - Area (um2)
     - 28,245
     -
     - 28,373

The worst setup paths at global route are the reads of ``u_resident_m0``
into ``dec_seq`` and the chunker's ``low_sum`` adders, and the worst hold
paths before repair were ``axi_rdata`` into ``u_axi_master.r_data_reg``,
whose clock arrives after the mean that the input budget counts from.
The arrivals at the clock pins moved later with routed clock wires: the
flip-flops of ``clk`` from 347.6 to 458.2 ps in ``cts-d`` to 373.8 to
509.1 ps here, the SRAMs from 326.2 to 417.5 ps (``runs/groute-c/arrivals.txt``),
so the project's insertion target of 500 ps and spread target of 120 ps are
missed at this stage.

The stage also left 22 pins over the 320 ps slew limit, all on one net: the
only tie-low cell of the netlist drove 30 port buffers along the north
edge (436 ps at the farthest). The detailed route stage therefore starts
with ``repair_tie_fanout``, a global route of the changed nets and
legalization.
