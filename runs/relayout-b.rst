=========================================================
relayout-b: the frozen block laid out again after 57310e3
=========================================================

The system reset condition of 57310e3 (``runs/func-b.rst``) changes the
RTL, so the frozen block is laid out once more from synthesis, with 8
threads on cores 0 to 7, inside the frozen outline and with the frozen
macro places, grid and settings. Synthesis gives 76,211 cells and 22,661
flip-flops, 52.47% of the frozen core at the floorplan
(``check_floorplan.py`` on the scan database). Figures are SS setup and
FF hold on the flow's estimates, unless a line says otherwise.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS, TNS (ps)
     - Hold WNS (ps)
     - Other
   * - placement (``place-h``), flow of 8a002e9
     - -19.0, -144.2
     - not timed
     - placer's overflow estimate 1.39% of tiles; every path under 0 is
       a segment store SRAM's read data into ``dec_offset`` and
       ``dec_seq`` (``place-g``: +24.7, 0)
   * - clock tree and repair (``cts-j``), flow of 8a002e9
     - -46.0, -789.1
     - -35.7
     - setup repair gave 10 buffers of the ``clk`` tree their SLVT view
   * - global route (``groute-g``)
     - -74.6 after setup repair
     -
     - stopped in its hold repair
   * - clock tree and repair (``cts-k``), clock buffers held in the
       repairs (1ebf70e without its useful skew)
     - -26.4, -218.2
     - -26.6
     -
   * - global route (``groute-h``), before and after repair
     - -66.9, -3,827.9 before; -53.6, -2,262.9 after
     - -31.5
     - 0 overflow, 21.81% of resources in use
   * - clock tree and repair (``cts-l``), useful skew before setup
       repair (1ebf70e)
     - -3.6, -4.7
     - -95.0 (a scan input)
     - 2 gates clocked one buffer earlier, 25 gates delayed by 1 to 3
       delay cells
   * - global route (``groute-i``), before repair
     - -37.1, -1,093.1
     - -97.3
     - 0 overflow, 21.83% of resources in use
   * - global route (``groute-i``), after repair
     - +1.6, 0
     - +5.7
     - 1,405 buffers on 179 nets for slew and fanout, 419 hold buffers;
       28,759 um2

Every setup path under 0 on ``place-h`` runs from the read data of
``u_segment_store.u_resident_m2`` through the word select and the 64-bit
compare into ``dec_offset`` and ``dec_seq``. At global route
(``groute-h``) the worst such path into ``dec_seq[6]_reg`` takes 913 ps
from the SRAM's clock pin to the D pin, four five-input gates
(``NOR5xp2``, ``NAND5xp2``) 199 ps of it, and a wire to the decision
registers two repeaters; on ``groute-f`` (``relayout-a``) the same
endpoint's worst path took 796 ps, with three five-input gates in 96 ps.
Synthesis gives ``abc`` the whole period as its delay target and no
arrival time for the SRAM outputs (``flow/synth.tcl``), so nothing there
favours the shorter compare.

The clock tree
==============

On ``cts-j`` the setup repair gave the SLVT view to 10 of the 3,020
buffers of the ``clk`` tree, among them ``clkbuf_0_clk`` and the buffers
below it down to ``clkbuf_3_7_0_clk``. A copy of the tree stage, run
step by step on ``place-h`` with the arrival of ``dec_offset[2]_reg``
printed after each step, shows the move: its clock arrived at 385.7 ps
after design repair, within 17 ps of the flip-flops' mean, and at 362.8
ps after setup repair, while the SRAM ``u_resident_m2`` that launches
the path stayed at 362.7 ps; the decision gate copy
``u_lookup.u_decision_gate.u_icg_part1`` moved from 284.5 to 261.7 ps.
The tree stage balances the tree before repair, so the repairs at the
tree stage and at global route now hold every buffer, inverter and delay
cell that drives a clock net (``hold_clock_buffers`` in
``flow/cts_procs.tcl``, 3,028 cells on ``cts-k``) and free them after.
The port register step after the mend still swaps clock buffers on
purpose.

With the buffers held (``cts-k``) the decision registers still arrived
24 ps before the flip-flops' mean after repair, and at global route the
paths under 0 were the SRAM read paths into the decision registers, the
park queue's in-flight entry into ``entry_verified`` (a chain of six
``BUFx2`` load buffers from design repair and a hold buffer of 93 ps on
the path) and ``dec_slot`` into ``slot_free_index``. The segment store's
SRAM inputs had at least +107.8 ps of setup slack at the tree stage, and
the clock tree's spread over the flip-flops was 114.7 ps after the tree
and 129.2 ps at global route (``cts-i`` and ``groute-f``: 90.7 and 114.6
ps).

The tree stage now runs the repair round's useful skew
(``advance_launch_gates`` and ``delay_capture_gates`` of
``eco/eco_procs.tcl``) before its setup repair: a gate whose registers
launch failing paths takes its clock one buffer earlier where the paths
its registers capture keep the room, and a gate whose registers capture
failing paths gets up to three ``HB1xp67`` delay cells on its clock
input while its own launches stay better than its captures. On
``cts-l`` two gates were clocked earlier and 25 delayed (18 by one cell,
5 by two, 2 by three), and the setup repair left -3.6 ps where ``cts-k``
left -26.4 ps. The delays lengthen the tree: the latest flip-flop
arrives at 497.6 ps (limit 460 ps) and hold at the scan inputs of
registers next to delayed ones in their chains falls to -95.0 ps.

