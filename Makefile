# Rosinweed-CFS build

SHELL := /bin/bash
export TMPDIR := /tmp

.PHONY: all ci bench model xcheck lock ci-function ci-early function-top function-slice function-encoder

all: ci

# Partition and top flows
-include flow/Makefile.partitions
-include flow/Makefile.top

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
