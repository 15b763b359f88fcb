#!/bin/bash
set -u
here=$(cd "$(dirname "$0")" && pwd)
build=${1:?usage: broken.sh BUILD_DIR}
missed=0

mutate() {
  local name=$1 file=$2 before=$3 after=$4
  local copy=$build/broken/$name
  rm -rf "$copy"
  mkdir -p "$copy"
  cp "$here"/../../rtl/upb_*.sv "$copy"/
  if ! grep -qF "$before" "$copy/$file"; then
    echo "BROKEN $name: pattern not found in $file"
    missed=$((missed + 1))
    return
  fi
  python3 - "$copy/$file" "$before" "$after" <<'PY'
import sys
path, before, after = sys.argv[1:]
text = open(path).read()
open(path, "w").write(text.replace(before, after, 1))
PY
  if make -C "$here" --no-print-directory verilator RTL="$copy" BUILD="$copy/run" \
       VECTORS="$build/vectors" > "$copy/run.log" 2>&1; then
    echo "BROKEN $name: not caught"
    missed=$((missed + 1))
  else
    echo "BROKEN $name: caught, $(grep -h -m1 '^MISMATCH\|^LATENCY' "$copy/run.log")"
  fi
}

mutate round_half_up upb_fmul.sv \
  "assign round_up = round_bit & (sticky | mantissa[0]);" "assign round_up = round_bit;"
mutate lost_sticky upb_fadd.sv \
  "assign sticky = |(small_mantissa & lost_mask);" "assign sticky = 1'b0;"
mutate threshold upb_fiter.sv \
  "4'd3: outer_threshold = 8'sd34;" "4'd3: outer_threshold = 8'sd37;"
mutate root_table upb_fiter.sv \
  "5'd13: square_offset = 6'd23;" "5'd13: square_offset = 6'd22;"

echo "$missed broken copies missed"
[ "$missed" -eq 0 ]