At global route after repair (``groute-i``) the worst setup paths are
the SRAM read paths into ``dec_offset`` (+1.6 ps), ``axi_wready`` into
the W output gates (+2.4 ps) and ``chunk_bytes`` into ``end_length``
(+9.7 ps). The ``clk`` flip-flops' latest arrivals spread over 179.6 ps
with 530.6 ps of insertion (``groute-f``: 114.6 ps and 472.2 ps), against
the plan's 60 ps and 460 ps: the useful skew is taken against both
targets. The SRAMs arrive from 82.1 ps before to 11.9 ps before the
flip-flops' mean (limits 100 ps before and 20 ps after).

Detailed route and the repair round's stop
==========================================

``route-g``, the detailed route of ``groute-i``: 0 violations after 74.4
minutes (46,713, 7,625, 6,411, 247 and then 0 after each iteration), peak
39.4 GB, 795,365 um of wire. ``runs/relayout-b/route.png`` is its routed
database (``make build/flow/reports/route.png``, reduced as ``make
picture`` does): the logic sits below the north macro row as on
``route-f``, with the delay line's logic to the west.

The repair round (``make repair``) then stopped in its first step: the
timing session could not read back the extraction of the routed database
(``STA-1670``, a syntax error in the SPEF name map), so no timing of
``route-g`` on extraction exists. The tree stage's useful skew named
its delay cells and their nets after the gate's database name, whose
brackets carry backslash escapes; the names kept the backslashes
(``u_egress_g_peer\_7\__u_gate_u_icg_skew_0_net8310``), and 26 such names
in the SPEF stop its reader. The repair round's own hold cells already
drop backslashes from their names; ``delay_capture_gates`` now does the
same. Since the procedure is an input of the tree stage, the tree stage,
global route and detailed route run again on ``place-h``.


The tree stage and both routes again
====================================

``cts-m``, the tree stage of fedefe1 on ``place-h``, gives the figures of
``cts-l`` to the hundredth of a picosecond (setup -3.6 ps, TNS -4.7 ps,
hold -95.0 ps, 28,523 um2), and its global route ``groute-j`` those of
``groute-i`` (setup +1.6 ps, hold +5.7 ps, 0 overflow, 28,759 um2), with the
same three worst paths. ``route-h``, the detailed route
of ``groute-j``, repeats ``route-g``: the same counts after each
iteration (46,713, 7,625, 6,411, 247, 0) and the same 795,365 um of wire,
in 85.2 minutes, peak 39.0 GB. ``runs/relayout-b/route.png`` shows it
too.

The repair round's first step (``eco/eco.tcl``, 8 threads) times
``route-h`` on its own extraction before any repair
(``build/flow/repair/reports/eco_recover.txt``):

.. list-table::
   :header-rows: 1

   * - Check and corner
     - Worst (ps)
     - Failing endpoints
     - Total (ps)
   * - setup at SS, register paths
     - -37.9
     - 19
     - -123.9
   * - setup at SS, SRAM read paths
     - -8.8
     - 3
     - -20.8
   * - hold at SS, inputs
     - -8.5
     - 1
     - -8.5
   * - hold at FF, register paths
     - -12.1
     - 9
     - -33.6
   * - hold at FF, inputs
     - -8.3
     - 6
     - -18.5
   * - hold at FF, SRAM writes
     - -12.1
     - 3
     - -17.1

Every other class has room at both corners. The worst setup path is
``u_segment_store.read_select[7]_reg`` into ``insert_valid_reg``: the
select's load buffer (``BUFx10``, fanout 47) drives an ``AOI22x1``
whose routed output has 14.4 fF, 202 ps of slew and 173.5 ps of delay.
The SRAM read paths are those of global route, ``u_resident_m2``'s
``rd_out[63]`` into ``dec_offset``: the SRAM's clock arrives at 363.5 ps
through its string of four buffers, 16 ps after the capturing gate's
registers (347.4 ps, one delay cell behind the decision gate).

The step then delayed two more clock gates for useful skew
(``u_lookup.u_held_gate.u_icg`` and ``u_lookup.u_decision_gate.u_icg``,
one ``HB1xp67`` each), mended 17 hold endpoints with a delay cell, and
added 369 cells, removed 1, resized 25 and swapped 66 in threshold
voltage alone, with 846 nets to route again. Its own report after the
repairs (``eco_repaired.txt``), where the repairs' estimates stand for
the nets they touched, gives setup -27.0 ps on the SRAM read path into
``dec_offset[2]`` and hold +10.0 ps; the same path's cells there are
slower than on the extraction, so the figure waits for the round's own
route and extraction.

The repair round on ``route-h``
===============================

``make repair`` with 8 threads (``repair-l``). The round's route of every
signal net of the repaired database (``eco/route.tcl``) ended with 0
violations after 96.0 minutes (46,467, 7,563, 251, 3, 1, 1 and then 0
after each iteration), peak 39.9 GB, 795,716 um of wire. The mend
(``mend-e``) times that database on its own extraction first
(``build/flow/repair/reports/mend_before.txt``), then swaps cells to SLVT
and mends hold, and reports the result on the extraction and the new
nets' estimate (``mend_estimate.txt``):

.. list-table::
   :header-rows: 1

   * - Check and corner
     - Before the mend (ps, failing, total)
     - After, on the estimate
   * - setup at SS, register paths
     - -27.8, 11, -141.3
     - -23.5, 5, -81.4
   * - setup at SS, register to output
     - -7.4, 3, -12.2
     - +5.6
   * - setup at SS, SRAM read paths
     - -25.1, 6, -80.7
     - -23.5, 5, -71.2
   * - hold at SS, inputs
     - -4.3, 1
     - +10.8
   * - hold at FF, register paths
     - -4.2, 1
     - +4.6
   * - hold at FF, inputs
     - -19.8, 31, -102.8
     - +2.9
   * - hold at FF, SRAM writes
     - -4.2, 1
     - +5.5

