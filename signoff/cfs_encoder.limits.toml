# Rosinweed-CFS encoder partition: the specification's limits

kind = "block"
kit = "asap7"
cells = 40000

[limits]
ir_drop_pct = 0.75

[routing]
top_layer = "M6"

[power.macro_mw]
fakeram7_64x256 = 4.0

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
