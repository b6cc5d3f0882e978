#!/usr/bin/env bash
# Runs every CI step in order, goes on past a failed one, and ends with a count.
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failed_steps=()
listed_misses=()
mkdir -p build/ci

# Counts a finished step and says how it ended. A check that ends well with a missed target
# listed in tb/pending prints MISS lines, and the step is named again at the end.
finish() {
    local name=$1 status=$2 start=$3
    if [ "$status" -eq 0 ]; then
        passed=$((passed + 1))
        echo "=== $name: passed in $((SECONDS - start)) s"
        if grep -q '^MISS ' "build/ci/$name.log"; then
            listed_misses+=("$name ($(sed -n 's/^MISS \([a-z_]*\):.*/\1/p' "build/ci/$name.log" | tr '\n' ' ' | sed 's/ $//'))")
            echo "=== $name: missed targets listed in tb/pending"
            grep '^MISS ' "build/ci/$name.log"
        fi
    else
        failed=$((failed + 1))
        failed_steps+=("$name")
        echo "=== $name: FAILED (exit $status) in $((SECONDS - start)) s"
    fi
}

step() {
    local name=$1
    shift
    echo "=== $name: $*"
    local start=$SECONDS
    ( set -o pipefail; "$@" 2>&1 | tee "build/ci/$name.log" )
    finish "$name" $? "$start"
}

# A step in the background: its output goes to its log, which is shown when it is waited for.
declare -A background_pid background_start
step_start() {
    local name=$1
    shift
    echo "=== $name (in the background): $*"
    background_start[$name]=$SECONDS
    ( set -o pipefail; "$@" > "build/ci/$name.log" 2>&1 ) &
    background_pid[$name]=$!
}

step_wait() {
    local name=$1
    wait "${background_pid[$name]}"
    local status=$?
    echo "=== $name: output"
    cat "build/ci/$name.log"
    finish "$name" "$status" "${background_start[$name]}"
}

# BENCH OF EACH CONFIGURATION
# The RTL that ships, release 3.1's patched copy at 1.0 ns, with its bench, mutants and
# coverage, and beside it the bench of every other configuration: release 1.0's frozen RTL,
# release 1.1's copy at 1.0 ns, and the grade's and release 2.1's at 0.909 ns. Each spends
# minutes compiling on one core, so the five run side by side.
step eco_src make eco-src
step grade_src make grade-src
step grade_eco_src make grade-eco-src
step compact_src make compact-src
step_start compact_bench signoff run signoff/tre_compact.toml -j 5 --out build/signoff/ci_compact_function \
    --only lock,design,bench,mutants,coverage
step_start bench signoff run signoff/tre.toml -j 2 --out build/signoff/ci_function --only lock,design,bench
step_start eco_bench signoff run signoff/tre_eco.toml -j 2 --out build/signoff/ci_eco_function --only lock,design,bench
step_start grade_bench signoff run signoff/tre_1100.toml -j 3 --out build/signoff/ci_grade_function --only lock,design,bench
step_start grade_eco_bench signoff run signoff/tre_1100_eco.toml -j 3 --out build/signoff/ci_grade_eco_function \
    --only lock,design,bench
step_wait compact_bench
step_wait bench
step_wait eco_bench
step_wait grade_bench
step_wait grade_eco_bench

# BANK COUNTS 7 AND 9, SEED SWEEP
# Release 1.0's bench, then release 1.1's patched copy with err_log and the bank 8 run,
# release 2.1's at 0.909 ns with its ERR_LOG runs at 7, 8 and 9 banks, release 3.1's at
# 1.0 ns with update_wait and the ERR_LOG runs at 7, 8 and 9 banks, then random seeds 1 to
# 30 at 7, 8 and 9 banks on releases 1.0 and 1.1 at 1.0 and 0.909 ns
step banks make banks-test
step eco_banks make eco-banks-test
step grade_eco_banks make grade-eco-banks-test
step compact_banks make compact-banks-test
step sweep make bench-sweep

# OWN CHECKS ON BAD INPUTS
step banks_cases make banks-cases
step withdrawn_cases sh tests/cases/withdrawn/run.sh
step floorplan_cases sh tests/cases/floorplan/run.sh
step hold_options_cases sh tests/cases/hold_options/run.sh
step grt_overflow_cases sh tools/grt_overflow_cases.sh

# FLOW THROUGH GLOBAL PLACEMENT
step place make ci-place
# The grade's spares script on release 1.0's floorplan, whose rows, macros, taps and fixed
# registers the grade shares
step spares_cases make spares-cases SPARES_ODB=build/flow/results/2_3_floorplan_tapcell.odb
step sram_supply make sram-supply
step floorplan python3 scripts/check_floorplan.py --def build/flow/tre_global_place.def --floorplan-def build/flow/results/2_floorplan.def
step withdrawn python3 scripts/check_withdrawn.py build/flow/results/1_synth.v build/flow/tre_global_place.def
step equiv make equiv
step equiv_cases sh tests/cases/equiv/run.sh
step early signoff run signoff/tre.toml -j 8 --out build/signoff/ci_early --early build/flow/tre_global_place.def

# COMPACT DERIVATIVE THROUGH GLOBAL PLACEMENT
# Release 3.1's patched copy at 1.0 ns in the shorter outline, with the outline targets of
# release 1.0, whose misses stand as listed misses, and its header pins and pin order held
# to release 1.0's. It runs the floorplan, grid, spare and
# placement scripts that the grade runs, so the grade's own flow through placement, which
# repeated them on release 1.1's function, is no longer run here.
step compact_place make compact-ci-place
step compact_floorplan make compact-floorplan-check
step compact_withdrawn python3 scripts/check_withdrawn.py build/tre_compact/flow/results/1_synth.v build/tre_compact/flow/tre_global_place.def
step compact_equiv make compact-equiv
step compact_early signoff run signoff/tre_compact.toml -j 8 --out build/signoff/ci_compact_early \
    --early build/tre_compact/flow/tre_global_place.def

# RELEASE 2.1 SYNTHESIS
# The patched copy synthesized with the grade's settings, the netlist that equivalence
# compares the changed layout with, and its constraints held to the limits. The change
# itself needs release 2.0's routed layout, which only make signoff builds.
step grade_eco_synth make grade-eco-synth
step grade_eco_early signoff run signoff/tre_1100_eco.toml -j 8 --out build/signoff/ci_grade_eco_early \
    --early build/tre_1100_eco/flow/results/1_synth.v

echo "ci: ${failed_steps[*]:-nothing} failed"
echo "ci: listed misses: ${listed_misses[*]:-none}"
echo "$passed passed, $failed failed, ${#listed_misses[@]} steps with listed misses"
[ "$failed" -eq 0 ]
