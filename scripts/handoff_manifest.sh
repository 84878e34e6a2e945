#!/usr/bin/env bash
# Hand-off manifest

set -euo pipefail
folder=${1:?usage: handoff_manifest.sh FOLDER [--check]}
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$folder"

# Compare every listed file with its recorded checksum
if [ "${2:-}" = --check ]; then
  if [ ! -s MANIFEST ]; then
    echo "FAIL: $folder/MANIFEST is missing or empty"
    exit 1
  fi
  failed=0
  listed=0
  while IFS=$'\t' read -r file sum commit; do
    listed=$((listed + 1))
    if [ ! -f "$file" ]; then
      echo "FAIL: $file is listed but missing"
      failed=$((failed + 1))
    elif [ "$(sha256sum "$file" | cut -d' ' -f1)" != "$sum" ]; then
      echo "FAIL: $file differs from its checksum ($commit)"
      failed=$((failed + 1))
    fi
  done < <(tail -n +2 MANIFEST)
  echo "manifest: $listed files, $failed differ or are missing"
  exit $((failed > 0))
fi

# List every file with its checksum and the commit that built it
commit=$(git -C "$root" describe --always --dirty)
{
  printf 'file\tsha256\tcommit\n'
  find . -type f ! -name MANIFEST ! -name MANIFEST.new | sort | while read -r file; do
    printf '%s\t%s\t%s\n' "${file#./}" "$(sha256sum "$file" | cut -d' ' -f1)" "$commit"
  done
} > MANIFEST.new
mv MANIFEST.new MANIFEST
echo "manifest: $(($(wc -l < MANIFEST) - 1)) files at $commit in $folder/MANIFEST"
