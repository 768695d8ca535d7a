#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter
from pathlib import Path

FLAVOR_NAMES = {"L": "LVT", "SL": "SLVT", "R": "RVT"}
PHYSICAL_CELLS = re.compile(r"^(TAPCELL|FILLER|DECAP)")

parser = argparse.ArgumentParser(description="Count the placed standard cells of a DEF by threshold flavor.")
parser.add_argument("def_file", type=Path)
parser.add_argument("--slvt-limit", type=float, default=28.0, help="largest SLVT share, percent of logic cells")
arguments = parser.parse_args()

# COMPONENTS
text = arguments.def_file.read_text()
section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
if section is None:
    sys.exit(f"vt: {arguments.def_file} has no COMPONENTS section")

logic = Counter()
physical = Counter()
macros = 0
unplaced = 0
for statement in section.group(1).split(";"):
    fields = statement.split()
    if len(fields) < 3 or fields[0] != "-":
        continue
    master = fields[2]
    if not re.search(r"\+\s*(PLACED|FIXED|FIRM|COVER)\b", statement):
        unplaced += 1
        continue
    flavor = re.search(r"_ASAP7_75t_([A-Z]+)$", master)
    if flavor is None:
        macros += 1
    elif flavor.group(1) not in FLAVOR_NAMES:
        sys.exit(f"vt: unknown flavor in {master}")
    elif PHYSICAL_CELLS.match(master):
        physical[flavor.group(1)] += 1
    else:
        logic[flavor.group(1)] += 1

# REPORT
# Taps, fillers and decaps are counted but left out of the share, because
# fill would otherwise dilute it.
total = sum(logic.values())
print(f"vt: {arguments.def_file}")
print(f"{'flavor':8} {'logic':>8} {'share':>8} {'physical':>9}")
for flavor, name in FLAVOR_NAMES.items():
    share = 100.0 * logic[flavor] / total if total else 0.0
    print(f"{name:8} {logic[flavor]:8d} {share:7.2f}% {physical[flavor]:9d}")
print(f"{'total':8} {total:8d} {'':8} {sum(physical.values()):9d}")
print(f"macros {macros}, unplaced components {unplaced}")

failures = []
if total == 0:
    failures.append("no placed logic cells")
if unplaced:
    failures.append(f"{unplaced} components are not placed")
slvt_share = 100.0 * logic["SL"] / total if total else 0.0
if slvt_share > arguments.slvt_limit:
    failures.append(f"SLVT share {slvt_share:.2f}% is over {arguments.slvt_limit:.0f}%")
if failures:
    print("vt: FAIL: " + ", ".join(failures))
    sys.exit(1)
print(f"vt: pass, SLVT share {slvt_share:.2f}% (limit {arguments.slvt_limit:.0f}%)")
