# HOPAK-SQT revised outline: run with -D variant=rev
include = "signoff/hopak_sqt.toml"

# The revision is laid out again from the base's scan-inserted netlist, so only the
# layout's own cells may differ from it, and every port keeps its edge and place in line.
[frozen]
start = "build/layout/base/5_scan_stitch.def"
keep = ["logic", "pin_order"]
reason = "logic: the netlist of the base is frozen once scan is stitched, and the revision adds only port buffers, clock trees, repair and hold cells to it; pin_order: the chip routes to either outline, so every pin stays on its edge in the base's order"
