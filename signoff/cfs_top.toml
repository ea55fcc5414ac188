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
# A checkerboard of VDD and VSS bumps at a 50 um pitch, each a 16 um pad over the M9 straps, which
# feeds every strap of its net under it at five points along the pad.
# The points are written by 'make -f flow/Makefile.top bumps-top' and must be renewed whenever
# the die changes.
[power]
sources.VDD = [["M9", 50.180, 40.540], ["M9", 50.180, 43.740], ["M9", 50.180, 46.940], ["M9", 50.180, 50.140], ["M9", 50.180, 53.340], ["M9", 39.380, 40.540], ["M9", 39.380, 43.740], ["M9", 39.380, 46.940], ["M9", 39.380, 50.140], ["M9", 39.380, 53.340], ["M9", 147.380, 40.540], ["M9", 147.380, 43.740], ["M9", 147.380, 46.940], ["M9", 147.380, 50.140], ["M9", 147.380, 53.340], ["M9", 136.580, 40.540], ["M9", 136.580, 43.740], ["M9", 136.580, 46.940], ["M9", 136.580, 50.140], ["M9", 136.580, 53.340], ["M9", 244.580, 40.540], ["M9", 244.580, 43.740], ["M9", 244.580, 46.940], ["M9", 244.580, 50.140], ["M9", 244.580, 53.340], ["M9", 341.780, 40.540], ["M9", 341.780, 43.740], ["M9", 341.780, 46.940], ["M9", 341.780, 50.140], ["M9", 341.780, 53.340], ["M9", 449.780, 40.540], ["M9", 449.780, 43.740], ["M9", 449.780, 46.940], ["M9", 449.780, 50.140], ["M9", 449.780, 53.340], ["M9", 438.980, 40.540], ["M9", 438.980, 43.740], ["M9", 438.980, 46.940], ["M9", 438.980, 50.140], ["M9", 438.980, 53.340], ["M9", 546.980, 40.540], ["M9", 546.980, 43.740], ["M9", 546.980, 46.940], ["M9", 546.980, 50.140], ["M9", 546.980, 53.340], ["M9", 536.180, 40.540], ["M9", 536.180, 43.740], ["M9", 536.180, 46.940], ["M9", 536.180, 50.140], ["M9", 536.180, 53.340], ["M9", 644.180, 40.540], ["M9", 644.180, 43.740], ["M9", 644.180, 46.940], ["M9", 644.180, 50.140], ["M9", 644.180, 53.340], ["M9", 741.380, 40.540], ["M9", 741.380, 43.740], ["M9", 741.380, 46.940], ["M9", 741.380, 50.140], ["M9", 741.380, 53.340], ["M9", 849.380, 40.540], ["M9", 849.380, 43.740], ["M9", 849.380, 46.940], ["M9", 849.380, 50.140], ["M9", 849.380, 53.340], ["M9", 838.580, 40.540], ["M9", 838.580, 43.740], ["M9", 838.580, 46.940], ["M9", 838.580, 50.140], ["M9", 838.580, 53.340], ["M9", 93.380, 90.540], ["M9", 93.380, 93.740], ["M9", 93.380, 96.940], ["M9", 93.380, 100.140], ["M9", 93.380, 103.340], ["M9", 201.380, 90.540], ["M9", 201.380, 93.740], ["M9", 201.380, 96.940], ["M9", 201.380, 100.140], ["M9", 201.380, 103.340], ["M9", 190.580, 90.540], ["M9", 190.580, 93.740], ["M9", 190.580, 96.940], ["M9", 190.580, 100.140], ["M9", 190.580, 103.340], ["M9", 298.580, 90.540], ["M9", 298.580, 93.740], ["M9", 298.580, 96.940], ["M9", 298.580, 100.140], ["M9", 298.580, 103.340], ["M9", 287.780, 90.540], ["M9", 287.780, 93.740], ["M9", 287.780, 96.940], ["M9", 287.780, 100.140], ["M9", 287.780, 103.340], ["M9", 395.780, 90.540], ["M9", 395.780, 93.740], ["M9", 395.780, 96.940], ["M9", 395.780, 100.140], ["M9", 395.780, 103.340], ["M9", 492.980, 90.540], ["M9", 492.980, 93.740], ["M9", 492.980, 96.940], ["M9", 492.980, 100.140], ["M9", 492.980, 103.340], ["M9", 600.980, 90.540], ["M9", 600.980, 93.740], ["M9", 600.980, 96.940], ["M9", 600.980, 100.140], ["M9", 600.980, 103.340], ["M9", 590.180, 90.540], ["M9", 590.180, 93.740], ["M9", 590.180, 96.940], ["M9", 590.180, 100.140], ["M9", 590.180, 103.340], ["M9", 698.180, 90.540], ["M9", 698.180, 93.740], ["M9", 698.180, 96.940], ["M9", 698.180, 100.140], ["M9", 698.180, 103.340], ["M9", 687.380, 90.540], ["M9", 687.380, 93.740], ["M9", 687.380, 96.940], ["M9", 687.380, 100.140], ["M9", 687.380, 103.340], ["M9", 795.380, 90.540], ["M9", 795.380, 93.740], ["M9", 795.380, 96.940], ["M9", 795.380, 100.140], ["M9", 795.380, 103.340], ["M9", 50.180, 140.540], ["M9", 50.180, 143.740], ["M9", 50.180, 146.940], ["M9", 50.180, 150.140], ["M9", 50.180, 153.340], ["M9", 39.380, 140.540], ["M9", 39.380, 143.740], ["M9", 39.380, 146.940], ["M9", 39.380, 150.140], ["M9", 39.380, 153.340], ["M9", 147.380, 140.540], ["M9", 147.380, 143.740], ["M9", 147.380, 146.940], ["M9", 147.380, 150.140], ["M9", 147.380, 153.340], ["M9", 136.580, 140.540], ["M9", 136.580, 143.740], ["M9", 136.580, 146.940], ["M9", 136.580, 150.140], ["M9", 136.580, 153.340], ["M9", 244.580, 140.540], ["M9", 244.580, 143.740], ["M9", 244.580, 146.940], ["M9", 244.580, 150.140], ["M9", 244.580, 153.340], ["M9", 341.780, 140.540], ["M9", 341.780, 143.740], ["M9", 341.780, 146.940], ["M9", 341.780, 150.140], ["M9", 341.780, 153.340], ["M9", 449.780, 140.540], ["M9", 449.780, 143.740], ["M9", 449.780, 146.940], ["M9", 449.780, 150.140], ["M9", 449.780, 153.340], ["M9", 438.980, 140.540], ["M9", 438.980, 143.740], ["M9", 438.980, 146.940], ["M9", 438.980, 150.140], ["M9", 438.980, 153.340], ["M9", 546.980, 140.540], ["M9", 546.980, 143.740], ["M9", 546.980, 146.940], ["M9", 546.980, 150.140], ["M9", 546.980, 153.340], ["M9", 536.180, 140.540], ["M9", 536.180, 143.740], ["M9", 536.180, 146.940], ["M9", 536.180, 150.140], ["M9", 536.180, 153.340], ["M9", 644.180, 140.540], ["M9", 644.180, 143.740], ["M9", 644.180, 146.940], ["M9", 644.180, 150.140], ["M9", 644.180, 153.340], ["M9", 741.380, 140.540], ["M9", 741.380, 143.740], ["M9", 741.380, 146.940], ["M9", 741.380, 150.140], ["M9", 741.380, 153.340], ["M9", 849.380, 140.540], ["M9", 849.380, 143.740], ["M9", 849.380, 146.940], ["M9", 849.380, 150.140], ["M9", 849.380, 153.340], ["M9", 838.580, 140.540], ["M9", 838.580, 143.740], ["M9", 838.580, 146.940], ["M9", 838.580, 150.140], ["M9", 838.580, 153.340], ["M9", 93.380, 190.540], ["M9", 93.380, 193.740], ["M9", 93.380, 196.940], ["M9", 93.380, 200.140], ["M9", 93.380, 203.340], ["M9", 201.380, 190.540], ["M9", 201.380, 193.740], ["M9", 201.380, 196.940], ["M9", 201.380, 200.140], ["M9", 201.380, 203.340], ["M9", 190.580, 190.540], ["M9", 190.580, 193.740], ["M9", 190.580, 196.940], ["M9", 190.580, 200.140], ["M9", 190.580, 203.340], ["M9", 298.580, 190.540], ["M9", 298.580, 193.740], ["M9", 298.580, 196.940], ["M9", 298.580, 200.140], ["M9", 298.580, 203.340], ["M9", 287.780, 190.540], ["M9", 287.780, 193.740], ["M9", 287.780, 196.940], ["M9", 287.780, 200.140], ["M9", 287.780, 203.340], ["M9", 395.780, 190.540], ["M9", 395.780, 193.740], ["M9", 395.780, 196.940], ["M9", 395.780, 200.140], ["M9", 395.780, 203.340], ["M9", 492.980, 190.540], ["M9", 492.980, 193.740], ["M9", 492.980, 196.940], ["M9", 492.980, 200.140], ["M9", 492.980, 203.340], ["M9", 600.980, 190.540], ["M9", 600.980, 193.740], ["M9", 600.980, 196.940], ["M9", 600.980, 200.140], ["M9", 600.980, 203.340], ["M9", 590.180, 190.540], ["M9", 590.180, 193.740], ["M9", 590.180, 196.940], ["M9", 590.180, 200.140], ["M9", 590.180, 203.340], ["M9", 698.180, 190.540], ["M9", 698.180, 193.740], ["M9", 698.180, 196.940], ["M9", 698.180, 200.140], ["M9", 698.180, 203.340], ["M9", 687.380, 190.540], ["M9", 687.380, 193.740], ["M9", 687.380, 196.940], ["M9", 687.380, 200.140], ["M9", 687.380, 203.340], ["M9", 795.380, 190.540], ["M9", 795.380, 193.740], ["M9", 795.380, 196.940], ["M9", 795.380, 200.140], ["M9", 795.380, 203.340], ["M9", 50.180, 240.540], ["M9", 50.180, 243.740], ["M9", 50.180, 246.940], ["M9", 50.180, 250.140], ["M9", 50.180, 253.340], ["M9", 39.380, 240.540], ["M9", 39.380, 243.740], ["M9", 39.380, 246.940], ["M9", 39.380, 250.140], ["M9", 39.380, 253.340], ["M9", 147.380, 240.540], ["M9", 147.380, 243.740], ["M9", 147.380, 246.940], ["M9", 147.380, 250.140], ["M9", 147.380, 253.340], ["M9", 136.580, 240.540], ["M9", 136.580, 243.740], ["M9", 136.580, 246.940], ["M9", 136.580, 250.140], ["M9", 136.580, 253.340], ["M9", 244.580, 240.540], ["M9", 244.580, 243.740], ["M9", 244.580, 246.940], ["M9", 244.580, 250.140], ["M9", 244.580, 253.340], ["M9", 341.780, 240.540], ["M9", 341.780, 243.740], ["M9", 341.780, 246.940], ["M9", 341.780, 250.140], ["M9", 341.780, 253.340], ["M9", 449.780, 240.540], ["M9", 449.780, 243.740], ["M9", 449.780, 246.940], ["M9", 449.780, 250.140], ["M9", 449.780, 253.340], ["M9", 438.980, 240.540], ["M9", 438.980, 243.740], ["M9", 438.980, 246.940], ["M9", 438.980, 250.140], ["M9", 438.980, 253.340], ["M9", 546.980, 240.540], ["M9", 546.980, 243.740], ["M9", 546.980, 246.940], ["M9", 546.980, 250.140], ["M9", 546.980, 253.340], ["M9", 536.180, 240.540], ["M9", 536.180, 243.740], ["M9", 536.180, 246.940], ["M9", 536.180, 250.140], ["M9", 536.180, 253.340], ["M9", 644.180, 240.540], ["M9", 644.180, 243.740], ["M9", 644.180, 246.940], ["M9", 644.180, 250.140], ["M9", 644.180, 253.340], ["M9", 741.380, 240.540], ["M9", 741.380, 243.740], ["M9", 741.380, 246.940], ["M9", 741.380, 250.140], ["M9", 741.380, 253.340], ["M9", 849.380, 240.540], ["M9", 849.380, 243.740], ["M9", 849.380, 246.940], ["M9", 849.380, 250.140], ["M9", 849.380, 253.340], ["M9", 838.580, 240.540], ["M9", 838.580, 243.740], ["M9", 838.580, 246.940], ["M9", 838.580, 250.140], ["M9", 838.580, 253.340], ["M9", 93.380, 290.540], ["M9", 93.380, 293.740], ["M9", 93.380, 296.940], ["M9", 93.380, 300.140], ["M9", 93.380, 303.340], ["M9", 201.380, 290.540], ["M9", 201.380, 293.740], ["M9", 201.380, 296.940], ["M9", 201.380, 300.140], ["M9", 201.380, 303.340], ["M9", 190.580, 290.540], ["M9", 190.580, 293.740], ["M9", 190.580, 296.940], ["M9", 190.580, 300.140], ["M9", 190.580, 303.340], ["M9", 298.580, 290.540], ["M9", 298.580, 293.740], ["M9", 298.580, 296.940], ["M9", 298.580, 300.140], ["M9", 298.580, 303.340], ["M9", 287.780, 290.540], ["M9", 287.780, 293.740], ["M9", 287.780, 296.940], ["M9", 287.780, 300.140], ["M9", 287.780, 303.340], ["M9", 395.780, 290.540], ["M9", 395.780, 293.740], ["M9", 395.780, 296.940], ["M9", 395.780, 300.140], ["M9", 395.780, 303.340], ["M9", 492.980, 290.540], ["M9", 492.980, 293.740], ["M9", 492.980, 296.940], ["M9", 492.980, 300.140], ["M9", 492.980, 303.340], ["M9", 600.980, 290.540], ["M9", 600.980, 293.740], ["M9", 600.980, 296.940], ["M9", 600.980, 300.140], ["M9", 600.980, 303.340], ["M9", 590.180, 290.540], ["M9", 590.180, 293.740], ["M9", 590.180, 296.940], ["M9", 590.180, 300.140], ["M9", 590.180, 303.340], ["M9", 698.180, 290.540], ["M9", 698.180, 293.740], ["M9", 698.180, 296.940], ["M9", 698.180, 300.140], ["M9", 698.180, 303.340], ["M9", 687.380, 290.540], ["M9", 687.380, 293.740], ["M9", 687.380, 296.940], ["M9", 687.380, 300.140], ["M9", 687.380, 303.340], ["M9", 795.380, 290.540], ["M9", 795.380, 293.740], ["M9", 795.380, 296.940], ["M9", 795.380, 300.140], ["M9", 795.380, 303.340], ["M9", 50.180, 340.540], ["M9", 50.180, 343.740], ["M9", 50.180, 346.940], ["M9", 50.180, 350.140], ["M9", 50.180, 353.340], ["M9", 39.380, 340.540], ["M9", 39.380, 343.740], ["M9", 39.380, 346.940], ["M9", 39.380, 350.140], ["M9", 39.380, 353.340], ["M9", 147.380, 340.540], ["M9", 147.380, 343.740], ["M9", 147.380, 346.940], ["M9", 147.380, 350.140], ["M9", 147.380, 353.340], ["M9", 136.580, 340.540], ["M9", 136.580, 343.740], ["M9", 136.580, 346.940], ["M9", 136.580, 350.140], ["M9", 136.580, 353.340], ["M9", 244.580, 340.540], ["M9", 244.580, 343.740], ["M9", 244.580, 346.940], ["M9", 244.580, 350.140], ["M9", 244.580, 353.340], ["M9", 341.780, 340.540], ["M9", 341.780, 343.740], ["M9", 341.780, 346.940], ["M9", 341.780, 350.140], ["M9", 341.780, 353.340], ["M9", 449.780, 340.540], ["M9", 449.780, 343.740], ["M9", 449.780, 346.940], ["M9", 449.780, 350.140], ["M9", 449.780, 353.340], ["M9", 438.980, 340.540], ["M9", 438.980, 343.740], ["M9", 438.980, 346.940], ["M9", 438.980, 350.140], ["M9", 438.980, 353.340], ["M9", 546.980, 340.540], ["M9", 546.980, 343.740], ["M9", 546.980, 346.940], ["M9", 546.980, 350.140], ["M9", 546.980, 353.340], ["M9", 536.180, 340.540], ["M9", 536.180, 343.740], ["M9", 536.180, 346.940], ["M9", 536.180, 350.140], ["M9", 536.180, 353.340], ["M9", 644.180, 340.540], ["M9", 644.180, 343.740], ["M9", 644.180, 346.940], ["M9", 644.180, 350.140], ["M9", 644.180, 353.340], ["M9", 741.380, 340.540], ["M9", 741.380, 343.740], ["M9", 741.380, 346.940], ["M9", 741.380, 350.140], ["M9", 741.380, 353.340], ["M9", 849.380, 340.540], ["M9", 849.380, 343.740], ["M9", 849.380, 346.940], ["M9", 849.380, 350.140], ["M9", 849.380, 353.340], ["M9", 838.580, 340.540], ["M9", 838.580, 343.740], ["M9", 838.580, 346.940], ["M9", 838.580, 350.140], ["M9", 838.580, 353.340], ["M9", 93.380, 390.540], ["M9", 93.380, 393.740], ["M9", 93.380, 396.940], ["M9", 93.380, 400.140], ["M9", 93.380, 403.340], ["M9", 201.380, 390.540], ["M9", 201.380, 393.740], ["M9", 201.380, 396.940], ["M9", 201.380, 400.140], ["M9", 201.380, 403.340], ["M9", 190.580, 390.540], ["M9", 190.580, 393.740], ["M9", 190.580, 396.940], ["M9", 190.580, 400.140], ["M9", 190.580, 403.340], ["M9", 298.580, 390.540], ["M9", 298.580, 393.740], ["M9", 298.580, 396.940], ["M9", 298.580, 400.140], ["M9", 298.580, 403.340], ["M9", 287.780, 390.540], ["M9", 287.780, 393.740], ["M9", 287.780, 396.940], ["M9", 287.780, 400.140], ["M9", 287.780, 403.340], ["M9", 395.780, 390.540], ["M9", 395.780, 393.740], ["M9", 395.780, 396.940], ["M9", 395.780, 400.140], ["M9", 395.780, 403.340], ["M9", 492.980, 390.540], ["M9", 492.980, 393.740], ["M9", 492.980, 396.940], ["M9", 492.980, 400.140], ["M9", 492.980, 403.340], ["M9", 600.980, 390.540], ["M9", 600.980, 393.740], ["M9", 600.980, 396.940], ["M9", 600.980, 400.140], ["M9", 600.980, 403.340], ["M9", 590.180, 390.540], ["M9", 590.180, 393.740], ["M9", 590.180, 396.940], ["M9", 590.180, 400.140], ["M9", 590.180, 403.340], ["M9", 698.180, 390.540], ["M9", 698.180, 393.740], ["M9", 698.180, 396.940], ["M9", 698.180, 400.140], ["M9", 698.180, 403.340], ["M9", 687.380, 390.540], ["M9", 687.380, 393.740], ["M9", 687.380, 396.940], ["M9", 687.380, 400.140], ["M9", 687.380, 403.340], ["M9", 795.380, 390.540], ["M9", 795.380, 393.740], ["M9", 795.380, 396.940], ["M9", 795.380, 400.140], ["M9", 795.380, 403.340]]
sources.VSS = [["M9", 100.980, 40.540], ["M9", 100.980, 43.740], ["M9", 100.980, 46.940], ["M9", 100.980, 50.140], ["M9", 100.980, 53.340], ["M9", 90.180, 40.540], ["M9", 90.180, 43.740], ["M9", 90.180, 46.940], ["M9", 90.180, 50.140], ["M9", 90.180, 53.340], ["M9", 198.180, 40.540], ["M9", 198.180, 43.740], ["M9", 198.180, 46.940], ["M9", 198.180, 50.140], ["M9", 198.180, 53.340], ["M9", 187.380, 40.540], ["M9", 187.380, 43.740], ["M9", 187.380, 46.940], ["M9", 187.380, 50.140], ["M9", 187.380, 53.340], ["M9", 295.380, 40.540], ["M9", 295.380, 43.740], ["M9", 295.380, 46.940], ["M9", 295.380, 50.140], ["M9", 295.380, 53.340], ["M9", 392.580, 40.540], ["M9", 392.580, 43.740], ["M9", 392.580, 46.940], ["M9", 392.580, 50.140], ["M9", 392.580, 53.340], ["M9", 500.580, 40.540], ["M9", 500.580, 43.740], ["M9", 500.580, 46.940], ["M9", 500.580, 50.140], ["M9", 500.580, 53.340], ["M9", 489.780, 40.540], ["M9", 489.780, 43.740], ["M9", 489.780, 46.940], ["M9", 489.780, 50.140], ["M9", 489.780, 53.340], ["M9", 597.780, 40.540], ["M9", 597.780, 43.740], ["M9", 597.780, 46.940], ["M9", 597.780, 50.140], ["M9", 597.780, 53.340], ["M9", 586.980, 40.540], ["M9", 586.980, 43.740], ["M9", 586.980, 46.940], ["M9", 586.980, 50.140], ["M9", 586.980, 53.340], ["M9", 694.980, 40.540], ["M9", 694.980, 43.740], ["M9", 694.980, 46.940], ["M9", 694.980, 50.140], ["M9", 694.980, 53.340], ["M9", 792.180, 40.540], ["M9", 792.180, 43.740], ["M9", 792.180, 46.940], ["M9", 792.180, 50.140], ["M9", 792.180, 53.340], ["M9", 46.980, 90.540], ["M9", 46.980, 93.740], ["M9", 46.980, 96.940], ["M9", 46.980, 100.140], ["M9", 46.980, 103.340], ["M9", 36.180, 90.540], ["M9", 36.180, 93.740], ["M9", 36.180, 96.940], ["M9", 36.180, 100.140], ["M9", 36.180, 103.340], ["M9", 144.180, 90.540], ["M9", 144.180, 93.740], ["M9", 144.180, 96.940], ["M9", 144.180, 100.140], ["M9", 144.180, 103.340], ["M9", 241.380, 90.540], ["M9", 241.380, 93.740], ["M9", 241.380, 96.940], ["M9", 241.380, 100.140], ["M9", 241.380, 103.340], ["M9", 349.380, 90.540], ["M9", 349.380, 93.740], ["M9", 349.380, 96.940], ["M9", 349.380, 100.140], ["M9", 349.380, 103.340], ["M9", 338.580, 90.540], ["M9", 338.580, 93.740], ["M9", 338.580, 96.940], ["M9", 338.580, 100.140], ["M9", 338.580, 103.340], ["M9", 446.580, 90.540], ["M9", 446.580, 93.740], ["M9", 446.580, 96.940], ["M9", 446.580, 100.140], ["M9", 446.580, 103.340], ["M9", 543.780, 90.540], ["M9", 543.780, 93.740], ["M9", 543.780, 96.940], ["M9", 543.780, 100.140], ["M9", 543.780, 103.340], ["M9", 651.780, 90.540], ["M9", 651.780, 93.740], ["M9", 651.780, 96.940], ["M9", 651.780, 100.140], ["M9", 651.780, 103.340], ["M9", 640.980, 90.540], ["M9", 640.980, 93.740], ["M9", 640.980, 96.940], ["M9", 640.980, 100.140], ["M9", 640.980, 103.340], ["M9", 748.980, 90.540], ["M9", 748.980, 93.740], ["M9", 748.980, 96.940], ["M9", 748.980, 100.140], ["M9", 748.980, 103.340], ["M9", 738.180, 90.540], ["M9", 738.180, 93.740], ["M9", 738.180, 96.940], ["M9", 738.180, 100.140], ["M9", 738.180, 103.340], ["M9", 846.180, 90.540], ["M9", 846.180, 93.740], ["M9", 846.180, 96.940], ["M9", 846.180, 100.140], ["M9", 846.180, 103.340], ["M9", 100.980, 140.540], ["M9", 100.980, 143.740], ["M9", 100.980, 146.940], ["M9", 100.980, 150.140], ["M9", 100.980, 153.340], ["M9", 90.180, 140.540], ["M9", 90.180, 143.740], ["M9", 90.180, 146.940], ["M9", 90.180, 150.140], ["M9", 90.180, 153.340], ["M9", 198.180, 140.540], ["M9", 198.180, 143.740], ["M9", 198.180, 146.940], ["M9", 198.180, 150.140], ["M9", 198.180, 153.340], ["M9", 187.380, 140.540], ["M9", 187.380, 143.740], ["M9", 187.380, 146.940], ["M9", 187.380, 150.140], ["M9", 187.380, 153.340], ["M9", 295.380, 140.540], ["M9", 295.380, 143.740], ["M9", 295.380, 146.940], ["M9", 295.380, 150.140], ["M9", 295.380, 153.340], ["M9", 392.580, 140.540], ["M9", 392.580, 143.740], ["M9", 392.580, 146.940], ["M9", 392.580, 150.140], ["M9", 392.580, 153.340], ["M9", 500.580, 140.540], ["M9", 500.580, 143.740], ["M9", 500.580, 146.940], ["M9", 500.580, 150.140], ["M9", 500.580, 153.340], ["M9", 489.780, 140.540], ["M9", 489.780, 143.740], ["M9", 489.780, 146.940], ["M9", 489.780, 150.140], ["M9", 489.780, 153.340], ["M9", 597.780, 140.540], ["M9", 597.780, 143.740], ["M9", 597.780, 146.940], ["M9", 597.780, 150.140], ["M9", 597.780, 153.340], ["M9", 586.980, 140.540], ["M9", 586.980, 143.740], ["M9", 586.980, 146.940], ["M9", 586.980, 150.140], ["M9", 586.980, 153.340], ["M9", 694.980, 140.540], ["M9", 694.980, 143.740], ["M9", 694.980, 146.940], ["M9", 694.980, 150.140], ["M9", 694.980, 153.340], ["M9", 792.180, 140.540], ["M9", 792.180, 143.740], ["M9", 792.180, 146.940], ["M9", 792.180, 150.140], ["M9", 792.180, 153.340], ["M9", 46.980, 190.540], ["M9", 46.980, 193.740], ["M9", 46.980, 196.940], ["M9", 46.980, 200.140], ["M9", 46.980, 203.340], ["M9", 36.180, 190.540], ["M9", 36.180, 193.740], ["M9", 36.180, 196.940], ["M9", 36.180, 200.140], ["M9", 36.180, 203.340], ["M9", 144.180, 190.540], ["M9", 144.180, 193.740], ["M9", 144.180, 196.940], ["M9", 144.180, 200.140], ["M9", 144.180, 203.340], ["M9", 241.380, 190.540], ["M9", 241.380, 193.740], ["M9", 241.380, 196.940], ["M9", 241.380, 200.140], ["M9", 241.380, 203.340], ["M9", 349.380, 190.540], ["M9", 349.380, 193.740], ["M9", 349.380, 196.940], ["M9", 349.380, 200.140], ["M9", 349.380, 203.340], ["M9", 338.580, 190.540], ["M9", 338.580, 193.740], ["M9", 338.580, 196.940], ["M9", 338.580, 200.140], ["M9", 338.580, 203.340], ["M9", 446.580, 190.540], ["M9", 446.580, 193.740], ["M9", 446.580, 196.940], ["M9", 446.580, 200.140], ["M9", 446.580, 203.340], ["M9", 543.780, 190.540], ["M9", 543.780, 193.740], ["M9", 543.780, 196.940], ["M9", 543.780, 200.140], ["M9", 543.780, 203.340], ["M9", 651.780, 190.540], ["M9", 651.780, 193.740], ["M9", 651.780, 196.940], ["M9", 651.780, 200.140], ["M9", 651.780, 203.340], ["M9", 640.980, 190.540], ["M9", 640.980, 193.740], ["M9", 640.980, 196.940], ["M9", 640.980, 200.140], ["M9", 640.980, 203.340], ["M9", 748.980, 190.540], ["M9", 748.980, 193.740], ["M9", 748.980, 196.940], ["M9", 748.980, 200.140], ["M9", 748.980, 203.340], ["M9", 738.180, 190.540], ["M9", 738.180, 193.740], ["M9", 738.180, 196.940], ["M9", 738.180, 200.140], ["M9", 738.180, 203.340], ["M9", 846.180, 190.540], ["M9", 846.180, 193.740], ["M9", 846.180, 196.940], ["M9", 846.180, 200.140], ["M9", 846.180, 203.340], ["M9", 100.980, 240.540], ["M9", 100.980, 243.740], ["M9", 100.980, 246.940], ["M9", 100.980, 250.140], ["M9", 100.980, 253.340], ["M9", 90.180, 240.540], ["M9", 90.180, 243.740], ["M9", 90.180, 246.940], ["M9", 90.180, 250.140], ["M9", 90.180, 253.340], ["M9", 198.180, 240.540], ["M9", 198.180, 243.740], ["M9", 198.180, 246.940], ["M9", 198.180, 250.140], ["M9", 198.180, 253.340], ["M9", 187.380, 240.540], ["M9", 187.380, 243.740], ["M9", 187.380, 246.940], ["M9", 187.380, 250.140], ["M9", 187.380, 253.340], ["M9", 295.380, 240.540], ["M9", 295.380, 243.740], ["M9", 295.380, 246.940], ["M9", 295.380, 250.140], ["M9", 295.380, 253.340], ["M9", 392.580, 240.540], ["M9", 392.580, 243.740], ["M9", 392.580, 246.940], ["M9", 392.580, 250.140], ["M9", 392.580, 253.340], ["M9", 500.580, 240.540], ["M9", 500.580, 243.740], ["M9", 500.580, 246.940], ["M9", 500.580, 250.140], ["M9", 500.580, 253.340], ["M9", 489.780, 240.540], ["M9", 489.780, 243.740], ["M9", 489.780, 246.940], ["M9", 489.780, 250.140], ["M9", 489.780, 253.340], ["M9", 597.780, 240.540], ["M9", 597.780, 243.740], ["M9", 597.780, 246.940], ["M9", 597.780, 250.140], ["M9", 597.780, 253.340], ["M9", 586.980, 240.540], ["M9", 586.980, 243.740], ["M9", 586.980, 246.940], ["M9", 586.980, 250.140], ["M9", 586.980, 253.340], ["M9", 694.980, 240.540], ["M9", 694.980, 243.740], ["M9", 694.980, 246.940], ["M9", 694.980, 250.140], ["M9", 694.980, 253.340], ["M9", 792.180, 240.540], ["M9", 792.180, 243.740], ["M9", 792.180, 246.940], ["M9", 792.180, 250.140], ["M9", 792.180, 253.340], ["M9", 46.980, 290.540], ["M9", 46.980, 293.740], ["M9", 46.980, 296.940], ["M9", 46.980, 300.140], ["M9", 46.980, 303.340], ["M9", 36.180, 290.540], ["M9", 36.180, 293.740], ["M9", 36.180, 296.940], ["M9", 36.180, 300.140], ["M9", 36.180, 303.340], ["M9", 144.180, 290.540], ["M9", 144.180, 293.740], ["M9", 144.180, 296.940], ["M9", 144.180, 300.140], ["M9", 144.180, 303.340], ["M9", 241.380, 290.540], ["M9", 241.380, 293.740], ["M9", 241.380, 296.940], ["M9", 241.380, 300.140], ["M9", 241.380, 303.340], ["M9", 349.380, 290.540], ["M9", 349.380, 293.740], ["M9", 349.380, 296.940], ["M9", 349.380, 300.140], ["M9", 349.380, 303.340], ["M9", 338.580, 290.540], ["M9", 338.580, 293.740], ["M9", 338.580, 296.940], ["M9", 338.580, 300.140], ["M9", 338.580, 303.340], ["M9", 446.580, 290.540], ["M9", 446.580, 293.740], ["M9", 446.580, 296.940], ["M9", 446.580, 300.140], ["M9", 446.580, 303.340], ["M9", 543.780, 290.540], ["M9", 543.780, 293.740], ["M9", 543.780, 296.940], ["M9", 543.780, 300.140], ["M9", 543.780, 303.340], ["M9", 651.780, 290.540], ["M9", 651.780, 293.740], ["M9", 651.780, 296.940], ["M9", 651.780, 300.140], ["M9", 651.780, 303.340], ["M9", 640.980, 290.540], ["M9", 640.980, 293.740], ["M9", 640.980, 296.940], ["M9", 640.980, 300.140], ["M9", 640.980, 303.340], ["M9", 748.980, 290.540], ["M9", 748.980, 293.740], ["M9", 748.980, 296.940], ["M9", 748.980, 300.140], ["M9", 748.980, 303.340], ["M9", 738.180, 290.540], ["M9", 738.180, 293.740], ["M9", 738.180, 296.940], ["M9", 738.180, 300.140], ["M9", 738.180, 303.340], ["M9", 846.180, 290.540], ["M9", 846.180, 293.740], ["M9", 846.180, 296.940], ["M9", 846.180, 300.140], ["M9", 846.180, 303.340], ["M9", 100.980, 340.540], ["M9", 100.980, 343.740], ["M9", 100.980, 346.940], ["M9", 100.980, 350.140], ["M9", 100.980, 353.340], ["M9", 90.180, 340.540], ["M9", 90.180, 343.740], ["M9", 90.180, 346.940], ["M9", 90.180, 350.140], ["M9", 90.180, 353.340], ["M9", 198.180, 340.540], ["M9", 198.180, 343.740], ["M9", 198.180, 346.940], ["M9", 198.180, 350.140], ["M9", 198.180, 353.340], ["M9", 187.380, 340.540], ["M9", 187.380, 343.740], ["M9", 187.380, 346.940], ["M9", 187.380, 350.140], ["M9", 187.380, 353.340], ["M9", 295.380, 340.540], ["M9", 295.380, 343.740], ["M9", 295.380, 346.940], ["M9", 295.380, 350.140], ["M9", 295.380, 353.340], ["M9", 392.580, 340.540], ["M9", 392.580, 343.740], ["M9", 392.580, 346.940], ["M9", 392.580, 350.140], ["M9", 392.580, 353.340], ["M9", 500.580, 340.540], ["M9", 500.580, 343.740], ["M9", 500.580, 346.940], ["M9", 500.580, 350.140], ["M9", 500.580, 353.340], ["M9", 489.780, 340.540], ["M9", 489.780, 343.740], ["M9", 489.780, 346.940], ["M9", 489.780, 350.140], ["M9", 489.780, 353.340], ["M9", 597.780, 340.540], ["M9", 597.780, 343.740], ["M9", 597.780, 346.940], ["M9", 597.780, 350.140], ["M9", 597.780, 353.340], ["M9", 586.980, 340.540], ["M9", 586.980, 343.740], ["M9", 586.980, 346.940], ["M9", 586.980, 350.140], ["M9", 586.980, 353.340], ["M9", 694.980, 340.540], ["M9", 694.980, 343.740], ["M9", 694.980, 346.940], ["M9", 694.980, 350.140], ["M9", 694.980, 353.340], ["M9", 792.180, 340.540], ["M9", 792.180, 343.740], ["M9", 792.180, 346.940], ["M9", 792.180, 350.140], ["M9", 792.180, 353.340], ["M9", 46.980, 390.540], ["M9", 46.980, 393.740], ["M9", 46.980, 396.940], ["M9", 46.980, 400.140], ["M9", 46.980, 403.340], ["M9", 36.180, 390.540], ["M9", 36.180, 393.740], ["M9", 36.180, 396.940], ["M9", 36.180, 400.140], ["M9", 36.180, 403.340], ["M9", 144.180, 390.540], ["M9", 144.180, 393.740], ["M9", 144.180, 396.940], ["M9", 144.180, 400.140], ["M9", 144.180, 403.340], ["M9", 241.380, 390.540], ["M9", 241.380, 393.740], ["M9", 241.380, 396.940], ["M9", 241.380, 400.140], ["M9", 241.380, 403.340], ["M9", 349.380, 390.540], ["M9", 349.380, 393.740], ["M9", 349.380, 396.940], ["M9", 349.380, 400.140], ["M9", 349.380, 403.340], ["M9", 338.580, 390.540], ["M9", 338.580, 393.740], ["M9", 338.580, 396.940], ["M9", 338.580, 400.140], ["M9", 338.580, 403.340], ["M9", 446.580, 390.540], ["M9", 446.580, 393.740], ["M9", 446.580, 396.940], ["M9", 446.580, 400.140], ["M9", 446.580, 403.340], ["M9", 543.780, 390.540], ["M9", 543.780, 393.740], ["M9", 543.780, 396.940], ["M9", 543.780, 400.140], ["M9", 543.780, 403.340], ["M9", 651.780, 390.540], ["M9", 651.780, 393.740], ["M9", 651.780, 396.940], ["M9", 651.780, 400.140], ["M9", 651.780, 403.340], ["M9", 640.980, 390.540], ["M9", 640.980, 393.740], ["M9", 640.980, 396.940], ["M9", 640.980, 400.140], ["M9", 640.980, 403.340], ["M9", 748.980, 390.540], ["M9", 748.980, 393.740], ["M9", 748.980, 396.940], ["M9", 748.980, 400.140], ["M9", 748.980, 403.340], ["M9", 738.180, 390.540], ["M9", 738.180, 393.740], ["M9", 738.180, 396.940], ["M9", 738.180, 400.140], ["M9", 738.180, 403.340], ["M9", 846.180, 390.540], ["M9", 846.180, 393.740], ["M9", 846.180, 396.940], ["M9", 846.180, 400.140], ["M9", 846.180, 403.340]]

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
