import re

INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg"}


def instances(path):
    with open(path) as netlist:
        text = netlist.read()
    return [(cell, name.lstrip("\\")) for cell, name in INSTANCE.findall(text) if cell not in KEYWORDS]