The mend swapped 64 cells to SLVT in two rounds; the second gained
nothing (-23.5 ps after both), since the cells of the SRAM read paths
into the decision registers are SLVT already. It mended 58 hold
endpoints with a delay cell and buffered one net for slew. Its first
route stopped on a pin without an access point
(``u_park_queue.entry_fingerprint[1004]_reg/SE``, DRT-1231); the second
had 8,816 violations after its first iteration (``mend-d``: 2,908) and
routed clean after 43.5 minutes (peak 41.8 GB). On the mended database's
own extraction (the port register step's first session, ``skew_1_SS.log``)
setup is -23.1 ps at SS and hold +4.7 ps at SS and +4.2 ps at FF; no port
register is late, and at SS 31 are early (the earliest 60.1 ps before the
mean, limit 47.15 ps). The port register step and the final views had not
ended when this record was written, and sign-off has not run on this
layout.

The frozen block therefore misses setup by about 23.5 ps at SS after the
mend, on register paths and SRAM read paths. The mend reports classes,
not paths; on ``route-h`` the failing paths of those classes were the
segment store's SRAM read data into ``dec_offset``, ``dec_seq`` and
``u_lookup.held_seq``, and ``u_segment_store.read_select`` into
``insert_valid_reg`` and the same decision registers. Neither the
round's repair nor the mend closes them with sizing and threshold
voltage. The SRAM read paths start at clocks
that the tree stage set 30 ps before the flip-flops' mean on placement
estimates (``sram_clock_lead`` in ``flow/cts_settings.tcl``):
``u_resident_m2`` and ``u_resident_m3`` hang on the register tree's
root through strings of four ``BUFx12f`` buffers, and after routing
``u_resident_m2`` is clocked at 363.5 ps, 16 ps after the registers that
capture its read data. The SRAMs' write setup (+101.9 ps) and read hold
(+74.8 ps at SS, +125.3 ps at FF) leave room to clock the segment
store's SRAMs earlier, through faster buffers on their strings or a
string fed from above the tree's delay buffers.

One timing session on the mended database and its extraction
(``runs/relayout-b/sram_clock_probe.tcl``, output in
``sram_clock_probe.txt``; not a flow stage) gave the 25 buffers of the
segment store's eight SRAM clock strings their SLVT view. The SRAMs'
clocks came 14 to 27 ps earlier (``u_resident_m2`` from 363.1 to 337.7
ps), every SRAM read path passed, and setup went from -23.1 ps (TNS
-125.7 ps) to -15.6 ps (TNS -57.2 ps) with hold at +4.7 ps. The paths
left under 0 are ``axi_wready`` into the enables of the W output gates
(-15.6 ps on ``g_w_out[2]`` and ``[6]``, -3.7 to -5.9 ps on four
others) and ``u_segment_store.read_select[3]`` into ``insert_valid_reg``
(-5.2 ps). The W gates' registers also launch ``axi_wdata``, and the
block's register-to-output paths had +5.6 ps on the mend's estimate;
whether a later clock at those gates leaves their output paths room has
not been timed. The swap is a change of threshold voltage on routed cells
and needs no new route; no flow stage makes it yet.

Slow wires in the mend and launch clocks in the port register step
===================================================================

The W gates' path on ``mend-e``'s extraction runs from the input buffer
of ``axi_wready`` (``input6996``, at 174.1, 161.2 um by the north edge)
to the ``OR3`` of the enables (``_115725_``, at 213.2, 59.4 um), a wire
of 141 um that takes 57.7 ps with a slew of 174 ps at SS, after which
the ``OR3`` takes 79.7 ps. The mend's own session, which loads SS and FF
together, gave that path +15.3 ps before the mend, where a session with
SS alone gave -15.3 ps. The whole difference is in the input delay's
reference clock (367.7 ps against 397.6 ps): the interface constraints
take their reference pin from ``at_mean_arrival`` of the sign-off
command's ``sdc.tcl``, which picks the register nearest the mean at
every loaded corner, so with FF loaded too the reference at SS is about
30 ps earlier. The mend therefore judges input and output paths more
kindly than sign-off, which loads one corner at a time; the port
register step's sessions load one corner each and agree with sign-off.
The project's cell views hold LVT and SLVT only (``flow/corner_liberty.tcl``),
so the mend has no faster threshold voltage to give cells that are SLVT
already.

96ea3db adds two steps to the repair round:

- The mend (``buffer_long_wires`` in ``eco/mend_procs.tcl``), after its
  SLVT rounds, puts a ``BUFx6f_ASAP7_75t_SL`` midway between driver and
  load on each wire slower than 30 ps at SS on a setup path within 30 ps
  of failing, up to 40 (``eco/mend_settings.tcl``).
- The port register step (``advance_launches`` in ``eco/skew_procs.tcl``),
  before its port register passes, gives the lowest LVT buffer on the
  launch clock of each failing setup path, below the part that the
  launch and capture clocks share, its SLVT view, up to 20 paths an
  endpoint and 8 passes, with the step's floors and take-backs.

A trial of the second in one timing session at SS on ``mend-e``'s
database (one path an endpoint; not a flow stage) took setup from -23.1
ps to -15.3 ps in six passes with hold at +4.7 ps. It swapped the
buffers of ``u_resident_m2``'s SRAM clock string (``_1``, ``_2`` and
``_3``), two of ``u_resident_m3``'s, one of ``u_open_m3``'s, two
buffers near the ``clk`` root (``clkbuf_0__066189_`` and
``clkbuf_1_1__f__066189_``) and the port pass's
``clkbuf_leaf_546_clk_regs``. ``read_select`` into ``insert_valid_reg``
went to +1.2 ps; the W gates and ``u_open_m3``'s read data into
``dec_offset`` (-9.5 ps) were left, the latter because only one path an
endpoint was followed, which is why the step follows 20.

