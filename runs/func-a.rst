=============================================
func-a: the functional repairs on the bench
=============================================

``signoff run signoff/creede_dsc.toml --only lock,design,bench,coverage,mutants``
at 0d5d4c0, on cores 8 to 14, beside the flow (7.3 minutes).

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - bench
     - 16 of 16 items; 8 bytes a cycle, 1,024 cycles of stream delay,
       decision latency at most 12 cycles; 5.1 s of simulation for the
       twelve runs
   * - coverage
     - 100% of lines and branches, with 2 of 686 points left out under the
       one written exclusion (``r_hold_valid``)
   * - mutants
     - 28 of 30 (93.3%), 19 of 20 in control (95%); survivors 1, 25 and 91

Each new bench case failed on the RTL of feae221 and passes on 0d5d4c0:

.. list-table::
   :header-rows: 1

   * - Run
     - Case
     - feae221
   * - ``parks``
     - a parked hit whose verify meets an open-macro lookup verify, at
       *r* + 4 to *r* + 9 after the refill's 16th R beat, and a random
       variant of ten parked hits among back-to-back lookups
     - three chunks left as literals on every seed; the random variant
       lost more on 6 of 12 seeds
   * - ``ready``
     - a slave whose AWREADY is high only while WVALID is
     - no spill completed in 2,000 cycles (AWVALID high, WVALID low)
   * - ``axi_reset``
     - ``rst_n`` in mid-burst, then ``rrst_n`` for 3 to 10 ``rclk``
       cycles; ``rrst_n`` held, then ``rst_n`` for 8 to 100 cycles
     - WVALID fell before its handshake, the burst was left short and
       later bursts were out of step
   * - every run
     - ``axi_awaddr[8:0]`` and ``axi_araddr[8:0]`` zero in every cycle
       after reset
     - fails from random starts (Verilator ``+verilator+rand+reset+2``,
       seeds 2 and 3), passes from zeros
   * - ``axi_reset``
     - ``STATUS`` bit 0 through a drain's end and a short core reset
     - passes too: zero-delay simulation shows no glitch

The bench's power-up holds both resets 132 ``clk`` cycles. From random
starts (a local Verilator build with the same flags, seeds 2, 3 and 5)
the runs ``workload``, ``axi_reset`` and ``parks`` pass.

The four-state reset simulation on this RTL's synthesized netlist passes
with both resets held 24 ``rclk`` cycles (204 ``clk`` cycles), every
control output known from ``clk`` edge 136, and fails with 12 ``rclk``
cycles (103 ``clk`` cycles), where the system reset has not yet acted:
six ``clk`` outputs stay unknown.

The first version of the system reset condition, with a history of 256
cycles, filled 52.57% of the frozen core at the floorplan, over the
project's bound of 52.5% (``check_floorplan.py``), and its registered
decision gave one cycle of system reset at the start of every overlap,
which the overlap cases found; the history is now 128 cycles and the
decision is taken in the cycle the overlap starts (52.46%).

``make seq-wrap`` (design review row 16, outside sign-off) passes on
0d5d4c0 (10,655 cycles, 649 chunks), and ``make bad-seq-wrap`` still
fails on the RTL of eb9a2a2 for the wrap (a reference to a slot that
holds other bytes, 5 errors).
