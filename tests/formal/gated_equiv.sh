#!/usr/bin/env bash
# Gated RTL against the ECO's RTL, clock gates read as enables

set -uo pipefail

if [ $# -lt 3 ]; then
    echo "usage: $0 ECO_RTL_DIR LP_RTL_DIR WORK_DIR [UNIT...]" >&2
    exit 2
fi
here=$(cd "$(dirname "$0")" && pwd)
cell_model=$here/../../tb/cells/sg13g2_slgcp_1.v
eco_rtl=$(cd "$1" && pwd) || exit 2
lp_rtl=$(cd "$2" && pwd) || exit 2
mkdir -p "$3" && work=$(cd "$3" && pwd) || exit 2
shift 3
units=("$@")
[ ${#units[@]} -gt 0 ] || units=(counters run_control readout regfile lane bank)
budget=${EQUIV_BUDGET:-1200}
sram_lib=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/lib
proved=0
failed=0
undecided=0
echo "comparing $lp_rtl against $eco_rtl, ${budget} s a unit"

# Time left in the unit's budget, at least a second since timeout takes 0 for none
left() {
    local seconds=$((deadline - SECONDS))
    echo $((seconds > 0 ? seconds : 1))
}

expired() {
    [ $SECONDS -ge $deadline ]
}

# Check that the gate wrapper is the cell with its pins in place
check_wrapper() {
    local rtl=$1
    yosys -q -p "read_verilog -lib $cell_model; read_verilog $rtl/rbn_clock_gate.v; hierarchy -top rbn_clock_gate;
        select -assert-count 1 t:*;
        select -assert-count 1 w:clk %x:+[CLK] t:sg13g2_slgcp_1 %i;
        select -assert-count 1 w:enable %x:+[GATE] t:sg13g2_slgcp_1 %i;
        select -assert-count 1 w:test_enable %x:+[SCE] t:sg13g2_slgcp_1 %i;
        select -assert-count 1 w:gated_clk %x:+[GCLK] t:sg13g2_slgcp_1 %i" > /dev/null 2>&1
}

# Read one side flat, with the gates, macros and cut modules as boxes
prepare() {
    local side=$1 rtl=$2 libraries="" macro boxes=""
    for macro in $(cd "$rtl" && grep -ho 'RM_IHPSG13_[A-Za-z0-9_]*' $kept | sort -u); do
        [ -f "$sram_lib/${macro}_typ_1p20V_25C.lib" ] || { reason="no Liberty view of $macro"; return 1; }
        libraries="$libraries $sram_lib/${macro}_typ_1p20V_25C.lib"
    done
    [ -n "$libraries" ] && libraries="read_liberty -lib $libraries;"
    [ -n "$boxed" ] && boxes="read_verilog -sv -lib $boxed;"

    (cd "$rtl" && timeout "$(left)" yosys -q -l "$dir/$side.read.log" -p "$libraries
        read_verilog -sv $here/clock_gate_box.v; $boxes read_verilog -sv $(echo $kept);
        hierarchy -check -top $top $parameters; proc; flatten -noscopeinfo; chformal -remove; opt_clean;
        rename $top $side; write_rtlil $dir/$side.il") > /dev/null 2>&1 \
        || { reason="cannot read the $side side, see $dir/$side.read.log"; return 1; }
}

# Prove one miter, the result goes to status
prove() {
    local holds=""
    for name in $resets; do
        holds="$holds --reset $name"
    done

    echo "  $unit: reading the ECO and the revision"
    prepare gold "$eco_rtl" || return
    prepare gate "$lp_rtl" || return

    echo "  $unit: reading the gates as enables"
    python3 "$here/gates_to_enables.py" "$dir/gold.il" "$dir/gate.il" "$dir/model.il" \
        --tie scan_en --tie test_mode $holds > "$dir/model.log" 2>&1
    local code=$?
    sed 's/^/    /' "$dir/model.log"
    if [ $code -ne 0 ]; then
        reason=$(grep -m1 '^FAIL' "$dir/model.log" | sed 's/^FAIL: //')
        reason=${reason:-"the gates were not turned into enables, see $dir/model.log"}
        return
    fi

    # Compare every output, macro pin and paired register in every cycle
    timeout "$(left)" yosys -q -l "$dir/miter.log" -p "read_rtlil $dir/model.il; async2sync;
        miter -equiv -flatten -make_assert gold gate miter; hierarchy -top miter;
        opt -fast; techmap; opt -fast; dffunmap; setundef -undriven -zero; setundef -init -zero; opt_clean;
        aigmap; write_aiger -zinit $dir/miter.aig" > /dev/null 2>&1 \
        || { reason="no miter, see $dir/miter.log"; return; }

    # Race two engines on the miter, the first answer counts
    local seconds engine pids=()
    seconds=$(left)
    echo "  $unit: proving with dprove and pdr side by side, ${seconds} s of the ${budget} s budget left"
    TMPDIR=/tmp timeout "$seconds" yosys-abc -c "read_aiger $dir/miter.aig; orpos; print_stats;
        dprove -T $seconds" > "$dir/dprove.log" 2>&1 &
    pids+=($!)
    TMPDIR=/tmp timeout "$seconds" yosys-abc -c "read_aiger $dir/miter.aig; orpos;
        scorr -F 4; print_stats; pdr -T $seconds" > "$dir/pdr.log" 2>&1 &
    pids+=($!)
    for round in 1 2; do
        wait -n
        for engine in dprove pdr; do
            if grep -qE 'Networks are equivalent|Property proved' "$dir/$engine.log"; then
                status=PASS
                method="ABC $engine on a miter from reset"
                [ $engine = pdr ] && method="ABC pdr after signal correspondence on a miter from reset"
            elif grep -qE 'was asserted in frame' "$dir/$engine.log"; then
                status=FAIL
                frame=$(grep -oE 'asserted in frame [0-9]+' "$dir/$engine.log" | head -n 1 | grep -oE '[0-9]+$')
            fi
            [ -n "$status" ] && break 2
        done
    done
    kill "${pids[@]}" 2> /dev/null
    wait
    grep -m1 'i/o =' "$dir/dprove.log" | sed 's/^.*i\/o/    miter: i\/o/'
    if [ -z "$status" ]; then
        status=UNDECIDED
        reason="neither engine answered, see $dir/dprove.log and $dir/pdr.log"
    fi
}

# Name the registers and pins that differ in the first failing cycle of a trace
explain() {
    local steps=$((frame + 1))
    timeout 600 yosys -p "read_rtlil $dir/model.il; async2sync;
        miter -equiv -flatten -make_outcmp gold gate miter; hierarchy -top miter; opt -fast;
        sat -seq $steps -set-init-zero -prove trigger 0 -show-outputs miter" > "$dir/trace.log" 2>&1
    local first
    first=$(awk '$2 == "\\trigger" && $3 == 1 { print $1; exit }' "$dir/trace.log")
    [ -n "$first" ] || return
    echo "in cycle $((first - 1)) (cycle 0 holds the reset) at" \
        $(awk -v step="$first" '$1 == step && $2 ~ /^\\cmp_/ && $3 == 0 { sub(/^\\cmp_/, "", $2); print $2 }' \
          "$dir/trace.log" | head -n 6)
}

for unit in "${units[@]}"; do
    parameters=""
    boxed=""
    resets=rst_n
    cut=nothing
    case $unit in
        counters)
            top=rbn_event_counters
            kept=rbn_event_counters.v ;;
        run_control)
            top=rbn_run_control
            parameters="-chparam KIN_WIDTH 14"
            kept=rbn_run_control.v ;;
        readout)
            top=rbn_readout
            kept=rbn_readout.v ;;
        regfile)
            top=nemours_rbn
            kept="rbn_reset_sync.v rbn_clock_reset.v rbn_regfile.v nemours_rbn.v"
            boxed="rbn_run_control.v rbn_lane.v rbn_arbiter.v rbn_bank.v rbn_readout.v rbn_event_counters.v"
            cut="run control, lanes, arbiter, banks, readout and counters at their pins"
            resets="rst_n ctrl_rst_n" ;;
        lane)
            top=rbn_lane
            parameters="-chparam KIN_WIDTH 14"
            kept="rbn_stage_register.v rbn_event_input.v rbn_table_sram.v rbn_time_correct.v rbn_divider.v
                  rbn_products.v rbn_energy_q.v rbn_sqrt.v rbn_binning.v rbn_lane.v"
            cut="the pixel table macro at its pins" ;;
        bank)
            top=rbn_bank
            kept="rbn_bank_sram.v rbn_bank.v"
            cut="the bank macro at its pins" ;;
        *)
            echo "FAIL $unit: no such unit (counters run_control readout regfile lane bank)"
            failed=$((failed + 1))
            continue ;;
    esac
    dir=$work/$unit
    rm -rf "$dir"
    mkdir -p "$dir"
    start=$SECONDS
    deadline=$((SECONDS + budget))
    status=""
    reason=""
    frame=0

    if ! check_wrapper "$eco_rtl" || ! check_wrapper "$lp_rtl"; then
        reason="rbn_clock_gate is not sg13g2_slgcp_1 with CLK, GATE, SCE and GCLK"
        reason="$reason on clk, enable, test_enable and gated_clk"
    else
        prove
    fi

    elapsed=$((SECONDS - start))
    case $status in
        PASS)
            registers=$(grep "^registers" "$dir/model.log")
            echo "PASS $unit: proved by $method in $elapsed s (budget ${budget} s); $registers; cut: $cut"
            proved=$((proved + 1)) ;;
        FAIL)
            where=$(explain)
            echo "FAIL $unit: the revision differs from the ECO ${where:-in cycle $frame (cycle 0 holds the reset)}"
            failed=$((failed + 1)) ;;
        *)
            if [ "$status" = UNDECIDED ] || expired; then
                echo "UNDECIDED $unit: no proof after $elapsed s of the ${budget} s budget ($reason)"
                undecided=$((undecided + 1))
            else
                echo "FAIL $unit: $reason"
                failed=$((failed + 1))
            fi ;;
    esac
done

echo "$proved proved, $failed failed, $undecided undecided"
[ $failed -eq 0 ] && [ $undecided -eq 0 ]
