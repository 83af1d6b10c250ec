#!/usr/bin/env python3
"""Hand-off views of one outline in two releases: abstract, pin file, netlist and timing models."""

import argparse
import os
import re
import sys

import klayout.db as db


OLD = "old"
NEW = "new"


# abstract

class LefError(Exception):
    pass


def read_lef(path):
    """Lines outside the macro, the macro's own statements, each pin's statements and shapes,
    and the obstruction shapes of each layer, with coordinates in database units."""
    scale = None
    header = []
    statements = []
    pins = {}
    obstructions = {}
    state = "top"
    pin = None
    layer = None
    pending = ""
    for number, raw in enumerate(open(path), 1):
        line = raw.strip()
        if not line:
            continue
        if pending:
            line = pending + " " + line
            pending = ""
        if line.startswith(("RECT", "POLYGON")) and not line.endswith(";"):
            pending = line
            continue
        words = line.split()
        units = re.match(r"DATABASE MICRONS (\d+)", line)
        if units:
            scale = int(units.group(1))
        if state == "top":
            if words[0] == "MACRO":
                state = "macro"
            elif not line.startswith("#"):
                header.append(line)
        elif state == "macro":
            if words[0] == "PIN":
                pin = {"statements": [], "shapes": []}
                pins[words[1]] = pin
                state = "pin"
            elif line == "OBS":
                state = "obs"
                layer = None
            elif words[0] == "END":
                state = "top"
            else:
                statements.append(line)
        elif state == "pin":
            if line == "PORT":
                state = "port"
                layer = None
            elif words[0] == "END":
                state = "macro"
            else:
                pin["statements"].append(line)
        elif state in ("port", "obs"):
            if line == "END":
                state = "pin" if state == "port" else "macro"
            elif words[0] == "LAYER":
                layer = " ".join(words[1:]).rstrip(" ;")
            elif words[0] in ("RECT", "POLYGON") and layer:
                if scale is None:
                    raise LefError(f"{path}:{number}: a shape before DATABASE MICRONS")
                points = [round(float(value) * scale) for value in words[1:-1]]
                shape = (layer, words[0], tuple(points))
                if state == "port":
                    pin["shapes"].append(shape)
                else:
                    obstructions.setdefault(layer, []).append(shape[1:])
            else:
                raise LefError(f"{path}:{number}: cannot read '{line}'")
    if state != "top" or not pins:
        raise LefError(f"{path}: no complete macro read")
    return {"scale": scale, "header": header, "statements": statements, "pins": pins,
            "obstructions": obstructions}


def region(shapes):
    merged = db.Region()
    for kind, points in shapes:
        if kind == "RECT":
            merged.insert(db.Box(*points))
        else:
            merged.insert(db.Polygon([db.Point(points[index], points[index + 1])
                                      for index in range(0, len(points), 2)]))
    merged.merge()
    return merged


def microns(box, scale):
    return f"({box.left / scale:.3f}, {box.bottom / scale:.3f}) to ({box.right / scale:.3f}, {box.top / scale:.3f})"


