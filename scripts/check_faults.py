#!/usr/bin/env python3
import argparse
import re
import shutil
import sys
from pathlib import Path


def break_chain(arguments):
    chains = {}
    for line in arguments.chains.read_text().splitlines():
        chain, position, _clock, name = line.split()
        chains.setdefault(int(chain), {})[int(position)] = name
    flops = chains[arguments.chain]
    position = arguments.position if arguments.position is not None else len(flops) // 2
    if position < 1 or position + 1 not in flops:
        sys.exit(f"faults: chain {arguments.chain} has no flop after position {position}")

    # The flop behind the chosen one takes the chosen flop's scan input, so
    # the chain skips one flop and comes out one edge early.
    text = arguments.netlist.read_text()
    instances = {}
    for match in re.finditer(r"^\s*\w+\s+\\?(\S+)\s+\((.*?)\);", text, re.M | re.S):
        instances[match.group(1)] = match
    skipped = instances.get(flops[position])
    rewired = instances.get(flops[position + 1])
    if skipped is None or rewired is None:
        sys.exit("faults: chain flops are not in the netlist")
    scan_input = re.search(r"\.SI\(([^)]*)\)", skipped.group(2)).group(1)
    old_connection = re.search(r"\.SI\([^)]*\)", rewired.group(2))
    start = rewired.start(2) + old_connection.start()
    end = rewired.start(2) + old_connection.end()
    arguments.output.parent.mkdir(parents=True, exist_ok=True)
    arguments.output.write_text(text[:start] + f".SI({scan_input})" + text[end:])
    print(f"faults: {flops[position + 1]} now takes the scan input of {flops[position]}"
          f" (chain {arguments.chain}, position {position + 1}), written to {arguments.output}")


def raise_slvt(arguments):
    # Every third logic cell becomes SLVT, a third of the cells against the
    # 28% allowed.
    text = arguments.def_file.read_text()
    count = 0

    def swap(match):
        nonlocal count
        if re.match(r"(TAPCELL|FILLER|DECAP)", match.group(2)):
            return match.group(0)
        count += 1
        if count % 3:
            return match.group(0)
        return f"{match.group(1)}{match.group(2)}_ASAP7_75t_SL "

    section = re.search(r"^COMPONENTS.*?^END COMPONENTS", text, re.M | re.S)
    changed = re.sub(r"(^\s*-\s+\S+\s+)(\w+)_ASAP7_75t_L\s", swap, section.group(0), flags=re.M)
    arguments.output.parent.mkdir(parents=True, exist_ok=True)
    arguments.output.write_text(text[:section.start()] + changed + text[section.end():])
    print(f"faults: {count // 3} of {count} logic cells made SLVT, written to {arguments.output}")


def copy_rtl(rtl, output):
    output.mkdir(parents=True, exist_ok=True)
    for source in rtl.glob("*.sv"):
        shutil.copy(source, output / source.name)


def drop_reset(arguments):
    # The instance gets a constant in place of its core reset, so its
    # registers start unknown and stay so.
    copy_rtl(arguments.rtl, arguments.output)
    top = arguments.output / "moberly_rmc.sv"
    text = top.read_text()
    match = re.search(rf"\b{re.escape(arguments.instance)}\s+\((.*?)\);", text, re.S)
    if match is None or "(core_reset)" not in match.group(1):
        sys.exit(f"faults: {arguments.instance} takes no core_reset in {top}")
    body = match.group(1).replace("(core_reset)", "(1'b0)", 1)
    top.write_text(text[:match.start(1)] + body + text[match.end(1):])
    print(f"faults: {arguments.instance} has no core reset in {arguments.output}")


def unknown_read_enable(arguments):
    # The SRAM wrapper drives the macro's read enable with an unknown, so
    # every macro's ren_in is unknown after reset.
    copy_rtl(arguments.rtl, arguments.output)
    wrapper = arguments.output / "rmc_ram_128x64.sv"
    text = wrapper.read_text()
    changed, count = re.subn(r"(\.ren_in\s+)\(read_enable\)", r"\1(1'bx)", text)
    if count != 1:
        sys.exit(f"faults: no single ren_in connection in {wrapper}")
    wrapper.write_text(changed)
    print(f"faults: the SRAM read enable is unknown in {arguments.output}")


def open_sram_gates(arguments):
    # The wrapper gets a parameter that ties both clock gate enables high,
    # set on the sums macro alone. The macro still acts on its own enables,
    # so only a check of the gated edges sees the fault.
    copy_rtl(arguments.rtl, arguments.output)
    wrapper = arguments.output / "rmc_ram_128x64.sv"
    text = wrapper.read_text()
    text, headers = re.subn(r"^module rmc_ram_128x64 \(", "module rmc_ram_128x64 #(parameter bit GATES_OPEN = 1'b0) (",
                            text, flags=re.M)
    gates = re.search(r"\brmc_ram_clock_gates\s+\w+\s+\((.*?)\);", text, re.S)
    if headers != 1 or gates is None:
        sys.exit(f"faults: no clock gates wrapper in {wrapper}")
    body, enables = re.subn(r"(\.(read|write)_enable\s+)\(((read|write)_enable)\)", r"\1(\3 | GATES_OPEN)",
                            gates.group(1))
    if enables != 2:
        sys.exit(f"faults: the clock gates in {wrapper} do not take the read and write enables")
    wrapper.write_text(text[:gates.start(1)] + body + text[gates.end(1):])

    accumulate = arguments.output / "rmc_accumulate.sv"
    text = accumulate.read_text()
    text, count = re.subn(r"\brmc_ram_128x64(\s+u_sums\s+\()", r"rmc_ram_128x64 #(.GATES_OPEN(1'b1))\1", text)
    if count != 1:
        sys.exit(f"faults: no single u_sums macro in {accumulate}")
    accumulate.write_text(text)
    print(f"faults: both clock gates of the sums macro are always enabled in {arguments.output}")


parser = argparse.ArgumentParser(description="Write broken copies of design files, to see the checks fail.")
commands = parser.add_subparsers(required=True)

chain_parser = commands.add_parser("chain", help="skip one flop of a scan chain")
chain_parser.add_argument("netlist", type=Path)
chain_parser.add_argument("chains", type=Path)
chain_parser.add_argument("output", type=Path)
chain_parser.add_argument("--chain", type=int, default=5)
chain_parser.add_argument("--position", type=int)
chain_parser.set_defaults(run=break_chain)

vt_parser = commands.add_parser("slvt", help="turn a third of the logic cells into SLVT")
vt_parser.add_argument("def_file", type=Path)
vt_parser.add_argument("output", type=Path)
vt_parser.set_defaults(run=raise_slvt)

reset_parser = commands.add_parser("reset", help="remove the core reset of one instance")
reset_parser.add_argument("rtl", type=Path)
reset_parser.add_argument("output", type=Path)
reset_parser.add_argument("--instance", default="u_egress")
reset_parser.set_defaults(run=drop_reset)

sram_parser = commands.add_parser("sram-enable", help="drive the SRAM read enable with an unknown")
sram_parser.add_argument("rtl", type=Path)
sram_parser.add_argument("output", type=Path)
sram_parser.set_defaults(run=unknown_read_enable)

gates_parser = commands.add_parser("sram-gates", help="tie both clock gate enables of the sums SRAM high")
gates_parser.add_argument("rtl", type=Path)
gates_parser.add_argument("output", type=Path)
gates_parser.set_defaults(run=open_sram_gates)

arguments = parser.parse_args()
arguments.run(arguments)
