# Edits of the routed top ahead of the ECO's repair: clock sinks onto better
# leaves, and waypoint buffers on the nets that climb round slice 0
#
# Clock sinks. Two clock figures of the routed top are set by single sinks of the tree
# (signoff-top-4 on top-route-8):
# - clock pin slew 70.0 ps at typical, at u_ret_xbar/g_offer[2].hold[0], a
#   far sink of clkbuf_leaf_0_core_clk_regs (14 loads on 43 fF of wire);
# - port register skew 62.3 ps at SS, at u_ret_xbar/vtxp_valid[0..3], which
#   hang on a buffer of their own (clkfar_10) 88 ps behind the trunk.
# Each such sink moves to a leaf of its own tree (the ungated tree, or the
# tree behind one clock gate) that drives flops and has room for it:
# - a sink over the slew bound takes the nearest leaf, within near_distance,
#   whose flops see its own arrival within arrival_tolerance; without one, it
#   gets a buffer of its driver's size beside it, fed from the driver's input
#   net, so that it keeps its stages;
# - a port register outside the skew bound takes the leaf within
#   skew_distance whose flops' mean arrival is closest to the port
#   registers' mean, and inside the bound by 15 ps.
#
# Waypoints. Slice 0 blocks M1 to M6, and M7 runs north and south, so a net
# between the L2 end of the short leg and the bend whose pins both lie below
# the spine climbs to the spine and comes back down: 495 um of route for
# 159 um between its pins (top-route-6). The repair reads such a net as a
# straight line and puts its buffers beside slice 0, where they do nothing
# (the fill nets of top-eco-8 kept up to 1.15 ns of slew). Each two-pin net
# whose pins lie on both sides of slice 0 and below the spine gets two
# buffers in the spine, above its driver and above its load, so that its
# three segments follow the route.
#
# Timing reads the routed top's extracted parasitics. The database with the
# edits is written for the repair session, with the list of the nets whose
# pins changed: their extracted parasitics are stale, so the repair session
# estimates them from their placement. Nets made here are not on the list:
# the parasitics have none of them, and the repair session stops on a listed
# net that they lack (FLW-0994, the first run with new slice clock delay
# buffers on a routed top, top-route-10).
#
# Environment: ECO_ODB, ECO_SPEF, ECO_SDC, ECO_RESULTS, CORNERS.
# Writes eco_edits.odb and eco_edits_nets.txt in ECO_RESULTS.

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SPEF)
}
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]

# Bounds, in ps at the slow corner and in um
# Sign-off holds clock pin slew to 60 ps at typical, where the worst pin read
# 70.0 ps against 83.2 ps here; port register skew to 50 ps, where the worst
# read 62.3 ps against 81.0 ps here, as this session's late arrival carries
# the late derate and the slow slews. The bounds keep about a sixth in hand.
set slew_bound 62.0
set skew_bound 55.0
set room_slew 50.0
set arrival_tolerance 20.0
set near_distance 40.0
set skew_distance 80.0
set max_taken 3

proc eco_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc eco_pin {iterm} {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set pin [get_pins -quiet $name]
  if {![llength $pin]} {
    utl::error FLW 995 "ECO clocks: no timing pin $name."
  }
  return $pin
}

# The core_clk tree from its port: every net with its tree, and the flop
# clock pins on it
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

