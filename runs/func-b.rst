===================================================
func-b: the system reset condition on the bench
===================================================

The system reset condition of 0d5d4c0 took the two resets as apart when
exactly one of them was asserted in each of the 16 cycles before both
were. A reset released and asserted again within 16 cycles, while the
other was held, left cycles with both resets in that history, so the
second assertion was taken as the system reset; a reset handed from
``rst_n`` to ``rrst_n`` at one edge left no cycle without one, so
``rst_n`` asserted again 12 cycles later was taken as two independent
resets. The RTL now keeps a 16-cycle history of each synchronized reset
and takes the resets as apart when the one held alone in the cycle
before both were had been held in each of the last 16 cycles
(``rtl/creede_dsc.sv``): 16 more flip-flops, 161 in the reset history.

``signoff run signoff/creede_dsc.toml --only lock,design,bench,coverage,mutants
--out build/signoff/rtl-p`` on this RTL and bench, on cores 8 to 14, beside
the flow (``rtl-p``, 11 minutes; ``rtl-o``, before the bench's new cases
shared their spill task with the older ones, gave the same results):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - bench
     - 16 of 16 items; 8 bytes a cycle, 1,024 cycles of stream delay,
       decision latency at most 12 cycles
   * - coverage
     - 4 of 4 items, with 2 of 688 points left out under the one written
       exclusion (``r_hold_valid``)
   * - mutants
     - 28 of 30 (93.3%), 19 of 20 in control (95%); survivors 1, 25 and 91,
       as on ``func-a``

Three new cases of the bench run ``axi_reset`` failed on the RTL of
5bd6feb and pass on this RTL. Each was run alone on the RTL of 5bd6feb,
in a local copy of the bench that calls only that case (Verilator, the
flags of ``make seq-wrap``):

.. list-table::
   :header-rows: 1

   * - Case
     - Input
     - RTL of 5bd6feb
   * - ``STALL_CORE_AGAIN``
     - a spill's AW accepted and 5 of 16 W beats taken, WREADY low;
       ``rrst_n`` falls and stays low; 90 to 200 cycles later ``rst_n``
       falls for 8 to 12 cycles, rises, and falls again 3 to 10 cycles
       later for 8 to 100 cycles; ``rrst_n`` rises 20 to 100 cycles after
       ``rst_n``
     - the W channel changed while it waited for WREADY; later bursts
       out of step (WLAST on beat 5, a spill's beats under another
       segment's address)
   * - ``STALL_REGISTER_AGAIN``
     - the same stall; ``rst_n`` falls and stays low; 100 to 200 cycles
       later ``rrst_n`` is pulsed for 3 ``rclk`` cycles and asserted
       again 2 to 6 ``clk`` cycles after its release, for 3 ``rclk``
       cycles
     - the same failures
   * - ``reset_handoff_case``
     - a spill's B held; ``rst_n`` falls; 20 to 40 cycles later ``rst_n``
       rises and ``rrst_n`` falls at one edge; 2 to 12 cycles later
       ``rst_n`` falls again and the fabric is reset; both rise 100 to 130
       cycles later and traffic goes on
     - ``STATUS`` reads 5 (bit 0 high) 300 cycles after the release; the
       next segment is never spilled, and later hits on it leave as
       literals

On this RTL ``axi_reset`` passes with ``+seed=`` 1 to 8 (the ``rclk``
phase; 44,070 to 44,268 cycles, under the run's watchdog of 56,000), and
from random starts (``+verilator+rand+reset+2``, seeds 2, 3 and 5) the
runs ``axi_reset``, ``workload``, ``parks``, ``reset_resend`` and
``config`` pass.

The four-state reset simulation (``make reset-sim`` on this RTL's
synthesized netlist) passes: 8 control outputs known from ``clk`` edge
136 and from ``rclk`` edge 8, with both resets held 24 ``rclk`` cycles.
``make seq-wrap`` passes (10,655 cycles, 649 chunks). Synthesis gives
76,211 cells and 22,661 flip-flops, 52.47% of the frozen core at the
floorplan (``check_floorplan.py`` on the scan database).
