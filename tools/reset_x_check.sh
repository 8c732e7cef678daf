#!/usr/bin/env bash
# tools/reset_x_check.sh NETLIST [BUILD_DIR]
set -u
cd "$(dirname "$0")/.." || exit 2

netlist=${1:-}
build=${2:-build/checks/reset_x_check}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref

fail() {
  echo "reset check: FAIL, $1"
  exit 1
}

[ -n "$netlist" ] || fail "usage: tools/reset_x_check.sh NETLIST [BUILD_DIR]"
[ -r "$netlist" ] || fail "cannot read $netlist"
mkdir -p "$build"

models=(
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
)
rtl=(rtl/vp8_pkg.sv $(ls rtl/*.sv | grep -v '^rtl/vp8_pkg.sv$'))

summary=()
failed=0
threads=${THREADS:-4}
for view in rtl netlist; do
  if [ "$view" = rtl ]; then
    sources=("${rtl[@]}")
  else
    sources=("$netlist")
  fi
  log=$build/$view.log
  poppy sim --top reset_x_check --timescale 1ns/1ps -nospecify +define+FUNCTIONAL \
    --threads "$threads" --build-threads "$threads" --cache "$build/poppy_$view" \
    "${models[@]}" "${sources[@]}" scripts/reset_x_check.sv > "$log" 2>&1
  status=$?
  grep -E 'after reset|while its reset' "$log" | head -n 5 | sed "s/^/$view: /"
  result=$(grep -E '^RESET CHECK (PASS|FAIL)' "$log" | tail -n 1)
  if [ -z "$result" ]; then
    summary+=("$view gave no result (status $status, see $log)")
    failed=1
  elif [ $status -ne 0 ] || [[ $result != "RESET CHECK PASS"* ]]; then
    summary+=("$view ${result#RESET CHECK FAIL }")
    failed=1
  else
    summary+=("$view passed (${result#RESET CHECK PASS })")
  fi
done

if [ $failed -ne 0 ]; then
  fail "$(IFS=';'; echo "${summary[*]}" | sed 's/;/, /g')"
fi
echo "reset check: PASS, $(IFS=';'; echo "${summary[*]}" | sed 's/;/, /g')"