``mend-f``, the mend of 96ea3db on ``repair-l``'s routed database,
swapped 62 cells to SLVT in its first round and 2 in its second (worst
-23.5 ps at SS on its estimate), buffered 21 wires, among them
``input6996`` to ``_115725_/A`` (57.7 ps) and ``place4957`` to
``_085924_/A1`` (64.9 ps) and 19 wires of output buffers of
``axi_wdata`` type (35 to 92 ps), and added 59 hold cells (worst hold
+2.9 ps at FF on its estimate): 82 changed cells and 3,156 nets around
them freed for the route. Its first route stopped on
``u_park_queue.entry_fingerprint[1004]_reg/SE`` (DRT-1231), as
``mend-e``'s had; the second attempt had 10,491 violations after its
initial route (20.4 minutes, peak 41.4 GB) and 7,611 in its first
iteration when the machine stopped. ``mend-f`` has no result, and the
build folder did not survive the machine.

The flow again on a new machine
===============================

The build folder did not survive the machine, so the whole flow ran
again from synthesis, through ``make`` with 8 threads on cores 0 to 7,
on a machine of the same kind. Placement (``place-i``), the tree stage
(``cts-n``, with the repair procedures folded in 454ca89) and global
route (``groute-k``) give the figures of ``place-h``, ``cts-m`` and
``groute-j`` to the hundredth of a picosecond. The detailed route does
not repeat: ``route-i`` had 46,303, 7,600, 5,994, 191, 11 and then 0
violations after each iteration (``route-h``: 46,713, 7,625, 6,411,
247, 0), 795,356 um of wire, 95.6 minutes, peak 39.1 GB.

The repair round's first step on ``route-i`` (``repair-m``), on its own
extraction before any repair (``eco_recover.txt``; the classes without a
failing endpoint now show their own worst path):

.. list-table::
   :header-rows: 1

   * - Check and corner
     - Worst (ps)
     - Failing endpoints
     - Total (ps)
   * - setup at SS, register paths
     - -52.2
     - 46
     - -538.0
   * - setup at SS, SRAM read paths
     - -10.6
     - 3
     - -27.7
   * - setup at SS, inputs and outputs
     - +21.7 and +11.4
     - 0
     -
   * - hold at SS, inputs
     - -7.3
     - 1
     - -7.3
   * - hold at FF, register paths
     - -9.3
     - 4
     - -21.6
   * - hold at FF, inputs
     - -6.1
     - 2
     - -8.0
   * - hold at FF, SRAM writes
     - -8.9
     - 3
     - -12.3

Every failing register path starts at ``u_segment_store.read_select[7]``,
as on ``route-h``, into ``insert_valid_reg`` (-52.2 ps; ``route-h``:
-37.9 ps) and the lookup's held and decision registers. The step delayed
three clock gates for useful skew (``u_lookup.u_held_gate.u_icg`` by two
``HB1xp67``, both copies of the decision gate by one), mended 14 hold
endpoints with a delay cell, added 391 cells, removed 1, resized 18 and
swapped 66 in threshold voltage alone, with 854 nets to route again. On
its estimate after the repairs (``eco_repaired.txt``) setup is -7.2 ps
on ``u_resident_m2``'s read data into ``dec_offset[2]`` and hold +10.0
ps (``repair-l``: -27.0 and +10.0).

The round's route of every signal net of the repaired database
(``eco/route.tcl``) ended with 0 violations after 99.6 minutes (45,827,
7,808, 6,145, 193, 8, 2 and then 0 after each iteration), peak 39.1 GB,
795,854 um of wire. The mend of 0a4b736 (``mend-g``) timed it on its own
extraction (``mend_before.txt``, SS and FF in one session):

.. list-table::
   :header-rows: 1

   * - Check and corner
     - ``repair-m`` (ps, failing, total)
     - ``repair-l``, for comparison
   * - setup at SS, register paths
     - -4.5, 9, -26.2
     - -27.8, 11, -141.3
   * - setup at SS, SRAM read paths
     - -4.5, 3, -9.0
     - -25.1, 6, -80.7
   * - setup at SS, register to output
     - +1.3
     - -7.4, 3, -12.2
   * - hold at SS, inputs
     - -18.6, 3, -23.8
     - -4.3, 1
   * - hold at FF, register paths
     - -12.2, 3, -16.9
     - -4.2, 1
   * - hold at FF, inputs
     - -23.2, 52, -232.4
     - -19.8, 31, -102.8
   * - hold at FF, SRAM writes
     - -12.2, 3, -16.9
     - -4.2, 1

Setup at SS is 23 ps better than on ``repair-l`` and hold at the inputs
worse; input setup in this session reads +52.9 ps, about 30 ps kinder
than sign-off would read it (see above). ``mend-g`` then swapped 26
cells to SLVT in one round, buffered 14 slow wires (13 of them into
output buffers, 44 to 88 ps at SS) and put delay cells on 98
hold endpoints in three passes: 115 changed cells, 216 changed nets and
4,464 nets around them to route. On its own estimate
(``mend_estimate.txt``, its new nets without wire parasitics) setup at
SS is -4.5 ps on 3 SRAM read endpoints, which SLVT swaps of data cells
do not reach, and +20.1 ps to the outputs; hold is +1.7 ps at FF. Its
route had not ended when this record was written, so ``mend-g``, the port
register step, the final views and sign-off have no result on this
layout.

The flow on a third machine
===========================

The build folder did not survive the next machine either, so the flow
ran again from synthesis at 48e223e, ``make signoff-block`` with 8
threads on cores 0 to 7. Placement (``place-j``), the tree stage
(``cts-o``) and global route (``groute-l``) again give the figures of
``place-i``, ``cts-n`` and ``groute-k`` to the hundredth of a
picosecond. The detailed route (``route-j``) again differs from the
route before it: 46,260, 7,475, 6,194, 263, 16, 3 and then 0 violations
after each iteration, 795,282 um of wire, 69.2 minutes, peak 38.8 GB.

