#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

BUILD=build/tb/poppy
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

command -v poppy > /dev/null || { echo "run_bench_sim: poppy not found"; exit 1; }
mkdir -p "$BUILD"
FILES="$BUILD/files.f"
{
  cat tb/files.f
  cat rtl/files.f
  echo model/fakeram_256x64.sv
  echo model/ICGx1_ASAP7_75t_R.sv
} > "$FILES"

# The bench fails a run when a control output is unknown after reset, so each run here is
# also the four-state check of the control outputs.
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
  timeout 1800 poppy sim -f "$FILES" --top tre_tb --threads 4 --build-threads 4 --cache "$BUILD/cache" \
      $run "+period_ns=$PERIOD_NS" > "$log" 2>&1
  status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(grep -E '^(BENCH|tre_tb|FIGURE|ERROR)' "$log" | tail -1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    printf '%-22s PASS %7.1f s\n' "$name" "$seconds"
    passed=$((passed + 1))
  else
    printf '%-22s FAIL %7.1f s  %s\n' "$name" "$seconds" "$(grep -m1 -E 'BENCH FAIL|ERROR|rror' "$log")"
    failed=$((failed + 1))
  fi
done
total=$(echo "$(date +%s.%N) - $total_start" | bc)
printf 'all runs: %.1f s, %d passed, %d failed\n' "$total" "$passed" "$failed"
[ $failed -eq 0 ] && [ $passed -gt 0 ]
