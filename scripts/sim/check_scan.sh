#!/usr/bin/env bash
# Scan shift check of the netlists: every chain of pdi_slice, then of pdi_top with its four slices.
# Usage: check_scan.sh OUT SLICE_NETLIST [TOP_NETLIST]
set -u
here="$(cd "$(dirname "$0")" && pwd)"
root="$(cd "$here/../.." && pwd)"
out="$1"
slice_netlist="$2"
top_netlist="${3:-}"
macros=("$root/rtl/macro_models/fakeram_256x128.sv" "$root/rtl/macro_models/fakeram7_64x28.sv")
margin=256
mkdir -p "$out"

for tool in verilator python3; do
  command -v "$tool" > /dev/null || { echo "check-scan: $tool not found"; exit 1; }
done
for netlist in "$slice_netlist" $top_netlist; do
  [ -f "$netlist" ] || { echo "check-scan: $netlist not found"; exit 1; }
done

python3 "$here/cell_models.py" --skip fakeram_256x128 fakeram7_64x28 pdi_slice \
  --out "$out/cells.v" "$slice_netlist" $top_netlist || exit 1

# Builds the shift bench of one level and checks every chain.
# -O0 halves the C++ build of a flat netlist, and the run still takes seconds.
run_level() {
  local level="$1" define="$2"
  shift 2
  local start=$SECONDS
  local chains="$out/${level}_chains.json"
  local length

  if ! python3 "$here/scan_chains.py" --cells "$out/cells.v" --json "$chains" "$@" > "$out/${level}_chains.txt"; then
    cat "$out/${level}_chains.txt"
    echo "check-scan: $level chains do not trace"
    return 1
  fi
  cat "$out/${level}_chains.txt"
  length=$(python3 -c "import json, sys; print(max(c['length'] for c in json.load(open(sys.argv[1]))['chains']))" "$chains")

  if ! verilator --binary --timing -j 1 --build-jobs "${SIM_BUILD_JOBS:-2}" -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
      -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps --top-module scan_tb $define \
      -Mdir "$out/obj_$level" -o scan_tb "$out/cells.v" "${macros[@]}" "${netlists[@]}" "$here/scan_tb.sv" \
      > "$out/${level}_build.log" 2>&1; then
    tail -20 "$out/${level}_build.log"
    echo "check-scan: $level bench does not build"
    return 1
  fi
  timeout 600 "$out/obj_$level/scan_tb" +cycles=$((2 * length + margin)) > "$out/${level}_shift.log" 2>&1
  python3 "$here/scan_compare.py" --chains "$chains" --log "$out/${level}_shift.log" --level "$level"
  local status=$?
  echo "$level: $((SECONDS - start)) s"
  return $status
}

status=0
netlists=("$slice_netlist")
run_level pdi_slice "" --top pdi_slice "$slice_netlist" || status=1
if [ -n "$top_netlist" ]; then
  netlists=("$slice_netlist" "$top_netlist")
  run_level pdi_top "+define+LEVEL_TOP" --top pdi_top --block "pdi_slice=$slice_netlist" "$top_netlist" || status=1
fi

if [ $status -eq 0 ]; then echo "check-scan: PASS"; else echo "check-scan: FAIL"; fi
exit $status
