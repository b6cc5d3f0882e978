#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/../.."

OUT=${SWEEP_OUT:-build/sweep}
JOBS=${SWEEP_JOBS:-6}
SEEDS=${SWEEP_SEEDS:-30}
PERIODS=(${SWEEP_PERIODS:-1 0.909})
COUNTS=(${SWEEP_COUNTS:-7 8 9})
ODD_PERIOD=${SWEEP_ODD_PERIOD:-0.953}
ECO_SOURCE=${SWEEP_ECO_SOURCE:-build/eco/src}
[ -n "${BANKS_SIMULATE:-}" ] || { echo "sweep: BANKS_SIMULATE is not set (make bench-sweep sets it)"; exit 1; }
test -f "$ECO_SOURCE/design.json" || { echo "sweep: no patched copy in $ECO_SOURCE"; exit 1; }
rm -rf "$OUT" && mkdir -p "$OUT" || exit 1

# RUN LISTS
seed_runs=""
for seed in $(seq 1 "$SEEDS"); do
  seed_runs+="+test=random +seed=$seed;"
done
signoff_runs() {
  python3 -c 'import json, sys; print(";".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' "$1/design.json"
}

# JOBS
# One job is one release, period and bank count, built once and run through its list.
jobs=()
for release in 1.0 1.1; do
  source=.
  [ "$release" = 1.1 ] && source=$ECO_SOURCE
  for period in "${PERIODS[@]}"; do
    for count in "${COUNTS[@]}"; do
      jobs+=("$release|$source|$period|$count|$seed_runs")
    done
  done
  runs=$(signoff_runs "$source") && [ -n "$runs" ] || { echo "sweep: no bench runs in $source/design.json"; exit 1; }
  jobs+=("$release|$source|$ODD_PERIOD|8|$runs")
done

run_job() {
  local release=$1 source=$2 period=$3 count=$4 runs=$5
  local folder=$OUT/release_$release/clk_$period
  mkdir -p "$folder"
  BANKS_SOURCE=$source BANKS_OUT=$folder BANKS_PERIOD_NS=$period BANKS_RUNS="${runs%;}" \
    tests/banks/run.sh "$count" > "$folder/banks_$count.log" 2>&1
}

start=$SECONDS
for job in "${jobs[@]}"; do
  while [ "$(jobs -rp | wc -l)" -ge "$JOBS" ]; do
    wait -n
  done
  IFS='|' read -r release source period count runs <<< "$job"
  echo "sweep: release $release, clk $period ns, $count banks, $(echo "${runs%;}" | tr ';' '\n' | wc -l) runs"
  run_job "$release" "$source" "$period" "$count" "$runs" &
done
wait

# SUMMARY
# Every job must end with its count line, and every run must pass.
summary=$OUT/summary.txt
failed=0
: > "$summary"
for job in "${jobs[@]}"; do
  IFS='|' read -r release source period count runs <<< "$job"
  log=$OUT/release_$release/clk_$period/banks_$count.log
  expected=$(echo "${runs%;}" | tr ';' '\n' | wc -l)
  passes=$(grep -cE "^banks $count  .* PASS " "$log")
  line="release $release  clk $period ns  banks $count  $passes of $expected passed"
  if [ "$passes" -ne "$expected" ] || ! grep -q "^banks: $expected passed, 0 failed\$" "$log"; then
    failed=$((failed + 1))
    line+="  FAIL"
    echo "$line" >> "$summary"
    grep -E "^banks $count  .* FAIL |^banks .*(missing|no )" "$log" | sed 's/^/    /' >> "$summary"
  else
    echo "$line" >> "$summary"
  fi
done
cat "$summary"
echo "sweep: total $((SECONDS - start)) s, ${#jobs[@]} jobs, $failed with a miss"
[ "$failed" -eq 0 ]
