"""Puts the wires that eco/route.py routed into the repaired database: each changed net's wire is
built again there by odb's wire encoder, so that every held wire stays as the repair round left it."""
import argparse
import json
import os
import sys

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from wires import encode_wire, wire_operations, without_ids  # noqa: E402

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("eco_dir")
parser.add_argument("start", help="the round's start database, whose wires every net that the round did not route must keep")
arguments = parser.parse_args()

tech = Tech()
design = Design(tech)
design.readDb(os.path.join(arguments.eco_dir, "repaired.odb"))
block = design.getBlock()
with open(os.path.join(arguments.eco_dir, "changed_wires.json")) as handle:
    routed = json.load(handle)
with open(os.path.join(arguments.eco_dir, "rerouted_nets.txt")) as handle:
    rerouted = {line.strip() for line in handle if line.strip()}
# the supply nets are special, and global_connect joins their new pins
missing = {name for name in rerouted - set(routed["nets"])
           if block.findNet(name) is None or not block.findNet(name).isSpecial()}
if missing:
    sys.exit(f"import wires: {len(missing)} nets of the repair have no routed wire, e.g. {sorted(missing)[0]}")

replaced = 0
for name, operations in routed["nets"].items():
    net = block.findNet(name)
    if net is None:
        sys.exit(f"import wires: net {name} is not in the repaired database")
    if net.isSpecial():
        sys.exit(f"import wires: net {name} is a special net in the repaired database")
    if net.getWire() is not None:
        odb.dbWire_destroy(net.getWire())
    if not operations:
        continue
    encode_wire(net, operations, routed["vias"])
    # the wire read back must give the routed session's operations again
    if without_ids(wire_operations(net.getWire(), {})) != without_ids(operations):
        sys.exit(f"import wires: the wire of {name} differs from the routed one once encoded")
    replaced += 1
print(f"import wires: {replaced} routed wires put into the repaired database, {len(routed['nets']) - replaced} nets without a wire")

# every other net keeps the wire of the start, operation for operation (signoff-f: an extraction in the
# repair session had reordered them and dropped their patches)
start_db = odb.dbDatabase.create()
odb.read_db(start_db, arguments.start)
start_block = start_db.getChip().getBlock()
kept = 0
differ = []
for net in block.getNets():
    name = net.getName()
    if net.isSpecial() or name in routed["nets"] or name in rerouted:
        continue
    start_net = start_block.findNet(name)
    if start_net is None:
        sys.exit(f"import wires: net {name} is neither routed nor in the start database")
    wire, start_wire = net.getWire(), start_net.getWire()
    if (wire is None) != (start_wire is None) or wire is not None and \
            without_ids(wire_operations(wire, {})) != without_ids(wire_operations(start_wire, {})):
        differ.append(name)
    kept += 1
if differ:
    sys.exit(f"import wires: {len(differ)} of {kept} nets that the round did not route differ from the start, e.g. {differ[0]}")
print(f"import wires: {kept} nets that the round did not route keep the start's wires")
design.writeDb(os.path.join(arguments.eco_dir, "spliced.odb"))
