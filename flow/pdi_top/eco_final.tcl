# Last ECO of the routed top, on the routed database of the variant eco,
# written as 5_1_grt of the variant eco2
#
# The variant eco routes the whole top again, and its last misses came from
# that route itself (top-eco-9, signoff-top-5):
# - command bus legs to slices 2 and 3, and return and fill nets, that CUGR
#   took round the leg: up M7 at the die's west edge and back along a
#   channel, 540 to 560 um of route for 146 um between their pins, with up
#   to 1.46 ns of slew and -182.4 ps of setup. M7 over slice 1 carries 992 of
#   its 2,126 tracks, so the detour is not for want of tracks over the slice;
#   the global router's cost of the pin rows under the slices sends a few
#   dozen nets round, and a change of its layer adjustments or of its
#   critical nets moved the detours to other nets but left as many
#   (top-grtp-1 to top-grtp-5, on top-eco-9's placement);
# - hold at the descriptor table's write data and at the return crossbar's
#   scan inputs, which moved by up to 62 ps when every wire was routed anew;
# - one port register 52.8 ps from the port registers' mean arrival.
# This stage keeps every wire it does not need to change, so that the
# timing that the repair reads is the timing that the route gives:
# - each detoured net of two or three pins gets a buffer beside its driver,
#   and the new net is routed by FastRoute from its pins, with M2 to M6 over
#   the slices closed to it, so that it crosses a slice on M7 at the
#   driver's side;
# - port registers outside the skew bound move to a leaf of their tree
#   whose flops arrive near the port registers' mean;
# - repair of slew and capacitance, setup in func, and hold in func and
#   shift, on the extracted parasitics of every other net;
# - every net keeps its global route but for the changed ones, and the
#   flow's detailed route runs again on the whole top from those guides.
#   Detailed routing of the changed nets alone, among the wires that stayed,
#   did not converge (top-eco-10, stopped): 41,275 violations at 90% of its
#   first pass, with 2,942 nets taken up, against 14,590 after the first
#   pass of a whole route (top-eco-9).
#
# Environment:
#   ECO_ODB, ECO_SPEF     routed database of the variant eco and its parasitics
#   ECO_SDC, ECO_SHIFT_SDC  constraints of func and shift
#   ECO_RESULTS           results folder of the variant eco2
#   FINAL_ECO_SLEW_MARGIN percent under the slew limit that repair aims at
#   FINAL_ECO_SETUP_MARGIN, FINAL_ECO_HOLD_MARGIN  margins, in ps
#   FINAL_ECO_SKEW_BOUND  port register bound in this session, in ps
# Writes 5_1_grt.odb and 5_1_grt.sdc of the variant eco2.

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(TOP_FLOW)/eco_procs.tcl
set eco_name "ECO final"
read_db $::env(ECO_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set_thread_count $::env(NUM_CORES)

# Detoured nets
# A signal net of two or three pins, at least 60 um between its pins, whose
# route is longer than twice that and 30 um more.
set detoured {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"
      || [llength [$net getBTerms]] || [$net getITermCount] < 2 || [$net getITermCount] > 3} {
    continue
  }
  set xs {}
  set ys {}
  set driven 0
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
    if {[$iterm isOutputSignal]} {
      incr driven
    }
  }
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$driven != 1 || $span < 60 * $dbu} {
    continue
  }
  set length [eco_wire_length $net]
  if {$length > 2 * $span + 30 * $dbu} {
    lappend detoured $net
    utl::info FLW 960 [format "ECO final: %s routed %.1f um for %.1f um between its pins." \
      [$net getName] [expr {double($length) / $dbu}] [expr {double($span) / $dbu}]]
  }
}
utl::info FLW 961 "ECO final: [llength $detoured] detoured nets."

