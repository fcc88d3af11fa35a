#!/usr/bin/env bash
# Scan shift check of a gate-level netlist

set -euo pipefail

if [ $# -lt 2 ] || [ "$1" = "-h" ] || [ "$1" = "--help" ]; then
    echo "usage: $0 NETLIST WORK_DIR"
    echo "Traces the scan chains of NETLIST and shifts a pattern through each in the simulator."
    exit 2
fi

root=$(cd "$(dirname "$0")/../.." && pwd)
netlist=$(realpath "$1")
work=$2
threads=${THREADS:-4}
seed=${SEED:-1}
liberty=${LIBERTY:-/opt/pdk/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib}
sram=/opt/pdk/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
table_macro=${TABLE_MACRO:-RM_IHPSG13_1P_512x64_c2_bm_bist}
sram_models=("$sram/$table_macro.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")
clock_gate=$root/tb/cells/sg13g2_slgcp_1.v
simulate=${SIMULATE:-$root/tools/simulate.sh}
start=$SECONDS

fail() {
    echo "FAIL: $*"
    exit 1
}

# Check the inputs
for file in "$netlist" "$liberty" "$clock_gate" "${sram_models[@]}" \
        "$root/tb/scan/tb_scan_shift.sv" "$root/tb/scan/scan_chains.py"; do
    [ -f "$file" ] || fail "missing $file"
done
for tool in yosys python3; do
    command -v $tool > /dev/null || fail "$tool not found"
done
simulator=$("$simulate" check) || { echo "$simulator"; fail "no simulator"; }
mkdir -p "$work"
rm -f "$work/lengths.args" "$work/netlist.v"

# Make cell models from the Liberty
# The clock gate has no function there, so its behavioural model is added.
echo "making cell models from $(basename "$liberty")"
TMPDIR=/tmp yosys -q -l "$work/cells.log" \
    -p "read_liberty -ignore_miss_func $liberty; write_verilog -noattr $work/cells.v" > /dev/null \
    || fail "cell models not made, see $work/cells.log"
models=("$work/cells.v" "$clock_gate" "${sram_models[@]}")

# Trace the chains from the netlist
echo "tracing the scan chains of $(basename "$netlist")"
trace_status=0
python3 "$root/tb/scan/scan_chains.py" "$netlist" --models "${models[@]}" \
    --chains "$work/chains.txt" --plusargs "$work/lengths.args" --renamed "$work/netlist.v" | tee "$work/trace.log" \
    || trace_status=$?
[ -s "$work/lengths.args" ] && [ -s "$work/netlist.v" ] || fail "no chains traced"

# Build the shift testbench on the netlist
echo "building the testbench in $simulator, see $work/build.log"
rm -f "$work/run.log"
"$simulate" build --threads "$threads" --random-start --define FUNCTIONAL tb_scan_shift "$work/obj" \
    "$root/tb/scan/tb_scan_shift.sv" "$work/netlist.v" "${models[@]}" \
    > "$work/build.log" 2>&1 || fail "build failed, see $work/build.log"
echo "built in $((SECONDS - start)) s"

# Shift from a random start state
echo "shifting, see $work/run.log"
run_status=0
# shellcheck disable=SC2046
"$simulate" run --seed "$seed" "$work/obj/tb_scan_shift" $(cat "$work/lengths.args") \
    > "$work/run.log" 2>&1 || run_status=$?
grep -E "^(chain|shifting|PASS|FAIL)" "$work/run.log" || true
grep -q "^PASS: scan shift" "$work/run.log" || run_status=1

echo "finished in $((SECONDS - start)) s"
if [ $trace_status -ne 0 ] || [ $run_status -ne 0 ]; then
    echo "FAIL: scan chains of $(basename "$netlist") (trace exit $trace_status, shift exit $run_status)"
    exit 1
fi
echo "PASS: scan chains of $(basename "$netlist")"
