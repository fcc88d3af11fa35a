#!/usr/bin/env bash
# Scan shift check on a netlist with one chain link cut

set -euo pipefail

if [ $# -lt 2 ] || [ "$1" = "-h" ] || [ "$1" = "--help" ]; then
    echo "usage: $0 NETLIST WORK_DIR [CHAIN]"
    echo "Opens the scan input of the middle flop of CHAIN (default 3) and expects the scan shift check to fail there."
    exit 2
fi

root=$(cd "$(dirname "$0")/../.." && pwd)
netlist=$1
work=$2
chain=${3:-3}
liberty=${LIBERTY:-/opt/pdk/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib}
sram=/opt/pdk/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

fail() {
    echo "FAIL: $*"
    exit 1
}

[ -f "$netlist" ] || fail "missing $netlist"
mkdir -p "$work"

# Cut one link of the chain
echo "cutting chain $chain of $(basename "$netlist")"
TMPDIR=/tmp yosys -q -p "read_liberty -ignore_miss_func $liberty; write_verilog -noattr $work/cut_cells.v" > /dev/null \
    || fail "cell models not made"
rm -f "$work/cut.v"
python3 "$root/tb/scan/scan_chains.py" "$netlist" --models "$work/cut_cells.v" "$root/tb/cells/sg13g2_slgcp_1.v" \
    "$sram/${TABLE_MACRO:-RM_IHPSG13_1P_512x64_c2_bm_bist}.v" "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v" \
    --cut "$chain" --cut-output "$work/cut.v"
[ -s "$work/cut.v" ] || fail "no cut netlist written"
cmp -s "$netlist" "$work/cut.v" && fail "cut netlist equals the original"

# Run the check, which must fail on that chain alone
status=0
"$root/tb/scan/scan_shift.sh" "$work/cut.v" "$work/check" | tee "$work/check.log" || status=$?
[ $status -ne 0 ] || fail "scan shift check passed a cut chain"
grep -q "^chain $chain: .*broken" "$work/check.log" || fail "tracer did not report chain $chain broken"
grep -q "^chain $chain: .*FAIL$" "$work/check.log" || fail "shift did not fail chain $chain"
passed=$(grep -c "^chain [0-9]*: .*pass$" "$work/check.log" || true)
[ "$passed" -eq 7 ] || fail "expected the 7 other chains to pass, $passed did"
echo "PASS: scan shift check failed on the cut chain $chain alone, as it must"
