#!/bin/bash
# Run one Murphi model

set -u -o pipefail

usage="usage: run_model.sh [--expect-fail] BUILD_DIR MODEL.m NAME [CONSTANT=VALUE ...]"
expect_fail=0
if [ "${1:-}" = "--expect-fail" ]; then
  expect_fail=1
  shift
fi
if [ $# -lt 3 ]; then
  echo "$usage" >&2
  exit 2
fi
build_dir=$1
model=$2
name=$3
shift 3

threads=${MODEL_THREADS:-2}
limit=${MODEL_TIMEOUT:-300}
cc=${MODEL_CC:-gcc}

fail() {
  echo "model: $name: FAIL $*"
  exit 1
}

# Check the tools
command -v rumur > /dev/null || fail "rumur is not installed (Debian package rumur)"
command -v "$cc" > /dev/null || fail "$cc is not installed"
[ -r "$model" ] || fail "cannot read $model"

# Set the constants
mkdir -p "$build_dir" || fail "cannot create $build_dir"
source_file=$build_dir/$name.m
cp "$model" "$source_file" || fail "cannot copy $model"
for setting in "$@"; do
  constant=${setting%%=*}
  value=${setting#*=}
  grep -q "^  $constant: [0-9]*;" "$source_file" || fail "no constant $constant in $model"
  sed -i "s/^  $constant: [0-9]*;/  $constant: $value;/" "$source_file"
  grep -q "^  $constant: $value;" "$source_file" || fail "could not set $constant to $value"
done
[ $# -gt 0 ] && settings=" ($*)" || settings=""

# Generate and compile the verifier
echo "model: $name: generating the verifier$settings"
rumur --threads "$threads" --pack-state off --output "$build_dir/$name.c" "$source_file" > "$build_dir/$name.rumur.log" 2>&1 \
  || { cat "$build_dir/$name.rumur.log"; fail "rumur rejected the model"; }
echo "model: $name: compiling"
"$cc" -std=c11 -O2 -mcx16 -o "$build_dir/$name" "$build_dir/$name.c" -lpthread \
  || fail "the verifier did not compile"

# Explore the state space
echo "model: $name: checking, at most $limit s on $threads threads"
log=$build_dir/$name.log
timeout "$limit" stdbuf -oL "$build_dir/$name" > "$log" 2>&1
status=$?
summary=$(grep -E "^[[:space:]]*[0-9]+ states, [0-9]+ rules fired in" "$log" | tail -1 | sed 's/^[[:space:]]*//')
[ $status -eq 124 ] && fail "no result within $limit s, see $log"

if [ $expect_fail -eq 0 ]; then
  if [ $status -eq 0 ] && grep -q "No error found" "$log" && [ -n "$summary" ]; then
    echo "model: $name: PASS $summary"
    exit 0
  fi
  grep -E "failed|Deadlock|deadlock|liveness|error" "$log" | head -5
  fail "exit status $status, see $log"
fi

# A seeded fault must give a counterexample
if [ $status -ne 0 ] && grep -q "error(s) found" "$log"; then
  reason=$(grep -m1 -E "Assertion failed|invariant .* failed|liveness property .* violated|[Dd]eadlock" "$log" | sed 's/^[[:space:]]*//; s/^Assertion failed: [^:]*:[^ ]* /assertion: /')
  echo "model: $name: PASS counterexample found: $reason"
  exit 0
fi
fail "the seeded fault was not found (exit status $status), see $log"
