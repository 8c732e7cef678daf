#!/usr/bin/env bash
# usage: [THREADS=N] tools/unit/control.sh [seed ...]
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/control
seeds=("$@")
threads=${THREADS:-4}
if [ ${#seeds[@]} -eq 0 ]; then
  seeds=(1 2 3 4)
fi
mkdir -p "$build"
cd "$root"

sources=(
  rtl/vp8_pkg.sv
  rtl/sync_2ff.sv
  rtl/reset_sync.sv
  rtl/apb_regs.sv
  rtl/cfg_sync.sv
  tests/unit/control/control_tb.sv
)
passed=0
failed=0

record() {
  local name=$1
  local log=$2
  local status=$3
  if [ "$status" -eq 0 ] && [ "$(tail -n 5 "$log" | grep -c '^BENCH PASS')" -eq 1 ]; then
    passed=$((passed + 1))
    echo "pass  $name  $(grep -m1 'sweep' "$log")"
  else
    failed=$((failed + 1))
    echo "FAIL  $name  see $log"
  fi
}

# poppy, four-state, with the design's registers drawn at random
for seed in "${seeds[@]}"; do
  log=$build/poppy_seed$seed.log
  poppy sim --top control_tb --seed "$seed" "+seed=$seed" --threads "$threads" --build-threads "$threads" \
    --two-state=random:"$seed" --two-state-module apb_regs --two-state-module cfg_sync \
    --two-state-module reset_sync "${sources[@]}" > "$log" 2>&1
  record "poppy seed $seed" "$log" $?
done

# verilator, registers drawn at random
verilator --binary --timing -j "$threads" --top-module control_tb -Mdir "$build/verilator" -o control_tb \
  -Wno-fatal -Wno-WIDTHEXPAND -Wno-TIMESCALEMOD -Wno-INITIALDLY --x-initial unique --x-assign unique \
  "${sources[@]}" > "$build/verilator_build.log" 2>&1
if [ $? -ne 0 ]; then
  failed=$((failed + 1))
  echo "FAIL  verilator build  see $build/verilator_build.log"
else
  for seed in "${seeds[@]}"; do
    log=$build/verilator_seed$seed.log
    "$build/verilator/control_tb" "+seed=$seed" +verilator+rand+reset+2 "+verilator+seed+$seed" > "$log" 2>&1
    record "verilator seed $seed" "$log" $?
  done
fi

echo "control: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
