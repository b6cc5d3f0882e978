#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/../.."

# BANKS_SOURCE is the folder that holds design.json, rtl/, tb/ and model/ (release 1.1's
# patched copy, say). PACKAGE_BANKS gives the package copy another count than the bench,
# for the bad-input case.
SOURCE=${BANKS_SOURCE:-.}
COUNTS=("$@")
[ ${#COUNTS[@]} -gt 0 ] || COUNTS=(7 9)
OUT=${BANKS_OUT:-build/banks}
RUNS=(
  "+test=migrate_cmds"
  "+test=handover"
  "+test=random +seed=1"
)
PERIOD_NS=${BANKS_PERIOD_NS:-1}

# BANKS_RUNS replaces the runs above and BANKS_MORE_RUNS adds runs, both separated by
# semicolons. BANKS_PERIOD_NS sets the core period. BANKS_REQUIRE holds RUN:PATTERN pairs,
# also separated by semicolons: the log of the run named (test=random,seed=5, say) must
# have a line that matches the pattern, an extended regular expression. BANKS_MORE_FILES
# adds sources to the bench, such as a probe bound into the design.
if [ -n "${BANKS_RUNS:-}" ]; then
  IFS=';' read -r -a RUNS <<< "$BANKS_RUNS"
fi
IFS=';' read -r -a more_runs <<< "${BANKS_MORE_RUNS:-}"
RUNS+=("${more_runs[@]}")
IFS=';' read -r -a requirements <<< "${BANKS_REQUIRE:-}"
read -r -a more_files <<< "${BANKS_MORE_FILES:-}"
run_name() {
  echo "$1" | sed 's/+//g; s/ /,/g'
}
for requirement in "${requirements[@]}"; do
  found=0
  for run in "${RUNS[@]}"; do
    [ "$(run_name "$run")" = "${requirement%%:*}" ] && found=1
  done
  [ $found -eq 1 ] || { echo "banks: no run ${requirement%%:*} for the required line ${requirement#*:}"; exit 1; }
done

# BANKS_SIMULATE builds and runs a bench: a command with {files} and {top} in it, to which
# the defines and plusargs are appended
SIMULATE=${BANKS_SIMULATE:-}
[ -n "$SIMULATE" ] || { echo "banks: BANKS_SIMULATE is not set (make banks-test sets it)"; exit 1; }
prefix=""
[ "$SOURCE" = . ] || prefix="${SOURCE%/}/"
package=${prefix}rtl/tre_pkg.sv
models=("${prefix}model/fakeram_256x64.sv" "${prefix}model/ICGx1_ASAP7_75t_R.sv")
for file in "${prefix}design.json" "$package" "${prefix}tb/files.f" "${models[@]}" "${more_files[@]}"; do
  test -f "$file" || { echo "banks: missing $file"; exit 1; }
done

# The RTL list is taken from design.json, which synthesis reads, because the patched
# copy's rtl/files.f lacks tre_err_log.sv
rtl_files=$(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "${prefix}design.json") \
  && [ -n "$rtl_files" ] || { echo "banks: no RTL files in ${prefix}design.json"; exit 1; }

passed=0
failed=0
total_start=$SECONDS
for count in "${COUNTS[@]}"; do
  package_banks=${PACKAGE_BANKS:-$count}
  build=$OUT/$count
  rm -rf "$build" && mkdir -p "$build" || exit 1

  # PACKAGE COPY
  sed -E "s/^( *parameter int BANKS *= *)[0-9]+;/\1${package_banks};/" "$package" > "$build/tre_pkg.sv"
  if ! grep -qE "^ *parameter int BANKS *= *${package_banks};" "$build/tre_pkg.sv"; then
    echo "banks $count: no BANKS parameter found in $package"
    failed=$((failed + ${#RUNS[@]}))
    continue
  fi

  # FILE LIST WITH THE COPY
  {
    sed -E "/^[[:space:]]*\$/! s|^(\+incdir\+)?|\1$prefix|" "${prefix}tb/files.f"
    echo "$rtl_files" | sed -E "/^[[:space:]]*\$/! s|^|$prefix|; s|^$package\$|$build/tre_pkg.sv|"
    printf '%s\n' "${models[@]}" "${more_files[@]}"
  } > "$build/files.f"
  if grep -q "^$package\$" "$build/files.f" || ! grep -q "^$build/tre_pkg.sv\$" "$build/files.f"; then
    echo "banks $count: the package copy did not replace $package in the file list"
    failed=$((failed + ${#RUNS[@]}))
    continue
  fi

  echo "banks $count: package BANKS = $package_banks, clk $PERIOD_NS ns"
  simulate=$(echo "$SIMULATE" | sed "s|{files}|$build/files.f|; s|{top}|tre_tb|")

  # RUNS
  for run in "${RUNS[@]}"; do
    name=$(run_name "$run")
    log="$build/${name//[=,]/_}.log"
    start=$SECONDS
    # shellcheck disable=SC2086
    timeout 300 $simulate +define+BENCH_BANKS="$count" $run +period_ns="$PERIOD_NS" > "$log" 2>&1
    status=$?
    last=$(grep -E '^(BENCH|tre_tb|FIGURE|ERROR)' "$log" | tail -1)
    missing=""
    for requirement in "${requirements[@]}"; do
      if [ "${requirement%%:*}" = "$name" ] && ! grep -qE -- "${requirement#*:}" "$log"; then
        missing="no line matches ${requirement#*:}"
      fi
    done
    if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log" && [ -z "$missing" ]; then
      printf 'banks %s  %-20s PASS %5d s\n' "$count" "$name" $((SECONDS - start))
      passed=$((passed + 1))
    else
      reason=$(grep -m1 -E '^ERROR|BENCH FAIL' "$log")
      [ -n "$reason" ] || reason=$missing
      [ -n "$reason" ] || reason=$(grep -m1 'rror' "$log")
      printf 'banks %s  %-20s FAIL %5d s  exit %d  %s\n' "$count" "$name" $((SECONDS - start)) "$status" "$reason"
      failed=$((failed + 1))
    fi
  done
done

echo "banks: total $((SECONDS - total_start)) s"
echo "banks: $passed passed, $failed failed"
[ $failed -eq 0 ] && [ $passed -gt 0 ]
