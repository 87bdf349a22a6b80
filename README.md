# Creede-DSC

Creede-DSC is one content-defined deduplication engine of a WAN optimization
accelerator, hardened as one flat block (`creede_dsc`) on ASAP7 at 1.06 GHz.
It takes a 64-bit byte stream with a 4-bit peer ID, cuts it into chunks with a
Gear hash, fingerprints each chunk with CRC-32 and CRC-32C, looks the
fingerprint up in a 2,048-entry index, and marks each chunk as a literal, a new
chunk or a reference into the peer's history. The bytes leave unchanged
exactly 1,024 cycles after they entered, with the decision in `m_axis_tuser`.
History segments spill to and refill from DRAM over a 256-bit AXI4 port. The
block holds 18 SRAM macros (two `fakeram_256x128` for the delay line, sixteen
`fakeram_256x64` for the index and the segment store).

![routed block, macro row along the north edge](runs/route-a/final.png)

The specification is in `doc/plan.rst` (function, pipeline, memories, size,
clocking) and `doc/interface.rst` (ports, registers, ordering rules). The
design review table is `doc/design_review.rst`.

## Status

The design is routed at full size to GDS (run `route-a`) and is not signed
off. The first whole `signoff` run in both modes (`signoff-a`,
`runs/signoff-a.rst`) passed 23 checks, among them equivalence, the
gate-level bench, DRC and LVS, and failed five: slack, electrical, clocks,
ir and routing. Each of these stands in `signoff/pending` with its figure,
and the same run again with that list gave SIGNOFF OPEN (`signoff-b`).
After routing, setup is missed by 84 ps and hold by 16 ps in mode `func`
and by 109 ps in mode `shift`, 401 pins break the slew limit, and eight M4
spacing faults are left where two SRAMs of a column abut. The table lists
the targets of the specification against what has been measured.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Stream rate | 8 bytes a cycle | 8.000 | bench `test=workload`, 0b978e7 |
| Stream delay | exactly 1,024 cycles | 1,024 on every beat | bench `test=workload`, 0b978e7 |
| Decision latency | at most 12 cycles | 12 | bench `test=workload`, 0b978e7 |
| Average chunk | about 256 bytes | 255.2 | bench `test=workload`, 0b978e7 |
| Bench runs | all pass | 12 of 12 | `signoff run --only design,bench,coverage,mutants`, 39356db |
| Coverage | 90% of lines and branches | 99.7% of lines, 99.3% of branches, before the two written exclusions | `signoff run --only design,bench,coverage,mutants`, 39356db |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20 | `signoff run --only design,bench,coverage,mutants`, 39356db |
| Setup slack at SS, placed (ideal clocks, 5% derates, uncertainty) | within about 5% of 943 ps, and about 30 ps for the kit update | +27.1 ps, TNS 0 | `place-d`, 0b978e7 |
| Setup and hold after the clock tree (SS setup, FF hold, placement parasitics) | met | setup +13.5 ps, hold +8.8 ps, 4,794 hold cells | `cts-d`, cddd91b |
| Setup and hold at global route (after repair) | met | setup +3.1 ps, hold -2.4 ps | `groute-c`, 39356db |
| Setup and hold, routed (flow's extraction) | met | setup -84.2 ps (TNS -1,721.5 ps), hold -15.7 ps | `route-a`, b990a41 |
| Routing faults | none | 8 M4 spacing faults at abutting SRAMs | `route-a`, b990a41 |
| Slew | Liberty's limits | 405 pins over 320 ps, worst 432.7 ps | `route-a`, b990a41 |
| Clock insertion and spread (design plan) | `clk` at most 500 ps and 120 ps | 478.5 ps, 123.9 ps | `make clock-tree` on `route-a` |
| Utilization at the floorplan | 52% | 51.94% | `place-d`, 0b978e7 |
| Outline | 2:1 | core 318.60 x 159.30 um | `place-d`, 0b978e7 |
| SLVT share | at most 32% of instances | 2.92% | `check_cells.py` on `route-a` |
| Banned cells of the kit update | none | none | `check_cells.py` on `route-a` |
| Standard-cell instances | about 50,000 planned | 86,543 routed, without taps and fill | `route-a`, b990a41 |
| Macros | 18, R0, north row | 18, R0, north row | `check_floorplan.py` on `route-a` |
| Floorplan and scan targets | pins by edge, 16 chains, M1 to M7 | all met | `check_floorplan.py` on `route-a` |
| Static IR drop | at most 3% | 3.30% on VDD, 3.26% on VSS, with each bump read as a 16 um pad | `signoff run --only ir` on `route-a` |
| Port register skew | within 5% of the period of the mean arrival | 48 of 903 registers over, worst +62.7 ps | `signoff-a` |
| Clock slew at registers, TT | at most 60 ps | 142 of 22,369 pins over, worst 126.8 ps | `signoff-a` |
| Equivalence, gate-level bench, DRC, LVS | pass | pass | `signoff-a` |
| Hold cells | reported | 5,898 in all, one of them on the 1,478 SRAM input pins | `route-a` database |
| Scan shift, four-state reset (own) | every chain, no unknown control output | 16 chains pass; 8 control outputs known from edge 8 | `make signoff` on `route-a` |

Slack figures on paths through the SRAMs rest on their typical-only timing
views, with a 10% derate, and are estimates.

## RTL freeze

The RTL is frozen at the commit that adds this section, whose `rtl/` is that of
0cdab98. Synthesis gives 73,888 cells (`build/flow/reports/synth_cells.txt`,
run `place-d`), with `PARK_DEPTH` 16. The outline that 52% gives from this
RTL is held from here on.

| Outline | Width (um) | Height (um) | Area (um2) |
|---|---|---|---|
| Die | 322.92 | 163.62 | 52,836.2 |
| Core | 318.60 | 159.30 | 50,753.0 |

From the freeze on, a change to the RTL needs a reason from a report, a
review or a failing test, written in its commit. Two rows of the design
review (15 and 16) are such reasons: their ordering rules are specified and
not yet built.

The planned size of about 50,000 instances is not reached at any
`PARK_DEPTH` from 16 to 48. The design plan, section Size, gives the figures
and the corrected size; `PARK_DEPTH` is 16.

## Tools

The project needs the `signoff` command on the PATH, which is the project's
sign-off: only its SIGNOFF PASS counts as signed off. It also needs Yosys with
`read_slang`, OpenROAD, Verilator, Icarus Verilog, Python 3, and the ASAP7 kit
and platform of OpenROAD-flow-scripts (`$FLOW_HOME/platforms/asap7`), which the
flow reads where they are installed. `make model` needs the Debian package
`rumur`.

## Use

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs `signoff run signoff/creede_dsc.toml --only lock,design,bench,coverage,mutants`, the
flow through global placement and scan stitching (which fails on an
unconstrained endpoint, a constraint that matches nothing, an illegal macro
or an unconnected supply), `scripts/check_floorplan.py` and
`scripts/check_cells.py` on the placed database, and
`signoff run --early` on it.

| Target | Does |
|---|---|
| `make synth` | Yosys synthesis to `build/flow/synth.v` and a cell report |
| `make floorplan`, `pdn`, `scan`, `place` | one OpenROAD script a stage, each writing its database in `build/flow` |
| `make cts`, `groute`, `route`, `finish`, `gds` | clock trees and repair, global and detailed routing, fill and the final views, GDS |
| `make eco` | timing repair of the routed database on extracted parasitics, with a detailed route of the changed nets; written, not yet run, and not yet in the chain to `final.odb` |
| `make signoff` | the whole `signoff` run with its own `--out`, and the own checks, with a summary of verdicts |
| `make picture` | the placement picture |
| `make check` | the floorplan, scan, Vt and banned-cell checks |
| `make early` | `signoff run --early` on the placed database |
| `make model` | the reference model's tests and the two Murphi models |

A stage reruns only when the content of its inputs changes. OpenROAD runs
with 8 threads, pinned to cores 0 to 7 (`THREADS`).

## Own checks

`signoff` judges the design. These scripts cover only what it does not
measure, and each has been seen to fail on a bad input.

| Script | Checks |
|---|---|
| `scripts/check_floorplan.py` | utilization, macro orientation and place, halos, pin sides by interface, 16 chains (15 on `clk`, one on `rclk`), routing layers |
| `scripts/check_cells.py` | SLVT share of instances, no xp33 cell, no SLVT flip-flop, latch or clock gate |
| `scripts/scan_shift.py` (`make scan-shift`) | a pattern shifted through each of the 16 chains of a netlist in Icarus, out after exactly the chain's length with the chain's inversion, against the chain order that the clock tree stage writes (`cts_scan_chains.tsv`) |
| `scripts/reset_sim.py` (`make reset-sim`) | a four-state Icarus run of a netlist from power-up with both resets, where no control output may be unknown after reset |
| `scripts/check_clock_tree.py` (`make clock-tree`) | insertion delay and spread of the clock arrivals at the flip-flops and SRAMs of each clock, at SS with extracted parasitics, against the targets of the design plan (section Clocks, resets and test) |
| `make own-checks-bad` | both simulations on a netlist with one chain bypassed, a control flop with an unknown input, and a run without reset, and the clock tree check on a table with a late SRAM clock (`tests/cases/clock_arrivals_late_sram.txt`), which must each fail |
| `model/test_model.py` | the reference model against known answers |

The block is flat, so there is no flat timing script across levels.

## Open

- Timing after routing: setup -84.2 ps, hold -15.7 ps and 405 pins over the
  slew limit on the flow's extraction (`route-a`, `runs/route-a.rst`). The
  repairs before routing saw smaller loads than the extracted wires give.
  `make eco` repairs on extracted parasitics and routes the changed nets
  again; it is written but has not run, and `final.odb` does not yet come
  through it.
- Eight M4 spacing faults remain after detailed routing, one in each column
  of two SRAMs, where the macros abut. The floorplan needs a gap of a few
  tracks between them.
- The clock spread at the flip-flops of `clk` is 123.9 ps against the plan's
  120 ps (`make clock-tree` on `route-a`).
- Every check of the whole `signoff` run that failed is listed in
  `signoff/pending` with its figure (`runs/signoff-a.rst`).
- The scan shift and four-state reset simulations run in `make signoff` on
  the final netlist. They use the kit's RVT cell models renamed at run time
  and an SRAM model of the project's own (`tests/cases/fakeram_models.v`),
  in zero-delay simulation.
- Mutants: three survivors are left. An inverted clock-gate clock on one
  decision-queue entry shows only with the 128-entry array full, the egress
  fill count of one peer only with a reference at or above the fill, and a
  reset value of the park queue's free flag only while the core is in
  reset, when no lookup can park. No traffic that keeps the interface rules
  reaches any of them.
  Coverage has two written exclusions in `signoff/creede_dsc.toml`, the AW
  hold register and the second R hold word of the AXI master.
- Two ordering rules found by the Murphi models are not built (design review,
  rows 15 and 16).
