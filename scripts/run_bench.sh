#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

BUILD=build/tb/verilator
PERIOD_NS=1.0
RUNS=(
  "+test=workload"
  "+test=reset_core"
  "+test=reset_ring"
  "+test=contention"
  "+test=ecc"
  "+test=migrate_cmds"
  "+test=ring"
  "+test=handover"
  "+test=update_load"
  "+test=random +seed=1"
  "+test=random +seed=2"
)

command -v verilator > /dev/null || { echo "run_bench: verilator not found"; exit 1; }
for file in tb/files.f rtl/files.f model/fakeram_256x64.sv model/ICGx1_ASAP7_75t_R.sv; do
  test -f "$file" || { echo "run_bench: missing $file"; exit 1; }
done

# BUILD
mkdir -p "$BUILD"
if ! verilator --binary --timing -j 4 --build-jobs 4 -Wno-fatal --top-module tre_tb -Mdir "$BUILD" \
    -f tb/files.f -f rtl/files.f model/fakeram_256x64.sv model/ICGx1_ASAP7_75t_R.sv -o tre_tb \
    > "$BUILD/build.log" 2>&1; then
  tail -20 "$BUILD/build.log"
  echo "run_bench: build failed, see $BUILD/build.log"
  exit 1
fi

# RUNS
selected=("$@")
failed=0
passed=0
total_start=$(date +%s.%N)
for run in "${RUNS[@]}"; do
  name=$(echo "${run}" | sed 's/+//g; s/ /,/g')
  if [ ${#selected[@]} -gt 0 ]; then
    wanted=0
    for s in "${selected[@]}"; do
      [ "test=${s/+/,}" = "$name" ] || [ "$s" = "$name" ] && wanted=1
    done
    [ $wanted -eq 1 ] || continue
  fi
  log="$BUILD/${name//[=,]/_}.log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  timeout 300 "$BUILD/tre_tb" $run "+period_ns=$PERIOD_NS" > "$log" 2>&1
  status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(grep -v '^- ' "$log" | tail -1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    printf '%-22s PASS %6.2f s\n' "$name" "$seconds"
    passed=$((passed + 1))
  else
    printf '%-22s FAIL %6.2f s  %s\n' "$name" "$seconds" "$(grep -m1 -E 'BENCH FAIL|ERROR|Error' "$log")"
    failed=$((failed + 1))
  fi
  grep '^FIGURE' "$log" | sed 's/^/    /'
done
total=$(echo "$(date +%s.%N) - $total_start" | bc)
printf 'all runs: %.2f s, %d passed, %d failed\n' "$total" "$passed" "$failed"
[ $failed -eq 0 ] && [ $passed -gt 0 ]
