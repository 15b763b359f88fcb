#!/bin/bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
work=${1:-$root/build/model}
model=${MODEL_PKG:-$root/tb/upb_model_pkg.sv}
mkdir -p "$work"

# HOST VECTORS
cc -O2 -std=c99 -ffp-contract=off -Wall -o "$work/fp_reference" "$root/tests/model/fp_reference.c" -lm
"$work/fp_reference" "$work/ops.hex" "$work/nodes.hex" 200000 400

# PACKAGE AGAINST HOST
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top model_check \
  -Mdir "$work/obj" "$root/rtl/upb_pkg.sv" "$model" "$root/tests/model/model_check.sv" \
  > "$work/build.log"
"$work/obj/Vmodel_check" +ops="$work/ops.hex" +nodes="$work/nodes.hex" | tee "$work/check.log"
grep -q '^MODEL PASS$' "$work/check.log"
