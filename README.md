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

![final database of the frozen block, the layout of 57310e3's RTL (signoff-q: the repair round with its mend and port register step), macro row along the north edge](runs/relayout-b/final.png)

The specification is in `doc/plan.rst` (function, pipeline, memories, size,
clocking, floorplan and power grid) and `doc/interface.rst` (ports,
registers, ordering rules). The design review table is
`doc/design_review.rst`, and `doc/integration.rst` is written for the
owner of the top level.

## Status

Neither level is signed off.

**Frozen block (`creede_dsc`).** The last layout with a sign-off run is
that of 57310e3's RTL at 0f65cbf's files (`runs/relayout-b.rst`), whose
final database `make signoff-block SIGNOFF_FLAGS=--record` built with 8
threads (`signoff-q`). It gives SIGNOFF OPEN, 27 checks passed:

- every slack item passes at every corner in both modes: setup +1.0 ps
  at SS in func (`u_segment_store.read_select[3]` into
  `insert_valid_reg`), +38.2 ps on register-to-output paths and +199.6
  ps in shift; hold +2.9 ps at SS and +3.2 ps at FF, in both modes;
- no slew or capacitance pin over its limit (slew at worst 278.3 ps at
  SS and 254.9 ps at FF, against 320 ps);
- routing, DRC, LVS, IR drop (2.01%), the bench, coverage, mutants,
  gate-level runs, equivalence, crossings, exceptions and the SDC
  checks pass;
- open: port register skew at SS, 30 of 903 port registers more than
  47.15 ps early, worst `m_axis_tdata[28]_reg` at 63.7 ps before the
  mean, none over at TT or FF (under its row in `signoff/pending`);
- the project's own clock tree check fails on `clk`: insertion 501.7 ps
  and spread 177.9 ps against the design plan's 460 ps and 60 ps (its
  row in `signoff/pending`); floorplan, cells (SLVT 3.52% of 90,473
  cells), scan shift and the four-state reset simulation pass.

Its views carry the RTL's mends of a parked hit's verify read, the W
beats that waited for `axi_awready`, the order of the two resets, the
core-in-reset status crossing to `rclk` from one flip-flop, and the
constant low bits of `axi_awaddr` and `axi_araddr`.

The tree stage has changed since (e2cac17 and aecb644,
`runs/relayout-c.rst`), for the clock targets: the segment store's
SRAMs are clocked 50 ps before the flip-flops' mean and the others
30 ps, each on the level nearest its target inside a window from 85 ps
before the mean to 10 ps after the target, tried again once every SRAM
string is built; and a clock gate of failing captures is delayed only
while its flip-flops stay within 20 ps after the mean, at the tree stage
and in the repair round. The layout of these files, rebuilt from an
empty build folder (`relayout-c`), has reached global route: on the
tree stage's estimate `clk` insertion is 462.4 ps and spread 121.6 ps
(`cts-v`; 497.6 ps latest on `cts-p`, the tree of `signoff-q`), and at
global route 493.7 ps and 142.7 ps with the SRAMs up to 96.1 ps before
the mean (`groute-v`; 530.6 ps and 179.6 ps on `groute-m`), with setup
-3.3 ps on one input and hold -9.7 ps on four scan inputs after repair.
Its detailed route (`route-m`) had started when this was written; its
repair round, mend, port register step and sign-off have not run, so
no figure in the table below is of HEAD's tree stage except where a row
names `relayout-c`. The layout of the first of these changes alone
(e2cac17: the nearest level with no window) was routed (`route-l`) and
its repair round left -41.8 ps on `u_resident_m2`'s read paths, with
the capture side at the ceiling (`repair-p`).

