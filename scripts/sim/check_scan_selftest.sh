#!/usr/bin/env bash
# The scan check must fail on a slice netlist with a broken chain and on one with a shortened chain.
# Usage: check_scan_selftest.sh OUT SLICE_NETLIST
set -u
here="$(cd "$(dirname "$0")" && pwd)"
out="$1"
slice_netlist="$2"
mkdir -p "$out"
[ -f "$slice_netlist" ] || { echo "check-scan-selftest: $slice_netlist not found"; exit 1; }

python3 "$here/cell_models.py" --skip fakeram_256x128 fakeram7_64x28 --out "$out/cells.v" "$slice_netlist" || exit 1

status=0
for mode in broken short; do
  if ! python3 "$here/scan_mutate.py" --cells "$out/cells.v" --top pdi_slice --mode $mode \
      --out "$out/pdi_slice_$mode.v" "$slice_netlist"; then
    echo "check-scan-selftest: cannot build the $mode netlist"
    status=1
    continue
  fi
  if bash "$here/check_scan.sh" "$out/$mode" "$out/pdi_slice_$mode.v" > "$out/$mode.log" 2>&1; then
    echo "check-scan-selftest: FAIL, the check passed the $mode chain"
    status=1
  elif grep -q "^check-scan: FAIL" "$out/$mode.log" && grep -qE "FAIL from row|scan flops on no chain" "$out/$mode.log"; then
    echo "check-scan-selftest: $mode chain caught"
    grep -E "FAIL from row|on no chain" "$out/$mode.log" | sed 's/^/    /'
  else
    echo "check-scan-selftest: FAIL, the $mode run stopped for another reason"
    tail -5 "$out/$mode.log" | sed 's/^/    /'
    status=1
  fi
done

if [ $status -eq 0 ]; then echo "check-scan-selftest: PASS"; else echo "check-scan-selftest: FAIL"; fi
exit $status
