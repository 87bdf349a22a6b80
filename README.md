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

![placed block, macro row along the north edge](runs/place-d/place.png)

The specification is in `doc/plan.rst` (function, pipeline, memories, size,
clocking) and `doc/interface.rst` (ports, registers, ordering rules). The
design review table is `doc/design_review.rst`.

## Status

The design is placed at full size, with clock trees built, and is not signed
off. Routing, fill and GDS are written as flow stages but have not yet run
on the full design, so every check of `signoff` that reads the final
database or GDS is open. The table lists the targets of the specification
against what has been measured.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Stream rate | 8 bytes a cycle | 8.000 | bench `test=workload`, 0b978e7 |
| Stream delay | exactly 1,024 cycles | 1,024 on every beat | bench `test=workload`, 0b978e7 |
| Decision latency | at most 12 cycles | 12 | bench `test=workload`, 0b978e7 |
| Average chunk | about 256 bytes | 255.2 | bench `test=workload`, 0b978e7 |
| Bench runs | all pass | 12 of 12 | `signoff run --only design,bench`, 0b978e7 |
| Coverage | 90% of lines and branches | 99.5% of lines, 98.1% of branches | `signoff run --only coverage`, f94c882 |
| Mutants | 26 of 30, 14 of 20 in control | 27 of 30, 17 of 20 | `signoff run --only mutants`, f47d369 |
| Setup slack at SS, placed (ideal clocks, 5% derates, uncertainty) | within about 5% of 943 ps, and about 30 ps for the kit update | +27.1 ps, TNS 0 | `place-d`, 0b978e7 |
| Setup and hold after the clock tree (SS setup, FF hold, placement parasitics) | met | setup -71.5 ps, hold -57.6 ps after 14,995 hold buffers | `cts-b` (repair_timing log), this commit |
| Utilization at the floorplan | 52% | 51.94% | `place-d`, 0b978e7 |
| Outline | 2:1 | core 318.60 x 159.30 um | `place-d`, 0b978e7 |
| SLVT share | at most 32% of instances | 0.38% | `place-d`, 0b978e7 |
| Banned cells of the kit update | none | none | `place-d`, 0b978e7 |
| Standard-cell instances | about 50,000 planned | 75,393 placed, without taps | `place-d`, 0b978e7 |
| Macros | 18, R0, north row | 18, R0, north row | `place-d`, 0b978e7 |
| Floorplan and scan targets | pins by edge, 16 chains, M1 to M7 | all met | `make check` on `place-d` |
| Static IR drop | at most 3% | not measured | |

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
| `scripts/scan_shift.py` (`make scan-shift`) | a pattern shifted through each of the 16 chains of a netlist in Icarus, out after exactly the chain's length with the chain's inversion, against `scan_chains.tsv` |
| `scripts/reset_sim.py` (`make reset-sim`) | a four-state Icarus run of a netlist from power-up with both resets, where no control output may be unknown after reset |
| `make own-checks-bad` | both simulations on a netlist with one chain bypassed, a control flop with an unknown input, and a run without reset, which must each fail |
| `model/test_model.py` | the reference model against known answers |

The block is flat, so there is no flat timing script across levels.

## Open

- Clock trees: the stage runs (`make cts`), but setup (-71.5 ps) and hold
  (-57.6 ps) are not met after it (`cts-b`, `runs/cts-a.rst`). The SRAM
  clocks arrive late and the scan chains need stitching again after the tree.
- Routing, fill, the final database, DEF, netlist and GDS are written as
  stages (`make groute route finish gds`) and have not run on the full
  design. `make signoff` runs the whole `signoff` command and the own checks
  after them, and has not run. No `signoff/pending` file exists yet, since
  no whole run has given its misses.
- The scan shift and four-state reset simulations pass on the placed netlist
  of `place-d` and on a netlist written from the clock tree stage of `cts-b`
  (16 chains, 22,369 flip-flops; eight control outputs known from the eighth
  clock edge of reset), and fail on each bad input. They have not run on a
  final netlist. They use the kit's RVT cell models renamed at run time and
  an SRAM model of the project's own (`tests/cases/fakeram_models.v`), in
  zero-delay simulation, and the scan shift takes about 20 minutes. A skew
  and insertion limit check is not written. The flow reports
  skew and insertion delay at each stage from `report_clock_skew` and
  `report_clock_latency`.
- Mutants run in CI (27 of 30 caught). Three survivors are left: an inverted
  clock-gate clock on one decision-queue entry, a delay-line address bit
  inverted at every access, and the egress fill count that the rule 5 check
  reads, which no traffic that keeps the rules can reach. Coverage runs in
  CI. Its uncovered lines are the AXI hold registers for a request that
  meets a stalled ready, one spill wait, and the saturation of a held
  lookup's age.
- Two ordering rules found by the Murphi models are not built (design review,
  rows 15 and 16).
- Setup slack at placement is below the 30 ps that the kit update needs.
