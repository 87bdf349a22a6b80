#!/usr/bin/env python3
import argparse
import re
from collections import Counter, defaultdict

from netlist import instances

parser = argparse.ArgumentParser(description="cells of a netlist, and its flip-flops by unit and register")
parser.add_argument("netlist")
parser.add_argument("--registers", type=int, default=30, help="largest registers to list")
arguments = parser.parse_args()

flops_by_unit = Counter()
gates_by_unit = Counter()
flops_by_register = Counter()
cells_by_kind = defaultdict(int)
for cell, name in instances(arguments.netlist):
    unit = name.split(".")[0] if "." in name else "(top)"
    if re.match(r"(DFF|SDF)", cell):
        flops_by_unit[unit] += 1
        register = re.sub(r"(\\?\[\d+\\?\])+", "", name)
        flops_by_register[re.sub(r"_reg$", "", register)] += 1
        cells_by_kind["flip-flops"] += 1
    elif cell.startswith("ICG"):
        gates_by_unit[unit] += 1
        cells_by_kind["clock gates"] += 1
    elif cell.startswith("fakeram"):
        cells_by_kind["macros"] += 1
    elif re.match(r"(BUF|HB|INV)", cell):
        cells_by_kind["buffers and inverters"] += 1
    elif cell.startswith("TIE"):
        cells_by_kind["ties"] += 1
    else:
        cells_by_kind["logic"] += 1

print(f"{'kind':24} {'cells':>8}")
for kind, count in sorted(cells_by_kind.items()):
    print(f"{kind:24} {count:8}")
print(f"{'total':24} {sum(cells_by_kind.values()):8}")
print()
print(f"{'unit':32} {'flip-flops':>10} {'clock gates':>12}")
for unit, count in flops_by_unit.most_common():
    print(f"{unit:32} {count:10} {gates_by_unit[unit]:12}")
print()
print(f"{'register':60} {'bits':>6}")
for register, count in flops_by_register.most_common(arguments.registers):
    print(f"{register:60} {count:6}")
