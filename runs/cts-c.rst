=============
cts-c, cts-d
=============

The clock tree stage on a fresh placement of the RTL of 0cdab98 (the same
figures as ``place-d``: +27.07 ps, 84,397 instances), after the diagnosis
of ``cts-b``. Timing is at SS for setup and FF for hold, with placement
parasitics and propagated clocks.

Changes from ``cts-b``
======================

* Scan chains are stitched again after the tree, leaf by leaf
  (``restitch_scan_chains`` in ``flow/cts_procs.tcl``). Each chain keeps
  its flip-flops, its ends and the rule that no synchronizer first stage
  ends it, but the flip-flops of one clock leaf net now follow each other,
  so that a shift path crosses between leaves only once for each leaf. The
  order is written to ``cts_scan_chains.tsv`` for the scan shift
  simulation.
* Each SRAM clock pin hangs on a string of ``BUFx12f`` no more than 60 um
  apart, from beside the driver of a net above its nearest flip-flop leaf
  to 3 um west of the pin. With one buffer beside the macro, as in
  ``cts-b``, the 100 um of wire sat on the buffer's input, and with one
  buffer at the leaf it sat on the output and gave 180 ps of slew at the
  pin. Each level above the leaf is tried for every SRAM with placement
  parasitics, and each SRAM keeps the level whose arrival comes closest to
  a target below the flip-flops' mean arrival.
* ``cts-d`` only: the target is 30 ps before the mean (20 in ``cts-c``),
  any level up to the root may feed (five in ``cts-c``), and the clock pins
  of the eight W output gates of the AXI master get an ``HB1xp67`` delay
  cell (35 ps).

Diagnosis
=========

In ``cts-c`` restitching cut the leaf crossings along the chains from
17,730 to 3,962, and hold repair needed 1,074 buffers (14,995 in
``cts-b``). Setup came to -20.3 ps. The worst endpoint was the enable of
``u_axi_master.g_w_out[7].u_gate.u_icg``, clocked at 252 ps against a
flip-flop mean of about 397 ps, since the tree clocks a gate early by the
depth of the tree behind it:

.. code-block:: text

     515.0  911.3 v input external delay
      21.6  939.3 v input6921/Y (BUFx12f_ASAP7_75t_SL)
      69.5 1008.8 v _111892_/Y (OR3x1_ASAP7_75t_SL)
      27.7 1036.5 v place2239/Y (BUFx10_ASAP7_75t_SL)
      55.3 1091.8 v u_axi_master.g_w_out[7].u_gate.u_icg/ENA (ICGx1_ASAP7_75t_L)
           1162.5 ^ u_axi_master.g_w_out[7].u_gate.u_icg/CLK
     -63.0 1071.4   library setup time
     -20.3   slack (VIOLATED)

The next fifteen endpoints were the read paths from ``u_resident_m3`` to
``dec_seq`` (-16.7 ps), whose SRAM clock arrived at 408 ps: five levels up
were not enough for the SRAMs furthest from the tree's trunk. The W gates'
other seven enables had 2.4 to 16.9 ps of slack. A delay cell on each gate's
clock pin moves the gate and its output registers 35 ps later, and the
output registers have room for that against the 515 ps output budget.

Figures
=======

.. list-table::
   :header-rows: 1

   * - Figure
     - ``cts-b``
     - ``cts-c``
     - ``cts-d``
   * - Setup WNS at SS (ps)
     - -71.5
     - -20.3
     - +13.5
   * - Setup TNS (ps)
     - not read
     - -215.0
     - 0
   * - Hold WNS at FF (ps)
     - -57.6
     - +8.8
     - +8.8
   * - Hold buffers (the count of RSZ-0032)
     - 14,995
     - 1,074
     - 457
   * - Leaf crossings along the chains
     - 17,730
     - 3,962
     - 3,962
   * - SRAM clock arrival at SS (ps)
     - up to 474.8
     - not read
     - 318.6 to 400.3
   * - Flip-flop clock arrival at SS (ps)
     - not read
     - not read
     - 347.6 to 458.2, mean 401.7
   * - Standard cell and macro area (um2)
     - not read
     - 28,255
     - 28,245

Tool lines of ``cts-d`` (``build/flow/logs/cts.log``, excerpts in
``runs/cts-d/``):

.. code-block:: text

   CTS: SRAM clock target 364.0 ps, 30 ps before the flip-flops' mean
   CTS: u_segment_store.u_resident_m3.u_ram/clk fed from clk_regs (7 levels above the leaf), 4 buffers, 362.4 ps
   CTS: scan chains restitched by clock leaf, 17730 leaf crossings before, 3962 after
   setup  0* WNS -70.691  485 endpoints   final  WNS 14.668  (axi_wdata[241])
   hold   0  WNS -90.139  (u_egress.stage5_data[50]_reg/SI)   final  WNS 10.001, 457 hold buffers

   worst slack max 13.53
   worst slack min 8.75

RSZ-0032 counts insertion points, not cells: the database of ``cts-d``
holds 4,794 hold cells (``HB4xp67``, named ``hold*``) where the message
reads 457. The cell counts of ``cts-b`` and ``cts-c`` were not read.

The scan shift simulation passed on a netlist with the ``cts-c`` chain order
taken before repair: 16 chains, 375 to 1,467 flip-flops, 2,998 shifts, in
670 s. ``repair_timing`` swapped 782 cells to SLVT, among them clock
buffers on the trunk, so the tree's arrivals after repair differ from the
estimates that chose the SRAM levels (the earliest SRAM moved from 340.7 to
318.6 ps). Setup and hold here rest on placement parasitics and on the
typical-only SRAM views, so they are estimates until routing.
