=======
place-d
=======

The placement of commit 0b978e7, in which synthesis keeps the ingress
registers ahead of the Gear tables (``synth -nordff``).

In ``place-c`` the worst paths included ``s_axis_tdata`` to
``u_chunker.gear_next``: Yosys had absorbed the chunker's copy of the
ingress register into the Gear tables as ROM read ports, so a stream input
went through 256-word table logic before its first flip-flop. That breaks
the interface specification (every stream input goes straight into a
flip-flop) and moves the table delay into the budget of the pin. With
``-nordff`` the 64 ingress data bits of the chunker are registers again,
and the tables sit between them and the Gear registers, as the RTL is
written.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``place-c``
     - ``place-d``
   * - Synthesized cells
     - 74,240
     - 73,888
   * - Core (um)
     - 319.14 x 159.57
     - 318.60 x 159.30
   * - Utilization at the floorplan
     - 51.97%
     - 51.94%
   * - Placed instances with taps and macros
     - 87,685
     - 84,397
   * - Standard cells without taps
     - 78,673
     - 75,393
   * - Flip-flops
     - 22,683
     - 22,369
   * - WNS at SS (ps)
     - +6.7
     - +27.1
   * - TNS (ps)
     - 0
     - 0
   * - Overflowed tiles (placer estimate)
     - 1.51%
     - 1.48%
   * - SLVT share of instances
     - 3.73%
     - 0.38%
   * - Area (um2)
     - 27,157
     - 26,817

The flip-flop count fell by 314, because the ROM read ports had turned
the 64-bit ingress copy into wider table registers. ``scripts/check_floorplan.py``
and ``scripts/check_cells.py`` pass on the placed database (``make check``).

The worst path (``worst_path.txt``, +27.1 ps) is the carry of a 32-bit
event counter in the register block. The next ones are the chunker's hash
loop (+27.7 ps), the ``axi_wdata`` pin registers to the pins (+28.2 ps) and
the resident macros' read data into the park queue's verify compare
(+29.0 ps). The refill and spill address adders of ``place-c`` are no
longer among the worst paths. Timing is with ideal clocks; clock skew, the
clock tree's insertion delay and hold are not judged until the tree is
built.
