#!/usr/bin/env bash
# usage: check_channels.sh TOP_ODB LOG [LIMIT_UM]
# The gaps come from scripts/check_floorplan_top.tcl, which measures every
# channel of the long leg; only its channel, order and spine lines are judged.
set -uo pipefail

odb=$1
log=$2
limit=${3:-12.0}
here=$(cd "$(dirname "$0")/../.." && pwd)

if [[ ! -f $odb ]]; then
  echo "CHECK channels FAIL cannot run: $odb is missing"
  exit 1
fi
mkdir -p "$(dirname "$log")"
CHECK_ODB=$odb openroad -no_init -no_splash -threads 1 -exit "$here/scripts/check_floorplan_top.tcl" >"$log" 2>&1
if ! grep -q '^check_floorplan_top: [0-9]* checks' "$log"; then
  echo "CHECK channels FAIL cannot run: the floorplan check did not finish (see $log)"
  exit 1
fi

# Channel lines come south to north; the first is the gap above the bend.
mapfile -t lines < <(grep -E '^(PASS|FAIL) channel/' "$log")
names=()
gaps=()
for line in "${lines[@]}"; do
  if [[ $line =~ channel/([^:]+):\ (-?[0-9.]+)\ um ]]; then
    names+=("${BASH_REMATCH[1]}")
    gaps+=("${BASH_REMATCH[2]}")
  else
    echo "CHECK channels FAIL cannot run: unparsed line: $line"
    exit 1
  fi
done
spine=$(sed -nE 's/^(PASS|FAIL) spine: ([-0-9.]+) um.*/\2/p' "$log")
if [[ ${names[*]-} != "u_slice1 u_slice2 u_slice3" || -z $spine ]]; then
  echo "CHECK channels FAIL long leg holds '${names[*]-}' from south to north, expected u_slice1 u_slice2 u_slice3"
  exit 1
fi

echo "channels: bend to u_slice1 ${gaps[0]} um (for information)"
echo "channels: spine above u_slice0 $spine um (for information)"
verdict=PASS
worst=-1e9
for index in 1 2; do
  gap=${gaps[$index]}
  below=${names[$((index - 1))]}
  above=${names[$index]}
  ok=$(awk -v gap="$gap" -v limit="$limit" 'BEGIN { print (gap >= 0 && gap <= limit + 1e-6) ? 1 : 0 }')
  echo "channels: $below to $above $gap um $([[ $ok == 1 ]] && echo within || echo outside) 0 to $limit um"
  [[ $ok == 1 ]] || verdict=FAIL
  worst=$(awk -v a="$worst" -v b="$gap" 'BEGIN { print (b > a) ? b : a }')
done
echo "CHECK channels $verdict widest ${worst} um between slices 1 to 3 (at most $limit), bend ${gaps[0]} um, spine $spine um"
[[ $verdict == PASS ]]
