#!/usr/bin/env bash
# Runs every CI step in order, goes on past a failed one, and ends with a count.
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failed_steps=()
mkdir -p build/ci

step() {
    local name=$1
    shift
    echo "=== $name: $*"
    local start=$SECONDS
    ( set -o pipefail; "$@" 2>&1 | tee "build/ci/$name.log" )
    status=$?
    if [ "$status" -eq 0 ]; then
        passed=$((passed + 1))
        echo "=== $name: passed in $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        failed_steps+=("$name")
        echo "=== $name: FAILED (exit $status) in $((SECONDS - start)) s"
    fi
}

# FUNCTION
step bench signoff run signoff/tre.toml -j 8 --out build/signoff/ci_function --only lock,design,bench,mutants,coverage

# RELEASE 1.1 BENCH
# The patched copy of design, bench and model, with the bench runs of its own configuration
step eco_src make eco-src
step eco_bench signoff run signoff/tre_eco.toml -j 8 --out build/signoff/ci_eco_function --only lock,design,bench

# BANK COUNTS 7 AND 9
step banks make banks-test

# OWN CHECKS ON BAD INPUTS
step banks_cases make banks-cases
step withdrawn_cases sh tests/cases/withdrawn/run.sh
step floorplan_cases sh tests/cases/floorplan/run.sh
step hold_options_cases sh tests/cases/hold_options/run.sh
step grt_overflow_cases sh tools/grt_overflow_cases.sh

# FLOW THROUGH GLOBAL PLACEMENT
step place make ci-place
step sram_supply make sram-supply
step floorplan python3 scripts/check_floorplan.py --def build/flow/tre_global_place.def --floorplan-def build/flow/results/2_floorplan.def
step withdrawn python3 scripts/check_withdrawn.py build/flow/results/1_synth.v build/flow/tre_global_place.def
step equiv make equiv
step equiv_cases sh tests/cases/equiv/run.sh
step early signoff run signoff/tre.toml -j 8 --out build/signoff/ci_early --early build/flow/tre_global_place.def

echo "ci: ${failed_steps[*]:-nothing} failed"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
