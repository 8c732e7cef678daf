#!/usr/bin/env bash
# Landing ECO: rounds of routing the nets of the rule report's clock shapes
# again, each in a scratch layout where every other net holds still.
# LAYOUT and CHECK_TCL are make's commands for the layout tool and for the
# rule report's tool; TAPER_PLACES reads from a layout log the places at
# which a detailed route could not keep a non-default rule's spacing.
set -euo pipefail

build=$BUILD
tech_lef=$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
scope=flow/landing_scope.txt
rounds=4

rule_report() {
  RULE_DEF=$1 RULE_SHOWN=all $CHECK_TCL scripts/rule_report.tcl > "$2" 2>&1 || true
  grep '^rule report: ' "$2" || { echo "landing eco: $2 has no verdict"; exit 1; }
}

# the sum of the rule report's four counts
rule_count() {
  sed -n 's/^rule report: [A-Z]*, clock shapes \([0-9]*\), unpadded cells \([0-9]*\), reserved-track shapes \([0-9]*\), keep-out objects \([0-9]*\) .*/\1 \2 \3 \4/p' "$1" \
    | awk '{ print $1 + $2 + $3 + $4; found = 1 } END { if (!found) exit 1 }'
}

# Timing guard: setup at the slow corner and hold at the fast one, in both
# modes, each corner in a session of its own. Flow hold read 1 ps above
# sign-off's on release 1.1 and 7 ps below it on the first landing ECO, and
# endpoints differed by up to 2 ps, so flow hold must keep 5 ps.
hold_margin=0.005

# timing of a layout (DEF, parasitics prefix, label) into $build/guard_LABEL.*
timing() {
  local def=$1 spef=$2 label=$3 corner mode
  rm -f "$build"/guard_"$label"_*
  for corner in slow fast; do
    for mode in func shift; do
      TIMING_DEF=$def TIMING_CORNER=$corner TIMING_MODE=$mode TIMING_SPEF=${spef}_$corner.spef \
        TIMING_NETS=$build/landing_scope_nets.txt TIMING_OUT=$build/guard_${label}_${mode}_$corner \
        $LAYOUT -log "$build/guard_${label}_${mode}_$corner.log" flow/landing_timing.tcl > /dev/null &
    done
  done
  wait
  for corner in slow fast; do
    for mode in func shift; do
      [ -s "$build/guard_${label}_${mode}_$corner.slack" ] || { echo "landing eco: no timing for $label $mode $corner"; exit 1; }
    done
  done
}

# total wire length (um) of the listed nets in a lengths file
wire_sum() {
  awk 'FILENAME == ARGV[1] { routed[$1] = 1; next } ($1 in routed) { sum += $2 } END { printf "%.1f", sum }' "$1" "$2"
}

# The guard line of a layout against the final one: worst setup and hold,
# wire of the routed nets, largest change of register clock arrival. It
# fails on negative setup or on hold below the margin.
guard() {
  local label=$1 nets=$2 setup hold wire reference fast slow
  setup=$(cat "$build"/guard_"$label"_*_slow.slack | awk '{ print $2 }' | sort -g | head -n 1)
  hold=$(cat "$build"/guard_"$label"_*_fast.slack | awk '{ print $4 }' | sort -g | head -n 1)
  wire=$(wire_sum "$nets" "$build/guard_${label}_func_slow.lengths")
  reference=$(wire_sum "$nets" "$build/guard_final_func_slow.lengths")
  for corner in fast slow; do
    join <(sort "$build/guard_final_func_$corner.arrivals") <(sort "$build/guard_${label}_func_$corner.arrivals") \
      | awk -v corner=$corner '{ change = $3 - $2; if (change * change > largest * largest) { largest = change; pin = $1 } }
          END { printf "%s %+.3f ns (%s)\n", corner, largest, pin }' > "$build/guard_${label}_$corner.change"
  done
  fast=$(cat "$build/guard_${label}_fast.change")
  slow=$(cat "$build/guard_${label}_slow.change")
  echo "landing eco: $label timing, setup $setup ns, hold $hold ns; routed nets' wire $wire um (release 1.1 $reference um); largest clock arrival change $fast, $slow"
  awk -v setup="$setup" -v hold="$hold" -v margin=$hold_margin 'BEGIN { exit !(setup >= 0 && hold >= margin) }'
}

