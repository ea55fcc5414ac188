#!/usr/bin/env bash
# Scan flush simulation
set -euo pipefail
cd "$(dirname "$0")/.."

level=${1:-}

fail() {
    echo "scan_flush ${level:-?}: FAIL, $*" >&2
    exit 1
}

case "$level" in
    cfs_encoder | cfs_slice)
        [[ $# -eq 2 ]] || fail "usage: scripts/scan_flush.sh $level NETLIST" ;;
    cfs_top)
        [[ $# -eq 4 ]] || fail "usage: scripts/scan_flush.sh cfs_top TOP_NETLIST ENCODER_NETLIST SLICE_NETLIST" ;;
    *)
        fail "usage: scripts/scan_flush.sh cfs_encoder|cfs_slice NETLIST, or cfs_top TOP_NETLIST ENCODER_NETLIST SLICE_NETLIST" ;;
esac
netlists=("${@:2}")
simulator=${SCAN_SIMULATOR:-icarus}
time_limit=${SCAN_TIME_LIMIT:-7200}
log_root=${SCAN_LOG_ROOT:-build/flow}
out=build/scan/$level

# Check the tools and inputs
case "$simulator" in
    icarus) tools=(iverilog vvp) ;;
    verilator) tools=(verilator make) ;;
    *) fail "SCAN_SIMULATOR must be icarus or verilator, not '$simulator'" ;;
esac
for tool in "${tools[@]}" timeout; do
    command -v "$tool" >/dev/null || fail "$tool is not on PATH"
done
[[ -n ${FLOW_HOME:-} ]] || fail "FLOW_HOME is not set"
kit_models=$FLOW_HOME/platforms/asap7/verilog/stdcell
for file in "${netlists[@]}" rtl/models/fakeram_256x64.v rtl/models/fakeram7_64x256.v \
        tests/scan/scan_cells.v tests/scan/scan_flush_tb.sv "$kit_models/empty.v"; do
    [[ -s $file ]] || fail "$file is missing or empty"
done
mkdir -p "$out"

