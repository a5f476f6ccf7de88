# SLVT share of the standard cells of each level
# usage: SLVT_LEVELS="pdi_slice SLICE.odb pdi_top TOP.odb" SLVT_LIMIT=32 openroad -exit scripts/phys/check_slvt.tcl

if {![info exists ::env(SLVT_LEVELS)] || ![info exists ::env(SLVT_LIMIT)] || [llength $::env(SLVT_LEVELS)] % 2} {
  puts "CHECK slvt FAIL cannot run: set SLVT_LEVELS to level and database pairs, and SLVT_LIMIT"
  exit 1
}

# Macros (SRAMs, and the slices at the top) and physical-only cells (taps,
# end caps, fill and decap) are not counted.
proc flavors {path} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set block [[$db getChip] getBlock]
  set counts [dict create L 0 R 0 SL 0 other 0]
  set areas [dict create L 0.0 R 0.0 SL 0.0 other 0.0]
  set macros 0
  set physical 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
      incr macros
      continue
    }
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST} ||
        [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
      incr physical
      continue
    }
    set flavor other
    regexp {_ASAP7_75t_(SL|L|R)$} $name -> flavor
    dict incr counts $flavor
    dict set areas $flavor [expr {[dict get $areas $flavor] + double([$master getWidth]) * [$master getHeight]}]
  }
  set scale [expr {double([$block getDbUnitsPerMicron]) ** 2}]
  return [list $counts [dict map {flavor area} $areas {expr {$area / $scale}}] $macros $physical]
}

set verdict PASS
set summary {}
foreach {level path} $::env(SLVT_LEVELS) {
  if {![file exists $path]} {
    puts "slvt: $level database $path is missing"
    set verdict FAIL
    lappend summary "$level cannot run"
    continue
  }
  lassign [flavors $path] counts areas macros physical
  set total [tcl::mathop::+ {*}[dict values $counts]]
  set total_area [tcl::mathop::+ {*}[dict values $areas]]
  if {$total == 0} {
    puts "slvt: $level has no standard cells in $path"
    set verdict FAIL
    lappend summary "$level cannot run"
    continue
  }
  puts [format "slvt: %-9s %d standard cells, %.1f um2, left out %d macros and %d physical-only cells (%s)" \
    $level $total $total_area $macros $physical $path]
  foreach flavor {L R SL other} {
    puts [format "slvt: %-9s %-5s %7d cells %5.1f%%  area %5.1f%%" $level $flavor [dict get $counts $flavor] \
      [expr {100.0 * [dict get $counts $flavor] / $total}] [expr {100.0 * [dict get $areas $flavor] / $total_area}]]
  }
  set share [expr {100.0 * [dict get $counts SL] / $total}]
  set area_share [expr {100.0 * [dict get $areas SL] / $total_area}]
  if {$share > $::env(SLVT_LIMIT) || [dict get $counts other]} {
    set verdict FAIL
  }
  lappend summary [format "%s %.1f%% of %d cells (area %.1f%%)%s" $level $share $total $area_share \
    [expr {[dict get $counts other] ? ", [dict get $counts other] cells of no known flavor" : ""}]]
}
puts "CHECK slvt $verdict [join $summary {; }], at most $::env(SLVT_LIMIT)%"
exit [expr {$verdict ne "PASS"}]
