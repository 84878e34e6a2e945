#!/bin/sh
# Withdrawn macro check
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
withdrawn=$root/flow/withdrawn_macros.txt
release=${KIT_DIR:-$root/build/kit}/macros.txt

if [ $# -eq 0 ]; then
  echo "usage: check_no_withdrawn.sh NETLIST.v|LAYOUT.def ..." >&2
  exit 2
fi
for path in "$withdrawn" "$release"; do
  if [ ! -s "$path" ]; then
    echo "FAIL: $path is missing or empty (run flow/kit_setup.sh)" >&2
    exit 2
  fi
done

status=0
for netlist in "$@"; do
  if [ ! -s "$netlist" ]; then
    echo "FAIL: $netlist is missing or empty"
    status=1
    continue
  fi

  # List the cells that the file instantiates
  case "$netlist" in
    *.def)
      cells=$(awk '/^COMPONENTS/ {on = 1; next} /^END COMPONENTS/ {on = 0} on && $1 == "-" {print $3}' "$netlist" | sort -u) ;;
    *)
      cells=$(sed -e 's://.*$::' "$netlist" | grep -Eo '^[[:space:]]*[A-Za-z_][A-Za-z0-9_$]*[[:space:]]+[\\]?[^[:space:](]+[[:space:]]*[(]' | awk '$1 != "module" {print $1}' | sort -u) ;;
  esac
  if [ -z "$cells" ]; then
    echo "FAIL: $netlist holds no instance that could be read"
    status=1
    continue
  fi

  # Refuse withdrawn macros and SRAMs outside the release
  found=0
  for cell in $cells; do
    if grep -qx "$cell" "$withdrawn"; then
      count=$(grep -c "^ *$cell " "$netlist")
      echo "FAIL: $netlist instantiates the withdrawn macro $cell ($count instances)"
      found=1
    else
      case "$cell" in
        fakeram*|fakeregfile*)
          if ! grep -qx "$cell" "$release"; then
            echo "FAIL: $netlist instantiates $cell, which is not in the release"
            found=1
          fi ;;
      esac
    fi
  done
  if [ $found -eq 0 ]; then
    echo "PASS: $netlist instantiates no withdrawn macro ($(echo "$cells" | grep -c .) cell types)"
  else
    status=1
  fi
done
exit $status
