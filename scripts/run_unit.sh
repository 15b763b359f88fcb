#!/bin/bash
# Builds one unit testbench with Verilator and runs it once per argument set; every run must
# print its pass line and no run may print a failure.
set -euo pipefail

name=$1
top=$2
files=$3
pass=$4
shift 4
work=build/unit/$name
mkdir -p "$work"

verilator --binary --timing --assert -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --x-initial unique --x-assign unique --top-module "$top" -f "$files" tb/models/*.sv \
  -Mdir "$work/obj" -o sim > "$work/build.log" 2>&1 || { tail -30 "$work/build.log"; exit 1; }

runs=0
for args in "$@"; do
  log="$work/run_$runs.log"
  # shellcheck disable=SC2086
  "$work/obj/sim" $args > "$log" 2>&1 || { tail -20 "$log"; echo "$name: run '$args' failed"; exit 1; }
  if ! grep -q "$pass" "$log" || grep -qE "FAIL|%Error" "$log"; then
    tail -20 "$log"
    echo "$name: run '$args' did not pass"
    exit 1
  fi
  runs=$((runs + 1))
done
echo "$name: $runs runs passed"
