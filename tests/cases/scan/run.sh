#!/bin/sh
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
cd "$root" || exit 1
work=build/dft/cases/scan
netlist=build/flow/results/6_final.v
order=build/flow/results/scan_chains.txt
failures=0
rm -rf "$work" && mkdir -p "$work" || exit 1

# CASE NAME, NETLIST, EXIT STATUS OF MAKE, LINES THAT THE LOG MUST HOLD
# Each bad netlist must fail for its own reason, so the lines name the chain and the
# part of the check that saw it. make exits 2 when the check fails.
expect() {
    name=$1 input=$2 wanted=$3
    shift 3
    log=$work/$name.log
    make --no-print-directory scan-test DFT_NETLIST="$input" SCAN_OUT="$work/$name" > "$log" 2>&1
    status=$?
    missing=""
    for line in "$@"; do
        grep -qF -- "$line" "$log" || missing="$missing
    no line: $line"
    done
    if [ "$status" -ne "$wanted" ] || [ -n "$missing" ]; then
        echo "FAIL: $name: exit $status, expected $wanted$missing"
        grep -E '^(FAIL|SCAN|scan:|chain)' "$log" | sed 's/^/    /'
        failures=$((failures + 1))
    else
        echo "ok: $name: exit $status"
        grep -E '^FAIL' "$log" | head -n 4 | sed 's/^/    /'
    fi
}

# NETLIST COPIES
python3 "$here/edit_chain.py" "$netlist" "$order" "$work/cut.v" cut 3:500 || exit 2
python3 "$here/edit_chain.py" "$netlist" "$order" "$work/swap.v" swap 2:300 2:700 || exit 2
python3 "$here/edit_chain.py" "$netlist" "$order" "$work/cross.v" swap 6:500 7:30 || exit 2

expect good "$netlist" 0 "SCAN PASSED"

# The open scan input leaves the rest of chain 3 unknown.
expect cut "$work/cut.v" 2 "FAIL chain 3: breaks after" "FAIL simulation: chain 3 expected 1053, walking one never seen" "SCAN FAILED"

# Length and polarity stay, so scan_out alone looks right. Only the order compare and the
# flop probes see the swap.
expect swap "$work/swap.v" 2 "FAIL chain 2: position 300 holds" \
    "chain 2: walking one after 1053 of 1053 cycles, 2126 of 2126 scan_out bits" \
    "FAIL simulation: chain 2 position 300" "FAIL simulation: chain 2 position 700"

# A core flop in the ring chain and a ring flop in a core chain. ring_clk runs behind clk
# in the bench, so each chain comes out one short.
expect cross "$work/cross.v" 2 "FAIL scan flops on the other clock: 2" \
    "FAIL simulation: chain 6 expected 1053, walking one after 1052" \
    "FAIL simulation: chain 7 expected 76, walking one after 75"

expect missing "$work/none.v" 2 "scan: missing $work/none.v" "SCAN FAILED"

if [ "$failures" -ne 0 ]; then
    echo "scan shift tests: $failures failed"
    exit 1
fi
echo "scan shift tests: all passed"
