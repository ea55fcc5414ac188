# Rosinweed-CFS top level: the specification's limits

kind = "block"
kit = "asap7"
cells = 18000

[limits]
ir_drop_pct = 2.25

[routing]
top_layer = "M7"

# Core clock
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.010, 0.028]

# Register ring clock
[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.010, 0.028]

# Scan shift, both clocks
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.028]

# Sample streams
[[timing.port]]
name = ["smp_*"]
modes = ["func"]
input_pct = [0, 45]
output_pct = [0, 45]

# Requests
[[timing.port]]
name = ["req_*"]
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

# Sample output and its credits
[[timing.port]]
name = ["out_*"]
modes = ["func"]
input_pct = [0, 42]
output_pct = [0, 42]

# Register ring
[[timing.port]]
name = ["ring_in*", "ring_out*"]
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

# Other ports
[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

# Drivers and loads outside the block
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Throughput and latency from the workload run
[[goal]]
figure = "bench_unsteered_points_per_1024"
min = 1024

[[goal]]
figure = "bench_steered40_points_per_1024"
min = 960

[[goal]]
figure = "bench_latency_cycles"
max = 14
