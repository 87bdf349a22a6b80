import argparse
import os
import subprocess
import sys
import time

import cell_models

# outputs that a receiver reads in every cycle, whatever the valid says
CONTROL = {
    "clk": ["m_axis_tvalid", "axi_awvalid", "axi_wvalid", "axi_wlast", "axi_bready", "axi_arvalid", "axi_rready"],
    "rclk": ["reg_ack"],
}

# outputs that are read only with their qualifier high, so they may be unknown while it is low
DATA = {
    "m_axis_tvalid": ["m_axis_tdata", "m_axis_tid", "m_axis_tuser"],
    "axi_awvalid": ["axi_awaddr", "axi_awlen", "axi_awsize", "axi_awburst"],
    "axi_wvalid": ["axi_wdata", "axi_wstrb"],
    "axi_arvalid": ["axi_araddr", "axi_arlen", "axi_arsize", "axi_arburst"],
    "reg_ack": ["reg_rdata"],
}

# two synchronizer stages and the output register take three edges; the rest is margin. from an
# unknown start the system reset acts only once both resets have been held for 128 clk cycles
CHECK_FROM_EDGE = {"clk": 136, "rclk": 8}
# the system reset needs both held for 128 clk cycles when the flops cannot tell when they fell
RESET_RCLK_CYCLES = 24
# the index sweep takes 256 cycles and the delay line empties in 1,024
RUN_CYCLES = 1300
TIME_LIMIT_S = 3600

parser = argparse.ArgumentParser(description="four-state reset simulation of a netlist in Icarus")
parser.add_argument("netlist")
parser.add_argument("--out", required=True, help="build folder of this run")
parser.add_argument("--reset-rclk-cycles", type=int, default=RESET_RCLK_CYCLES,
                    help="rclk cycles of both resets from power-up; 0 runs without reset")
arguments = parser.parse_args()

if not os.path.exists(arguments.netlist):
    sys.exit(f"FAIL: reset simulation, {arguments.netlist} does not exist")
os.makedirs(arguments.out, exist_ok=True)
started = time.time()

instances, _ = cell_models.read_netlist(arguments.netlist)
cell_models.write_library({cell for cell, _, _ in instances}, os.path.join(arguments.out, "cells.v"))

# simulate
executable = os.path.join(arguments.out, "reset_sim.vvp")
output_path = os.path.join(arguments.out, "outputs.txt")
log_path = os.path.join(arguments.out, "simulation.log")
build = ["iverilog", "-g2012", "-s", "reset_sim_tb", "-o", executable,
         os.path.join(arguments.out, "cells.v"), arguments.netlist, "tests/cases/reset_sim_tb.sv"]
run = ["vvp", "-n", executable, f"+reset_rclk_cycles={arguments.reset_rclk_cycles}", f"+run_cycles={RUN_CYCLES}",
       f"+outputs={output_path}"]
if os.path.exists(output_path):
    os.remove(output_path)
with open(log_path, "w") as log:
    for command in (build, run):
        log.write(" ".join(command) + "\n")
        log.flush()
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=TIME_LIMIT_S)
        except subprocess.TimeoutExpired:
            sys.exit(f"FAIL: reset simulation, {command[0]} ran past {TIME_LIMIT_S} s (see {log_path})")
        if result.returncode != 0:
            sys.exit(f"FAIL: reset simulation, {command[0]} exited with {result.returncode} (see {log_path})")
if not os.path.exists(output_path):
    sys.exit(f"FAIL: reset simulation, the simulation wrote no {output_path}")

# samples of one clock edge may span several lines
samples = {"clk": {}, "rclk": {}}
with open(output_path) as handle:
    for line in handle:
        clock, edge, reset, *fields = line.split()
        sample = samples[clock].setdefault(int(edge), {"reset": reset})
        sample.update(field.split("=", 1) for field in fields)
if any(len(edges) <= CHECK_FROM_EDGE[clock] for clock, edges in samples.items()):
    sys.exit(f"FAIL: reset simulation, {output_path} holds too few samples")
released = {clock: min((edge for edge, sample in edges.items() if sample["reset"] == "1"), default=None)
            for clock, edges in samples.items()}


def known(value):
    return all(bit in "01" for bit in value)


failures = []
print(f"{'output':<15} {'clock':<5} {'checked':>7} {'unknown':>7} {'last unknown':>12} {'value at end':>12}  result")
for clock, outputs in CONTROL.items():
    edges = sorted(edge for edge in samples[clock] if edge >= CHECK_FROM_EDGE[clock])
    for output in outputs:
        unknown = [edge for edge in edges if not known(samples[clock][edge][output])]
        last = str(unknown[-1]) if unknown else "-"
        passed = not unknown
        print(f"{output:<15} {clock:<5} {len(edges):>7} {len(unknown):>7} {last:>12} "
              f"{samples[clock][edges[-1]][output]:>12}  {'PASS' if passed else 'FAIL'}")
        if not passed:
            failures.append(output)

# data outputs are reported, and fail only when unknown while their qualifier is high
print(f"{'data output':<15} {'clock':<5} {'checked':>7} {'unknown':>7} {'while valid':>12}  result")
for qualifier, outputs in DATA.items():
    clock = "rclk" if qualifier in CONTROL["rclk"] else "clk"
    edges = sorted(edge for edge in samples[clock] if edge >= CHECK_FROM_EDGE[clock])
    for output in outputs:
        unknown = [edge for edge in edges if not known(samples[clock][edge][output])]
        qualified = [edge for edge in unknown if samples[clock][edge][qualifier] != "0"]
        print(f"{output:<15} {clock:<5} {len(edges):>7} {len(unknown):>7} {len(qualified):>12}  "
              f"{'FAIL' if qualified else 'PASS'}")
        if qualified:
            failures.append(output)

seconds = time.time() - started
start = f"edge {CHECK_FROM_EDGE['clk']} of clk and {CHECK_FROM_EDGE['rclk']} of rclk"
reset = (f"both resets for {arguments.reset_rclk_cycles} rclk cycles, released at clk edge {released['clk']}"
         if arguments.reset_rclk_cycles else "no reset")
if failures:
    print(f"FAIL: reset simulation, {len(failures)} outputs unknown from {start} on "
          f"({', '.join(failures)}; {reset}, {len(samples['clk'])} clk cycles, {seconds:.0f} s)")
    sys.exit(1)
print(f"PASS: reset simulation, {sum(map(len, CONTROL.values()))} control outputs known from {start} "
      f"to the end ({reset}, {len(samples['clk'])} clk cycles, {seconds:.0f} s)")
