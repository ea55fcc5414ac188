include = "signoff/cfs_top.limits.toml"
design = "designs/cfs_top.json"
patience = 3

[files]
synth = "build/flow/cfs_top/results/1_2_yosys.v"
odb = "build/flow/cfs_top/results/6_final.odb"
gds = "build/flow/cfs_top/results/6_final.gds"

# Partitions, from their own flows and the views written for the top
[[macro]]
name = "cfs_slice"
lef = "build/flow/cfs_top/views/cfs_slice.lef"
gds = "build/flow/cfs_slice/results/6_final.gds"
lib = { slow = "build/flow/cfs_top/views/cfs_slice_ss.lib", typical = "build/flow/cfs_top/views/cfs_slice_tt.lib", fast = "build/flow/cfs_top/views/cfs_slice_ff.lib" }
report = "build/signoff/cfs_slice/report.json"

[[macro]]
name = "cfs_encoder"
lef = "build/flow/cfs_top/views/cfs_encoder.lef"
gds = "build/flow/cfs_encoder/results/6_final.gds"
lib = { slow = "build/flow/cfs_top/views/cfs_encoder_ss.lib", typical = "build/flow/cfs_top/views/cfs_encoder_tt.lib", fast = "build/flow/cfs_top/views/cfs_encoder_ff.lib" }
report = "build/signoff/cfs_encoder/report.json"

