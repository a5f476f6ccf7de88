#!/usr/bin/env bash
# usage: flat_selftest.sh flat-timing|port-budgets WORK_DIR TOP_OUT SLICE_OUT "SLOW_LIBS"
# Runs the func mode at the slow corner on copies of the top's parasitics with
# one fault at the slice pin u_slice1/cmd_data[132], and passes only when the
# check fails on it for that reason.
set -uo pipefail

check=$1
work=$2/$check
top_out=$3
slice_out=$4
libs=$5
root=$(cd "$(dirname "$0")/../.." && pwd)
scripts=$root/scripts/phys
pin='u_slice1:cmd_data[132]'
mkdir -p "$work"

for file in "$top_out/layout/final.v" "$top_out/parasitics/SS.spef" \
  "$slice_out/layout/final.v" "$slice_out/parasitics/SS.spef"; do
  if [[ ! -f $file ]]; then
    echo "CHECK $check-selftest FAIL cannot run: $file is missing"
    exit 1
  fi
done

session() {
  local fault=$1
  local dir=$work/${fault}_net
  rm -rf "$dir"
  mkdir -p "$dir"
  tclsh "$scripts/spef_fault.tcl" "$fault" "$pin" "$top_out/parasitics/SS.spef" "$dir/top.spef" >"$dir/fault.log" 2>&1 ||
    return 1
  FLAT_MODE=func FLAT_CORNER=slow FLAT_SDC=$root/sdc/pdi_top.sdc FLAT_LIBS="$libs" \
    FLAT_TOP_NETLIST=$top_out/layout/final.v FLAT_SLICE_NETLIST=$slice_out/layout/final.v \
    FLAT_TOP_SPEF=$dir/top.spef FLAT_SLICE_SPEF=$slice_out/parasitics/SS.spef \
    FLAT_SLICES="u_slice0 u_slice1 u_slice2 u_slice3" FLAT_OUT=$dir \
    sta -no_init -no_splash -threads 1 -exit "$scripts/flat_session.tcl" >"$dir/session.log" 2>&1
}

# expect NAME LOG PATTERN: the check failed and printed PATTERN
failed=0
expect() {
  local name=$1 status=$2 log=$3 pattern=$4
  grep -E '^(CHECK|flat-timing: func_slow setup|port-budgets: .* u_slice1 )' "$log" | head -4 | sed 's/^/  /'
  if [[ $status -ne 0 ]] && grep -Eq "$pattern" "$log"; then
    echo "ok    $name"
  else
    echo "FAIL  $name (exit $status, see $log)"
    failed=1
  fi
}

case $check in
  flat-timing)
    # The net left out of the parasitics, and the net with 100 kOhm resistors
    cd "$root" || exit 1
    session drop & drop_job=$!
    session slow & slow_job=$!
    wait $drop_job || { echo "CHECK $check-selftest FAIL cannot run the session without the net (see $work/drop_net)"; exit 1; }
    wait $slow_job || { echo "CHECK $check-selftest FAIL cannot run the session with the slow net (see $work/slow_net)"; exit 1; }
    tclsh "$scripts/check_flat_timing.tcl" "$work/drop_net" >"$work/drop_check.log" 2>&1
    expect "net without parasitics" $? "$work/drop_check.log" \
      '^CHECK flat-timing FAIL .*drop_net unannotated 1 \('
    tclsh "$scripts/check_flat_timing.tcl" "$work/slow_net" >"$work/slow_check.log" 2>&1
    expect "slow net into u_slice1" $? "$work/slow_check.log" \
      '^flat-timing: slow_net +setup +-[0-9]{4,}\.[0-9] \S+ -> u_slice1/'
    ;;
  port-budgets)
    cd "$root" || exit 1
    BUDGET_MODE=func BUDGET_SDC=$root/sdc/pdi_slice.sdc BUDGET_LIBS="$libs" \
      BUDGET_NETLIST=$slice_out/layout/final.v BUDGET_OUT=$work/budgets_func.sdc \
      sta -no_init -no_splash -threads 1 -exit "$scripts/slice_budgets.tcl" >"$work/budgets.log" 2>&1 ||
      { echo "CHECK $check-selftest FAIL cannot write the slice budgets (see $work/budgets.log)"; exit 1; }
    session slow || { echo "CHECK $check-selftest FAIL cannot run the session with the slow net (see $work/slow_net)"; exit 1; }
    tclsh "$scripts/check_port_budgets.tcl" "$work" "$work/slow_net" >"$work/check.log" 2>&1
    expect "slow net into u_slice1" $? "$work/check.log" \
      '^port-budgets: slow_net +u_slice1 +late +worst input +cmd_data\[132\] '
    ;;
  *)
    echo "usage: flat_selftest.sh flat-timing|port-budgets WORK_DIR TOP_OUT SLICE_OUT SLOW_LIBS"
    exit 1
    ;;
esac

if [[ $failed -eq 0 ]]; then
  echo "CHECK $check-selftest PASS the check failed on every faulty copy in $work"
  exit 0
fi
echo "CHECK $check-selftest FAIL"
exit 1
