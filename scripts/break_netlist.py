import argparse
import csv
import re
import sys

import cell_models

parser = argparse.ArgumentParser(description="copy of a netlist with one known fault, to see the scan and reset checks fail")
parser.add_argument("netlist")
parser.add_argument("output")
fault = parser.add_mutually_exclusive_group(required=True)
fault.add_argument("--bypass", metavar="CHAIN:POSITION", help="the next flop of the chain takes its scan input from this flop's")
fault.add_argument("--unknown-d", metavar="PORT", help="the flop that drives this output port takes an unknown D")
parser.add_argument("--chains", help="chain order written by the scan stage, for --bypass")
arguments = parser.parse_args()

with open(arguments.netlist) as handle:
    text = handle.read()


def identifier(name):
    return name if re.fullmatch(r"[A-Za-z_][\w$]*", name) else f"\\{name} "


def connect(text, instance, pin, net):
    block = re.search(rf"(?<=\s){re.escape(identifier(instance))}\s*\(.*?\);", text, re.S)
    if not block:
        sys.exit(f"{instance} is not in {arguments.netlist}")
    connection = re.search(rf"\.{pin}\((.*?)\)(?=\s*[,)])", block.group(0), re.S)
    if not connection:
        sys.exit(f"{instance} has no pin {pin}")
    start = block.start() + connection.start(1)
    end = block.start() + connection.end(1)
    return text[:start] + net + text[end:], text[start:end]


if arguments.bypass:
    chain, position = (int(number) for number in arguments.bypass.split(":"))
    with open(arguments.chains) as handle:
        order = [re.sub(r"\\(.)", r"\1", row["instance"]) for row in csv.DictReader(handle, delimiter="\t")
                 if int(row["chain"]) == chain]
    skipped, following = order[position], order[position + 1]
    _, scan_input = connect(text, skipped, "SI", "")
    text, _ = connect(text, following, "SI", scan_input)
    print(f"chain {chain}: {following} takes its scan input from {scan_input.strip()}, bypassing {skipped}")
else:
    instances, _ = cell_models.read_netlist(arguments.netlist)
    pins_of = {name: pins for _, name, pins in instances}
    driver = {}
    for cell, name, pins in instances:
        for pin in ("Y", "QN"):
            if pin in pins:
                driver[cell_models.net_name(pins[pin])] = (cell, name, pin)
    net = arguments.unknown_d
    while net in driver and re.match(r"(BUF|HB|INV)", driver[net][0]):
        net = cell_models.net_name(pins_of[driver[net][1]]["A"])
    if net not in driver or driver[net][2] != "QN":
        sys.exit(f"{arguments.unknown_d} is not driven by a flop through buffers")
    flop = driver[net][1]
    text, old = connect(text, flop, "D", "1'bx")
    print(f"{flop}, which drives {arguments.unknown_d}, takes an unknown D instead of {old.strip()}")

with open(arguments.output, "w") as handle:
    handle.write(text)