# Read the chain lengths from the last stitching log of one level
# Sets lengths_<level> to the nine lengths. The clock tree step restitches the chains by leaf, so
# its log, which sorts after placement's, is the one that holds for the final netlist. The top
# reports only its own segment of each chain, which may be empty.
read_lengths() {
    local name=$1
    local -n result=lengths_$name
    local found=() source_log="" prefix="Scan chain" least=1 log line chain clock flops wanted

    if [[ $name == cfs_top ]]; then
        prefix="Top scan segment" least=0
    fi
    for log in "$log_root/$name"/logs/*.log; do
        [[ -f $log && $log != *.tmp.log ]] || continue
        if grep -q "^$prefix " "$log"; then
            source_log=$log
        fi
    done
    [[ -n $source_log ]] || fail "no log in $log_root/$name/logs has '$prefix' lines"

    while IFS= read -r line; do
        [[ $line =~ ^$prefix\ ([0-9]+)\ \((clk|ring_clk)\):\ ([0-9]+)\ flops(,\ by\ leaf)?$ ]] \
            || fail "unparsed line in $source_log: $line"
        chain=${BASH_REMATCH[1]} clock=${BASH_REMATCH[2]} flops=${BASH_REMATCH[3]}
        ((chain <= 8)) || fail "$source_log reports chain $chain"
        wanted=clk
        if ((chain == 8)); then
            wanted=ring_clk
        fi
        [[ $clock == "$wanted" ]] || fail "$source_log puts chain $chain on $clock"
        [[ -z ${found[chain]:-} ]] || fail "$source_log reports chain $chain twice"
        ((flops >= least)) || fail "$source_log reports chain $chain empty"
        found[chain]=$flops
    done < <(grep "^$prefix " "$source_log")
    for chain in {0..8}; do
        [[ -n ${found[chain]:-} ]] || fail "$source_log gives no length for chain $chain"
    done
    result=("${found[@]}")
    echo "scan_flush $level: $name chains from $source_log: ${result[*]}"
}

# Compare the chain lengths with the flops in a netlist
# Every flop and latch must sit on a chain, so the sum of the lengths must equal their count.
check_flops() {
    local name=$1 netlist=$2
    local -n counted=lengths_$name
    local total=0 flops

    grep -q "^module $name\b" "$netlist" || fail "$netlist has no module $name"
    for flops in "${counted[@]}"; do
        total=$((total + flops))
    done
    flops=$(grep -cE '^\s*(SDF[HL]|DFF[A-Z0-9]*|DHL|DLL)x[0-9a-z]+_ASAP7_75t_(R|L|SL|SRAM)\s' "$netlist" || true)
    ((flops == total)) || fail "$netlist has $flops flops and latches, its chains $total"
    echo "scan_flush $level: $netlist has $flops flops, all on chains"
}

case "$level" in
    cfs_top)
        read_lengths cfs_top
        read_lengths cfs_encoder
        read_lengths cfs_slice
        check_flops cfs_top "${netlists[0]}"
        check_flops cfs_encoder "${netlists[1]}"
        check_flops cfs_slice "${netlists[2]}"
        # Chain i runs through the encoder, the four slices and the top's own flops
        expected=()
        for chain in {0..8}; do
            expected[chain]=$((lengths_cfs_encoder[chain] + 4 * lengths_cfs_slice[chain] + lengths_cfs_top[chain]))
        done
        defines=(SCAN_TOP)
        ;;
    *)
        read_lengths "$level"
        check_flops "$level" "${netlists[0]}"
        declare -n level_lengths=lengths_$level
        expected=("${level_lengths[@]}")
        defines=("SCAN_PARTITION=$level")
        ;;
esac
plusargs=("+level=$level")
for chain in {0..8}; do
    plusargs+=("+length$chain=${expected[chain]}")
done
echo "scan_flush $level: expected lengths ${expected[*]}"

# Copy the kit's logic models for every threshold flavour
# Sequential cells come from tests/scan/scan_cells.v instead.
models=()
mkdir -p "$out/cells"
for file in "$kit_models"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_RVT_*.v "$kit_models/empty.v"; do
    [[ -s $file ]] || fail "$file is missing"
    for flavour in R L SL; do
        copy=$out/cells/$(basename "$file" .v)_$flavour.v
        sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" "$file" >"$copy"
        models+=("$copy")
    done
done
sources=("${models[@]}" tests/scan/scan_cells.v rtl/models/fakeram_256x64.v rtl/models/fakeram7_64x256.v
    "${netlists[@]}" tests/scan/scan_flush_tb.sv)

# Compile
started=$SECONDS
echo "scan_flush $level: compiling with $simulator"
case "$simulator" in
    icarus)
        compile=(iverilog -g2012 -s scan_flush_tb -o "$out/flush.vvp" "${defines[@]/#/-D}" "${sources[@]}")
        run=(vvp -n "$out/flush.vvp")
        ;;
    verilator)
        # The kit files define their unused table primitives only when these guards are unset, and
        # Verilator cannot read such tables. A second driver on a net is an error, because a
        # two-state simulation would otherwise resolve the contention silently.
        guards=($(grep -ho '_udp_def_[a-z0-9_]*' "${models[@]}" | sort -u))
        ((${#guards[@]} > 0)) || fail "no table primitive guards found in the kit models"
        compile=(verilator --binary --timing -j 2 --top-module scan_flush_tb --Mdir "$out/verilator"
            -o flush --x-initial unique -Wno-fatal -Wno-SPECIFYIGN -Werror-MULTIDRIVEN
            "${defines[@]/#/-D}" "${guards[@]/#/-D}" "${sources[@]}")
        run=("$out/verilator/flush" +verilator+rand+reset+2 +verilator+seed+7)
        ;;
esac
"${compile[@]}" >"$out/compile.log" 2>&1 || {
    tail -n 20 "$out/compile.log" >&2
    fail "compile failed, see $out/compile.log"
}
echo "scan_flush $level: compiled in $((SECONDS - started)) s"

# Shift
started=$SECONDS
set +e
timeout "$time_limit" "${run[@]}" "${plusargs[@]}" 2>&1 | tee "$out/run.log"
status=${PIPESTATUS[0]}
set -e
((status != 124)) || fail "simulation timed out after $time_limit s"
echo "scan_flush $level: simulated in $((SECONDS - started)) s"
((status == 0)) || fail "simulation ended with status $status, see $out/run.log"
grep -qx "scan_flush $level: 9 chains, PASS" "$out/run.log" || fail "no PASS verdict in $out/run.log"
