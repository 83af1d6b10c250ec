# HOPAK-SQT sign-off settings shared by both outlines; the variant selects the outline
include = ["signoff/hopak_sqt.limits.toml", "signoff/hopak_sqt_faults.toml"]
name = "hopak_sqt-$variant"
design = "design.json"

# axi_clk is clk divided by two at the clock generator and arrives edge-aligned
related_clocks = [["clk", "axi_clk"]]

[[mode]]
name = "func"
sdc = ["sdc/hopak_sqt_func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/hopak_sqt_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"
model = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
         "tb/sram_macro_model.sv"]

[[crossing]]
scheme = "reset"
from = ["rst_n", "axi_rst_n"]
modes = ["func"]
reason = "each reset pin is asserted asynchronously and released through its own two-stage synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n", "axi_rst_n"]
modes = ["shift"]
reason = "scan mode bypasses the reset synchronizers, so the pins hold the registers' resets directly and do not change while shifting"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops and stitched into eight chains in the layout flow"

# structure
[[allow]]
what = "latch"
names = ["scan_lockup_2"]
reason = "lockup latch between the clk and axi_clk flops of scan chain 2, so the chain crosses the two trees without a hold race in shift"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the slave answers only OKAY (0) and SLVERR (2), so bit 0 of each response is always 0"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_wstrb",
         "s_axi_wdata[2]", "s_axi_wdata[3]", "s_axi_wdata[4]", "s_axi_wdata[5]", "s_axi_wdata[6]",
         "s_axi_wdata[7]", "s_axi_wdata[8]", "s_axi_wdata[9]", "s_axi_wdata[10]", "s_axi_wdata[11]",
         "s_axi_wdata[12]", "s_axi_wdata[13]", "s_axi_wdata[14]", "s_axi_wdata[15]", "s_axi_wdata[26]",
         "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]"]
reason = "registers are whole words: address bits 1:0 and the byte strobes are ignored, and COMMAND, the only writable register, uses data bits 1:0 and 25:16"

# Shift mode times every port at 25 MHz; the tester holds the functional ports still
# and applies scan_in and strobes scan_out a quarter period from the edge.
[[timing.port]]
name = "mac*"
modes = ["shift"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = "tx_in_*"
modes = ["shift"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = "tx_out_*"
modes = ["shift"]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "verdict_*"
modes = ["shift"]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "s_axi_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# In functional mode the chain ends are ordinary flops, timed at half a core period.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 4.85]
output_ns = [0.0, 4.85]

# The kit's extra DRC rules take up to 98 minutes a deck on this 7.4 mm2 die, so a whole run
# leaves them out, as a release run does above 10,000 cells, and make drc-extra runs them alone.
# The main rule deck runs in full.
[decks]
extra_rules = false

[vars]
variant = "base"

[files]
synth = "build/synth/hopak_sqt.v"
def = "build/layout/$variant-eco/final.def"
gds = "build/layout/$variant-eco/final.gds"

# A stream command enters within 41 cycles of being taken under line-rate traffic (interface,
# FIFOs and arbitration), and the bench reports the longest wait that it measured while the
# traffic around a command kept to line rate.
[[goal]]
figure = "bench_max_line_rate_command_wait_cycles"
max = 41

# Release 1.3 recovers area and power and gives no timing margin away for them. The spare
# pool's reach of 200 um is derived from 1.1 ns of setup slack at slow (specification, Reach
# and placement), and hold keeps the 0.05 ns that the extracted repair aims at.
[[goal]]
figure = "setup_slack_func_slow_1p08V_125C_ns"
min = 1.1

[[goal]]
figure = "hold_slack_ns"
min = 0.05