# Placed cells keep their sites, and the fillers go until the route is done
# (made before the parasitics are read: EST-0104 otherwise)
remove_fillers
set held [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus FIRM
    dict set held [$inst getName] 1
  }
}
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# Routing layers and capacity
# FastRoute, which routes the changed nets here, reads the slices'
# obstructions of M2 to M6 as partial capacity and ran wires over them
# (top-grt-1, top-eco-6): those layers are closed to it over each slice.
source $::env(FASTROUTE_TCL)
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || ![string match u_slice* [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  set area [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
  foreach layer {M2 M3 M4 M5 M6} {
    set_global_routing_region_adjustment $area -layer $layer -adjustment 1.0
  }
}
set grt_flags [lsearch -all -inline -regexp [env_var_or_empty GLOBAL_ROUTE_ARGS] \
  {^-(allow_congestion|verbose)$}]
pin_access
global_route -start_incremental {*}$grt_flags

# A buffer beside the driver of each detoured net
# It takes every load of the net, so that the net that crosses the slice is
# new and routed from its pins, and the driver keeps a stub. The edit is
# made in the database inside the incremental route, so that both nets get
# new guides, and before the parasitics are read, which the resizer's own
# insertion would find inconsistent (EST-0104).
set index 0
foreach net $detoured {
  set driver [$net getFirstOutput]
  set master [[$driver getInst] getMaster]
  if {![string match BUF* [$master getName]]} {
    set master [[ord::get_db] findMaster [lindex $::env(SCAN_BUFFER) 0]]
  }
  set buffer [odb::dbInst_create $block $master eco_leg_$index]
  set leg [odb::dbNet_create $block eco_leg_${index}_net]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      $iterm disconnect
      $iterm connect $leg
    }
  }
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $net
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $leg
    }
  }
  lassign [[$driver getInst] getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr index
}
utl::info FLW 969 "ECO final: $index detoured nets buffered at their drivers."

# Timing with the extracted parasitics, without the detoured nets
# Their routes go, so they are estimated from their placement, as the nets
# that the edits and the repair make are.
set stale_nets [lmap net $detoured {$net getName}]
eco_read_parasitics $stale_nets
set_dont_use $::env(DONT_USE_CELLS)
eco_report "before the edits"

# Port registers outside the skew bound
# Each moves to the leaf of its own tree, within 80 um, whose flops' mean
# arrival lies nearest the port registers' mean, and within 20 ps of it.
# The session's late arrival carries the late derate and both corners'
# slews, so its bound lies above sign-off's 50 ps.
set skew_bound $::env(FINAL_ECO_SKEW_BOUND)
set trees [dict create]
set flops [dict create]
set queue [list [list [[$block findBTerm core_clk] getNet] root]]
while {[llength $queue]} {
  set queue [lassign $queue entry]
  lassign $entry net tree
  if {[dict exists $trees [$net getName]]} {
    continue
  }
  dict set trees [$net getName] $tree
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
      continue
    } elseif {[string match BUF* $name] || [string match INV* $name]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend queue [list $output $tree]
      }
    } elseif {[string match ICG* $name]} {
      set output [[$inst findITerm GCLK] getNet]
      if {$output ne "NULL"} {
        lappend queue [list $output [$inst getName]]
      }
    } elseif {[$master isSequential]} {
      dict lappend flops [$net getName] $iterm
    }
  }
}
set leaves [dict create]
dict for {name iterms} $flops {
  set driver [[$block findNet $name] getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set sum 0.0
  foreach iterm $iterms {
    set sum [expr {$sum + [get_property [eco_pin $iterm] arrival_max_rise]}]
  }
  dict set leaves $name [list [eco_center [$driver getInst]] [expr {$sum / [llength $iterms]}]]
}
set port_regs [dict create]
foreach cell [concat \
    [get_fanout -from [all_inputs -no_clocks] -endpoints_only -flat -only_cells] \
    [get_fanin -to [all_outputs] -startpoints_only -flat -only_cells]] {
  dict set port_regs [string map {\\ {}} [get_full_name $cell]] 1
}
set port_pins {}
set sum 0.0
dict for {name iterms} $flops {
  foreach iterm $iterms {
    if {[dict exists $port_regs [string map {\\ {}} [[$iterm getInst] getName]]]} {
      set arrival [get_property [eco_pin $iterm] arrival_max_rise]
      lappend port_pins [list $iterm $name $arrival]
      set sum [expr {$sum + $arrival}]
    }
  }
}
set mean [expr {$sum / max(1, [llength $port_pins])}]
utl::info FLW 965 [format "ECO final: %d core_clk port registers, mean arrival %.1f ps" \
  [llength $port_pins] $mean]
set moved 0
set moved_nets [dict create]
foreach entry $port_pins {
  lassign $entry iterm from arrival
  if {abs($arrival - $mean) <= $skew_bound} {
    continue
  }
  set place [eco_center [$iterm getInst]]
  set best ""
  set best_cost inf
  dict for {name leaf} $leaves {
    lassign $leaf driver_place leaf_arrival
    if {$name eq $from || [dict get $trees $name] ne [dict get $trees $from]} {
      continue
    }
    set distance [expr {(abs([lindex $place 0] - [lindex $driver_place 0])
      + abs([lindex $place 1] - [lindex $driver_place 1])) / double($dbu)}]
    if {$distance > 80.0 || abs($leaf_arrival - $mean) > 20.0} {
      continue
    }
    set cost [expr {abs($leaf_arrival - $mean) + 0.1 * $distance}]
    if {$cost < $best_cost} {
      set best $name
      set best_cost $cost
    }
  }
  set label "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  if {$best eq ""} {
    utl::warn FLW 966 [format "ECO final: no leaf for %s at %.1f ps on %s" $label $arrival $from]
    continue
  }
  $iterm disconnect
  $iterm connect [$block findNet $best]
  dict set moved_nets $from 1
  dict set moved_nets $best 1
  incr moved
  utl::info FLW 967 [format "ECO final: %s (arrival %.1f ps) from %s to %s, whose flops arrive at %.1f ps" \
    $label $arrival $from $best [lindex [dict get $leaves $best] 1]]
}
utl::info FLW 968 "ECO final: $moved port registers moved."
# The moved sinks' clock nets join the nets estimated from their placement.
# The parasitics are made again from the start: a change of connections
# after they were read leaves them inconsistent (EST-0104).
if {$moved} {
  eco_read_parasitics [concat $stale_nets [dict keys $moved_nets]]
  eco_report "after the clock moves"
}

