# Clock tree, routing and finishing of a partition
# Included by each partition's config.mk after its own settings.

# Parasitics: the platform's layers, with clock wires estimated on M5
export LAYER_PARASITICS_FILE = $(FLOW_COMMON)/set_rc.tcl

# Clock tree
# BUFx12 trunks on M5 keep the insertion delay low. The SRAM clock pins come off the nets before
# the tree and go onto the register tree after it, and the constraints are read again so that
# the port budgets follow the built tree before setup and hold are repaired at both corners.
export CTS_BUF_LIST = BUFx12_ASAP7_75t_R
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(FLOW_COMMON)/pre_cts.tcl
export POST_CTS_TCL = $(FLOW_COMMON)/post_cts.tcl
export PARTITION_SDC = $(SDC_FILE)
# Hold inside a partition reads 4 to 6 ps worse in flat timing than alone, and the top's paths
# into it add their own spread, so the partition repairs hold to 15 ps.
export HOLD_SLACK_MARGIN = 15

# Reports and GDS
export SKIP_REPORT_METRICS = 1
# The kit has no layout for its SRAMs, so the GDS holds their abstracts as empty cells.
export GDS_ALLOW_EMPTY = fakeram.*
