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

# Reserved request bits
[[allow]]
what = "unread_input"
names = ["req_data[135]", "req_data[136]", "req_data[137]", "req_data[138]", "req_data[139]", "req_data[140]", "req_data[141]", "req_data[142]", "req_data[143]"]
reason = "req_data[143:135] are reserved, written as zero and ignored (doc/interface.rst, request word)"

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
sources.VDD = [["M9", 50.180, 46.940], ["M9", 39.380, 46.940], ["M9", 147.380, 46.940], ["M9", 136.580, 46.940], ["M9", 244.580, 46.940], ["M9", 341.780, 46.940], ["M9", 449.780, 46.940], ["M9", 438.980, 46.940], ["M9", 546.980, 46.940], ["M9", 536.180, 46.940], ["M9", 644.180, 46.940], ["M9", 741.380, 46.940], ["M9", 849.380, 46.940], ["M9", 838.580, 46.940], ["M9", 93.380, 96.940], ["M9", 201.380, 96.940], ["M9", 190.580, 96.940], ["M9", 298.580, 96.940], ["M9", 287.780, 96.940], ["M9", 395.780, 96.940], ["M9", 492.980, 96.940], ["M9", 600.980, 96.940], ["M9", 590.180, 96.940], ["M9", 698.180, 96.940], ["M9", 687.380, 96.940], ["M9", 795.380, 96.940], ["M9", 50.180, 146.940], ["M9", 39.380, 146.940], ["M9", 147.380, 146.940], ["M9", 136.580, 146.940], ["M9", 244.580, 146.940], ["M9", 341.780, 146.940], ["M9", 449.780, 146.940], ["M9", 438.980, 146.940], ["M9", 546.980, 146.940], ["M9", 536.180, 146.940], ["M9", 644.180, 146.940], ["M9", 741.380, 146.940], ["M9", 849.380, 146.940], ["M9", 838.580, 146.940], ["M9", 93.380, 196.940], ["M9", 201.380, 196.940], ["M9", 190.580, 196.940], ["M9", 298.580, 196.940], ["M9", 287.780, 196.940], ["M9", 395.780, 196.940], ["M9", 492.980, 196.940], ["M9", 600.980, 196.940], ["M9", 590.180, 196.940], ["M9", 698.180, 196.940], ["M9", 687.380, 196.940], ["M9", 795.380, 196.940], ["M9", 50.180, 246.940], ["M9", 39.380, 246.940], ["M9", 147.380, 246.940], ["M9", 136.580, 246.940], ["M9", 244.580, 246.940], ["M9", 341.780, 246.940], ["M9", 449.780, 246.940], ["M9", 438.980, 246.940], ["M9", 546.980, 246.940], ["M9", 536.180, 246.940], ["M9", 644.180, 246.940], ["M9", 741.380, 246.940], ["M9", 849.380, 246.940], ["M9", 838.580, 246.940], ["M9", 93.380, 296.940], ["M9", 201.380, 296.940], ["M9", 190.580, 296.940], ["M9", 298.580, 296.940], ["M9", 287.780, 296.940], ["M9", 395.780, 296.940], ["M9", 492.980, 296.940], ["M9", 600.980, 296.940], ["M9", 590.180, 296.940], ["M9", 698.180, 296.940], ["M9", 687.380, 296.940], ["M9", 795.380, 296.940], ["M9", 50.180, 346.940], ["M9", 39.380, 346.940], ["M9", 147.380, 346.940], ["M9", 136.580, 346.940], ["M9", 244.580, 346.940], ["M9", 341.780, 346.940], ["M9", 449.780, 346.940], ["M9", 438.980, 346.940], ["M9", 546.980, 346.940], ["M9", 536.180, 346.940], ["M9", 644.180, 346.940], ["M9", 741.380, 346.940], ["M9", 849.380, 346.940], ["M9", 838.580, 346.940], ["M9", 93.380, 396.940], ["M9", 201.380, 396.940], ["M9", 190.580, 396.940], ["M9", 298.580, 396.940], ["M9", 287.780, 396.940], ["M9", 395.780, 396.940], ["M9", 492.980, 396.940], ["M9", 600.980, 396.940], ["M9", 590.180, 396.940], ["M9", 698.180, 396.940], ["M9", 687.380, 396.940], ["M9", 795.380, 396.940]]
sources.VSS = [["M9", 100.980, 46.940], ["M9", 90.180, 46.940], ["M9", 198.180, 46.940], ["M9", 187.380, 46.940], ["M9", 295.380, 46.940], ["M9", 392.580, 46.940], ["M9", 500.580, 46.940], ["M9", 489.780, 46.940], ["M9", 597.780, 46.940], ["M9", 586.980, 46.940], ["M9", 694.980, 46.940], ["M9", 792.180, 46.940], ["M9", 46.980, 96.940], ["M9", 36.180, 96.940], ["M9", 144.180, 96.940], ["M9", 241.380, 96.940], ["M9", 349.380, 96.940], ["M9", 338.580, 96.940], ["M9", 446.580, 96.940], ["M9", 543.780, 96.940], ["M9", 651.780, 96.940], ["M9", 640.980, 96.940], ["M9", 748.980, 96.940], ["M9", 738.180, 96.940], ["M9", 846.180, 96.940], ["M9", 100.980, 146.940], ["M9", 90.180, 146.940], ["M9", 198.180, 146.940], ["M9", 187.380, 146.940], ["M9", 295.380, 146.940], ["M9", 392.580, 146.940], ["M9", 500.580, 146.940], ["M9", 489.780, 146.940], ["M9", 597.780, 146.940], ["M9", 586.980, 146.940], ["M9", 694.980, 146.940], ["M9", 792.180, 146.940], ["M9", 46.980, 196.940], ["M9", 36.180, 196.940], ["M9", 144.180, 196.940], ["M9", 241.380, 196.940], ["M9", 349.380, 196.940], ["M9", 338.580, 196.940], ["M9", 446.580, 196.940], ["M9", 543.780, 196.940], ["M9", 651.780, 196.940], ["M9", 640.980, 196.940], ["M9", 748.980, 196.940], ["M9", 738.180, 196.940], ["M9", 846.180, 196.940], ["M9", 100.980, 246.940], ["M9", 90.180, 246.940], ["M9", 198.180, 246.940], ["M9", 187.380, 246.940], ["M9", 295.380, 246.940], ["M9", 392.580, 246.940], ["M9", 500.580, 246.940], ["M9", 489.780, 246.940], ["M9", 597.780, 246.940], ["M9", 586.980, 246.940], ["M9", 694.980, 246.940], ["M9", 792.180, 246.940], ["M9", 46.980, 296.940], ["M9", 36.180, 296.940], ["M9", 144.180, 296.940], ["M9", 241.380, 296.940], ["M9", 349.380, 296.940], ["M9", 338.580, 296.940], ["M9", 446.580, 296.940], ["M9", 543.780, 296.940], ["M9", 651.780, 296.940], ["M9", 640.980, 296.940], ["M9", 748.980, 296.940], ["M9", 738.180, 296.940], ["M9", 846.180, 296.940], ["M9", 100.980, 346.940], ["M9", 90.180, 346.940], ["M9", 198.180, 346.940], ["M9", 187.380, 346.940], ["M9", 295.380, 346.940], ["M9", 392.580, 346.940], ["M9", 500.580, 346.940], ["M9", 489.780, 346.940], ["M9", 597.780, 346.940], ["M9", 586.980, 346.940], ["M9", 694.980, 346.940], ["M9", 792.180, 346.940], ["M9", 46.980, 396.940], ["M9", 36.180, 396.940], ["M9", 144.180, 396.940], ["M9", 241.380, 396.940], ["M9", 349.380, 396.940], ["M9", 338.580, 396.940], ["M9", 446.580, 396.940], ["M9", 543.780, 396.940], ["M9", 651.780, 396.940], ["M9", 640.980, 396.940], ["M9", 748.980, 396.940], ["M9", 738.180, 396.940], ["M9", 846.180, 396.940]]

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
