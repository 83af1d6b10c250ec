"""Small picture of the routed layout, drawn from its GDS."""

import argparse

import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--width", type=int, default=1000)
args = parser.parse_args()

# routing layers only, one colour a layer, so the picture stays small
# Metal5 carries the most wire, the pass-through among it, so the lower layers are drawn over it.
layers = {
    "Metal5": ((67, 0), "#c58fdc"),
    "Metal4": ((50, 0), "#d18a1f"),
    "Metal3": ((30, 0), "#2aa84a"),
    "Metal2": ((10, 0), "#3b6fd6"),
    "TopMetal1": ((126, 0), "#9a9a9a"),
}

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("inst-visible", "false")
view.load_layout(args.gds, True)
view.clear_layers()
for name, ((layer, datatype), colour) in layers.items():
    node = lay.LayerPropertiesNode()
    node.source = f"{layer}/{datatype}@1"
    node.name = name
    node.frame_color = int(colour[1:], 16)
    node.fill_color = int(colour[1:], 16)
    node.dither_pattern = 1 if name == "TopMetal1" else 0
    node.transparent = False
    view.insert_layer(view.end_layers(), node)

# The top cell's wires and one level below it, where the macros' own metal shows their outline
view.min_hier_levels = 0
view.max_hier_levels = 1
box = view.active_cellview().cell.dbbox()
height = round(args.width * box.height() / box.width())
view.resize(args.width, height)
view.zoom_box(box)
view.save_image(args.out, args.width, height)
print(f"wrote {args.out}, {args.width} x {height}")
