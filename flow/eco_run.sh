#!/bin/bash
# ECO round with fresh attempts
# Runs the round again, at most ECO_ATTEMPTS times in all, while its routing stops on a pin without
# an access point; each new attempt takes the wires off the nets of every cell named so far.
set -euo pipefail
script=$1
log=$2
attempts=${ECO_ATTEMPTS:-1}
rm -f "$OUT_DIR/reports/eco_${ECO_ROUND}_no_access.txt"
for ((attempt = 1; ; attempt++)); do
    if flow/openroad.sh "$script" "$log"; then
        exit 0
    fi
    if ((attempt >= attempts)) || ! grep -q '^eco: no access point' "$log"; then
        echo "eco_run: round $ECO_ROUND failed on attempt $attempt of $attempts"
        exit 1
    fi
    mv "$log" "${log%.log}_attempt$attempt.log"
    echo "eco_run: round $ECO_ROUND, attempt $((attempt + 1)) of $attempts"
done