Every stage of `signoff-q`'s database was built by `make` with 8 threads on one
machine. The stages up to the repair round's route are of the run from
synthesis at 17566dd, whose inputs have the same content at 0f65cbf;
`make` rebuilt the mend, the port register step, the finish and the
views. On this kind of machine the detailed route repeats at 8 threads
(`route-k` repeated `route-i` violation for violation). A clean checkout
of 7b227f1 on two other machines routed differently and missed setup at
SS by 28.6 ps and hold at FF by 0.2 ps, where this machine's run of the
same files read -7.8 ps with hold met. The mend now times its changes
on the database the machine has routed, with the wires of the nets it
adds estimated, but the margins above (1.0 ps of setup, 2.9 ps of hold)
are thin, and these files have not been run on another machine. A
clean `make signoff` of both levels has not run; `relayout-c` rebuilds
from an empty build folder, and its placement repeats the figures of
the run before it (`place-l`, `place-k`: -19.0 ps, -144.2 ps).

**Kit-update ECO (`creede_dsc_eco`).** The ECO has not finished on the
layout of 57310e3's RTL: `make eco-final` on `signoff-q`'s final
database (`eco-i`) repaired it (setup +2.6 ps, hold +10.0 ps on its
estimate) and stopped with the machine during its route, and no
database of it was kept, so neither its sign-off nor hand-off views of
this layout exist. The last ECO with a
sign-off run is `eco-g` (7a5c427, the RTL of feae221; figures in the
rows marked ECO below). Its views, and the hand-off views built from
them, hold every fault that the RTL mends above, and its estimate of new
wires scaled the platform's layer RC rather than the flow's, which
`eco/kit_update.py` does since 3384e9b (`runs/kit-rc-a.rst`).

