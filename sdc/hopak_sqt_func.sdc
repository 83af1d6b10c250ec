# hopak_sqt functional mode

# clocks
create_clock -name clk -period 9.71 [get_ports clk]
# axi_clk is clk divided by two at the chip's clock generator and arrives edge-aligned, so the two
# clocks are timed together and no path between them is cut.
create_clock -name axi_clk -period 19.42 -waveform {0 9.71} [get_ports axi_clk]
set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Scan shift and the reset bypass are off in functional use.
set_case_analysis 0 [get_ports scan_en]
# Same reason as scan_en: the reset synchronizers are in circuit only with scan_mode low.
set_case_analysis 0 [get_ports scan_mode]

# drivers and loads, in the Liberty's pF
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# Port budgets count from the mean clock arrival at the registers once the tree is built.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set host_outside [at_mean_arrival axi_clk]

# MAC receive ports
set mac_inputs [get_ports mac*]
set_input_delay {*}$core_outside -max 3.9 $mac_inputs
set_input_delay {*}$core_outside -min 0.0 $mac_inputs

# transmit pass-through
set_input_delay {*}$core_outside -max 4.9 [get_ports tx_in_*]
set_input_delay {*}$core_outside -min 0.0 [get_ports tx_in_*]
set_output_delay {*}$core_outside -max 4.9 [get_ports tx_out_*]
set_output_delay {*}$core_outside -min 0.0 [get_ports tx_out_*]

# verdict record
set_output_delay {*}$core_outside -max 4.4 [get_ports verdict_*]
set_output_delay {*}$core_outside -min 0.0 [get_ports verdict_*]

# AXI4-Lite slave
set host_inputs [get_ports s_axi_* -filter "direction == input"]
set host_outputs [get_ports s_axi_* -filter "direction == output"]
set_input_delay {*}$host_outside -max 8.7 $host_inputs
set_input_delay {*}$host_outside -min 0.0 $host_inputs
set_output_delay {*}$host_outside -max 8.7 $host_outputs
set_output_delay {*}$host_outside -min 0.0 $host_outputs

# scan ports
# They carry no data in functional use, but once the chains are stitched their ends are
# functional flops. Half a core period each way keeps them timed without pulling those flops
# to the pins.
set_input_delay {*}$core_outside -max 4.85 [get_ports scan_in*]
set_input_delay {*}$core_outside -min 0.0 [get_ports scan_in*]
set_output_delay {*}$core_outside -max 4.85 [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0.0 [get_ports scan_out*]

# asynchronous resets
# rst_n only reaches the two flops of its synchronizer, which sit by the pin. Its assertion is
# bounded to 4 ns so the synchronizer stays there.
set_max_delay 4.0 -ignore_clock_latency -from [get_ports rst_n]
# The synchronizer retimes the release, so the raw pin has no removal window to keep.
set_false_path -hold -from [get_ports rst_n]
# axi_rst_n feeds the synchronizer of the AXI4-Lite side by the west pins, bounded alike.
set_max_delay 4.0 -ignore_clock_latency -from [get_ports axi_rst_n]
# Same reason as rst_n: its release is retimed on axi_clk.
set_false_path -hold -from [get_ports axi_rst_n]
