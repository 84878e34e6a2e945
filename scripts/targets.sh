#!/usr/bin/env bash
# Targets beside sign-off
set -uo pipefail
cd "$(dirname "$0")/.."

out=${TARGETS_BUILD:-build/targets}
design=${TARGETS_DESIGN:-designs/join_initializer.json}
mkdir -p "$out"
failed=0

# Judge one figure against its bound
judge() {
  local name=$1 value=$2 bound=$3 text=$4
  if [ -z "$value" ]; then
    echo "targets: $name FAIL, no figure read"
    failed=1
  elif [ "$value" -le "$bound" ]; then
    echo "targets: $name $value $text at most $bound, PASS"
  else
    echo "targets: $name $value $text over $bound, FAIL"
    failed=1
  fi
}

# Run the workload on the RTL for the tone period and the per-tone counts
lanes=$(sed -n 's/^ *localparam int LANES = \([0-9]*\);.*/\1/p' rtl/common/join_pkg.sv)
echo "targets: workload run on the RTL of $design, LANES $lanes"
make --no-print-directory "$PWD/build/checks/cells.v" > "$out/cells.log" 2>&1 || { echo "targets: cell models FAIL, see $out/cells.log"; failed=1; }
{
  echo build/checks/cells.v
  ls rtl/models/*.sv
  python3 -c 'import json, sys; d=json.load(open(sys.argv[1])); print("\n".join(d["files"] + d["bench"]["files"]))' "$design"
} > "$out/workload.f"
if ! make --no-print-directory simulate-list LIST="$out/workload.f" TOP=join_initializer_tb \
    PLUSARGS="+test=workload" > "$out/workload.log" 2>&1; then
  echo "targets: workload run FAIL, see $out/workload.log"
  failed=1
fi
grep -q "BENCH PASS" "$out/workload.log" || { echo "targets: workload run did not pass, see $out/workload.log"; failed=1; }
tone_cycles=$(sed -n 's/^FIGURE tone_cycles \([0-9]*\).*/\1/p' "$out/workload.log" | tail -1)
judge lane_cycles_per_tone "$([ -n "$tone_cycles" ] && echo $((tone_cycles * lanes)))" 775 "lane cycles a tone"
exact=$(sed -n 's/.*tb: .*: \([0-9]*\) tone intervals checked exactly.*/\1/p' "$out/workload.log" | tail -1)
if [ -n "$exact" ] && [ "$exact" -gt 0 ] && ! grep -q "the model gives" "$out/workload.log"; then
  echo "targets: per-tone counts $exact intervals equal to the model's, PASS"
else
  echo "targets: per-tone counts FAIL, ${exact:-no} intervals checked, see $out/workload.log"
  failed=1
fi

# Run the extension core at the design's lane count for the Schur chain
echo "targets: extension core cases, LANES $lanes"
if ! BUILD="$PWD/$out/ext" LANES_LIST="$lanes" sh tests/unit/ext_core_run.sh > "$out/ext_core.log" 2>&1; then
  echo "targets: extension core cases FAIL, see $out/ext_core.log"
  failed=1
fi
chain=$(sed -n 's/.*Schur chain min [0-9]* max \([0-9]*\) cycles.*/\1/p' "$out/ext_core.log" | sort -n | tail -1)
judge schur_chain "$chain" 28 "cycles"

# Run the partition's memory bench for the rebanked buffers' latencies
echo "targets: partition memory bench"
if make --no-print-directory unit-partition_mem > "$out/partition_mem.log" 2>&1 && grep -q "PASS" "$out/partition_mem.log"; then
  echo "targets: rebanked buffer latencies, partition memory bench PASS"
else
  echo "targets: rebanked buffer latencies, partition memory bench FAIL, see $out/partition_mem.log"
  failed=1
fi

[ "$failed" -eq 0 ] && echo "targets: PASS" || echo "targets: FAIL"
exit "$failed"
