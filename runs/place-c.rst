=======
place-c
=======

The first complete placement, at ``PARK_DEPTH`` 16, from commit 0cdab98.
It set the park depth and the corrected size in the design plan, section
Size.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``place-a`` (depth 32)
     - ``place-c`` (depth 16)
   * - Synthesized cells
     - 78,984
     - 74,240
   * - Flip-flops
     - 24,239
     - 22,683
   * - Core (um)
     - 324.0 x 162.0
     - 319.14 x 159.57
   * - Placed instances with taps and macros
     - 83,700 (as repair reported it)
     - 87,685
   * - WNS at SS (ps)
     - +1.8
     - +6.7
   * - Area (um2)
     - 28,018
     - 27,157

Stage times: synthesis 108 s, floorplan 24 s, power grid 25 s, scan 188
s, placement 1,876 s (about 20 minutes of it in timing-driven global
placement). The placer estimated routing overflow on 1.51% of its tiles.
SLVT cells are 3.73% of instances, and no banned cell is used.
``scripts/check_floorplan.py`` passed every target (``place.png`` shows the
row of ten macro columns along the north edge). Early sign-off gave
SIGNOFF PARTIAL with lock, placement, sdc, constrained and exceptions
passing, in 11 min 39 s.

The worst path (``worst_path.txt``) runs from the history unit's refill
ring to the refill address register, through the 31-bit ripple adder that
adds ``HIST_BASE``, at +6.7 ps. The next ones are the ingress pin to the
Gear table register, the spill address adder, and the chunker's hash loop.

Two faults were read from this run. The path from ``s_axis_tdata`` to
``u_chunker.gear_next`` showed that synthesis had merged the ingress
register into the Gear tables as ROM read ports, so the stream input no
longer went straight into a flip-flop as the interface specification
requires; ``place-d`` runs synthesis with ``-nordff``. The slack of +6.7 ps
is below the 30 ps that the architecture keeps for the kit update; the
address adders are the first paths to shorten.
