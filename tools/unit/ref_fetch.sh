#!/usr/bin/env bash
# usage: [THREADS=N] tools/unit/ref_fetch.sh [poppy|verilator|both] [test ...]
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

which_sim=${1:-both}
shift || true
tests=${*:-"hits invalidate frames outstanding errors evict replace conflict edges reset random"}
seeds=${SEEDS:-"1 2"}
threads=${THREADS:-4}
work=${WORK:-build/ref_fetch}
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

mkdir -p "$work"
list=$work/files.f
{
  echo rtl/vp8_pkg.sv
  echo rtl/clock_gate.sv
  for unit in cmd_queue geometry lookup win_queue miss_queue reader fetch; do
    echo "rtl/ref_$unit.sv"
  done
  echo tests/unit/ref_fetch/ref_fetch_tb.sv
  echo "-v $cells/sg13g2_stdcell.v"
  echo "-v $cells/sg13g2_udp.v"
} > "$list"

passed=0
failed=0

run_one() {
  local label=$1
  local log=$2
  shift 2
  if "$@" > "$log" 2>&1 && grep -q "ref_fetch_tb PASS" "$log"; then
    passed=$((passed + 1))
    echo "pass $label: $(grep '^test=' "$log")"
  else
    failed=$((failed + 1))
    echo "FAIL $label (log $log)"
    grep -m 5 "ERROR\|Error\|FAIL" "$log"
  fi
}

if [ "$which_sim" = verilator ] || [ "$which_sim" = both ]; then
  if ! verilator --binary --timing --assert -j "$threads" -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
      --top-module ref_fetch_tb -Mdir "$work/verilator" -o sim -f "$list" > "$work/verilator.log" 2>&1; then
    echo "FAIL verilator build (log $work/verilator.log)"
    failed=$((failed + 1))
  else
    for test in $tests; do
      for seed in $seeds; do
        run_one "verilator $test seed $seed" "$work/verilator_${test}_$seed.log" \
          "$work/verilator/sim" "+test=$test" "+seed=$seed" "+verilator+seed+$seed"
      done
    done
  fi
fi

if [ "$which_sim" = poppy ] || [ "$which_sim" = both ]; then
  for test in $tests; do
    for seed in $seeds; do
      run_one "poppy $test seed $seed" "$work/poppy_${test}_$seed.log" \
        poppy sim -f "$list" --top ref_fetch_tb --seed "$seed" --threads "$threads" --build-threads "$threads" --cache "$work/poppy_cache" \
        "+test=$test" "+seed=$seed"
    done
  done
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
