#!/bin/sh
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
cd "$root" || exit 1
work=build/dft/cases/xcheck
netlist=build/flow/results/6_final.v
failures=0
rm -rf "$work" && mkdir -p "$work" || exit 1

# CASE NAME, MAKE TARGET, ONE MAKE SETTING, EXIT STATUS OF MAKE, LINES THAT THE LOG MUST HOLD
# make exits 2 when the check fails.
expect() {
    name=$1 target=$2 setting=$3 wanted=$4
    shift 4
    log=$work/$name.log
    make --no-print-directory "$target" XCHECK_OUT="$work/$name" "$setting" > "$log" 2>&1
    status=$?
    missing=""
    for line in "$@"; do
        grep -qF -- "$line" "$log" || missing="$missing
    no line: $line"
    done
    if [ "$status" -ne "$wanted" ] || [ -n "$missing" ]; then
        echo "FAIL: $name: exit $status, expected $wanted$missing"
        sed 's/^/    /' "$log"
        failures=$((failures + 1))
    else
        echo "ok: $name: exit $status"
        grep -E '^xcheck [a-z]+: (UNKNOWN|IN RESET|FAILED)' "$log" | head -n 4 | sed 's/^/    /'
    fi
}

# BAD INPUTS
# A netlist whose result0_valid comes from an H0 data flop, which header_in_valid 0 never
# loads, and one whose core reset synchronizer never samples rst_n.
python3 "$here/edit_netlist.py" "$netlist" "$work/from_flop.v" drive result0_valid 'u_header.h0_data[0]$_DFF_P_' || exit 2
python3 "$here/edit_netlist.py" "$netlist" "$work/no_reset.v" tie 'u_core_reset_sync.first$_DFF_P_' D 1 || exit 2

# RTL whose header_out_valid comes from the first bit of the H1 data stage
sed 's/^\( *assign header_out_valid *= \)header_out_valid_q \(& core_reset_n;\)/\1header_out_data[0] \2/' rtl/tre.sv > "$work/tre.sv"
grep -q 'assign header_out_valid *= header_out_data\[0\] & core_reset_n;' "$work/tre.sv" || { echo "rtl/tre.sv was not edited"; exit 2; }
sources=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' | sed "s|rtl/tre.sv|$work/tre.sv|")

expect good xcheck "DFT_NETLIST=$netlist" 0 "xcheck rtl: passed" "xcheck netlist: passed"
expect from_flop xcheck-netlist "DFT_NETLIST=$work/from_flop.v" 2 \
    "xcheck netlist: UNKNOWN result0_valid is x in cycle 34" "xcheck netlist: FAILED, 1 of 6 control outputs unknown"
expect no_reset xcheck-netlist "DFT_NETLIST=$work/no_reset.v" 2 \
    "xcheck netlist: UNKNOWN update_ready is x in cycle 34" "xcheck netlist: FAILED"
expect rtl_from_flop xcheck-rtl "XCHECK_RTL=$sources" 2 \
    "xcheck rtl: UNKNOWN header_out_valid is x in cycle 34" "xcheck rtl: FAILED, 1 of 6 control outputs unknown"
expect missing xcheck-netlist "DFT_NETLIST=$work/none.v" 2 "xcheck netlist: FAILED, missing $work/none.v"

if [ "$failures" -ne 0 ]; then
    echo "four-state tests: $failures failed"
    exit 1
fi
echo "four-state tests: all passed"
