#!/bin/sh
set -eu

if ! command -v rumur >/dev/null 2>&1; then
  echo "model: rumur not found, install the Debian package rumur" >&2
  exit 1
fi

# MODEL, then optionally a fix constant to set to false and the check that
# must then fail
source_dir=$(dirname "$0")
build_dir=${MODEL_BUILD:-build/model}
threads=${MODEL_THREADS:-2}
limit=${MODEL_SECONDS:-300}
model=$1
constant=${2:-}
expected=${3:-}

mkdir -p "$build_dir"

# VARIANT
# A variant runs on one thread, so that its trace is the shortest one and
# the same in every run.
name=$model
if [ -n "$constant" ]; then
  name=${model}_$(echo "$constant" | tr 'A-Z' 'a-z')
  threads=1
fi
sed "s/^  $constant: true;/  $constant: false;/" "$source_dir/$model.m" > "$build_dir/$name.m"
if [ -n "$constant" ] && ! grep -q "^  $constant: false;" "$build_dir/$name.m"; then
  echo "model: $model.m has no constant $constant" >&2
  exit 1
fi

# VERIFIER
rumur --quiet --threads "$threads" --pack-state off --output "$build_dir/$name.c" "$build_dir/$name.m"
cc -O2 -mcx16 -o "$build_dir/$name" "$build_dir/$name.c" -lpthread

# RUN
start=$(date +%s)
status=0
timeout "$limit" "$build_dir/$name" > "$build_dir/$name.log" 2>&1 || status=$?
seconds=$(( $(date +%s) - start ))
states=$(grep -o '[0-9]* states, [0-9]* rules fired' "$build_dir/$name.log" | tail -1 || true)

if [ "$status" -eq 124 ]; then
  echo "model: $name FAIL, stopped after $limit s" >&2
  exit 1
fi
if [ -z "$constant" ]; then
  if [ "$status" -ne 0 ] || ! grep -q 'No error found' "$build_dir/$name.log"; then
    grep -m1 -A1 'error trace for the error\|violated' "$build_dir/$name.log" >&2 || true
    echo "model: $name FAIL (exit $status), see $build_dir/$name.log" >&2
    exit 1
  fi
  echo "model: $name pass, $states, $seconds s"
else
  if [ "$status" -eq 0 ] || ! grep -q "$expected" "$build_dir/$name.log"; then
    echo "model: $name FAIL, expected \"$expected\" (exit $status), see $build_dir/$name.log" >&2
    exit 1
  fi
  steps=$(grep -c '^Rule ' "$build_dir/$name.log" || true)
  echo "model: $name fails as expected, \"$expected\", trace of $steps steps, $seconds s"
fi
