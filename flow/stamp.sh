#!/bin/bash
# Content stamp of a stage's inputs
# Writes the sha256 of the named files and settings to STAMP only when it changes, so make reruns
# the stage on new content and never on a new date alone.
set -euo pipefail
stamp=$1
shift
mkdir -p "$(dirname "$stamp")"
{
    for item in "$@"; do
        if [[ -f $item ]]; then
            sha256sum "$item"
        else
            echo "setting $item"
        fi
    done
} > "$stamp.new"
if cmp -s "$stamp.new" "$stamp"; then
    rm "$stamp.new"
else
    mv "$stamp.new" "$stamp"
    echo "stamp: $(basename "$(dirname "$stamp")")/$(basename "$stamp") changed"
fi
