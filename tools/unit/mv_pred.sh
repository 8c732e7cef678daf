#!/bin/sh
# usage: [THREADS=N] tools/unit/mv_pred.sh [sim|synth] [seed ...]
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${WORK:-$root/build/mv_pred}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
mode=${1:-sim}
[ $# -gt 0 ] && shift
seeds=${*:-1 2 3}
threads=${THREADS:-4}
mkdir -p "$build"

rtl="$root/rtl/vp8_pkg.sv $root/rtl/clock_gate.sv $root/rtl/sram_sp.sv $root/rtl/mv_candidates.sv
  $root/rtl/mv_commands.sv $root/rtl/mv_pred.sv"

if [ "$mode" = synth ]; then
  out=$build/synth
  mkdir -p "$out"
  gatesyn --top mv_pred \
    --lib "$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib" \
    --lib "$kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib" \
    --lef "$kit/sg13g2_stdcell/lef/sg13g2_tech.lef" \
    --period ${PERIOD_PS:-7812} --same-polarity --registers keep --reset rst_n --threads 8 \
    --dont-use 'sg13g2_sdfrbp*' --dont-use sg13g2_lgcp_1 --dont-use sg13g2_sighold \
    --dont-use 'sg13g2_dl*' --dont-use 'sg13g2_ebufn_*' --dont-use 'sg13g2_einvn_*' \
    --stat "$out/cells.txt" -o "$out/mv_pred.v" $rtl > "$out/synth.log" 2>&1
  status=$?
  tail -n 30 "$out/synth.log"
  exit $status
fi

list=$build/files.f
{
  echo +define+FUNCTIONAL
  echo "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  echo "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
  echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
  for file in $rtl; do
    echo "$file"
  done
  echo "$root/tests/unit/mv_pred/mv_model.sv"
  echo "$root/tests/unit/mv_pred/tb_mv_pred.sv"
} > "$list"

passed=0
failed=0

record() {
  if [ "$2" -eq 0 ] && grep -q '^mv_pred: [0-9]* passed, 0 failed' "$3"; then
    passed=$((passed + 1))
    echo "pass $1: $(grep '^mv_pred:' "$3")"
  else
    failed=$((failed + 1))
    echo "FAIL $1 (log $3)"
    grep -m 5 '^FAIL' "$3"
  fi
}

for seed in $seeds; do
  log=$build/poppy_$seed.log
  poppy sim -f "$list" --top tb_mv_pred --seed "$seed" --threads "$threads" --build-threads "$threads" > "$log" 2>&1
  record "poppy seed $seed" $? "$log"
done

verilator --binary --timing -j "$threads" --top-module tb_mv_pred --timescale 1ns/1ps -Mdir "$build/verilator" \
  -o tb_mv_pred --x-initial unique --x-assign unique -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -f "$list" \
  > "$build/verilator_build.log" 2>&1
if [ $? -ne 0 ]; then
  failed=$((failed + 1))
  echo "FAIL verilator build (log $build/verilator_build.log)"
else
  for seed in $seeds; do
    log=$build/verilator_$seed.log
    "$build/verilator/tb_mv_pred" +verilator+seed+"$seed" +verilator+rand+reset+2 > "$log" 2>&1
    record "verilator seed $seed" $? "$log"
  done
fi

echo "mv_pred runs: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
