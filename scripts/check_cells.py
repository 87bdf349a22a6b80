#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter

from netlist import instances

VT_SUFFIX = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
STANDARD_CELL = re.compile(r"_ASAP7_75t_(SL|L|R)$")
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG)")

parser = argparse.ArgumentParser(description="Vt mix and banned cells of a mapped netlist")
parser.add_argument("netlist")
parser.add_argument("--max-slvt-pct", type=float, default=32.0)
arguments = parser.parse_args()

vt_count = Counter()
banned = Counter()
for cell, name in instances(arguments.netlist):
    match = STANDARD_CELL.search(cell)
    if not match:
        continue
    vt = VT_SUFFIX[match.group(1)]
    vt_count[vt] += 1
    if "xp33" in cell:
        banned[cell] += 1
    elif vt == "SLVT" and SEQUENTIAL.match(cell):
        banned[cell] += 1

total = sum(vt_count.values())
if total == 0:
    sys.exit(f"{arguments.netlist}: no standard cells found")
slvt_pct = 100.0 * vt_count["SLVT"] / total
print(f"{arguments.netlist}: {total} standard cells")
for vt in ("LVT", "RVT", "SLVT"):
    print(f"  {vt:5} {vt_count[vt]:7} {100.0 * vt_count[vt] / total:6.2f}%")

failed = False
if slvt_pct > arguments.max_slvt_pct:
    print(f"FAIL: SLVT is {slvt_pct:.2f}% of instances, above {arguments.max_slvt_pct}%")
    failed = True
for cell, count in sorted(banned.items()):
    print(f"FAIL: {count} instances of banned cell {cell}")
    failed = True
if not failed:
    print("PASS: Vt mix and cell list")
sys.exit(1 if failed else 0)
