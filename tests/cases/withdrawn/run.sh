#!/bin/sh
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
python=${PYTHON_EXE:-python3}
check="$python $root/scripts/check_withdrawn.py"
scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT
failures=0

expect() {
    wanted=$1
    shift
    "$@" >"$scratch/log" 2>&1
    status=$?
    if [ "$status" -ne "$wanted" ]; then
        echo "FAIL: exit $status, expected $wanted: $*"
        sed 's/^/    /' "$scratch/log"
        failures=$((failures + 1))
    else
        echo "ok: exit $status: $(tail -n 1 "$scratch/log")"
    fi
}

$python "$here/make_gds.py" "$scratch" || exit 2

# BAD INPUTS
expect 1 $check "$here/bank_bad.v"
expect 1 $check "$here/bank_bad.def"
expect 1 $check "$scratch/bank_bad.gds"
expect 1 $check "$here/bank_clean.v" "$here/bank_clean.def" "$scratch/bank_bad.gds"

# MISSING OR UNREADABLE
expect 2 $check "$here/no_such_netlist.v"
expect 2 $check "$here/make_gds.py"
expect 2 $check "$here/bank_clean.def" "$here/bank_clean.v.gds"

# CLEAN
expect 0 $check "$here/bank_clean.v" "$here/bank_clean.def" "$scratch/bank_clean.gds"

if [ "$failures" -ne 0 ]; then
    echo "check_withdrawn tests: $failures failed"
    exit 1
fi
echo "check_withdrawn tests: all passed"
