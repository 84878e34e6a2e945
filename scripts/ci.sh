#!/usr/bin/env bash
# Continuous integration steps
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/ci
mkdir -p "$out"
passed=0
failed=0
failures=()

# Run one step, log it and count it
step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "ci: $name"
  if "$@" > "$out/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "ci: $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    tail -25 "$out/$name.log"
    echo "ci: $name FAILED in $((SECONDS - start)) s"
  fi
}

# Run a sign-off group, which must end SIGNOFF PARTIAL with nothing failed but pending rows
signoff_only() {
  local config=$1 only=$2 folder=$3
  signoff run "$config" --only "$only" -j 4 --out "$folder"
}

# Model and cases
step cases make cases-check

# Testbench, line and branch coverage and mutants, on the RTL
step function_top signoff_only signoff/join_initializer.toml lock,design,bench,coverage,mutants build/ci/function_top
step function_partition signoff_only signoff/join_partition.toml lock,design,mutants build/ci/function_partition

# Tone period, per-tone counts, Schur chain and rebanked buffers
step targets make targets

# Both levels at full size through detailed routing
step layout_partition make part-finish part-views
step layout_top make top-finish

# Constraints and taps of each level on its placed layout
step early_partition signoff run signoff/join_partition.toml --early build/join_partition/results/5_place.def \
  --out build/ci/early_partition
step early_top signoff run signoff/join_initializer.toml --early build/join_initializer/results/5_place.def \
  --out build/ci/early_top

# Floorplan, scan and layer targets, and the routed results against the pending list
step floorplan make check-floorplan
step routed make check-routed

# Last netlists of the flow against the RTL
step equiv_partition make equiv-partition
step equiv_top make equiv-top

echo "ci: failed steps: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
