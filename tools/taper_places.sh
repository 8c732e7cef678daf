#!/usr/bin/env bash
# tools/taper_places.sh LOG
# Prints "taper places: N", the places at which laypnr's detailed route in
# LOG could not keep a non-default rule's spacing and wrote the wire there as
# TAPER (its DRT-9920 warning; a route with no such place prints none). Fails
# when LOG is unreadable or holds no finished detailed route (its DRT-9922
# line, printed at the end of every detailed route on a design with
# non-default rules).
set -u
log=${1:-}
if [ -z "$log" ] || [ ! -r "$log" ]; then
  echo "taper places: FAIL, cannot read '$log'"
  exit 1
fi
if ! grep -q '^\[INFO DRT-9922\] ' "$log"; then
  echo "taper places: FAIL, $log has no finished detailed route"
  exit 1
fi
pattern='^\[WARNING DRT-9920\] The spacing of a non-default rule is not kept at \([0-9][0-9]*\) places\{0,1\}[;.].*'
warnings=$(grep -c '^\[WARNING DRT-9920\]' "$log")
counts=$(sed -n "s/$pattern/\\1/p" "$log")
if [ "$(printf '%s' "$counts" | grep -c .)" != "$warnings" ]; then
  echo "taper places: FAIL, $log has $warnings DRT-9920 lines, not all of them read"
  exit 1
fi
places=0
for count in $counts; do
  places=$((places + count))
done
echo "taper places: $places"
