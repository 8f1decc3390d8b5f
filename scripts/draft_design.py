"""Write a level's design file with the draft sign-off benches of tb/revised in place of tb/."""

import argparse
import json
import pathlib
import sys

parser = argparse.ArgumentParser()
parser.add_argument("design")
parser.add_argument("--period", type=float, help="core clock period in ns")
parser.add_argument("--locked", default="tb", help="folder of the locked benches in the design file")
parser.add_argument("--revised", default="tb/revised", help="folder of the draft benches")
arguments = parser.parse_args()

design = json.loads(pathlib.Path(arguments.design).read_text())
bench = design["bench"]
replaced = 0
for index, name in enumerate(bench["files"]):
    path = pathlib.Path(name)
    candidate = pathlib.Path(arguments.revised) / path.name
    if str(path.parent) == arguments.locked and candidate.is_file():
        bench["files"][index] = str(candidate)
        replaced += 1
if replaced != len(bench["files"]):
    sys.exit(f"draft_design: {arguments.design}: {replaced} of {len(bench['files'])} bench files have a draft")

if arguments.period is not None:
    clocks = [clock for clock in design["clocks"] if clock["port"] == "core_clk"]
    if len(clocks) != 1:
        sys.exit(f"draft_design: {arguments.design}: no single core_clk entry")
    clocks[0]["period_ns"] = arguments.period
    clocks[0]["target_ns"] = arguments.period

json.dump(design, sys.stdout, indent=1)
print()
