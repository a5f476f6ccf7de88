# SRAM clock pins onto the nearest leaf of the register tree
# Leaves are searched from the root through buffers only, so that no SRAM
# lands behind a clock gate.
proc tree_leaves {root} {
  set leaves {}
  set queue [list $root]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    set flops 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master]} {
        incr flops
      } elseif {[string match BUF* $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
    if {$flops} {
      set driver [lindex [lmap term [$net getITerms] {
        expr {[$term isOutputSignal] ? [$term getInst] : [continue]}
      }] 0]
      if {$driver ne ""} {
        lappend leaves [list $net {*}[$driver getLocation]]
      }
    }
  }
  return $leaves
}

foreach entry $::sram_clock_pins {
  lassign $entry iterm root
  lassign [$iterm getAvgXY] found x y
  set leaves [tree_leaves $root]
  set best ""
  set best_distance inf
  foreach leaf $leaves {
    lassign $leaf net leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    set best $root
  }
  $iterm connect $best
  utl::info FLW 942 "[[$iterm getInst] getName] clock on [$best getName]"
}

source $::env(SLICE_FLOW)/clock_leaves.tcl

# Port budgets against the built tree, then repair at both corners
set ::clock_tree_built 1
read_sdc $::env(SLICE_SDC)
estimate_parasitics -placement
# The chains run between leaves of the tree, and their hold repair needs about
# 9,700 buffers, over the default cap of 20% of the instances (RSZ-0060).
repair_timing_helper -max_buffer_percent 40

# Hold of the shift paths
# The kit's scan flops check hold on SI whatever scan_en holds, so func
# already repairs the chains. The shift constraints are read once more for
# what only shift times, then func again for the stages that follow.
# The shift constraints set no case analysis, so the values of func go first.
unset_case_analysis [get_ports {scan_en test_mode}]
read_sdc $::env(SLICE_SHIFT_SDC)
estimate_parasitics -placement
repair_timing_helper -hold -max_buffer_percent 40
read_sdc $::env(SLICE_SDC)
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
