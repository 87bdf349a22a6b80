import os
import re
import sys

KIT_MODELS = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/verilog/stdcell")
KIT_FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "empty.v",
]
SRAM_MODELS = "tests/cases/fakeram_models.v"
KIT_SUFFIX = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL)$")

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?=,\s*\.|$)", re.S)
ASSIGN = re.compile(r"^\s*assign\s+(.+?)\s*=\s*(.+?)\s*;", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule", "supply0", "supply1"}


def net_name(text):
    text = text.strip()
    return text[1:].strip() if text.startswith("\\") else text


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    instances = []
    for cell, name, body in INSTANCE.findall(text):
        if cell in KEYWORDS:
            continue
        pins = {pin: net for pin, net in PIN.findall(body.strip())}
        instances.append((cell, net_name(name), pins))
    assigns = [(net_name(left), net_name(right)) for left, right in ASSIGN.findall(text)]
    return instances, assigns


def kit_modules():
    if not os.path.isdir(KIT_MODELS):
        sys.exit(f"FAIL: no cell models at {KIT_MODELS} (is FLOW_HOME set?)")
    modules = {}
    primitives = {}
    for name in KIT_FILES:
        with open(os.path.join(KIT_MODELS, name)) as handle:
            text = handle.read()
        for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive", text, re.M | re.S):
            primitives.setdefault(match.group(1), match.group(0))
        for match in re.finditer(r"^module\s+(\w+)\s*(\(.*?\))?\s*;.*?^endmodule", text, re.M | re.S):
            modules.setdefault(match.group(1), match.group(0))
    return modules, primitives


def output_pins(module_text):
    outputs = set()
    for names in re.findall(r"^\s*output\s+(?:reg\s+)?(?:\[[^\]]*\]\s*)?([\w\s,]+);", module_text, re.M):
        outputs.update(name.strip() for name in names.split(","))
    outputs.update(re.findall(r"^\s*output\s+(?:reg\s+)?(?:\[[^\]]*\]\s*)?(\w+)\s*,?\s*$", module_text, re.M))
    return outputs


def input_pins(module_text):
    inputs = []
    for names in re.findall(r"^\s*input\s+([\w\s,]+);", module_text, re.M):
        inputs.extend(name.strip() for name in names.split(","))
    return inputs


# the simulation has no wire or cell delay, so flop outputs change a little after the clock
# and a capture behind clock buffers of any depth still sees the old value
CLOCK_TO_OUTPUT = 0.01


# kit models exist for RVT only, so each is renamed to the flavours that the netlist uses.
# timing checks and the gates that feed only them are dropped, and the delayed inputs that the checks drive are tied to the pins
def write_library(cells, path):
    modules, primitives = kit_modules()
    with open(SRAM_MODELS) as handle:
        srams = handle.read()
    sram_names = set(re.findall(r"^module\s+(\w+)", srams, re.M))
    texts = []
    directions = {}
    missing = []
    for cell in sorted(cells):
        if cell in sram_names:
            directions[cell] = output_pins(re.search(rf"^module\s+{cell}\b.*?^endmodule", srams, re.M | re.S).group(0))
            continue
        match = KIT_SUFFIX.match(cell)
        kit_name = f"{match.group(1)}_ASAP7_75t_R" if match else None
        if kit_name not in modules:
            missing.append(cell)
            continue
        text = re.sub(rf"\b{kit_name}\b", cell, modules[kit_name])
        text = re.sub(r"^\s*// Timing.*?(?=^endmodule)", "", text, flags=re.M | re.S)
        delayed = "".join(f"\tassign delayed_{pin} = {pin};\n" for pin in input_pins(text) if f"delayed_{pin}" in text)
        text = re.sub(r"^endmodule", delayed + "endmodule", text, flags=re.M)
        if "altos_dff" in text:
            text = re.sub(r"^(\s*)buf \((Q\w*),", rf"\1buf #({CLOCK_TO_OUTPUT}) (\2,", text, flags=re.M)
        texts.append(text)
        directions[cell] = output_pins(text)
    if missing:
        sys.exit(f"FAIL: no simulation model for {', '.join(missing)}")
    used = set(re.findall(r"^\s*(altos_\w+)\s*\(", "\n".join(texts), re.M))
    with open(path, "w") as handle:
        handle.write("`timescale 1ns/1ps\n\n")
        for name in sorted(used):
            handle.write(primitives[name] + "\n\n")
        for text in texts:
            handle.write(text + "\n\n")
        handle.write(srams)
    return directions
