=================================================================
kit-rc-a: the kit update's estimates scaled from the flow's own
=================================================================

The kit update raises wire capacitance by 12% on M1 to M4 and by 8% on
M5 to M7. ``eco/kit_update.py`` applied the factors to the platform's
``setRC.tcl`` alone, and ``eco/eco.tcl``, ``extract.tcl``, ``mend.tcl``
and ``finish.tcl`` source its ``layer_rc.tcl`` after
``flow/kit_rules.tcl``, so the result replaced the flow's fitted M4 to M7
values and its signal estimate with lower ones. The ECO's repair and mend
sized new nets against estimates below those of the frozen block.

The script now reads both files, the project's overriding the platform's
as they do in the flow, and scales what the flow uses. A line of either
file that sets a layer or wire estimate in a form it cannot read stops it
(seen on a copy of the rules with a ``set_layer_rc`` without
``-resistance``).

.. list-table:: Capacitance (fF/um)
   :header-rows: 1

   * - Estimate
     - frozen flow
     - ECO at feae221
     - ECO now
   * - M4
     - 0.2006
     - 0.2122
     - 0.2247
   * - M5
     - 0.1948
     - 0.1853
     - 0.2104
   * - M6
     - 0.2301
     - 0.1902
     - 0.2485
   * - M7
     - 0.1977
     - 0.1588
     - 0.2135
   * - signal wire
     - 0.1831
     - 0.1941
     - 0.2051
   * - clock wire
     - 0.1445
     - 0.1561
     - 0.1561

M1 to M3 keep the platform's values in the flow, so their scaled values
are unchanged. The clock wire estimate after the tree stage is the
platform's in both, so it is unchanged too.

One net
=======

``make eco-estimate`` (``eco/estimate_check.tcl``) reports the placement
estimate of one net, ``u_axi_master.aw_load`` (an inverter driving three
loads, among them the AW output clock gate), on ``build/flow/place.odb``
of 0d5d4c0 (``relayout-a``), under the flow's layer RC and then under the
updated kit's. The ECO's repair round estimates new nets the same way
(``estimate_parasitics -placement``) before it reads the extraction.

.. list-table::
   :header-rows: 1

   * - Layer RC
     - Wire capacitance (fF)
     - Against the frozen flow
   * - ``flow/kit_rules.tcl``
     - 0.2604
     -
   * - updated kit, ``eco/kit_update.py`` of feae221
     - 0.2760
     - +6.0%
   * - updated kit, ``eco/kit_update.py`` now
     - 0.2916
     - +12.0%

The second row was made with the script of feae221 run from a copy under
``/tmp``. Sign-off extracts with the scaled extraction rules, which this
change does not touch, so sign-off's figures for the ECO do not depend on
it; the ECO's repair and mend do. The ECO has not run with it yet.