# Leaves: nets that drive flops, with their driver's place, their flops'
# mean arrival and worst slew
set leaves [dict create]
dict for {name iterms} $flops {
  set net [$block findNet $name]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set sum 0.0
  set worst 0.0
  foreach iterm $iterms {
    set pin [eco_pin $iterm]
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  dict set leaves $name [list [eco_center [$driver getInst]] [expr {$sum / [llength $iterms]}] $worst 0]
}

# Port registers of core_clk and their mean arrival
set port_cells [concat \
  [get_fanout -from [all_inputs -no_clocks] -endpoints_only -flat -only_cells] \
  [get_fanin -to [all_outputs] -startpoints_only -flat -only_cells]]
set port_regs [dict create]
foreach cell $port_cells {
  dict set port_regs [string map {\\ {}} [get_full_name $cell]] 1
}
set port_pins [dict create]
set sum 0.0
dict for {name iterms} $flops {
  foreach iterm $iterms {
    if {[dict exists $port_regs [string map {\\ {}} [[$iterm getInst] getName]]]} {
      set arrival [get_property [eco_pin $iterm] arrival_max_rise]
      dict set port_pins [[$iterm getInst] getName] [list $iterm $arrival]
      set sum [expr {$sum + $arrival}]
    }
  }
}
set mean [expr {$sum / max(1, [dict size $port_pins])}]
utl::info FLW 990 [format "ECO clocks: %d core_clk port registers, mean arrival %.1f ps" \
  [dict size $port_pins] $mean]

# Sinks to move: over the slew bound, or a port register outside the skew bound
set moves {}
dict for {name iterms} $flops {
  foreach iterm $iterms {
    set pin [eco_pin $iterm]
    set slew [get_property $pin slew_max]
    set arrival [get_property $pin arrival_max_rise]
    set inst_name [[$iterm getInst] getName]
    if {[dict exists $port_pins $inst_name] && abs($arrival - $mean) > $skew_bound} {
      lappend moves [list $iterm $name skew $arrival $slew]
    } elseif {$slew > $slew_bound} {
      lappend moves [list $iterm $name slew $arrival $slew]
    }
  }
}

set changed [dict create]
set created [dict create]
set moved 0
set missed 0
set split 0
set new_cells {}
foreach move $moves {
  lassign $move iterm from kind arrival slew
  set place [eco_center [$iterm getInst]]
  set tree [dict get $trees $from]
  set best ""
  set best_cost inf
  dict for {name leaf} $leaves {
    lassign $leaf driver_place leaf_arrival leaf_slew taken
    if {$name eq $from || [dict get $trees $name] ne $tree || $leaf_slew > $room_slew || $taken >= $max_taken} {
      continue
    }
    set distance [expr {(abs([lindex $place 0] - [lindex $driver_place 0])
      + abs([lindex $place 1] - [lindex $driver_place 1])) / double($dbu)}]
    if {$distance > ($kind eq "skew" ? $skew_distance : $near_distance)} {
      continue
    }
    if {$kind eq "skew"} {
      if {abs($leaf_arrival - $mean) > $skew_bound - 15.0} {
        continue
      }
      set cost [expr {abs($leaf_arrival - $mean) + 0.1 * $distance}]
    } else {
      if {abs($leaf_arrival - $arrival) > $arrival_tolerance} {
        continue
      }
      set cost $distance
    }
    if {$cost < $best_cost} {
      set best $name
      set best_cost $cost
    }
  }
  set label "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  if {$best eq "" && $kind eq "slew"} {
    # No such leaf: a buffer of the driver's size beside the sink, fed from
    # the driver's input net, so that the sink keeps its stages
    set driver [[$block findNet $from] getFirstOutput]
    set input NULL
    foreach other [[$driver getInst] getITerms] {
      if {[$other isInputSignal]} {
        set input [$other getNet]
      }
    }
    if {$input ne "NULL"} {
      set master [[$driver getInst] getMaster]
      set buffer [odb::dbInst_create $block $master eco_clock_$split]
      set net [odb::dbNet_create $block eco_clock_${split}_net]
      dict set created [$net getName] 1
      $net setSigType CLOCK
      [$buffer findITerm A] connect $input
      [$buffer findITerm Y] connect $net
      $buffer setLocation [lindex $place 0] [lindex $place 1]
      $buffer setPlacementStatus PLACED
      $iterm disconnect
      $iterm connect $net
      lappend new_cells $buffer
      dict set changed $from 1
      dict set changed [$input getName] 1
      utl::info FLW 996 [format "ECO clocks: %s (%s: arrival %.1f ps, slew %.1f ps) from %s to eco_clock_%d, a %s fed from %s" \
        $label $kind $arrival $slew $from $split [$master getName] [$input getName]]
      incr split
      incr moved
      continue
    }
  }
  if {$best eq ""} {
    utl::warn FLW 991 [format "ECO clocks: no leaf for %s (%s: arrival %.1f ps, slew %.1f ps) on %s" \
      $label $kind $arrival $slew $from]
    incr missed
    continue
  }
  $iterm disconnect
  $iterm connect [$block findNet $best]
  dict set changed $from 1
  dict set changed $best 1
  dict set leaves $best [lreplace [dict get $leaves $best] 3 3 [expr {[lindex [dict get $leaves $best] 3] + 1}]]
  incr moved
  utl::info FLW 992 [format "ECO clocks: %s (%s: arrival %.1f ps, slew %.1f ps) from %s to %s, whose flops arrive at %.1f ps" \
    $label $kind $arrival $slew $from $best [lindex [dict get $leaves $best] 1]]
}
utl::info FLW 993 "ECO clocks: $moved sinks moved, $split of them behind a new buffer, $missed without a leaf."

