#!/bin/sh
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT
failures=0

odb=${SPARES_ODB:-}
if [ -z "${SPARES_PNR:-}" ] || [ ! -f "$odb" ]; then
    echo "spares cases: cannot run, SPARES_PNR is unset or there is no floorplan database '$odb' (make grade-floorplan)"
    exit 2
fi
stock_dont_use=$(printf 'show:\n\t@echo $(DONT_USE_CELLS)\n' | make -s --no-print-directory -f "$root/flow/tre_1100.mk" -f - show)
if [ -z "$stock_dont_use" ]; then
    echo "spares cases: cannot read DONT_USE_CELLS from flow/tre_1100.mk"
    exit 2
fi

# CASE NAME, EXPECTED OUTCOME, MESSAGE, DROPPED CLUSTERS, BARRED CELLS
run_case() {
    name=$1 wanted=$2 message=$3 drop=$4 dont_use=$5
    mkdir -p "$scratch/$name"
    # The flow sources its hooks inside a procedure, and so does the case.
    printf 'read_db %s\nproc hook {} { source %s }\nhook\n' "$odb" "$root/flow/spares.tcl" > "$scratch/$name/run.tcl"
    SPARE_DROP=$drop DONT_USE_CELLS=$dont_use REPORTS_DIR=$scratch/$name \
        $SPARES_PNR "$scratch/$name/run.tcl" > "$scratch/$name/log" 2>&1
    status=$?
    if { [ "$wanted" = pass ] && [ "$status" -eq 0 ] && [ -s "$scratch/$name/spare_names.txt" ]; } ||
       { [ "$wanted" = fail ] && [ "$status" -ne 0 ]; }; then
        found=$(grep -m 1 -e "$message" "$scratch/$name/log")
        if [ -n "$found" ]; then
            echo "ok: $name: $found"
            return
        fi
    fi
    echo "FAIL: $name, expected $wanted with '$message', exit $status"
    tail -5 "$scratch/$name/log" | sed 's/^/    /'
    failures=$((failures + 1))
}

# STOCK SETTINGS
run_case stock pass "FLW-1010" "" "$stock_dont_use"

# BAD INPUTS
run_case no_spine fail "FLW-1009.* in spine is" "spine_* ring" "$stock_dont_use"
run_case no_bank5 fail "FLW-1009.* in bank5 is" "bank5" "$stock_dont_use"
run_case barred_xor fail "FLW-1002.*XOR2x1_ASAP7_75t_L" "" "$stock_dont_use XOR2x1*"

echo "spares cases: $failures failed"
[ "$failures" -eq 0 ]
