=======================================================================
relayout-c: the frozen block's tree within the plan's insertion again
=======================================================================

The layout of ``relayout-b`` (``signoff-q``) fails the design plan's
clock targets: ``clk`` insertion 501.7 ps and spread 177.9 ps over the
flip-flops (limits 460 and 60 ps), and 30 of 903 port registers more
than 47.15 ps early at SS. Its tree stage delayed the clock gates of the
registers that capture the segment store's SRAM read paths by up to
three ``HB1xp67`` cells each, which made the decision registers the
latest flip-flops of the block. This run rebuilds the frozen block of
57310e3's RTL from an empty build folder, with 8 threads, and changes
the tree stage (e2cac17):

- the SRAM clock strings take a lead for each macro: the segment
  store's eight macros 50 ps before the flip-flops' mean, the others
  30 ps, and an SRAM further than 10 ps from its target once every
  string is built tries each level again alone;
- a clock gate of failing captures gets a delay cell only while its
  flip-flops' latest clock, with the cell's delay, stays within 20 ps
  after the flip-flops' mean (``skew_ceiling``), at the tree stage and
  in the repair round after routing.

Figures are SS setup and FF hold after the stage's repair on the flow's
estimates; tree figures are ``scripts/check_clock_tree.py`` on the
stage's arrival table (``make clock-tree`` limits).

Placement
=========

``place-l``: ``make place`` from an empty build folder at 9fe4c58 gives
-18.95 ps and -144.24 ps of setup with ideal clocks, 27,080 um2 and the
placer's overflow estimate at 1.39% of tiles, the figures of ``place-k``
and ``place-h``: synthesis and placement repeat on this machine.

The tree stage
==============

``cts-q`` to ``cts-s`` ran on trials of the tree stage in the working
tree of 9fe4c58, with the settings named in the table; ``cts-t`` and the
stages after it ran at the files of e2cac17, in a second checkout with
a build folder of its own on cores 8 to 14 (7 to 14 for the detailed
route), and a copy of ``place-l``'s stages.

.. list-table::
   :header-rows: 1

   * - Run
     - Tree stage
     - Setup, TNS (ps)
     - Hold (ps)
     - ``clk`` insertion, spread (ps)
     - SRAMs before the mean (ps)
   * - ``cts-p`` (``relayout-b``)
     - segment store SRAMs 30 ps early, up to three delay cells a gate
     - -3.6, -4.7
     - -95.0
     - 497.6 latest
     -
   * - ``cts-q``
     - 70 ps early, no second pass, delays capped
     - -1.0, -1.3
     - +9.4
     - 458.3, 117.5
     - 121.8 (limit 100)
   * - ``cts-r``
     - 70 ps early, no second pass, no capture delays
     - -1.0, -1.3
     - +9.4
     - 458.3, 117.5
     - 120.3
   * - ``cts-s``
     - 50 ps early with the second pass, no capture delays
     - -25.7, -324.5
     - -28.4 (one scan input)
     - 454.2, 114.1
     - 79.2
   * - ``cts-t`` (e2cac17)
     - 50 ps early with the second pass, delays capped
     - -6.0, -23.9
     - +9.7
     - 454.2, 114.1
     - 80.7

On ``cts-q`` the 16 capped delays changed neither the worst slack nor
the tree's extremes against ``cts-r``, but its SRAM strings ran 121.8 ps
before the mean. The strings are chosen a level at a time with every
SRAM on the same level, and with every string in place the arrivals
differ from those estimates (by up to 35.6 ps on ``cts-t``); on
``cts-q`` ``u_open_m1`` ended the stage 27 ps earlier than chosen. With the second pass (``cts-s``) the arrivals
stayed within 1 ps from the end of the pass to the end of the stage. The
levels are coarse: ``u_resident_m2`` found no level nearer than 366.0 ps
to its target of 346.5 ps, 38.4 ps before the mean, and its read data
into ``dec_offset[2]`` was the worst path of ``cts-s`` (-25.7 ps). On
``cts-t`` the capped delays gave ``u_lookup.u_decision_gate.u_icg_part1``
one cell, which took that path to -6.0 ps; its latest flip-flop then
arrived at 424.9 ps, 1.3 ps past the ceiling of 423.6 ps, since the
first cell's delay is taken as the 30 ps guess. The second pass
takes about 40 minutes of the stage, which now runs for about an hour.

The earliest flip-flops of ``cts-t`` are four ungated leaves
(``clkbuf_leaf_469``, ``470``, ``502`` and ``503``) at 340.1 to 341.5
ps and the 36 registers of ``u_regs.u_core_copy_gate``, which the
launch-side step clocks one buffer earlier, from 340.8 ps; the latest
are ungated leaves (``clkbuf_leaf_542`` to ``545``) at 452 to 454 ps,
49 ps after the mean of 405.1 ps. The spread of 114.1 ps is the
ungated tree's own, not the useful skew's, and the plan's 60 ps is not
reached.

Global route
============

