# Encoder flow settings

export DESIGN_NAME = cfs_encoder
export DESIGN_NICKNAME = cfs_encoder
export PLATFORM = asap7
export FLOW_COMMON = flow/common
export PARTITION_DIR = flow/cfs_encoder

# Sources and constraints
export VERILOG_FILES ?= $(sort $(wildcard rtl/encoder/*.v)) $(sort $(wildcard rtl/common/*.v))
export SDC_FILE = $(PARTITION_DIR)/flow.sdc
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib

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
# Enables of 32 registers or more get inferred clock gates (ICGx1, test pin on scan_en), the rest
# stay load muxes. With every enable a load mux the encoder synthesized to 62,377 cells without
# buffers and ties, against the size bar of 60,000 (1.5 times the planned 40,000). Synthesis trials
# on the same RTL (cells without buffers and ties, inferred gates; runs/synth-gates-1.rst): minimum
# 4 flops 45,243 (340), 16: 46,544 (124), 32: 48,749 (56), 64: 50,016 (47), 128: 52,279 (29). The
# first gated encoder (120 gates of 16 flops or more, runs/encoder-cts-1.rst) met a tree builder
# that balanced free branches against gated ones with delay chains; the flow's gate balance
# (gate_balance.tcl) now lines each gated branch up with the free tree's port registers, as it
# does for the RTL's gates.
export CLOCK_GATE_MIN_FLOPS = 32

# Floorplan
export CELL_UTILIZATION = 54
# Placement repair left the encoder's cell area unchanged, since it also removes synthesis buffers.
export PLACE_GROWTH = 1.00
export LOGIC_STRIP = 15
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
export POST_GLOBAL_PLACE_TCL = $(FLOW_COMMON)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_COMMON)/place_repair.tcl
export SETUP_SLACK_MARGIN = 0
export TNS_END_PERCENT = 100

# Clock tree steps of flow/common/post_cts.tcl: with the inferred clock gates, the gated branches
# are lined up with the free tree's port registers, and the port registers are balanced between
# setup and hold repair, as in the slice.
export GATE_BALANCE = 1
export PORT_CLOCK_BALANCE = 1

include $(FLOW_COMMON)/partition_backend.mk
