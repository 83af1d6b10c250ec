"""Routed DEF to GDS, with the kit's own layouts of the standard cells and the SRAM."""

import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--map", required=True, help="DEF layer and purpose to GDS layer map")
parser.add_argument("--lef", action="append", required=True)
parser.add_argument("--gds", action="append", required=True, help="layouts of the cells")
parser.add_argument("--top", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

# reader settings
# Every LEF macro of the kit names its GDS cell by FOREIGN, so the reader places the cell's
# own layout from the given GDS files and draws nothing from the LEF. Cell outlines, fences
# and placement blockages are left out, since the cells carry their own boundary.
config = db.LEFDEFReaderConfiguration()
config.dbu = 0.001
config.map_file = args.map
config.lef_files = args.lef
config.read_lef_with_def = False
config.paths_relative_to_cwd = True
config.macro_resolution_mode = 0
config.macro_layout_files = args.gds
config.produce_cell_outlines = False
config.produce_regions = False
config.produce_placement_blockages = False
config.create_other_layers = False

options = db.LoadLayoutOptions()
options.lefdef_config = config

layout = db.Layout()
layout.read(args.def_file, options)

top = layout.top_cell()
if top is None or top.name != args.top:
    sys.exit(f"expected one top cell {args.top}, found {[cell.name for cell in layout.top_cells()]}")

# Every instance must have a layout. The SRAM's GDS holds empty bit-cell placeholders of
# its own, which are cells inside the macro and not instances of the design.
used = {layout.cell(instance.cell_index).name for instance in top.each_inst()}
empty = sorted(name for name in used if layout.cell(layout.cell_by_name(name)).bbox().empty())
if empty:
    sys.exit(f"cells without a layout: {' '.join(empty[:20])}")

layers = sorted(f"{info.layer}/{info.datatype}" for info in layout.layer_infos())
print(f"{args.top}: {len(used)} cells, {sum(1 for _ in top.each_inst())} instances, layers {' '.join(layers)}")

# GDS dates are written as zero, so two runs on one DEF give the same bytes and a digest
# of the file can be reproduced.
save = db.SaveLayoutOptions()
save.format = "GDS2"
save.gds2_write_timestamps = False
layout.write(args.out, save)
print(f"wrote {args.out}")
