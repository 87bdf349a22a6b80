=========================
Creede-DSC integration
=========================

The accelerator places four copies of ``creede_dsc``, one flat hard block
on ASAP7, all from one GDS. This document gives what the top level needs
to place, supply, clock, reset, test and time the block. The ports and
the rules seen at them are in the interface specification
(``doc/interface.rst``), and the floorplan behind the pins is in the
design plan, section Floorplan and power grid.

The hand-off views are built by ``make handoff`` from the source database
(``HANDOFF_SOURCE``, by default the kit-update ECO database in
``build/eco``) into ``build/handoff``. Every figure below names the run or
file it comes from. Figures marked *eco-e* come from the views of the ECO
database of run ``eco-e`` (``runs/eco-e.rst``), read back once in a fresh
session by ``make handoff-check``; those marked *eco-b* come from the
views of the earlier ECO database ``eco-b`` (``runs/eco-b.rst``). Figures marked *route-a* come from the
views of the routed database of run ``route-a``, before the ECO; they are
pin places and sides, which the floorplan fixes and which the ECO's
sign-off holds (``[frozen]`` keeps pins and pin order, passed in
``eco-b``'s sign-off).

.. list-table:: Hand-off views
   :header-rows: 1
   :widths: 34 66

   * - File
     - Content
   * - ``creede_dsc.gds``
     - the source database's GDS, standard cells as instances of the kit's
       cells and the SRAMs as empty cells
   * - ``creede_dsc.lef``
     - abstract: outline, signal pins on their layers, ``VDD`` and ``VSS``
       on their M9 straps, every layer from M1 to M9 obstructed over the
       whole outline
   * - ``creede_dsc_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - timing models, one a corner
   * - ``creede_dsc.v``, ``creede_dsc_supplies.v``
     - netlist without and with supply pins, both without fill, decap
       and tap cells
   * - ``creede_dsc_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - parasitics, the source database's own extraction at every corner,
       since the kit has one set of extraction rules
   * - ``creede_dsc_func.sdc``, ``creede_dsc_shift.sdc``
     - constraints of the two modes, written from ``constraints/`` on the
       routed block at SS
   * - ``creede_dsc_{SS,TT,FF}_clocks.txt``
     - mean clock arrival at the registers of ``clk`` and ``rclk``
   * - ``reports/pins.txt``
     - outline, pins by edge and layer, track phases, supply straps, and
       what comes nearest to each edge

Placement
=========

Outline
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - Die (the outline)
     - 322.92 x 163.62 um
     - ``reports/pins.txt``, route-a
   * - Core
     - 318.60 x 159.30 um, 2.16 um inside the die on every side
     - ``reports/pins.txt``, route-a
   * - Rows and sites
     - 0.27 um rows, 0.054 um sites, 606 rows and 5,980 sites across the die
     - ASAP7 platform, ``flow/floorplan_settings.tcl``
   * - Nearest cell to any edge
     - 2.16 um
     - ``reports/pins.txt``, route-a
   * - Nearest signal wire to an edge, nets without a pin
     - 0.08 um (south), 0.42 um (north), 1.40 um (east), 2.31 um (west)
     - ``reports/pins.txt``, route-a

The margin between core and die holds no cells and no rows, but the
router uses it for signal wiring, and pins reach the die edge on all four
sides. The abstract therefore obstructs every layer over the
whole outline. Copies must not abut, because every edge carries pins and
wiring close to it. The top needs a channel along each edge for its wiring
into the pins, and a placement halo only as wide as its spacing rules to
the obstruction. The 18 SRAMs lie in one row along the north core edge,
2.16 um from the die edge.

Orientation
-----------

The block is built unrotated (R0). Mirrored copies keep every pin layer in
its preferred direction. The table gives how far the pins of each edge lie
off their tracks in each orientation, with the copy's origin on the
block's own track grid (``reports/pins.txt``, route-a).

.. list-table::
   :header-rows: 1
   :widths: 10 34 28 28

   * - Orientation
     - Edges
     - Off track (um)
     - Origin that puts every pin on track and keeps rows and sites
   * - R0
     - as built
     - 0
     - *x* and *y* multiples of 2.16 um
   * - MY
     - west and east exchanged
     - 0
     - *x* and *y* multiples of 2.16 um
   * - MX
     - north and south exchanged
     - 0.012 on the M4 pins of the west and east edges
     - *x* a multiple of 2.16 um, *y* = 1.62 + 2.16 *n* um
   * - R180
     - both exchanged
     - 0.012 on the M4 pins of the west and east edges
     - as MX

The M4 and M5 tracks have a pitch of 0.048 um and an offset of 0.012 um.
The die width less twice that offset is a whole number of M5 pitches, so
MY keeps the north and south pins on track. The die height less twice the
offset is not a whole number of M4 pitches, so MX leaves the west and east
pins a quarter pitch off unless the origin moves by 0.036 um (modulo
0.048 um), as 1.62 um does. A rotation by
90 degrees is not allowed: it would put the edge pins on layers against
their direction and turn the SRAMs. A mirrored copy holds mirrored SRAMs,
so the memory's own allowed orientations also apply. The abstract
declares no ``SYMMETRY``, so each copy is placed with its orientation
given (``place_macro -orientation``). That command also moves a copy onto
the pin tracks, which can take it off the rows unless its origin is one of
the table's.

Pins
====

Every signal pin is a 0.024 x 0.3 um rectangle at the die edge. The
positions are in the abstract.

.. list-table:: Pins by edge and layer (``reports/pins.txt``, route-a)
   :header-rows: 1
   :widths: 9 8 8 75

   * - Edge
     - Layer
     - Pins
     - Ports
   * - West
     - M4
     - 69
     - ``s_axis_tdata[63:0]``, ``s_axis_tid[3:0]``, ``s_axis_tvalid``
   * - East
     - M4
     - 101
     - ``m_axis_tdata[63:0]``, ``m_axis_tid[3:0]``, ``m_axis_tuser[31:0]``,
       ``m_axis_tvalid``
   * - North
     - M5
     - 666
     - every ``axi_*`` port
   * - South
     - M5
     - 121
     - ``clk``, ``rclk``, ``rst_n``, ``rrst_n``, ``reg_*`` (83),
       ``scan_en``, ``scan_mode``, ``scan_in[15:0]``, ``scan_out[15:0]``

The pins of each group are spread evenly over their own span of the edge
(``flow/floorplan.tcl``).

.. list-table:: Pin groups
   :header-rows: 1
   :widths: 25 75

   * - Group
     - Span
   * - Ingress stream
     - the whole west edge
   * - Egress stream
     - the east edge below the SRAM row
   * - AXI data
     - north edge, one slice of 64 bits of ``axi_rdata`` and ``axi_wdata``
       with 8 bits of ``axi_wstrb`` over each of the four segment store
       columns
   * - AXI addresses, handshakes and responses
     - north edge, over the four index columns
   * - Register port, clocks, resets, scan controls, chain 15
     - a 40 um span in the middle of the south edge
   * - Chains 0 to 14
     - the rest of the south edge, west to east

Power
=====

The block's supply pins are its M9 straps, which run over the core
height. The top supplies them through bumps.

.. list-table:: Supply pins (``flow/pdn_settings.tcl``, route-c)
   :header-rows: 1

   * - Net
     - Layer
     - Straps
     - Width
     - Pitch
     - Centres, R0
     - Extent in *y*
   * - ``VDD``
     - M9
     - 29
     - 1.6 um
     - 10.8 um
     - 9.36 to 311.76 um
     - 2.151 to 161.469 um
   * - ``VSS``
     - M9
     - 29
     - 1.6 um
     - 10.8 um
     - 6.16 to 308.56 um
     - 2.151 to 161.469 um

The IR-drop figure of the block rests on these bumps
(``signoff/creede_dsc.toml``, ``[power]`` sources): a 16 um pad on every
second strap of each net (every 21.6 um, VSS from 6.16 um and VDD from
9.36 um), in two rows at a quarter and three quarters of the core height
(pad centres at *y* = 41.99 and 121.64 um), that is 30 pads for each net.
The top must place its bumps at least as densely.

The drop of the ECO database in run ``eco-g`` (``runs/signoff-j.rst``) is
2.07% on ``VDD`` (14.5 mV) and 1.92% on ``VSS`` (13.4 mV), worst at
``u_open_m3`` in the north-east corner (2.02% and 1.92% on the earlier
frozen database of ``signoff-c``). The block alone uses about two thirds of the 3% budget,
which covers the block and the top together, so the top's grid and bumps
may drop about 1% more. The figure is an estimate, because the SRAM power
is the specification's estimate of 4 mW for each 256x64 and 7 mW for each
256x128 macro.

Clocks and resets
=================

``clk`` (0.943 ns) and ``rclk`` (8 ns) are asynchronous to each other,
and the ``clk`` period must stay below one fifth of the ``rclk`` period
for the configuration crossing (design plan, section Registers and
configuration). In mode ``shift`` both run at 10 ns. The port budgets count
from the mean clock arrival at the block's registers, so the top's tree
must reach the block's clock pin that much ahead of the top's registers
that talk to the block. The timing models carry the block's clock tree as
``min_clock_tree_path`` and ``max_clock_tree_path``.

.. list-table:: Clock figures of the timing models (eco-e)
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Figure
     - SS
     - TT
     - FF
     - Source
   * - ``clk`` pin load (fF)
     - 12.23
     - 12.59
     - 13.14
     - ``.lib``
   * - ``clk`` clock tree path, rise, min and max (ps)
     - 232.3, 418.7
     - 183.2, 331.9
     - 154.7, 283.5
     - ``.lib``
   * - ``clk`` mean arrival at the registers (ps)
     - 331.7
     - 254.6
     - 211.2
     - ``_clocks.txt``
   * - ``rclk`` pin load (fF)
     - 6.85
     - 7.21
     - 7.76
     - ``.lib``
   * - ``rclk`` clock tree path, rise, min and max (ps)
     - 131.3, 155.5
     - 98.8, 116.1
     - 80.4, 93.7
     - ``.lib``
   * - ``rclk`` mean arrival at the registers (ps)
     - 143.4
     - 107.0
     - 86.5
     - ``_clocks.txt``

These figures are taken from the clock pin with no driving cell. The
flow's final tree report of ``route-a`` (``build/flow/reports/final_tree_arrivals.txt``,
kept as ``runs/route-a/arrivals.txt``), read at SS with the 5% late derate
and a ``BUFx4_ASAP7_75t_L`` on the clock port, gives the late arrivals in
the next table. The sign-off run ``signoff-b`` reads the mean arrival of
``clk`` at SS, with that driver, as 379.3 ps.

