#!/usr/bin/env bash
# Four-state reset check in Icarus
set -euo pipefail
cd "$(dirname "$0")/.."

out=build/xcheck
mkdir -p "$out"
cells="$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"

# Compile the RTL with the SRAM models and the clock-gate cell
echo "xcheck: compiling"
if ! iverilog -g2012 -o "$out/xcheck.vvp" -s cfs_xcheck_tb \
    rtl/common/*.v rtl/top/*.v rtl/encoder/*.v rtl/slice/*.v rtl/models/*.v "$cells" \
    tests/xcheck/cfs_xcheck_tb.v >"$out/compile.log" 2>&1; then
    cat "$out/compile.log"
    echo "xcheck: FAIL, the design does not compile"
    exit 1
fi

# Run and judge by the closing line
echo "xcheck: running"
vvp -n "$out/xcheck.vvp" "$@" | tee "$out/run.log"
grep -q "xcheck: PASS" "$out/run.log"
