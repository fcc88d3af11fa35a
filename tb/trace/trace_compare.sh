#!/usr/bin/env bash
# Trace comparison of two RTL revisions

set -euo pipefail

usage() {
    echo "usage: $0 [--rtl DIR] [--build DIR] [--pixel-width N] [COMMIT] [STIMULUS]"
    echo "       $0 [--rtl DIR] [--build DIR] [--pixel-width N] --ref-rtl DIR [STIMULUS]"
    echo "       $0 [--rtl DIR] [--build DIR] [--pixel-width N] --trace-only [STIMULUS...]"
    echo "Compares the traces of the working tree's rtl/ and of COMMIT's rtl/ (default HEAD)."
    echo "  --rtl DIR      trace DIR instead of rtl/"
    echo "  --ref-rtl DIR  compare with the RTL in DIR instead of a commit"
    echo "  --trace-only   write NAME.trace for each stimulus NAME.stim and compare nothing"
    echo "  --build DIR    write into DIR instead of build/trace"
    echo "  --pixel-width N  build the harness for an N-bit pixel number (9, or 10 for the 1024-pixel derivative)"
}

root=$(cd "$(dirname "$0")/../.." && pwd)
work_rtl=$root/rtl
ref_rtl=
trace_only=0
build=$root/build/trace
simulate=${SIMULATE:-$root/tools/simulate.sh}
sram=/opt/pdk/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
pixel_width=9

fail() {
    echo "FAIL: $*"
    exit 1
}

# Read the options
while [ $# -gt 0 ]; do
    case $1 in
        -h|--help) usage; exit 0 ;;
        --rtl) [ $# -ge 2 ] || fail "--rtl needs a folder"; work_rtl=$(cd "$2" && pwd) || fail "no folder $2"; shift 2 ;;
        --ref-rtl) [ $# -ge 2 ] || fail "--ref-rtl needs a folder"; ref_rtl=$(cd "$2" && pwd) || fail "no folder $2"; shift 2 ;;
        --trace-only) trace_only=1; shift ;;
        --build) [ $# -ge 2 ] || fail "--build needs a folder"; mkdir -p "$2"; build=$(cd "$2" && pwd); shift 2 ;;
        --pixel-width) [ $# -ge 2 ] || fail "--pixel-width needs a number"; pixel_width=$2; shift 2 ;;
        -*) usage; fail "unknown option $1" ;;
        *) break ;;
    esac
done
if [ "$trace_only" -eq 1 ]; then
    [ -z "$ref_rtl" ] || fail "--ref-rtl and --trace-only exclude each other"
    commit=
    stimuli=("$@")
    [ $# -gt 0 ] || stimuli=("$root/tests/cases/sustained.stim")
    stimulus=${stimuli[0]}
elif [ -n "$ref_rtl" ]; then
    [ $# -le 1 ] || fail "no COMMIT is taken with --ref-rtl"
    commit=
    stimulus=${1:-$root/tests/cases/sustained.stim}
else
    [ $# -le 2 ] || { usage; fail "too many arguments"; }
    commit=${1:-HEAD}
    stimulus=${2:-$root/tests/cases/sustained.stim}
fi

# Pick the pixel table's macro model: 512 or 1024 words of 64 bits
case $pixel_width in
    9) table_model=$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v ;;
    10) table_model=$sram/RM_IHPSG13_1P_1024x64_c2_bm_bist.v ;;
    *) fail "no pixel table macro for a $pixel_width-bit pixel number" ;;
esac

# Check the inputs
for file in "$root/tb/trace/tb_trace.sv" "$root/tb/cells/sg13g2_slgcp_1.v" "$stimulus" ${stimuli[@]+"${stimuli[@]}"} \
        "$table_model" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
        "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"; do
    [ -f "$file" ] || fail "missing $file"
done
simulator=$("$simulate" check) || { echo "$simulator"; fail "no simulator"; }
mkdir -p "$build"

# Extract the reference RTL
if [ -n "$commit" ]; then
    echo "extracting rtl/ of $commit"
    rm -rf "$build/ref"
    mkdir -p "$build/ref"
    git -C "$root" archive "$commit" rtl | tar -x -C "$build/ref" || fail "cannot extract rtl/ of $commit"
    ref_rtl=$build/ref/rtl
    reference=$commit
else
    reference=$ref_rtl
fi

# Build the harness against one RTL tree
build_harness() {
    local name=$1
    local rtl=$2
    local sources=("$rtl"/*.v)
    echo "building $name from $rtl in $simulator, $pixel_width-bit pixel number"
    "$simulate" build --define FUNCTIONAL --define TRACE_PIXEL_WIDTH="$pixel_width" tb_trace "$build/obj_$name" \
        "$root/tb/trace/tb_trace.sv" "${sources[@]}" "$root/tb/cells/sg13g2_slgcp_1.v" \
        "$table_model" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
        "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
        > "$build/$name.build.log" 2>&1 || fail "build of $name failed, see $build/$name.build.log"
}

# Run one harness on a stimulus
run_harness() {
    local name=$1
    local input=${2:-$stimulus}
    local output=${3:-$name}
    echo "running $name on $(basename "$input")"
    "$simulate" run "$build/obj_$name/tb_trace" +stim="$input" +trace="$build/$output.trace" > "$build/$output.run.log" 2>&1 \
        || fail "run of $name failed, see $build/$output.run.log"
    [ -s "$build/$output.trace" ] || fail "no trace from $name"
}

for rtl in "$work_rtl" ${ref_rtl:+"$ref_rtl"}; do
    [ -f "$rtl/nemours_rbn.v" ] || fail "missing $rtl/nemours_rbn.v"
done

# Trace each stimulus and stop
if [ "$trace_only" -eq 1 ]; then
    build_harness work "$work_rtl"
    for input in "${stimuli[@]}"; do
        name=$(basename "$input" .stim)
        run_harness work "$input" "$name"
        cycles=$(grep -c '^C ' "$build/$name.trace" || true)
        [ "$cycles" -gt 0 ] || fail "empty trace from $name"
        echo "trace of $work_rtl on $name written to $build/$name.trace, $cycles cycles"
    done
    echo "PASS: ${#stimuli[@]} traces written"
    exit 0
fi

build_harness work "$work_rtl"
build_harness ref "$ref_rtl"
run_harness work
run_harness ref

# Compare the traces line by line
cycles=$(grep -c '^C ' "$build/work.trace" || true)
reference_cycles=$(grep -c '^C ' "$build/ref.trace" || true)
[ "$cycles" -gt 0 ] || fail "empty trace from work"
mismatches=$(diff "$build/work.trace" "$build/ref.trace" | grep -c '^[<>]' || true)

if [ "$mismatches" -ne 0 ]; then
    echo "first differences (< $work_rtl, > $reference):"
    diff "$build/work.trace" "$build/ref.trace" | head -n 12 || true
fi
echo "compared $cycles cycles ($reference: $reference_cycles), $mismatches mismatching lines"
[ "$cycles" -eq "$reference_cycles" ] || fail "traces differ in length"
[ "$mismatches" -eq 0 ] || fail "traces differ"
echo "PASS: traces identical"
