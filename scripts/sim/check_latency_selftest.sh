#!/usr/bin/env bash
# The latency check must pass a clean latency log and fail each of its bad copies.
# Usage: check_latency_selftest.sh OUT
set -u
here="$(cd "$(dirname "$0")" && pwd)"
out="$1"
mkdir -p "$out"

# clean log, in the bench's format
{
  for port in 0 1 2 3; do
    echo "latency port $port, index slice 0-3 by vertex slice 0-3: 24 24 24 24 24 24 24 24 24 24 24 24 24 24 24 24"
  done
  echo "FIGURE latency_max_cycles 24"
  echo "FIGURE latency_spread_cycles 0"
  echo "BENCH PASS"
} > "$out/clean.log"

# bad copies
sed '3s/^\(latency port 2, [^:]*: [0-9 ]*\)24 24 24 24 24 24 24 24 24 24$/\123 24 24 24 24 24 24 24 24 24/' "$out/clean.log" > "$out/one_pair.log"
sed '/^latency port 1,/d' "$out/clean.log" > "$out/port_missing.log"
sed 's/ 24/ 25/g; s/^FIGURE latency_max_cycles 24/FIGURE latency_max_cycles 25/' "$out/clean.log" > "$out/above_bound.log"
sed '4s/ 24$//' "$out/clean.log" > "$out/short_line.log"

status=0
if ! python3 "$here/latency_table.py" --log "$out/clean.log" --bound 24 --table "$out/clean.txt" > /dev/null; then
  echo "check-latency-selftest: FAIL, the clean log does not pass"
  status=1
fi
for bad in one_pair port_missing above_bound short_line; do
  if cmp -s "$out/clean.log" "$out/$bad.log"; then
    echo "check-latency-selftest: FAIL, the $bad copy equals the clean log"
    status=1
  elif python3 "$here/latency_table.py" --log "$out/$bad.log" --bound 24 --table "$out/$bad.txt" > /dev/null; then
    echo "check-latency-selftest: FAIL, the check passed the $bad copy"
    status=1
  else
    echo "check-latency-selftest: $bad caught: $(grep '^result' "$out/$bad.txt")"
  fi
done

if [ $status -eq 0 ]; then echo "check-latency-selftest: PASS"; else echo "check-latency-selftest: FAIL"; fi
exit $status
