# Rosinweed-CFS build

SHELL := /bin/bash
export TMPDIR := /tmp

.PHONY: all ci bench model xcheck lock bursty-campaign ci-function ci-early function-top function-slice function-encoder

all: ci

# Partition and top flows
-include flow/Makefile.partitions
-include flow/Makefile.top
-include flow/Makefile.scan
-include flow/Makefile.flat
-include flow/Makefile.targets

# Continuous integration, as the README gives it
ci:
	bash scripts/ci.sh

# Locked limits against the project's copies
lock:
	signoff lock

# Testbench on the RTL, every run
bench:
	signoff run signoff/cfs_top.toml --only lock,design,bench --out build/signoff/bench

# Protocol models, outside CI
model:
	bash scripts/run_models.sh

# Bursty campaign: the bursty run over many seeds (BURSTY_FROM, BURSTY_TO, BURSTY_EVENTS), outside CI
bursty-campaign:
	bash scripts/bursty_campaign.sh

# Four-state reset check in Icarus
xcheck:
	bash scripts/xcheck.sh

# Function checks of each level, for CI
function-top:
	signoff run signoff/cfs_top.toml --only lock,design,bench,mutants,coverage -j 4 --out build/ci/function_top

function-slice:
	signoff run signoff/cfs_slice.toml --only lock,design,bench,coverage -j 2 --out build/ci/function_slice

function-encoder:
	signoff run signoff/cfs_encoder.toml --only lock,design,bench,coverage -j 2 --out build/ci/function_encoder

ci-function: function-top function-slice function-encoder

# Constraints before routing, on each level's quick CI placement or synthesized netlist
ci-slice-place:
	$(MAKE) --no-print-directory -f flow/Makefile.partitions ci-place

ci-encoder-place:
	$(MAKE) --no-print-directory -f flow/Makefile.partitions ci-place-encoder

ci-early: ci-slice-place ci-encoder-place
	$(MAKE) --no-print-directory -f flow/Makefile.top early-top-synth
	$(MAKE) --no-print-directory scan-enable SCAN_ENABLE_ODB=ci/results/3_3_place_gp.odb SCAN_ENABLE_SLACK=0

# Scan enable timed from its port to every SE pin in shift mode, on each partition
# CI's quick placements have no buffer tree on scan_en, so there only the coverage is judged.
SCAN_ENABLE_ODB ?= results/6_final.odb
SCAN_ENABLE_SLACK ?= 1
export SCAN_ENABLE_SLACK

scan-enable:
	bash scripts/scan_enable.sh cfs_slice build/flow/cfs_slice/$(SCAN_ENABLE_ODB)
	bash scripts/scan_enable.sh cfs_encoder build/flow/cfs_encoder/$(SCAN_ENABLE_ODB)

# Whole sign-off, from a clean checkout
# Partitions to GDS, their views one corner per session, the top to GDS, the sign-off command
# on every level, then the project's own checks. It takes hours and runs outside CI.
.PHONY: signoff layout signoff-runs own-checks handoff scan-enable

# The top's last misses are mended by timing ECOs on its routed database, which read the
# parasitics (and the slew report) of a sign-off run on it. The partitions have no ECO: the
# encoder passes sign-off as routed (runs/encoder-scan-1.rst), and ECO routes on a routed
# partition stop on the read-back faults of review row S28.
# The top's two rounds are those of its record: the fourth ECO's margins (runs/top-eco-4.rst),
# then the fifth's, which routes every signal net again and takes one named delay buffer out of a
# late gated branch (runs/top-eco-5.rst). That name belongs to this build's clock tree: on another
# tree the round stops with FLW 944, and the trim must be chosen again from the port skew report.
TOP_ECO_TRIM ?= delaybuf_15_clk
# The partitions' detailed routes take about 39 GB (slice) and 20 GB (encoder), more than this
# machine's 47 GB together: the slice goes to its clock tree beside the encoder's whole run, and is
# routed after it.
layout:
	$(MAKE) --no-print-directory -j2 cts-slice finish-encoder
	$(MAKE) --no-print-directory finish-slice
	$(MAKE) --no-print-directory -f flow/Makefile.top views
	$(MAKE) --no-print-directory -f flow/Makefile.top finish-top
	signoff run signoff/cfs_top.toml --only timing --out build/signoff/eco/cfs_top
	$(MAKE) --no-print-directory -f flow/Makefile.top eco-top ECO_SIGNOFF_DIR=build/signoff/eco \
		ECO_SETUP_MARGIN=20 ECO_HOLD_MARGIN=8 ECO_HOLD_SETUP_MARGIN=15 ECO_REPAIR_DESIGN=1
	signoff run signoff/cfs_top.toml --only timing --out build/signoff/eco/cfs_top
	$(MAKE) --no-print-directory -f flow/Makefile.top eco-top ECO_SIGNOFF_DIR=build/signoff/eco \
		ECO_SETUP_MARGIN=30 ECO_HOLD_MARGIN=10 ECO_HOLD_SETUP_MARGIN=15 ECO_REPAIR_DESIGN=1 \
		ECO_CLOCK_TRIM=$(TOP_ECO_TRIM) ECO_FULL_ROUTE=1

signoff-runs:
	signoff run signoff/cfs_slice.toml -j 4
	signoff run signoff/cfs_encoder.toml -j 4
	signoff run signoff/cfs_top.toml -j 4

own-checks:
	$(MAKE) --no-print-directory scan-flush
	$(MAKE) --no-print-directory scan-enable
	$(MAKE) --no-print-directory flat-timing
	$(MAKE) --no-print-directory targets
	bash scripts/xcheck.sh

signoff: layout
	$(MAKE) --no-print-directory -k signoff-runs own-checks

# Hand-off views of every level
# GDS, abstract, Liberty per corner, netlist, parasitics and constraints, copied from the builds.
HANDOFF = build/handoff

handoff:
	mkdir -p $(HANDOFF)
	for level in cfs_slice cfs_encoder cfs_top; do \
		mkdir -p $(HANDOFF)/$$level && \
		cp build/flow/$$level/results/6_final.gds build/flow/$$level/results/6_final.v \
			build/flow/$$level/results/6_final.spef build/flow/$$level/results/6_final.odb \
			$(HANDOFF)/$$level/ && \
		cp flow/$$level/func.sdc flow/$$level/shift.sdc $(HANDOFF)/$$level/ || exit 1; \
	done
	cp build/flow/cfs_top/views/*.lef build/flow/cfs_top/views/*.lib $(HANDOFF)/
