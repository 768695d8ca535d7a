#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys

STAGING_REGISTERS = re.compile(
    r"^(l5_(valid|element_end|close|close_class|range|count|group|estimate)|l6_\w+|"
    r"element_bits|element_open|last_fraction)\b")
TOP = "moberly_rmc"
LANE = "rmc_lane"


def read_lefs(paths):
    sizes = {}
    directions = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions[macro] = {}
                elif words[0] == "SIZE" and macro:
                    sizes[macro] = float(words[1]) * float(words[3])
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin:
                    directions[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return sizes, directions


def split_nets(text):
    text = text.strip()
    if text.startswith("{"):
        text = text[1:-1]
    return [net.strip() for net in text.split(",") if net.strip()]


def read_netlist(path):
    modules = {}
    with open(path) as netlist:
        text = netlist.read()
    for body in re.finditer(r"^module\s+(\S+?)\s*\((.*?)^endmodule", text, re.S | re.M):
        name = body.group(1)
        ports = {}
        for direction, port in re.findall(r"^\s*(input|output|inout)\s+(?:\[[^\]]*\]\s*)?(\S+?)\s*;",
                                          body.group(2), re.M):
            ports[port] = direction.upper()
        cells = []
        for master, instance, pins in re.findall(
                r"^\s{2}(\S+)\s+(\\\S+|\S+)\s*\((.*?)\);", body.group(2), re.S | re.M):
            if master in ("input", "output", "inout", "wire", "assign"):
                continue
            connections = {pin: split_nets(nets) for pin, nets in
                           re.findall(r"\.(\w+)\s*\(((?:\{[^}]*\})|[^()]*)\)", pins)}
            cells.append((master, instance.lstrip("\\"), connections))
        modules[name] = {"ports": ports, "cells": cells}
    return modules


def main():
    parser = argparse.ArgumentParser(description="Standard-cell area of each unit of a netlist that kept "
                                                 "the units' borders, by the cell LEFs of the platform.")
    parser.add_argument("netlist")
    netlist = parser.parse_args().netlist
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
    lefs = sorted(glob.glob(os.path.join(platform, "asap7sc7p5t_28_[LR]_1x_220121a.lef")) +
                  glob.glob(os.path.join(platform, "asap7sc7p5t_28_SL_1x_220121a.lef")))
    if len(lefs) != 3:
        sys.exit(f"expected three cell LEFs in {platform}, found {len(lefs)}")
    sizes, directions = read_lefs(lefs)
    modules = read_netlist(netlist)
    if TOP not in modules or LANE not in modules:
        sys.exit(f"{netlist}: modules {TOP} and {LANE} not both found")
    for module in modules.values():
        for master, *_ in module["cells"]:
            if master not in modules and master not in sizes and master != "fakeregfile_128x64":
                sys.exit(f"{netlist}: cell {master} is neither a module nor in the cell LEFs")

    # OWN AND HIERARCHICAL AREA
    own = {}
    for name, module in modules.items():
        own[name] = sum(sizes.get(master, 0.0) for master, _, _ in module["cells"] if master in sizes)

    def total(name):
        return own[name] + sum(total(master) for master, _, _ in modules[name]["cells"] if master in modules)

    # LANE SPLIT
    # A combinational cell belongs to L5 and L6 when every path from it ends
    # at a staging register or at the staging banks' inputs. Shared cells stay
    # with the coder.
    lane = modules[LANE]
    drivers = {}
    readers = {}
    kinds = {}
    for index, (master, instance, connections) in enumerate(lane["cells"]):
        if master in modules:
            pin_directions = modules[master]["ports"]
        elif master in directions:
            pin_directions = directions[master]
        else:
            pin_directions = {}
        for pin, nets in connections.items():
            direction = pin_directions.get(pin)
            if direction is None and master == "fakeregfile_128x64":
                direction = "OUTPUT" if pin.startswith("rdata") else "INPUT"
            if direction is None:
                sys.exit(f"{LANE}: no direction for {master} pin {pin}")
            for net in nets:
                if direction == "OUTPUT":
                    drivers[net] = index
                else:
                    readers.setdefault(net, []).append(index)
        if master in modules:
            kinds[index] = "staging_banks"
        elif master.startswith("DFF"):
            kinds[index] = "staging_register" if STAGING_REGISTERS.match(instance) else "coder_register"
        elif master.startswith("ICG") or master == "fakeregfile_128x64":
            kinds[index] = "coder_sink"
        else:
            kinds[index] = "logic"

    staging_logic = set()
    changed = True
    logic_cells = [index for index, kind in kinds.items() if kind == "logic"]
    outputs = {index: [net for pin, nets in lane["cells"][index][2].items()
                       if directions.get(lane["cells"][index][0], {}).get(pin) == "OUTPUT" for net in nets]
               for index in logic_cells}
    while changed:
        changed = False
        for index in logic_cells:
            if index in staging_logic:
                continue
            sinks = [reader for net in outputs[index] for reader in readers.get(net, [])]
            if any(net in lane["ports"] for net in outputs[index]):
                continue
            if sinks and all(kinds[sink] in ("staging_register", "staging_banks") or sink in staging_logic
                             for sink in sinks):
                staging_logic.add(index)
                changed = True

    lane_split = {"coder": 0.0, "l5_l6": 0.0}
    register_count = {"coder": 0, "l5_l6": 0}
    for index, (master, instance, _) in enumerate(lane["cells"]):
        if master not in sizes:
            continue
        part = "l5_l6" if kinds[index] == "staging_register" or index in staging_logic else "coder"
        lane_split[part] += sizes[master]
        if master.startswith("DFF"):
            register_count[part] += 1
    if abs(lane_split["coder"] + lane_split["l5_l6"] - own[LANE]) > 1e-6:
        sys.exit("lane split does not add up to the lane's own area")

    # REPORT
    top = modules[TOP]
    instances = [(instance, master) for master, instance, _ in top["cells"] if master in modules]
    lane_count = sum(1 for _, master in instances if master == LANE)
    staging = modules[LANE]["cells"]
    banks = [master for master, _, _ in staging if master in modules]
    if lane_count == 0 or len(banks) != 1:
        sys.exit(f"expected lanes with one staging module, found {lane_count} lanes and {banks}")
    bank_area = total(banks[0])

    print(f"{'unit':32s} {'count':>5s} {'um2 each':>10s} {'um2 all':>10s}")

    def row(label, count, area):
        print(f"{label:32s} {count:5d} {area:10.3f} {count * area:10.3f}")

    row("lane coder L0 to L4", lane_count, lane_split["coder"])
    row("lane L5 and L6 registers, logic", lane_count, lane_split["l5_l6"])
    row("lane staging banks", lane_count, bank_area)
    shared = 0.0
    for instance, master in sorted(instances):
        if master == LANE:
            continue
        area = total(master)
        shared += area
        row(f"{instance} ({master})", 1, area)
        for child_master, child, _ in modules[master]["cells"]:
            if child_master in modules:
                row(f"  of which {child} ({child_master})", 1, total(child_master))
    row("top level glue", 1, own[TOP])
    shared += own[TOP]
    lanes = lane_count * (own[LANE] + bank_area)
    print(f"lane registers: coder {register_count['coder']}, L5 and L6 {register_count['l5_l6']}")
    print(f"lanes {lanes:.3f} um2, shared {shared:.3f} um2, total {lanes + shared:.3f} um2")


if __name__ == "__main__":
    main()
