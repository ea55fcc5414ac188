include = "signoff/cfs_encoder.limits.toml"
design = "designs/cfs_encoder.json"

[files]
synth = "build/flow/cfs_encoder/results/1_2_yosys.v"
odb = "build/flow/cfs_encoder/results/6_final.odb"
gds = "build/flow/cfs_encoder/results/6_final.gds"

# Transpose SRAMs, with the project's own model
[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.v"]

# Modes
[[mode]]
name = "func"
sdc = ["flow/cfs_encoder/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/cfs_encoder/shift.sdc"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for a scan flop before placement and stitches the chains by location after it"

# Port budgets, in every mode
# Scan ports, and any port not named below, get 40% of their clock's period.
[[timing.port]]
name = "*"
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Every partition port is registered next to its pin, so a core-domain link between levels
# gives each end 30% of the period and the top's wire the remaining 40%.
[[timing.port]]
name = ["wl_*", "ev_*", "buf_free", "core_reset"]
input_pct = [0, 70]
output_pct = [0, 70]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# The top's sample budget is 45%, and its wire to the encoder takes another 5%.
[[timing.port]]
name = ["smp_*"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Register ring, against ring_clk
[[timing.port]]
name = ["ring_*"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Register ring crossings
# The ring station's two handshakes send one toggle each way through two-flop synchronizers.
[[crossing]]
scheme = "synchroniser"
from = ["station.read_acknowledge_core", "station.read_request", "station.write_acknowledge_core", "station.write_request"]
reason = "request and acknowledge toggles of the ring station's read and write handshakes"

# The hold register changes only between a synchronized request and its acknowledge, and the ring
# side copies it only once the synchronized acknowledge has arrived.
[[crossing]]
scheme = "qualified"
from = ["station.hold"]
reason = "core values held for the ring side, taken when the synchronized read acknowledge arrives"

# The ring side loads the write word and its code only while no write is in flight, and the core
# applies them on the edge of the synchronized write request.
[[crossing]]
scheme = "qualified"
from = ["station.write_value", "station.write_code"]
reason = "ring write word and target, held until the synchronized write request has been acknowledged"

# Unread sample bits
[[allow]]
what = "unread_input"
names = ["smp_data[14]", "smp_data[15]", "smp_data[30]", "smp_data[31]", "smp_data[46]", "smp_data[47]", "smp_data[62]", "smp_data[63]", "smp_data[78]", "smp_data[79]", "smp_data[94]", "smp_data[95]", "smp_data[110]", "smp_data[111]", "smp_data[126]", "smp_data[127]", "smp_data[142]", "smp_data[143]", "smp_data[158]", "smp_data[159]", "smp_data[174]", "smp_data[175]", "smp_data[190]", "smp_data[191]", "smp_data[206]", "smp_data[207]", "smp_data[222]", "smp_data[223]", "smp_data[238]", "smp_data[239]", "smp_data[254]", "smp_data[255]"]
reason = "bits 15 and 14 of each 16-bit sample lane lie above the 14-bit sample and are not stored"