# The scope is fixed before the first round, by query on the final layout
# (make landing-scope); the ECO routes no net outside it.
expected=$(sed -n 's/^# layout sha256 //p' "$scope")
actual=$(sha256sum "$build/final.def" | cut -d ' ' -f 1)
if [ -z "$expected" ] || [ "$expected" != "$actual" ]; then
  echo "landing eco: $scope was not derived from this final layout; run make landing-scope"
  exit 1
fi
grep -v '^#' "$scope" | awk '{ print $1 }' | sort -u > "$build/landing_scope_nets.txt"
echo "landing eco: scope of $(wc -l < "$build/landing_scope_nets.txt") nets"
grep -v '^#' flow/landing_cut.txt | awk '{ print $1 }' | sort -u > "$build/landing_cut_nets.txt"

timing "$build/final.def" "$build/eco" final

current=$build/final.def
reports=$build/landing_0.rpt
rule_report "$current" "$build/landing_0.rpt"
: > "$build/landing_nets.txt"

for round in $(seq 1 $rounds); do
  report=$build/landing_$((round - 1)).rpt
  if grep -q '^rule report: PASS' "$report"; then
    break
  fi
  nets=$build/landing_nets_$round.txt
  offenders=$build/landing_offenders_$round.txt
  grep -E '^  (segment|via|patch) of ' "$report" | awk '{ print $3 }' | sort -u > "$offenders"
  outside=$(comm -23 "$offenders" "$build/landing_scope_nets.txt")
  if [ -n "$outside" ]; then
    echo "landing eco: round $round, nets with counted shapes outside the scope: $outside"
    exit 1
  fi
  # The nets with shapes and the nets of the scope that block their landings
  # are routed whole. In the first round the scope's trunk-rule neighbours
  # are held with their spacing (flow/landing_route.tcl); in a later one,
  # with few landings left, the neighbours of those landings are routed
  # whole as well. A net listed in flow/landing_cut.txt keeps its wiring
  # instead, and only the wiring below Metal4 joined to each of its counted
  # shapes is routed again, so that its trunk, and with it the delay to its
  # branches, stays as it was.
  if [ "$round" -eq 1 ]; then
    reasons=blocker
  else
    reasons="blocker|spacing"
  fi
  whole=$build/landing_whole_$round.txt
  landings=$build/landing_landings_$round.txt
  { grep -v '^#' "$scope" | awk -v reasons="^($reasons)\$" 'NR == FNR { shape[$1] = 1; next } ($2 ~ reasons && $3 in shape) { print $1 }' \
      "$offenders" -
    cat "$offenders"; } | sort -u | { grep -vxF -f "$build/landing_cut_nets.txt" || true; } > "$whole"
  sort -u "$whole" "$offenders" > "$nets"
  { grep -E '^  (segment|via|patch) of \S+ Metal[123] ' "$report" || true; } | tr -d '(),' \
    | awk 'FILENAME == ARGV[1] { whole[$1] = 1; next } !($3 in whole) { print $3, $4, $5, $6, $7, $8 }' "$whole" - > "$landings"
  echo "landing eco: round $round, $(wc -l < "$offenders") nets with shapes, $(wc -l < "$nets") nets routed," \
    "$(wc -l < "$whole") of them whole"

  # nets routed whole, then the cut landings on that layout, each step in a
  # scratch layout where every other net holds still
  places=0
  layout=$current
  : > "$build/landing_closed_$round.txt"
  for step in whole cut; do
    if [ "$step" = whole ]; then
      listed=$whole
      [ -s "$listed" ] || continue
      python3 flow/landing_def.py hold "$layout" "$whole" "$build/landing_scratch.def" "$tech_lef" \
        "$build/landing_held_rules.txt"
    else
      listed=$build/landing_cut_$round.txt
      awk '{ print $1 }' "$landings" | sort -u > "$listed"
      [ -s "$listed" ] || continue
      python3 flow/landing_def.py cut "$layout" "$landings" "$build/landing_cut.def" "$tech_lef"
      python3 flow/landing_def.py hold "$build/landing_cut.def" /dev/null "$build/landing_scratch.def" "$tech_lef" \
        "$build/landing_held_rules.txt" "$listed"
      rm -f "$build/landing_cut.def"
    fi
    LANDING_SCRATCH=$build/landing_scratch.def LANDING_NETS=$listed LANDING_HELD_RULES=$build/landing_held_rules.txt \
      LANDING_REPORTS="$reports" LANDING_DRC=$build/landing_drc_${round}_$step.rpt \
      LANDING_ROUTED=$build/landing_routed.def LANDING_COMPLETE=$([ $step = cut ] && echo 1 || echo 0) \
      LANDING_FAILED=$build/landing_failed_$round.txt \
      $LAYOUT -log "$build/landing_route_${round}_$step.log" flow/landing_route.tcl > /dev/null
    count=$($TAPER_PLACES "$build/landing_route_${round}_$step.log")
    echo "landing eco: round $round, $step, $count"
    places=$((places + ${count#taper places: }))
    if [ "$step" = cut ]; then
      grep '^landing route: .* cut landings left as they were' "$build/landing_route_${round}_$step.log"
      sort -u "$build/landing_failed_$round.txt" | comm -23 "$listed" - > "$build/landing_closed_$round.txt"
      listed=$build/landing_closed_$round.txt
      [ -s "$listed" ] || continue
    fi
    python3 flow/landing_def.py splice "$layout" "$build/landing_routed.def" "$listed" "$build/landing_${round}_$step.def"
    rm -f "$build/landing_scratch.def" "$build/landing_routed.def"
    layout=$build/landing_${round}_$step.def
  done
  sort -u "$whole" "$build/landing_closed_$round.txt" > "$nets"
  cp "$layout" "$build/landing_$round.def"
  places="taper places: $places"
  rule_report "$build/landing_$round.def" "$build/landing_$round.rpt"
  EXTRACT_DEF=$build/landing_$round.def EXTRACT_NAME=landing_round_$round \
    $LAYOUT -log "$build/landing_extract_$round.log" flow/landing_extract.tcl > /dev/null
  timing "$build/landing_$round.def" "$build/landing_round_$round" "round_$round"
  rm -f "$build"/landing_round_"$round"*.spef
  sort -u "$build/landing_nets.txt" "$nets" > "$build/landing_nets_so_far.txt"
  timed=ok
  guard "round_$round" "$build/landing_nets_so_far.txt" || timed=failed

  # A round stands only if it lowers the rule report's counts and its route
  # kept the trunk rule's spacing everywhere; otherwise the layout before it
  # is the ECO's, and the rounds end, since a round on the same layout would
  # repeat it.
  before=$(rule_count "$report") || { echo "landing eco: no counts in $report"; exit 1; }
  after=$(rule_count "$build/landing_$round.rpt") || { echo "landing eco: no counts in $build/landing_$round.rpt"; exit 1; }
  if [ "$places" != "taper places: 0" ] || [ "$after" -ge "$before" ] || [ "$timed" != ok ]; then
    echo "landing eco: round $round set aside ($before shapes before, $after after, $places, timing guard $timed);" \
      "the layout of round $((round - 1)) stands"
    break
  fi
  current=$build/landing_$round.def
  reports="$reports $build/landing_$round.rpt"
  cat "$nets" >> "$build/landing_nets.txt"
done

sort -u -o "$build/landing_nets.txt" "$build/landing_nets.txt"
echo "landing eco: $(wc -l < "$build/landing_nets.txt") nets routed again, of a scope of $(wc -l < "$build/landing_scope_nets.txt")"
LANDING_DEF=$current $LAYOUT -log "$build/landing.log" flow/landing_eco.tcl > /dev/null
grep '^landing def: [0-9]' "$build/landing.log"
check=$($TAPER_PLACES "$build/landing.log")
echo "landing eco: check route, $check"
if [ "$check" != "taper places: 0" ]; then
  rm -f "$build/landing.odb" "$build/landing.def"
  echo "landing eco: the check route wrote trunk wire as TAPER"
  exit 1
fi

timing "$build/landing.def" "$build/landing" landing
if ! guard landing "$build/landing_nets.txt"; then
  rm -f "$build/landing.odb" "$build/landing.def"
  echo "landing eco: the landing layout fails the timing guard"
  exit 1
fi
