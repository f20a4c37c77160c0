#!/bin/bash
# Four-state reset simulation of rxdsp
set -uo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
build=$root/build/fourstate
cd "$root"

# Check the tools
for tool in iverilog vvp; do
    if ! command -v "$tool" > /dev/null; then
        echo "fourstate: $tool not found"
        echo "FOURSTATE FAIL $tool not found"
        exit 1
    fi
done

# Compile the top level with the kit-cell and SRAM models
mkdir -p "$build"
sources=(rtl/rxdsp_pkg.sv rtl/common/*.sv rtl/engine/*.sv rtl/top/*.sv sim/*.v sim/*.sv
    tests/fourstate/rxdsp_fourstate_tb.sv)
echo "fourstate: compiling ${#sources[@]} files into $build"
if ! iverilog -g2012 -s rxdsp_fourstate_tb -o "$build/rxdsp_fourstate.vvp" "${sources[@]}" \
    > "$build/compile.log" 2>&1; then
    cat "$build/compile.log"
    echo "FOURSTATE FAIL compile error"
    exit 1
fi

# Run and require the pass line last
echo "fourstate: running, log $build/run.log"
vvp -n "$build/rxdsp_fourstate.vvp" 2>&1 | tee "$build/run.log"
last=$(grep -v '^$' "$build/run.log" | tail -n 1)
if [[ $last != "FOURSTATE PASS" ]]; then
    [[ $last == "FOURSTATE FAIL"* ]] || echo "FOURSTATE FAIL simulation ended without a verdict"
    exit 1
fi
