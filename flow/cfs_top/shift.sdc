# Rosinweed-CFS top, scan shift mode
# Times in ps, capacitance in fF.

source /opt/signoff/sdc.tcl

set shift_period 10000

# Both clocks at the shift rate
create_clock -name clk -period $shift_period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]
create_clock -name ring_clk -period $shift_period [get_ports ring_clk]
set_clock_uncertainty -setup 28 [get_clocks ring_clk]
set_clock_uncertainty -hold 10 [get_clocks ring_clk]

# Drivers and loads outside the block
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [all_inputs]
set_load 5 [all_outputs]

# Slew limit at every pin
# The partitions' views give their pins no limit, so nets into the slices were left unbuffered
# over 800 um with 2.2 ns of slew at the pin. The kit's own cell limit of 320 ps now holds there too.
set_max_transition 320 [current_design]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAMs have only a typical view, so they get twice the derate.
set_timing_derate -cell_delay -early 0.90 [get_cells -quiet -hierarchical -filter "ref_name =~ fakeram*"]
set_timing_derate -cell_delay -late 1.10 [get_cells -quiet -hierarchical -filter "ref_name =~ fakeram*"]

set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]
set budget [expr {0.40 * $shift_period}]

# Core-domain ports
# Chains 0 to 7 are on the core clock and chain 8 on the ring clock.
set core_inputs [get_ports {smp_valid* smp_data* smp_first* req_valid req_data* out_credit scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_outputs [get_ports {smp_ready* req_ready out_valid out_data* out_active scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core -max $budget $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max $budget $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# Scan enable
# scan_en falls before each capture pulse and rises after it, and drives scan flops and clock
# gates of both clocks, so it is timed as an input of both.
set_input_delay {*}$core -max $budget [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]
set_input_delay {*}$ring -max $budget -add_delay [get_ports scan_en]
set_input_delay {*}$ring -min 0 -add_delay [get_ports scan_en]

# Ring-domain ports
set_input_delay {*}$ring -max $budget [get_ports {ring_in_valid ring_in_data* scan_in[8]}]
set_input_delay {*}$ring -min 0 [get_ports {ring_in_valid ring_in_data* scan_in[8]}]
set_output_delay {*}$ring -max $budget [get_ports {ring_in_ready ring_out_valid ring_out_data* scan_out[8]}]
set_output_delay {*}$ring -min 0 [get_ports {ring_in_ready ring_out_valid ring_out_data* scan_out[8]}]

# Asynchronous resets
# Each reset enters a two-flop synchronizer, so only a bound of one period of its clock is kept.
set_max_delay $shift_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay $shift_period -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]

# Ring and core crossings
# Chains never mix the two clocks, so the only paths between them are the handshakes, bounded as in functional mode.
set_max_delay $shift_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay $shift_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
