#!/usr/bin/env python3
"""eco/spef_merge.py on the small cases of tests/cases: the routed net that the list leaves alone is kept,
the listed nets take the estimate's parasitics in the routed file's units, and an estimate whose units
can't be read, or the wrong number of arguments, stops the merge."""
import subprocess
import sys
import tempfile
from pathlib import Path

CASES = Path("tests/cases")
MERGE = ["python3", "eco/spef_merge.py"]


def blocks(text):
    found = {}
    name = None
    for line in text.splitlines():
        if line.startswith("*D_NET"):
            name = line.split()[1]
            found[name] = [line]
        elif name is not None:
            found[name].append(line)
            if line.startswith("*END"):
                name = None
    return found


def main():
    failures = []
    with tempfile.TemporaryDirectory() as folder:
        out = Path(folder) / "merged.spef"
        run = subprocess.run(MERGE + [str(CASES / "spef_merge_routed.spef"), str(CASES / "spef_merge_estimate.spef"),
                                      str(CASES / "spef_merge_nets.txt"), str(out)], capture_output=True, text=True)
        if run.returncode != 0:
            failures.append(f"merge of the good cases failed: {run.stderr.strip()}")
        else:
            merged = blocks(out.read_text())
            expected = {
                "*1": ["*D_NET *1 0.002", "1 *1:1 0.002", "2 *1:1 *4:A 20"],
                "n[3]": ["*D_NET n[3] 0.003", "1 n[3]:0 u_b:Y 500", "2 n[3]:0 u_w:A 250"],
                "n_new": ["*D_NET n_new 0.004", "*I u_c:A I *L 0.0005 *D INVx1", "2 n_new:0 u_c:A 750"],
            }
            if sorted(merged) != sorted(expected):
                failures.append(f"nets {sorted(merged)}, expected {sorted(expected)}")
            for net, lines in expected.items():
                for line in lines:
                    if line not in merged.get(net, []):
                        failures.append(f"{net}: no line '{line}'")
            if "spef_merge: 2 nets named, 1 taken out of the extraction, 2 from the estimate, 0 that" not in run.stdout:
                failures.append(f"counts: {run.stdout.strip()}")
        bad = Path(folder) / "bad_units.spef"
        bad.write_text((CASES / "spef_merge_estimate.spef").read_text().replace("*C_UNIT 1 FF", "*C_UNIT 1 XF"))
        run = subprocess.run(MERGE + [str(CASES / "spef_merge_routed.spef"), str(bad), str(CASES / "spef_merge_nets.txt"),
                                      str(out)], capture_output=True, text=True)
        if run.returncode == 0:
            failures.append("an estimate with an unreadable capacitance unit was merged")
        run = subprocess.run(MERGE + [str(CASES / "spef_merge_routed.spef")], capture_output=True, text=True)
        if run.returncode == 0:
            failures.append("a merge with one argument ran")
    for failure in failures:
        print(f"FAIL: {failure}")
    if failures:
        sys.exit(1)
    print("PASS: spef_merge keeps the unlisted nets, takes the listed ones from the estimate in the routed units, "
          "and stops on unreadable units")


if __name__ == "__main__":
    main()
