# HOPAK-SQT sign-off configuration of the base outline
include = "signoff/hopak_sqt_block.toml"

# Release 1.3 holds standard-cell area and workload power at least 4% and 3% below release
# 1.2 (719,375 um2 and 45.32 mW in the base): 0.96 x 719,375 and 0.97 x 45.32, rounded down.
[[goal]]
figure = "cell_area_um2"
max = 690600

[[goal]]
figure = "power_mw"
max = 43.96