# SRAMs inside the partitions, with the project's own models
[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.v"]

# Modes
[[mode]]
name = "func"
sdc = ["flow/cfs_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/cfs_top/shift.sdc"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop of the top for a scan flop before placement and stitches its chain between the partitions' chains after it"

# Supply bumps
# A checkerboard of VDD and VSS bumps at a 50 um pitch, each a 16 um pad over the M9 straps.
# The points are written by 'make -f flow/Makefile.top bumps-top' and must be renewed whenever
# the die changes.
[power]
sources.VDD = [["M9", 38.300, 31.820], ["M9", 146.300, 31.820], ["M9", 135.500, 31.820], ["M9", 243.500, 31.820], ["M9", 232.700, 31.820], ["M9", 340.700, 31.820], ["M9", 437.900, 31.820], ["M9", 545.900, 31.820], ["M9", 535.100, 31.820], ["M9", 643.100, 31.820], ["M9", 632.300, 31.820], ["M9", 740.300, 31.820], ["M9", 92.300, 81.820], ["M9", 81.500, 81.820], ["M9", 189.500, 81.820], ["M9", 286.700, 81.820], ["M9", 394.700, 81.820], ["M9", 383.900, 81.820], ["M9", 491.900, 81.820], ["M9", 481.100, 81.820], ["M9", 589.100, 81.820], ["M9", 686.300, 81.820], ["M9", 794.300, 81.820], ["M9", 783.500, 81.820], ["M9", 38.300, 131.820], ["M9", 146.300, 131.820], ["M9", 135.500, 131.820], ["M9", 243.500, 131.820], ["M9", 232.700, 131.820], ["M9", 340.700, 131.820], ["M9", 437.900, 131.820], ["M9", 545.900, 131.820], ["M9", 535.100, 131.820], ["M9", 643.100, 131.820], ["M9", 632.300, 131.820], ["M9", 740.300, 131.820], ["M9", 92.300, 181.820], ["M9", 81.500, 181.820], ["M9", 189.500, 181.820], ["M9", 286.700, 181.820], ["M9", 394.700, 181.820], ["M9", 383.900, 181.820], ["M9", 491.900, 181.820], ["M9", 481.100, 181.820], ["M9", 589.100, 181.820], ["M9", 686.300, 181.820], ["M9", 794.300, 181.820], ["M9", 783.500, 181.820], ["M9", 38.300, 231.820], ["M9", 146.300, 231.820], ["M9", 135.500, 231.820], ["M9", 243.500, 231.820], ["M9", 232.700, 231.820], ["M9", 340.700, 231.820], ["M9", 437.900, 231.820], ["M9", 545.900, 231.820], ["M9", 535.100, 231.820], ["M9", 643.100, 231.820], ["M9", 632.300, 231.820], ["M9", 740.300, 231.820], ["M9", 92.300, 281.820], ["M9", 81.500, 281.820], ["M9", 189.500, 281.820], ["M9", 286.700, 281.820], ["M9", 394.700, 281.820], ["M9", 383.900, 281.820], ["M9", 491.900, 281.820], ["M9", 481.100, 281.820], ["M9", 589.100, 281.820], ["M9", 686.300, 281.820], ["M9", 794.300, 281.820], ["M9", 783.500, 281.820], ["M9", 38.300, 331.820], ["M9", 146.300, 331.820], ["M9", 135.500, 331.820], ["M9", 243.500, 331.820], ["M9", 232.700, 331.820], ["M9", 340.700, 331.820], ["M9", 437.900, 331.820], ["M9", 545.900, 331.820], ["M9", 535.100, 331.820], ["M9", 643.100, 331.820], ["M9", 632.300, 331.820], ["M9", 740.300, 331.820], ["M9", 92.300, 381.820], ["M9", 81.500, 381.820], ["M9", 189.500, 381.820], ["M9", 286.700, 381.820], ["M9", 394.700, 381.820], ["M9", 383.900, 381.820], ["M9", 491.900, 381.820], ["M9", 481.100, 381.820], ["M9", 589.100, 381.820], ["M9", 686.300, 381.820], ["M9", 794.300, 381.820], ["M9", 783.500, 381.820]]
sources.VSS = [["M9", 89.100, 31.820], ["M9", 186.300, 31.820], ["M9", 294.300, 31.820], ["M9", 283.500, 31.820], ["M9", 391.500, 31.820], ["M9", 380.700, 31.820], ["M9", 488.700, 31.820], ["M9", 585.900, 31.820], ["M9", 693.900, 31.820], ["M9", 683.100, 31.820], ["M9", 791.100, 31.820], ["M9", 45.900, 81.820], ["M9", 35.100, 81.820], ["M9", 143.100, 81.820], ["M9", 132.300, 81.820], ["M9", 240.300, 81.820], ["M9", 337.500, 81.820], ["M9", 445.500, 81.820], ["M9", 434.700, 81.820], ["M9", 542.700, 81.820], ["M9", 531.900, 81.820], ["M9", 639.900, 81.820], ["M9", 737.100, 81.820], ["M9", 89.100, 131.820], ["M9", 186.300, 131.820], ["M9", 294.300, 131.820], ["M9", 283.500, 131.820], ["M9", 391.500, 131.820], ["M9", 380.700, 131.820], ["M9", 488.700, 131.820], ["M9", 585.900, 131.820], ["M9", 693.900, 131.820], ["M9", 683.100, 131.820], ["M9", 791.100, 131.820], ["M9", 45.900, 181.820], ["M9", 35.100, 181.820], ["M9", 143.100, 181.820], ["M9", 132.300, 181.820], ["M9", 240.300, 181.820], ["M9", 337.500, 181.820], ["M9", 445.500, 181.820], ["M9", 434.700, 181.820], ["M9", 542.700, 181.820], ["M9", 531.900, 181.820], ["M9", 639.900, 181.820], ["M9", 737.100, 181.820], ["M9", 89.100, 231.820], ["M9", 186.300, 231.820], ["M9", 294.300, 231.820], ["M9", 283.500, 231.820], ["M9", 391.500, 231.820], ["M9", 380.700, 231.820], ["M9", 488.700, 231.820], ["M9", 585.900, 231.820], ["M9", 693.900, 231.820], ["M9", 683.100, 231.820], ["M9", 791.100, 231.820], ["M9", 45.900, 281.820], ["M9", 35.100, 281.820], ["M9", 143.100, 281.820], ["M9", 132.300, 281.820], ["M9", 240.300, 281.820], ["M9", 337.500, 281.820], ["M9", 445.500, 281.820], ["M9", 434.700, 281.820], ["M9", 542.700, 281.820], ["M9", 531.900, 281.820], ["M9", 639.900, 281.820], ["M9", 737.100, 281.820], ["M9", 89.100, 331.820], ["M9", 186.300, 331.820], ["M9", 294.300, 331.820], ["M9", 283.500, 331.820], ["M9", 391.500, 331.820], ["M9", 380.700, 331.820], ["M9", 488.700, 331.820], ["M9", 585.900, 331.820], ["M9", 693.900, 331.820], ["M9", 683.100, 331.820], ["M9", 791.100, 331.820], ["M9", 45.900, 381.820], ["M9", 35.100, 381.820], ["M9", 143.100, 381.820], ["M9", 132.300, 381.820], ["M9", 240.300, 381.820], ["M9", 337.500, 381.820], ["M9", 445.500, 381.820], ["M9", 434.700, 381.820], ["M9", 542.700, 381.820], ["M9", 531.900, 381.820], ["M9", 639.900, 381.820], ["M9", 737.100, 381.820]]

# Reset pins
# Each raw reset pin enters only its two-flop synchronizer, whose output is the synchronous reset
# of its domain at every level.
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
reason = "asynchronous reset pins, synchronized into clk and ring_clk at the top"

# Register ring crossings of the top's own station
[[crossing]]
scheme = "synchroniser"
from = ["u_registers.top_station.read_acknowledge_core", "u_registers.top_station.read_request", "u_registers.top_station.write_acknowledge_core", "u_registers.top_station.write_request"]
reason = "request and acknowledge toggles of the ring station's read and write handshakes"

# The hold register changes only between a synchronized request and its acknowledge, and the ring
# side copies it only once the synchronized acknowledge has arrived.
[[crossing]]
scheme = "qualified"
from = ["u_registers.top_station.hold"]
reason = "core values held for the ring side, taken when the synchronized read acknowledge arrives"

# The ring side loads the write word and its code only while no write is in flight, and the core
# applies them on the edge of the synchronized write request.
[[crossing]]
scheme = "qualified"
from = ["u_registers.top_station.write_value", "u_registers.top_station.write_code"]
reason = "ring write word and target, held until the synchronized write request has been acknowledged"
