#!/usr/bin/env bash
# usage: odb_selftest.sh slvt|utilization|channels WORK_DIR SLICE_PLACED_ODB TOP_PLACED_ODB
# Edits a copy of a placed level so that the check must fail on it, and
# passes only when the check fails for that reason.
set -uo pipefail

check=$1
work=$2/$check
slice_odb=$3
top_odb=$4
root=$(cd "$(dirname "$0")/../.." && pwd)
scripts=$root/scripts/phys
openroad_run="openroad -no_init -no_splash -threads 1 -exit"
mkdir -p "$work"

for odb in "$slice_odb" "$top_odb"; do
  if [[ ! -f $odb ]]; then
    echo "CHECK $check-selftest FAIL cannot run: $odb is missing"
    exit 1
  fi
done

make_bad() {
  local script=$1 good=$2 bad=$3
  rm -f "$bad"
  GOOD_ODB=$good BAD_ODB=$bad $openroad_run "$script" >"$bad.log" 2>&1 && [[ -f $bad ]]
}

case $check in
  slvt)
    # Two of every five standard cells with an SLVT twin take it.
    cat >"$work/bad.tcl" <<'TCL'
read_db $::env(GOOD_ODB)
set db [ord::get_db]
set swapped 0
set index 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![regexp {^(.*_ASAP7_75t_)(L|R)$} [$master getName] -> stem flavor]} {
    continue
  }
  set twin [$db findMaster ${stem}SL]
  if {$twin ne "NULL" && [incr index] % 5 < 2} {
    $inst swapMaster $twin
    incr swapped
  }
}
puts "swapped $swapped cells to SLVT"
write_db $::env(BAD_ODB)
TCL
    bad=$work/slvt_bad.odb
    make_bad "$work/bad.tcl" "$slice_odb" "$bad" || { echo "CHECK $check-selftest FAIL cannot build the bad input (see $bad.log)"; exit 1; }
    SLVT_LEVELS="pdi_slice $bad pdi_top $top_odb" SLVT_LIMIT=32 $openroad_run "$scripts/check_slvt.tcl" >"$work/check.log" 2>&1
    status=$?
    expect='^CHECK slvt FAIL pdi_slice (3[3-9]|4[0-9])\.'
    ;;
  utilization)
    # Unplaced buffers worth four points of the core
    cat >"$work/bad.tcl" <<'TCL'
read_db $::env(GOOD_ODB)
set block [ord::get_db_block]
set master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_R]
set core [$block getCoreArea]
set target [expr {0.04 * [$core dx] * double([$core dy])}]
set area [expr {double([$master getWidth]) * [$master getHeight]}]
set count [expr {int(ceil($target / $area))}]
for {set index 0} {$index < $count} {incr index} {
  odb::dbInst_create $block $master selftest_filler_$index
}
puts "added $count [$master getName]"
write_db $::env(BAD_ODB)
TCL
    bad=$work/utilization_bad.odb
    make_bad "$work/bad.tcl" "$slice_odb" "$bad" || { echo "CHECK $check-selftest FAIL cannot build the bad input (see $bad.log)"; exit 1; }
    UTIL_PLACED=$bad UTIL_FINAL=$bad UTIL_LIMIT=54.0 $openroad_run "$scripts/check_utilization.tcl" >"$work/check.log" 2>&1
    status=$?
    expect='^CHECK utilization FAIL placed 5[5-9]\.'
    ;;
  channels)
    # Slice 2 moved south: 1.08 um leaves 12.96 um under slice 3, and 12.96 um
    # makes it overlap slice 1 by 1.08 um.
    cat >"$work/bad.tcl" <<'TCL'
read_db $::env(GOOD_ODB)
set block [ord::get_db_block]
set inst [$block findInst u_slice2]
set box [$inst getBBox]
set step [expr {round($::env(SHIFT_UM) * [$block getDbUnitsPerMicron])}]
$inst setPlacementStatus PLACED
$inst setLocation [$box xMin] [expr {[$box yMin] - $step}]
$inst setPlacementStatus FIRM
write_db $::env(BAD_ODB)
TCL
    status=1
    for shift in 1.08 12.96; do
      bad=$work/channels_bad_$shift.odb
      SHIFT_UM=$shift make_bad "$work/bad.tcl" "$top_odb" "$bad" ||
        { echo "CHECK $check-selftest FAIL cannot build the bad input (see $bad.log)"; exit 1; }
      bash "$scripts/check_channels.sh" "$bad" "$work/check_floorplan_top.log" 12.0 >"$work/check_$shift.log" 2>&1
      case_status=$?
      grep -E '^(CHECK|channels)' "$work/check_$shift.log" | sed 's/^/  /'
      expect='^CHECK channels FAIL widest 12\.96 um'
      [[ $shift == 12.96 ]] && expect='^channels: u_slice1 to u_slice2 -1\.08 um outside'
      if [[ $case_status -eq 0 ]] || ! grep -Eq "$expect" "$work/check_$shift.log"; then
        echo "CHECK $check-selftest FAIL the check did not fail as expected with slice 2 moved $shift um south"
        exit 1
      fi
    done
    echo "CHECK $check-selftest PASS the check failed on both moved copies in $work"
    exit 0
    ;;
  *)
    echo "usage: odb_selftest.sh slvt|utilization|channels WORK_DIR SLICE_ODB TOP_ODB"
    exit 1
    ;;
esac

grep -E '^(CHECK|slvt|utilization|channels)' "$work/check.log" | sed 's/^/  /'
if [[ $status -ne 0 ]] && grep -Eq "$expect" "$work/check.log"; then
  echo "CHECK $check-selftest PASS the check failed on $bad"
  exit 0
fi
echo "CHECK $check-selftest FAIL the check did not fail as expected on $bad (exit $status, see $work/check.log)"
exit 1
