==================================================================
signoff-i and eco-f: the whole ``make signoff`` from a clean clone
==================================================================

``git clone`` of 0fb1c3c into an empty folder, ``build`` linked to the
build cache, then ``make signoff SIGNOFF_FLAGS=--record
SIGNOFF_OUT=build/signoff/signoff-i ECO_SIGNOFF_OUT=build/signoff/eco-f``
with 8 OpenROAD threads. Every stage's inputs had the same content as in
the cache, so ``make`` rebuilt no stage: the frozen level is the final
database of ``mend-a`` (the same ``final.odb`` hash as ``signoff-h``) and
the ECO level is that of ``eco-e`` (``runs/eco-e.rst``). The run then
judged both levels: the command with each configuration and its own
``--out``, and the project's own checks on each.

signoff-i: the frozen block
===========================

``runs/signoff-i/frozen_signoff.txt``, ``runs/signoff-i/frozen_summary.txt``:
SIGNOFF OPEN, 27 checks passed, open: clocks. This is the first SIGNOFF
OPEN of the frozen block on its final database; ``signoff-h`` on the same
database failed only on the hold pending row, removed in 0fb1c3c.

* Slack passes: setup +12.2 ps at SS (mode func) and +204.7 ps (mode
  shift); hold +3.2 ps at FF and +13.0 ps at SS in both modes. The
  figures equal those of ``signoff-h``, as the database is the same.
* Clocks, open under its pending row: port register skew 85 of 903 over
  47.2 ps from the mean at SS (53 at TT, 49 at FF), worst
  ``u_axi_master.r_data_reg[230]`` at +63.7 ps.
* Routing, DRC, LVS, IR drop (2.04%), slew, bench, coverage, mutants
  (90%, 95% in control), gate-level runs, equivalence, SDC and the
  record pass; ``--record`` wrote the same 17 figures, so
  ``runs/signoff.csv`` did not change.
* Own checks: floorplan, cells, scan shift and reset pass; the clock tree
  check fails, spread 135.5 ps against 60 ps, insertion 443.4 ps.

eco-f: the kit-update ECO
=========================

``runs/signoff-i/eco_signoff.txt``, ``runs/signoff-i/eco_summary.txt``,
``runs/signoff-i/eco_clock_tree.txt``: SIGNOFF FAIL, 26 checks passed;
failed: slack and electrical; open: clocks.

* Slack and electrical failed only on three pending rows of ``eco-d``
  under which nothing fails now (``nothing fails under the pending row
  ... remove the row``): setup, hold and slew. The rows are removed in
  the next commit.
* Setup +8.3 ps at SS in mode func (+161.4 ps in mode shift), hold
  +2.7 ps at FF and +14.6 ps at SS in both modes, with the updated
  extraction rules at every corner. The flow's extraction had read hold
  -0.6 ps at FF on one input (``runs/eco-e.rst``).
* Clocks, open: port register skew 177 of 903 over 47.2 ps at SS (126 at
  TT, 74 at FF), worst ``u_axi_master.r_data_reg[230]`` at +74.6 ps
  (197, 144 and 128 on ``eco-d``).
* Routing, DRC, LVS, ``[frozen]`` (logic, pins, pin order, outline), IR
  drop (2.07%), bench, coverage, mutants, gate-level runs, equivalence
  and SDC pass. ``--record`` wrote the ECO's 17 figures to
  ``runs/signoff.csv``, which had none (``eco-d``'s record error).
* Own checks: macro places, cells (89,679 cells, 3.77% SLVT, no banned
  cell), floorplan, scan shift and reset pass. The clock tree check
  fails: spread 151.4 ps against 60 ps, insertion 465.1 ps against
  460 ps, and the SRAM clocks from 105.1 ps before the flip-flops' mean
  against 100 ps.
