#!/bin/sh
# Kit set-up for the SRAM release
set -eu

root=$(cd "$(dirname "$0")/.." && pwd)
platform=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}
kit=${KIT_DIR:-$root/build/kit}
withdrawn=$root/flow/withdrawn_macros.txt

# Check the inputs
for path in "$platform/lef" "$platform/lib/NLDM" "$withdrawn"; do
  if [ ! -e "$path" ]; then
    echo "kit_setup: missing $path" >&2
    exit 1
  fi
done

# Build the kit beside the old one, since other runs may be reading it
mkdir -p "$(dirname "$kit")"
staging=$(mktemp -d "$kit.XXXXXX")
trap 'rm -rf "$staging"' EXIT
mkdir -p "$staging/lef" "$staging/lib"

# Collect every block with both a LEF and a Liberty view
: > "$staging/macros.txt"
for lef in "$platform"/lef/*.lef; do
  name=$(basename "$lef" .lef)
  grep -q "^ *CLASS BLOCK" "$lef" || continue
  lib=$platform/lib/NLDM/$name.lib
  if [ ! -f "$lib" ]; then
    echo "kit_setup: $name has no Liberty view, left out"
    continue
  fi
  if grep -qx "$name" "$withdrawn"; then
    echo "kit_setup: $name is withdrawn, left out"
    continue
  fi

  # Copy the views that the flow reads
  cp "$lef" "$staging/lef/$name.lef"
  cp "$lib" "$staging/lib/$name.lib"
  echo "$name" >> "$staging/macros.txt"
done

count=$(wc -l < "$staging/macros.txt")
if [ "$count" -eq 0 ]; then
  echo "kit_setup: no macro found in $platform" >&2
  exit 1
fi

# Move each changed file into place alone, and the list last
mkdir -p "$kit/lef" "$kit/lib"
for view in lef lib; do
  for file in "$staging/$view"/*; do
    target=$kit/$view/$(basename "$file")
    cmp -s "$file" "$target" || mv "$file" "$target"
  done
  for file in "$kit/$view"/*; do
    name=$(basename "$file")
    grep -qx "${name%.*}" "$staging/macros.txt" || rm -f "$file"
  done
done
cmp -s "$staging/macros.txt" "$kit/macros.txt" || mv "$staging/macros.txt" "$kit/macros.txt"
echo "kit_setup: $count macros in $kit/macros.txt"
