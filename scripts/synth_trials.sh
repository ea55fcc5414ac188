#!/bin/bash
# Synthesis trials: cell counts of a partition under other synthesis settings
#
# Usage: scripts/synth_trials.sh LEVEL NAME "SETTINGS" [NAME "SETTINGS" ...]
#   e.g. scripts/synth_trials.sh cfs_slice g32 "CLOCK_GATE_MIN_FLOPS=32" area "SYNTH_ABC_SCRIPT=abc_area.script"
# Each trial synthesizes the level in build/synexp/LEVEL_NAME (one thread, in parallel) and prints
# its cells, buffers, ties, clock gates and flops from the netlist, and the cells without buffers
# and ties, as the size bar counts them. A trial that does not give a netlist fails the script.
set -u
cd "$(dirname "$0")/.."
level=$1
shift
if [ $# -lt 2 ] || [ $(( $# % 2 )) -ne 0 ]; then
  echo "synth_trials: give NAME SETTINGS pairs" >&2
  exit 2
fi
mkdir -p build/synexp
trial() {
  local dir=build/synexp/${level}_$1
  rm -rf "$dir"
  make --no-print-directory -j1 -f "$FLOW_HOME/Makefile" DESIGN_CONFIG=flow/$level/config.mk \
    WORK_HOME=$dir RESULTS_DIR=$dir/results LOG_DIR=$dir/logs REPORTS_DIR=$dir/reports \
    OBJECTS_DIR=$dir/objects NUM_CORES=1 $2 do-yosys-canonicalize do-yosys > $dir.log 2>&1
  local netlist=$dir/results/1_2_yosys.v
  if [ ! -s "$netlist" ]; then
    echo "$1: FAILED, no netlist (see $dir.log)"
    return 1
  fi
  local total buf tie icg dff
  total=$(grep -cE '^\s+[A-Za-z0-9_]+_ASAP7_75t_' "$netlist")
  buf=$(grep -cE '^\s+BUFx[0-9]+[a-z]*_ASAP7' "$netlist")
  tie=$(grep -cE '^\s+TIE' "$netlist")
  icg=$(grep -cE '^\s+ICG' "$netlist")
  dff=$(grep -cE '^\s+(DFF|SDF)' "$netlist")
  echo "$1 ($2): $total cells, $buf buffers, $tie ties, $icg clock gates, $dff flops; $((total - buf - tie)) without buffers and ties"
}
status=0
pids=()
while [ $# -ge 2 ]; do
  trial "$1" "$2" > build/synexp/${level}_$1.result 2>&1 &
  pids+=($!)
  names+=("$1")
  shift 2
done
for i in "${!pids[@]}"; do
  wait "${pids[$i]}" || status=1
  cat build/synexp/${level}_${names[$i]}.result
done
exit $status
