# Top flow settings

export DESIGN_NAME = cfs_top
export DESIGN_NICKNAME = cfs_top
export PLATFORM = asap7
export FLOW_COMMON = flow/common
export TOP_DIR = flow/cfs_top
export VIEWS_DIR ?= build/flow/cfs_top/views

# Sources and constraints
# The partitions come in as black boxes from their views, so only the top's own RTL is read.
export VERILOG_FILES ?= $(sort $(wildcard rtl/top/*.v)) \
  $(filter-out rtl/common/cfs_sram_%,$(sort $(wildcard rtl/common/*.v)))
export SDC_FILE = $(TOP_DIR)/flow.sdc
export ADDITIONAL_LEFS = $(VIEWS_DIR)/cfs_slice.lef $(VIEWS_DIR)/cfs_encoder.lef
export ADDITIONAL_LIBS = $(VIEWS_DIR)/cfs_slice_ss.lib $(VIEWS_DIR)/cfs_encoder_ss.lib
export ADDITIONAL_FAST_VIEWS = $(VIEWS_DIR)/cfs_slice_ff.lib $(VIEWS_DIR)/cfs_encoder_ff.lib

# Libraries and corners
# RVT is the primary flavour and gives the flops and clock buffers; repair may use SLVT.
export ASAP7_USE_VT = RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_FAST_VIEWS)
# DFFHQx4 has no scan twin. The override keeps the platform from replacing this list.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4* DFFLQ*
export LAYER_PARASITICS_FILE = $(TOP_DIR)/set_rc.tcl

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SCRIPT = $(FLOW_COMMON)/synth.tcl
export ABC_CLOCK_PERIOD_IN_PS = 943
# Enables stay as load muxes and only the RTL's own clock gates are built. The tree builder
# balanced the inferred gates against the free branches with chains of delay buffers, which took
# the encoder's insertion delay to 600 ps and its register skew to 120 ps.
export CLOCK_GATE_MIN_FLOPS = 0

# Floorplan
export CHANNEL_WIDTH = 12
export REGISTER_UTILIZATION = 40
export PRE_FLOORPLAN_TCL = $(TOP_DIR)/outline.tcl
export FOOTPRINT_TCL = $(TOP_DIR)/floorplan.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
# The keep-out and the held registers come after the rows are cut at the partitions' halos. Rows
# that hold a placed cell are not cut (ODB-0386): with the reset synchronizers held at
# mid-height before the cut, eight rows ran through the encoder and the slices, and their rails
# shorted to the partitions' M2 obstructions.
export POST_TAPCELL_TCL = $(TOP_DIR)/keepout.tcl
export PDN_TCL = $(TOP_DIR)/pdn.tcl
export BUMP_PITCH = 50
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement
export PLACE_DENSITY = 0.50
export POST_GLOBAL_PLACE_TCL = $(TOP_DIR)/post_global_place.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_COMMON)/place_repair.tcl
export SETUP_SLACK_MARGIN = 0
# Repair design to 20% inside the slew and capacitance limits. Routed wires on the top's long nets
# came out heavier than the placement estimate, and 67 pins were over the slew limit at sign-off.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
export TNS_END_PERCENT = 100
# The channel feeds' buffers stay: timing repair estimates a net without them as a straight wire
# across the partition that the routed net goes round (channel_feed.tcl).
export SKIP_BUFFER_REMOVAL = 1

# Clock tree
# Port budgets follow the built tree, so the constraints are read again before repair.
export CTS_BUF_LIST = BUFx12_ASAP7_75t_R
# The tree's long wires: in the fourth routed top the ring clock's tree reached the ring station's
# registers through level-4 nets of 150 to 230 um and leaf nets of 126 to 138 um (131 clock pins
# over the 60 ps slew limit). Buffers every 60 um on the tree's own segments, and one more buffer
# level on each tree level that holds a net over 80 um (flow/common/clock_split.tcl).
export CTS_BUF_DISTANCE = 60
export CLOCK_NET_SPLIT = 80
# Tree nets whose straight feed crosses a partition are fed through the channels (top-grt-2: the
# ring station's clock read 874 ps of slew on such a net at global route; partition_clock_feed.tcl)
export TOP_CLOCK_CHANNELS = 1
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TOP_DIR)/post_cts.tcl
export TOP_SDC = $(SDC_FILE)
# The views' hold at the partition pins is their own, so the top repairs to 10 ps of margin.
export HOLD_SLACK_MARGIN = 10

# Routing and GDS
export SKIP_REPORT_METRICS = 1
export GDS_ALLOW_EMPTY = fakeram.*
# The partitions' own GDS fill their abstracts in the merged layout.
export ADDITIONAL_GDS = build/flow/cfs_slice/results/6_final.gds build/flow/cfs_encoder/results/6_final.gds

# The request registers sit on the input budgets' clock: their hold at FF is the 5% early and late
# derates on about 750 ps of clock latency (the timer gives an input no reconvergence credit; review
# row S39), -49.3 ps at req_data[133] on the global route of this RTL with the tree balanced within
# 12 ps there (runs/top-queue-1.rst), while setup kept +119.1 ps. The request gate's branch is put
# 30 ps ahead of the free port registers (gate_balance.tcl), inside the port skew bar of 47.15 ps.
export GATE_BALANCE_SKEW = u_request.request_gate.gate -30
# Global route hook (flow/common/post_global_route.tcl): the constraints read again after the
# stage's repairs, so that the budgets count from the register nearest the mean on the global
# route's parasitics, and hold repaired again.
export POST_GLOBAL_ROUTE_TCL = $(FLOW_COMMON)/post_global_route.tcl
export GRT_HOLD_AGAIN = 1