The frozen block's final database is the repair round after routing
(`make repair`, `runs/repair-h.rst`) on the routed database, followed by
the mend (`eco/mend.sh`): on the routed database's own extraction, one
corner a session, SLVT views and wire buffers for setup at SS, delay
cells on the clocks of clock gates whose enables are short, and delay
cells for hold at FF, each kept only where the timing with its new nets'
wires estimated gains (`eco/spef_merge.py`), then design repair and the
route of the changed nets and their neighbours. The port register step
follows (`eco/skew.sh`, `runs/skew-a.rst`): clock buffers on the launch
side of failing setup paths and above late port registers take their
SLVT view, which changes no wire. `eco/kit_update.py` derives the
updated kit (132 banned cells: every xp33 cell and the SLVT flip-flops,
latches and clock gates; capacitance +12% on M1 to M4 and +8% on M5 to
M7 in the extraction rules and in the layer RC that the flow uses) into
`build/eco/kit`, and the repair round of `eco/` re-times, repairs,
routes and mends a copy of the frozen database.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Stream rate | 8 bytes a cycle | 8.000 | `rtl-p` (`func-b`), 57310e3; `signoff-q` |
| Stream delay | exactly 1,024 cycles | 1,024 on every beat | `rtl-p` (`func-b`), 57310e3; `signoff-q` |
| Decision latency | at most 12 cycles | 12 | `rtl-p` (`func-b`), 57310e3; `signoff-q` |
| Bench runs | all pass | 16 of 16 items | `signoff-q`, 0f65cbf |
| Coverage | 90% of lines and branches | 100% of lines and branches, with one written exclusion | `signoff-q`, 0f65cbf |
| Mutants | 85% of all, 70% in control | 28 of 30 (93.3%), 19 of 20 (95%) | `signoff-q`, 0f65cbf |
| Setup slack at SS, placed (ideal clocks) | within about 5% of 943 ps, and about 30 ps for the kit update | -19.0 ps, TNS -144.2 ps | `place-h` (`relayout-b`), 57310e3 |
| Setup and hold at global route (after repair) | met | setup +1.6 ps, hold +5.7 ps | `groute-m` (`relayout-b`), 17566dd |
| Setup at SS, routed (sign-off extraction, 5% OCV) | met | +1.0 ps (func), +199.6 ps (shift) | `signoff-q`, 0f65cbf |
| Hold at FF and SS, both modes, routed | met | +3.2 ps at FF, +2.9 ps at SS | `signoff-q`, 0f65cbf |
| Routing violations | none | none | `mend-j`; `signoff-q`, 0f65cbf |
| Slew | Liberty's limit of 320 ps | no pin over (278.3 ps at SS) | `signoff-q`, 0f65cbf |
| Port buffers | every port | every port | `signoff-q`, 0f65cbf |
| Port register skew | within 5% of the period (47.15 ps) of the mean arrival | 30 of 903 early at SS, worst 63.7 ps; none at TT or FF | `signoff-q`, 0f65cbf |
| Clock slew at registers, TT | at most 60 ps | 41.6 ps at worst | `signoff-q`, 0f65cbf |
| Clock insertion and spread (design plan) | `clk` at most 460 ps and 60 ps | 501.7 ps, 177.9 ps | `make clock-tree` in `signoff-q`, 0f65cbf |
| Static IR drop | at most 3% | 2.01% (estimate: SRAM power from the specification) | `signoff-q`, 0f65cbf |
| Equivalence, synthesized and RTL to routed | every register | every register | `signoff-q`, 0f65cbf |
| DRC, LVS, gate-level bench | pass | pass | `signoff-q`, 0f65cbf |
| Utilization at the floorplan | 52% | 52.47% | `relayout-b` scan database, 57310e3 |
| Outline | 2:1, fixed at RTL freeze | core 318.60 x 159.30 um | `check_floorplan.py` in `signoff-q`, 0f65cbf |
| SLVT share | at most 32% of instances | 3.52% of 90,473 cells | `check_cells.py` in `signoff-q`, 0f65cbf |
| Banned cells of the kit update | none | none | `check_cells.py` in `signoff-q`, 0f65cbf |
| Macros | 18, R0, north row, 0.96 um apart in a column | met | `check_floorplan.py` in `signoff-q`, 0f65cbf |
| Scan shift, four-state reset (own) | every chain, no unknown control output | pass | `signoff-q`, 0f65cbf |
| Sequence wrap, review row 16 (own) | no hit on the previous pass | pass (and fails on the RTL of eb9a2a2) | `make seq-wrap`, `make bad-seq-wrap`, 0d5d4c0 (`func-a`) |
| ECO: banned cells | none | none of 89,679 cells (`check_cells.py`) | `eco-e` (`eco-g`), 0fb1c3c |
| ECO: outline, pins, pin order, logic of the frozen block | kept | kept (`[frozen]` passes) | `eco-g`, 7a5c427 |
| ECO: macro places and orientations | those of the frozen block | kept (`check_macros.py`) | `eco-e` (`eco-g`), 0fb1c3c |
| ECO: setup at SS, updated extraction | met | +8.3 ps (func), +161.4 ps (shift) | `eco-g`, 7a5c427 |
| ECO: hold at FF and SS, both modes | met | +2.7 ps at FF, +14.6 ps at SS | `eco-g`, 7a5c427 |
| ECO: slew | 320 ps | no pin over | `eco-g`, 7a5c427 |
| ECO: port register skew | within 47.2 ps of the mean | 177 of 903 over at SS (126 at TT, 74 at FF), worst +74.6 ps | `eco-g`, 7a5c427 |
| ECO: clock insertion and spread (design plan) | 460 ps, 60 ps, SRAMs at most 100 ps early | 465.1 ps, 151.4 ps, 105.1 ps | `make clock-tree` on `eco-e` (`eco-g`) |
| ECO: routing, DRC, LVS | pass | pass | `eco-g`, 7a5c427 |
| ECO: static IR drop | at most 3% | 2.07% (estimate: SRAM power from the specification) | `eco-g`, 7a5c427 |
| ECO: SLVT share | at most 32% | 3.77% of 89,679 cells | `eco-e` (`eco-g`), 0fb1c3c |

