# Descriptor table clock pins onto the register tree: the leaf net of the
# nearest flop whose clock comes from the root through tree buffers alone,
# with no clock gate on the way. A clock gate's own net is no leaf: in
# top-cts-11 the low table hung on a gate's 130 um input wire.
proc ungated_leaf {net root} {
  for {set hop 0} {$hop < 64 && $net ne "NULL"} {incr hop} {
    foreach bterm [$net getBTerms] {
      return [expr {[$bterm getName] eq $root}]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net NULL
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  return 0
}

# Far clock sinks onto near nets of their own tree
set ::clock_tree_built 1
source $::env(TOP_SDC)
source $::env(TOP_FLOW)/clock_leaves.tcl

set block [ord::get_db_block]
set leaves {}
foreach entry $::ram_clock_pins {
  lassign $entry inst_name pin_name root_name
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  lassign [$iterm getAvgXY] found x y
  set best_net NULL
  set best_distance 1e18
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master getType] ne "CORE" || [string match ICG* [$master getName]]} {
      continue
    }
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
      continue
    }
    set box [$inst getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    if {$distance >= $best_distance} {
      continue
    }
    set net [$clock getNet]
    if {![dict exists $leaves [$net getName]]} {
      dict set leaves [$net getName] [ungated_leaf $net $root_name]
    }
    if {[dict get $leaves [$net getName]]} {
      set best_distance $distance
      set best_net $net
    }
  }
  if {$best_net eq "NULL"} {
    utl::error FLW 981 "No ungated leaf of the $root_name tree for $inst_name/$pin_name."
  }
  $iterm connect $best_net
  utl::info FLW 982 "$inst_name/$pin_name on [$best_net getName], [expr {$best_distance / 1000.0}] um away"
}

# Constraints with the tree built
# Port budgets count from the registers' mean clock arrival, which exists only
# now, so the SDC is read again before timing repair.
set ::clock_tree_built 1
source $::env(TOP_SDC)
source $::env(TOP_FLOW)/clock_distribution.tcl
source $::env(TOP_SDC)

estimate_parasitics -placement
# The scan chains cross between branches of the tree, and their hold repair
# needed more than the default cap of buffers (RSZ-0060 at 6,074 in
# top-cts-2); the top's rows are only 11% full.
repair_timing_helper -max_buffer_percent 60

# Hold of the shift paths
# Func holds scan_en at 0, so the chains' scan inputs are timed only in
# shift. Their hold is repaired under the shift constraints, then func is read
# again for the stages that follow.
# The shift constraints set no case analysis, so the values of func go first.
unset_case_analysis [get_ports {scan_en test_mode}]
source $::env(TOP_SHIFT_SDC)
estimate_parasitics -placement
repair_timing_helper -hold -max_buffer_percent 60
source $::env(TOP_SDC)

# Slew and capacitance once the channel cells stand under their pins
# Aligning moves repeaters away from where the repair put them, so the nets
# are repaired again and the new cells aligned in turn. The clock nets are
# kept out of this repair: it buffered the wires of gated branches after the
# tree had balanced them (top-cts-11).
proc clock_nets {} {
  set block [ord::get_db_block]
  set nets {}
  set queue {}
  foreach port {core_clk fab_clk} {
    lappend queue [[$block findBTerm $port] getNet]
  }
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[lsearch -exact $nets $net] >= 0} {
      continue
    }
    lappend nets $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set name [[$inst getMaster] getName]
      if {[$iterm isOutputSignal] || ![regexp {^(BUF|INV|ICG)} $name]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return $nets
}
set held [clock_nets]
foreach net $held {
  $net setDoNotTouch 1
}
utl::info FLW 983 "Clock nets held during the slew repair: [llength $held]"
source $::env(TOP_FLOW)/align_repeaters.tcl
detailed_placement
estimate_parasitics -placement
repair_design_helper
source $::env(TOP_FLOW)/align_repeaters.tcl
detailed_placement
foreach net $held {
  $net setDoNotTouch 0
}
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