def compare_lef(old_path, new_path, show, faults):
    print("== abstract")
    if open(old_path, "rb").read() == open(new_path, "rb").read():
        print("identical byte for byte")
        return
    old = read_lef(old_path)
    new = read_lef(new_path)
    scale = new["scale"]
    if old["scale"] != scale:
        faults.append("LEF database units")
        print(f"FAIL database units {old['scale']} and {scale} a micron")
        return

    # macro and pins
    for kind in ("header", "statements"):
        for line in sorted(set(old[kind]) ^ set(new[kind])):
            side = f"{NEW} only" if line in new[kind] else f"{OLD} only"
            if kind == "statements" and line.split()[0] in ("CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY", "SITE"):
                faults.append(f"LEF {line.split()[0]}")
                print(f"FAIL macro statement, {side}: {line}")
            else:
                print(f"other difference, {side}: {line}")
    missing = sorted(set(old["pins"]) - set(new["pins"]))
    extra = sorted(set(new["pins"]) - set(old["pins"]))
    for name in missing:
        print(f"FAIL pin {name} is missing from the {NEW} abstract")
    for name in extra:
        print(f"FAIL pin {name} is new in the {NEW} abstract")
    changed = 0
    for name in sorted(set(old["pins"]) & set(new["pins"])):
        before = old["pins"][name]
        after = new["pins"][name]
        if before["statements"] != after["statements"]:
            changed += 1
            lines = [line for line in before["statements"] + after["statements"]
                     if (line in before["statements"]) != (line in after["statements"])]
            print(f"FAIL pin {name}: statements differ, first {lines[0] if lines else 'in order'}")
        elif sorted(before["shapes"]) != sorted(after["shapes"]):
            changed += 1
            moved = sorted(set(before["shapes"]) ^ set(after["shapes"]))
            print(f"FAIL pin {name}: shapes differ, " + "; ".join(
                f"{NEW if shape in after['shapes'] else OLD} {shape[0]} {shape[1]} "
                + " ".join(f"{value / scale:g}" for value in shape[2]) for shape in moved[:4]))
    if missing or extra or changed:
        faults.append(f"LEF pins ({len(missing)} missing, {len(extra)} new, {changed} changed)")
    print(f"pins: {len(new['pins'])} in {NEW}, {len(old['pins'])} in {OLD}, {len(missing)} missing, {len(extra)} new, "
          f"{changed} with other statements or shapes")

    # obstructions, compared as the area that each layer covers
    rows = []
    differing = []
    area = scale * scale
    for layer in sorted(set(old["obstructions"]) | set(new["obstructions"])):
        before = old["obstructions"].get(layer, [])
        after = new["obstructions"].get(layer, [])
        before_region = region(before)
        after_region = region(after)
        totals = (len(before), len(after), before_region.area() / area, after_region.area() / area)
        if sorted(before) == sorted(after):
            rows.append((layer, *totals, 0.0, 0.0, "identical"))
            continue
        added = after_region - before_region
        removed = before_region - after_region
        if added.is_empty() and removed.is_empty():
            rows.append((layer, *totals, 0.0, 0.0, "same area, other rectangles"))
            continue
        differing.append(layer)
        rows.append((layer, *totals, added.area() / area, removed.area() / area, "differs"))
        pieces = sorted([(polygon.area(), "added", polygon.bbox()) for polygon in added.each()]
                        + [(polygon.area(), "removed", polygon.bbox()) for polygon in removed.each()],
                        key=lambda piece: -piece[0])
        for piece_area, side, box in pieces[:show]:
            print(f"  {layer} {side} {piece_area / area:.3f} um2 at {microns(box, scale)}")
        if len(pieces) > show:
            print(f"  {layer}: {len(pieces) - show} more pieces")
    print(f"{'layer':10} {OLD + ' rects':>10} {NEW + ' rects':>10} {OLD + ' um2':>12} {NEW + ' um2':>12} "
          f"{'added um2':>10} {'removed um2':>12}  obstructions")
    for layer, *figures, verdict in rows:
        print(f"{layer:10} {figures[0]:10d} {figures[1]:10d} {figures[2]:12.1f} {figures[3]:12.1f} "
              f"{figures[4]:10.1f} {figures[5]:12.1f}  {verdict}")
    if differing:
        faults.append(f"LEF obstructions on {', '.join(differing)}")
        print(f"FAIL obstructions differ on {len(differing)} of {len(rows)} layers")


# pin file

def compare_pin_file(old_path, new_path, faults):
    print("== pin file")
    old_text = open(old_path).read()
    new_text = open(new_path).read()
    if old_text == new_text:
        print(f"identical byte for byte, {len(new_text.splitlines()) - 1} rows")
        return

    def rows(text):
        lines = text.strip().splitlines()
        table = {}
        for line in lines[1:]:
            table.setdefault(line.split(",")[0], []).append(line)
        return lines[0], {name: sorted(shapes) for name, shapes in table.items()}

    old_header, old_rows = rows(old_text)
    new_header, new_rows = rows(new_text)
    differing = 0
    if old_header != new_header:
        differing += 1
        print(f"FAIL header '{old_header}' became '{new_header}'")
    for name in sorted(set(old_rows) | set(new_rows)):
        if old_rows.get(name) != new_rows.get(name):
            differing += 1
            print(f"FAIL {name}: {OLD} {old_rows.get(name, ['missing'])}, {NEW} {new_rows.get(name, ['missing'])}")
    if differing:
        faults.append(f"pin file ({differing} rows)")
    else:
        print("same rows in another order or spacing")


# netlist

