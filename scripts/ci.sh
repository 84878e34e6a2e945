#!/usr/bin/env bash
# Continuous integration steps
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/ci
mkdir -p "$out"
rm -f "$out"/*.status

# Run one step, log it and record its outcome
step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "ci: $name started"
  if "$@" > "$out/$name.log" 2>&1; then
    echo passed > "$out/$name.status"
    echo "ci: $name passed in $((SECONDS - start)) s"
  else
    echo failed > "$out/$name.status"
    tail -25 "$out/$name.log"
    echo "ci: $name FAILED in $((SECONDS - start)) s"
  fi
}

# Run a sign-off group, which must end SIGNOFF PARTIAL with nothing failed but pending rows
signoff_only() {
  local config=$1 only=$2 folder=$3
  signoff run "$config" --only "$only" -j 4 --out "$folder"
}

# Check every netlist and layout of both levels for withdrawn macros
withdrawn() {
  flow/check_no_withdrawn.sh build/join_partition/synth/join_partition.v build/join_partition/results/join_partition.v \
    build/join_partition/results/[5-9]_*.def build/join_initializer/synth/join_initializer.v \
    build/join_initializer/results/join_initializer.v build/join_initializer/results/[5-9]_*.def
}

# Testbench group: the top's testbench, coverage and mutants, on four jobs
testbench() {
  step function_top signoff_only signoff/join_initializer.toml lock,design,bench,coverage,mutants build/ci/function_top
}

# Model group: cases, the partition's mutants, the targets and release 1.4.1's testbench, on four jobs
model() {
  step cases make cases-check
  step function_partition signoff_only signoff/join_partition.toml lock,design,mutants build/ci/function_partition
  step targets make targets
  step function_flag_tone make flag-tone-bench
}

# Abort group: the model's abort self-test and the abort sweeps, on two threads
abort_checks() {
  step abort_model make abort-model-check
  step abort_tests make abort-tests
}

# Layout group: both levels at full size through detailed routing, release 1.4.1's ECO on the top, and the checks
# on them, on four threads
layout() {
  step layout_partition make part-finish part-views
  step layout_top make top-finish
  step eco_flag_tone make flag-tone-eco
  step withdrawn withdrawn
  step early_partition signoff run signoff/join_partition.toml --early build/join_partition/results/6_cts.def \
    --out build/ci/early_partition
  step early_top signoff run signoff/join_initializer.toml --early build/join_initializer/results/6_cts.def \
    --out build/ci/early_top
  step floorplan make check-floorplan
  step routed make check-routed
  step equiv_partition make equiv-partition
  step equiv_top make equiv-top
  step equiv_flag_tone make flag-tone-synth equiv-flag-tone
}

# Patch release 1.4.1's sources once, ahead of the groups that read them
step flag_tone_source make flag-tone-source

# Run the four groups side by side
testbench &
testbench_pid=$!
model &
model_pid=$!
abort_checks &
abort_pid=$!
layout &
layout_pid=$!
wait $testbench_pid $model_pid $abort_pid $layout_pid

# Count the outcomes
passed=$(grep -l passed "$out"/*.status 2>/dev/null | wc -l)
failures=$(grep -l failed "$out"/*.status 2>/dev/null | xargs -r -n1 basename | sed 's/\.status$//' | tr '\n' ' ')
failed=$(echo $failures | wc -w)
expected=19
if [ $((passed + failed)) -ne $expected ]; then
  echo "ci: $((passed + failed)) of $expected steps reported an outcome"
  failed=$((failed + 1))
fi
echo "ci: failed steps: ${failures:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
