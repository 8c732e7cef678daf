#!/usr/bin/env bash
# every step runs, and the run fails if any step fails
set -u
cd "$(dirname "$0")/.." || exit 2

threads=${THREADS:-8}
log=build/ci
mkdir -p "$log"
rm -f "$log"/*.verdict
begin=$SECONDS

# Steps run side by side, so each leaves its verdict in a file of its own,
# and a step without one counts as failed.
step() {
  local name=$1
  shift
  local start=$SECONDS
  local status=0
  "$@" > "$log/$name.log" 2>&1 || status=$?
  local seconds=$((SECONDS - start))
  local verdict="PASS  $name  $seconds s"
  local text=$verdict
  if [ "$status" -ne 0 ]; then
    verdict="FAIL  $name  $seconds s (build/ci/$name.log)"
    text="$verdict"$'\n'"$(tail -n 20 "$log/$name.log" | sed 's/^/      /')"
  fi
  echo "$verdict" > "$log/$name.verdict"
  printf '%s\n' "$text"
  return "$status"
}

cannot_run() {
  echo "not run: $1"
  return 1
}

cases_unchanged() {
  python3 tests/gen_cases.py && git diff --exit-code --stat -- tests/cases
}

# Thread counts fit the 15 cores of the CI machine. Beside the flow's 8 the
# other steps take 3 and 2, and after it sign-off takes 10 and the rest 4.
# signoff -j N can use a few more than N for a moment, because it starts a
# wide tool run as soon as one core is free.

# beside the flow
(
  # the bench reads the cases that the generator rewrites
  step cases_rebuilt cases_unchanged
  step signoff_function signoff run signoff/vp8_inter.toml -j 3 --only lock,design,bench,coverage,mutants \
    --out build/signoff/ci-function
) &

(
  step unit_control env THREADS=2 bash tools/unit/control.sh
  step unit_mv_pred env THREADS=2 bash tools/unit/mv_pred.sh sim
  step unit_pred_path env THREADS=2 bash tools/unit/pred_path.sh sim
  step unit_ref_fetch env THREADS=2 bash tools/unit/ref_fetch.sh both
  step unit_win_asm env THREADS=2 bash tools/unit/win_asm.sh
  step model_selftest python3 tests/model_selftest.py
  step checks_selftest env THREADS=2 bash scripts/selftest_checks.sh
) &

# flow at full size through detailed routing
step flow make THREADS="$threads" final
flow_status=$?
wait

# on the final layout
# The abstract is taken from the final layout: the landing ECO after it
# changes signal wires alone and runs outside CI.
after_flow=(abstract abstract_check floorplan_check early equivalence signoff_layout)
if [ "$flow_status" -ne 0 ]; then
  for name in "${after_flow[@]}"; do
    step "$name" cannot_run "the flow failed"
  done
else
  (
    if step abstract make THREADS=4 RELEASE=final lef; then
      step abstract_check make RELEASE=final abstract-check
    else
      step abstract_check cannot_run "the abstract failed"
    fi
    step floorplan_check make THREADS=4 check
    step early make THREADS=4 early
    step equivalence make equivalence
  ) &

  step signoff_layout signoff run signoff/vp8_inter.toml -j 10 \
    --only placement,macros,grid,routing,antenna,constrained,sdc,exceptions,slack --out build/signoff/ci-layout
  wait
fi

# verdicts
steps=(unit_control unit_mv_pred unit_pred_path unit_ref_fetch unit_win_asm model_selftest cases_rebuilt
  checks_selftest signoff_function flow "${after_flow[@]}")
passed=0
failures=()
for name in "${steps[@]}"; do
  if grep -q '^PASS ' "$log/$name.verdict" 2> /dev/null; then
    passed=$((passed + 1))
  else
    failures+=("$name")
    [ -f "$log/$name.verdict" ] || echo "FAIL  $name  no verdict"
  fi
done
if [ ${#failures[@]} -ne 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "$passed passed, ${#failures[@]} failed, $((SECONDS - begin)) s"
[ ${#failures[@]} -eq 0 ]