def read_netlist(path):
    """Ports, nets and each cell's master and connections of a flat gate-level netlist."""
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", open(path).read(), flags=re.S)
    module = re.search(r"\bmodule\s+\S+\s*\(.*?\)\s*;(.*)\bendmodule", text, re.S)
    if not module:
        raise ValueError(f"{path}: no module")
    ports = {}
    nets = set()
    cells = {}
    assigns = []
    for statement in module.group(1).split(";"):
        statement = " ".join(statement.split())
        if not statement:
            continue
        declaration = re.match(r"(input|output|inout|wire)\s+(\[\d+:\d+\]\s+)?(.*)$", statement)
        if declaration:
            names = [name.strip() for name in declaration.group(3).split(",")]
            for name in names:
                if declaration.group(1) != "wire":
                    ports[name] = (declaration.group(1), (declaration.group(2) or "").strip())
                nets.add(name)
            continue
        if statement.startswith("assign "):
            assigns.append(statement)
            continue
        instance = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement)
        if not instance:
            raise ValueError(f"{path}: cannot read '{statement[:80]}'")
        pins = {pin: net.strip() for pin, net in re.findall(r"\.([^\s(]+)\s*\(([^()]*)\)", instance.group(3))}
        cells[instance.group(2)] = (instance.group(1), pins)
    return ports, nets, cells, assigns


def compare_netlist(old_path, new_path, show, faults):
    print("== netlist")
    old_ports, old_nets, old_cells, old_assigns = read_netlist(old_path)
    new_ports, new_nets, new_cells, new_assigns = read_netlist(new_path)
    if old_ports != new_ports:
        names = sorted(set(old_ports.items()) ^ set(new_ports.items()))
        faults.append("netlist ports")
        print(f"FAIL ports differ: {', '.join(name for name, _ in names[:show])}")
    else:
        print(f"ports: the same {len(new_ports)} declarations")

    added_cells = sorted(set(new_cells) - set(old_cells))
    removed_cells = sorted(set(old_cells) - set(new_cells))
    common = set(old_cells) & set(new_cells)
    remastered = sorted(name for name in common if old_cells[name][0] != new_cells[name][0])
    print(f"cells: {len(new_cells)} in {NEW}, {len(old_cells)} in {OLD}, {len(added_cells)} added, "
          f"{len(removed_cells)} removed, {len(remastered)} with another master")
    for name in added_cells[:show]:
        print(f"  added {new_cells[name][0]} {name}")
    for name in removed_cells[:show]:
        print(f"  removed {old_cells[name][0]} {name}")
    for name in remastered[:show]:
        print(f"  {name}: {old_cells[name][0]} became {new_cells[name][0]}")

    added_nets = sorted(new_nets - old_nets)
    removed_nets = sorted(old_nets - new_nets)
    prefixes = {}
    for name in added_nets:
        prefix = name.lstrip("\\").split("_")[0] + "_"
        prefixes[prefix] = prefixes.get(prefix, 0) + 1
    print(f"nets: {len(new_nets)} in {NEW}, {len(old_nets)} in {OLD}, {len(added_nets)} added "
          f"({', '.join(f'{count} {prefix}' for prefix, count in sorted(prefixes.items())) or 'none'}), "
          f"{len(removed_nets)} removed")
    for name in removed_nets[:show]:
        print(f"  removed {name}")

    # connections of the cells in both
    moved = []
    for name in sorted(common):
        old_pins = old_cells[name][1]
        new_pins = new_cells[name][1]
        for pin in sorted(set(old_pins) | set(new_pins)):
            if old_pins.get(pin) != new_pins.get(pin):
                moved.append((name, pin, old_pins.get(pin, "open"), new_pins.get(pin, "open")))
    touched = {}
    for name, *_ in moved:
        touched[name] = new_cells[name][0]
    masters = {}
    for master in touched.values():
        masters[master] = masters.get(master, 0) + 1
    kinds = ", ".join(f"{count} {master}" for master, count in sorted(masters.items(), key=lambda item: -item[1]))
    print(f"connections: {len(moved)} pins of {len(touched)} cells on another net" + (f" ({kinds})" if kinds else ""))
    on_new = sum(1 for *_, net in moved if net in new_nets - old_nets)
    loaded = {}
    for *_, net in moved:
        if net in old_nets:
            loaded[net] = loaded.get(net, 0) + 1
    print(f"  {on_new} of them now on a new net, {sum(loaded.values())} on {len(loaded)} nets of {OLD}")
    for net, count in sorted(loaded.items(), key=lambda item: (-item[1], item[0]))[:show]:
        print(f"  {net}: {count} pins more")
    for name, pin, before, after in moved[:show]:
        print(f"  {name}/{pin}: {before} -> {after}")
    if old_assigns != new_assigns:
        print(f"assignments: {len(old_assigns)} in {OLD}, {len(new_assigns)} in {NEW}")


