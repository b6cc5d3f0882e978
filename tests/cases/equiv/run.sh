#!/bin/sh
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT

# The placed CI netlist with one AND gate before an SRAM data pin made an OR. The proof
# has to end as not equivalent, with the difference at the pins of that bank, since any
# other failure (a missing file, a refused job, a time-out) says nothing about the check.
make -C "$root" --no-print-directory equiv EQUIV_EDIT="python3 $here/or_for_and.py" >"$scratch/log" 2>&1
status=$?
changed=$(sed -n 's/^changed: //p' "$scratch/log")
bank=$(sed -n 's/^macro: \(.*\)\.u_sram\..*/\1/p' "$scratch/log")
summary=$(grep '^equiv ' "$scratch/log" | tail -n 1)

fail() {
    echo "FAIL: $*"
    sed 's/^/    /' "$scratch/log"
    echo "equivalence tests: 0 passed, 1 failed"
    exit 1
}

[ -n "$changed" ] && [ -n "$bank" ] || fail "the netlist was not edited"
[ "$status" -ne 0 ] || fail "the edited netlist passed"
echo "$summary" | grep -q 'NOT EQUIVALENT' || fail "expected a proof of difference: $summary"
grep "^  differs at " "$scratch/log" | grep -qF "differs at $bank." || fail "no difference at the pins of $bank"

echo "ok: $changed"
grep "^  differs at " "$scratch/log" | head -n 1 | sed 's/^  /ok: /'
echo "ok: $summary"
echo "equivalence tests: 1 passed, 0 failed"
