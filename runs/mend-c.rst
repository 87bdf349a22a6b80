=====================================================================
mend-c: the mend again with every pin of a stop recorded
=====================================================================

``eco/mend.sh`` recorded only the first pin that a stop of the detailed
route on a pin without an access point (DRT-1231) named, though one stop
can name several (``mend-b``, whose third attempt was spent on a pin that
the second had already printed). Since 30a3ade it
records every pin that a stop names, in the order printed, and fails only
when a stop names no pin that an earlier attempt has not already freed;
a run of the script with a stand-in for OpenROAD (a shell script under
``/tmp``, not kept) that printed two pins, one of them twice, then one
new pin, routed at the third attempt with the three pins recorded, and a
stand-in that printed the same pin again failed at the second attempt.

The run
=======

``make finish gds`` with 8 threads on the frozen round's cached
``routed.odb`` (``repair-j``), which ran the mend again, since its script
changed:

* Attempt 1 stopped 12.5 minutes into the detailed route on
  ``u_axi_master.aw_hold_addr[37]_reg/SE``, the one pin that the stop
  named, as in ``mend-a``; attempt 2 routed clean (``mend: routed at
  attempt 2``) in 30.0 minutes of detailed route, peak 41.2 GB.
* The mended database has the SHA-256 of the cached one (``ff807636...``),
  byte for byte, so the port register step, the finish stage and the GDS
  did not run again (``make: Nothing to be done for 'gds'``), and the
  final database is ``skew-c``'s, which ``signoff-l`` signed off as
  OPEN.

The ECO level, whose mend in ``eco-e`` needed all four attempts, has not
run with the new script; it will at the next ECO run.