.. list-table:: Late clock arrivals at SS (``route-a``, final tree report)
   :header-rows: 1

   * - Clock
     - Sinks
     - Earliest (ps)
     - Mean (ps)
     - Latest (ps)
   * - ``clk``
     - 21,994 flip-flops
     - 354.6
     - 409.7
     - 478.5
   * - ``clk``
     - 18 SRAMs
     - 319.3
     - 354.7
     - 407.1
   * - ``rclk``
     - 375 flip-flops
     - 165.1
     - 174.0
     - 181.4

Both resets are low active and asynchronous at the pins. Each is
synchronized into its domain by two flip-flops and applied synchronously,
so the clocks must run while a reset is held. The sequencing rules are
those of the interface specification:

* The two resets are the system reset while both are asserted only if
  the later was asserted within 15 ``clk`` cycles of the earlier, or once
  both have been asserted together for more than 128 ``clk`` cycles.
  Resets asserted 16 or more ``clk`` cycles apart each act as they do
  alone, whatever the other reset is doing, until their overlap exceeds
  128 cycles. The system reset takes the fabric to be in reset too, so the
  AXI master clears at once, and the configuration takes its reset values.
  The top must meet this condition whenever it resets the fabric with the
  block.
* At power-up both resets are asserted together and held for at least 132
  ``clk`` cycles with both clocks running, because the block cannot see
  when they were asserted. Until then the AXI outputs are undefined, so the
  fabric is held in reset at least as long. An overlap of two independent resets must
  therefore stay shorter than 127 ``clk`` cycles, since a longer one can be
  taken as the system reset and clear the AXI master at once. The counts
  are taken after the reset synchronizers, so at the pins a separation or
  overlap within one cycle of a bound can fall either way.
