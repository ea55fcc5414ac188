#!/bin/bash
# Murphi protocol models
#
# Usage: scripts/run_models.sh [model ...]   (default: events read_pipeline)
# Set VARIANT=NAME to run with the wrong-variant switch NAME set to true.
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
source_dir=$root/model/murphi
work=${MODEL_WORK:-$root/build/murphi}
limit=${MODEL_LIMIT:-300}
threads=${MODEL_THREADS:-2}
mkdir -p "$work"

# Install rumur if missing
if ! command -v rumur >/dev/null 2>&1; then
    echo "installing rumur"
    apt-get update -qq && apt-get install -y -qq rumur || { echo "FAIL: cannot install rumur"; exit 1; }
fi
echo "using $(rumur --version)"

models=("$@")
if [ ${#models[@]} -eq 0 ]; then
    models=(events read_pipeline)
fi

failed=0
for model in "${models[@]}"; do
    source=$source_dir/$model.m
    if [ ! -f "$source" ]; then
        echo "FAIL $model: no $source"
        failed=1
        continue
    fi

    # Set the wrong-variant switch on a copy
    name=$model
    if [ -n "${VARIANT:-}" ]; then
        name=${model}_$VARIANT
        sed "s/^\(  $VARIANT:\) false;/\1 true;/" "$source" > "$work/$name.m"
        if ! grep -q "^  $VARIANT: true;" "$work/$name.m"; then
            echo "FAIL $model: no switch $VARIANT"
            failed=1
            continue
        fi
        source=$work/$name.m
    fi

    # Only the message model can stop, so only it is checked for stuck states
    deadlock=off
    if [ "$model" = events ]; then
        deadlock=stuck
    fi

    echo "== $name: generating C"
    if ! rumur --quiet --deadlock-detection $deadlock --threads "$threads" \
            --output "$work/$name.c" "$source"; then
        echo "FAIL $name: rumur"
        failed=1
        continue
    fi

    echo "== $name: compiling"
    if ! cc -O2 -mcx16 -o "$work/$name" "$work/$name.c" -lpthread; then
        echo "FAIL $name: cc"
        failed=1
        continue
    fi

    echo "== $name: checking, limit ${limit}s, log $work/$name.log"
    start=$(date +%s)
    timeout "$limit" "$work/$name" > "$work/$name.log" 2>&1 &
    checker=$!
    next_report=15
    while kill -0 "$checker" 2>/dev/null; do
        sleep 1
        elapsed=$(( $(date +%s) - start ))
        if [ $elapsed -ge $next_report ] && kill -0 "$checker" 2>/dev/null; then
            echo "   ${elapsed}s: $(grep -o '[0-9]* states explored' "$work/$name.log" | tail -1)"
            next_report=$(( next_report + 15 ))
        fi
    done
    wait "$checker"
    status=$?
    seconds=$(( $(date +%s) - start ))

    grep -E '^	cover ' "$work/$name.log" | sed 's/^\t/   /'
    states=$(grep -Eo '[0-9]+ states, [0-9]+ rules fired' "$work/$name.log" | tail -1)
    if [ $status -eq 124 ]; then
        echo "FAIL $name: time-out after ${limit}s"
        failed=1
    elif [ $status -eq 0 ] && grep -q 'No error found' "$work/$name.log"; then
        echo "PASS $name: $states in ${seconds}s"
    else
        echo "FAIL $name: $(grep -E -m1 'failed|deadlock|read of undefined|not hit|out of range' "$work/$name.log" | sed 's/^[[:space:]]*//') ($states in ${seconds}s)"
        failed=1
    fi
done

exit $failed
