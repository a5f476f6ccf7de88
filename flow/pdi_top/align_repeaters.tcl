# Channel repeaters under their slice pins
# The repairs drop repeaters for the nets of slices 2 and 3 anywhere in the
# channels, and each one then needs a horizontal jog on M4 or M6 in the
# channel, which is where the wires of three slices already cross. Moving each
# channel cell to the x of the slice pin that its net chain serves lets the
# wire stay on one M7 track over the slices and jog in the bend instead.
source $::env(TOP_FLOW)/geometry.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set geometry [pdi_top::geometry]
set site_width [[lindex [$block getRows] 0] getSpacing]

proc pdi_top::in_channel {inst channels dbu} {
  lassign [$inst getLocation] x y
  set x [expr {double($x) / $dbu}]
  set y [expr {double($y) / $dbu}]
  dict for {index box} $channels {
    lassign $box x1 y1 x2 y2
    if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
      return 1
    }
  }
  return 0
}

# Slice pins reached from an instance through at most three channel cells
proc pdi_top::slice_pins_of {inst channels dbu} {
  set pins {}
  set seen [list $inst]
  set queue [list $inst]
  for {set hop 0} {$hop < 3 && [llength $queue]} {incr hop} {
    set next {}
    foreach cell $queue {
      foreach iterm [$cell getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm isSpecial] || [$net getSigType] ne "SIGNAL"} {
          continue
        }
        foreach other [$net getITerms] {
          set other_inst [$other getInst]
          if {$other_inst in $seen} {
            continue
          }
          if {[[$other_inst getMaster] getName] eq $pdi_top::slice_master} {
            lassign [$other getAvgXY] found x y
            if {$found} {
              lappend pins $x
            }
          } elseif {[pdi_top::in_channel $other_inst $channels $dbu]} {
            lappend seen $other_inst
            lappend next $other_inst
          }
        }
      }
    }
    if {[llength $pins]} {
      break
    }
    set queue $next
  }
  return $pins
}

set channels [dict get $geometry channels]
set moved 0
set kept 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst isFixed] || [$master getType] ne "CORE"} {
    continue
  }
  if {![pdi_top::in_channel $inst $channels $dbu]} {
    continue
  }
  set pins [lsort -integer [pdi_top::slice_pins_of $inst $channels $dbu]]
  if {![llength $pins]} {
    incr kept
    continue
  }
  set target [lindex $pins [expr {[llength $pins] / 2}]]
  set x [expr {$target - [$master getWidth] / 2}]
  set x [expr {($x / $site_width) * $site_width}]
  lassign [$inst getLocation] old_x y
  $inst setLocation $x $y
  incr moved
}
utl::info FLW 971 "Channel cells aligned under their slice pins: $moved, without a slice pin: $kept."