* After ``rst_n`` rises, the first ingress beat taken is the one on the
  pins at the third rising edge of ``clk``. The index is then swept, and
  chunks decided before the sweep ends, while ``STATUS`` bit 1 is high,
  leave as literals (design plan, section Index, gives the end of the
  sweep). After ``rrst_n`` rises, the first register request served can
  be on the pins at the third rising edge of ``rclk``.
* ``rst_n`` alone resets the core while the register port runs on. The
  AXI master first drains, so the fabric must not be reset with it: it
  must accept an AW that is on the pins and the W beats owed for every AW
  put on the pins (sent with zero strobes), and return every outstanding
  B and R response. ``STATUS`` bit 0 is high until the drain and the
  reset are over.
* A change of ``HIST_BASE`` or ``WINDOW_LOG2`` takes effect only through
  ``rst_n``: write the registers, wait until ``STATUS`` bit 2 is high, then
  hold ``rst_n`` for at least 8 ``clk`` cycles.
* ``rrst_n`` alone resets the register port and holds ``reg_ack`` low. The
  core runs on.

The block bounds each reset at 943 ps from its pin to the first
synchronizer stage (and to every flip-flop in ``scan_mode``), with no hold
relation. The timing models fold the clock latency into the reset arcs,
so this bound is judged at the block's own sign-off, not through the
models.

