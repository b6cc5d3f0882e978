#!/bin/sh
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
lef=$root/build/tre_compact/views/tre.lef
reference=$root/build/views/tre.lef
for file in "$lef" "$reference"; do
    test -s "$file" || { echo "FAIL: no ${file#$root/}, run make compact-views and make views first"; exit 1; }
done
scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT
failures=0

# ALTERED COPIES
# CASE NAME, SED PROGRAM
edited() {
    sed "$2" "$lef" >"$scratch/$1.lef"
    cmp -s "$lef" "$scratch/$1.lef" && { echo "FAIL: $1: the edit changed nothing"; failures=$((failures + 1)); }
}

edited header_moved '/^  PIN header_in_data\[0\]$/,/^  END header_in_data\[0\]$/s/RECT  6\.192 0 6\.216 0\.2 ;/RECT  6.24 0 6.264 0.2 ;/'
edited layer_changed '/^  PIN lookup1_valid$/,/^  END lookup1_valid$/s/LAYER M4 ;/LAYER M6 ;/'
edited wider 's/^  SIZE 209\.034 BY /  SIZE 209.082 BY /'
edited pin_removed '/^  PIN ring_out_data\[0\]$/,/^  END ring_out_data\[0\]$/d'

# Two west pins trade their shapes, so only their order along the edge changes
python3 - "$lef" "$scratch/west_swapped.lef" 'lookup0_key[0]' 'lookup0_key[1]' <<'EOF'
import re
import sys

source, target, first, second = sys.argv[1:5]
text = open(source).read()
shapes = []
for name in (first, second):
    block = re.search(rf"^  PIN {re.escape(name)}\n(.*?)^  END {re.escape(name)}\n", text, re.M | re.S)
    shapes.append(block.group(1))
text = text.replace(shapes[0], "\0").replace(shapes[1], shapes[0]).replace("\0", shapes[1])
open(target, "w").write(text)
EOF
cmp -s "$lef" "$scratch/west_swapped.lef" && { echo "FAIL: west_swapped: the edit changed nothing"; failures=$((failures + 1)); }

# CASE NAME, ABSTRACT, EXIT STATUS, LINE THAT THE OUTPUT MUST HOLD
expect() {
    name=$1 abstract=$2 wanted=$3 line=$4
    rm -f "$scratch/list.txt"
    python3 "$root/scripts/lef_differences.py" --lef "$abstract" --reference "$reference" --out "$scratch/list.txt" \
        >"$scratch/log" 2>&1
    status=$?
    written=no
    test -s "$scratch/list.txt" && written=yes
    expected_list=no
    [ "$wanted" -eq 0 ] && expected_list=yes
    if [ "$status" -ne "$wanted" ] || [ "$written" != "$expected_list" ] || ! grep -qxF "$line" "$scratch/log"; then
        echo "FAIL: $name: exit $status, list written $written, expected exit $wanted, list $expected_list, with '$line'"
        sed 's/^/    /' "$scratch/log" | head -20
        failures=$((failures + 1))
    else
        echo "ok: $name: exit $status, fault lines $(grep -c '^FAULT' "$scratch/log"): $line"
    fi
}

expect real "$lef" 0 "header pins: 1026 of 1026 with the reference's x, north ones shifted by -15.930 um in y"
expect header_moved "$scratch/header_moved.lef" 1 \
    "FAULT pin header_in_data[0]: x 6.240 to 6.264 um, reference 6.192 to 6.216 um"
expect west_swapped "$scratch/west_swapped.lef" 1 \
    "FAULT order: west edge has 268 pins, reference 268, 2 positions differ, first 1 with lookup0_key[1], reference lookup0_key[0]"
expect layer_changed "$scratch/layer_changed.lef" 1 "FAULT pin lookup1_valid: layer M6, reference M4"
expect wider "$scratch/wider.lef" 1 "FAULT outline: width 209.082 um, reference 209.034 um"
expect pin_removed "$scratch/pin_removed.lef" 1 "FAULT pin ring_out_data[0]: in the reference only"
expect missing "$scratch/none.lef" 2 "lef_differences: cannot read the abstracts: $scratch/none.lef: No such file or directory"

# The real list is every difference that the views read finds
python3 "$root/scripts/lef_differences.py" --lef "$lef" --reference "$reference" --out "$scratch/list.txt" >/dev/null 2>&1
listed=$(grep -vc '^#' "$scratch/list.txt")
found=$(cd "$root/scripts" && python3 -c "
import read_views
differences = read_views.lef_differences(read_views.read_lef('$lef'), read_views.read_lef('$reference'))
print(sum(len(lines) for lines in differences.values()))")
if [ -z "$found" ] || [ "$listed" != "$found" ]; then
    echo "FAIL: real list: $listed lines, the views read finds ${found:-none}"
    failures=$((failures + 1))
else
    echo "ok: real list: $listed lines, as many as the views read finds"
fi

if [ "$failures" -ne 0 ]; then
    echo "lef_differences tests: $failures failed"
    exit 1
fi
echo "lef_differences tests: all passed"
