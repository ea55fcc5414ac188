#!/usr/bin/env bash
# Scan enable timing in shift mode
# Usage: scripts/scan_enable.sh LEVEL ODB [SDC]
# SCAN_ENABLE_SLACK=0 judges only that every SE pin is timed, for a placement without repair
set -u
cd "$(dirname "$0")/.."
export TMPDIR=/tmp

level=${1:?level}
odb=${2:?odb}
sdc=${3:-flow/$level/shift.sdc}
if [ -z "${FLOW_HOME:-}" ]; then
    echo "scan_enable: ERROR FLOW_HOME is not set"
    exit 2
fi
for file in "$odb" "$sdc" "flow/$level/config.mk"; do
    if [ ! -s "$file" ]; then
        echo "scan_enable: ERROR $file is missing"
        exit 2
    fi
done

# Ask the flow for the slow corner's libraries
settings=$(make --no-print-directory -f "$FLOW_HOME/Makefile" DESIGN_CONFIG=flow/$level/config.mk \
    print-LIB_FILES print-PLATFORM_DIR 2>/dev/null)
libs=$(sed -n 's/^LIB_FILES: //p' <<<"$settings")
platform=$(sed -n 's/^PLATFORM_DIR: //p' <<<"$settings")
if [ -z "$libs" ] || [ -z "$platform" ]; then
    echo "scan_enable: ERROR the flow gave no LIB_FILES or PLATFORM_DIR for $level"
    exit 2
fi

echo "scan_enable: $level, $odb, $sdc"
SCAN_ODB=$odb SCAN_SDC=$sdc SCAN_LIBS=$libs PLATFORM_DIR=$platform \
    timeout 1800 openroad -no_init -exit -threads 2 scripts/scan_enable.tcl
code=$?
case $code in
    0|1) exit $code ;;
    *) echo "scan_enable: ERROR openroad ended with code $code"; exit 2 ;;
esac
