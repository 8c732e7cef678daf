#!/usr/bin/env bash
# every step runs, and the run fails if any step fails
set -u
cd "$(dirname "$0")/.." || exit 2

threads=${THREADS:-8}
log=build/ci
mkdir -p "$log"
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "$log/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS  $name  $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL  $name  $((SECONDS - start)) s (build/ci/$name.log)"
    tail -n 20 "$log/$name.log" | sed 's/^/      /'
  fi
}

cases_unchanged() {
  python3 tests/gen_cases.py && git diff --exit-code --stat -- tests/cases
}

# unit benches
step unit_control bash tools/unit/control.sh
step unit_mv_pred bash tools/unit/mv_pred.sh sim
step unit_pred_path bash tools/unit/pred_path.sh sim
step unit_ref_fetch bash tools/unit/ref_fetch.sh both
step unit_win_asm bash tools/unit/win_asm.sh

# model, cases and the own checks on their bad inputs
step model_selftest python3 tests/model_selftest.py
step cases_rebuilt cases_unchanged
step checks_selftest bash scripts/selftest_checks.sh

# sign-off's function checks on the sources
step signoff_function signoff run signoff/vp8_inter.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci-function

# flow at full size through detailed routing
step flow make THREADS="$threads" final
# The abstract is taken from the final layout: the landing ECO after it
# changes signal wires alone and runs outside CI.
step abstract make THREADS="$threads" RELEASE=final lef
step abstract_check make RELEASE=final abstract-check
step floorplan_check make THREADS="$threads" check
step early make THREADS="$threads" early
step signoff_layout signoff run signoff/vp8_inter.toml --only placement,macros,grid,routing,antenna,constrained,sdc,exceptions,slack --out build/signoff/ci-layout
step equivalence make THREADS="$threads" equivalence

if [ "$failed" -ne 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