# Buffers left without loads go, with their nets: a driver alone on its net
# has no guide, and the router stops (DRT-0222).
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getBTermCount] > 0} {
    continue
  }
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr loads
    }
  }
  set driver [$net getFirstOutput]
  if {$loads == 0 && $driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set inst [$driver getInst]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        dict set changed [[$iterm getNet] getName] 1
      }
    }
    utl::info FLW 997 "ECO clocks: [$inst getName] left without loads, removed with $name."
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
}

# Slice clock pins on the extracted parasitics
# The distribution is matched on a placement estimate, which read slice 0's
# branch (one long segment along the spine, then the delay buffers) early:
# routed alone, the branches came out 33.1 ps apart with slice 0 the latest,
# against 9.5 ps in the estimate (trial top on the slice's clock tree), and
# in the routed top of top-eco-11 slice 0 arrived 77.3 ps after slice 1.
# Each branch therefore gets or loses delay buffers in front of its leaf, a
# whole buffer's delay at a time, until its pin is nearest the mean of the
# four pins, which the register tree was balanced to.
set slice_delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set slice_ndr [$block findNonDefaultRule clock_wide]
set slice_arrival [dict create]
set slice_delays [dict create]
set stages {}
foreach index {0 1 2 3} {
  set leaf [$block findInst clk_slice_leaf$index]
  if {$leaf eq "NULL"} {
    utl::error FLW 1020 "ECO slice clocks: no clk_slice_leaf$index."
  }
  dict set slice_arrival $index [get_property [get_pins u_slice$index/core_clk] arrival_max_rise]
  # The chain of delay buffers in front of the leaf, nearest the leaf first
  set chain {}
  set input [[$leaf findITerm A] getNet]
  while {1} {
    set driver [$input getFirstOutput]
    if {$driver eq "NULL" || ![string match clk_slice_delay${index}_* [[$driver getInst] getName]]} {
      break
    }
    set buffer [$driver getInst]
    lappend chain $buffer
    set next [[$buffer findITerm A] getNet]
    lappend stages [expr {[get_property [eco_pin [$buffer findITerm Y]] arrival_max_rise]
                          - [get_property [eco_pin [$buffer findITerm A]] arrival_max_rise]}]
    set input $next
  }
  dict set slice_delays $index $chain
}
set stage [expr {[llength $stages] ? [lindex [lsort -real $stages] [expr {[llength $stages] / 2}]] : 20.0}]
set slice_mean [expr {[tcl::mathop::+ {*}[dict values $slice_arrival]] / 4.0}]
utl::info FLW 1021 [format "ECO slice clocks: pins %s ps, mean %.1f ps, %.1f ps a delay buffer" \
  [join [lmap {index value} $slice_arrival {format %d=%.1f $index $value}] {, }] $slice_mean $stage]
