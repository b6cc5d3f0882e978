#!/bin/sh
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
cd "$root" || exit 1
work=build/banks/cases
failures=0
rm -rf "$work" && mkdir -p "$work" || exit 1

# The bench is built for 7 banks against a package copy with 8. The block then reports 8 in
# CONFIG (register 27) and a CLEAN bit for bank 7, and takes bank 7 as a bank of its own,
# none of which the bench and its model expect. Every run must fail and the script must
# exit 1.
log=$work/mismatch.log
BANKS_OUT=$work PACKAGE_BANKS=8 tests/banks/run.sh 7 > "$log" 2>&1
status=$?
missing=""
for line in "banks 7: package BANKS = 8" "register 27 reads 0008, expected 0007" "banks: 0 passed, 3 failed"; do
    grep -qF -- "$line" "$log" || missing="$missing
    no line: $line"
done
for run in test=migrate_cmds test=handover test=random,seed=1; do
    grep -qE "^banks 7  $run +FAIL" "$log" || missing="$missing
    no failed run: $run"
done
if [ "$status" -ne 1 ] || [ -n "$missing" ]; then
    echo "FAIL: mismatch: exit $status, expected 1$missing"
    sed 's/^/    /' "$log"
    failures=$((failures + 1))
else
    echo "ok: mismatch: exit $status"
    grep -E '^banks 7 ' "$log" | sed 's/^/    /'
fi

if [ "$failures" -ne 0 ]; then
    echo "bank count tests: $failures failed"
    exit 1
fi
echo "bank count tests: all passed"
