"""Floorplan picture of a routed DEF: named macros, cells by unit, pins on their edges."""

import argparse
import re
from collections import Counter, defaultdict

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", action="append", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--width", type=int, default=700, help="picture width in pixels")
args = parser.parse_args()

# units and colours
units = {
    "search": "#3267c8",
    "classify": "#d8432e",
    "bytes": "#e8a21f",
    "host": "#2f9e57",
    "pass-through": "#8d5bc1",
    "clock": "#1c1c1c",
    "other": "#a8a8a8",
}
unit_of_prefix = {
    "g_port": "search",
    "u_classify": "classify",
    "u_merge_arbiter": "classify",
    "u_bytes": "bytes",
    "u_byte_arbiter": "bytes",
    "u_host": "host",
    "u_command": "host",
    "u_statistics": "host",
    "u_init_sweep": "host",
    "u_host_reset": "host",
    "u_core_reset": "host",
    "u_pass_through": "pass-through",
    "pass_through_repeater": "pass-through",
    "clkbuf": "clock",
    "clkload": "clock",
    "axi_clk_balance": "clock",
    "scan_en_tree": "other",
    "scan_lockup": "other",
    "scan_mode_port": "other",
}
unit_of_port = [
    (r"mac\d_", "search"),
    (r"verdict_", "classify"),
    (r"tx_(in|out)_data", "pass-through"),
    (r"s_axi_|axi_rst_n", "host"),
    (r"(axi_)?clk$", "clock"),
]
macro_fill = "#efebe0"
macro_pin_edge = "#8a8a8a"
die_outline = "#000000"
core_outline = "#7a7a7a"
label = "#1a1a1a"
filler = re.compile(r"sg13g2_(fill|decap)_")

# LEF sizes
# The property definitions of a LEF also start lines with MACRO, so only a bare
# MACRO name opens a macro.
sizes = {}
blocks = set()
site_height = None
for path in args.lef:
    macro = None
    site = False
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) == 2:
                macro = words[1]
            elif words[0] == "SITE" and macro is None:
                site = True
            elif words[0] == "END" and macro is not None and words[1:2] == [macro]:
                macro = None
            elif words[0] == "END" and site:
                site = False
            elif words[0] == "CLASS" and macro is not None and words[1] == "BLOCK":
                blocks.add(macro)
            elif words[0] == "SIZE" and macro is not None:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "SIZE" and site and site_height is None:
                site_height = float(words[3])

# DEF
units_per_micron = 1000
die = None
rows = []
components = []
pins = []
nets = []
section = None
statement = ""
connections = None
with open(args.def_file) as def_file:
    for line in def_file:
        words = line.split()
        if not words:
            continue
        if section is None:
            if words[0] == "UNITS":
                units_per_micron = int(words[3])
            elif words[0] == "DIEAREA":
                die = [int(words[2]), int(words[3]), int(words[6]), int(words[7])]
            elif words[0] == "ROW":
                x, y, count, step = int(words[3]), int(words[4]), int(words[7]), int(words[11])
                rows.append((x, y, x + count * step))
            elif words[0] in ("COMPONENTS", "PINS", "NETS"):
                section = words[0]
            continue
        if words[0] == "END" and words[1:2] == [section]:
            section = None
            continue

        # A net's connections come before its first option. The routes that follow run
        # to hundreds of lines a net, so they are passed over line by line.
        if section == "NETS":
            if words[0] == "-":
                connections = ""
            if connections is None:
                continue
            connections += " " + line.split("+", 1)[0]
            if "+" in line or ";" in line:
                nets.append(re.findall(r"\(\s*(\S+)\s+\S+\s*\)", connections))
                connections = None
            continue

        statement = line if words[0] == "-" else statement + " " + line
        if ";" not in line:
            continue
        words = statement.split()
        placed = next((index for index, word in enumerate(words) if word in ("PLACED", "FIXED")), None)
        if placed is None:
            continue
        x, y = int(words[placed + 2]), int(words[placed + 3])
        if section == "COMPONENTS":
            components.append((words[1], words[2], x, y, words[placed + 5]))
        elif "LAYER" in words and "SPECIAL" not in words:
            layer = words.index("LAYER")
            pins.append((words[1], x, y, [int(words[layer + index]) for index in (3, 4, 7, 8)]))


def unescape(name):
    return name.replace("\\", "")


def prefix_unit(name):
    head = re.split(r"[.\[]", unescape(name), maxsplit=1)[0]
    for prefix, unit in unit_of_prefix.items():
        if head == prefix or head.startswith(prefix + "_"):
            return unit
    return None


# cells and macros
cells = {}
macros = []
for name, master, x, y, orient in components:
    if filler.match(master):
        continue
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    box = db.Box(x, y, x + round(width * units_per_micron), y + round(height * units_per_micron))
    if master in blocks:
        macros.append((unescape(name), box, orient))
    else:
        cells[name] = [box, prefix_unit(name)]
named = sum(1 for box, unit in cells.values() if unit is not None)
joined = 0

# Cells that synthesis and repair named by number take the unit of most of their
# neighbours, one net further per round. Nets of more than 24 pins (clocks, resets,
# scan enable) and the clock tree cells are left out, or one unit would take them all.
neighbours = defaultdict(list)
for members in nets:
    members = [name for name in members if name in cells and cells[name][1] != "clock"]
    if len(members) > 24:
        continue
    for name in members:
        neighbours[name].extend(other for other in members if other != name)
order = list(units)
while True:
    found = {}
    for name, (box, unit) in cells.items():
        if unit is not None:
            continue
        votes = Counter(cells[other][1] for other in neighbours[name])
        votes.pop(None, None)
        votes.pop("other", None)
        if votes:
            found[name] = max(votes, key=lambda unit: (votes[unit], -order.index(unit)))
    if not found:
        break
    for name, unit in found.items():
        cells[name][1] = unit
    joined += len(found)
