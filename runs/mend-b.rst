=================================================================
mend-b: port register leaves fed from above their parent, failed
=================================================================

A trial of one more step in the mend (``runs/mend-b/mend_b.diff`` on
2531b2c, with ``runs/mend-b/spef_without.py``), run through ``make
finish gds`` with 8 threads on the frozen round's cached ``routed.odb``
(``repair-j``, the start of ``mend-a``). Its result made the block worse,
so the step is not in the flow: the scripts went back to those of 2531b2c
and ``make finish gds`` ran the mend again on the same database, to
restore the build cache. It stopped on the same pin in its first attempt
and routed clean in its second, as ``mend-a`` did, and wrote
``mend-a``'s final database again, byte for byte (the SHA-256 that the
ECO's input hash holds for its start); the flow's extraction after fill
gives the same path classes (``runs/mend-a/eco_after.txt``).

The step
========

On the routed tree, the port registers over 47.2 ps from the mean
(``signoff-j``: 85 of 903 at SS, worst +63.7 ps, none early) hang on leaf
buffers (``BUFx8``) whose parent buffers arrive late. Reading
``signoff-j``'s SS extraction on ``mend-a``'s final database: the port
registers' own mean is 14.2 ps after the mean of all ``clk`` flip-flops
that sign-off measures against (358.5 ps against 344.4 ps, without the
derates), and the parent stage above those leaves takes 35 to 45 ps.

The step ran on the routed database's extraction, after the report
before the mend and after the incremental global route had started:

* Each leaf buffer that clocks a port register whose late arrival at SS
  is more than 33 ps (about 30 ps without the derates) after the
  flip-flops' mean is connected to the net above its parent buffer,
  which takes that buffer's delay off all of the leaf's flip-flops. Only
  a buffer is skipped, never a clock gate or an inverter. A parent left
  without a load is removed.
* The changed clock nets lose their sections of the extraction
  (``spef_without.py``) and get the placement estimate, with clock wires
  on M5 as the tree stage has them; the setup, slew and hold steps of the
  mend then ran as in ``mend-a``.

A trial session on the same database, without routing, gave the step's
figures first: with the stale sections kept, 0 port registers over and
186 hold cells; with the sections dropped, 0 over (worst +33.9 ps, late
at SS) and no failing endpoint.

The run
=======

Lines of the four attempts: ``runs/mend-b/mend_log.txt``.

* 74 leaf buffers under 18 parents moved to 6 nets of the fourth level
  (``clknet_4_5_0``, ``4_10_0``, ``4_12_0`` to ``4_15_0``); one parent
  (``clkbuf_6_53_0``) was left without a load and removed.
* Port registers on the estimate (``runs/mend-b/port_skew.txt``, late
  arrival at SS with the derates): 126 of 903 over 47.2 ps, worst
  +69.1 ps, before the step; 0 over, worst +33.9 ps, after it.
* 35 cells swapped to SLVT, then 124 delay cells on hold endpoints in
  three passes (98, 24, 2); no failing endpoint on the estimate
  (``runs/mend-b/mend_estimate.txt``).
* 250 changed nets and 3,701 neighbouring nets routed. The router stopped
  on a pin without an access point (DRT-1231) in attempts 1 to 3:
  ``u_axi_master.aw_hold_addr[37]_reg/SE`` (the pin of ``mend-a``'s
  first attempt), then ``u_egress.stage4_seq[15]_reg/SE`` and
  ``u_egress.stage2_data[29]_reg/SI``. Attempt 2 printed both of these
  last two pins, and ``eco/mend.sh`` records only the first, so attempt 3
  was spent on a pin already known. Attempt 4 routed clean in 7
  iterations (7,779 violations after the first), 36.4 minutes in the
  router, peak 41.3 GB. The whole stage took about 3 hours.

After fill, on the flow's extraction (``runs/mend-b/eco_after.txt``,
``runs/mend-b/final_tree_arrivals.txt``, ``runs/mend-b/port_skew.txt``):

.. list-table::
   :header-rows: 1

   * - Flow's extraction after fill
     - ``mend-a``
     - ``mend-b``
   * - Worst setup at SS (ps)
     - +12.2
     - +10.2
   * - Worst hold at FF (ps), failing endpoints
     - +3.2, 0
     - -65.8, 171 (105 reg-to-reg, 66 inputs)
   * - Worst hold at SS (ps), failing endpoints
     - met
     - -12.9, 5
   * - Port registers over 47.2 ps, late at SS with the derates
     - 126 of 903, worst +69.1 ps (its start, before the mend)
     - 127 of 903, worst +123.6 ps
   * - ``clk`` flip-flops: earliest, mean, latest (ps)
     - 307.9, 372.9, 443.4
     - 307.5, 373.9, 497.5

Cause
=====

The estimate gave every leaf input on one of the six nets the same
arrival, the driver's (348.9 ps on ``clknet_4_13_0``): those nets had no
parasitics at all. The mend's ``read_parasitics`` estimates every net
from its placement and then reads the extraction, and reading the SPEF
drops the estimates, so a net without a section is timed with its pin
loads only. A session after the run, on the same database with the step
applied (``/tmp`` script, not kept), showed it: after ``read_parasitics``
the inputs of ``clkbuf_leaf_496`` and ``clkbuf_leaf_471`` take 348.9 ps;
after ``estimate_parasitics -placement`` alone (every net estimated),
401.8 ps and 394.7 ps, where ``signoff-j``'s SS extraction of
``mend-a`` has ``clkbuf_leaf_496`` take its input at 389.9 ps before
the step. So the estimate that the step relied on was never made, and
the placement estimate would have shown the step gaining nothing. Routed, the nets of the fourth level run from their
driver to leaves spread over the east half; ``clknet_4_13_0`` has 25 pins
and 61.2 fF. On the extraction, the moved leaves take their input 36.3 ps
later than the estimate on the mean and up to 81.8 ps later
(``runs/mend-b/leaf_inputs.txt``); their output slew then grows, and the
leaf buffers themselves take about 65 ps. The worst hold path at FF
(``u_egress.stage5_data[32]`` into ``m_axis_tdata[32]``) captures at
``clkbuf_leaf_496_clk_regs``, whose stage from ``clkbuf_4_13_0`` to the
flip-flop takes 125.3 ps at FF. So the moved leaves arrive later than
before, not earlier: the hold cells that the estimate called for went to
the wrong side, and the capture clocks that came late fail hold.

Two weaknesses of the mend stage show here too. The nets that the mend
adds, the hold cells' among them, are timed in the mend without wire
parasitics, since ``read_parasitics`` leaves them none, though
``eco/mend.tcl`` says that they get the placement estimate; the
extraction after the route is what judges them (``mend-a`` met hold
there). And ``eco/mend.sh`` spends an attempt on each DRT-1231 pin that
the router prints, though one stop can print several.

Next
====

A leaf that must arrive earlier gets a new buffer near it (a string from
a net higher up, as ``cts-h`` builds at the tree stage), so that the
upper net gains one short branch and not a wire to each leaf. The mend
reads the extraction first and then estimates only the nets without a
section, the new branch is checked against a trial route and extraction
before the mend's hold step relies on it, and the mend records every
DRT-1231 pin of a stop. The trial ``cts-h`` remains the other way,
at the tree stage.
