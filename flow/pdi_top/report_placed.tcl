# Placed pdi_top: slack per corner, worst paths by unit, cells and utilization
source $::env(SCRIPTS_DIR)/load.tcl
load_design [file tail $::env(REPORT_ODB)] [expr {[info exists ::env(REPORT_SDC)] ? $::env(REPORT_SDC) : "3_place.sdc"}]
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $::env(REPORT_FILE) w]

proc line {text} {
  global report
  puts $report $text
  puts $text
}

# Unit of a pin or instance: its first level of hierarchy
proc unit_of {name} {
  set parts [split $name /]
  return [expr {[llength $parts] > 1 ? [lindex $parts 0] : "(top)"}]
}

# Slack
proc worst_slack {scene delay} {
  set paths [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1 -sort_by_slack]
  set worst 1e30
  foreach path $paths {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}
foreach scene {slow fast} {
  line [format "%-5s setup WNS %8.1f ps  hold WNS %8.1f ps" $scene \
    [worst_slack $scene max] [worst_slack $scene min]]
}
line [format "setup TNS %.1f ps, hold TNS %.1f ps" [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
  [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]

# Worst setup paths at the slow corner, by start and end unit
set paths [find_timing_paths -path_delay max -scenes slow -group_path_count 2000 -endpoint_path_count 1 -sort_by_slack]
set worst {}
set failing 0
foreach path $paths {
  set slack [get_property $path slack]
  if {$slack >= 0} {
    continue
  }
  incr failing
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  set key "[unit_of $start] -> [unit_of $end]"
  if {![dict exists $worst $key]} {
    dict set worst $key [list $slack 0 $start $end]
  }
  dict set worst $key [lreplace [dict get $worst $key] 1 1 [expr {[lindex [dict get $worst $key] 1] + 1}]]
}
line "failing setup endpoints at slow: $failing"
dict for {key value} $worst {
  lassign $value slack count start end
  line [format "  %-40s %5d endpoints, worst %7.1f ps: %s -> %s" $key $count $slack $start $end]
}

# Cells
set logic 0
set physical 0
set macros 0
set cell_area 0
set units {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    incr macros
    continue
  }
  if {[$master isFiller] || [$master isEndCap] || [string match TAPCELL* [$master getName]]} {
    incr physical
    continue
  }
  incr logic
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight]}]
  dict incr units [unit_of [$inst getName]]
}
line "cells: $logic logic (target 16000), $physical taps, $macros macros"
dict for {unit count} [lsort -stride 2 -index 1 -integer -decreasing $units] {
  line [format "  %-24s %6d" $unit $count]
}

# Utilization of the top's own rows
set row_area 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
}
line [format "cell area %.0f um2 in %.0f um2 of rows: %.1f%%" \
  [expr {$cell_area / double($dbu * $dbu)}] [expr {$row_area / double($dbu * $dbu)}] \
  [expr {100.0 * $cell_area / $row_area}]]
close $report
