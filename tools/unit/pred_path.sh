#!/bin/sh
# usage: [THREADS=N] tools/unit/pred_path.sh [sim|synth] [lanes ...]
set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/pred_path
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
mode=${1:-sim}
[ $# -gt 0 ] && shift
lanes=${*:-4 8 12}
threads=${THREADS:-4}
mkdir -p "$build"

rtl="$root/rtl/vp8_pkg.sv $root/rtl/clock_gate.sv $root/rtl/sram_sp.sv $root/rtl/sync_fifo.sv
  $root/rtl/win_buf.sv $root/rtl/filter_lane.sv $root/rtl/filter_seq.sv $root/rtl/out_seq.sv
  $root/rtl/pred_path.sv"
models="$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v $kit/sg13g2_stdcell/verilog/sg13g2_udp.v
  $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v
  $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v
  $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
bench=$root/tests/unit/pred_path/pred_path_tb.sv

if [ "$mode" = synth ]; then
  out=$build/synth
  mkdir -p "$out"
  gatesyn --top pred_path -G LANES=8 \
    --lib "$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib" \
    --lib "$kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib" \
    --lef "$kit/sg13g2_stdcell/lef/sg13g2_tech.lef" \
    --period ${PERIOD_PS:-7812} --same-polarity --threads 8 \
    --dont-use 'sg13g2_sdfrbp*' --dont-use sg13g2_lgcp_1 --dont-use sg13g2_sighold \
    --dont-use 'sg13g2_dl*' --dont-use 'sg13g2_ebufn_*' --dont-use 'sg13g2_einvn_*' \
    -o "$out/pred_path.v" $rtl > "$out/synth.log" 2>&1
  tail -n 40 "$out/synth.log"
  exit 0
fi

status=0
for count in $lanes; do
  log=$build/poppy_$count.log
  if poppy sim +define+FUNCTIONAL -G LANES=$count --top pred_path_tb --seed $count --threads $threads --build-threads $threads \
      $rtl $models $bench > "$log" 2>&1; then
    echo "poppy lanes $count: pass"
  else
    echo "poppy lanes $count: FAIL ($log)"
    status=1
  fi
  grep FIGURE "$log" || true

  work=$build/verilator_$count
  log=$build/verilator_$count.log
  if verilator --binary --timing -j $threads -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL -GLANES=$count \
      --top-module pred_path_tb -Mdir "$work" $rtl $models $bench > "$work.build.log" 2>&1 \
      && "$work/Vpred_path_tb" +verilator+seed+$count > "$log" 2>&1 && grep -q '^PASS' "$log"; then
    echo "verilator lanes $count: pass"
  else
    echo "verilator lanes $count: FAIL ($log)"
    status=1
  fi
  grep FIGURE "$log" || true
done
exit $status
