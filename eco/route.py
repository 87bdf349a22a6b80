import argparse
import json
import os
import re
import shutil
import sys

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from wires import encode_wire, rect_offsets, wire_operations  # noqa: E402

parser = argparse.ArgumentParser(description="detailed route of a repair round's changed nets alone, every other wire held; their wires are written as a list of wire operations, which eco/import_wires.py puts into the repaired database")
parser.add_argument("eco_dir")
parser.add_argument("--route-pass", type=int, default=1,
                    help="a later pass routes again only the nets that the last pass's violations name, in a session of its own")
arguments = parser.parse_args()
route_pass = arguments.route_pass

# the route, then up to two more passes, each in a new session (a second global_route in the same session
# gave guides that missed a pin, DRT-0218): the nets that a pass's violations name, held ones too, are
# routed again with every other net held, the earlier passes' wires included (route-e's round: 2 shorts
# between a changed and a held net stood from the 6th of 16 iterations on)
ROUTE_PASSES = 3
repaired_def = os.path.join(arguments.eco_dir, "repaired.def")
routed_wires = os.path.join(arguments.eco_dir, "changed_wires.json")
reports = os.path.join(arguments.eco_dir, "reports")


def pass_wires(number):
    return os.path.join(arguments.eco_dir, f"route_pass{number}.json")


def pass_again(number):
    return os.path.join(arguments.eco_dir, f"route_again{number}.json")


with open(os.path.join(arguments.eco_dir, "rerouted_nets.txt")) as handle:
    changed = {line.strip() for line in handle if line.strip()}
if route_pass == 1:
    for stale in [routed_wires] + [function(number) for number in range(1, ROUTE_PASSES + 1) for function in (pass_wires, pass_again)]:
        if os.path.exists(stale):
            os.remove(stale)

# the database is built from the DEF, since special nets made in a database read from .odb have crashed the router
lef_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
tech = Tech()
for lef in ("asap7_tech_1x_201209.lef", "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef",
            "fakeram_256x64.lef", "fakeram_256x128.lef"):
    tech.readLef(os.path.join(lef_dir, lef))
design = Design(tech)
design.evalTclString("source flow/kit.tcl")
design.readDef(repaired_def)
design.evalTclString("source flow/kit_rules.tcl")
design.evalTclString("source flow/route_settings.tcl")
design.evalTclString("source eco/eco_settings.tcl")
block = design.getBlock()


def path_box(start, end, width, start_ext, end_ext):
    (x1, y1), (x2, y2) = start, end
    half = width // 2
    if y1 == y2:
        low, high = (start_ext, end_ext) if x1 <= x2 else (end_ext, start_ext)
        return min(x1, x2) - low, y1 - half, max(x1, x2) + high, y1 + half
    low, high = (start_ext, end_ext) if y1 <= y2 else (end_ext, start_ext)
    return x1 - half, min(y1, y2) - low, x1 + half, max(y1, y2) + high


