import argparse
import csv
import os
import random
import re
import subprocess
import sys
import time

import cell_models

CHAINS = 16
CHAIN_CLOCKS = {chain: "rclk" if chain == 15 else "clk" for chain in range(CHAINS)}
PATTERN_MARGIN = 64
SEED = 2718
TIME_LIMIT_S = 3600

parser = argparse.ArgumentParser(description="four-state scan shift simulation of a netlist through every chain, in Icarus")
parser.add_argument("netlist")
parser.add_argument("--chains", required=True, help="chain order written by the scan stage")
parser.add_argument("--out", required=True, help="build folder of this run")
arguments = parser.parse_args()

for path in (arguments.netlist, arguments.chains):
    if not os.path.exists(path):
        sys.exit(f"FAIL: scan shift, {path} does not exist")
os.makedirs(arguments.out, exist_ok=True)
started = time.time()
failures = []


def fail(message):
    print(f"  {message}")
    failures.append(message)


# chain order as the scan stage wrote it, with brackets escaped as in Tcl
chains = {}
with open(arguments.chains) as handle:
    for row in csv.DictReader(handle, delimiter="\t"):
        name = re.sub(r"\\(.)", r"\1", row["instance"])
        chains.setdefault(int(row["chain"]), []).append((int(row["position"]), row["clock"], name))
for chain in range(CHAINS):
    members = chains.get(chain, [])
    if not members:
        fail(f"chain {chain} is missing from {arguments.chains}")
    if [position for position, _, _ in members] != list(range(len(members))):
        fail(f"chain {chain} positions in {arguments.chains} are not 0 to {len(members) - 1} in order")
    if any(clock != CHAIN_CLOCKS[chain] for _, clock, _ in members):
        fail(f"chain {chain} is listed on another clock than {CHAIN_CLOCKS[chain]}")
if set(chains) - set(range(CHAINS)):
    fail(f"{arguments.chains} lists chains beyond 0 to {CHAINS - 1}")
order = {chain: [name for _, _, name in chains.get(chain, [])] for chain in range(CHAINS)}

# every flop of the netlist on exactly one listed chain
instances, assigns = cell_models.read_netlist(arguments.netlist)
directions = cell_models.write_library({cell for cell, _, _ in instances}, os.path.join(arguments.out, "cells.v"))
cell_of = {name: cell for cell, name, _ in instances}
pins_of = {name: pins for _, name, pins in instances}
flops = {name for cell, name, _ in instances if directions[cell] and re.match(r"(SDF|DFF|ASYNC_DFF)", cell)}
listed = [name for chain in range(CHAINS) for name in order[chain]]
unlisted = flops - set(listed)
if unlisted:
    fail(f"{len(unlisted)} flops of the netlist are on no chain, for example {sorted(unlisted)[0]}")
not_scan = [name for name in listed if not cell_of.get(name, "").startswith("SDFH")]
if not_scan:
    fail(f"{len(not_scan)} listed instances are not scan flops of the netlist, for example {not_scan[0]}")
if len(listed) != len(set(listed)):
    fail(f"{len(listed) - len(set(listed))} instances are listed twice")

# connections traced back through buffers and inverters
driver = {}
for cell, name, pins in instances:
    for pin in directions[cell]:
        if pin in pins:
            driver[cell_models.net_name(pins[pin])] = (cell, name, pin)
aliases = dict(assigns)


def source(net):
    inversions = 0
    while True:
        net = cell_models.net_name(net)
        if net in aliases:
            net = aliases[net]
            continue
        if net not in driver:
            return net, inversions
        cell, name, pin = driver[net]
        if not re.match(r"(BUF|HB|INV|CKINV)", cell):
            return f"{name}.{pin}", inversions
        inversions += cell.startswith(("INV", "CKINV"))
        net = pins_of[name]["A"]


traced = {}
for chain in range(CHAINS):
    previous = f"scan_in[{chain}]"
    breaks = []
    parity = 0
    for name in order[chain] + [None]:
        net = f"scan_out[{chain}]" if name is None else pins_of.get(name, {}).get("SI", "")
        found, inversions = source(net) if net else ("nothing", 0)
        parity += inversions
        if found != previous:
            breaks.append(f"{net or name} is driven by {found}, not {previous}")
        if name is not None:
            previous = f"{name}.QN"
    traced[chain] = (breaks, parity % 2)
    if breaks:
        print(f"  chain {chain} in the netlist differs from the listed order in {len(breaks)} connections, first: {breaks[0]}")

