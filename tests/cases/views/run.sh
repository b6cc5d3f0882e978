#!/bin/sh
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
cd "$root" || exit 1
views=build/views
shift_views=${SHIFT_VIEWS:-build/views_shift}
work=build/views_cases
failures=0

for file in tre.gds tre.lef tre.v tre.spef tre_slow.lib tre_fast.lib tre_func.sdc tre_shift.sdc; do
    test -s "$views/$file" || { echo "FAIL: no $views/$file, run make views-read first"; exit 1; }
done
for file in tre_slow_shift.lib tre_fast_shift.lib; do
    test -s "$shift_views/$file" || { echo "FAIL: no $shift_views/$file, run make views-cases"; exit 1; }
done
for model in slow fast; do
    test -s "$views/read/port_timing_$model.txt" || { echo "FAIL: no $views/read/port_timing_$model.txt, run make views-read first"; exit 1; }
done
for model in slow_shift fast_shift; do
    test -s "$shift_views/read/port_timing_$model.txt" || { echo "FAIL: no $shift_views/read/port_timing_$model.txt, run make views-cases"; exit 1; }
done
rm -rf "$work" && mkdir -p "$work" || exit 1

# A COPY OF THE VIEWS WITH LINKS TO THE ORIGINALS
# CASE NAME, VIEWS FOLDER
copy_views() {
    mkdir -p "$work/$1/views" "$work/$1/read"
    for view in "$2"/tre*; do
        ln -s "$root/$view" "$work/$1/views/"
    done
    for report in "$2"/read/port_timing_*.txt; do
        ln -s "$root/$report" "$work/$1/read/"
    done
}

# CASE NAME, EXPECTED EXIT STATUS, LINE THAT THE REPORT MUST HOLD, FURTHER OPTIONS
# Every port timing report in the copy is given to the read.
expect() {
    name=$1 wanted=$2 line=$3
    shift 3
    log=$work/$name.log
    timing=
    for report in "$work/$name"/read/port_timing_*.txt; do
        timing="$timing --timing $report"
    done
    # shellcheck disable=SC2086
    python3 scripts/read_views.py --views "$work/$name/views" --design tre --results build/flow/results \
        --config flow/config.mk --names flow/names.tcl $timing "$@" \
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
# CASE NAME, FILE, VIEWS FOLDER
edited() {
    name=$1 file=$2
    copy_views "$name" "${3:-$views}"
    source=$(readlink "$work/$name/$file")
    rm "$work/$name/$file"
    python3 "$here/edit_view.py" "$name" "$source" "$work/$name/$file" || exit 2
}

# RELEASE VIEWS
copy_views good "$views"
expect good 0 "checks passed, 0 failed"

edited wrong_size views/tre.lef
expect wrong_size 1 "FAIL size 209.034 x 150.390 um"

copy_views taller_outline "$views"
ln -sf "$root/$work/wrong_size/views/tre.lef" "$work/taller_outline/views/tre.lef"
expect taller_outline 1 "size 209.034 x 150.390 um, reference 209.034 x 149.310 um" --reference-lef "$views/tre.lef"

edited pin_layer views/tre.lef
expect pin_layer 1 "lookup0_valid: west edge on M3, planned west on M4 or M6"

edited no_hold views/tre_slow.lib
expect no_hold 1 "lookup0_key[0]: no hold_rising arc to clk"

edited slower_block read/port_timing_slow.txt
expect slower_block 1 "largest difference 5.00 ps"

# A loaded tie cell left out of the SPEF fails; only a tie cell with no load may be missing
tie=$(sed -n 's/^ *TIE\(HI\|LO\)x[0-9]*_ASAP7_75t_[A-Z]* *\([^ ]*\) .*/\2/p' "$views/tre.v" | head -n 1)
copy_views tie_dropped "$views"
rm "$work/tie_dropped/views/tre.spef"
# The SPEF escapes the dots, brackets and dollar signs of a name
spef_name=$(printf '%s' "${tie#\\}" | sed 's/[].[$]/\\&/g')
SPEF_NAME=$spef_name awk '!($1 ~ /^\*[0-9]+$/ && $2 == ENVIRON["SPEF_NAME"])' "$views/tre.spef" > "$work/tie_dropped/views/tre.spef"
cmp -s "$views/tre.spef" "$work/tie_dropped/views/tre.spef" && { echo "FAIL: tie_dropped: $tie is not in the SPEF name map"; exit 1; }
expect tie_dropped 1 "${tie#\\}: not in the SPEF"

copy_views no_spef "$views"
rm "$work/no_spef/views/tre.spef"
expect no_spef 2 "cannot read the views"

# SHIFT MODELS
# Views of the same layout with the shift models, read against release 1.0's abstract
copy_views shift_good "$shift_views"
expect shift_good 0 "checks passed, 0 failed" --reference-lef "$views/tre.lef"

copy_views shift_from_func "$shift_views"
ln -sf "$root/$shift_views/tre_slow.lib" "$work/shift_from_func/views/tre_slow_shift.lib"
expect shift_from_func 1 "FAIL library tre_slow, cell tre, expected library tre_slow_shift"

copy_views shift_one_corner "$shift_views"
rm "$work/shift_one_corner/views/tre_fast_shift.lib"
expect shift_one_corner 1 "tre_fast_shift.lib: not in the views"

edited shift_no_hold views/tre_slow_shift.lib "$shift_views"
expect shift_no_hold 1 "scan_in[7]: no hold_rising arc to ring_clk"

edited shift_early_output views/tre_fast_shift.lib "$shift_views"
expect shift_early_output 1 "largest difference 9.99 ps"

# ABSTRACT AGAINST RELEASE 1.0'S
# One pin is moved by a track and one supply strap is left out, which the abstract's own checks allow.
edited moved_pin views/tre.lef
expect moved_pin 1 "FAIL signal pins: 2 differences from the reference, 0 listed" --reference-lef "$views/tre.lef"
grep -qF "pin VSS: M9 202.612 1.071 203.612 148.239 in the reference only" "$work/moved_pin.txt" \
    || { echo "FAIL: moved_pin: the strap left out is not listed"; failures=$((failures + 1)); }

# The same abstract with its differences listed, and with one more that is not found
grep '^       pin ' "$work/moved_pin.txt" | sed 's/^ *//' > "$work/moved_pin_differences.txt"
copy_views listed_differences "$views"
rm "$work/listed_differences/views/tre.lef"
ln -s "$root/$work/moved_pin/views/tre.lef" "$work/listed_differences/views/tre.lef"
expect listed_differences 0 "ok   supply straps: 1 difference from the reference, 1 listed" \
    --reference-lef "$views/tre.lef" --lef-differences "$work/moved_pin_differences.txt"

{ cat "$work/moved_pin_differences.txt"; echo "pin VDD: M9 0.000 0.000 1.000 1.000 in the reference only"; } > "$work/stale_differences.txt"
copy_views stale_differences "$views"
rm "$work/stale_differences/views/tre.lef"
ln -s "$root/$work/moved_pin/views/tre.lef" "$work/stale_differences/views/tre.lef"
expect stale_differences 1 "not found: pin VDD: M9 0.000 0.000 1.000 1.000 in the reference only" \
    --reference-lef "$views/tre.lef" --lef-differences "$work/stale_differences.txt"

copy_views no_reference "$views"
expect no_reference 2 "cannot read the views" --reference-lef "$work/no_reference/release_1.0.lef"

if [ "$failures" -ne 0 ]; then
    echo "read_views cases: $failures failed"
    exit 1
fi
echo "read_views cases: all passed"
