#!/bin/sh
# Extension core unit testbench: vectors from the model, simulation at each lane count
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD:-$root/build/ext/unit}
lanes_list=${LANES_LIST:-"5 4 3 2"}
mkdir -p "$build"

# Write the cases: join line, pilot code, seed, extra arguments
echo "ext_core_run: writing vectors into $build"
while read -r name line code seed extra; do
  python3 "$root/tests/unit/ext_core_vectors.py" --out "$build/$name" --join-line "$line" --pilot-code "$code" --seed "$seed" $extra || exit 1
done <<CASES
j3_c4 3 4 1
j15_c2 15 2 25
j0_c0 0 0 10
j7_c1 7 1 17
j9_c3 9 3 19
plain 5 4 3 --plain
clamp 15 0 31 --clamp
CASES

failures=0
for lanes in $lanes_list; do
  # Copy the package with another lane count, the committed one stays at its value
  work="$build/lanes$lanes"
  mkdir -p "$work"
  sed "s/localparam int LANES = [0-9]*;/localparam int LANES = $lanes;/" "$root/rtl/common/join_pkg.sv" > "$work/join_pkg.sv"
  {
    echo "$work/join_pkg.sv"
    for file in join_extend_pkg join_multiplier join_complex_multiplier join_lane_multiplier join_mac_lane \
                join_lane_reduction join_schur_unit join_normalizer join_extend_operands join_extend_sequencer \
                join_extend_core; do
      echo "$root/rtl/partition/$file.sv"
    done
    echo "$root/tests/unit/ext_core_tb.sv"
  } > "$work/files.f"

  # Run every case, and one with slow loads and drains
  for name in j3_c4 j15_c2 j0_c0 j7_c1 j9_c3 plain clamp; do
    for delays in "+load_delay=8 +drain_delay=40" "+load_delay=150 +drain_delay=500"; do
      log="$work/$name.$(echo "$delays" | tr -cd '0-9').log"
      make --no-print-directory -C "$root" simulate-list LIST="$work/files.f" TOP=ext_core_tb \
        PLUSARGS="+case=$build/$name $delays" > "$log" 2>&1
      status=$?
      if [ $status -eq 0 ] && grep -q "ext_core_tb: PASS" "$log"; then
        echo "ext_core_run: LANES $lanes $name $delays PASS ($(grep -o 'Schur chain.*cycles' "$log"))"
      else
        echo "ext_core_run: LANES $lanes $name $delays FAIL, see $log"
        failures=$((failures + 1))
      fi
    done
  done
done

echo "ext_core_run: $failures failures"
[ $failures -eq 0 ]
