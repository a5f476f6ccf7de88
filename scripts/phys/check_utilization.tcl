# Slice utilization, placed and final
# usage: UTIL_PLACED=3_place.odb UTIL_FINAL=6_final.odb UTIL_LIMIT=54.0 openroad -exit scripts/phys/check_utilization.tcl

proc utilization {path} {
  if {![file exists $path]} {
    return {}
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set block [[$db getChip] getBlock]
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy]}]
  set cells 0.0
  set macros 0.0
  set taps 0.0
  set left_out 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } elseif {[$master getType] eq "CORE_SPACER" || [regexp {^(FILLER|DECAP)} [$master getName]]} {
      incr left_out
    } elseif {[$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* [$master getName]]} {
      set taps [expr {$taps + $area}]
    } else {
      set cells [expr {$cells + $area}]
    }
  }
  set scale [expr {double([$block getDbUnitsPerMicron]) ** 2}]
  return [list [expr {100.0 * ($cells + $taps + $macros) / $core_area}] [expr {$cells / $scale}] \
    [expr {$taps / $scale}] [expr {$macros / $scale}] [expr {$core_area / $scale}] $left_out]
}

foreach name {UTIL_PLACED UTIL_FINAL UTIL_LIMIT} {
  if {![info exists ::env($name)]} {
    puts "CHECK utilization FAIL cannot run: $name is not set"
    exit 1
  }
}
set figures {}
foreach {stage path} [list placed $::env(UTIL_PLACED) final $::env(UTIL_FINAL)] {
  set result [utilization $path]
  if {$result eq ""} {
    puts "utilization: $stage database $path is missing"
    continue
  }
  lassign $result percent cells taps macros core left_out
  dict set figures $stage $percent
  puts [format "utilization: %-6s %5.2f%%  cells %.1f + taps %.1f + macros %.1f of core %.1f um2, %d fill and decap cells left out (%s)" \
    $stage $percent $cells $taps $macros $core $left_out $path]
}

if {![dict exists $figures placed] || ![dict exists $figures final]} {
  puts "CHECK utilization FAIL cannot run: [expr {[dict exists $figures placed] ? "final" : "placed"}] database missing"
  exit 1
}
set placed [dict get $figures placed]
set final [dict get $figures final]
set verdict [expr {$placed <= $::env(UTIL_LIMIT) ? "PASS" : "FAIL"}]
puts [format "CHECK utilization %s placed %.2f%% (at most %s%%), final %.2f%% (%+.2f points)" \
  $verdict $placed $::env(UTIL_LIMIT) $final [expr {$final - $placed}]]
exit [expr {$verdict ne "PASS"}]
