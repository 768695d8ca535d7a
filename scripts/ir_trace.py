#!/usr/bin/env python3
import argparse
import csv
import pathlib
import re
import struct
import sys
import zlib


def supply_voltage(log_path):
    if not log_path.exists():
        sys.exit(f"ir trace: {log_path} is missing")
    text = log_path.read_text()
    match = re.search(r"Supply voltage\s*:\s*([-+0-9.eE]+)\s*V", text)
    if not match:
        sys.exit(f"ir trace: no supply voltage in {log_path}")
    return float(match.group(1))


def plain(name):
    return name.replace("\\", "")


# Drop in mV at every cell terminal of one net, as (instance, x, y, drop).
def read_drops(ir_dir, net, supply):
    path = ir_dir / f"{net}.voltage.csv"
    if not path.exists():
        sys.exit(f"ir trace: {path} is missing")
    nodes = []
    with path.open() as handle:
        for row in csv.DictReader(handle):
            voltage = float(row["Voltage"])
            drop = (supply - voltage) if supply > 0 else voltage
            nodes.append((plain(row["Instance"]), float(row["X location"]), float(row["Y location"]), drop * 1e3))
    if not nodes:
        sys.exit(f"ir trace: {path} holds no nodes")
    return nodes


def read_power(path):
    if not path.exists():
        sys.exit(f"ir trace: {path} is missing")
    power = {}
    with path.open() as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            power[plain(row["instance"])] = (row["cell"], float(row["total_w"]))
    if not power:
        sys.exit(f"ir trace: {path} holds no instances")
    return power


def nearest(nodes, x, y):
    return min(nodes, key=lambda node: (abs(node[2] - y), abs(node[1] - x)))


# PNG WRITER
def write_png(path, pixels, width, height):
    raw = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    path.write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9))
                     + chunk(b"IEND", b""))


# White through yellow and red to black as the drop rises to the top of
# the scale, so that two runs drawn on one scale compare by eye.
def colour(drop, top):
    share = max(0.0, min(1.0, drop / top))
    if share < 0.5:
        return (255, 255, int(255 * (1 - 2 * share)))
    if share < 0.85:
        return (255, int(255 * (1 - (share - 0.5) / 0.35)), 0)
    return (int(255 * (1 - (share - 0.85) / 0.15 * 0.7)), 0, 0)


def draw_map(path, nodes, point, step, top, scale):
    width_um = max(node[1] for node in nodes) + step
    height_um = max(node[2] for node in nodes) + step
    columns = int(width_um / step) + 1
    rows = int(height_um / step) + 1
    worst = [[0.0] * columns for _ in range(rows)]
    for _, x, y, drop in nodes:
        column = int(x / step)
        row = rows - 1 - int(y / step)
        worst[row][column] = max(worst[row][column], drop)
    width = columns * scale
    height = rows * scale
    pixels = bytearray(width * height * 3)
    for row in range(rows):
        for column in range(columns):
            rgb = colour(worst[row][column], top) if worst[row][column] > 0 else (200, 200, 200)
            for dy in range(scale):
                start = ((row * scale + dy) * width + column * scale) * 3
                pixels[start:start + scale * 3] = bytes(rgb) * scale
    # A blue frame of 2 um around the point.
    point_column = int(point[0] / step) * scale
    point_row = (rows - 1 - int(point[1] / step)) * scale
    half = int(2.0 / step) * scale
    for offset in range(-half, half + 1):
        for px, py in ((point_column + offset, point_row - half), (point_column + offset, point_row + half),
                       (point_column - half, point_row + offset), (point_column + half, point_row + offset)):
            if 0 <= px < width and 0 <= py < height:
                pixels[(py * width + px) * 3:(py * width + px) * 3 + 3] = bytes((0, 0, 255))
    write_png(path, pixels, width, height)


