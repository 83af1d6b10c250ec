#!/usr/bin/env python3
"""XOR of every layer below Metal1 between two GDS files of one block."""

import argparse
import re
import resource
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

INTERCONNECT = ("Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5",
                "TopVia1", "TopMetal1", "TopVia2", "TopMetal2")


class CompareError(Exception):
    pass


def read_layer_names(path):
    """Kit layer names by GDS layer and datatype, from a KLayout layer properties file."""
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise CompareError(f"cannot read the layer properties {path}: {error}")
    names = {}
    for properties in root.iter("properties"):
        name = properties.findtext("name")
        source = re.fullmatch(r"\s*(\d+)/(\d+)(@\d+)?\s*", properties.findtext("source") or "")
        if name and source:
            names[(int(source.group(1)), int(source.group(2)))] = name.strip()
    return names


def interconnect_layers(names):
    """GDS layer numbers of the metal and via layers, each found by its kit name."""
    numbers = {}
    for layer_name in INTERCONNECT:
        found = {layer for (layer, _), name in names.items() if name.split(".")[0] == layer_name}
        if len(found) != 1:
            raise CompareError(f"the layer properties give {len(found)} GDS layers for {layer_name}")
        numbers[found.pop()] = layer_name
    return numbers


def read_gds(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise CompareError(f"cannot read {path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        raise CompareError(f"{path} has {len(tops)} top cells: {' '.join(cell.name for cell in tops[:5])}")
    layers = {(info.layer, info.datatype): index for index, info in zip(layout.layer_indexes(), layout.layer_infos())}
    return layout, tops[0], layers


def text_strings(layout, top, index):
    """Strings of the texts on one layer, read from each cell once."""
    strings = set()
    for cell_index in list(top.called_cells()) + [top.cell_index()]:
        for shape in layout.cell(cell_index).shapes(index).each(db.Shapes.STexts):
            strings.add(shape.text_string)
    return strings


def compare_layer(store, sides, key):
    """Flat shape counts of both sides, and the polygon count and box of their XOR."""
    regions = [db.Region(top.begin_shapes_rec(layers[key]), store) for _, top, layers in sides]
    texts = [db.Texts(top.begin_shapes_rec(layers[key]), store) for _, top, layers in sides]
    counts = [region.count() + text.count() for region, text in zip(regions, texts)]
    difference = regions[0] ^ regions[1]
    xor = difference.count()
    box = difference.bbox()

    # A text has no area, so each string is compared as a region of its own: a small box at
    # every text's origin, which leaves a box in the XOR where a text moved or changed.
    strings = set()
    for layout, top, layers in sides:
        strings |= text_strings(layout, top, layers[key])
    for string in sorted(strings):
        markers = [text.with_text(string, False).polygons(1) for text in texts]
        text_difference = markers[0] ^ markers[1]
        xor += text_difference.count()
        box += text_difference.bbox()
    return counts, xor, box


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--layers", required=True, help="the kit's KLayout layer properties (.lyp)")
    parser.add_argument("--threads", type=int, default=1)
    parser.add_argument("reference")
    parser.add_argument("changed")
    args = parser.parse_args()
    start = time.time()

    try:
        names = read_layer_names(args.layers)
        interconnect = interconnect_layers(names)
        sides = [read_gds(args.reference), read_gds(args.changed)]
    except CompareError as error:
        print(f"FAIL {error}")
        print("base layers: FAIL (no comparison)")
        return 1

    faults = []
    (reference, reference_top, reference_layers), (changed, changed_top, changed_layers) = sides
    print(f"reference {args.reference}, top cell {reference_top.name}")
    print(f"changed   {args.changed}, top cell {changed_top.name}")
    if reference_top.name != changed_top.name:
        faults.append(f"top cell {reference_top.name} in the reference, {changed_top.name} in the changed layout")
    if abs(reference.dbu - changed.dbu) > 1e-9:
        faults.append(f"database unit {reference.dbu} in the reference, {changed.dbu} in the changed layout")
    if faults:
        for fault in faults:
            print(f"FAIL {fault}")
        print("base layers: FAIL (no comparison)")
        return 1

    # layers compared and left out
    def label(key):
        return f"{names.get(key, 'unnamed')} {key[0]}/{key[1]}"

    keys = sorted(set(reference_layers) | set(changed_layers))
    compared = [key for key in keys if key[0] not in interconnect]
    left_out = [key for key in keys if key[0] in interconnect]
    print(f"compared: {', '.join(label(key) for key in compared)}")
    print(f"left out: {', '.join(label(key) for key in left_out)}")

    # Polygons are kept whole in the hierarchical store, so the counts are the files' own shapes.
    store = db.DeepShapeStore()
    store.threads = args.threads
    store.max_vertex_count = 0
    store.max_area_ratio = 0
    failed = 0
    for key in compared:
        if key not in reference_layers or key not in changed_layers:
            side = "reference" if key in reference_layers else "changed layout"
            print(f"FAIL {label(key)}: only in the {side}")
            failed += 1
            continue
        counts, xor, box = compare_layer(store, sides, key)
        line = f"{label(key)}: {counts[0]} and {counts[1]} shapes, xor {xor}"
        if xor or counts[0] != counts[1]:
            if not box.empty():
                line += f" within {box.to_dtype(reference.dbu)}"
            print(f"FAIL {line}", flush=True)
            failed += 1
        else:
            print(f"PASS {line}", flush=True)

    seconds = time.time() - start
    memory = resource.getrusage(resource.RUSAGE_SELF).ru_maxrss // 1024
    if failed or not compared:
        print(f"base layers: FAIL ({failed} of {len(compared)} layers differ, {seconds:.0f} s, {memory} MB)")
        return 1
    print(f"base layers: PASS ({len(compared)} layers equal, {len(left_out)} left out, {seconds:.0f} s, {memory} MB)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