The repair round's first step (``repair-n``) on its own extraction,
before any repair (``eco_recover.txt``), beside ``route-i``:

.. list-table::
   :header-rows: 1

   * - Check and corner
     - ``route-j`` (ps, failing, total)
     - ``route-i``
   * - setup at SS, register paths
     - -49.4, 40, -394.0
     - -52.2, 46, -538.0
   * - setup at SS, SRAM read paths
     - -13.3, 3, -35.0
     - -10.6, 3, -27.7
   * - setup at SS, inputs and outputs
     - +23.8 and +12.3
     - +21.7 and +11.4
   * - hold at SS, inputs
     - -6.7, 1
     - -7.3, 1
   * - hold at FF, register paths
     - -8.9, 4, -22.8
     - -9.3, 4, -21.6
   * - hold at FF, inputs
     - -6.2, 2, -8.4
     - -6.1, 2, -8.0
   * - hold at FF, SRAM writes
     - -8.3, 3, -14.0
     - -8.9, 3, -12.3

The worst register paths start at ``u_segment_store.read_select[7]``
into ``insert_valid_reg``, as on both earlier routes. The step delayed
the same three clock gates for useful skew (``u_lookup.u_held_gate``
by two ``HB1xp67``, both copies of the decision gate by one), added 426
cells, resized 27, swapped 72 in threshold voltage alone and moved 19,
with 980 nets to route again. On its estimate after the repairs
(``eco_repaired.txt``) setup is -11.9 ps at SS on ``u_resident_m2``'s
read data into ``dec_offset[2]`` (``repair-m``: -7.2 ps) and hold +10.0
ps.

The round's route of every signal net (``eco/route.tcl``) ended with 0
violations after 61.0 minutes of detailed route (46,456, 7,769, 6,139,
258, 8, 1, 1 and then 0 after each iteration), peak 39.1 GB, 795,740 um
of wire. The mend (``mend-h``, code of 48e223e) timed it on its own
extraction (``mend_before.txt``, SS and FF in one session) and then
estimated its changes (``mend_estimate.txt``, new nets without wire
parasitics):

.. list-table::
   :header-rows: 1

   * - Check and corner
     - before the mend (ps, failing, total)
     - ``mend-h``'s estimate
   * - setup at SS, register paths
     - -22.1, 5, -71.2
     - -14.1, 5, -50.6
   * - setup at SS, SRAM read paths
     - -16.3, 5, -61.8
     - -14.1, 5, -50.6
   * - setup at SS, register to output
     - -1.0, 2, -1.2
     - +18.5
   * - hold at SS, inputs
     - -7.7, 2, -9.8
     - +16.3
   * - hold at FF, register paths
     - -3.9, 5, -14.1
     - +5.1
   * - hold at FF, inputs
     - -18.1, 25, -124.3
     - +2.3
   * - hold at FF, SRAM writes
     - -3.9, 3, -7.8
     - +5.5

Every failing setup endpoint is an SRAM read path (the register class
counts them too). ``mend-h`` swapped 16 cells to SLVT in two rounds,
buffered 14 slow wires (12 of them into output buffers, 38 to 95 ps at
SS) and put delay cells on 80 hold endpoints in three passes (2 left, at
ports or without room): 96 changed cells, 185 changed nets and 3,677
nets around them to route.

``mend-h``'s first route attempt stopped after 28 minutes on
``spill_beat_data[149]_reg/SE`` (DRT-1231); the second, with that pin's
net freed too, routed clean (12,179, 838, 463, 14 and then 0 violations
after each iteration, 33.2 minutes of detailed route, peak 41.6 GB,
795,835 um of wire). The whole mend took 83 minutes.

The port register step (``skew-e``, ``eco/skew.sh`` of 48e223e) timed
the mended database on its own extraction, one corner a session. At SS
before the step: worst setup -22.9 ps, worst hold +9.5 ps, no port
register late and 31 early (earliest -63.2 ps from the mean of 366.1 ps,
against 47.15 ps); at TT and FF none late or early (setup +72.7 and
+118.5 ps, hold +8.1 and +4.4 ps). The eight launch passes at SS gave
17 clock buffers their SLVT view and took the worst setup to -7.9 ps,
where the last three gained nothing; the port register pass at SS added
two swaps and the second sweep's launch pass one, 20 in all, kept at
every corner with no refusal (the third sweep only checks). They are 7
buffers of the SRAM clock strings (``u_resident_m2``, ``u_resident_m3``,
``u_open_m2``, ``u_open_m3``), 5 of the trees of the gated clock nets
``_066189_`` and ``_066207_``, and 8 of the ``clk`` tree
(``skew/swaps.txt``). After the step: setup -7.9 ps at SS, hold +9.7
ps at SS, +8.1 ps at TT and +4.4 ps at FF; the 31 early port registers
at SS are left (earliest -62.6 ps), since the step only advances clocks.

A timing session of its own at SS on the mended database with the 20
swaps applied and the mended extraction read (the step's settings: the
functional SDC, the scan enable free, scan inputs cut for setup) reads
the worst setup as -5.4 ps, on ``axi_wready`` into the enable of
``u_axi_master.g_w_out[6].u_gate.u_icg``, and -4.0 ps into
``g_w_out[2]``'s; every SRAM read path meets (``dec_offset[2]_reg``
+1.0 ps). The mend's buffer on ``input6996``'s wire to ``_115725_/A``
did not close the input path at SS on one-corner timing, as the mend's
two-corner session reads input setup kinder (see above). The step
reported -7.9 ps for the same database; where the two readings part was
not traced when this record was written.

