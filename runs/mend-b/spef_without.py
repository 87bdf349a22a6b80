"""Copy a SPEF file without the D_NET sections of the named nets.

Usage: spef_without.py IN.spef NAMES.txt OUT.spef

The mend (eco/mend.tcl) reads the routed database's extraction for the nets that it keeps and gives the
nets whose pins it changed the placement estimate; a changed net's old section would annotate its old
pins only, and the timer would take the new pins' wire as zero. NAMES.txt holds one net name a line,
without SPEF escapes. Prints how many sections it dropped and fails when a name has none.
"""
import sys


def unescape(name):
    return name.replace("\\", "")


def main(source, names_file, target):
    with open(names_file) as handle:
        names = {line.strip() for line in handle if line.strip()}
    index = {}
    dropped = set()
    skipping = False
    in_map = False
    with open(source) as spef, open(target, "w") as out:
        for line in spef:
            if line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and line.startswith("*") and line[1:2].isdigit():
                key, name = line.split(None, 1)
                index[key] = unescape(name.strip())
            elif in_map and line.startswith("*"):
                in_map = False
            if line.startswith("*D_NET"):
                fields = line.split()
                if len(fields) < 3:
                    raise SystemExit(f"spef_without: unparsed line: {line.strip()}")
                name = index.get(fields[1], unescape(fields[1]))
                skipping = name in names
                if skipping:
                    dropped.add(name)
            if not skipping:
                out.write(line)
            elif line.startswith("*END"):
                skipping = False
    missing = names - dropped
    if missing:
        raise SystemExit(f"spef_without: {len(missing)} named nets have no section, for example {sorted(missing)[0]}")
    print(f"spef_without: {len(dropped)} net sections dropped")


if __name__ == "__main__":
    if len(sys.argv) != 4:
        raise SystemExit(__doc__)
    main(*sys.argv[1:])
