=====================================================================
signoff-j and eco-g: ``make signoff`` from a clean clone of 7a5c427
=====================================================================

``git clone`` of 7a5c427 into an empty folder, ``build`` linked to the
build cache, then ``make signoff SIGNOFF_OUT=build/signoff/signoff-j
ECO_SIGNOFF_OUT=build/signoff/eco-g`` with 8 OpenROAD threads. 7a5c427
differs from 0fb1c3c (``signoff-i``, ``runs/signoff-i.rst``) in
``signoff/pending`` (the three ECO rows under which nothing failed are
removed, two rows updated), ``runs/signoff.csv`` (the ECO's figures) and
documents. Every stage's inputs had the same content as in the cache, so
``make`` rebuilt no stage; the databases are those of ``mend-a`` and
``eco-e``.

Verdicts (``runs/signoff-j/frozen_summary.txt``,
``runs/signoff-j/eco_summary.txt``; the command's lines in
``runs/signoff-j/frozen_signoff.txt`` and ``eco_signoff.txt``):

* frozen block (``signoff-j``): SIGNOFF OPEN, 28 checks passed; open:
  clocks (85 of 903 port registers over 47.2 ps at SS, 53 at TT, 49 at
  FF). The record check now compares the 19 figures and passes.
* kit-update ECO (``eco-g``): SIGNOFF OPEN, 29 checks passed; open:
  clocks (177 of 903 port registers at SS, 126 at TT, 74 at FF). Setup
  +8.3 ps at SS, hold +2.7 ps at FF, IR drop 2.07%; routing, DRC, LVS,
  ``[frozen]`` and the record pass.
* Own checks at both levels: floorplan, cells, scan shift and reset pass
  (and the macro check at the ECO level); the clock tree check fails at
  both (frozen: spread 135.5 ps, insertion 443.4 ps; ECO: 151.4 ps,
  465.1 ps, SRAM clocks 105.1 ps early). ``make signoff`` therefore ends
  with an error after printing both summaries.

Neither level is signed off. Both are SIGNOFF OPEN for the first time in
one run from one clean checkout.

Release bars
============

``signoff run signoff/creede_dsc.toml --release --out
build/signoff/release-frozen`` in the same clone, after ``make signoff``
(``runs/signoff-j/frozen_release.txt``): SIGNOFF FAIL, 28 checks passed;
failed: clocks, the port register skew that the normal run holds open
under its pending row. Under the release bars an open item fails, so this
is the expected verdict for a block with a pending row.

``signoff run signoff/creede_dsc_eco.toml --release --out
build/signoff/release-eco`` after it (``runs/signoff-j/eco_release.txt``):
SIGNOFF FAIL, 29 checks passed; failed: clocks, the ECO's port register
skew under its pending row.