The finish (``eco/finish.tcl``: the 20 swaps, fill and the final views)
took 4 minutes. Its own report (``final_summary.txt``, extraction of
the final database) gives setup -3.0 ps on ``axi_wready`` into
``u_axi_master.g_w_out[6].u_gate.u_icg/ENA`` and -1.6 ps into
``g_w_out[2]``'s, TNS -4.6 ps, and every register and SRAM read path
met (``dec_offset[2]_reg`` +1.0 ps); hold +4.4 ps; 28,811 um2 of cells
and macros. ``runs/relayout-b/final.png`` is the final database
(``make build/flow/reports/final.png``, the reduced copy). Of the
project's own checks that ``make signoff-block`` runs beside the
command, ``check_floorplan``, ``check_cells``, ``reset_sim`` passed and
``clock_tree`` failed: ``clk`` insertion 503.9 ps and spread 179.5 ps
over 22,286 flip-flops (limits 460 ps and 60 ps), the SRAMs from 88.8
ps before to 10.9 ps after the flip-flops' mean (within 100 and 20),
``rclk`` 184.3 ps and 12.2 ps (within 300 and 120). ``scan_shift`` passed.

The command's run on it (``signoff-o``, ``make signoff-block
SIGNOFF_FLAGS=--record`` with 8 threads at 48e223e) had not ended when
this record was written. Of its groups, lock, size, structure, design,
bench, equiv, coverage, crossings, placement, gatesim, lvs, grid, power,
macros, mutants, parasitics, electrical, corners, drc, ir, rtl,
exceptions, constrained and sdc passed. Slack failed on one item of 36,
setup at SS in func: -7.8 ps on ``axi_wready`` into
``u_axi_master.g_w_out[6].u_gate.u_icg/ENA``, 2 of 47,068 endpoints,
14.2 ps in all; every hold item passed, in both modes. Clocks failed
on port skew at SS: 31 of 903 port registers over 47.15 ps from the
mean of 365.5 ps, worst ``m_axis_tdata[28]_reg`` at 302.9 ps (62.6 ps
early), as the port register step had measured. Frozen, routing,
antenna, rebuilt, levels, goals, faults and record had not reported.

The mend one corner a session
=============================

A run of 7b227f1 on another machine missed setup at SS in func by 28.6
ps at sign-off on ``axi_wready`` into the enable of
``u_axi_master.g_w_out[6]`` (3 endpoints) and hold at FF by 0.2 ps on
``u_egress.stage2_data[25]`` into ``stage3_data[25]``, in both modes.
The mend's one session loaded SS and FF together, where the interface
constraints' reference register (``at_mean_arrival``) is chosen over both
corners. Since 17566dd and 2e83938 the mend chooses its changes one
corner a session (``eco/mend_decide.tcl``): at SS alone the SLVT swaps,
up to two rounds of long-wire buffers and, for a clock gate whose enable
is still under the margin while its registers' launches keep room, delay
cells on its clock input; at FF alone, after the SS session's changes,
the hold cells, with each endpoint's setup room at SS from the SS
session. ``eco/mend.tcl`` replays both lists around design repair in its
routing session. The setup margin is 15 ps (was 5) and the hold margin
8 ps (was 5).

