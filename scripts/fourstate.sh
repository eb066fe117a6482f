#!/usr/bin/env bash
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

usage() {
  echo "usage: scripts/fourstate.sh [--substitute FILE]... [--out DIR]" >&2
  exit 2
}

verdict() {
  echo "FOURSTATE $1${2:+: $2}"
  [ "$1" = PASS ]
  exit $?
}

# OPTIONS
out=build/checks/fourstate
substitutes=()
while [ $# -gt 0 ]; do
  case "$1" in
    --substitute) [ $# -ge 2 ] || usage; substitutes+=("$2"); shift 2 ;;
    --out) [ $# -ge 2 ] || usage; out=$2; shift 2 ;;
    *) usage ;;
  esac
done

mkdir -p "$out" || verdict FAIL "cannot create $out"
rm -f "$out"/fakeram_256x128.v "$out"/fakeram_256x64.v "$out"/fourstate.vvp "$out"/compile.log "$out"/simulate*.log
command -v iverilog > /dev/null || verdict FAIL "iverilog not found"

# SOURCES
mapfile -t design_files < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
[ ${#design_files[@]} -gt 0 ] || verdict FAIL "no RTL files in design.json"

for substitute in "${substitutes[@]}"; do
  [ -f "$substitute" ] || verdict FAIL "missing substitute $substitute"
  found=0
  for i in "${!design_files[@]}"; do
    if [ "$(basename "${design_files[$i]}")" = "$(basename "$substitute")" ]; then
      design_files[$i]=$substitute
      found=1
    fi
  done
  [ $found = 1 ] || verdict FAIL "$substitute replaces no RTL file"
  echo "substituted $substitute"
done

# Icarus cannot parse the edge-qualified full paths in the kit models' specify blocks, so the models
# are compiled from copies without them. The blocks carry only zero delays and timing checks.
kit=${FLOW_HOME:-}/platforms/asap7/verilog
models=(rtl/models/fakeram7_64x28.v tb/ICGx1_ASAP7_75t_R.v)
for macro in fakeram_256x128 fakeram_256x64; do
  [ -f "$kit/$macro.v" ] || verdict FAIL "missing kit model $kit/$macro.v"
  sed '/^[[:space:]]*specify/,/^[[:space:]]*endspecify/d' "$kit/$macro.v" > "$out/$macro.v"
  models+=("$out/$macro.v")
done

for file in tb/fourstate_tb.sv "${design_files[@]}" "${models[@]}"; do
  [ -f "$file" ] || verdict FAIL "missing $file"
done

# COMPILE
# Icarus has no concurrent assertions, so assert property is left out with -gno-assertions.
timeout 300 iverilog -g2012 -gno-assertions -s fourstate_tb -o "$out/fourstate.vvp" \
  tb/fourstate_tb.sv "${design_files[@]}" "${models[@]}" > "$out/compile.log" 2>&1
status=$?
grep -v "sorry: constant selects in always_\* processes" "$out/compile.log"
[ $status = 124 ] && verdict FAIL "compile timed out"
[ $status = 0 ] || verdict FAIL "compile error (see $out/compile.log)"

# SIMULATE
# Each power-up order is a run of its own, and every one must pass. vvp carries on after some runtime
# errors, so their messages fail the order too.
orders=(together short_core late_ahb)
failed=()
for order in "${orders[@]}"; do
  log=$out/simulate_$order.log
  timeout 600 vvp -n "$out/fourstate.vvp" +order=$order > "$log" 2>&1
  status=$?
  echo "== order $order"
  tail -n 30 "$log"
  if [ $status = 124 ]; then
    failed+=("$order (timed out)")
  elif [ $status != 0 ]; then
    failed+=("$order (simulator exit $status)")
  elif ! grep -qx "FOURSTATE PASS" "$log" || grep -q "FOURSTATE FAIL\|VVP ERROR\|%load/v error" "$log"; then
    failed+=("$order")
  fi
done

[ ${#failed[@]} = 0 ] && verdict PASS "no control output unknown after reset in ${#orders[@]} power-up orders"
verdict FAIL "order ${failed[*]} (see $out/simulate_ORDER.log)"