Scan
====

Every flip-flop is on one of 16 chains. In mode ``shift``, ``scan_en``
and ``scan_mode`` are held high, both clocks run at 10 ns, and the scan
ports have budgets of 4 ns in and out from the mean clock arrival. In mode
``func`` the top holds ``scan_en``, ``scan_mode`` and ``scan_in`` low and
does not read ``scan_out``. The scan flip-flops store their scan input
inverted, so a chain of odd length inverts the pattern.

.. list-table:: Chains (``build/flow/cts_scan_chains.tsv`` and the scan shift check of ``signoff-a``)
   :header-rows: 1

   * - Chains
     - Clock
     - Length
     - Inverted
   * - 0, 2, 3, 4, 6, 7, 8, 10, 11, 12, 14
     - ``clk``
     - 1,466
     - no
   * - 1, 5, 9, 13
     - ``clk``
     - 1,467
     - yes
   * - 15
     - ``rclk``
     - 375
     - yes

The chain order for pattern generation is the table
``cts_scan_chains.tsv`` of the flow. The timing models are written in mode
``func``, so they hold no arcs on the scan ports. Shift timing at the top
reads the netlist, the SPEF and ``creede_dsc_shift.sdc``. Every
``scan_in`` port has an input buffer, and hold from the scan inputs is met
in mode ``shift`` at SS and FF: in run ``eco-g`` every shift path meets
hold, +2.7 ps at FF and +14.6 ps at SS at the worst (``eco-b`` had ten
misses of up to 3.7 ps at FF, from registers inside the block).

Port budgets
============

The budgets are those of the limits file (``signoff/creede_dsc.limits.toml``).
Delays count from the mean clock arrival at the block's registers of the
port's clock, which is ``rclk`` for the register port and chain 15, and
``clk`` for every other port. Every input is driven by a
``BUFx4_ASAP7_75t_L``.

