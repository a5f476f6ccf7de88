# SLVT share of one level's standard cells
# usage: SLVT_ODB=X.odb SLVT_LEVEL=pdi_slice SLVT_LIMIT=32 openroad -exit scripts/phys/check_slvt.tcl

set level [expr {[info exists ::env(SLVT_LEVEL)] ? $::env(SLVT_LEVEL) : "level"}]
if {![info exists ::env(SLVT_ODB)] || ![file exists $::env(SLVT_ODB)] || ![info exists ::env(SLVT_LIMIT)]} {
  puts "CHECK slvt/$level FAIL cannot run: database [expr {[info exists ::env(SLVT_ODB)] ? $::env(SLVT_ODB) : {unset}}] missing or no limit"
  exit 1
}
read_db $::env(SLVT_ODB)
set block [ord::get_db_block]

# Macros (SRAMs, and the slices at the top) and physical-only cells (taps,
# end caps, fill and decap) are not counted.
set counts [dict create L 0 R 0 SL 0 other 0]
set areas [dict create L 0.0 R 0.0 SL 0.0 other 0.0]
set left_out [dict create macros 0 physical 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    dict incr left_out macros
    continue
  }
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST} ||
      [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    dict incr left_out physical
    continue
  }
  set flavor other
  regexp {_ASAP7_75t_(SL|L|R)$} $name -> flavor
  dict incr counts $flavor
  dict set areas $flavor [expr {[dict get $areas $flavor] + double([$master getWidth]) * [$master getHeight]}]
}

set total [tcl::mathop::+ {*}[dict values $counts]]
set total_area [tcl::mathop::+ {*}[dict values $areas]]
if {$total == 0} {
  puts "CHECK slvt/$level FAIL cannot run: no standard cells in $::env(SLVT_ODB)"
  exit 1
}
set dbu [$block getDbUnitsPerMicron]
puts "slvt: $level from $::env(SLVT_ODB)"
puts [format "slvt: %d standard cells, %.1f um2; left out %d macros and %d physical-only cells" \
  $total [expr {$total_area / $dbu / $dbu}] [dict get $left_out macros] [dict get $left_out physical]]
foreach flavor {L R SL other} {
  puts [format "slvt: %-5s %7d cells %5.1f%%  area %5.1f%%" $flavor [dict get $counts $flavor] \
    [expr {100.0 * [dict get $counts $flavor] / $total}] [expr {100.0 * [dict get $areas $flavor] / $total_area}]]
}
set share [expr {100.0 * [dict get $counts SL] / $total}]
set area_share [expr {100.0 * [dict get $areas SL] / $total_area}]
set verdict [expr {$share <= $::env(SLVT_LIMIT) && [dict get $counts other] == 0 ? "PASS" : "FAIL"}]
puts [format "CHECK slvt/%s %s %.1f%% of %d cells (area %.1f%%), at most %s%%%s" $level $verdict $share $total \
  $area_share $::env(SLVT_LIMIT) [expr {[dict get $counts other] ? ", [dict get $counts other] cells of no known flavor" : ""}]]
exit [expr {$verdict ne "PASS"}]
