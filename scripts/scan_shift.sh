#!/usr/bin/env bash
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

usage() {
  echo "usage: scripts/scan_shift.sh [DATABASE] [--listing FILE] [--out DIR] [--break swap|cut|enable]" >&2
  exit 2
}

verdict() {
  echo "SCAN SHIFT $1${2:+: $2} ($((SECONDS - start)) s)"
  [ "$1" = PASS ]
  exit $?
}

# OPTIONS
database=build/flow/final.odb
listing=build/flow/scan_chains.txt
out=""
fault=""
while [ $# -gt 0 ]; do
  case "$1" in
    --listing) [ $# -ge 2 ] || usage; listing=$2; shift 2 ;;
    --out) [ $# -ge 2 ] || usage; out=$2; shift 2 ;;
    --break) [ $# -ge 2 ] || usage; fault=$2; shift 2 ;;
    -*) usage ;;
    *) database=$1; shift ;;
  esac
done
case "$fault" in
  ""|swap|cut|enable) ;;
  *) usage ;;
esac
[ -n "$out" ] || out=build/scan/${fault:+break_}${fault:-shift}
start=$SECONDS

# TOOLS AND INPUTS
platform=${FLOW_HOME:-}/platforms/asap7
for tool in openroad yosys verilator /usr/bin/time; do
  command -v $tool > /dev/null || verdict FAIL "$tool not found"
done
[ -d "$platform" ] || verdict FAIL "no ASAP7 platform under FLOW_HOME"
[ -f "$database" ] || verdict FAIL "missing database $database"
[ -f "$listing" ] || verdict FAIL "missing chain listing $listing"

liberty=()
for flavor in LVT RVT SLVT; do
  for group in AO INVBUF OA SIMPLE SEQ; do
    files=("$platform"/lib/NLDM/asap7sc7p5t_${group}_${flavor}_SS_nldm_*)
    [ -f "${files[0]}" ] || verdict FAIL "no $group $flavor SS Liberty in $platform/lib/NLDM"
    liberty+=("${files[0]}")
  done
done
macro_models=("$platform/verilog/fakeram_256x128.v" "$platform/verilog/fakeram_256x64.v" rtl/models/fakeram7_64x28.v)
for model in "${macro_models[@]}"; do
  [ -f "$model" ] || verdict FAIL "missing macro model $model"
done

mkdir -p "$out" || verdict FAIL "cannot create $out"
rm -rf "$out"/obj "$out"/broken.odb "$out"/netlist.v "$out"/chains.txt "$out"/chains.args "$out"/chain_order.txt \
  "$out"/cells.v "$out"/clock_gates.v "$out"/*.log "$out"/build.rss
openroad_env=(FLOW_DIR="$out" PLATFORM_DIR="$platform" NUM_CORES=2 SCAN_LISTING="$listing")

# BAD INPUT
# A copy of the database with one fault on a chain, which the trace or the shift must reject.
if [ -n "$fault" ]; then
  env "${openroad_env[@]}" SCAN_DATABASE="$database" SCAN_BREAK="$fault" SCAN_COPY="$out/broken.odb" \
    timeout 600 openroad -no_init -no_splash -threads 2 -exit -log "$out/break.log" scripts/scan_break.tcl \
    > /dev/null 2>&1 || verdict FAIL "cannot break $database (see $out/break.log)"
  grep "^scan break" "$out/break.log"
  database=$out/broken.odb
fi

# NETLIST AND CHAIN TRACE
step=$SECONDS
env "${openroad_env[@]}" SCAN_DATABASE="$database" SCAN_DIR="$out" \
  timeout 600 openroad -no_init -no_splash -threads 2 -exit -log "$out/trace.log" scripts/scan_netlist.tcl \
  > /dev/null 2>&1
status=$?
[ -f "$out/chains.txt" ] && cat "$out/chains.txt"
grep "^SCAN FAIL" "$out/trace.log"
[ $status = 0 ] || verdict FAIL "chain trace of $database (see $out/trace.log)"
[ -s "$out/netlist.v" ] && [ -s "$out/chains.args" ] || verdict FAIL "no netlist or chain trace in $out"
echo "netlist and trace: $((SECONDS - step)) s"

# CELL MODELS
# Standard cells come from the Liberty functions. Yosys leaves out the clock gates, whose function is a state
# table, so each ICG cell of the netlist gets the latch-and-AND model below.
step=$SECONDS
reads=""
for file in "${liberty[@]}"; do
  reads+="read_liberty -ignore_miss_func $file; "
done
TMPDIR=/tmp timeout 300 yosys -q -l "$out/models.log" -p "$reads write_verilog -noattr $out/cells.v" \
  > /dev/null 2>&1 || verdict FAIL "cell models from Liberty (see $out/models.log)"

clock_gates=$(grep -oE '^ ICG[A-Za-z0-9]*_ASAP7_75t_(L|R|SL) ' "$out/netlist.v" | sort -u)
: > "$out/clock_gates.v"
for cell in $clock_gates; do
  cat >> "$out/clock_gates.v" <<EOF
module $cell (output GCLK, input ENA, input SE, input CLK);
  logic enable;
  always_latch if (!CLK) enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule

EOF
done
echo "cell models: $((SECONDS - step)) s, clock gates: $(echo $clock_gates)"

# BUILD
# The build is held to 2 jobs and 8 GB of address space, and its peak memory is recorded.
step=$SECONDS
(
  ulimit -v 8388608
  /usr/bin/time -f "%M" -o "$out/build.rss" timeout 1800 verilator --binary --timing -j 2 \
    --top-module scan_shift_tb -Wno-fatal -Wno-lint -Wno-style --x-assign unique --x-initial unique \
    -Mdir "$out/obj" -o scan_shift -CFLAGS -O1 \
    tb/scan_shift_tb.sv "$out/netlist.v" "$out/cells.v" "$out/clock_gates.v" "${macro_models[@]}"
) > "$out/build.log" 2>&1
status=$?
grep -E "^%Error" "$out/build.log" | head -20
[ $status = 0 ] && [ -x "$out/obj/scan_shift" ] || verdict FAIL "verilator build (see $out/build.log)"
echo "build: $((SECONDS - step)) s, peak $(( $(tail -n 1 "$out/build.rss") / 1024 )) MB"

# SHIFT
step=$SECONDS
timeout 600 "$out/obj/scan_shift" $(cat "$out/chains.args") +seed=1 +verilator+rand+reset+2 +verilator+seed+7 \
  > "$out/shift.log" 2>&1
status=$?
grep -E "^chain|shift cycles|SCAN" "$out/shift.log"
echo "shift: $((SECONDS - step)) s"
[ $status = 0 ] || verdict FAIL "simulator exit $status (see $out/shift.log)"
if grep -qx "SCAN PASS" "$out/shift.log" && ! grep -q "SCAN FAIL" "$out/shift.log"; then
  verdict PASS "$(grep -c '^chain' "$out/shift.log") chains of $database"
fi
verdict FAIL "shift mismatch on $database (see $out/shift.log)"
