#!/usr/bin/env bash
# LAYOUT and CHECK_TCL are make's commands for the layout tool and for the
# rule report's tool.
set -euo pipefail

build=$BUILD
tech_lef=$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
rounds=4

rule_report() {
  RULE_DEF=$1 RULE_SHOWN=all $CHECK_TCL scripts/rule_report.tcl > "$2" 2>&1 || true
  grep '^rule report: ' "$2" || { echo "landing eco: $2 has no verdict"; exit 1; }
}

current=$build/final.def
reports=$build/landing_0.rpt
rule_report "$current" "$build/landing_0.rpt"
: > "$build/landing_nets.txt"

for round in $(seq 1 $rounds); do
  report=$build/landing_$((round - 1)).rpt
  if grep -q '^rule report: PASS' "$report"; then
    break
  fi
  grep -E '^  (segment|via|patch) of ' "$report" | awk '{ print $3 }' | sort -u > "$build/landing_nets_$round.txt"
  echo "landing eco: round $round, $(wc -l < "$build/landing_nets_$round.txt") nets"

  python3 flow/landing_def.py hold "$current" "$build/landing_nets_$round.txt" "$build/landing_scratch.def" "$tech_lef"
  LANDING_SCRATCH=$build/landing_scratch.def LANDING_NETS=$build/landing_nets_$round.txt \
    LANDING_REPORTS="$reports" LANDING_DRC=$build/landing_drc_$round.rpt \
    LANDING_ROUTED=$build/landing_routed.def \
    $LAYOUT -log "$build/landing_route_$round.log" flow/landing_route.tcl > /dev/null
  python3 flow/landing_def.py splice "$current" "$build/landing_routed.def" "$build/landing_nets_$round.txt" \
    "$build/landing_$round.def"

  current=$build/landing_$round.def
  reports="$reports $build/landing_$round.rpt"
  cat "$build/landing_nets_$round.txt" >> "$build/landing_nets.txt"
  rule_report "$current" "$build/landing_$round.rpt"
  rm -f "$build/landing_scratch.def" "$build/landing_routed.def"
done

sort -u -o "$build/landing_nets.txt" "$build/landing_nets.txt"
echo "landing eco: $(wc -l < "$build/landing_nets.txt") nets routed again"
LANDING_DEF=$current $LAYOUT -log "$build/landing.log" flow/landing_eco.tcl > /dev/null
