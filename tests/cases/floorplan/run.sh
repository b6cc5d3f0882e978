#!/bin/sh
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT
failures=0

openroad -python -no_splash -exit "$here/make_def.py" "$scratch" >"$scratch/make.log" 2>&1 || {
    cat "$scratch/make.log"
    exit 2
}

# CASE NAME, EXIT STATUS, FAILING ITEMS, EXTRA OPTIONS
expect() {
    name=$1 wanted=$2 items=$3
    shift 3
    python3 "$root/scripts/check_floorplan.py" --def "$scratch/$name.def" --config "$here/config.mk" "$@" >"$scratch/log" 2>&1
    status=$?
    failed=$(sed -n 's/^FAIL \([a-z_]*\):.*/\1/p' "$scratch/log" | sort | tr '\n' ' ' | sed 's/ $//')
    if [ "$status" -ne "$wanted" ] || [ "$failed" != "$items" ]; then
        echo "FAIL: $name: exit $status with items '$failed', expected exit $wanted with '$items'"
        grep -v '^\[INFO' "$scratch/log" | sed 's/^/    /'
        failures=$((failures + 1))
    else
        echo "ok: $name: exit $status ${items:+($items)}"
    fi
}

expect good 0 ""
expect unstitched 1 "scan_chains"
expect unstitched 0 "" --expect not_stitched
expect good 1 "expect" --expect not_stitched
expect bad_orientation 1 "macro_orientation"
expect bad_pins 1 "pin_sides routing_layers"
expect bad_channel 1 "channels macro_rows"
expect bad_halo 1 "halos"
expect bad_chain 1 "scan_chains"
expect spares 0 ""
expect unmarked_spares 1 "utilization"
expect missing 2 ""

# COMPACT OUTLINE
# The derivative's targets, with the header pins and pin order of the release outline's DEF
compact() {
    name=$1 wanted=$2 items=$3
    shift 3
    expect "$name" "$wanted" "$items" --config "$here/compact.mk" --aspect 1.567 --utilization 59 --spine-um 36 42 \
        --header-pins-like "$scratch/good.def" "$@"
}

compact compact_good 0 ""
compact compact_header_moved 1 "header_pins"
compact compact_swapped 1 "pin_order"
compact compact_tall 1 "outline"
compact compact_good 2 "" --header-pins-like "$scratch/none.def"
expect compact_good 1 "outline spine utilization"

# OUTLINE TARGETS MISSED AND LISTED
# The derivative held to the release outline's width 1.4 times the height and 52%. A miss
# passes only while its pending row gives the measured figure, and a row of a met target fails.
printf '%s\n' "compact-floorplan-check:outline width 1.567 times the height" \
    "compact-floorplan-check:utilization 59.0% at the floorplan" > "$scratch/pending"
printf '%s\n' "compact-floorplan-check:outline width 1.5 times the height" \
    "compact-floorplan-check:utilization 59.0% at the floorplan" > "$scratch/pending_stale"
printf '%s\n' "compact-floorplan-check:pin_order moved" > "$scratch/pending_other"
listed() {
    compact "$@" --aspect 1.4 --utilization 52 --pending-name compact-floorplan-check
}

listed compact_good 1 "outline utilization"
listed compact_good 0 "" --pending "$scratch/pending"
listed compact_good 1 "outline" --pending "$scratch/pending_stale"
listed compact_good 1 "outline pin_order utilization" --pending "$scratch/pending_other"
compact compact_good 1 "outline utilization" --pending "$scratch/pending" --pending-name compact-floorplan-check
listed compact_good 2 "" --pending "$scratch/none"

if [ "$failures" -ne 0 ]; then
    echo "check_floorplan tests: $failures failed"
    exit 1
fi
echo "check_floorplan tests: all passed"
