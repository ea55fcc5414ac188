#!/usr/bin/env bash
# Flat timing of cfs_top

set -u -o pipefail
cd "$(dirname "$0")/.."

progress() {
    echo "flat_timing: $(date +%H:%M:%S) $*"
}

fail() {
    echo "flat_timing: error: $*" >&2
    exit 2
}

# Read the settings
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
sta_binary=${FLAT_STA:-sta}
out=${FLAT_OUT:-build/flat}
modes=${FLAT_MODES:-func shift}
corners=${FLAT_CORNERS:-slow fast}
sdc_dir=${FLAT_SDC_DIR:-flow/cfs_top}
threads=${FLAT_THREADS:-2}
session_timeout=${FLAT_TIMEOUT:-3600}
skew_limit=${FLAT_SKEW_LIMIT_PS:-30}
parasitics=${FLAT_PARASITICS:-spef}

# Locate the inputs
# The flow writes one SPEF for each level, so with FLAT_SOURCE=flow both corners read the same file.
case ${FLAT_SOURCE:-signoff} in
    signoff)
        netlist_pattern=build/signoff/LEVEL/layout/final.v
        spef_pattern=build/signoff/LEVEL/parasitics/CORNER.spef
        spef_names="slow:SS fast:FF" ;;
    flow)
        netlist_pattern=build/flow/LEVEL/results/6_final.v
        spef_pattern=build/flow/LEVEL/results/6_final.spef ;;
    *)
        fail "FLAT_SOURCE must be signoff or flow, not ${FLAT_SOURCE}" ;;
