#!/usr/bin/env bash
# Four-state reset check of pdi_top in Icarus, on the RTL and optionally on the netlists.
# Usage: check_reset_x.sh OUT RTL_DIR [SLICE_NETLIST TOP_NETLIST]
set -u
here="$(cd "$(dirname "$0")" && pwd)"
out="$1"
rtl="$2"
slice_netlist="${3:-}"
top_netlist="${4:-}"
dont_care="${RESET_X_DONT_CARE-vtxp_beat vtxp_data l2_req_addr l2_req_id ahb_hrdata}"
mkdir -p "$out"

for tool in yosys iverilog vvp python3; do
  command -v "$tool" > /dev/null || { echo "check-reset-x: $tool not found"; exit 1; }
done

status=0

# RTL
# Icarus cannot read the packed-struct patterns and the variable indices into
# packed arrays that the RTL uses, so Yosys elaborates it to Verilog-2005
# first. The elaborated if and case statements become ?: muxes, which are
# more pessimistic about X than the source.
files=("$rtl/common/pdi_pkg.sv")
for file in "$rtl"/common/*.sv "$rtl"/slice/*.sv "$rtl"/top/*.sv "$rtl"/macro_models/*.sv; do
  [ "$file" = "$rtl/common/pdi_pkg.sv" ] || files+=("$file")
done
start=$SECONDS
if ! yosys -q -l "$out/rtl_yosys.log" -p "read_slang --top pdi_top ${files[*]}; hierarchy -top pdi_top; bwmuxmap; bmuxmap; demuxmap; write_verilog -noattr $out/pdi_top_rtl.v" > /dev/null 2>&1; then
  tail -5 "$out/rtl_yosys.log"
  echo "check-reset-x: RTL elaboration failed"
  exit 1
fi
if ! iverilog -g2012 -o "$out/rtl.vvp" -s reset_tb "$out/pdi_top_rtl.v" "$here/reset_tb.sv" > "$out/rtl_build.log" 2>&1; then
  tail -5 "$out/rtl_build.log"
  echo "check-reset-x: Icarus build of the RTL failed"
  exit 1
fi
timeout 1200 vvp -n "$out/rtl.vvp" > "$out/rtl.log" 2>&1
python3 "$here/reset_verdict.py" --log "$out/rtl.log" --view rtl --dont-care "$dont_care" || status=1
echo "rtl: $((SECONDS - start)) s"

# Netlists
if [ -n "$top_netlist" ]; then
  start=$SECONDS
  for netlist in "$slice_netlist" "$top_netlist"; do
    [ -f "$netlist" ] || { echo "check-reset-x: $netlist not found"; exit 1; }
  done
  python3 "$here/cell_models.py" --skip fakeram_256x128 fakeram7_64x28 pdi_slice \
    --out "$out/cells.v" "$slice_netlist" "$top_netlist" || exit 1
  if ! iverilog -g2012 -o "$out/gates.vvp" -s reset_tb "$out/cells.v" "$rtl"/macro_models/*.sv \
      "$slice_netlist" "$top_netlist" "$here/reset_tb.sv" > "$out/gates_build.log" 2>&1; then
    tail -5 "$out/gates_build.log"
    echo "check-reset-x: Icarus build of the netlists failed"
    exit 1
  fi
  timeout 1800 vvp -n "$out/gates.vvp" > "$out/gates.log" 2>&1
  python3 "$here/reset_verdict.py" --log "$out/gates.log" --view gates --dont-care "$dont_care" || status=1
  echo "gates: $((SECONDS - start)) s"
fi

if [ $status -eq 0 ]; then echo "check-reset-x: PASS"; else echo "check-reset-x: FAIL"; fi
exit $status
