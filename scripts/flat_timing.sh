#!/bin/bash
# Flat timing in both modes at both corners
set -uo pipefail
if [[ $# -lt 5 ]]; then
    echo "usage: $0 TOP_NETLIST ENGINE_NETLIST TOP_SPEF ENGINE_SPEF REPORT_DIR [CLOCKS]"
    exit 2
fi
# A SPEF path holds the word CORNER in place of the corner's name, or is "none" before routing.
# Placed databases have no clock tree, so they are timed with CLOCKS set to ideal.
top_netlist=$1
engine_netlist=$2
top_spef=$3
engine_spef=$4
report_dir=$5
clocks=${6:-propagated}
mkdir -p "$report_dir"

# One sta session per mode and corner, both corners of a mode side by side
failed=0
for mode in func shift; do
    declare -A sessions=()
    for corner in SS FF; do
        name=${mode}_$corner
        echo "flat: starting $name, log $report_dir/$name.log"
        MODE=$mode CORNER=$corner CLOCKS=$clocks \
            TOP_NETLIST=$top_netlist ENGINE_NETLIST=$engine_netlist \
            TOP_SPEF=${top_spef//CORNER/$corner} ENGINE_SPEF=${engine_spef//CORNER/$corner} \
            REPORT_DIR=$report_dir/$name \
            sta -no_splash -exit scripts/flat_timing.tcl > "$report_dir/$name.log" 2>&1 &
        sessions[$corner]=$!
    done

    # Collect the verdicts
    for corner in SS FF; do
        name=${mode}_$corner
        status=0
        wait "${sessions[$corner]}" || status=$?
        grep -E "^flat: (setup|hold|registers|clk_|FAIL)" "$report_dir/$name.log" | sed "s/^flat:/flat: $name:/"
        if [[ $status -ne 0 ]]; then
            echo "flat: $name failed (exit $status), see $report_dir/$name.log"
            failed=1
        fi
    done
done
if [[ $failed -ne 0 ]]; then
    echo "flat: FAIL"
    exit 1
fi
echo "flat: every mode and corner passed"
