#!/bin/bash
# Scan chain flush simulation
set -uo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

fail() {
    echo "scan_flush: $1"
    echo "SCAN FLUSH FAIL $1"
    exit 1
}

# Arguments: level, netlist or stage database, chain table
level=${1:-}
netlist=${2:-}
[[ $level == rxdsp_engine || $level == rxdsp ]] || fail "usage: scan_flush.sh rxdsp_engine|rxdsp NETLIST.v|STAGE.odb [CHAINS]"
[[ -f $netlist ]] || fail "no netlist $netlist"
chains=${3:-$(dirname "$netlist")/scan_chains.txt}
[[ -f $chains ]] || fail "no chain table $chains"
work=${SCAN_FLUSH_DIR:-build/scan_flush/$level}
platform=$FLOW_HOME/platforms/asap7
mkdir -p "$work"
rm -f "$work/run.log"
echo "scan_flush: $level, netlist $netlist, chains $chains, work folder $work"

# Check the tools
for tool in yosys verilator python3; do
    command -v "$tool" > /dev/null || fail "$tool not found"
done

# Write the netlist of a stage database
if [[ $netlist == *.odb ]]; then
    command -v openroad > /dev/null || fail "openroad not found"
    echo "scan_flush: writing the netlist of $netlist"
    SCAN_ODB=$netlist SCAN_NETLIST=$work/netlist.v openroad -exit -no_init -no_splash -threads 4 \
        scripts/scan_flush.tcl > "$work/netlist.log" 2>&1 || fail "cannot write the netlist (see $work/netlist.log)"
    netlist=$work/netlist.v
fi

# Take one flop out of a chain for the self-test
if [[ ${SCAN_FLUSH_BREAK:-0} == 1 ]]; then
    python3 scripts/scan_flush.py break --level "$level" --netlist "$netlist" --out "$work/broken.v" \
        || fail "cannot break a chain in $netlist"
    netlist=$work/broken.v
fi

# Make cell models from the kit's Liberty; the generator writes the clock gates' models
cells=$work/cells.v
lib_dir=${LIB_DIR:-build/lib}
if [[ ! -s $cells ]]; then
    echo "scan_flush: cell models from the kit's Liberty"
    libs=()
    for vt in L R SL; do
        for group in AO INVBUF OA SIMPLE; do
            lib=$(ls "$lib_dir"/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib 2> /dev/null | head -n 1)
            [[ -n $lib ]] || fail "no unpacked Liberty for $group ${vt}VT in $lib_dir (make unpacks it)"
            libs+=("$lib")
        done
        libs+=("$platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib")
    done
    for lib in "${libs[@]}"; do
        echo "read_liberty -ignore_miss_func -ignore_miss_dir -ignore_miss_data_latch -overwrite $lib"
    done > "$work/cells.ys"
    echo "write_verilog -noattr $cells" >> "$work/cells.ys"
    yosys -q -s "$work/cells.ys" > "$work/cells.log" 2>&1 || fail "yosys cannot read the Liberty (see $work/cells.log)"
fi

# Generate the device under test, the clock gate models and, at the top, the engine models
engine_args=()
sources=("$cells" "$work/scan_flush_cells.sv")
if [[ $level == rxdsp ]]; then
    engine_chains=${ENGINE_CHAINS:-build/rxdsp_engine/scan_chains.txt}
    engine_lef=${ENGINE_LEF:-build/rxdsp_engine/rxdsp_engine.lef}
    [[ -f $engine_chains ]] || fail "no engine chain table $engine_chains"
    [[ -f $engine_lef ]] || fail "no engine LEF $engine_lef"
    engine_args=(--engine-chains "$engine_chains" --engine-lef "$engine_lef")
    sources+=("$work/rxdsp_engine_model.sv" sim/fakeregfile_64x64.v sim/fakeregfile_32x46.v)
fi
python3 scripts/scan_flush.py bench --level "$level" --netlist "$netlist" --chains "$chains" \
    --cells "$cells" --out "$work" "${engine_args[@]}" || fail "cannot generate the bench"

# Build the bench with Verilator
echo "scan_flush: building with Verilator, log $work/verilator.log"
rm -rf "$work/obj"
if ! verilator --binary --timing --timescale 1ns/1ps -j 4 -O1 --x-assign unique --x-initial unique \
    -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-UNOPTFLAT \
    --top-module scan_flush_tb -I"$work" --Mdir "$work/obj" -o scan_flush \
    "${sources[@]}" "$netlist" tests/scan/scan_flush_tb.sv > "$work/verilator.log" 2>&1; then
    tail -20 "$work/verilator.log"
    fail "Verilator build failed"
fi

# Shift, with random initial values so that an undriven or unknown bit shows as wrong data
echo "scan_flush: shifting, log $work/run.log"
"$work/obj/scan_flush" +verilator+rand+reset+2 +verilator+seed+${SCAN_FLUSH_SEED:-7} 2>&1 | tee "$work/run.log"
verdict=$(grep '^SCAN FLUSH' "$work/run.log" | tail -n 1)
if [[ $verdict != "SCAN FLUSH PASS"* ]]; then
    [[ -n $verdict ]] || echo "SCAN FLUSH FAIL simulation ended without a verdict"
    exit 1
fi
