# HOPAK-SQT revised outline: run with -D variant=rev
include = "signoff/hopak_sqt_block.toml"

# Release 1.3 holds standard-cell area and workload power at least 4% and 3% below release
# 1.2 (726,159 um2 and 45.22 mW in the revision): 0.96 x 726,159 and 0.97 x 45.22, rounded down.
[[goal]]
figure = "cell_area_um2"
max = 697100

[[goal]]
figure = "power_mw"
max = 43.86

# The revision is laid out again from the base's scan-inserted netlist, so only the
# layout's own cells may differ from it, and every port keeps its edge and place in line.
[frozen]
start = "build/layout/base/5_scan_stitch.def"
keep = ["logic", "pin_order"]
reason = "logic: the netlist of the base is frozen once scan is stitched, and the revision adds only port buffers, clock trees, repair and hold cells to it; pin_order: the chip routes to either outline, so every pin stays on its edge in the base's order"
