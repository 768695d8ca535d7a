#!/usr/bin/env python3
import argparse
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

GDS_HEADER = b"\x00\x06\x00\x02"
MAP_ENTRY = re.compile(r"'\s*([^':]+?)\s*:\s*(\d+)/(\d+)\s*'")


class CompareError(Exception):
    pass


def default_technology():
    platform = os.environ.get("PLATFORM_DIR")
    if not platform and os.environ.get("FLOW_HOME"):
        platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
    return os.path.join(platform, "KLayout", "asap7.lyt") if platform else ""


def read_layer_names(technology_file):
    """GDS layer and datatype to name, from the LEF/DEF layer map of a KLayout technology."""
    try:
        root = ElementTree.parse(technology_file).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise CompareError(f"cannot read the layer map in {technology_file}: {error}")
    names = {}
    for layer_map in root.iter("layer-map"):
        for name, layer, datatype in MAP_ENTRY.findall(layer_map.text or ""):
            names.setdefault((int(layer), int(datatype)), name)
    if not names:
        raise CompareError(f"no layer names in {technology_file}")
    return names


def read_layout(path):
    if not os.path.isfile(path):
        raise CompareError(f"no file {path}")
    with open(path, "rb") as stream:
        if stream.read(4) != GDS_HEADER:
            raise CompareError(f"{path} does not start with a GDS header record")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise CompareError(f"cannot read {path} as GDS: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        raise CompareError(f"{path} has {len(tops)} top cells, expected one: "
                           + ", ".join(cell.name for cell in tops[:5]))
    return layout, tops[0]


def layer_indexes(layout):
    indexes = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        indexes[(info.layer, info.datatype)] = index
    return indexes


def text_layers(layout):
    """Layers on which some cell holds a text, since flattening a layer costs a walk over every instance."""
    layers = set()
    for cell in layout.each_cell():
        for index in layout.layer_indexes():
            if index not in layers and not cell.shapes(index).is_empty():
                if any(True for _ in cell.shapes(index).each(db.Shapes.STexts)):
                    layers.add(index)
    return layers


def flat_texts(layout, top, index, layers):
    texts = set()
    if index not in layers:
        return texts
    shapes = top.begin_shapes_rec(index)
    shapes.shape_flags = db.Shapes.STexts
    while not shapes.at_end():
        text = shapes.shape().text.transformed(shapes.trans())
        texts.add((text.string, text.x, text.y))
        shapes.next()
    return texts


def compare(first_path, second_path, threads, tile_microns):
    first, first_top = read_layout(first_path)
    second, second_top = read_layout(second_path)
    if first_top.name != second_top.name:
        raise CompareError(f"different top cells: {first_top.name} in {first_path}, "
                           f"{second_top.name} in {second_path}")
    if abs(first.dbu - second.dbu) > 1e-12:
        raise CompareError(f"different database units: {first.dbu} and {second.dbu} um")

    # A layer missing from one file is compared against an empty one.
    first_layers = layer_indexes(first)
    second_layers = layer_indexes(second)
    keys = sorted(set(first_layers) | set(second_layers))
    for key in keys:
        if key not in first_layers:
            first_layers[key] = first.layer(*key)
        if key not in second_layers:
            second_layers[key] = second.layer(*key)

    # TILED XOR
    processor = db.TilingProcessor()
    processor.threads = threads
    processor.dbu = first.dbu
    processor.tile_size(tile_microns, tile_microns)
    outputs = {}
    script = []
    for number, key in enumerate(keys):
        processor.input(f"a{number}", first, first_top.cell_index(), first_layers[key])
        processor.input(f"b{number}", second, second_top.cell_index(), second_layers[key])
        outputs[key] = db.Region()
        processor.output(f"x{number}", outputs[key])
        script.append(f"_output(x{number}, a{number} ^ b{number});")
    processor.queue("\n".join(script))
    processor.execute("layer XOR")

    results = []
    first_text_layers = text_layers(first)
    second_text_layers = text_layers(second)
    for key in keys:
        region = outputs[key]
        region.merge()
        texts = (flat_texts(first, first_top, first_layers[key], first_text_layers)
                 ^ flat_texts(second, second_top, second_layers[key], second_text_layers))
        area = region.area() * first.dbu * first.dbu
        results.append((key, region.count(), area, len(texts)))
    return first_top.name, results


def layer_name(key, names):
    return names.get(key, f"{key[0]}/{key[1]}")


def parse_arguments():
    parser = argparse.ArgumentParser(
        description="Compare two GDS files of one top cell layer by layer (XOR of the flattened shapes, and labels).")
    parser.add_argument("first", help="reference GDS")
    parser.add_argument("second", help="GDS to compare against the reference")
    parser.add_argument("--allowed", default=None,
                        help="comma-separated layer names (M1) or numbers (19/0) that may differ; "
                             "any other differing layer makes the exit status 1")
    parser.add_argument("--technology", default=default_technology(),
                        help="KLayout technology file with the kit's layer map (default: the platform's asap7.lyt)")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--tile", type=float, default=20.0, help="tile edge in um")
    return parser.parse_args()


def main():
    arguments = parse_arguments()
    started = time.monotonic()
    try:
        names = read_layer_names(arguments.technology)
        allowed = None
        if arguments.allowed is not None:
            known = set(names.values())
            allowed = {item.strip() for item in arguments.allowed.split(",") if item.strip()}
            unknown = sorted(item for item in allowed if item not in known and not re.fullmatch(r"\d+/\d+", item))
            if unknown:
                raise CompareError("unknown layers in --allowed: " + ", ".join(unknown))
        top, results = compare(arguments.first, arguments.second, arguments.threads, arguments.tile)
    except CompareError as error:
        print(f"compare_gds_layers: {error}", file=sys.stderr)
        return 1

    print(f"top cell {top}: {arguments.first} against {arguments.second}")
    print(f"{'layer':<12} {'gds':>7} {'xor shapes':>11} {'xor area um2':>14} {'labels':>7}")
    differing = []
    for key, count, area, texts in results:
        name = layer_name(key, names)
        print(f"{name:<12} {key[0]:>3}/{key[1]:<3} {count:>11} {area:>14.4f} {texts:>7}")
        if count or texts:
            differing.append((name, f"{key[0]}/{key[1]}"))
    # The time goes to stderr, so that the report of one pair of files is
    # always the same bytes.
    print(f"{len(results)} layers compared in {time.monotonic() - started:.1f} s", file=sys.stderr)
    print("differing layers: " + (" ".join(name for name, _ in differing) if differing else "none"))

    if allowed is None:
        return 0
    outside = [name for name, number in differing if name not in allowed and number not in allowed]
    if outside:
        print("differing outside the allowed layers: " + " ".join(outside))
        return 1
    print("every difference is on an allowed layer")
    return 0


if __name__ == "__main__":
    sys.exit(main())