The flow ran from synthesis at 17566dd (``make signoff-block
SIGNOFF_FLAGS=--record`` with 8 threads on cores 0 to 7; the mend's
files changed to 2e83938 before the mend began, so the mend ran that
version). Placement (``place-k``), the tree stage (``cts-p``) and global
route (``groute-m``) give the figures of ``place-j``, ``cts-o`` and
``groute-l``. The detailed route (``route-k``) repeats ``route-i``,
violation for violation (46,303, 7,600, 5,994, 191, 11, 0), 795,356 um
of wire, 65.9 minutes, peak 39.6 GB, and the repair round's first step
(``repair-o``) repeats ``repair-m``: the same figures before and after
its repairs, the same three clock gates delayed, 391 cells added, and its
route of every signal net the same violations after each iteration
(45,827, 7,808, 6,145, 193, 8, 2, 0) and 795,854 um of wire, in 69.1
minutes, peak 39.4 GB. The mend of this version (``mend-i``) thus ran on
the routed database that ``mend-g`` (the mend's one two-corner session)
timed:

.. list-table::
   :header-rows: 1

   * - Check and corner
     - ``mend-i``, one corner a session (ps, failing, total)
     - ``mend-g``, SS and FF in one session
   * - setup at SS, register paths
     - -4.5, 9, -26.2
     - -4.5, 9, -26.2
   * - setup at SS, inputs
     - +27.0
     - +52.9
   * - setup at SS, register to output
     - +27.2
     - +1.3
   * - hold at SS, inputs
     - -1.1, 1
     - -18.6, 3, -23.8
   * - hold at FF, register paths
     - -12.2, 3, -16.9
     - -12.2, 3, -16.9
   * - hold at FF, inputs
     - -9.8, 1
     - -23.2, 52, -232.4

Register paths read the same in both; port paths differ by 26 ps at SS
and by up to 13 ps at FF. The SS session swapped 29 cells to SLVT in one
round and buffered 3 slow wires in one round, among them the 48.3 ps
wire from ``input6996`` (``axi_wready``'s input buffer) to the OR3 of
the W gates' enables; no clock gate's enable was left short, so none was
delayed. On its estimate setup at SS is -4.5 ps on 3 SRAM read
endpoints, which no SLVT swap of a data cell reaches. The FF session put
a delay cell on 61 endpoints in two passes, one endpoint left without
setup room; on its estimate hold at FF is +3.2 ps. With design repair's
3 buffers on 2 nets, 67 cells changed, and 132 changed nets and 2,718
nets around them went to the route.

A first version also resized cells by ``repair_timing`` (sizing alone)
in the SS session. On a copy of ``route-k`` with its extraction it
stopped with signal 11 in its first resize, in the global router's
callback (``GlobalRouter::addDirtyNet``) of a session with no global
route; 2e83938 removed that step before the mend began.

The mend's route stopped on a pin without an access point (DRT-1231) at
its first three attempts (``u_park_queue.entry_seq[151]_reg/SE``,
``u_park_queue.refill_queue[60]_reg/SE``, then
``u_egress.g_lane[5].entry[726]_reg/SI`` and
``u_park_queue.entry_seq[164]_reg/SI``), each in the router's first or
third iteration, and routed clean at its fourth and last (31.1 minutes,
peak 40.5 GB); the mend took 1 hour 57 minutes.

The port register step (``skew-f``) on the mended database's extraction
swapped 5 clock buffers to SLVT (2 on launch clocks, among them one of
``u_resident_m2``'s SRAM clock string, and 3 above late port
registers) and refused none. By its count, one corner a session: setup
-15.9 ps at SS before and after it, hold +2.9 ps at SS, +4.9 ps at TT and
+3.2 ps at FF; no port register late at any corner, 31 early at SS
(earliest -63.8 ps against 47.15 ps), none at TT or FF. The finish took
4 minutes; its report (``final_summary.txt``, SS and FF in one session)
gives setup +0.5 ps and hold -13.9 ps (TNS -123.8 ps), and slew over the
320 ps limit at SS on the ``B2`` pins of 10 cells (up to 327.8 ps at
``_085673_/B2``).

The setup miss at SS is ``axi_wready`` into the W gates' enables. One
timing session at SS alone (``runs/relayout-b/w_enable_probe.tcl``, output
in ``w_enable_probe.txt``; not a flow stage) on the routed database before the mend and its extraction, and on the mended
database and its extraction, reads that path into
``u_axi_master.g_w_out[6]``:

.. list-table::
   :header-rows: 1

   * - Stage of the path at SS
     - before the mend (ps)
     - after the mend (ps)
   * - ``input6996`` (``BUFx12f_ASAP7_75t_SL``) to the OR3's output
     - 122.1
     - 141.1 (76.8 to the new ``BUFx6f`` and through it, 64.3 on)
   * - arrival at the enable
     - 1,129.8
     - 1,150.2
   * - slack
     - +4.5
     - -15.5

The mend's buffer midway on that wire made the path 20 ps slower: its
driver was a ``BUFx12f`` already, and the two routed wires with the
buffer took longer than the one. The SS session's estimate, on which it
was kept, read the enable at +42.0 ps (``setup_room.txt``), since the
buffer's nets had no wire parasitics there. The mend therefore has no
way yet to judge a wire buffer before it is routed.

The sign-off run (``signoff-p``: ``make signoff-block
SIGNOFF_FLAGS=--record`` with 8 threads, in the working tree of 0f5b035
with the files above) gives SIGNOFF FAIL, 25 checks passed:

- slack: setup at SS in func -17.1 ps on ``axi_wready`` into
  ``u_axi_master.g_w_out[6]``'s enable, 6 of 47,068 endpoints, 58.2 ps
  in all; the other 35 items pass, every hold item among them, in both
  modes (hold +2.9 ps at its worst, as recorded);
- electrical: slew at FF in both modes, 11 pins over 320 ps, worst
  ``_085673_/B2`` and ``_086016_/B2`` at 327.8 ps;
- clocks, open under its pending row: port skew at SS, 31 of 903 port
  registers early, worst ``m_axis_tdata[28]_reg`` at 63.8 ps before the
  mean of 366.2 ps;
- record: the 17 figures were written to ``runs/signoff.csv``, among them
  9,225 excepted endpoints and setup -0.017095 ns, and not compared.

Of the project's own checks beside it, ``check_floorplan``,
``check_cells`` (SLVT 3.51%), ``scan_shift`` and ``reset_sim`` pass;
``clock_tree`` fails on ``clk``: insertion 501.7 ps and spread 178.0 ps
over 22,286 flip-flops (limits 460 and 60); the SRAMs from 87.9 ps
before to 10.4 ps after the mean and ``rclk`` (182.1 ps, 10.7 ps) pass.
The kit-update ECO and ``make signoff`` of both levels had not run on
this layout when this record was written.


The mend judged on the wires it adds
====================================

Since 0f65cbf each decision session of the mend times the nets that its
changes make or change on their placement estimate and every other net
on the routed database's extraction (``read_with_wires`` in
``eco/mend_procs.tcl``: ``estimate_parasitics -placement -spef_file``,
then ``eco/spef_merge.py`` puts the estimate of those nets into a copy
of the extraction, in its units). A wire buffer is kept only where the
slack through its load pin gains at least 2 ps on that timing; a delay
cell on a clock gate's clock is measured on it after each cell and
rejected where the worse of the enable and the launches did not gain;
and a new session at SS after the hold session (``SS_CHECK``) rejects a
hold cell whose endpoint keeps less than 10 ps of setup. A session that
rejects a change exits with code 3, and ``eco/mend.sh`` runs it again
without it. Design repair in the mend's routing session now takes a 12%
margin on the slew limit (was 5%): on ``signoff-p`` the 11 pins over
320 ps at FF were all loads of ``net4954`` (52 loads, driven by
``place4954``), which read 303.2 ps at FF on the routed database's
extraction and 327.8 ps once the mend's route had taken the net's wire
again (sessions at FF alone on the routed database with its extraction
and on the final database with the finish's; those probe scripts were
not kept).

On the cached routed database of ``repair-o`` with ``mend-i``'s setup
changes replayed, a session at SS reads ``axi_wready`` into
``u_axi_master.g_w_out[6]``'s enable at +4.5 ps before the wire buffer,
+42.0 ps with the buffer and no wires on its nets, and -17.7 ps with
their estimate; the routed database after ``mend-i`` read -15.5 ps.

``make signoff-block SIGNOFF_FLAGS=--record`` with 8 threads, in the
working tree of 0f65cbf with the build cache, rebuilt from the mend,
since every stage before it had inputs of the same content
(``mend-j``, ``skew-g``, the finish and ``signoff-q``):

- ``mend-j``, on ``repair-o``'s routed database: the first SS session
  rejected the buffer on ``axi_wready``'s wire (slack through
  ``_115725_/A`` +4.5 ps before it, -17.7 ps with its wires) and the
  second ran without it: 29 cells swapped to SLVT, two output wires
  buffered (``output7208/A`` +27.2 to +45.6 ps, ``output7332/A`` +27.8
  to +70.9 ps with their wires) and three W gates, ``g_w_out[6]``,
  ``[2]`` and ``[7]``, each delayed by one ``HB1xp67`` on its clock
  (enables +22.8, +23.9 and +32.4 ps with the wires, the worst launch
  of their registers +42.4, +83.0 and +23.4 ps). The FF session put 83
  delay cells on 82 hold endpoints in two passes (hold at FF +3.2 ps on
  its estimate, one endpoint left without room), and ``SS_CHECK``
  rejected none: every one of the 82 endpoints keeps at least 10 ps of
  setup at SS, and worst setup at SS is -4.5 ps on 3 SRAM read
  endpoints into ``dec_offset``, as before the mend. Design repair found
  6 slew violations (1 cell resized, 6 buffers on 6 nets). 95 changed
  cells, 192 changed nets, 4,061 nets around them and 4 nets of
  recorded pins went to the route, which stopped on
  ``u_park_queue.entry_seq[234]_reg/D`` without an access point
  (DRT-1231) at its first attempt and routed clean at its second (peak
  40.5 GB); the mend took 1 hour 44 minutes.
