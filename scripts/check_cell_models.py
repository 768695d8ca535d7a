#!/usr/bin/env python3
import argparse
import os
import re
import sys
from pathlib import Path

FLAVORS = ("R", "L", "SL")

parser = argparse.ArgumentParser(description="Write simulation models of the ASAP7 cells in every flavor.")
parser.add_argument("--platform", type=Path, default=Path(os.environ["FLOW_HOME"]) / "platforms/asap7")
parser.add_argument("output", type=Path)
arguments = parser.parse_args()

# KIT MODELS
# The kit ships behavioural models for RVT only. The logic of a cell does not
# change with its threshold, so each module is written once per flavor under
# that flavor's name. The shared primitives are written once.
stdcell = arguments.platform / "verilog/stdcell"
model_files = sorted(stdcell.glob("asap7sc7p5t_*_RVT_*.v"))
if not model_files:
    sys.exit(f"no RVT cell models in {stdcell}")

notice = re.match(r"(//.*\n)+", model_files[0].read_text()).group(0)
primitives = {}
modules = {}
for path in model_files:
    text = path.read_text()
    for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive", text, re.M | re.S):
        primitives.setdefault(match.group(1), match.group(0))
    for match in re.finditer(r"^module\s+(\w+)_ASAP7_75t_R\b.*?^endmodule", text, re.M | re.S):
        modules[match.group(1)] = match.group(0)

# PHYSICAL CELLS
# Taps, fillers and decaps have no model in the kit. Every LEF macro without
# a signal pin gets an empty module.
physical = set()
for flavor in FLAVORS:
    lef = arguments.platform / f"lef/asap7sc7p5t_28_{flavor}_1x_220121a.lef"
    for match in re.finditer(r"^MACRO\s+(\w+)_ASAP7_75t_\w+\s*$(.*?)^END\s+\1", lef.read_text(), re.M | re.S):
        uses = re.findall(r"^\s*USE\s+(\w+)", match.group(2), re.M)
        if all(use in ("POWER", "GROUND") for use in uses) and match.group(1) not in modules:
            physical.add(match.group(1))

# OUTPUT
lines = [notice, "`timescale 1ns/10ps", ""]
lines += [primitives[name] + "\n" for name in sorted(primitives)]
for flavor in FLAVORS:
    for base in sorted(modules):
        lines.append("`celldefine")
        lines.append(re.sub(r"^module\s+(\w+)_ASAP7_75t_R\b", rf"module \1_ASAP7_75t_{flavor}",
                            modules[base], count=1))
        lines.append("`endcelldefine\n")
    for base in sorted(physical):
        lines.append(f"module {base}_ASAP7_75t_{flavor};\nendmodule\n")
arguments.output.parent.mkdir(parents=True, exist_ok=True)
arguments.output.write_text("\n".join(lines))

print(f"cell models: {len(modules)} cells and {len(physical)} physical cells in {len(FLAVORS)} flavors,"
      f" {len(primitives)} primitives, written to {arguments.output}")
