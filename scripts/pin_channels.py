#!/usr/bin/env python3
import argparse
import collections
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import def_wires  # noqa: E402

MACRO = "fakeregfile_128x64"
VERTICAL = ("M3", "M5")
BAND_UM = 0.432                           # the outline's x step


# The channel is the halo on the side of the SRAM's pins, over the SRAM's
# height. Vertical wires are those of M3 and M5, the layers on which an M4
# pin net can turn.
def main():
    parser = argparse.ArgumentParser(description="Escape wiring in the pin channel of each SRAM of a routed DEF.")
    parser.add_argument("def_file")
    parser.add_argument("macro_lef")
    parser.add_argument("halo_um", type=float, help="x halo of the SRAMs")
    arguments = parser.parse_args()
    layout = def_wires.read_def(arguments.def_file)
    (width_um, height_um), macro_pins = def_wires.read_macro(arguments.macro_lef, MACRO)
    dbu = layout.dbu
    halo = round(arguments.halo_um * dbu)
    width = round(width_um * dbu)
    height = round(height_um * dbu)

    signal_pins = {pin: shapes for pin, shapes in macro_pins.items() if pin not in ("VDD", "VSS")}
    edges = {round(shape[1] * dbu) for shapes in signal_pins.values() for shape in shapes}
    if edges != {0}:
        raise SystemExit(f"{MACRO}: pins are not all on the west edge of the abstract")

    # PIN NETS
    pin_nets = collections.defaultdict(dict)
    for net in layout.nets.values():
        for instance, pin in net.connections:
            if instance in layout.components and layout.components[instance][0] == MACRO:
                pin_nets[instance][pin] = net

    srams = sorted(name for name, component in layout.components.items() if component[0] == MACRO)
    if not srams:
        raise SystemExit(f"{arguments.def_file}: no {MACRO}")
    print(f"{'sram':44s} {'side':4s} {'pins':>4s} {'open':>4s} {'M3':>7s} {'M5':>7s} {'cross':>5s} "
          f"{'leave median':>12s} {'leave max':>9s} {'past':>4s} {'M4 pin':>6s} {'M4 other':>8s} {'power M5':>8s}")
    summary = collections.Counter()
    band = round(BAND_UM * dbu)
    bands = range(band, halo + band, band)
    band_turns = collections.Counter()
    band_tracks = collections.defaultdict(int)
    band_most = collections.defaultdict(int)
    for name in srams:
        _, x, y, orient = layout.components[name]
        if orient == "N":
            edge = x
            direction = -1
        elif orient == "FN":
            edge = x + width
            direction = 1
        else:
            raise SystemExit(f"{name}: orientation {orient} is not read")
        channel = (min(edge, edge + direction * halo), y, max(edge, edge + direction * halo), y + height)

        def depth(x_value):
            return (x_value - edge) * direction

        def in_channel(x0, y0, x1, y1):
            return x0 < channel[2] and x1 > channel[0] and y0 < channel[3] and y1 > channel[1]

        nets = pin_nets[name]
        connected = [pin for pin in signal_pins if pin in nets and len(nets[pin].connections) > 1]
        open_pins = sum(1 for pin in signal_pins if pin not in connected)
        pin_net_names = {nets[pin].name for pin in connected}

        # VERTICAL TRACKS AND CROSSINGS
        tracks = {layer: set() for layer in VERTICAL}
        pin_tracks = {layer: set() for layer in VERTICAL}
        spans = []
        depths = []
        owners = []
        candidates = [nets[pin] for pin in connected]
        candidates += [net for net in layout.nets.values() if net.name not in pin_net_names]
        for net in candidates:
            for layer, x0, y0, x1, y1, _ in net.wires:
                if layer in VERTICAL and x0 == x1 and channel[0] < x0 < channel[2] and in_channel(x0, y0, x0 + 1, y1):
                    tracks[layer].add(x0)
                    if net.name in pin_net_names:
                        pin_tracks[layer].add(x0)
                    if y1 > y0:
                        spans.append((max(y0, channel[1]), min(y1, channel[3])))
                        depths.append(abs(depth(x0)))
                        owners.append((layer, net.name in pin_net_names))
            for lower, upper, vx, vy in net.vias:
                for layer in VERTICAL:
                    if layer in (lower, upper) and channel[0] < vx < channel[2] and channel[1] < vy < channel[3]:
                        tracks[layer].add(vx)
                        if net.name in pin_net_names:
                            pin_tracks[layer].add(vx)

        def most_across(limit, layers=VERTICAL, pin_only=False):
            kept = [span for span, reach, (layer, owned) in zip(spans, depths, owners)
                    if reach < limit and span[1] > span[0] and layer in layers and (owned or not pin_only)]
            events = sorted([(low, 1) for low, _ in kept] + [(high, -1) for _, high in kept])
            crossing = 0
            most = 0
            for _, step in events:
                crossing += step
                most = max(most, crossing)
            return most

        most = most_across(halo + 1)
        layer_note = (f"    most across one line: M3 {most_across(halo + 1, ('M3',))}, M5 {most_across(halo + 1, ('M5',))}, "
                      f"pin nets {most_across(halo + 1, pin_only=True)} (M3 {most_across(halo + 1, ('M3',), True)}, "
                      f"M5 {most_across(halo + 1, ('M5',), True)})")
        for limit in bands:
            band_most[limit] = max(band_most[limit], most_across(limit))
            band_tracks[limit] += sum(1 for layer in VERTICAL for value in tracks[layer] if abs(depth(value)) < limit)

        # WHERE EACH PIN LEAVES M4
        leaves = []
        past = 0
        for pin in connected:
            net = nets[pin]
            pin_y = y + round((signal_pins[pin][0][2] + signal_pins[pin][0][4]) / 2 * dbu)
            # The router ends a pin's wire on the pin shape, which lies within
            # 24 nm of the edge, so a little slack finds it from either side.
            reached = [(x0, y0, x1, y1) for layer, x0, y0, x1, y1, _ in net.wires
                       if layer == "M4" and y0 <= pin_y <= y1 and x0 <= edge <= x1 + 60]
            if not reached:
                raise SystemExit(f"{name}/{pin}: no M4 wire at the pin")
            frontier = list(reached)
            seen = set(frontier)
            while frontier:
                x0, y0, x1, y1 = frontier.pop()
                for layer, a0, b0, a1, b1, _ in net.wires:
                    segment = (a0, b0, a1, b1)
                    if layer == "M4" and segment not in seen and a0 <= x1 and x0 <= a1 and b0 <= y1 and y0 <= b1:
                        seen.add(segment)
                        frontier.append(segment)
            turns = [max(depth(vx), 0) + abs(vy - pin_y) for lower, upper, vx, vy in net.vias
                     if "M4" in (lower, upper)
                     and any(x0 <= vx <= x1 and y0 <= vy <= y1 for x0, y0, x1, y1 in seen)]
            if not turns:
                raise SystemExit(f"{name}/{pin}: net {net.name} never leaves M4")
            leave = min(turns)
            leaves.append(leave)
            for limit in bands:
                if leave < limit:
                    band_turns[limit] += 1
            if leave > halo:
                past += 1

        # M4 TRACKS
        m4_pin = set()
        m4_other = set()
        for net in candidates:
            target = m4_pin if net.name in pin_net_names else m4_other
            for layer, x0, y0, x1, y1, _ in net.wires:
                if layer == "M4" and y0 == y1 and channel[1] <= y0 <= channel[3] and x0 < channel[2] and x1 > channel[0]:
                    target.add(y0)

        # SUPPLY STRAPS
        power = set()
        for net in layout.special.values():
            for layer, x0, y0, x1, y1, _ in net.wires:
                if layer == "M5" and x0 == x1 and channel[0] <= x0 <= channel[2] and in_channel(x0 - 1, y0, x0 + 1, y1):
                    power.add((net.name, x0))

        leaves.sort()
        median = leaves[len(leaves) // 2]
        side = "west" if direction < 0 else "east"
        print(f"{name:44s} {side:4s} {len(connected):4d} {open_pins:4d} {len(pin_tracks['M3']):3d}/{len(tracks['M3']):3d} "
              f"{len(pin_tracks['M5']):3d}/{len(tracks['M5']):3d} "
              f"{most:5d} {median / dbu:12.3f} {leaves[-1] / dbu:9.3f} {past:4d} {len(m4_pin):6d} "
              f"{len(m4_other):8d} {len(power):8d}")
        print(layer_note)
        inner = sorted(abs(depth(value)) for layer in VERTICAL for value in tracks[layer])
        print(f"    vertical tracks from the edge (um): nearest {inner[0] / dbu:.3f}, farthest {inner[-1] / dbu:.3f}; "
              f"power M5 at {sorted(round(abs(depth(value)) / dbu, 3) for _, value in power)}")
        summary["pins"] += len(connected)
        summary["past"] += past
        summary["most"] = max(summary["most"], most)
        summary["leave_max"] = max(summary["leave_max"], leaves[-1])
        inside = [leave for leave in leaves if leave <= halo]
        summary["inside_max"] = max(summary["inside_max"], inside[-1] if inside else 0)

    print(f"pins {summary['pins']}, leaving M4 past the channel {summary['past']}, "
          f"deepest turn inside the channel {summary['inside_max'] / dbu:.3f} um, "
          f"most vertical wires across one line {summary['most']}")
    print(f"{'within um':>9s} {'turns':>5s} {'share':>6s} {'tracks':>6s} {'most across':>11s}")
    for limit in bands:
        print(f"{limit / dbu:9.3f} {band_turns[limit]:5d} {100 * band_turns[limit] / summary['pins']:5.1f}% "
              f"{band_tracks[limit]:6d} {band_most[limit]:11d}")


if __name__ == "__main__":
    main()
