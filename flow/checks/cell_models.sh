#!/usr/bin/env bash
# Cell models of every threshold flavour
# The kit ships models of the RVT cells alone, and the LVT and SLVT cells have the same function,
# so each module is written once a flavour under its suffix. Primitives that several files repeat are written once.
set -euo pipefail
models=${1:?usage: cell_models.sh MODEL_DIR OUTPUT}
output=${2:?usage: cell_models.sh MODEL_DIR OUTPUT}

files=$(ls "$models"/asap7sc7p5t_*_RVT_*.v "$models"/empty.v)
awk '
  /^primitive/ { name = $2; sub(/\(.*/, "", name); keep = !(name in written); written[name] = 1; block = "primitive" }
  /^module/ { block = "module"; text = "" }
  block == "primitive" { if (keep) print; if (/^endprimitive/) block = ""; next }
  block == "module" { text = text $0 "\n"; if (/^endmodule/) { modules = modules text; block = "" }; next }
  END {
    n = split("R L SL", suffixes, " ")
    for (i = 1; i <= n; i++) { copy = modules; gsub(/_ASAP7_75t_R/, "_ASAP7_75t_" suffixes[i], copy); printf "%s", copy }
  }
' $files > "$output.body"
{ echo "\`timescale 1ns/10ps"; cat "$output.body"; } > "$output"
rm "$output.body"
echo "cell models: $(grep -c '^module' "$output") modules in $output"
