=====
cts-a
=====

The first clock tree stage, on the database of ``place-d`` (RTL of
0cdab98), with ``flow/cts.tcl`` as first written: the SRAM clock pins are
taken off ``clk`` before ``clock_tree_synthesis`` and then connected straight
to the nearest leaf net of the ungated ``clk`` tree. Clock wires are
estimated on M5. Timing is at SS for setup and FF for hold, with placement
parasitics, propagated clocks, and ``repair_timing`` run for setup (30 ps
margin) and hold (10 ps margin).

The tree builder split ``clk`` in two: a tree for its 282 clock gates, which
it counts as macros (71 leaf buffers, depth 5), and a register tree
``clk_regs`` for the 6,891 flip-flops on the ungated clock. To balance the
gated branches it put six ``BUFx12f`` delay buffers (about 120 ps) at the
root of the register tree.

Tool lines (``build/flow/reports/cts_tree.txt``, ``cts_summary.txt``):

.. code-block:: text

   worst slack max -173.10
   tns max -11429.33
   worst slack min -60.27
   tns min -2415.21

   clk  latency min 296.86 (u_segment_store.refill_buffer_head[38]_reg/CLK)
        latency max 575.62 (u_segment_store.u_resident_m3.u_ram/clk), skew 278.75
   rclk latency min 140.15, max 183.36

   chunker_data[30]_reg/SE  limit 320.00  slew 187418.41  (VIOLATED)

Diagnosis.

* The SRAM clock arrives last. The pin of ``u_resident_m3`` hangs on
  ``clkbuf_leaf_428_clk_regs``, a ``BUFx8`` already driving nine flip-flops
  (77 fF, 113 ps slew at 440 ps), and then on about 100 um of wire, since
  the macro's clock pin is at the top of its west edge and the nearest leaf
  buffer lies below the macro row. The pin sees 575 ps against about 300 to
  400 ps at the flip-flops. Every worst setup path starts at that macro's
  read data (to ``dec_seq``), and every worst hold path ends at an SRAM input
  (``stage10_hit_offset`` and ``refill_buffer_head`` into ``u_resident_m0``
  and ``m2``), where a late SRAM clock adds to the macro's 50 ps hold time.
* 22,655 ``SE`` pins break the slew limit. Mode func holds ``scan_en`` at 0
  by case analysis, so ``repair_design`` sees a constant and never buffers
  the net, and the hold of the shift paths is never repaired.

Fix, in the next run (``cts-b``):

* Each SRAM clock pin gets a ``BUFx12f`` of its own, 3 um west of the pin,
  fed from the parent net of the nearest leaf buffer of the ungated tree, so
  that its arrival is one buffer and a short wire after that net, close to
  the flip-flops' own.
* The flow unsets the case analysis on ``scan_en`` after reading the
  constraints of mode func. ``repair_design`` then buffers the net, and
  ``repair_timing -hold`` repairs the shift paths with the functional paths
  in one pass. Sign-off keeps its case analysis in both modes.

cts-b
=====

The same stage with both fixes. Before repair the SRAM clock pins arrive at
up to 474.8 ps at SS (575.6 in ``cts-a``), against 296.9 ps for the earliest
flip-flop, so the buffer is still fed from too low in the tree: the parent
net of the leaf lies about 100 um south of the macro row, and that wire now
sits on the buffer's input. The 464 buffers of ``repair_design`` went into
six nets, ``scan_en`` among them, and left no slew violation.

``repair_timing`` (tool lines from ``build/flow/logs/cts.log``):

.. code-block:: text

   setup  start  WNS -110.610  352 endpoints   final  WNS -71.467  74 endpoints  (dec_seq[18]_reg/D)
   hold   16120 endpoints      start WNS -106.899   final WNS -57.604, TNS -1533.789
          (u_axi_master.r_data_reg[150]_reg/SI), 14995 hold buffers, +5.5% area
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

The worst setup paths still start at the read data of the resident SRAMs,
so the SRAM clock must arrive earlier still: the next run feeds each SRAM
buffer from a net higher in the register tree, close to the macro, so that
the pin's arrival equals the mean arrival at the flip-flops. The hold
buffers are now mostly on the shift paths, which the free ``scan_en`` made
visible; 14,995 of them mean that neighbouring flip-flops of a chain sit on
leaves far apart in latency, so the chains should be stitched again after
the tree, leaf by leaf, before hold repair. The stage had not written its
database when the session ended, so routing has not started.
