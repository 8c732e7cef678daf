#!/bin/sh
# usage: [THREADS=N] tools/unit/win_asm.sh [poppy|verilator|synth]... (default: poppy verilator)
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
work=${WORK:-$root/build/win_asm}
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram
threads=${THREADS:-4}
runs="test=hit test=stream test=random,seed=1 test=random,seed=2 test=random,seed=3 test=random,seed=4"
mkdir -p "$work"
cd "$root"

models="$cells/verilog/sg13g2_stdcell.v $cells/verilog/sg13g2_udp.v
  $srams/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v $srams/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
sources=$(cat tests/unit/win_asm/sources.f)

check() {
  if grep -q '^BENCH PASS' "$1"; then
    echo "pass $2"
  else
    echo "FAIL $2 (see $1)"
    status=1
  fi
}

status=0
for step in ${*:-poppy verilator}; do
  case $step in
    poppy)
      for run in $runs; do
        log=$work/poppy_$(echo "$run" | tr -c 'a-z0-9\n' '_').log
        poppy sim --top win_asm_tb --timescale 1ns/1ps +define+FUNCTIONAL -nospecify --threads "$threads" --build-threads "$threads" \
          $models $sources +$(echo "$run" | sed 's/,/ +/g') >"$log" 2>&1 || true
        check "$log" "poppy $run"
      done
      ;;
    verilator)
      verilator --binary --timing --assert -j "$threads" --top-module win_asm_tb --timescale 1ns/1ps -DFUNCTIONAL \
        -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-SPECIFYIGN \
        --Mdir "$work/obj_dir" -o win_asm_tb $models $sources >"$work/verilator_build.log" 2>&1
      for run in $runs; do
        log=$work/verilator_$(echo "$run" | tr -c 'a-z0-9\n' '_').log
        "$work/obj_dir/win_asm_tb" +$(echo "$run" | sed 's/,/ +/g') >"$log" 2>&1 || true
        check "$log" "verilator $run"
      done
      ;;
    synth)
      gatesyn tools/unit/win_asm_synth.tcl "$root" "$work" >"$work/synth.log" 2>&1 || status=1
      grep -E 'FLOW-04[06]|Warning' "$work/synth.log" || true
      ;;
    *)
      echo "unknown step $step"
      exit 2
      ;;
  esac
done
exit $status
