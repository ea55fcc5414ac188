#!/usr/bin/env bash
# Bursty campaign: the bench's bursty run over many seeds, outside CI
#
# Reads BURSTY_EVENTS events a seed whose runs of 8 start narrow (+test=bursty +narrow_events=N),
# for seeds BURSTY_FROM to BURSTY_TO, BURSTY_JOBS at a time, and counts the events in which an
# unsteered line loses a cycle. The bench is built with Verilator as the bench check builds it,
# with a behavioural model of the clock gate cell written into the build folder. Exits 1 when
# any event fails, and when a run ends without BENCH PASS or BENCH FAIL.
set -euo pipefail
cd "$(dirname "$0")/.."

from=${BURSTY_FROM:-1}
to=${BURSTY_TO:-24}
events=${BURSTY_EVENTS:-400}
jobs=${BURSTY_JOBS:-4}
out=build/bursty_campaign
mkdir -p "$out/logs"

# Clock gate cell, behavioural: the latch opens while CLK is low
cat > "$out/icg.v" <<'EOF'
// Written by scripts/bursty_campaign.sh
module ICGx2_ASAP7_75t_R (output wire GCLK, input wire CLK, input wire ENA, input wire SE);
  reg open_q;
  always @(*) if (!CLK) open_q = ENA | SE;
  assign GCLK = CLK & open_q;
endmodule
EOF

echo "bursty campaign: building the bench"
verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
    -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --Mdir "$out/obj" --cc --main --exe \
    --prefix Vbench --top-module cfs_tb -o bench --x-initial unique --x-assign unique \
    -Imodel -Itb -Irtl/common -Irtl/slice -Irtl/encoder -Irtl/top \
    rtl/models/*.v "$out/icg.v" rtl/common/*.v rtl/slice/*.v rtl/encoder/*.v rtl/top/*.v \
    model/cfs_model.sv tb/cfs_tb.sv > "$out/verilate.log" 2>&1
make -s -C "$out/obj" -f Vbench.mk -j "$jobs" OPT_FAST=-O1 OPT_GLOBAL=-O1 > "$out/make.log" 2>&1

echo "bursty campaign: seeds $from to $to, $events narrow-first events each, $jobs at a time"
seq "$from" "$to" | xargs -P "$jobs" -I{} sh -c \
    "'$out/obj/bench' +test=bursty +seed={} +narrow_events=$events +watchdog_ns=40000000 \
     > '$out/logs/seed_{}.log' 2>&1 || true"

failed=0
broken=0
for seed in $(seq "$from" "$to"); do
    log="$out/logs/seed_$seed.log"
    if grep -q '^BENCH PASS' "$log"; then
        continue
    fi
    if ! grep -q '^BENCH FAIL' "$log"; then
        echo "seed $seed: no verdict (see $log)"
        broken=$((broken + 1))
        continue
    fi
    grep 'ERROR event' "$log" | sed "s/^/seed $seed: /"
    failed=$((failed + $(grep -c 'ERROR event' "$log")))
done
total=$(( (to - from + 1) * events ))
echo "bursty campaign: $failed failing events of $total narrow-first events, $broken seeds without a verdict"
[ "$failed" -eq 0 ] && [ "$broken" -eq 0 ]
