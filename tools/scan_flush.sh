#!/usr/bin/env bash
# tools/scan_flush.sh DEF|NETLIST [BUILD_DIR]
set -u
cd "$(dirname "$0")/.." || exit 2

layout=${1:-}
build=${2:-build/checks/scan_flush}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref

fail() {
  echo "scan flush: FAIL, $1"
  exit 1
}

[ -n "$layout" ] || fail "usage: tools/scan_flush.sh DEF|NETLIST [BUILD_DIR]"
[ -r "$layout" ] || fail "cannot read $layout"
mkdir -p "$build"
netlist=$layout
if [[ $layout == *.def ]]; then
  netlist=$build/netlist.v
  rm -f "$netlist"
fi

# chain lengths from the layout
SCAN_INPUT=$layout SCAN_ARGS=$build/chains.args SCAN_VERILOG=$netlist \
  openroad -exit -no_init -no_splash scripts/scan_flush.tcl > "$build/trace.log" 2>&1
status=$?
grep -E '^(chain|scan chains)' "$build/trace.log"
if [ $status -ne 0 ]; then
  reason=$(grep -E '^scan flush: FAIL, ' "$build/trace.log" | tail -n 1)
  fail "${reason:+${reason#scan flush: FAIL, }, }tracing ended with status $status, see $build/trace.log"
fi
[ -s "$build/chains.args" ] || fail "no chain lengths in $build/chains.args"

# shift simulation, four-state, from an unknown start
threads=${THREADS:-4}
poppy sim --top scan_flush --timescale 1ns/1ps -nospecify +define+FUNCTIONAL \
  --threads "$threads" --build-threads "$threads" --cache "$build/poppy" \
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" \
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
  "$netlist" scripts/scan_flush.sv -f "$build/chains.args" > "$build/sim.log" 2>&1
status=$?
grep -E '^chain [0-9]+, edge' "$build/sim.log" | head -n 10
result=$(grep -E '^SCAN FLUSH (PASS|FAIL)' "$build/sim.log" | tail -n 1)
[ -n "$result" ] || fail "the simulation printed no result (status $status), see $build/sim.log"
[ $status -eq 0 ] || fail "the simulation ended with status $status: ${result#SCAN FLUSH }"
case $result in
  "SCAN FLUSH PASS"*) echo "scan flush: PASS, ${result#SCAN FLUSH PASS }" ;;
  *) fail "${result#SCAN FLUSH FAIL }" ;;
esac