counts = Counter(unit or "other" for box, unit in cells.values())
print(f"{len(cells)} cells, {named} by name, {joined} by their nets, {len(cells) - named - joined} left over")
print("cells by unit: " + ", ".join(f"{unit} {counts[unit]}" for unit in units))

# macro names
# u_classify.g_window[1].u_ram_window.u_macro gives WIN1 and
# u_bytes.u_ram_bytes_low.u_macro gives BYTES_LO.
short_words = {"WINDOW": "WIN", "LOW": "LO", "HIGH": "HI"}


def macro_name(instance):
    levels = instance.split(".")
    level = levels.index("u_macro")
    words = levels[level - 1].removeprefix("u_ram_").upper().split("_")
    index = re.search(r"\[(\d+)\]$", levels[level - 2]) if level >= 2 else None
    return "_".join(short_words.get(word, word) for word in words) + (index.group(1) if index else "")


# picture frame
# Pins are drawn as ticks outside the die, and the legend runs in a row under it.
die_width = die[2] - die[0]
tick = round(die_width * 10 / args.width)
margin = 2 * tick
units_per_pixel = (die_width + 2 * margin) / args.width
legend_text = round(12 * units_per_pixel)
frame = db.Box(die[0] - margin, die[1] - margin - 3 * legend_text, die[2] + margin, die[3] + margin)

# layers
# The viewer paints the last layer of its list on top. The clock tree and other
# cells go under the units, which they would otherwise speckle.
layout = db.Layout()
layout.dbu = 1 / units_per_micron
top = layout.create_cell("floorplan")
styles = []


def layer(colour, frame_colour=None, width=1):
    number = len(styles) + 1
    styles.append((number, colour, frame_colour or colour, width))
    return top.shapes(layout.layer(number, 0))


unit_shapes = {unit: layer(units[unit]) for unit in reversed(units)}
macro_shapes = layer(macro_fill, die_outline)
pin_edge_shapes = layer(macro_pin_edge)
core_shapes = layer(None, core_outline)
die_shapes = layer(None, die_outline, 2)
label_shapes = layer(label)

# die and core
die_shapes.insert(db.Box(*die))
core_left = min(row[0] for row in rows)
core_bottom = min(row[1] for row in rows)
core_right = max(row[2] for row in rows)
core_top = max(row[1] for row in rows) + round(site_height * units_per_micron)
core_shapes.insert(db.Box(core_left, core_bottom, core_right, core_top))

# cells
for box, unit in cells.values():
    unit_shapes[unit or "other"].insert(box)

# pins
for name, x, y, box in pins:
    port = unescape(name)
    unit = next((unit for pattern, unit in unit_of_port if re.match(pattern, port)), "other")
    half = max((box[2] - box[0]) // 2, round(units_per_pixel / 2))
    distances = [y - die[1], die[3] - y, x - die[0], die[2] - x]
    ticks = [
        db.Box(x - half, die[1] - tick, x + half, die[1]),
        db.Box(x - half, die[3], x + half, die[3] + tick),
        db.Box(die[0] - tick, y - half, die[0], y + half),
        db.Box(die[2], y - half, die[2] + tick, y + half),
    ]
    unit_shapes[unit].insert(ticks[distances.index(min(distances))])

# macros
# The SRAM has its pins along its south edge, so a macro flipped to FS has them on its
# north edge. Every name gets the height at which the longest fills 90% of a macro.
generator = db.TextGenerator.default_generator()
longest = max(len(macro_name(instance)) for instance, box, orient in macros)
name_size = 0.9 * macros[0][1].width() / generator.text("W" * longest, layout.dbu, 1.0).bbox().width()
for instance, box, orient in macros:
    macro_shapes.insert(box)
    strip = round(box.height() * 0.06)
    if orient in ("N", "FN"):
        pin_edge_shapes.insert(db.Box(box.left, box.bottom, box.right, box.bottom + strip))
    else:
        pin_edge_shapes.insert(db.Box(box.left, box.top - strip, box.right, box.top))
    text = generator.text(macro_name(instance), layout.dbu, name_size, False, 0.02 * name_size)
    text.move(box.center() - text.bbox().center())
    label_shapes.insert(text)
print(f"macro names {text.bbox().height() / units_per_pixel:.1f} pixels high")

# legend
letter_size = legend_text / generator.text("W", layout.dbu, 1.0).bbox().height()
x = die[0]
y = frame.bottom + legend_text
for unit in units:
    unit_shapes[unit].insert(db.Box(x, y, x + legend_text, y + legend_text))
    text = generator.text(unit, layout.dbu, letter_size, False, 0, -0.04 * letter_size)
    text.move(db.Vector(x + round(1.5 * legend_text), y) - text.bbox().p1)
    label_shapes.insert(text)
    x = text.bbox().right + round(1.3 * legend_text)
if x > frame.right:
    print("the legend runs past the picture")

# rendering
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.show_layout(layout, False)
view.max_hier_levels = 1
view.clear_layers()
for number, colour, frame_colour, width in styles:
    node = lay.LayerPropertiesNode()
    node.source = f"{number}/0@1"
    node.frame_color = int(frame_colour[1:], 16)
    node.fill_color = int((colour or frame_colour)[1:], 16)
    node.dither_pattern = 1 if colour is None else 0
    node.width = width
    view.insert_layer(view.end_layers(), node)

height = round(args.width * frame.height() / frame.width())
view.save_image_with_options(args.out, args.width, height, 0, 3, 0, frame.to_dtype(layout.dbu))
print(f"wrote {args.out}, {args.width} x {height}")
