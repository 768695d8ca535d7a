#!/usr/bin/env python3
import argparse
import hashlib
import re
import sys
from pathlib import Path

DIGEST_LINE = re.compile(r"^([0-9a-fA-F]{64}) [ *](\S.*)$")
CHUNK_BYTES = 1 << 20

parser = argparse.ArgumentParser(description="Compare files with the SHA-256 digests of a sha256sum list.")
parser.add_argument("list_file", type=Path)
parser.add_argument("--root", type=Path, default=Path("."), help="folder that the listed paths are relative to")
parser.add_argument("--only", action="append", default=[], metavar="PREFIX",
                    help="check only the paths that start with PREFIX (can be repeated)")
arguments = parser.parse_args()


def file_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for chunk in iter(lambda: stream.read(CHUNK_BYTES), b""):
            digest.update(chunk)
    return digest.hexdigest()


# READ LIST
entries = []
bad_lines = 0
try:
    lines = arguments.list_file.read_text().splitlines()
except OSError as error:
    sys.exit(f"digests: FAIL, cannot read {arguments.list_file}: {error.strerror}")

for number, line in enumerate(lines, 1):
    if not line.strip() or line.lstrip().startswith("#"):
        continue
    match = DIGEST_LINE.match(line.rstrip())
    if match is None:
        print(f"{arguments.list_file}:{number}: not a digest line: {line.strip()}")
        bad_lines += 1
        continue
    expected, name = match.groups()
    if arguments.only and not any(name.startswith(prefix) for prefix in arguments.only):
        continue
    entries.append((expected.lower(), name))

# COMPARE
same = 0
different = 0
missing = 0
for expected, name in entries:
    path = arguments.root / name
    try:
        found = file_digest(path)
    except OSError as error:
        print(f"MISSING    {name} ({error.strerror})")
        missing += 1
        continue
    if found == expected:
        print(f"same       {name}")
        same += 1
    else:
        print(f"DIFFERENT  {name} released {expected} found {found}")
        different += 1

# VERDICT
total = len(entries)
if total > 0 and same == total and bad_lines == 0:
    print(f"digests: pass, {same} of {total} files as released")
    sys.exit(0)

problems = []
if total == 0:
    problems.append("no entries to check")
if different:
    problems.append(f"{different} different")
if missing:
    problems.append(f"{missing} missing")
if bad_lines:
    problems.append(f"{bad_lines} unparsable line" + ("s" if bad_lines > 1 else ""))
print(f"digests: FAIL, {same} of {total} files as released ({', '.join(problems)})")
sys.exit(1)
