#!/bin/bash
# Run one OpenROAD stage
# Fails on a Tcl error, and on any object that a constraint or query names but does not find.
set -euo pipefail
script=$1
log=$2
mkdir -p "$(dirname "$log")"
echo "openroad: $script, log $log"
status=0
openroad -exit -no_init -no_splash -threads "$THREADS" "$script" 2>&1 | tee "$log" || status=$?
if [[ $status -ne 0 ]]; then
    echo "openroad: $script failed"
    exit "$status"
fi
if grep -E "\[(WARNING|ERROR) STA-[0-9]+\].*(not found|no valid objects|matches nothing)" "$log"; then
    echo "openroad: a constraint names an object that does not exist"
    exit 1
fi