``groute-n`` is the global route of ``cts-r``: before repair -45.4 ps of
setup and -22.7 ps of hold; after repair setup -20.4 ps on ``axi_wready``
into ``g_w_out[2]``'s enable and on the park queue's in-flight entry into
``entry_verified`` (-19.5 ps), hold +6.6 ps, no overflow, 28,740 um2.
Under global-route parasitics the ungated tree is later against the
gated ones than on the placement estimate: the flip-flops' mean moved
from 405.4 to 423.5 ps, the spread to 135.4 ps and the insertion to
486.6 ps, while the SRAM strings kept their arrivals, 133.1 ps before the
mean at most. The decision registers of ``dec_offset[2]`` were clocked
at 339.2 ps there, 84 ps before the mean, and ``u_resident_m2`` at
346.3 ps: the read path had -6.4 ps with the SRAM only 7 ps ahead of its
capture.

``groute-o`` is the global route of ``cts-t``: before repair -39.1 ps of
setup (-1,959.2 ps TNS) and -21.8 ps of hold; after repair setup -33.9
ps, TNS -1,006.8 ps, hold +8.3 ps, no overflow, 28,719 um2. The worst
eight paths, down to -25.2 ps, run from ``u_resident_m2``'s read data
into ``dec_seq`` and ``dec_offset``; the next is the park queue's
in-flight entry into ``entry_verified`` (-24.9 ps). The tree measures
480.5 ps of insertion and 129.5 ps of spread (``groute-m``: 530.6 ps and
179.6 ps), the flip-flops' mean 422.9 ps, and the SRAMs from 84.5 ps
before the mean to 2.8 ps before it. The global route of ``relayout-b``
closed at +1.6 ps with the decision registers delayed by up to three
cells; here the repair round after routing and the mend have those read
paths to close, within the ceiling.

Detailed route
==============

``route-l``, the detailed route of ``groute-o`` (e2cac17, cores 7 to 14,
8 threads): 0 violations after 74.6 minutes (45,289, 7,618, 5,986, 229,
10 and then 0 after each iteration), peak 39.6 GB, 794,744 um of wire.
The repair round after routing (``make repair``, ``repair-p``) re-timed
it on its own extraction: setup -46.8 ps at SS (66 register paths under
0, the worst ``u_segment_store.read_select[3]`` into ``dec_seq[9]``, and
40 SRAM read paths down to -46.5 ps), hold -11.0 ps at FF. One clock gate
was clocked one buffer earlier (``_119399_``, the park queue's in-flight
entry, -39.2 ps on its launch), and no gate was delayed: the four gates
of failing captures already had flip-flops at the ceiling of 414.6 ps.
After its repairs setup was -41.8 ps (TNS -952.0 ps), the worst nine
paths, down to -29.3 ps, being ``u_resident_m2``'s read data into
``dec_seq`` and ``dec_offset``, hold +10.0 ps; 272 cells added, 14 resized, 58 swapped
in threshold voltage. The round was stopped at the start of its route:
with the capture side at the ceiling, nothing after it in the round
moves the launch of ``u_resident_m2``, whose string the tree stage had
left 38.4 ps before the mean, and on ``relayout-b`` the mend found the
cells of these read paths in their SLVT view already.

A window for the SRAM levels
============================

aecb644 takes an SRAM's level inside a window, from 85 ps before the
flip-flops' mean to 10 ps after the SRAM's target, where one lies there,
the nearest to the target among them, and only an SRAM outside the
window once every string is built tries the levels again. ``cts-v`` is
the tree stage of those files on ``place-l`` (cores 0 to 6, 8 threads):

- ``u_resident_m2`` took the level one above (319.3 ps on its first
  estimate, against 362.4 ps on ``cts-t``), and no SRAM read path is
  among the five worst after repair;
- setup -0.9 ps (``axi_wready`` into ``g_w_out[2]``'s enable, which the
  mend delays), hold +8.9 ps, 28,500 um2;
- ``clk`` insertion 462.4 ps and spread 121.6 ps (``cts-t``: 454.2 ps and
  114.1 ps), the SRAMs from 91.2 ps before the mean, against the limit
  of 100 ps; 17 gates delayed within the ceiling and 22 held at it;
- 24 of 903 port registers over 47.2 ps after the tree stage's move,
  worst 58.0 ps early (``cts-t``: 20).

``groute-v`` is the global route of ``cts-v``: before repair -40.2 ps of
setup and -43.2 ps of hold; after repair setup -3.3 ps on one endpoint
(``axi_rdata[51]`` into ``r_data_reg[51]``, TNS -3.3 ps), the SRAM read
paths at +2.0 ps and more (``u_open_m0`` into ``dec_seq[9]``), hold
-9.7 ps on four scan inputs in the park queue (TNS -17.7 ps), no
overflow, 28,748 um2. The tree measures 493.7 ps of insertion and
142.7 ps of spread, the flip-flops' mean 424.6 ps, and the SRAMs from
96.1 ps before the mean, 3.9 ps inside the plan's limit (``groute-o``:
480.5 ps, 129.5 ps, 84.5 ps; ``groute-m``: 530.6 ps and 179.6 ps). Its
detailed route (``route-m``, ``make repair`` with 8 threads on cores 0
to 7) started at once.