The rows marked ECO are of the kit-update ECO on the frozen database of
7a5c427 (RTL of feae221), whose views hold the faults named above; the
ECO has not finished on the new layout. Slack figures on paths through
the SRAMs rest on their typical-only timing views, with a 10% derate,
and are estimates.

## Release 1.0

Release 1.0 is commit 7a5c427 with the databases that `make` builds from
it: the frozen block `creede_dsc` of `mend-a` (the repair round
`repair-j` on `route-e` with its mend) and its kit-update ECO
`creede_dsc_eco` of `eco-e`. It is not signed off: at both levels the
port register skew is open under its pending row in `signoff/pending`,
with its best figure and cause, and the project's own clock tree check
fails. The hand-off views for the top level come from the ECO database
(`make handoff`, read back by `make handoff-check`; `doc/integration.rst`).

| Level | Database | `make signoff` from a clean clone of 7a5c427 | `signoff run --release` at 7a5c427 |
|---|---|---|---|
| frozen block `creede_dsc` | `mend-a` | SIGNOFF OPEN, 28 passed; open: clocks; own clock tree check FAIL (`signoff-j`) | SIGNOFF FAIL, 28 passed; failed: clocks (`runs/signoff-j/frozen_release.txt`) |
| kit-update ECO `creede_dsc_eco` | `eco-e` | SIGNOFF OPEN, 29 passed; open: clocks; own clock tree check FAIL (`eco-g`) | SIGNOFF FAIL, 29 passed; failed: clocks (`runs/signoff-j/eco_release.txt`) |

The run rebuilt no stage: the clone's build folder was linked to the
build cache, and every stage's inputs had the same content as those of
the cached databases, so `make` took them as its own. How each database
was made is in its run record; the frozen repair step of `repair-j` ran
with 4 threads where `make` uses 8, and the ECO's repair,
route, mend and final views ran through `make` at the scripts that
7a5c427 holds (`runs/eco-e.rst`). Of the commits after 7a5c427, 7781766
adds the bench run `retire_peers` (`runs/mutants-a.rst`), and bccfedb
adds the port register step after the mend, which changes the frozen
final database (`skew-c`) and so the start of the ECO, and 0d5d4c0 holds
the functional repairs named under Status, which change the RTL and so
every database. The release's databases are those of 7a5c427; a release
from 0d5d4c0 or later needs the ECO of the new layout (whose frozen
level is `signoff-n`), a clean-clone `make signoff` and `signoff run
--release` at both levels. The release's RTL has
the faults that 0d5d4c0 repairs.
The ECO needed no RTL or test patch.

The earlier release 1.0 named `route-d` and `eco-b` (SIGNOFF FAIL at
both levels, `signoff-d` and `eco-b`); its release-bar records stay in
`runs/release-1.0/`.

## RTL freeze

The outline was frozen with the RTL of 0cdab98 (73,888 cells at
`PARK_DEPTH` 16, 52% utilization) and is held as fixed numbers in
`flow/floorplan_settings.tcl` and as goals in the locked limits.

| Outline | Width (um) | Height (um) | Area (um2) |
|---|---|---|---|
| Die | 322.92 | 163.62 | 52,836.2 |
| Core | 318.60 | 159.30 | 50,753.0 |

Since the freeze the RTL has changed twice: in 6ba0799, for design review
rows 15 and 16 and for the decision queue's read select, which missed setup
by 84 ps after routing in `route-a` (75,845 cells, 22,499 flip-flops,
52.33% of the frozen core), and in the functional repairs named under
Status, whose system reset condition adds 161 flip-flops of reset history.
Synthesis now gives 76,211 cells and 22,661 flip-flops, 52.47% of the
frozen core (`check_floorplan.py` on the scan database, `relayout-b`).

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
`signoff run --early` on it for both configurations (the ECO's after
`eco/kit_update.py` has derived the updated kit), and the `lock` check of
the ECO's configuration.