- ``skew-g``, the port register step on the mended database's
  extraction, one corner a session: at SS it read the mended database at
  setup -17.9 ps, 33 port registers late (the W gates' registers behind
  the three delay cells among them) and 30 early; 6 launch-side swaps
  (among them ``sram_clkbuf_u_segment_store_u_resident_m2_u_ram_3``)
  took setup to +1.0 ps and 9 swaps above late port registers (5 on the
  tree of ``g_w_out[7]``'s gated clock) left none late and 28 early
  (earliest -63.7 ps against 47.15 ps, mean 366.1 ps). At TT and FF no
  port register is over. Hold +2.9 ps at SS, +4.9 ps at TT and +3.2 ps
  at FF by its count. The -17.9 ps path is ``read_select[3]`` into
  ``insert_valid_reg`` through ``net4954``, where the mend's design
  repair had put a ``BUFx8`` (``load_slew15916``) before 42 of its 52
  loads (45.1 ps at SS); a session at SS alone on the mended database
  and its extraction reads it so, with the SRAM reads into
  ``dec_offset`` next (-3.2 ps).
- the finish's own report (``final_summary.txt``, SS and FF in one
  session) gives setup +1.0 ps on ``u_segment_store.read_select[3]``
  into ``insert_valid_reg``, then +4.4 ps on the SRAM read into
  ``dec_offset[2]``, and hold -13.3 ps (that session's two-corner
  reference, as on ``signoff-p``); 28,807 um2.

The sign-off run (``signoff-q``: ``make signoff-block
SIGNOFF_FLAGS=--record`` with 8 threads, in the working tree of 0f65cbf
with the files above; a first start of the same command stopped with
the machine's session during its run of the command and was started
again, which rebuilt nothing) gives SIGNOFF OPEN, 27 checks passed:

- slack: all 36 items pass. Setup at SS in func +1.0 ps on
  ``u_segment_store.read_select[3]`` into ``insert_valid_reg`` (through
  ``net4954``), +38.2 ps on register-to-output paths, +199.6 ps in
  shift; ``axi_wready`` into the W gates' enables is no longer the worst
  path at SS (at TT +87.7 ps, into ``g_w_out[4]``). Hold +2.9 ps at SS,
  +4.9 ps at TT and +3.2 ps at FF, on ``u_lookup.stage11_hit_seq[9]``
  into ``dec_seq[9]``, the same in shift;
- electrical: no pin over a limit; slew at worst 278.3 ps at SS
  (``place4098/A``) and 254.9 ps at FF (``_086016_/B2``, 327.8 ps on
  ``signoff-p``);
- clocks, open under its pending row: port skew at SS, 30 of 903 port
  registers over 47.15 ps from the mean, all early, worst
  ``m_axis_tdata[28]_reg`` at 63.7 ps before the mean of 366.1 ps; the
  other 15 items pass, port skew at TT and FF among them;
- record: the 17 figures were written to ``runs/signoff.csv`` (setup
  0.001023 ns, hold 0.002852 ns, 9,225 excepted endpoints), not
  compared.

Of the project's own checks beside it, ``check_floorplan``,
``check_cells`` (SLVT 3.52%), ``scan_shift`` and ``reset_sim`` pass;
``clock_tree`` fails on ``clk``: insertion 501.7 ps and spread 177.9 ps
over 22,286 flip-flops (limits 460 and 60); the SRAMs from 87.9 ps
before to 11.1 ps after the mean and ``rclk`` (182.1 ps, 10.7 ps) pass.
``runs/relayout-b/final.png`` is this final database. The setup margin
at SS is 1.0 ps and the hold margin 2.9 ps: a detailed route on another
machine gives other wires, which the mend then times on that machine's
own extraction, but a margin this thin is no promise that the same
files pass there. The kit-update ECO had started on this database
(``eco-i``, ``make eco-final`` with 8 threads) and had not finished when
this record was written.
