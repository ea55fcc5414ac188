# Rosinweed-CFS encoder, scan shift mode
# Times in ps, capacitance in fF.

source /opt/signoff/sdc.tcl

set core_period 10000
set ring_period 10000

# Core clock
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# Register ring clock
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 28 [get_clocks ring_clk]
set_clock_uncertainty -hold 10 [get_clocks ring_clk]

# Drivers and loads outside the block
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [all_inputs]
set_load 5 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAMs have only a typical view, so they get twice the derate.
set_timing_derate -cell_delay -early 0.90 [get_cells -quiet -hierarchical -filter "ref_name =~ fakeram*"]
set_timing_derate -cell_delay -late 1.10 [get_cells -quiet -hierarchical -filter "ref_name =~ fakeram*"]

set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# Sample streams from the top, west edge
# The top's own input budget is 45%, and its wire to the encoder takes another 5%.
set stream_inputs [get_ports {smp_valid* smp_data* smp_first*}]
set_input_delay {*}$core -max [expr {0.50 * $core_period}] $stream_inputs
set_input_delay {*}$core -min 0 $stream_inputs
set_output_delay {*}$core -max [expr {0.50 * $core_period}] [get_ports smp_ready*]
set_output_delay {*}$core -min 0 [get_ports smp_ready*]

# Write links and event reports, east edge
# Both ends are registers at the pins, and the top's wire takes the other 40% of the period.
set link_outputs [get_ports {wl_valid* wl_kind* wl_event* wl_group* wl_addr* wl_data* ev_start ev_done ev_dropped ev_buffer}]
set_output_delay {*}$core -max [expr {0.70 * $core_period}] $link_outputs
set_output_delay {*}$core -min 0 $link_outputs
set_input_delay {*}$core -max [expr {0.70 * $core_period}] [get_ports buf_free*]
set_input_delay {*}$core -min 0 [get_ports buf_free*]

# Core reset, south edge
set_input_delay {*}$core -max [expr {0.70 * $core_period}] [get_ports core_reset]
set_input_delay {*}$core -min 0 [get_ports core_reset]

# Register ring and its reset, south edge
set ring_inputs [get_ports {ring_in_valid ring_in_data* ring_reset}]
set_input_delay {*}$ring -max [expr {0.40 * $ring_period}] $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set ring_outputs [get_ports {ring_out_valid ring_out_data*}]
set_output_delay {*}$ring -max [expr {0.40 * $ring_period}] $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs

# Scan ports, south edge
# Chains 0 to 7 shift on clk and chain 8 on ring_clk.
set core_scan_inputs [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core -max [expr {0.40 * $core_period}] $core_scan_inputs
set_input_delay {*}$core -min 0 $core_scan_inputs
set_output_delay {*}$core -max [expr {0.40 * $core_period}] $core_scan_outputs
set_output_delay {*}$core -min 0 $core_scan_outputs
# scan_en falls before each capture pulse and rises after it, and drives scan flops and clock
# gates of both clocks, so it is timed as an input of both.
set_input_delay {*}$ring -max [expr {0.40 * $ring_period}] -add_delay [get_ports scan_en]
set_input_delay {*}$ring -min 0 -add_delay [get_ports scan_en]
set_input_delay {*}$ring -max [expr {0.40 * $ring_period}] [get_ports {scan_in[8]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$ring -max [expr {0.40 * $ring_period}] [get_ports {scan_out[8]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[8]}]

# Ring and core crossings
# Register values cross through handshakes with two-flop synchronizers, so each crossing keeps a one-period bound of the core clock.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
