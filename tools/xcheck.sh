#!/bin/sh
set -u
if [ $# -lt 3 ]; then
    echo "usage: xcheck.sh NAME FOLDER SOURCE..." >&2
    exit 2
fi
name=$1 folder=$2
shift 2
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root" || exit 1
: "${XCHECK_SIM:?the simulator command, from tools.mk}"
bench=${XCHECK_BENCH:-tests/xcheck/tre_xcheck_tb.sv}
limit=${XCHECK_TIMEOUT_S:-600}

fail() {
    echo "xcheck $name: FAILED, $*"
    exit 1
}

# FILE LIST
mkdir -p "$folder" || exit 1
files=$folder/files.f
log=$folder/simulation.log
: > "$files"
for source in "$@" "$bench"; do
    test -f "$source" || fail "missing $source"
    realpath "$source" >> "$files"
done

# SIMULATION
# poppy compiles and runs in one call and exits 1 on $error, so a failed bench, a
# compile error and a crash all end here as a non-zero status.
command=$(echo "$XCHECK_SIM" | sed "s|{files}|$files|g; s|{top}|tre_xcheck_tb|g")
started=$(date +%s.%N)
echo "$command" > "$log"
timeout "$limit" $command >> "$log" 2>&1
status=$?
seconds=$(echo "$(date +%s.%N) $started" | awk '{printf "%.1f", $1 - $2}')
[ "$status" -ne 124 ] || fail "no end after $limit s, see $log"

# VERDICT
# Every control output must have a result line with samples and nothing unknown, and the
# last verdict line must be a pass.
grep '^output ' "$log" | sed "s/^/xcheck $name: /"
grep -E '^(UNKNOWN|IN RESET|START) ' "$log" | sed "s/^/xcheck $name: /"
lines=$(grep -c '^output ' "$log")
clean=$(awk '$1 == "output" && $4 > 0 && $6 == 0 && $10 == 0 && $12 == 0' "$log" | wc -l)
verdict=$(grep -E '^XCHECK (PASS|FAIL)$' "$log" | tail -n 1)
[ "$lines" -eq 6 ] || fail "$lines of 6 control outputs reported, simulation exit $status, see $log"
[ "$clean" -eq 6 ] || fail "$((6 - clean)) of 6 control outputs unknown after reset, not 0 in reset or known at the start"
[ "$status" -eq 0 ] || fail "simulation exit $status after $seconds s, see $log"
[ "$verdict" = "XCHECK PASS" ] || fail "no pass line in $log"
echo "xcheck $name: passed in $seconds s"
