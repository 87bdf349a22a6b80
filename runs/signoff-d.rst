=========
signoff-d
=========

``make signoff-block SIGNOFF_OUT=build/signoff/signoff-d`` on the final
views of ``route-d`` (commit f2f341d for the flow files that built them;
``runs/signoff-d/verdicts.txt`` holds the command's lines). SIGNOFF FAIL,
22 checks passed; the own checks: floorplan, cells, scan shift and reset
simulation pass, the clock tree check fails.

.. list-table::
   :header-rows: 1

   * - Check
     - ``signoff-c`` (route-c)
     - ``signoff-d`` (route-d)
     - Cause and change
   * - equiv, rtl
     - fail: ``reg_rdata[2]``
     - pass
     - the scan restitch at the clock tree moved the input of a placement
       buffer that also fed the register read mux (fixed in 9c465f6)
   * - routing
     - fail: 1 M4 corner spacing
     - pass
     - a different route; no rule was changed
   * - slack setup, SS
     - -15.5 ps, 17 endpoints
     - -41.6 ps, 55 endpoints
     - same path class (read select to ``dec_seq``); the ``cts-g`` tree
       moved the launch gate 35 ps later (``runs/route-d.rst``)
   * - slack hold, FF
     - met
     - -2.8 ps, 5 endpoints, both modes
     - global route met hold by 3.1 ps on its estimate
   * - electrical slew
     - 155 pins, worst 383.6 ps
     - 14 pins, worst 335.5 ps
     - 20% slew and capacitance margin and a fanout limit of 64 in design
       repair at global route (30c24b4)
   * - clocks port skew
     - 40 of 903
     - 77 of 903, worst +60.7 ps
     - the ``cts-g`` tree balances gates to the mean of all flip-flops
   * - clocks slew, TT
     - 3 pins, worst 147.4 ps
     - 0 pins, worst 38.7 ps
     - wide gates copied per band (``cts-g``)
   * - ir
     - 2.02% / 1.92%
     - 2.04% / 1.92%
     - unchanged grid
   * - record
     - pass
     - fail: setup slack and excepted endpoints moved
     - not recorded again in this run
