#!/usr/bin/env python3
import argparse
import collections
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import def_wires  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description="What the ring between the die edge and the core carries on "
                                                 "each edge of a routed DEF.")
    parser.add_argument("def_file")
    parser.add_argument("lefs", nargs="+", help="cell and macro LEFs, for the sizes of the instances")
    arguments = parser.parse_args()
    layout = def_wires.read_def(arguments.def_file)
    sizes = def_wires.read_sizes(arguments.lefs)
    dbu = layout.dbu
    die_x0, die_y0, die_x1, die_y1 = layout.die
    core_x0, core_y0, core_x1, core_y1 = layout.core()
    margins = {"west": core_x0 - die_x0, "east": die_x1 - core_x1,
               "south": core_y0 - die_y0, "north": die_y1 - core_y1}
    print(f"die {die_x1 / dbu:.3f} x {die_y1 / dbu:.3f} um, core {core_x0 / dbu:.3f} {core_y0 / dbu:.3f} "
          f"to {core_x1 / dbu:.3f} {core_y1 / dbu:.3f} um")

    # Depth of a box into each ring, from the die edge, and its length there.
    rings = {"west": (die_x0, die_y0, core_x0, die_y1), "east": (core_x1, die_y0, die_x1, die_y1),
             "south": (die_x0, die_y0, die_x1, core_y0), "north": (die_x0, core_y1, die_x1, die_y1)}

    def inside(box, ring):
        x0, y0, x1, y1 = box
        rx0, ry0, rx1, ry1 = ring
        clipped = (max(x0, rx0), max(y0, ry0), min(x1, rx1), min(y1, ry1))
        if clipped[0] > clipped[2] or clipped[1] > clipped[3]:
            return None
        return clipped

    def depth(edge, box):
        x0, y0, x1, y1 = box
        return {"west": x1 - die_x0, "east": die_x1 - x0, "south": y1 - die_y0, "north": die_y1 - y0}[edge]

    def nearest(edge, box):
        x0, y0, x1, y1 = box
        return {"west": x0 - die_x0, "east": die_x1 - x1, "south": y0 - die_y0, "north": die_y1 - y1}[edge]

    for edge, ring in rings.items():
        print(f"\n{edge}: margin {margins[edge] / dbu:.3f} um")

        # PINS
        shapes = collections.Counter()
        pin_depth = 0
        pin_count = 0
        for name, pin_shapes in layout.pins.items():
            in_ring = [(layer, inside(box, ring)) for layer, *box in pin_shapes]
            in_ring = [(layer, box) for layer, box in in_ring if box]
            if not in_ring:
                continue
            pin_count += 1
            for layer, box in in_ring:
                shapes[(layer, round((box[2] - box[0]) / dbu, 3), round((box[3] - box[1]) / dbu, 3))] += 1
                if name not in layout.special:
                    pin_depth = max(pin_depth, depth(edge, box))
        print(f"  pins {pin_count}, signal pin shapes reach {pin_depth / dbu:.3f} um from the edge")
        for (layer, width, height), count in sorted(shapes.items()):
            print(f"    {count:4d} x {layer} {width:.3f} x {height:.3f} um (inside the ring)")

        # SIGNAL WIRES
        # Wires along the edge are jogs that the router put in the ring. The
        # most of them across one line is the number of tracks they need.
        along = "y" if edge in ("west", "east") else "x"
        lengths = collections.defaultdict(float)
        runs = collections.defaultdict(list)
        nets = set()
        vias = collections.Counter()
        via_depths = []
        for net in layout.nets.values():
            for layer, x0, y0, x1, y1, _ in net.wires:
                box = inside((x0, y0, x1, y1), ring)
                if box is None:
                    continue
                nets.add(net.name)
                length = (box[2] - box[0]) + (box[3] - box[1])
                lengths[layer] += length
                runs_along = (x0 == x1) if along == "y" else (y0 == y1)
                if runs_along and length > 0:
                    start, end = (box[1], box[3]) if along == "y" else (box[0], box[2])
                    runs[layer].append((start, end, depth(edge, box)))
            for lower, upper, x, y in net.vias:
                if inside((x, y, x, y), ring):
                    vias[f"{lower}-{upper}"] += 1
                    via_depths.append(depth(edge, (x, y, x, y)))
        print(f"  signal nets {len(nets)}")
        for layer in sorted(lengths):
            note = ""
            if runs[layer]:
                events = sorted([(start, 1) for start, end, _ in runs[layer]] +
                                [(end, -1) for start, end, _ in runs[layer]])
                crossing = 0
                most = 0
                for _, step in events:
                    crossing += step
                    most = max(most, crossing)
                reach = [run_depth for _, _, run_depth in runs[layer]]
                along_length = sum(end - start for start, end, _ in runs[layer])
                note = (f", {along_length / dbu:.3f} um along the edge in {len(runs[layer])} pieces "
                        f"at {min(reach) / dbu:.3f} to {max(reach) / dbu:.3f} um from it, "
                        f"at most {most} across one line")
            print(f"    {layer}: {lengths[layer] / dbu:.3f} um{note}")
        for pair, count in sorted(vias.items()):
            print(f"    vias {pair}: {count}")
        if vias:
            print(f"    vias at {min(via_depths) / dbu:.3f} to {max(via_depths) / dbu:.3f} um from the edge")

        # SUPPLY
        supply = collections.Counter()
        supply_reach = 0
        for net in layout.special.values():
            for layer, x0, y0, x1, y1, width in net.wires:
                half = (width or 0) // 2
                if x0 == x1:
                    box = (x0 - half, y0, x1 + half, y1)
                elif y0 == y1:
                    box = (x0, y0 - half, x1, y1 + half)
                else:
                    box = (x0, y0, x1, y1)
                clipped = inside(box, ring)
                if clipped and clipped[2] > clipped[0] and clipped[3] > clipped[1]:
                    supply[(net.name, layer)] += 1
                    supply_reach = max(supply_reach, margins[edge] - nearest(edge, clipped))
            for lower, upper, x, y in net.vias:
                if inside((x, y, x, y), ring):
                    supply[(net.name, f"via {lower}-{upper}")] += 1
                    supply_reach = max(supply_reach, margins[edge] - nearest(edge, (x, y, x, y)))
        if supply:
            for (name, layer), count in sorted(supply.items()):
                print(f"  supply {name} {layer}: {count} shapes")
            print(f"    reaching {supply_reach / dbu:.3f} um out of the core (via shapes at their centre)")
        else:
            print("  supply shapes: none")

        # CELLS
        cells = []
        for name, (master, x, y, orient) in layout.components.items():
            if master not in sizes:
                raise SystemExit(f"{name}: no size for {master} in the LEFs given")
            width, height = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            box = (x, y, x + round(width * dbu), y + round(height * dbu))
            clipped = inside(box, ring)
            if clipped and clipped[2] > clipped[0] and clipped[3] > clipped[1]:
                cells.append(f"{name} ({master})")
        print(f"  cells {len(cells)}" + (": " + ", ".join(cells[:5]) if cells else ""))


if __name__ == "__main__":
    main()
