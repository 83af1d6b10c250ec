#!/usr/bin/env python3
"""Copies a hopak_sqt GDS with one sg13g2_nand2_1 instance moved one site east."""

import sys

import klayout.db as db

CELL = "sg13g2_nand2_1"
SITE_UM = 0.48

source, target = sys.argv[1], sys.argv[2]
layout = db.Layout()
layout.read(source)
top = layout.top_cell()

# the lowest instance of the cell, and of those the westmost
instances = [instance for instance in top.each_inst() if instance.cell.name == CELL]
if not instances:
    sys.exit(f"{source}: no {CELL} in {top.name}")
instance = min(instances, key=lambda item: (item.trans.disp.y, item.trans.disp.x))
before = instance.dtrans.disp
instance.transform(db.Trans(round(SITE_UM / layout.dbu), 0))

save = db.SaveLayoutOptions()
save.format = "GDS2"
save.gds2_write_timestamps = False
layout.write(target, save)
print(f"{CELL} at ({before.x:.3f}, {before.y:.3f}) moved to ({instance.dtrans.disp.x:.3f}, {instance.dtrans.disp.y:.3f})")
