import argparse
import os
import re
import sys

parser = argparse.ArgumentParser(description="the wiring of the nets that eco/route.py routed, put into the repaired DEF")
parser.add_argument("eco_dir")
arguments = parser.parse_args()
repaired_def = os.path.join(arguments.eco_dir, "repaired.def")
routed_def = os.path.join(arguments.eco_dir, "changed_routed.def")
spliced_def = os.path.join(arguments.eco_dir, "spliced.def")
CONNECTION = re.compile(r"\(\s*\S+\s+\S+\s*\)")


def sections(path):
    """the entries of the NETS section by net name, and the names in SPECIALNETS"""
    entries = {}
    special = set()
    section = None
    name = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("SPECIALNETS "):
                section = "special"
                continue
            if line.startswith("NETS "):
                section = "nets"
                continue
            if line.startswith("END SPECIALNETS") or line.startswith("END NETS"):
                section = None
                continue
            match = re.match(r"\s*- (\S+)", line)
            if section == "special" and match:
                special.add(match.group(1))
            elif section == "nets":
                if match:
                    name = match.group(1)
                    entries[name] = []
                if name:
                    entries[name].append(line)
    return entries, special


# the held nets are special in the routed DEF; every other net there was routed
routed, held = sections(routed_def)
replacements = {name: lines for name, lines in routed.items() if name not in held}
missing = []
for name, lines in replacements.items():
    text = "".join(lines)
    connections = len(CONNECTION.findall(text.split("+", 1)[0]))
    if connections > 1 and "ROUTED" not in text:
        missing.append(name)
if missing:
    sys.exit(f"eco splice: {len(missing)} routed nets have no wiring in {routed_def}, among them {missing[:5]}")
if not replacements:
    sys.exit(f"eco splice: no routed net in {routed_def}")

spliced = 0
with open(repaired_def) as source, open(spliced_def, "w") as target:
    inside = False
    skipping = False
    for line in source:
        if line.startswith("NETS "):
            inside = True
        elif line.startswith("END NETS"):
            inside = False
            skipping = False
        match = re.match(r"\s*- (\S+)", line) if inside else None
        if match:
            skipping = match.group(1) in replacements
            if skipping:
                target.writelines(replacements[match.group(1)])
                spliced += 1
        elif inside and skipping:
            continue
        if not skipping:
            target.write(line)
if spliced != len(replacements):
    sys.exit(f"eco splice: {spliced} of {len(replacements)} routed nets spliced into {spliced_def}")
print(f"eco splice: {spliced} routed nets spliced into {spliced_def}, {len(held)} held nets kept")
