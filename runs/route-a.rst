=======
route-a
=======

Detailed routing and the finish stage on the database of ``groute-c``. The
stage first gives every load of a tie cell its own tie
(``repair_tie_fanout``: 30 tie-low and 14 tie-high cells), legalizes and
routes globally again, then runs ``detailed_route`` with at most 64
iterations. The finish stage fills the rows, writes ``final.odb``, the
DEF, the netlist and SPEF from the platform's extraction rules, and
reports at SS and FF.

Routing
=======

The router took 84 minutes on 8 threads (peak 39.9 GB). Violations fell
from 53,061 after the first iteration to 395 after the fourth and 8 after
the tenth, and stayed at 8 to the last iteration:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 53061.
   [INFO DRT-0199]   Number of violations = 10465.
   [INFO DRT-0199]   Number of violations = 8914.
   [INFO DRT-0199]   Number of violations = 395.
   [INFO DRT-0199]   Number of violations = 8.

   violation type: Metal Spacing
       srcs: inst:u_index.u_index_w0_hi.u_ram net:u_index.u_index_w0_lo.read_data\[0\]
       bbox = (131.0000, 119.4240) - (131.0240, 119.4720) on Layer M4

All eight lie at y = 119.42 um, one in each column of two SRAMs: the
wire into ``read_data[0]``, the lowest pin of the northern macro, passes
within M4 spacing of the southern macro, since the floorplan stacks the two
macros of a column with no gap (``flow/floorplan.tcl``). The router can't
clear them. The fix is in the floorplan: a gap of a few M4 tracks between
the macros of a column, which moves every later stage.

Timing
======

The finish stage's own extraction reads far worse than global route did
(``runs/route-a/summary.txt``):

.. list-table::
   :header-rows: 1

   * - Figure
     - ``groute-c``
     - ``route-a``
   * - Setup WNS at SS (ps)
     - +3.1
     - -84.2
   * - Setup TNS (ps)
     - 0
     - -1,721.5
   * - Hold WNS at FF (ps)
     - -2.4
     - -15.7
   * - Pins over the slew limit
     - 22 (one tie net)
     - 405
   * - Clock arrival at ``clk`` flip-flops, SS (ps)
     - 373.8 to 509.1
     - 354.6 to 478.5
   * - Area (um2)
     - 28,373
     - 28,375

The worst paths run from ``u_egress.read_select`` through two repair
buffers with fanouts of 14 and 17 and a chain of ``NOR4xp25``,
``NAND4xp25`` and ``NOR5xp2`` cells, whose slews reach 284 to 319 ps, into
``u_egress.next_record`` (``runs/route-a/worst_path.txt``). The capture
flip-flop hangs behind the gate ``u_egress.u_next_gate``, 80 ps earlier
than the launch. Next come the reads of ``u_resident_m0`` into
``dec_seq`` (-37.7 ps). The repairs at the clock tree and global route
stages saw smaller loads than the extracted wires give, so the weak cells
they kept are now slow, and the same nets break the slew limit. These
misses go to a repair stage on extracted parasitics (``flow/eco.tcl``),
which is written but has not run.

The clock tree check (``make clock-tree``) reads 478.5 ps of insertion and
123.9 ps of spread at the flip-flops of ``clk`` against the plan's 500 and
120 ps. The SRAMs arrive 2.6 to 90.4 ps before the flip-flops'
mean, within their window.