| Target | Does |
|---|---|
| `make synth` | Yosys synthesis to `build/flow/synth.v` and a cell report |
| `make floorplan`, `pdn`, `scan`, `place` | one OpenROAD script a stage, each writing its database in `build/flow` |
| `make cts`, `groute`, `route`, `finish`, `gds` | clock trees and repair, global and detailed routing, the final views (the repair round's, below), GDS |
| `make repair` | the repair round after routing on `route.odb` (`eco/`), whose final views are the chain's `final.odb`: useful skew on failing gated launches (a clock gate fed one buffer earlier) and captures (delay cells, while the gate's flip-flops stay within 20 ps after the flip-flops' mean), design, setup and hold repair on parasitics extracted in a session of their own (`eco/extract.tcl`), a delay cell on each hold endpoint that repair leaves inside its margin, design repair, hold repair and design repair again, a new route of every signal net (`eco/route.tcl`), the mend of the last misses on the routed database's extraction (SLVT views on failing paths, a buffer midway on each slow wire of a path within 30 ps, delay cells on the clocks of clock gates whose enables are short, hold cells, each buffer and delay cell kept only where the timing with its new nets' wires estimated gains) with the changed nets routed again (`eco/mend.sh`, `runs/mend-a.rst`), the port register step's SLVT views for the clock buffers on the launch side of failing setup paths and above late port registers (`eco/skew.sh`, `runs/skew-a.rst`), fill and the final views in `build/flow/repair` (`runs/repair-h.rst`) |
| `make eco-final` | the kit-update ECO on the frozen `final.odb`: the updated kit derived by `eco/kit_update.py` into `build/eco/kit`, then the same repair round and mend with the banned cells swapped and the updated layer RC and extraction rules, to `build/eco/final.odb` and its GDS |
| `make eco-estimate` | one net's placement estimate under the flow's layer RC and under the updated kit's (`eco/estimate_check.tcl`, `runs/kit-rc-a.rst`) |
| `make layer-fit` | wire capacitance per layer fitted to the extracted loads of the final database's worst paths (`runs/layer-fit-a.rst`) |
| `make handoff`, `handoff-check` | the hand-off views of a routed database (GDS, abstract LEF, Liberty at SS, TT and FF, netlists, SPEF, SDC of both modes), and their read-back in a fresh session against the port budgets |
| `make signoff` | both levels from the same build: the frozen block (`make signoff-block`: the whole `signoff` run of `signoff/creede_dsc.toml` with its own `--out`, and the own checks) and then its kit-update ECO (`make eco-verdicts`: `signoff/creede_dsc_eco.toml`, the macro check against the frozen database and the own checks on the ECO's views), with one summary of verdicts |
| `make picture` | the placement and routed pictures |
| `make check` | the floorplan, scan, Vt and banned-cell checks, and the test of `eco/spef_merge.py` on `tests/cases/spef_merge_*` (`scripts/test_spef_merge.py`) |
| `make early`, `early-eco` | `signoff run --early` on the placed database, for the frozen block and for the ECO's configuration |
| `make model` | the reference model's tests and the two Murphi models |

A stage reruns only when the content of its inputs changes. OpenROAD runs
with 8 threads, pinned to cores 0 to 7 (`THREADS`).

## Own checks

`signoff` judges the design. These scripts cover only what it does not
measure, and each has been seen to fail on a bad input.

| Script | Checks |
|---|---|
| `scripts/check_floorplan.py` | the frozen outline, utilization, macro orientation and place, the 0.96 um gap in each column, halos, pin sides by interface, 16 chains (15 on `clk`, one on `rclk`), routing layers |
| `scripts/check_cells.py` | SLVT share of instances, no xp33 cell, no SLVT flip-flop, latch or clock gate |
| `scripts/scan_shift.py` (`make scan-shift`) | a pattern shifted through each of the 16 chains of a netlist in Icarus, out after exactly the chain's length with the chain's inversion, against the chain order that the clock tree stage writes (`cts_scan_chains.tsv`) |
| `scripts/reset_sim.py` (`make reset-sim`) | a four-state Icarus run of a netlist from power-up with both resets held 24 `rclk` cycles, where no control output may be unknown once the reset has acted: from `clk` edge 136, since from an unknown start the system reset needs both resets held for 128 cycles, and from `rclk` edge 8 |
| `scripts/check_clock_tree.py` (`make clock-tree`) | insertion delay and spread of the clock arrivals at the flip-flops and SRAMs of each clock, at SS with extracted parasitics, against the targets of the design plan (section Clocks, resets and test) |
| `make seq-wrap` | the sequence-number wrap of design review row 16 on the RTL in Verilator, with a wrapper bench (`tb/creede_dsc_deposit_tb.sv`) that deposits a peer's open segment near 2^20, which sign-off's bench may not do |
| `scripts/fit_layer_caps.py` (`make layer-fit`) | the layer fit, which fails without enough nets that have both a load and a routed length |
| `make own-checks-bad` | both simulations on a netlist with one chain bypassed, a control flop with an unknown input, and a run without reset, and the clock tree check on a table with a late SRAM clock (`tests/cases/clock_arrivals_late_sram.txt`), and the wrap run on the RTL of eb9a2a2, which must each fail |
| `scripts/check_macros.py` (`make eco-verdict-check_macros`) | every macro of the frozen database at the same place and orientation in the ECO database; `make eco-bad-macros` runs it on `tests/cases/macros_moved.txt`, a dump with one macro moved, where it must fail |
| `model/test_model.py` | the reference model against known answers |

The block is flat, so there is no flat timing script across levels.

## Open

- The frozen block is not signed off: port register skew at SS (30 of
  903 early, worst 63.7 ps, `signoff-q`) stays open under its pending
  row, and the own clock tree check fails (`clk` insertion 501.7 ps,
  spread 177.9 ps). The early port registers need later clocks, and the
  port register step after the mend only makes clocks earlier (SLVT
  views); on `skew-g` it left no port register late at any corner.
  The tree stage of aecb644 gives 493.7 ps and 142.7 ps at global route
  (`groute-v`), not yet the plan's 460 ps and 60 ps: the ungated tree
  alone spreads over 114.1 ps at the tree stage (`cts-t`), the capped
  capture delays add to it, and 24 of 903 port registers stay over
  47.2 ps there after the tree stage moves those it can (`cts-v`).
- The tree stage's second pass estimates the whole design again for
  each level it tries, one SRAM at a time, and made the stage take about
  an hour where it took about 20 minutes (`cts-t`, `cts-v`).
- The kit-update ECO has not finished on this layout, so neither level
  has been signed off from one clean `make signoff`, and the hand-off
  views are still those of the ECO of 7a5c427 (RTL of feae221), which
  hold the faults that the RTL mends.
- The result rests on one machine's route. The detailed route repeats
  at 8 threads on this kind of machine, but a clean checkout on two
  other machines routed differently (a clean checkout of 7b227f1:
  setup -28.6 ps at SS, hold -0.2 ps at FF at sign-off). The mend times the database
  that the machine routes, but `signoff-q` keeps only 1.0 ps of setup at
  SS and 2.9 ps of hold, and these files have not run elsewhere; the
  record check compares setup within 18.9 ps.
- The placement of this RTL misses setup by 19.0 ps with ideal clocks
  (`place-h`) on the SRAM read paths into the decision registers: the
  worst of them passes one five-input gate more in the compare. The
  tree stage of `signoff-q` closed the gap by delaying the decision
  registers' clock gates past every other flip-flop. At HEAD the
  segment store's SRAMs are clocked up to 85 ps early instead, and at
  global route (`groute-v`) they arrive up to 96.1 ps before the
  flip-flops' mean, 3.9 ps inside the plan's 100 ps, with routing and
  the repair round still to come.
- The mend judges a buffer or delay cell on the placement estimate of
  the nets it adds (`eco/spef_merge.py`), not on their routed wires: on
  `axi_wready` into `g_w_out[6]`'s enable the estimate read -17.7 ps
  where the routed database read -15.5 ps. Design repair in the mend's
  routing session times the mend's new nets without wires, and the
  mend's route takes again the wires of 4,061 nets around its changes,
  which the extraction after it judges. On `mend-j` design repair's
  buffer on `net4954` (52 loads, slew 303.2 ps at FF before) took
  `read_select[3]` into `insert_valid_reg` to -17.9 ps at SS, which the
  port register step's launch-side swaps took back to +1.0 ps.
- The system reset condition rests on a history of the two synchronized
  resets: at power-up the flip-flops cannot tell when the resets fell, so
  the block takes them as the system reset only after 128 `clk` cycles of
  both, and until then the AXI outputs are undefined (the fabric must stay
  in reset that long). For the same reason two independent resets that
  overlap for more than 127 cycles are taken as the system reset, which
  cuts a drain short. The four-state reset simulation judges the `clk`
  outputs from edge 136 for this reason.
- The bench cannot show the glitch that the core-in-reset status had,
  because zero-delay simulation has none; its check of `STATUS` bit 0
  through a drain's end passes on the RTL of feae221 too. The sign-off
  crossing check judges the structure, and passes on this layout
  (`signoff-q`). Two further bench checks cannot fail on feae221 (a W beat
  without its AW valid, a first W beat in the cycle its AW rises), since
  that RTL never sent W before the AW handshake. The choice of the held
  spill address over the request address is covered but no bench can
  observe it, because the history starts no spill while one is held, so
  the two are equal. The bench does not check that an AR stays unchanged
  during a drain.
- The stages before the mend (placement, the tree stage, global route and
  the repair round's repair) time SS and FF in one session, where the
  interface constraints take as reference the register nearest the
  clock's mean at every loaded corner (`at_mean_arrival`); such a session
  judged input setup at SS about 30 ps too kindly on `mend-e`'s database
  (`runs/relayout-b.rst`). The mend and the port register step time one
  corner a session.
- The repair round routes every signal net again, clock nets too (69.1
  minutes, 39.4 GB on `repair-o`): routes that kept the unchanged wires
  did not close (`runs/repair-c.rst`, `runs/repair-h.rst`).
- The mend runs again when the router stops on a pin without an access
  point (DRT-1231), destroying that pin's net too, up to four attempts;
  `mend-j` routed clean at its second. A fifth such pin would stop
  `make`, and the stage does not find such pins before the route. The
  pins are kept with the routed database's checksum, so a mend run again
  on the same routed database starts with them.
- At the ECO level of feae221's RTL (`eco-g`), port register skew (177
  of 903 at SS) and the own clock check (spread 151.4 ps, insertion
  465.1 ps, SRAM clocks 105.1 ps early) were open.
- `eco/eco.tcl` locks, legalizes and frees changed nets inline where
  `eco/mend_procs.tcl` has procedures for it (`legalize_changed`,
  `free_changed_nets`), and `eco/route.tcl` checks its route as
  `write_if_routed` does. `eco/mend_procs.tcl` still holds
  `inst_masters` and `record_resized`, which no stage calls.
- Mutants: 28 of 30 and 19 of 20 in control (`signoff-q`). Survivor 1
  holds a sequence-number bit of one decision-queue entry at 0, which
  only numbers above 16,383 show (about 8.4 million cycles); `make
  seq-wrap` catches it, outside sign-off. Survivors 25 (the egress fill
  count) and 91 (the park queue's free flag in reset) are reached by no
  legal traffic (design plan). Coverage has one written exclusion in
  `signoff/creede_dsc.toml`.
