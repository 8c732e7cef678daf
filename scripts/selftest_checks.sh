#!/usr/bin/env bash
# scripts/selftest_checks.sh [BUILD_DIR]
set -u
cd "$(dirname "$0")/.." || exit 2

build=${1:-build/checks/selftest}
cases=tests/cases/checks
mkdir -p "$build"
rm -f "$build"/*.log

tcl=(openroad -exit -no_init -no_splash)
python=(openroad -python -exit -no_splash)

passed=0
failed=0

# expect NAME pass|fail PREFIX COMMAND...
# The verdict is the last line that starts with the check's prefix.
expect() {
  local name=$1 wanted=$2 prefix=$3
  shift 3
  local log=$build/$name.log
  "$@" > "$log" 2>&1
  local status=$?
  local verdict
  verdict=$(grep -E "^$prefix: (PASS|FAIL)" "$log" | tail -n 1)
  local got=pass
  if [ $status -ne 0 ] || [[ $verdict != "$prefix: PASS"* ]]; then
    got=fail
  fi
  if [ -z "$verdict" ]; then
    verdict="no verdict, status $status"
  fi
  if [ "$got" = "$wanted" ] && { [ "$got" = pass ] || [ $status -ne 0 ]; }; then
    passed=$((passed + 1))
    printf "ok      %-28s %s\n" "$name" "$verdict"
  else
    failed=$((failed + 1))
    printf "WRONG   %-28s expected %s, got status %d: %s\n" "$name" "$wanted" "$status" "$verdict"
  fi
}

# rule report
# Each of the trunk, gate_wire and long_landing cases has one clock shape
# wrong and nothing else: a Metal3 wire between two cells, a Metal2 wire of
# 1.5 um from a clock gate's output to a via outside the cell, and a Metal3
# landing at a pin near the cell edge longer than its minimum area needs.
for kind in bad trunk gate_wire long_landing good; do
  want=$([ $kind = good ] && echo pass || echo fail)
  expect rule_report_$kind $want "rule report" \
    env RULE_DEF=$cases/rule_report_$kind.def "${tcl[@]}" scripts/rule_report.tcl
done
expect rule_report_missing fail "rule report" \
  env RULE_DEF=$cases/absent.def "${tcl[@]}" scripts/rule_report.tcl
expect rule_report_unrouted fail "rule report" \
  env RULE_DEF=$cases/utilization_good.def "${tcl[@]}" scripts/rule_report.tcl

# current density
for kind in bad good; do
  want=$([ $kind = bad ] && echo fail || echo pass)
  expect current_density_$kind $want "current density" \
    "${python[@]}" scripts/current_density.py $cases/current_density/grid.def \
    $cases/current_density/$kind/VDD.current.csv
done
expect current_density_missing fail "current density" \
  "${python[@]}" scripts/current_density.py $cases/current_density/grid.def $cases/current_density/VSS.current.csv
expect current_density_garbled fail "current density" \
  "${python[@]}" scripts/current_density.py $cases/current_density/grid.def \
  $cases/current_density/garbled/VDD.current.csv

# scan flush
for kind in bad good; do
  want=$([ $kind = bad ] && echo fail || echo pass)
  expect scan_flush_$kind $want "scan flush" \
    tools/scan_flush.sh $cases/scan_flush_$kind.v "$build/scan_flush_$kind"
done
expect scan_flush_missing fail "scan flush" \
  tools/scan_flush.sh $cases/absent.v "$build/scan_flush_missing"
expect scan_flush_unchained fail "scan flush" \
  tools/scan_flush.sh $cases/reset_x_check_good.v "$build/scan_flush_unchained"

# four-state reset check
for kind in bad good; do
  want=$([ $kind = bad ] && echo fail || echo pass)
  expect reset_x_check_$kind $want "reset check" \
    tools/reset_x_check.sh $cases/reset_x_check_$kind.v "$build/reset_x_check_$kind"
done
expect reset_x_check_missing fail "reset check" \
  tools/reset_x_check.sh $cases/absent.v "$build/reset_x_check_missing"

# utilization
for kind in bad good; do
  want=$([ $kind = bad ] && echo fail || echo pass)
  expect utilization_$kind $want "utilization" \
    env UTIL_DEF=$cases/utilization_$kind.def UTIL_STAGE=floorplan "${tcl[@]}" scripts/utilization.tcl
done
expect utilization_missing fail "utilization" \
  env UTIL_DEF=$cases/absent.def UTIL_STAGE=floorplan "${tcl[@]}" scripts/utilization.tcl

# abstract
# The clock case is the good abstract with clk on Metal2 and nothing else
# wrong.
tech_lef=${FLOW_HOME:-/opt/orfs/flow}/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
for kind in bad open clock good; do
  want=$([ $kind = good ] && echo pass || echo fail)
  expect abstract_$kind $want "abstract check" \
    python3 scripts/abstract_check.py $cases/abstract_$kind.lef $cases/abstract_layout.def "$tech_lef"
done
expect abstract_missing fail "abstract check" \
  python3 scripts/abstract_check.py $cases/absent.lef $cases/abstract_layout.def "$tech_lef"

echo "$passed as expected, $failed not"
[ $failed -eq 0 ]
