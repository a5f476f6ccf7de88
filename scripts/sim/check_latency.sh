#!/usr/bin/env bash
# Latency of every port and slice pair on the netlists, from the bench's latency run.
# Usage: check_latency.sh OUT SLICE_NETLIST TOP_NETLIST [TABLE]
set -u
here="$(cd "$(dirname "$0")" && pwd)"
root="$(cd "$here/../.." && pwd)"
out="$1"
slice_netlist="$2"
top_netlist="$3"
table="${4:-$1/latency.txt}"
bound="${LATENCY_BOUND:-24}"
mkdir -p "$out"

for tool in verilator python3; do
  command -v "$tool" > /dev/null || { echo "check-latency: $tool not found"; exit 1; }
done
for netlist in "$slice_netlist" "$top_netlist"; do
  [ -f "$netlist" ] || { echo "check-latency: $netlist not found"; exit 1; }
done

start=$SECONDS
python3 "$here/cell_models.py" --skip fakeram_256x128 fakeram7_64x28 pdi_slice \
  --out "$out/cells.v" "$slice_netlist" "$top_netlist" || exit 1
if ! verilator --binary --timing -j 1 --build-jobs "${SIM_BUILD_JOBS:-2}" -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
    -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps --top-module pdi_tb -Mdir "$out/obj" -o pdi_tb \
    "$out/cells.v" "$root"/rtl/macro_models/*.sv "$slice_netlist" "$top_netlist" "$root/tb/pdi_tb.sv" \
    > "$out/build.log" 2>&1; then
  tail -20 "$out/build.log"
  echo "check-latency: bench does not build"
  exit 1
fi
echo "build: $((SECONDS - start)) s"

# The bench stops at its first failed check unless told otherwise, and the
# latency lines come at the end of the run, so every failure is let through
# here and listed beside the figures.
start=$SECONDS
(cd "$root" && timeout 1200 "$out/obj/pdi_tb" +test=latency +max_failures=1000000000 +period_ns=1.0) > "$out/latency.log" 2>&1
echo "run: exit $?, $((SECONDS - start)) s"
python3 "$here/latency_table.py" --log "$out/latency.log" --bound "$bound" --table "$table" \
  --netlists "$slice_netlist, $top_netlist"
