#!/bin/sh
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
cd "$root" || exit 1
work=build/banks/cases
failures=0
rm -rf "$work" && mkdir -p "$work" || exit 1

# A case passes when its command exits with the status given and its log has a line that
# matches each pattern given (extended regular expressions)
check_case() {
    name=$1
    log=$2
    status=$3
    expected=$4
    shift 4
    missing=""
    for line in "$@"; do
        grep -qE -- "$line" "$log" || missing="$missing
    no line: $line"
    done
    if [ "$status" -ne "$expected" ] || [ -n "$missing" ]; then
        echo "FAIL: $name: exit $status, expected $expected$missing"
        sed 's/^/    /' "$log"
        failures=$((failures + 1))
    else
        echo "ok: $name: exit $status"
        grep -E '^banks [0-9] ' "$log" | sed 's/^/    /'
    fi
}

# RELEASE 1.0, PACKAGE AND BENCH APART
# The bench is built for 7 banks against a package copy with 8. The block then reports 8 in
# CONFIG (register 27) and a CLEAN bit for bank 7, and takes bank 7 as a bank of its own,
# none of which the bench and its model expect. Every run must fail and the script must
# exit 1.
log=$work/mismatch.log
BANKS_OUT=$work PACKAGE_BANKS=8 tests/banks/run.sh 7 > "$log" 2>&1
check_case mismatch "$log" $? 1 \
    "^banks 7: package BANKS = 8, clk 1 ns\$" "register 27 reads 0008, expected 0007" "^banks: 0 passed, 3 failed\$" \
    "^banks 7  test=migrate_cmds +FAIL" "^banks 7  test=handover +FAIL" "^banks 7  test=random,seed=1 +FAIL"

# RELEASE 1.1, PACKAGE AND BENCH APART
# The same mismatch at both counts of make eco-banks-test. Every run must fail but err_log
# at 9 banks, which reads neither CONFIG nor CLEAN and maps none of banks 8 and up, so it
# passes against the package with 8.
log=$work/eco_mismatch.log
PACKAGE_BANKS=8 make --no-print-directory eco-banks-test ECO_BANKS=$work/eco_mismatch > "$log" 2>&1
check_case eco_mismatch "$log" $? 2 \
    "^banks 7: package BANKS = 8, clk 1 ns\$" "register 27 reads 0008, expected 0007" "^banks: 0 passed, 3 failed\$" \
    "^banks 9: package BANKS = 8, clk 1 ns\$" "register 27 reads 0008, expected 0009" "^banks: 1 passed, 4 failed\$" \
    "^banks 9  test=random,seed=241 +FAIL"

# RELEASE 1.1, A SEED THAT NEVER READS BANK 8
# Seed 2 passes the bench, but logs no error in bank 8, so the line that the seed's run
# must show is missing and that run fails.
log=$work/eco_seed.log
make --no-print-directory eco-banks-test ECO_BANKS=$work/eco_seed ECO_BANKS_SEED=2 > "$log" 2>&1
check_case eco_seed "$log" $? 2 \
    "^banks 9  test=random,seed=2 +FAIL .* no line matches \^err_log probe: " "^banks: 4 passed, 1 failed\$"

# RELEASE 1.1, ERR_LOG BLIND TO BANK 8
# A copy of the patched RTL whose error location register skips bank 8. The read of bank 8
# in the seed 241 run must then fail the bench.
source=$work/blind_source
cp -r build/eco/src "$source" || exit 1
sed -i 's/if (error\[bank\]) begin/if (error[bank] \&\& bank != 8) begin/' "$source/rtl/tre_err_log.sv"
log=$work/eco_blind.log
if grep -q 'bank != 8' "$source/rtl/tre_err_log.sv"; then
    make --no-print-directory eco-banks-test ECO_BANKS=$work/eco_blind ECO_BANKS_SOURCE="$source" > "$log" 2>&1
    status=$?
else
    echo "the copy of tre_err_log.sv was not changed" > "$log"
    status=0
fi
check_case eco_blind "$log" "$status" 2 \
    "^banks 9  test=random,seed=241 +FAIL .* register 2c read in cycle [0-9]+ reads [0-9a-f]{4}, expected c800"

if [ "$failures" -ne 0 ]; then
    echo "bank count tests: $failures failed"
    exit 1
fi
echo "bank count tests: all passed"
