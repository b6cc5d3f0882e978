#!/bin/sh
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
cd "$root" || exit 1
views=build/views
read=$views/read
work=build/views_cases
failures=0

for file in tre.gds tre.lef tre.v tre.spef tre_slow.lib tre_fast.lib tre_func.sdc tre_shift.sdc; do
    test -s "$views/$file" || { echo "FAIL: no $views/$file, run make views-read first"; exit 1; }
done
for corner in slow fast; do
    test -s "$read/port_timing_$corner.txt" || { echo "FAIL: no $read/port_timing_$corner.txt, run make views-read first"; exit 1; }
done
rm -rf "$work" && mkdir -p "$work" || exit 1

# A COPY OF THE VIEWS WITH LINKS TO THE ORIGINALS
copy_views() {
    mkdir -p "$work/$1/views" "$work/$1/read"
    for view in "$views"/tre*; do
        ln -s "$root/$view" "$work/$1/views/"
    done
    for report in "$read"/port_timing_*.txt; do
        ln -s "$root/$report" "$work/$1/read/"
    done
}

# CASE NAME, EXPECTED EXIT STATUS, LINE THAT THE REPORT MUST HOLD
expect() {
    name=$1 wanted=$2 line=$3
    log=$work/$name.log
    python3 scripts/read_views.py --views "$work/$name/views" --design tre --results build/flow/results \
        --config flow/config.mk --names flow/names.tcl \
        --timing "$work/$name/read/port_timing_slow.txt" --timing "$work/$name/read/port_timing_fast.txt" \
        --out "$work/$name.txt" > "$log" 2>&1
    status=$?
    if [ "$status" -ne "$wanted" ] || ! grep -qF -- "$line" "$log"; then
        echo "FAIL: $name: exit $status, expected $wanted with the line: $line"
        grep -E '^FAIL|cannot' "$log" | head -n 4 | sed 's/^/    /'
        failures=$((failures + 1))
    else
        echo "ok: $name: exit $status"
        grep -E '^FAIL|cannot' "$log" | head -n 2 | sed 's/^/    /'
    fi
}

# A copy of the views in which one file is edited by the case of the same name
edited() {
    name=$1 file=$2
    copy_views "$name"
    source=$(readlink "$work/$name/$file")
    rm "$work/$name/$file"
    python3 "$here/edit_view.py" "$name" "$source" "$work/$name/$file" || exit 2
}

copy_views good
expect good 0 "checks passed, 0 failed"

edited wrong_size views/tre.lef
expect wrong_size 1 "FAIL size 209.034 x 150.390 um"

edited pin_layer views/tre.lef
expect pin_layer 1 "lookup0_valid: west edge on M3, planned west on M4 or M6"

edited no_hold views/tre_slow.lib
expect no_hold 1 "lookup0_key[0]: no hold_rising arc to clk"

edited slower_block read/port_timing_slow.txt
expect slower_block 1 "largest difference 5.00 ps"

copy_views no_spef
rm "$work/no_spef/views/tre.spef"
expect no_spef 2 "cannot read the views"

if [ "$failures" -ne 0 ]; then
    echo "read_views cases: $failures failed"
    exit 1
fi
echo "read_views cases: all passed"
