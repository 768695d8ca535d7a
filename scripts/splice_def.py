#!/usr/bin/env python3
"""Splice the wiring of the nets that an ECO routed into the edited DEF."""
import argparse
import sys


def nets_section(lines, path):
    """Start and end line of NETS, and each net's entry as a line range."""
    start = next((i for i, line in enumerate(lines) if line.startswith("NETS ")), None)
    end = next((i for i, line in enumerate(lines) if line.startswith("END NETS")), None)
    if start is None or end is None:
        sys.exit(f"splice: {path} has no NETS section")
    entries = {}
    index = start + 1
    while index < end:
        line = lines[index]
        if not line.startswith("    - "):
            sys.exit(f"splice: {path}:{index + 1}: no net entry starts here")
        name = line.split()[1]
        first = index
        while not lines[index].rstrip().endswith(";"):
            index += 1
            if index >= end:
                sys.exit(f"splice: {path}: the entry of {name} does not end")
        entries[name] = (first, index + 1)
        index += 1
    return start, end, entries


def read(path):
    try:
        with open(path) as handle:
            return handle.read().split("\n")
    except OSError as error:
        sys.exit(f"splice: {error}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base", help="the DEF that the ECO started from")
    parser.add_argument("edited", help="the edited DEF, with the changed nets unrouted")
    parser.add_argument("routed", help="the scratch DEF with the changed nets routed")
    parser.add_argument("nets", help="the changed nets, one a line")
    parser.add_argument("output")
    arguments = parser.parse_args()

    with open(arguments.nets) as handle:
        changed = [line.strip() for line in handle if line.strip()]
    base = read(arguments.base)
    edited = read(arguments.edited)
    routed = read(arguments.routed)
    _, _, base_entries = nets_section(base, arguments.base)
    start, end, edited_entries = nets_section(edited, arguments.edited)
    _, _, routed_entries = nets_section(routed, arguments.routed)

    # HELD NETS
    # Every net that the ECO did not change keeps its entry in the base,
    # connections and wiring, word for word.
    held = [name for name in edited_entries if name not in changed]
    differing = [name for name in held
                 if name not in base_entries
                 or edited[slice(*edited_entries[name])] != base[slice(*base_entries[name])]]
    if differing:
        sys.exit(f"splice: {len(differing)} held nets differ from the base, first {differing[0]}")
    missing = [name for name in changed if name not in edited_entries or name not in routed_entries]
    if missing:
        sys.exit(f"splice: changed nets missing from the edited or routed DEF: {' '.join(missing)}")
    unrouted = [name for name in changed
                if not any("ROUTED" in line for line in routed[slice(*routed_entries[name])])]

    # SPLICE
    output = edited[:start + 1]
    for name, (first, last) in sorted(edited_entries.items(), key=lambda item: item[1][0]):
        source, (from_line, to_line) = (routed, routed_entries[name]) if name in changed else (edited, (first, last))
        output.extend(source[from_line:to_line])
    output.extend(edited[end:])
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(output))
    print(f"splice: {len(held)} nets held, {len(changed)} spliced, {len(unrouted)} without wiring"
          + (f" ({' '.join(unrouted)})" if unrouted else ""))


if __name__ == "__main__":
    main()