esac
top_netlist=${FLAT_TOP_NETLIST:-${netlist_pattern//LEVEL/cfs_top}}
slice_netlist=${FLAT_SLICE_NETLIST:-${netlist_pattern//LEVEL/cfs_slice}}
encoder_netlist=${FLAT_ENCODER_NETLIST:-${netlist_pattern//LEVEL/cfs_encoder}}
top_spef=${FLAT_TOP_SPEF:-${spef_pattern//LEVEL/cfs_top}}
slice_spef=${FLAT_SLICE_SPEF:-${spef_pattern//LEVEL/cfs_slice}}
encoder_spef=${FLAT_ENCODER_SPEF:-${spef_pattern//LEVEL/cfs_encoder}}

# Sign-off names its extractions after the corner's short name
spef_names=${spef_names:-"slow:slow fast:fast"}
spef_tag() {
    local pair
    for pair in $spef_names; do
        [[ ${pair%%:*} == "$1" ]] && { echo "${pair#*:}"; return; }
    done
    echo "$1"
}

# Check tools and inputs before the first session
# An old summary is removed first, so that a run stopped here never leaves a stale result.
rm -f "$out/summary.txt"
for tool in "$sta_binary" timeout awk; do
    command -v "$tool" > /dev/null || fail "$tool is not on PATH"
done
[[ -d $FLOW_HOME/platforms/asap7 ]] || fail "no ASAP7 platform under $FLOW_HOME"
[[ $parasitics == spef || $parasitics == none ]] || fail "FLAT_PARASITICS must be spef or none, not $parasitics"
[[ $skew_limit =~ ^[0-9]+(\.[0-9]+)?$ ]] || fail "FLAT_SKEW_LIMIT_PS must be a number of ps, not $skew_limit"
[[ -n $modes && -n $corners ]] || fail "no mode or no corner selected"
for file in "$top_netlist" "$slice_netlist" "$encoder_netlist"; do
    [[ -f $file ]] || fail "missing netlist $file"
done
for mode in $modes; do
    [[ -f $sdc_dir/$mode.sdc ]] || fail "missing SDC $sdc_dir/$mode.sdc for mode $mode"
done
for corner in $corners; do
    [[ $corner == slow || $corner == fast ]] || fail "unknown corner $corner, expected slow or fast"
    [[ $parasitics == spef ]] || continue
    for file in "$top_spef" "$slice_spef" "$encoder_spef"; do
        [[ -f ${file//CORNER/$(spef_tag $corner)} ]] || fail "missing SPEF ${file//CORNER/$(spef_tag $corner)} for corner $corner"
    done
done
mkdir -p "$out" || fail "cannot make $out"
progress "netlists $top_netlist, $slice_netlist, $encoder_netlist"
progress "parasitics $parasitics, modes $modes, corners $corners"

# Parse one session's figures
# Prints tagged rows for the summary and a MISS row for each figure outside its limit.
parse_figures() {
    awk -v mode="$1" -v corner="$2" -v limit="$skew_limit" '
        function number(text) { return text ~ /^-?[0-9]+(\.[0-9]+)?$/ }
        function bad(message) { print "flat_timing: error: " FILENAME " line " FNR ": " message > "/dev/stderr"; failed = 1; exit 2 }
        $1 == "session" {
            if (NF != 4 || $2 != mode || $3 != corner) bad("unexpected session line")
            parasitics = $4; sessions++; next
        }
        $1 == "setup" || $1 == "hold" {
            if (NF != 4 || !number($2) || !number($3) || $4 !~ /^[0-9]+$/) bad("unparsed " $1 " line")
            wns[$1] = $2; tns[$1] = $3; count[$1] = $4
            if ($2 < 0) print "MISS " mode " " corner " " $1 " worst slack " $2 " ps, TNS " $3 " ps, " $4 " endpoints"
            next
        }
        $1 == "boundary" {
            if (NF != 6 || !number($4) || !number($5) || $6 !~ /^[0-9]+$/) bad("unparsed boundary line")
            printf "B %-6s %-6s %-10s %-4s %10.1f %10.1f %7d\n", mode, corner, $2, $3, $4, $5, $6
            boundaries++; next
        }
        $1 == "skew" {
            if (NF != 12) bad("unparsed skew line")
            for (i = 4; i <= 12; i++) if (!number($i) && !((i == 10 || i == 11) && $i == "-")) bad("unparsed skew line")
            judged = ($3 == "clk")
            verdict = !judged ? "-" : ($12 > limit ? "MISS" : "met")
            printf "S %-6s %-6s %-10s %-9s %8.1f %6d %8.1f %8.1f %8.1f %6d %8s %8s %7.1f %6s %5s\n", mode, corner, $2, $3, $4, $5, $6, $7, $8, $9, $10, $11, $12, judged ? limit : "-", verdict
            if (verdict == "MISS") print "MISS " mode " " corner " " $2 " " $3 " arrival spread " $12 " ps over the " limit " ps limit"
            skews++; next
        }
        $1 == "end" { if (NF != 1) bad("unparsed end line"); ended = 1; next }
        { bad("unparsed line: " $0) }
        END {
            if (failed) exit 2
            if (sessions != 1 || !ended) bad("the figures are incomplete")
            if (!("setup" in wns) || !("hold" in wns)) bad("setup or hold figures are missing")
            if (boundaries != 10 || skews != 10) bad("expected 10 boundary and 10 skew lines, found " boundaries " and " skews)
            printf "T %-6s %-6s %-10s %10.1f %12.1f %8d %10.1f %12.1f %8d %s\n", mode, corner, parasitics, wns["setup"], tns["setup"], count["setup"], wns["hold"], tns["hold"], count["hold"], (wns["setup"] < 0 || wns["hold"] < 0) ? "MISS" : "met"
        }' "$3"
}

# Run every mode and corner, each in a session of its own
timing_rows=()
boundary_rows=()
skew_rows=()
misses=()
errors=()
for mode in $modes; do
    for corner in $corners; do
        session=$out/${mode}_$corner
        rm -rf "$session" && mkdir -p "$session" || fail "cannot make $session"
        progress "session $mode $corner starts, log $session/session.log"
        started=$(date +%s)
        FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_SDC=$sdc_dir/$mode.sdc FLAT_SESSION_DIR=$session \
        FLAT_PARASITICS=$parasitics FLAT_TOP_NETLIST=$top_netlist FLAT_SLICE_NETLIST=$slice_netlist \
        FLAT_ENCODER_NETLIST=$encoder_netlist FLAT_TOP_SPEF=${top_spef//CORNER/$(spef_tag $corner)} \
        FLAT_SLICE_SPEF=${slice_spef//CORNER/$(spef_tag $corner)} FLAT_ENCODER_SPEF=${encoder_spef//CORNER/$(spef_tag $corner)} \
            timeout "$session_timeout" "$sta_binary" -no_splash -threads "$threads" -exit scripts/flat_timing.tcl 2>&1 \
            | tee "$session/session.log" | grep --line-buffered -E '^flat_timing:|^Error'
        code=${PIPESTATUS[0]}
        progress "session $mode $corner ended with exit code $code after $(( $(date +%s) - started )) s"

        row="T $(printf '%-6s %-6s' "$mode" "$corner")"
        if (( code == 124 )); then
            errors+=("$mode $corner: timed out after $session_timeout s")
        elif (( code != 0 )); then
            errors+=("$mode $corner: the session failed with exit code $code, see $session/session.log")
        elif [[ ! -f $session/figures.txt ]]; then
            errors+=("$mode $corner: $session/figures.txt is missing")
        elif ! parsed=$(parse_figures "$mode" "$corner" "$session/figures.txt"); then
            errors+=("$mode $corner: $session/figures.txt could not be parsed")
        else
            while IFS= read -r line; do
                case $line in
                    T\ *) row=$line ;;
                    B\ *) boundary_rows+=("${line#B }") ;;
                    S\ *) skew_rows+=("${line#S }") ;;
                    MISS\ *) misses+=("${line#MISS }") ;;
                    *) errors+=("$mode $corner: unexpected parser output: $line") ;;
                esac
            done <<< "$parsed"
            [[ $row == *" met" || $row == *" MISS" ]] || errors+=("$mode $corner: no timing row was parsed")
        fi
        [[ $row == *" met" || $row == *" MISS" ]] || row="$row ERROR"
        timing_rows+=("${row#T }")
    done
done

# Write the summary
summary=$out/summary.txt
{
    echo "Flat timing of cfs_top"
    echo
    echo "Netlists: $top_netlist, $slice_netlist, $encoder_netlist"
    if [[ $parasitics == spef ]]; then
        echo "Parasitics: $top_spef, $slice_spef, $encoder_spef"
    else
        echo "Parasitics: none read, so wire delays are not included"
    fi
    echo
    echo "Slack in ps, and the number of failing endpoints"
    printf '%-6s %-6s %-10s %10s %12s %8s %10s %12s %8s %s\n' Mode Corner Parasitics "Setup WNS" "Setup TNS" Failing "Hold WNS" "Hold TNS" Failing Result
    for row in "${timing_rows[@]}"; do echo "$row"; done
    echo
    echo "Worst slack of paths across each partition boundary (ps)"
    printf '%-6s %-6s %-10s %-4s %10s %10s %7s\n' Mode Corner Instance Side Setup Hold Paths
    for row in "${boundary_rows[@]}"; do echo "$row"; done
    echo
    echo "Clock arrival at the partition ports in ps, midway between early and late"
    echo "Pin is the arrival at the first cell inside the clock pin. Regs counts the partition's"
    echo "registers on port paths, and Across the registers outside it that exchange data with them."
    echo "Spread is the range of arrival over both sets, and only clk is held to the limit."
    printf '%-6s %-6s %-10s %-9s %8s %6s %8s %8s %8s %6s %8s %8s %7s %6s %5s\n' Mode Corner Instance Clock Pin Regs Mean Min Max Across Min Max Spread Limit Result
    for row in "${skew_rows[@]}"; do echo "$row"; done
    echo
    for item in "${misses[@]}"; do echo "Miss: $item"; done
    for item in "${errors[@]}"; do echo "Error: $item"; done
    if (( ${#errors[@]} )); then
        echo "Result: error"
    elif (( ${#misses[@]} )); then
        echo "Result: miss"
    else
        echo "Result: met"
    fi
} > "$summary"
cat "$summary"

if (( ${#errors[@]} )); then
    exit 2
elif (( ${#misses[@]} )); then
    exit 1
fi
exit 0
