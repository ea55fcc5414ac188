# Rosinweed-CFS build

SHELL := /bin/bash
export TMPDIR := /tmp

.PHONY: all ci bench model xcheck lock clean-ci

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