# one pseudo-random pattern a chain, long enough that more bits than the longest chain leave every output
lengths = {chain: len(order[chain]) for chain in range(CHAINS)}
cycles = 2 * max(lengths.values()) + PATTERN_MARGIN
generator = random.Random(SEED)
patterns = [[generator.getrandbits(1) for _ in range(cycles)] for _ in range(CHAINS)]
pattern_path = os.path.join(arguments.out, "patterns.txt")
with open(pattern_path, "w") as handle:
    for cycle in range(cycles):
        handle.write("".join(str(patterns[chain][cycle]) for chain in reversed(range(CHAINS))) + "\n")

# simulate
output_path = os.path.join(arguments.out, "scan_out.txt")
log_path = os.path.join(arguments.out, "simulation.log")
sources = [os.path.join(arguments.out, "cells.v"), arguments.netlist, "tests/cases/scan_shift_tb.sv"]
plusargs = [f"+cycles={cycles}", f"+patterns={pattern_path}", f"+outputs={output_path}"]
executable = os.path.join(arguments.out, "scan_shift.vvp")
build = ["iverilog", "-g2012", "-s", "scan_shift_tb", "-o", executable] + sources
run = ["vvp", "-n", executable] + plusargs
if os.path.exists(output_path):
    os.remove(output_path)
with open(log_path, "w") as log:
    for command in (build, run):
        log.write(" ".join(command) + "\n")
        log.flush()
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=TIME_LIMIT_S)
        except subprocess.TimeoutExpired:
            sys.exit(f"FAIL: scan shift, {command[0]} ran past {TIME_LIMIT_S} s (see {log_path})")
        if result.returncode != 0:
            sys.exit(f"FAIL: scan shift, {command[0]} exited with {result.returncode} (see {log_path})")
if not os.path.exists(output_path):
    sys.exit(f"FAIL: scan shift, the simulation wrote no {output_path}")
with open(output_path) as handle:
    samples = handle.read().split()
if len(samples) != cycles + 1 or any(len(sample) != CHAINS for sample in samples):
    sys.exit(f"FAIL: scan shift, {output_path} holds {len(samples)} samples, {cycles + 1} expected")


# sample k is scan_out after k rising edges, so bit j of the pattern leaves a chain of n flops in sample j + n,
# inverted when n is odd because every flop stores its scan input inverted
def delay_of(bits, pattern):
    for delay in range(1, cycles - PATTERN_MARGIN + 1):
        for inversion in (0, 1):
            if all(bits[k] == str(pattern[k - delay] ^ inversion) for k in range(delay, cycles + 1)):
                return delay, inversion
    return None, None


failed = []
print(f"{'chain':>5}  {'clock':<5} {'listed':>6} {'order':<7} {'measured':>8}  {'inversion':<9} result")
for chain in range(CHAINS):
    bits = [sample[CHAINS - 1 - chain] for sample in samples]
    length = lengths[chain]
    if length == 0:
        print(f"{chain:>5}  {CHAIN_CLOCKS[chain]:<5} {0:>6} {'-':<7} {'-':>8}  {'-':<9} FAIL")
        failed.append(str(chain))
        continue
    expected = length % 2
    unknown = sum(bit not in "01" for bit in bits[length:])
    wrong = sum(bits[k] != str(patterns[chain][k - length] ^ expected) for k in range(length, cycles + 1))
    delay, inversion = delay_of(bits, patterns[chain])
    breaks, parity = traced[chain]
    passed = unknown == 0 and wrong == 0 and delay == length and inversion == expected and not breaks
    measured = "none" if delay is None else str(delay)
    inverted = "-" if inversion is None else ("yes" if inversion else "no")
    print(f"{chain:>5}  {CHAIN_CLOCKS[chain]:<5} {length:>6} {'differs' if breaks else 'same':<7} {measured:>8}  "
          f"{inverted:<9} {'PASS' if passed else 'FAIL'}")
    if not passed:
        failed.append(str(chain))
        if unknown:
            print(f"  chain {chain}: {unknown} unknown output bits after the first {length} shifts")
        if wrong:
            print(f"  chain {chain}: {wrong} of {cycles + 1 - length} output bits differ from the pattern delayed by {length}")
        if delay is not None and delay != length:
            print(f"  chain {chain}: the pattern leaves after {delay} shifts, the list holds {length} flops")
        if parity:
            print(f"  chain {chain}: an odd number of inverters lies between its flops")

flop_count = sum(lengths.values())
seconds = time.time() - started
if failed or failures:
    print(f"FAIL: scan shift, chains {' '.join(failed) or 'none'} fail, {len(failures)} other faults, "
          f"{CHAINS} chains of {flop_count} flops ({cycles} shifts, {seconds:.0f} s)")
    sys.exit(1)
print(f"PASS: scan shift, {CHAINS} chains of {min(lengths.values())} to {max(lengths.values())} flops ({flop_count} in all), "
      f"every pattern out after exactly its chain length ({cycles} shifts, {seconds:.0f} s)")
