#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/../.."

# PACKAGE_BANKS gives the package copy another count than the bench, for the bad-input case
COUNTS=("$@")
[ ${#COUNTS[@]} -gt 0 ] || COUNTS=(7 9)
OUT=${BANKS_OUT:-build/banks}
RUNS=(
  "+test=migrate_cmds"
  "+test=handover"
  "+test=random +seed=1"
)

# BANKS_SIMULATE builds and runs a bench: a command with {files} and {top} in it, to which
# the defines and plusargs are appended
SIMULATE=${BANKS_SIMULATE:-}
[ -n "$SIMULATE" ] || { echo "banks: BANKS_SIMULATE is not set (make banks-test sets it)"; exit 1; }
for file in rtl/tre_pkg.sv tb/files.f rtl/files.f model/fakeram_256x64.sv model/ICGx1_ASAP7_75t_R.sv; do
  test -f "$file" || { echo "banks: missing $file"; exit 1; }
done

passed=0
failed=0
total_start=$SECONDS
for count in "${COUNTS[@]}"; do
  package_banks=${PACKAGE_BANKS:-$count}
  build=$OUT/$count
  rm -rf "$build" && mkdir -p "$build" || exit 1

  # PACKAGE COPY
  sed -E "s/^( *parameter int BANKS *= *)[0-9]+;/\1${package_banks};/" rtl/tre_pkg.sv > "$build/tre_pkg.sv"
  if ! grep -qE "^ *parameter int BANKS *= *${package_banks};" "$build/tre_pkg.sv"; then
    echo "banks $count: no BANKS parameter found in rtl/tre_pkg.sv"
    failed=$((failed + ${#RUNS[@]}))
    continue
  fi

  # FILE LIST WITH THE COPY
  {
    cat tb/files.f
    sed "s|^rtl/tre_pkg.sv\$|$build/tre_pkg.sv|" rtl/files.f
    echo model/fakeram_256x64.sv
    echo model/ICGx1_ASAP7_75t_R.sv
  } > "$build/files.f"
  if grep -q '^rtl/tre_pkg.sv$' "$build/files.f" || ! grep -q "^$build/tre_pkg.sv\$" "$build/files.f"; then
    echo "banks $count: the package copy did not replace rtl/tre_pkg.sv in the file list"
    failed=$((failed + ${#RUNS[@]}))
    continue
  fi

  echo "banks $count: package BANKS = $package_banks"
  simulate=$(echo "$SIMULATE" | sed "s|{files}|$build/files.f|; s|{top}|tre_tb|")

  # RUNS
  for run in "${RUNS[@]}"; do
    name=$(echo "$run" | sed 's/+//g; s/ /,/g')
    log="$build/${name//[=,]/_}.log"
    start=$SECONDS
    # shellcheck disable=SC2086
    timeout 300 $simulate +define+BENCH_BANKS="$count" $run +period_ns=1 > "$log" 2>&1
    status=$?
    last=$(grep -E '^(BENCH|tre_tb|FIGURE|ERROR)' "$log" | tail -1)
    if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
      printf 'banks %s  %-20s PASS %5d s\n' "$count" "$name" $((SECONDS - start))
      passed=$((passed + 1))
    else
      printf 'banks %s  %-20s FAIL %5d s  exit %d  %s\n' "$count" "$name" $((SECONDS - start)) "$status" \
          "$(grep -m1 -E 'ERROR|BENCH FAIL|rror' "$log")"
      failed=$((failed + 1))
    fi
  done
done

echo "banks: total $((SECONDS - total_start)) s"
echo "banks: $passed passed, $failed failed"
[ $failed -eq 0 ] && [ $passed -gt 0 ]
