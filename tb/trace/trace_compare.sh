#!/usr/bin/env bash
# Trace comparison of two RTL revisions

set -euo pipefail

if [ "${1:-}" = "-h" ] || [ "${1:-}" = "--help" ]; then
    echo "usage: $0 [COMMIT] [STIMULUS]"
    echo "Compares the traces of the working tree's rtl/ and of COMMIT's rtl/ (default HEAD)."
    exit 0
fi

root=$(cd "$(dirname "$0")/../.." && pwd)
commit=${1:-HEAD}
stimulus=${2:-$root/tests/cases/sustained.stim}
build=$root/build/trace
sram=/opt/pdk/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

fail() {
    echo "FAIL: $*"
    exit 1
}

# Check the inputs
for file in "$root/tb/trace/tb_trace.sv" "$root/tb/cells/sg13g2_slgcp_1.v" "$stimulus" \
        "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
        "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"; do
    [ -f "$file" ] || fail "missing $file"
done
command -v verilator > /dev/null || fail "verilator not found"
mkdir -p "$build"

# Extract the reference RTL
echo "extracting rtl/ of $commit"
rm -rf "$build/ref"
mkdir -p "$build/ref"
git -C "$root" archive "$commit" rtl | tar -x -C "$build/ref" || fail "cannot extract rtl/ of $commit"

# Build the harness against one RTL tree
build_harness() {
    local name=$1
    local rtl=$2
    local sources=("$rtl"/*.v)
    echo "building $name from $rtl"
    rm -rf "$build/obj_$name"
    verilator --binary --timing -Wno-fatal -j 2 +define+FUNCTIONAL \
        --top-module tb_trace -Mdir "$build/obj_$name" -o tb_trace \
        "$root/tb/trace/tb_trace.sv" "${sources[@]}" "$root/tb/cells/sg13g2_slgcp_1.v" \
        "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
        "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
        > "$build/$name.build.log" 2>&1 || fail "build of $name failed, see $build/$name.build.log"
}

# Run one harness on the stimulus
run_harness() {
    local name=$1
    echo "running $name on $(basename "$stimulus")"
    "$build/obj_$name/tb_trace" +stim="$stimulus" +trace="$build/$name.trace" > "$build/$name.run.log" 2>&1 \
        || fail "run of $name failed, see $build/$name.run.log"
    [ -s "$build/$name.trace" ] || fail "no trace from $name"
}

for rtl in "$root/rtl" "$build/ref/rtl"; do
    [ -f "$rtl/nemours_rbn.v" ] || fail "missing $rtl/nemours_rbn.v"
done

build_harness work "$root/rtl"
build_harness ref "$build/ref/rtl"
run_harness work
run_harness ref

# Compare the traces line by line
cycles=$(grep -c '^C ' "$build/work.trace" || true)
reference_cycles=$(grep -c '^C ' "$build/ref.trace" || true)
[ "$cycles" -gt 0 ] || fail "empty trace from work"
mismatches=$(diff "$build/work.trace" "$build/ref.trace" | grep -c '^[<>]' || true)

if [ "$mismatches" -ne 0 ]; then
    echo "first differences (< working tree, > $commit):"
    diff "$build/work.trace" "$build/ref.trace" | head -n 12 || true
fi
echo "compared $cycles cycles ($commit: $reference_cycles), $mismatches mismatching lines"
[ "$cycles" -eq "$reference_cycles" ] || fail "traces differ in length"
[ "$mismatches" -eq 0 ] || fail "traces differ"
echo "PASS: traces identical"
