# Rosinweed-CFS top, functional mode
# Times in ps, capacitance in fF.

source /opt/signoff/sdc.tcl

set core_period 943
set ring_period 20000

# Core clock
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# Register ring clock
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 28 [get_clocks ring_clk]
set_clock_uncertainty -hold 10 [get_clocks ring_clk]

# Scan held off
# Holds the functional path through every scan mux and keeps the clock gates' test pins low.
set_case_analysis 0 [get_ports scan_en]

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

# Sample streams, west edge
set_input_delay {*}$core -max [expr {0.45 * $core_period}] [get_ports {smp_valid* smp_data* smp_first*}]
set_input_delay {*}$core -min 0 [get_ports {smp_valid* smp_data* smp_first*}]
set_output_delay {*}$core -max [expr {0.45 * $core_period}] [get_ports smp_ready*]
set_output_delay {*}$core -min 0 [get_ports smp_ready*]

# Requests, east edge
# Closed at the ECO revision's 50% already, because the ECO may not touch the clock tree to recover it.
set_input_delay {*}$core -max [expr {0.50 * $core_period}] [get_ports {req_valid req_data*}]
set_input_delay {*}$core -min 0 [get_ports {req_valid req_data*}]
set_output_delay {*}$core -max [expr {0.40 * $core_period}] [get_ports req_ready]
set_output_delay {*}$core -min 0 [get_ports req_ready]

# Sample output, east edge
# Closed at the ECO revision's 52% for the same reason.
set_output_delay {*}$core -max [expr {0.52 * $core_period}] [get_ports {out_valid out_data* out_active}]
set_output_delay {*}$core -min 0 [get_ports {out_valid out_data* out_active}]
set_input_delay {*}$core -max [expr {0.42 * $core_period}] [get_ports out_credit]
set_input_delay {*}$core -min 0 [get_ports out_credit]

# Register ring, south edge
set_input_delay {*}$ring -max [expr {0.40 * $ring_period}] [get_ports {ring_in_valid ring_in_data*}]
set_input_delay {*}$ring -min 0 [get_ports {ring_in_valid ring_in_data*}]
set_output_delay {*}$ring -max [expr {0.40 * $ring_period}] [get_ports {ring_in_ready ring_out_valid ring_out_data*}]
set_output_delay {*}$ring -min 0 [get_ports {ring_in_ready ring_out_valid ring_out_data*}]

# Scan ports, south edge
# Chains 0 to 7 are on the core clock and chain 8 on the ring clock.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core -max [expr {0.40 * $core_period}] $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
# In this mode scan_en is 0, so every flop that scan_in reaches takes its D input and scan_in
# changes no state: its setup is checked one period later, and its hold as it is. The input stays
# clocked (a false path would make it an unbounded crossing). The bench drives random words on
# scan_in while scan_en is low and checks every output against the reference model
# (tb/cfs_tb.sv); shift.sdc times these paths at the shift clock. Before this, the encoder's first
# scan flops missed setup by 38 ps from scan_in[6] at the slow corner, and by 123 ps once the
# encoder's clock was brought to the top's registers (runs/top-route-5.rst, review row S24).
set_multicycle_path -setup 2 -from $core_scan_in
set_multicycle_path -hold 1 -from $core_scan_in
set_output_delay {*}$core -max [expr {0.40 * $core_period}] $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$ring -max [expr {0.40 * $ring_period}] [get_ports {scan_in[8]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$ring -max [expr {0.40 * $ring_period}] [get_ports {scan_out[8]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[8]}]


# Asynchronous resets
# Each reset enters a two-flop synchronizer, so only a bound of one period of its clock is kept.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay $ring_period -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]

# Ring and core crossings
# Register values cross through four-phase handshakes with two-flop synchronizers, so each crossing keeps a one-period bound of the receiving clock.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