# Design rules in every mode, then setup, then hold in func and shift
# The case values are dropped for the design repair (a net with a constant
# driver gets none) and come back with each mode's constraints.
unset_case_analysis [all_inputs]
set slew_margin $::env(FINAL_ECO_SLEW_MARGIN)
repair_design -slew_margin $slew_margin -cap_margin $slew_margin
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
eco_report "after design repair"
repair_timing -setup -setup_margin $::env(FINAL_ECO_SETUP_MARGIN) -max_buffer_percent 60
repair_timing -hold -hold_margin $::env(FINAL_ECO_HOLD_MARGIN) -max_buffer_percent 60
# The shift constraints set no case analysis, so the values of func go first.
unset_case_analysis [get_ports {scan_en test_mode}]
read_sdc $::env(ECO_SHIFT_SDC)
set_propagated_clock [all_clocks]
repair_timing -hold -hold_margin $::env(FINAL_ECO_HOLD_MARGIN) -max_buffer_percent 60
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
eco_report "after timing repair"

# New and resized cells to legal sites; every other cell keeps its own
set released 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $held $name]
      && [[$inst getMaster] getName] ne [lindex [dict get $before $name] 1]} {
    $inst setPlacementStatus PLACED
    incr released
  }
}
detailed_placement
check_placement -verbose
utl::info FLW 970 "ECO final: $released resized cells released to the legalizer."

# Every signal and clock wire is taken up; every net keeps its guides, and
# the changed nets get FastRoute's
set added 0
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    incr added
  }
}
global_route -end_incremental {*}$grt_flags
set taken 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr taken
  }
}
utl::info FLW 971 "ECO final: $added cells added, $released resized cells released;\
  wires of $taken nets taken up for the detailed route."
foreach inst [$block getInsts] {
  if {[dict exists $held [$inst getName]] && [$inst getPlacementStatus] eq "FIRM"} {
    $inst setPlacementStatus PLACED
  }
}
write_db $::env(ECO_RESULTS)/5_1_grt.odb
write_sdc -no_timestamp $::env(ECO_RESULTS)/5_1_grt.sdc
