#!/usr/bin/env python3
"""An extraction with some nets' parasitics taken from an estimate.

    spef_merge.py ROUTED ESTIMATE NETS OUT

ROUTED is the routed database's extraction, ESTIMATE the placement estimate of the same block after the
mend's changes (estimate_parasitics -placement -spef_file), NETS a file of net names, one a line, as the
database names them: the nets that the changes made or whose pins they changed. OUT holds ROUTED without
the nets of NETS, then the estimate's parasitics of each of them, with any name-map indices written out
as names and the values in ROUTED's units. Names are compared without their escapes, since the
database and the SPEF writers escape them differently. A net of NETS that the estimate does not hold
(a net without a driver or a load, say) is kept out of OUT and counted; the counts go to standard output.
"""
import re
import sys

INDEX = re.compile(r"(?<![^\s])\*(\d+)")


def plain(name):
    return name.replace("\\", "")


def read_header_and_map(lines):
    """The lines before the first *D_NET, the name map among them (index -> name; empty where the
    writer gives names in full) and the index of the first *D_NET line."""
    names = {}
    start = len(lines)
    in_map = False
    for i, line in enumerate(lines):
        if line.startswith("*D_NET"):
            start = i
            break
        if line.startswith("*NAME_MAP"):
            in_map = True
        elif in_map and line.startswith("*") and line[1:2].isdigit():
            index, name = line.split(None, 1)
            names[index[1:]] = name.strip()
        elif in_map and line.strip():
            in_map = False
    return lines[:start], names, start


SCALE = {"FF": 1e-15, "PF": 1e-12, "OHM": 1.0, "KOHM": 1e3}


def unit(header, key):
    """The size of one unit of *C_UNIT or *R_UNIT, in farads or ohms."""
    for line in header:
        fields = line.split()
        if fields and fields[0] == key:
            if len(fields) != 3 or fields[2].upper() not in SCALE:
                raise SystemExit(f"spef_merge: unreadable {line.strip()}")
            return float(fields[1]) * SCALE[fields[2].upper()]
    raise SystemExit(f"spef_merge: no {key}")


def rescale(lines, cap, res):
    """A *D_NET block with its capacitance and resistance values multiplied by cap and res."""
    out = []
    section = ""
    for line in lines:
        fields = line.split()
        if not fields:
            out.append(line)
            continue
        if fields[0] == "*D_NET":
            fields[2] = f"{float(fields[2]) * cap:.6g}"
        elif fields[0] in ("*CONN", "*CAP", "*RES", "*END"):
            section = fields[0]
        elif section == "*CONN" and "*L" in fields:
            at = fields.index("*L") + 1
            fields[at] = f"{float(fields[at]) * cap:.6g}"
        elif section == "*CAP":
            fields[-1] = f"{float(fields[-1]) * cap:.6g}"
        elif section == "*RES":
            fields[-1] = f"{float(fields[-1]) * res:.6g}"
        out.append(" ".join(fields))
    return out


def net_blocks(lines, start):
    """(net name as written, first line, last line) of each *D_NET block from start."""
    i = start
    while i < len(lines):
        if lines[i].startswith("*D_NET"):
            first = i
            name = lines[i].split()[1]
            while i < len(lines) and not lines[i].startswith("*END"):
                i += 1
            if i == len(lines):
                raise SystemExit(f"spef_merge: *D_NET {name} without *END")
            yield name, first, i
        i += 1


def main():
    if len(sys.argv) != 5:
        raise SystemExit(__doc__)
    routed_path, estimate_path, nets_path, out_path = sys.argv[1:]
    with open(nets_path) as handle:
        wanted = {plain(line.strip()) for line in handle if line.strip()}
    with open(estimate_path) as handle:
        estimate = handle.read().splitlines()
    est_header, est_names, est_start = read_header_and_map(estimate)
    with open(routed_path) as handle:
        routed = handle.read().splitlines()
    header, names, start = read_header_and_map(routed)
    cap = unit(est_header, "*C_UNIT") / unit(header, "*C_UNIT")
    res = unit(est_header, "*R_UNIT") / unit(header, "*R_UNIT")

    def expand(line):
        return INDEX.sub(lambda m: est_names.get(m.group(1), m.group(0)), line)

    added = []
    found = set()
    for name, first, last in net_blocks(estimate, est_start):
        net = est_names.get(name[1:], name) if name.startswith("*") else name
        if plain(net) in wanted:
            found.add(plain(net))
            added.extend(rescale([expand(line) for line in estimate[first:last + 1]], cap, res))
            added.append("")
    dropped = 0
    with open(out_path, "w") as out:
        cursor = 0
        for name, first, last in net_blocks(routed, start):
            net = names.get(name[1:], name) if name.startswith("*") else name
            if plain(net) in wanted:
                out.write("\n".join(routed[cursor:first]))
                out.write("\n")
                cursor = last + 1
                dropped += 1
        out.write("\n".join(routed[cursor:]))
        out.write("\n\n")
        out.write("\n".join(added))
        out.write("\n")
    missing = len(wanted - found)
    print(f"spef_merge: {len(wanted)} nets named, {dropped} taken out of the extraction, "
          f"{len(found)} from the estimate, {missing} that the estimate does not hold")


if __name__ == "__main__":
    main()