# timing models

TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\r?\n|("(?:[^"\\]|\\.)*")|([(){}:;,])|([^\s(){}:;,"]+)', re.S)


def liberty_tokens(path):
    text = open(path).read()
    tokens = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise ValueError(f"{path}: cannot read at character {position}")
        position = match.end()
        token = match.group(1) or match.group(2) or match.group(3)
        if token:
            tokens.append(token[1:-1] if token.startswith('"') else token)
    return tokens


def liberty_group(tokens, position):
    """Statements up to the closing brace: (name, arguments, body), with body None for an
    attribute. A simple attribute has its value as the one argument."""
    statements = []
    while position < len(tokens) and tokens[position] != "}":
        name = tokens[position]
        position += 1
        if tokens[position] == ":":
            end = tokens.index(";", position)
            statements.append((name, [" ".join(tokens[position + 1:end])], None))
            position = end + 1
        elif tokens[position] == "(":
            end = tokens.index(")", position)
            arguments = [token for token in tokens[position + 1:end] if token != ","]
            position = end + 1
            if position < len(tokens) and tokens[position] == "{":
                body, position = liberty_group(tokens, position + 1)
                statements.append((name, arguments, body))
                position += 1
            else:
                statements.append((name, arguments, None))
                if position < len(tokens) and tokens[position] == ";":
                    position += 1
        else:
            raise ValueError(f"unexpected '{tokens[position]}' after {name}")
    return statements, position


def numbers(arguments):
    return [float(value) for argument in arguments for value in argument.split(",") if value.strip()]


def read_liberty(path):
    """Time unit, and each pin of the block with its attributes and its timing arcs. An arc is
    keyed by related pin, timing type, sense and condition, and holds each table with its
    indices and values."""
    statements, _ = liberty_group(liberty_tokens(path), 0)
    library = [body for name, _, body in statements if name == "library"]
    if len(library) != 1:
        raise ValueError(f"{path}: no library group")
    templates = {}
    cells = []
    time_unit = None
    for name, arguments, body in library[0]:
        if name == "time_unit":
            time_unit = arguments[0]
        elif name == "lu_table_template":
            templates[arguments[0]] = {key: numbers(values) for key, values, _ in body if key.startswith("index_")}
        elif name == "cell":
            cells.append(body)
    if len(cells) != 1:
        raise ValueError(f"{path}: {len(cells)} cells, not one")
    pins = {}

    def collect(group):
        for name, arguments, body in group:
            if name == "bus":
                collect(body)
            elif name == "pin":
                attributes = {}
                arcs = {}
                for key, values, inner in body:
                    if inner is None:
                        attributes[key] = " ".join(values)
                    elif key == "timing":
                        fields = {field: " ".join(value) for field, value, table in inner if table is None}
                        arc = (fields.get("related_pin", "-"), fields.get("timing_type", "combinational"),
                               fields.get("timing_sense", "-"), fields.get("sdf_cond", "-"), fields.get("when", "-"))
                        while arc in arcs:
                            arc = arc + ("again",)
                        tables = {}
                        for table, template, content in inner:
                            if content is None:
                                continue
                            indices = dict(templates.get(template[0], {})) if template and template[0] != "scalar" else {}
                            values = []
                            for field, value, _ in content:
                                if field.startswith("index_"):
                                    indices[field] = numbers(value)
                                elif field == "values":
                                    values = [numbers([row]) for row in value]
                            tables[table] = (indices, values)
                        arcs[arc] = tables
                pins[arguments[0]] = (attributes, arcs)

    collect(cells[0])
    return time_unit, pins


TABLE_KINDS = {"cell_rise": "delay", "cell_fall": "delay", "rise_constraint": "constraint",
               "fall_constraint": "constraint", "rise_transition": "transition", "fall_transition": "transition"}
CAPACITANCE = ("direction", "capacitance", "rise_capacitance", "fall_capacitance", "rise_capacitance_range",
               "fall_capacitance_range")