# outlines of the added, resized and moved cells (eco/eco.tcl), by bucket: a held wire on M1 or M2, or a
# first- or second-level via, over one of them would short to its new pins, so such a net is routed again
bucket = 20 * block.getDbUnitsPerMicron()
outlines = {}
with open(os.path.join(arguments.eco_dir, "changed_cells.txt")) as handle:
    for line in handle:
        if not line.strip():
            continue
        box = tuple(int(value) for value in line.split())
        for bx in range(box[0] // bucket, box[2] // bucket + 1):
            for by in range(box[1] // bucket, box[3] // bucket + 1):
                outlines.setdefault((bx, by), []).append(box)
LOW_LAYERS = {"M1", "M2"}


def over_changed_cell(x1, y1, x2, y2):
    for bx in range(x1 // bucket, x2 // bucket + 1):
        for by in range(y1 // bucket, y2 // bucket + 1):
            for cx1, cy1, cx2, cy2 in outlines.get((bx, by), ()):
                if x1 < cx2 and cx1 < x2 and y1 < cy2 and cy1 < y2:
                    return True
    return False


def wire_shapes(net, wire):
    """the shapes of a net's wire: ("box", layer, x1, y1, x2, y2) and ("via", via, x, y, bottom layer name)"""
    found = []
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layer = width = point = point_ext = None
    junctions = {}
    operation = decoder.next()
    while operation != odb.dbWireDecoder.END_DECODE:
        if operation in (odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE):
            sys.exit(f"eco route: {net.getName()} has a virtual wire, which is not held")
        if operation in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION):
            layer = decoder.getLayer()
            width = layer.getWidth()
            point = None
            if operation == odb.dbWireDecoder.JUNCTION:
                point, point_ext = junctions.get(decoder.getJunctionValue(), (None, None))
        elif operation == odb.dbWireDecoder.RULE:
            width = decoder.getRule().getWidth()
        elif operation in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            if operation == odb.dbWireDecoder.POINT:
                x, y = decoder.getPoint()
                ext = width // 2
            else:
                x, y, ext = decoder.getPoint_ext()
            if point is not None and (x, y) != point:
                found.append(("box", layer, *path_box(point, (x, y), width, point_ext, ext)))
            point, point_ext = (x, y), ext
            junctions[decoder.getJunctionId()] = (point, point_ext)
        elif operation in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
            via = decoder.getVia() if operation == odb.dbWireDecoder.VIA else decoder.getTechVia()
            bottom, top = via.getBottomLayer(), via.getTopLayer()
            found.append(("via", via, point[0], point[1], bottom.getName()))
            layer = top if layer.getName() == bottom.getName() else bottom
            width = layer.getWidth()
            point_ext = width // 2
            junctions[decoder.getJunctionId()] = (point, point_ext)
        elif operation == odb.dbWireDecoder.RECT:
            x1, y1, x2, y2 = rect_offsets(wire, decoder)
            found.append(("box", layer, point[0] + x1, point[1] + y1, point[0] + x2, point[1] + y2))
        operation = decoder.next()
    return found


def near_changed_cell(shape):
    if shape[0] == "box":
        return shape[1].getName() in LOW_LAYERS and over_changed_cell(*shape[2:])
    x, y = shape[2], shape[3]
    return shape[4] in LOW_LAYERS and over_changed_cell(x - 1, y - 1, x + 1, y + 1)


def hold(net, found):
    """makes a routed net's wire fixed special wiring of the same shapes; returns the number of shapes"""
    swire = odb.dbSWire_create(net, "ROUTED")
    for shape in found:
        if shape[0] == "box":
            odb.dbSBox_create(swire, shape[1], *shape[2:], "NONE")
        else:
            odb.dbSBox_create(swire, shape[1], shape[2], shape[3], "NONE")
    odb.dbWire_destroy(net.getWire())
    net.setSpecial()
    return len(found)


def release(net):
    """a held net back to ordinary wiring, without a wire, to be routed again"""
    for swire in list(net.getSWires()):
        odb.dbSWire_destroy(swire)
    net.clearSpecial()


# the supply nets are special from the start; their new pins are joined by global_connect, not routed
supplies = {net.getName() for net in block.getNets() if net.isSpecial()}
changed -= supplies


def find_net(name):
    return block.findNet(name) or block.findNet(name.replace("\\", ""))


# a later pass starts from the wires of the passes before it, and routes only the nets that the last one's
# violations named
block_vias = {}
wires = {}
if route_pass > 1:
    with open(pass_wires(route_pass - 1)) as handle:
        earlier = json.load(handle)
    block_vias, wires = earlier["vias"], earlier["nets"]
    with open(pass_again(route_pass - 1)) as handle:
        last = json.load(handle)
    batch = set(last["nets"])
    around = last["boxes"]
    for name, operations in wires.items():
        net = block.findNet(name)
        if net is None:
            sys.exit(f"eco route: net {name} of pass {route_pass - 1} is not in the repaired DEF")
        if net.getWire() is not None:
            odb.dbWire_destroy(net.getWire())
        if operations and name not in batch:
            encode_wire(net, operations, block_vias)
    for name in batch:
        net = block.findNet(name)
        if net.getWire() is not None:
            odb.dbWire_destroy(net.getWire())
    print(f"eco route: pass {route_pass} starts from the wires of {len(wires)} nets routed before, and routes {len(batch)} nets again")
else:
    batch = changed
    around = []


def clock_net(net):
    return net.getSigType() == "CLOCK"


def near_violation(shape):
    if shape[0] == "box":
        x1, y1, x2, y2 = shape[2:]
    else:
        x1, y1, x2, y2 = shape[2], shape[3], shape[2], shape[3]
    return any(x1 <= bx2 and bx1 <= x2 and y1 <= by2 and by1 <= y2 for bx1, by1, bx2, by2 in around)

# every other routed net is held: its wires become fixed special wires of the same shapes. In the first
# pass a signal net with a wire or via on M1 or M2 over a changed cell is routed again instead, and in a
# later pass a signal net with a shape near one of the last pass's violations. Clock nets stay as the tree
# was routed unless their pins changed: the round repair-c routed 161 of them again for being near a changed
# cell, and their new wires moved the clock arrivals (hold at FF from +10 ps on the estimate to -23.3 ps)
held = 0
released = 0
shapes = 0
for net in block.getNets():
    wire = net.getWire()
    if net.isSpecial() or wire is None or net.getName() in batch:
        continue
    found = wire_shapes(net, wire)
    if not clock_net(net) and any(near_changed_cell(shape) if route_pass == 1 else near_violation(shape) for shape in found):
        odb.dbWire_destroy(wire)
        batch.add(net.getName())
        released += 1
        continue
    shapes += hold(net, found)
    held += 1
print(f"eco route: {released} signal nets {'over added, resized or moved cells' if route_pass == 1 else 'near the last violations'} routed again")
connected = {name for name in batch if block.findNet(name) is not None
             and len(block.findNet(name).getITerms()) + len(block.findNet(name).getBTerms()) > 1}
print(f"eco route: pass {route_pass}: {held} nets held as {shapes} special shapes, {len(connected)} of {len(batch)} nets to route")


def violations(report):
    """the router's violations, each as the nets that it names and its box in database units"""
    found = []
    units = block.getDbUnitsPerMicron()
    with open(report) as handle:
        for line in handle:
            line = line.strip()
            if line.startswith("violation type:"):
                found.append([set(), None])
            elif line.startswith("srcs:"):
                found[-1][0].update(source[4:] for source in line.split()[1:] if source.startswith("net:"))
            elif line.startswith("bbox ="):
                numbers = re.findall(r"-?[0-9]+(?:\.[0-9]+)?", line.split("on Layer")[0])
                if len(numbers) != 4:
                    sys.exit(f"eco route: unparsed line in {report}: {line}")
                found[-1][1] = [round(float(number) * units) for number in numbers]
    if any(box is None for _, box in found):
        sys.exit(f"eco route: a violation in {report} has no box")
    return found


suffix = "" if route_pass == 1 else f"_{route_pass}"
drc_report = f"{reports}/eco_drc{suffix}.rpt"
if os.path.exists(drc_report):
    os.remove(drc_report)
design.evalTclString(f"global_route -congestion_iterations $congestion_iterations -congestion_report_file {reports}/eco_congestion{suffix}.rpt")
design.evalTclString(f"detailed_route -output_drc {drc_report} -droute_end_iter $eco_route_end_iterations -verbose 1")
# an error inside the router reaches Python only as a log line, so the report must be there
if not os.path.exists(drc_report):
    sys.exit(f"eco route: the detailed route of pass {route_pass} stopped without its report (see the router's error above)")
for name in sorted(batch):
    net = block.findNet(name)
    if net is None:
        sys.exit(f"eco route: net {name} is not in the repaired DEF")
    wire = net.getWire()
    wires[name] = wire_operations(wire, block_vias) if wire is not None else []
found = violations(drc_report)
count = len(found)
print(f"eco route: pass {route_pass} routed {len(batch)} nets, {count} violations")

# the new wires of the changed nets and of the held nets routed again; a net left without a wire (one pin) has none
if not count:
    with open(routed_wires, "w") as handle:
        json.dump({"vias": block_vias, "nets": wires}, handle)
    print(f"eco route: wires of {sum(1 for operations in wires.values() if operations)} of {len(wires)} nets written")
    sys.exit(0)
if route_pass == ROUTE_PASSES:
    sys.exit(f"eco route: {count} violations left after {ROUTE_PASSES} passes ({drc_report})")
# the next pass routes again the signal nets that each violation names, and its clock nets only where it
# names no signal net; the signal nets with a shape within AROUND um of a violation go with them (a reach of
# 2 um took 17 violations of repair-f's first pass to 1,198 nets and 62 violations)
AROUND = 0.1
again = set()
boxes = []
margin = round(AROUND * block.getDbUnitsPerMicron())
for names, (x1, y1, x2, y2) in found:
    nets = [find_net(name) for name in names]
    nets = [net for net in nets if net is not None and net.getName() not in supplies]
    signal = [net for net in nets if not clock_net(net)]
    again.update(net.getName() for net in (signal or nets))
    boxes.append([x1 - margin, y1 - margin, x2 + margin, y2 + margin])
    print(f"eco route: violation at ({x1}, {y1}) names {', '.join(sorted(names))}; routed again: {', '.join(sorted(net.getName() for net in (signal or nets)))}")
if not again:
    sys.exit(f"eco route: the {count} violations name no net that can be routed again")
with open(pass_wires(route_pass), "w") as handle:
    json.dump({"vias": block_vias, "nets": wires}, handle)
with open(pass_again(route_pass), "w") as handle:
    json.dump({"nets": sorted(again), "boxes": boxes}, handle)
print(f"eco route: pass {route_pass + 1} routes {len(again)} named nets again with the signal nets near the violations, every other net held, in a new session")
sys.stdout.flush()
# the new session replaces this one, so that the two never hold their memory together
openroad = shutil.which("openroad")
if openroad is None:
    sys.exit("eco route: no openroad on the path for the next pass")
os.execv(openroad, [openroad, "-no_init", "-exit", "-python", os.path.abspath(__file__), arguments.eco_dir,
                    "--route-pass", str(route_pass + 1)])