.. list-table::
   :header-rows: 1

   * - Ports
     - Mode
     - Input delay, min and max
     - Output delay, min and max
     - Output load
   * - ``s_axis_*``
     - ``func``
     - 0, 425 ps
     -
     -
   * - ``m_axis_*``
     - ``func``
     -
     - 0, 380 ps
     - 4 fF
   * - ``axi_*``
     - ``func``
     - 0, 515 ps
     - 0, 515 ps
     - 10 fF
   * - ``reg_*``
     - ``func``
     - 0, 4 ns
     - 0, 4 ns
     - 4 fF
   * - ``scan_*``
     - ``shift``
     - 0, 4 ns
     - 0, 4 ns
     - 4 fF

The burst length, size and type outputs and ``axi_awaddr[8:0]`` and
``axi_araddr[8:0]`` are constant, and ``reg_addr[1:0]`` is not read, as
the sign-off configuration lists. They have no arcs in the models.

Timing models
=============

.. list-table::
   :header-rows: 1

   * - Model
     - Corner
     - Standard cells
     - SRAMs
   * - ``creede_dsc_SS.lib``
     - SS, 0.63 V, 100 C
     - SS views
     - typical view
   * - ``creede_dsc_TT.lib``
     - TT, 0.70 V, 25 C
     - TT views
     - typical view
   * - ``creede_dsc_FF.lib``
     - FF, 0.77 V, 0 C
     - FF views
     - typical view

Each model is written in an OpenROAD session of its own, which reads only
that corner's views and SPEF, from the constraints of mode ``func`` less
their ``set_driving_cell`` (``creede_dsc_model.sdc``), because
``write_timing_model`` would count the clock port's driver into every arc
and hide that much hold at the top. The tool sets the on-chip variation
derates aside while it writes, so the arcs are nominal at their corner,
and each clock-to-output arc has one value, the late one.

``make handoff-check`` reads the views back in a fresh session: the
technology and cell LEFs with the abstract, the SS model, and a top
netlist that connects each pin of one instance to a port. It applies the
budgets above with the clocks propagated to the block's pins and the
budgets' outside clocked at the mean arrival, and fails on an error, on a
pin that the abstract and the model do not share, and on any port that is
neither a clock, held in mode ``func``, listed as constant or unread, nor
timed at setup and hold. Its worst slack by port group at SS stands beside
the block's own, read on the layout with the same constraints, with the
5% derates and without them.

.. list-table:: Port slack at SS (ps, eco-e, ``runs/eco-e/read_back.txt``)
   :header-rows: 1

   * - Ports
     - Read back, setup
     - Read back, hold
     - Block, setup
     - Block, hold
     - Block nominal, setup
     - Block nominal, hold
   * - ``s_axis_*`` in
     - 155.5
     - 139.1
     - 97.2
     - 84.7
     - 147.3
     - 128.3
   * - ``m_axis_*`` out
     - 264.8
     - 83.9
     - 261.1
     - 69.5
     - 274.1
     - 73.5
   * - ``axi_*`` in
     - 88.3
     - 81.7
     - 32.6
     - 32.3
     - 84.7
     - 67.6
   * - ``axi_*`` out
     - 49.4
     - 163.5
     - 40.0
     - 139.8
     - 57.1
     - 147.6
   * - ``reg_*`` in
     - 3,269.2
     - 55.9
     - 3,225.2
     - 32.1
     - 3,264.9
     - 49.0
   * - ``reg_*`` out
     - 3,831.6
     - 89.9
     - 3,830.0
     - 80.6
     - 3,836.8
     - 85.3

The read-back follows the block's nominal setup within 10 ps, and reads up
to 58 ps better than the block with derates (setup at the ``s_axis_*``
inputs), because the models carry no derate, the top drives its inputs
through a buffer, and the late clock-to-output stands for the early one.
Hold at the top read through the models needs that much margin, or flat
timing with the netlist and SPEF. Every port group meets its budget at SS
in the block itself on the ECO database (``eco-e``, as on ``eco-b``); the
``axi_*`` input miss of ``route-a`` is gone.

The standard cells of the models are at their corners, but every corner
reads the SRAMs' one typical view. No port arc passes through an SRAM,
since every stream and AXI port meets a flip-flop at its pin. Figures that
do rest on the SRAMs' timing, among them the block's internal slack, the
SRAM clock arrivals and the block's power, are estimates.
