#!/usr/bin/env python3
import re
import sys

LINE = re.compile(r"^DUTY (\S+) cycles (\d+) read (\d+) write (\d+) either (\d+)$")


def main(path):
    rows = []
    with open(path) as log:
        for text in log:
            if not text.startswith("DUTY"):
                continue
            match = LINE.match(text.strip())
            if not match:
                sys.exit(f"enable-duty: cannot read: {text.strip()}")
            name, cycles, reads, writes, either = match.groups()
            cycles = int(cycles)
            if cycles == 0:
                sys.exit(f"enable-duty: {name} counted no cycle in the window")
            rows.append((name.rsplit(".u_enable_duty", 1)[0], cycles, int(reads), int(writes), int(either)))
    if not rows:
        sys.exit(f"enable-duty: no DUTY line in {path}")
    print(f"{'macro':48} {'cycles':>7} {'read':>6} {'write':>6} {'either':>6}")
    for name, cycles, reads, writes, either in rows:
        print(f"{name:48} {cycles:7d} {reads / cycles:6.3f} {writes / cycles:6.3f} {either / cycles:6.3f}")


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit("usage: enable_duty.py SIMULATION_LOG")
    main(sys.argv[1])