def main():
    parser = argparse.ArgumentParser(description="Drop and cell currents around one point of a static IR result.")
    parser.add_argument("--ir", required=True, type=pathlib.Path, help="folder with NET.voltage.csv and NET.log")
    parser.add_argument("--power", required=True, type=pathlib.Path, help="instance power table of the same run")
    parser.add_argument("--point", required=True, nargs=2, type=float, metavar=("X", "Y"))
    parser.add_argument("--reach", type=float, default=5.4, help="um east and west of the point for the cell list")
    parser.add_argument("--rows", type=int, default=2, help="rows north and south of the point for the cell list")
    parser.add_argument("--map", type=pathlib.Path, help="PNG of the VDD drop over the die")
    parser.add_argument("--map-top", type=float, default=12.0, help="mV at the dark end of the map's scale")
    arguments = parser.parse_args()

    row_height = 0.27
    point_x, point_y = arguments.point
    power = read_power(arguments.power)
    drops = {}
    supplies = {}
    for net in ("VDD", "VSS"):
        supplies[net] = supply_voltage(arguments.ir / f"{net}.log")
        drops[net] = read_drops(arguments.ir, net, supplies[net])
    volts = supplies["VDD"]
    print(f"ir results {arguments.ir}, power {arguments.power}")
    print(f"point {point_x:.3f} {point_y:.3f}")

    # WORST AND AT THE POINT
    for net in ("VDD", "VSS"):
        name, x, y, drop = max(drops[net], key=lambda node: node[3])
        print(f"{net} worst {drop:.2f} mV ({drop / volts / 10:.3f}%) at {name} ({x:.3f}, {y:.3f})")
    for net in ("VDD", "VSS"):
        name, x, y, drop = nearest(drops[net], point_x, point_y)
        print(f"{net} at the point {drop:.2f} mV at {name} ({x:.3f}, {y:.3f})")

    # ALONG THE RAIL
    # The VDD terminals on the rail nearest the point, binned by 0.54 um,
    # show how far the rail carries the drop before a strap takes it down.
    rail_y = nearest(drops["VDD"], point_x, point_y)[2]
    print(f"VDD along the rail at y {rail_y:.3f}, worst terminal in each 0.54 um from x {point_x - 1.08:.2f}:")
    bins = {}
    for name, x, y, drop in drops["VDD"]:
        if abs(y - rail_y) < 0.01 and point_x - 1.08 <= x < point_x + 10.8:
            key = int((x - point_x + 1.08) / 0.54)
            bins[key] = max(bins.get(key, 0.0), drop)
    print("  " + " ".join(f"{point_x - 1.08 + key * 0.54:.2f}:{bins[key]:.2f}" for key in sorted(bins)))

    # CELLS AROUND THE POINT
    vss_drop = {name: drop for name, _, _, drop in drops["VSS"]}
    low = point_y - (arguments.rows + 0.5) * row_height
    high = point_y + (arguments.rows + 0.5) * row_height
    cells = []
    for name, x, y, drop in drops["VDD"]:
        if name in power and abs(x - point_x) <= arguments.reach and low <= y <= high:
            cell, watts = power[name]
            if watts > 0:
                cells.append((watts, name, cell, x, y, drop, vss_drop.get(name, float("nan"))))
    cells.sort(reverse=True)
    total = sum(cell[0] for cell in cells)
    print(f"cells within {arguments.reach} um and {arguments.rows} rows of the point: {len(cells)}, "
          f"{total * 1e6:.1f} uW, {total / volts * 1e6:.1f} uA")
    print(f"  {'instance':40s} {'cell':24s} {'uW':>7s} {'uA':>7s} {'x':>8s} {'y':>8s} {'VDD mV':>7s} {'VSS mV':>7s}")
    for watts, name, cell, x, y, drop, ground in cells[:12]:
        print(f"  {name[:40]:40s} {cell:24s} {watts * 1e6:7.2f} {watts / volts * 1e6:7.2f} {x:8.3f} {y:8.3f} "
              f"{drop:7.2f} {ground:7.2f}")

    # STRONGEST CELLS OF THE BLOCK
    vdd_drop = {name: (x, y, drop) for name, x, y, drop in drops["VDD"]}
    ranked = sorted(((watts, name, cell) for name, (cell, watts) in power.items()
                     if name in vdd_drop and not cell.startswith("fakeregfile")), reverse=True)
    print("strongest standard cells of the block:")
    for watts, name, cell in ranked[:6]:
        x, y, drop = vdd_drop[name]
        print(f"  {name[:40]:40s} {cell:24s} {watts * 1e6:7.2f} uW at ({x:.3f}, {y:.3f}), VDD {drop:.2f} mV")

    # DROP MAP AROUND THE POINT
    print("VDD drop map, worst terminal in each 1.08 by 0.54 um bin (mV), x across and y down:")
    columns = [point_x - 2.16 + step * 1.08 for step in range(12)]
    print("  " + " " * 8 + "".join(f"{x:7.2f}" for x in columns))
    for step in range(5, -6, -1):
        y_low = point_y + step * 0.54 - 0.27
        line = []
        for x_low in columns:
            inside = [drop for _, x, y, drop in drops["VDD"]
                      if x_low <= x < x_low + 1.08 and y_low <= y < y_low + 0.54]
            line.append(f"{max(inside):7.2f}" if inside else "      -")
        print(f"  {y_low + 0.27:8.2f}" + "".join(line))

    if arguments.map:
        draw_map(arguments.map, drops["VDD"], (point_x, point_y), 0.54, arguments.map_top, 3)
        print(f"map {arguments.map}, 0 to {arguments.map_top} mV white to dark red, point framed in blue")


if __name__ == "__main__":
    main()
