# Slice flow settings

export DESIGN_NAME = cfs_slice
export DESIGN_NICKNAME = cfs_slice
export PLATFORM = asap7
export FLOW_COMMON = flow/common
export PARTITION_DIR = flow/cfs_slice

# Sources and constraints
export VERILOG_FILES ?= $(sort $(wildcard rtl/slice/*.v)) $(sort $(wildcard rtl/common/*.v))
export SDC_FILE = $(PARTITION_DIR)/flow.sdc
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib

# Libraries and corners
# RVT is the primary flavour and gives the flops and clock buffers. Repair may move paths to SLVT.
export ASAP7_USE_VT = RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
# DFFHQx4 has no scan twin. The override keeps the platform from replacing this list.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4* DFFLQ*

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SCRIPT = $(FLOW_COMMON)/synth.tcl
export ABC_CLOCK_PERIOD_IN_PS = 943
# Enables of 16 registers or more get inferred clock gates (ICGx1, test pin on scan_en), the rest
# stay load muxes. With every enable a load mux the slice synthesized to 99,542 cells without
# buffers and ties, against the size bar of 72,000 (1.5 times the planned 48,000). Synthesis trials
# on the same RTL (cells without buffers and ties, inferred gates; runs/synth-gates-1.rst): minimum
# 4 flops 69,276 (175), 8: 69,465 (159), 16: 69,761 (151), 32: 69,482 (139), 64: 69,932 (138),
# 128: 93,143 (18). With the request queue at eleven entries the synthesized slice read 72,118 at
# 32 (153 gates), over the bar, against 71,133 at 16 (165 gates) and 72,943 at 8 (173 gates). The
# first gated encoder (runs/encoder-cts-1.rst) met a tree builder that balanced free branches
# against gated ones with delay chains; the flow's gate balance (gate_balance.tcl) now lines each
# gated branch up with the free tree's port registers, as it does for the RTL's own gates.
export CLOCK_GATE_MIN_FLOPS = 16

# Floorplan
export CELL_UTILIZATION = 48
# Placement repair grows the slice's cell area by about 5%.
export PLACE_GROWTH = 1.05
export BANK_CHANNEL = 16
export PRE_FLOORPLAN_TCL = $(PARTITION_DIR)/outline.tcl
export FOOTPRINT_TCL = $(PARTITION_DIR)/floorplan.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
# Free strip in front of each 64x256 SRAM's pin edge, in um
export SRAM_PIN_CHANNEL = 8
export PDN_TCL = $(FLOW_COMMON)/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# Placement
export PLACE_DENSITY = 0.62
# Input pin registers that global placement left over 30 um from their pins go back to them
# (pin_register_pull.tcl; iss_pop's stood 160 um away in slice-fetch-1, review row S41), then the
# scan chains are stitched by location.
export POST_GLOBAL_PLACE_TCL = $(FLOW_COMMON)/post_global_place.tcl
export PIN_REGISTER_PULL_UM = 30
export POST_DETAIL_PLACE_TCL = $(FLOW_COMMON)/place_repair.tcl
export SETUP_SLACK_MARGIN = 0
export TNS_END_PERCENT = 100
# Repair design to 20% inside the slew and capacitance limits. The routed slice's long repeater
# chains came out heavier than the placement estimate: 45 pins up to 362 ps against 320 ps.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# Clock tree steps of flow/common/post_cts.tcl: the gated branches lined up with the free tree's
# port registers, the port registers balanced between setup and hold repair, and each SRAM clock
# pin on a buffer of its own.
export GATE_BALANCE = 1
export PORT_CLOCK_BALANCE = 1
export SRAM_CLOCK_BUFFER = 1
# The tree's long wires (review row S21): buffers every 40 um on the tree's own segments, and one
# more buffer level on each tree level that holds a net over 80 um (clock_split.tcl). At the tree
# stage this took setup from -28.5 to -16.2 ps and hold from -45.7 to -3.2 ps at FF (-15.3 to
# +30.4 ps at SS); each alone gave -39.9/-30.2 ps (distance) and -29.3/-11.5 ps (split).
export CTS_BUF_DISTANCE = 40
export CLOCK_NET_SPLIT = 80
# A bank's RTL gate drives its SRAM and one inferred gate, a net that the tree builder leaves
# unbuffered; with the gate placed by its enable logic that net ran about 150 um (gate slew up to
# 598 ps, runs/slice-gated-1.rst). Clock gate outputs reaching over 60 um get a buffer chain
# (gate_feed.tcl).
export GATE_FEED_UM = 60
# Each bank gate drives only its SRAM, which feeds the word windows directly. The tree builder
# balanced the bank gates as sinks with about 620 ps of delay buffers, which clocked the SRAMs
# about 900 ps after the window registers (sram_clock_align.tcl).
export SRAM_CLOCK_ALIGN = 1

# Global route
# The wake register beside the root gate takes its request valids from the north-east corner,
# about 217 um away: it missed input setup by 37 ps after the tree with over 30 ps left on its
# path to the gate, so it is clocked up to 35 ps after the mean, inside the port skew bar
# (late_capture.tcl; -42 to -13 ps in a trial on the built tree).
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_COMMON)/pre_global_route.tcl
export LATE_CAPTURE_REGISTERS = wake$$_DFF_P_
export LATE_CAPTURE_PS = 35
# Clock nets on M4 to M6, the layers on which the tree is estimated (review row S42,
# pre_global_route.tcl): slice-fetch-1 routed 53% of its clock wire on M2 and M3. The routed
# slice-queue-1 still had 52% there with this setting, which is not traced yet.
export CLOCK_ROUTING_LAYERS = M4-M6
# After the stage's repairs (post_global_route.tcl), hold is repaired again with the budgets
# counted from the register nearest the mean on the global route's parasitics. In slice-queue-1
# that register moved the input budgets by about 65 ps (hold -94.7 ps against +9.8 ps before).
# The hook's clock repairs (GRT_CLOCK_RECENTRE_UM, GRT_PORT_SKEW_PS) are left off: run ahead of
# the hold repair they stopped it (EST-0104), and alone they took hold from +9.8 to -19.8 ps.
export POST_GLOBAL_ROUTE_TCL = $(FLOW_COMMON)/post_global_route.tcl
export GRT_HOLD_AGAIN = 1

include $(FLOW_COMMON)/partition_backend.mk
