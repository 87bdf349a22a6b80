#!/usr/bin/env python3
import argparse
import sys

FIELDS = ["clock", "kind", "pins", "late_min", "late_mean", "late_max", "early_min", "early_max"]

parser = argparse.ArgumentParser(description="insertion delay and skew at the register and SRAM clock pins")
parser.add_argument("arrivals", help="arrival table written by report_register_arrivals")
parser.add_argument("--limit", action="append", default=[], metavar="CLOCK:INSERTION:SKEW",
                    help="latest arrival at flip-flops and SRAMs, and spread of the flip-flops' latest arrivals, in ps")
parser.add_argument("--sram-window", default="100:20", metavar="LEAD:LAG",
                    help="how far SRAM clocks may arrive before and after the flip-flops' mean, in ps")
arguments = parser.parse_args()

limits = {}
for text in arguments.limit:
    clock, insertion, skew = text.split(":")
    limits[clock] = (float(insertion), float(skew))
if not limits:
    sys.exit("FAIL: no clock limits given")

try:
    lines = open(arguments.arrivals).read().splitlines()
except OSError as error:
    sys.exit(f"FAIL: {error}")
if not lines or lines[0].split() != FIELDS:
    sys.exit(f"FAIL: {arguments.arrivals} does not start with the header {' '.join(FIELDS)}")

groups = {}
for number, line in enumerate(lines[1:], start=2):
    words = line.split()
    if len(words) != len(FIELDS):
        sys.exit(f"FAIL: {arguments.arrivals} line {number} is not a row: {line!r}")
    try:
        values = [float(word) for word in words[2:]]
    except ValueError:
        sys.exit(f"FAIL: {arguments.arrivals} line {number} holds a value that is not a number: {line!r}")
    groups[(words[0], words[1])] = dict(zip(FIELDS[2:], values))

lead_limit, lag_limit = (float(value) for value in arguments.sram_window.split(":"))
failed = False
for clock, (insertion_limit, skew_limit) in sorted(limits.items()):
    flops = groups.get((clock, "flops"))
    if flops is None:
        print(f"FAIL: no flip-flops on {clock}")
        failed = True
        continue
    srams = groups.get((clock, "srams"))
    insertion = max(flops["late_max"], srams["late_max"] if srams else 0.0)
    skew = flops["late_max"] - flops["late_min"]
    verdict = "pass" if insertion <= insertion_limit and skew <= skew_limit else "FAIL"
    failed |= verdict == "FAIL"
    print(f"{clock:5} {int(flops['pins']):6} flip-flops  insertion {insertion:6.1f} ps (limit {insertion_limit:.0f})"
          f"  skew {skew:6.1f} ps (limit {skew_limit:.0f})  {verdict}")
    if srams:
        lead = flops["late_mean"] - srams["late_min"]
        lag = srams["late_max"] - flops["late_mean"]
        verdict = "pass" if lead <= lead_limit and lag <= lag_limit else "FAIL"
        failed |= verdict == "FAIL"
        print(f"{clock:5} {int(srams['pins']):6} SRAMs       from {lead:6.1f} ps before to {lag:6.1f} ps after the flip-flops' mean"
              f" (limits {lead_limit:.0f} and {lag_limit:.0f})  {verdict}")

print("FAIL: clock tree" if failed else "PASS: clock tree")
sys.exit(1 if failed else 0)
