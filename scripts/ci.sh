#!/usr/bin/env bash
# Continuous integration checks
set -u
cd "$(dirname "$0")/.."

logs=build/ci
mkdir -p "$logs"
passed=0
failed=0
failures=()

# Run one check, keep its log, and count it
run_check() {
    local name=$1
    shift
    local started=$SECONDS
    echo "ci: $name started"
    if "$@" >"$logs/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "ci: $name passed in $((SECONDS - started)) s"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "ci: $name FAILED in $((SECONDS - started)) s, last lines of $logs/$name.log:"
        tail -n 25 "$logs/$name.log" | sed 's/^/    /'
    fi
}

# Locked limits
run_check lock signoff lock

# Testbench, coverage and mutants at every level, side by side
run_check function make -j3 ci-function

# Four-state reset check
run_check xcheck bash scripts/xcheck.sh

# Slice through global placement, with its flow checks
run_check slice-place make ci-place

# Floorplan and scan targets on the placed slice
run_check slice-floorplan make ci-floorplan

# Constraints of every level before routing
run_check early make -j3 ci-early

echo "ci: failed checks: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
