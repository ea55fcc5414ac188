#!/usr/bin/env bash
# Continuous integration checks
set -u
cd "$(dirname "$0")/.."

logs=build/ci
mkdir -p "$logs"
rm -f "$logs"/*.status

# Run one check, keep its log and its outcome
run_check() {
    local name=$1
    shift
    local started=$SECONDS
    echo "ci: $name started"
    if "$@" >"$logs/$name.log" 2>&1; then
        echo pass >"$logs/$name.status"
        echo "ci: $name passed in $((SECONDS - started)) s"
    else
        echo fail >"$logs/$name.status"
        echo "ci: $name FAILED in $((SECONDS - started)) s, last lines of $logs/$name.log:"
        tail -n 25 "$logs/$name.log" | sed 's/^/    /'
    fi
}

# Locked limits and the four-state reset check
run_check lock signoff lock
run_check xcheck bash scripts/xcheck.sh

# Function checks and layout checks side by side
# The function group runs the bench, coverage and mutants of every level; the layout group places the
# partitions quickly, checks the slice's floorplan and scan targets, and runs the early
# constraint checks of all three levels.
run_check function make -j3 ci-function &
run_check layout make -j2 ci-early &
wait

# Count the outcomes
passed=0
failed=0
failures=()
for status in "$logs"/*.status; do
    name=$(basename "$status" .status)
    if [ "$(cat "$status")" = pass ]; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
        failures+=("$name")
    fi
done
for name in lock xcheck function layout; do
    if [ ! -f "$logs/$name.status" ]; then
        failed=$((failed + 1))
        failures+=("$name (no outcome)")
    fi
done

echo "ci: failed checks: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
