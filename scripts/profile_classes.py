#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

# PATH CLASSES
# The first class whose start and end patterns both match takes the endpoint.
CLASSES = [
    ("port paths", r"^[^/]*$", r".*"),
    ("port paths", r".*", r"^[^/]*$"),
    ("SRAM gate enables at the gates' clock pins", r".*", r"u_clock_gates\.u_(read|write)_gate\.u_cell/(ENA|SE)$"),
    ("SRAM reads and writes", r"u_macro/rdata_out", r".*"),
    ("SRAM reads and writes", r".*", r"u_macro/(raddr_in|ren_in|waddr_in|wdata_in|wen_in|wmask_in)"),
    ("stall and broadcast fan-out", r"(stall|init_copy|init_word|u_ingress)", r".*"),
    ("lane range-update loop", r"u_lane\.(l5_|range\[)", r"u_lane\.(l[56]_|range\[|element_bits|l5_count)"),
    ("lane context read and forwarding", r"u_lane\.l[34]_", r"u_lane\.l[345]_"),
    ("lane staging select", r"u_lane\.l6_", r"u_lane\.u_staging\."),
    ("lane staging drain", r"(u_staging\.|u_merge_queue\.)", r"u_staging\."),
    ("accumulate forwarding into the sums write data", r"u_accumulate\.a3_", r"u_accumulate\.write_data"),
    ("accumulate products and sums", r"u_accumulate\.", r"u_accumulate\."),
    ("refit", r".*", r"u_refit\."),
    ("refit", r"u_refit\.", r"u_egress\."),
]
OTHER = "other"

parser = argparse.ArgumentParser(description="Group the endpoints of a path profile by path class.")
parser.add_argument("profile", type=Path)
parser.add_argument("--slvt-share", type=float, default=28.0, help="SLVT allowance, percent of logic cells")
parser.add_argument("--bin", type=float, default=20.0, help="histogram bin, ps")
arguments = parser.parse_args()

lines = arguments.profile.read_text().splitlines()
header = re.match(r"^# logic cells (\d+)$", lines[0]) if lines else None
if header is None or len(lines) < 2 or not lines[1].startswith("slack_ps\t"):
    sys.exit(f"profile: {arguments.profile} has no header")
logic_cells = int(header.group(1))

endpoints = []
for number, line in enumerate(lines[2:], start=3):
    fields = line.split("\t")
    if len(fields) != 4:
        sys.exit(f"profile: line {number} of {arguments.profile} has {len(fields)} fields")
    endpoints.append((float(fields[0]), fields[1], fields[2], fields[3].split()))

def path_class(start, end):
    for name, start_pattern, end_pattern in CLASSES:
        if re.search(start_pattern, start) and re.search(end_pattern, end):
            return name
    return OTHER

# HISTOGRAM
print(f"profile: {arguments.profile}, {len(endpoints)} endpoints, {logic_cells} logic cells")
if not endpoints:
    print("no endpoint in the window")
    sys.exit(0)
worst = min(slack for slack, *_ in endpoints)
print(f"worst slack {worst:.1f} ps")
print()
print(f"{'slack ps':>18} {'endpoints':>10}")
bins = defaultdict(int)
for slack, *_ in endpoints:
    bins[int((slack // arguments.bin))] += 1
for index in sorted(bins):
    low = index * arguments.bin
    print(f"{low:8.0f} to {low + arguments.bin:5.0f} {bins[index]:10d}")

# WORST SLACK BY CLASS
# Every endpoint in the profile, failing or not.
worst_by_class = defaultdict(lambda: [0, None])
for slack, start, end, _ in endpoints:
    entry = worst_by_class[path_class(start, end)]
    entry[0] += 1
    entry[1] = slack if entry[1] is None else min(entry[1], slack)
print()
print(f"{'class':48} {'endpoints':>9} {'worst ps':>9}")
for name in dict.fromkeys([c[0] for c in CLASSES] + [OTHER]):
    if name in worst_by_class:
        count, worst_slack = worst_by_class[name]
        print(f"{name:48} {count:9d} {worst_slack:9.1f}")

# FAILING ENDPOINTS BY CLASS
failing = [entry for entry in endpoints if entry[0] < 0]
by_class = defaultdict(list)
for entry in failing:
    by_class[path_class(entry[1], entry[2])].append(entry)
print()
print(f"{'class':48} {'endpoints':>9} {'worst ps':>9} {'cells':>7}")
all_cells = set()
for name in [c[0] for c in CLASSES if c[0] in by_class] + ([OTHER] if OTHER in by_class else []):
    if name not in by_class:
        continue
    entries = by_class.pop(name)
    cells = set()
    for _, _, _, path_cells in entries:
        cells.update(path_cells)
    all_cells.update(cells)
    print(f"{name:48} {len(entries):9d} {min(e[0] for e in entries):9.1f} {len(cells):7d}")
allowance = int(logic_cells * arguments.slvt_share / 100)
print(f"{'all failing':48} {len(failing):9d} {(min(e[0] for e in failing) if failing else 0):9.1f} {len(all_cells):7d}")
print(f"SLVT allowance {arguments.slvt_share:.0f}% of {logic_cells} logic cells: {allowance} cells; "
      f"cells on failing paths: {len(all_cells)}")
