# hopak_sqt scan shift mode

# clocks
create_clock -name clk -period 40.0 [get_ports clk]
# The tester drives both clock pins at 25 MHz in phase. Chains that cross from clk to axi_clk flops
# do so through a lockup latch, so the clocks stay timed together here too.
create_clock -name axi_clk -period 40.0 [get_ports axi_clk]
set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Shift: every scan flop takes its scan input and every clock gate is held open.
set_case_analysis 1 [get_ports scan_en]
# scan_mode bypasses the reset synchronizers, so rst_n and axi_rst_n reach the flops directly.
set_case_analysis 1 [get_ports scan_mode]

# drivers and loads, in the Liberty's pF
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set host_outside [at_mean_arrival axi_clk]

# scan chains
# The tester applies scan_in and strobes scan_out a quarter period from the edge, which leaves
# 20 ns for the wires between the south pins and the chain ends, wherever the stitch puts them.
set_input_delay {*}$core_outside -max 10.0 [get_ports scan_in*]
set_input_delay {*}$core_outside -min 0.0 [get_ports scan_in*]
set_output_delay {*}$core_outside -max 10.0 [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0.0 [get_ports scan_out*]

# functional ports
# They hold still during shift. The same quarter period each way keeps the paths to and from
# their flops timed in this mode, so no endpoint is left unconstrained.
set core_inputs [get_ports {mac* tx_in_*}]
set core_outputs [get_ports {tx_out_* verdict_*}]
set_input_delay {*}$core_outside -max 10.0 $core_inputs
set_input_delay {*}$core_outside -min 0.0 $core_inputs
set_output_delay {*}$core_outside -max 10.0 $core_outputs
set_output_delay {*}$core_outside -min 0.0 $core_outputs

set host_inputs [get_ports s_axi_* -filter "direction == input"]
set host_outputs [get_ports s_axi_* -filter "direction == output"]
set_input_delay {*}$host_outside -max 10.0 $host_inputs
set_input_delay {*}$host_outside -min 0.0 $host_inputs
set_output_delay {*}$host_outside -max 10.0 $host_outputs
set_output_delay {*}$host_outside -min 0.0 $host_outputs

# asynchronous resets
# With scan_mode high each reset pin drives its whole domain's flops through the bypass and the
# reset tree. The tester moves it only between shift bursts, so a quarter period bounds that tree.
set_max_delay 10.0 -ignore_clock_latency -from [get_ports rst_n]
# The tester never releases a reset next to a shift edge, so there is no removal window to keep.
set_false_path -hold -from [get_ports rst_n]
# axi_rst_n reaches the axi_clk flops the same way and is bounded alike.
set_max_delay 10.0 -ignore_clock_latency -from [get_ports axi_rst_n]
# Same reason as rst_n.
set_false_path -hold -from [get_ports axi_rst_n]