def interpolate(points, values, x):
    """Piecewise linear through (points, values), carried on beyond both ends."""
    if x in points:
        return values[points.index(x)]
    if len(points) == 1:
        return values[0]
    upper = 1
    while upper < len(points) - 1 and points[upper] < x:
        upper += 1
    x0, x1 = points[upper - 1], points[upper]
    y0, y1 = values[upper - 1], values[upper]
    return y0 + (y1 - y0) * (x - x0) / (x1 - x0) if x1 != x0 else y0


def table_points(indices, values):
    """Each point of a table as (index_1, index_2, value), None where the table has no such index."""
    first = indices.get("index_1")
    second = indices.get("index_2")
    if not first:
        return [(None, None, values[0][0])]
    if not second:
        return [(x, None, value) for x, value in zip(first, values[0])]
    return [(x, y, value) for x, row in zip(first, values) for y, value in zip(second, row)]


def table_value(indices, values, x, y):
    """A table read at a point, between its own indices where the point falls between them."""
    first = indices.get("index_1")
    second = indices.get("index_2")
    if not first:
        return values[0][0]
    if not second:
        return interpolate(first, values[0], x)
    return interpolate(first, [interpolate(second, row, y) for row in values], x)


def compare_liberty(corner, old_path, new_path, threshold_ps, faults):
    print(f"== timing model, {corner}")
    old_unit, old_pins = read_liberty(old_path)
    new_unit, new_pins = read_liberty(new_path)
    scale = {"1ns": 1000.0, "1ps": 1.0}.get(new_unit)
    if scale is None or old_unit != new_unit:
        faults.append(f"{corner} time unit")
        print(f"FAIL time units {old_unit} and {new_unit}")
        return

    # ports and pin capacitances
    missing = sorted(set(old_pins) - set(new_pins))
    extra = sorted(set(new_pins) - set(old_pins))
    for name in missing:
        print(f"FAIL pin {name} is missing from the {NEW} model")
    for name in extra:
        print(f"FAIL pin {name} is new in the {NEW} model")
    common = sorted(set(old_pins) & set(new_pins))
    capacitance_faults = []
    others = {}
    for name in common:
        old_attributes = old_pins[name][0]
        new_attributes = new_pins[name][0]
        changes = []
        for key in sorted(set(old_attributes) | set(new_attributes)):
            before = old_attributes.get(key, "none")
            after = new_attributes.get(key, "none")
            if before == after:
                continue
            if key in CAPACITANCE:
                changes.append(f"{key} {before} to {after}")
            else:
                others.setdefault(key, []).append((name, before, after))
        if changes:
            capacitance_faults.append(name)
            print(f"FAIL pin {name} ({new_attributes.get('direction')}): {', '.join(changes)}")
    for key, items in sorted(others.items()):
        name, before, after = items[0]
        print(f"other difference: {key} differs on {len(items)} pins, such as {name} ({before} to {after})")
    if missing or extra or capacitance_faults:
        faults.append(f"{corner} model pins ({len(missing)} missing, {len(extra)} new, "
                      f"{len(capacitance_faults)} with another direction or capacitance)")
    print(f"pins: {len(new_pins)} in {NEW}, {len(old_pins)} in {OLD}, {len(missing)} missing, {len(extra)} new, "
          f"{len(capacitance_faults)} with another direction or capacitance")

    # Arcs, at every point of the new table. Where the model writer chose other indices for a
    # table, the old one is read between its own points.
    listed = []
    summary = {}
    structure = []
    resampled = 0
    for name in common:
        old_arcs = old_pins[name][1]
        new_arcs = new_pins[name][1]
        for arc in sorted(set(old_arcs) | set(new_arcs)):
            label = f"{name} from {arc[0]} {arc[1]}" + "".join(f" {part}" for part in arc[2:] if part != "-")
            if arc not in new_arcs or arc not in old_arcs:
                structure.append(f"{label} is only in {OLD if arc in old_arcs else NEW}")
                continue
            worst = None
            for table in sorted(set(old_arcs[arc]) | set(new_arcs[arc])):
                kind = TABLE_KINDS.get(table, "other")
                if table not in old_arcs[arc] or table not in new_arcs[arc]:
                    structure.append(f"{label}: table {table} is only in {OLD if table in old_arcs[arc] else NEW}")
                    continue
                old_indices, old_values = old_arcs[arc][table]
                new_indices, new_values = new_arcs[arc][table]
                if sorted(old_indices) != sorted(new_indices):
                    structure.append(f"{label}: table {table} has other variables")
                    continue
                if any(len(old_indices[key]) != len(new_indices[key]) for key in new_indices):
                    resampled += 1
                largest = (0.0, None, None, 0.0, 0.0)
                for x, y, after in table_points(new_indices, new_values):
                    before = table_value(old_indices, old_values, x, y)
                    change = (after - before) * scale
                    if abs(change) > abs(largest[0]):
                        largest = (change, x, y, before, after)
                entry = summary.setdefault((kind, arc[1]), {"tables": 0, "over": 0, "largest": None})
                entry["tables"] += 1
                if abs(largest[0]) > threshold_ps:
                    entry["over"] += 1
                if largest[0] and (entry["largest"] is None or abs(largest[0]) > abs(entry["largest"][0])):
                    entry["largest"] = (largest[0], f"{label} {table}")
                if kind in ("delay", "constraint") and (worst is None or abs(largest[0]) > abs(worst[0])):
                    point = ", ".join(f"{value:g}" for value in largest[1:3] if value is not None) or "scalar"
                    worst = (largest[0], table, point, largest[3], largest[4])
            if worst and abs(worst[0]) > threshold_ps:
                listed.append((label, worst))

    for line in structure:
        print(f"FAIL arc {line}")
    if structure:
        faults.append(f"{corner} model arcs ({len(structure)} missing, new or of other variables)")
    print(f"{resampled} tables with other index points in the two models, compared between the old points")
    print(f"{'kind':11} {'timing type':22} {'tables':>7} {f'over {threshold_ps:g} ps':>10} {'largest ps':>11}  where")
    for (kind, timing_type), entry in sorted(summary.items()):
        largest, where = entry["largest"] or (0.0, "-")
        print(f"{kind:11} {timing_type:22} {entry['tables']:7d} {entry['over']:10d} {largest:+11.3f}  {where}")
    print(f"{len(listed)} arcs with a delay or constraint moved by more than {threshold_ps:g} ps at some table point:")
    for label, (change, table, point, before, after) in sorted(listed, key=lambda item: -abs(item[1][0])):
        print(f"  {change:+8.3f} ps  {label}, {table} at ({point}): {before:.5g} to {after:.5g}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--old", required=True, help="hand-off folder of the earlier release")
    parser.add_argument("--new", required=True, help="hand-off folder of the later release")
    parser.add_argument("--old-release", default="old")
    parser.add_argument("--new-release", default="new")
    parser.add_argument("--outline", required=True)
    parser.add_argument("--corner", nargs="+", default=["slow", "fast"])
    parser.add_argument("--threshold-ps", type=float, default=1.0)
    parser.add_argument("--show", type=int, default=8, help="examples shown of each kind of difference")
    args = parser.parse_args()
    global OLD, NEW
    OLD, NEW = args.old_release, args.new_release

    views = ["hopak_sqt.lef", "hopak_sqt_pins.csv", "hopak_sqt.v"] + [f"hopak_sqt_{corner}.lib" for corner in args.corner]
    absent = [os.path.join(folder, view) for folder in (args.old, args.new) for view in views
              if not os.path.isfile(os.path.join(folder, view))]
    if absent:
        print(f"VERDICT {args.outline}: FAIL, views missing: {' '.join(absent)}")
        return 1

    print(f"{args.outline}: {args.old} ({OLD}) against {args.new} ({NEW})")
    faults = []
    try:
        compare_lef(os.path.join(args.old, views[0]), os.path.join(args.new, views[0]), args.show, faults)
        compare_pin_file(os.path.join(args.old, views[1]), os.path.join(args.new, views[1]), faults)
        compare_netlist(os.path.join(args.old, views[2]), os.path.join(args.new, views[2]), args.show, faults)
        for corner in args.corner:
            name = f"hopak_sqt_{corner}.lib"
            compare_liberty(corner, os.path.join(args.old, name), os.path.join(args.new, name), args.threshold_ps,
                            faults)
    except (LefError, ValueError, OSError) as error:
        print(f"VERDICT {args.outline}: FAIL, cannot compare: {error}")
        return 1

    if faults:
        print(f"VERDICT {args.outline}: FAIL, {'; '.join(faults)}")
        return 1
    print(f"VERDICT {args.outline}: PASS, abstract, pin file, ports and pin capacitances match")
    return 0


if __name__ == "__main__":
    sys.exit(main())