foreach index {0 1 2 3} {
  set chain [dict get $slice_delays $index]
  set steps [expr {round(($slice_mean - [dict get $slice_arrival $index]) / $stage)}]
  set steps [expr {max($steps, -[llength $chain])}]
  set leaf [$block findInst clk_slice_leaf$index]
  set leaf_a [$leaf findITerm A]
  if {$steps < 0} {
    # The buffers nearest the leaf go, with their output nets.
    foreach buffer [lrange $chain 0 [expr {-$steps - 1}]] {
      set output [[$buffer findITerm Y] getNet]
      set input [[$buffer findITerm A] getNet]
      dict unset changed [$output getName]
      $leaf_a disconnect
      $leaf_a connect $input
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $output
      dict set changed [$input getName] 1
    }
  } elseif {$steps > 0} {
    lassign [$leaf getLocation] x y
    for {set step 1} {$step <= $steps} {incr step} {
      set input [$leaf_a getNet]
      set name clk_slice_delay${index}_eco$step
      set buffer [odb::dbInst_create $block $slice_delay_master $name]
      $buffer setLocation [expr {$x + $step * $dbu}] $y
      $buffer setPlacementStatus PLACED
      set output [odb::dbNet_create $block ${name}_out]
      dict set created [$output getName] 1
      $output setSigType CLOCK
      if {$slice_ndr ne "NULL"} {
        $output setNonDefaultRule $slice_ndr
      }
      [$buffer findITerm A] connect $input
      $leaf_a disconnect
      $leaf_a connect $output
      [$buffer findITerm Y] connect $output
      lappend new_cells $buffer
      dict set changed [$input getName] 1
      dict set changed [$output getName] 1
    }
  }
  utl::info FLW 1022 [format "ECO slice clocks: slice %d at %.1f ps, %d delay buffers, %+d" \
    $index [dict get $slice_arrival $index] [llength $chain] $steps]
}

# Waypoints in the spine for the nets that climb round slice 0
set slice0 [[$block findInst u_slice0] getBBox]
set waypoint_y [expr {[$slice0 yMax] + 25 * $dbu}]
set waypoint_master [lindex $::env(SCAN_BUFFER) 0]
set climbing {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net getITermCount] != 2
      || [$net getBTermCount] != 0} {
    continue
  }
  set box [$net getTermBBox]
  if {[$box xMin] < [$slice0 xMin] && [$box xMax] > [$slice0 xMax]
      && [$box yMax] < [$slice0 yMax] - 5 * $dbu} {
    lappend climbing $net
  }
}
set waypoints 0
foreach net $climbing {
  set driver [$net getFirstOutput]
  set load NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set load $iterm
    }
  }
  if {$driver eq "NULL" || $load eq "NULL"} {
    continue
  }
  lassign [$driver getAvgXY] - driver_x -
  lassign [$load getAvgXY] - load_x -
  set name [$net getName]
  set sta_net [get_nets -of_objects [eco_pin $driver]]
  # The buffer above the load first, then the one above the driver in front
  # of it
  insert_buffer -buffer_cell $waypoint_master -net $sta_net -load_pins [eco_pin $load] \
    -location [list [expr {$load_x / double($dbu)}] [expr {$waypoint_y / double($dbu)}]] \
    -buffer_name eco_way_$waypoints -net_name eco_way_${waypoints}_net
  set far_buffer [[[$load getNet] getFirstOutput] getInst]
  lappend new_cells $far_buffer
  set far [$far_buffer findITerm A]
  incr waypoints
  insert_buffer -buffer_cell $waypoint_master -net $sta_net -load_pins [eco_pin $far] \
    -location [list [expr {$driver_x / double($dbu)}] [expr {$waypoint_y / double($dbu)}]] \
    -buffer_name eco_way_$waypoints -net_name eco_way_${waypoints}_net
  lappend new_cells [[[$far getNet] getFirstOutput] getInst]
  incr waypoints
  dict set changed $name 1
}
utl::info FLW 999 "ECO waypoints: [llength $climbing] nets climb round slice 0, $waypoints buffers  at y = [expr {$waypoint_y / double($dbu)}] um."

# New buffers to legal sites; every other cell keeps its own
if {[llength $new_cells]} {
  remove_fillers
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $new_cells $inst] < 0} {
      $inst setPlacementStatus FIRM
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  # New delay buffers of the slice clocks are fixed like the distribution.
  foreach inst $new_cells {
    if {[string match clk_slice_* [$inst getName]]} {
      $inst setPlacementStatus FIRM
    }
  }
  check_placement -verbose
}

write_db $::env(ECO_RESULTS)/eco_edits.odb
foreach name [dict keys $created] {
  dict unset changed $name
}
utl::info FLW 1023 "ECO: [dict size $changed] changed nets listed, [dict size $created] new nets left off."
set out [open $::env(ECO_RESULTS)/eco_edits_nets.txt w]
puts $out [join [dict keys $changed] \n]
close $out
