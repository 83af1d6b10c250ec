# HOPAK-SQT revised outline, release 1.4: run with -D variant=rev
include = "signoff/hopak_sqt_block.toml"

# Release 1.4 changes only the metal layers of the routed revised layout of release 1.3,
# which make builds from that release's own commit and holds to its recorded digests. The
# revision's equivalence to the base is proved between the two changed netlists by the
# project's own check.
[frozen]
start = "build/release-1.3/build/layout/rev/final.def"
keep = ["base_layers", "pins", "pin_order", "outline"]
reason = "the write gating of release 1.4 is wired from spare cells in the metal layers alone, so every cell, fill cell and pin of release 1.3 keeps its place"

# The standard-cell area goal of release 1.3 (4% below release 1.2) still holds.
[[goal]]
figure = "cell_area_um2"
max = 697100

# The recipe's dropped writes take 3.37 mW off sign-off's workload power (41.28 mW from
# 44.66), and 0.7 mW is allowed for the added gates and wire.
[[goal]]
figure = "power_mw"
max = 42.0
