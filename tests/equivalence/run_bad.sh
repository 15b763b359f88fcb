#!/bin/bash
# Usage: tests/equivalence/run_bad.sh LEVEL NETLIST [MAKE_ARGUMENTS...]
# The equivalence check of LEVEL must pass on NETLIST and fail on every broken input below.
set -u
level=$1
netlist=$2
shift 2
bad=build/equivalence/bad
result=build/equivalence/$level/result.txt
mkdir -p "$bad"
failures=0

# $1 case name, $2 expected result word ("-" for none), rest: make variables
check() {
  local name=$1 expected=$2
  shift 2
  rm -f "$result"
  make --no-print-directory "$level-equiv" "$@" > "$bad/$level-$name.log" 2>&1
  local code=$?
  local got=-
  [ -f "$result" ] && got=$(cut -d' ' -f2- "$result")
  if [ "$expected" = equivalent ]; then
    [ $code -eq 0 ] && [ "$got" = equivalent ] && echo "PASS $name: passes" && return
  else
    [ $code -ne 0 ] && [ "$got" = "$expected" ] && echo "PASS $name: fails ($got)" && return
  fi
  echo "FAIL $name: make exit $code, result '$got', expected '$expected' (see $bad/$level-$name.log)"
  failures=$((failures + 1))
}

# BROKEN INPUTS
python3 tests/equivalence/mutate.py "$netlist" "$bad/$level-gate.v" --cell AND2x2 || exit 1
head -c $(( $(stat -c %s "$netlist") / 2 )) "$netlist" > "$bad/$level-cut.v"
rm -rf "$bad/empty_stages"
mkdir -p "$bad/empty_stages"

check good equivalent "${level}_EQUIV_NETLIST=$netlist" "$@"
check gate different "${level}_EQUIV_NETLIST=$bad/$level-gate.v" "$@"
check cut "netlist refused" "${level}_EQUIV_NETLIST=$bad/$level-cut.v" "$@"
check missing - "${level}_EQUIV_NETLIST=$bad/$level-missing.v" "$@"
check no_stages "not run" "${level}_EQUIV_NETLIST=$netlist" "$@" "${level}_EQUIV_STAGES=$bad/empty_stages"
check budget undecided "${level}_EQUIV_NETLIST=$netlist" "$@" EQUIV_BUDGET_S=2

echo "$(( 6 - failures )) passed, $failures failed"
[ $failures -eq 0 ]
