#!/usr/bin/env bash
# The reset check must fail on an RTL copy whose hitp_ready register has lost its reset.
# Usage: check_reset_x_selftest.sh OUT
set -u
here="$(cd "$(dirname "$0")" && pwd)"
root="$(cd "$here/../.." && pwd)"
out="$1"
rm -rf "$out/rtl"
mkdir -p "$out/rtl"
cp -r "$root/rtl/common" "$root/rtl/slice" "$root/rtl/top" "$root/rtl/macro_models" "$out/rtl/"

sed -i "/hit_ready\[p\] <= 1'b0;/d" "$out/rtl/top/pdi_ingress.sv"
if cmp -s "$root/rtl/top/pdi_ingress.sv" "$out/rtl/top/pdi_ingress.sv"; then
  echo "check-reset-x-selftest: FAIL, the reset of hit_ready was not found in pdi_ingress"
  exit 1
fi

# hitp_ready passes on the clean RTL, so only the removed reset can fail it here.
bash "$here/check_reset_x.sh" "$out/run" "$out/rtl" > "$out/run.log" 2>&1
status=$?
cat "$out/run.log"
if [ $status -eq 0 ]; then
  echo "check-reset-x-selftest: FAIL, the check passed the RTL without the reset"
  exit 1
fi
if ! grep -qE "^rtl +hitp_ready +control .*FAIL" "$out/run.log"; then
  echo "check-reset-x-selftest: FAIL, the check failed without naming hitp_ready"
  exit 1
fi
echo "check-reset-x-selftest: PASS"
