# Touch-up ECO on the routed top of the variant eco2, written as 5_1_grt of the variant eco3

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(TOP_FLOW)/eco_procs.tcl
set eco_name "ECO touch-up"
read_db $::env(ECO_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_thread_count $::env(NUM_CORES)

# Timing of the routed top
eco_read_parasitics {}
set_dont_use $::env(DONT_USE_CELLS)
eco_report "before the edits"

# Nets over the slew limit
# Most are legs across slice 1 that the global routers took round its edges
# on M2 to M5 (top-eco-11). eco2's repair rebuffers along the estimated
# tree, which is straight, and left 49 of them as they were, so each gets a
# buffer beside its driver below and the new net is routed again from its
# pins. They are found from the violating pins, so that a load's net and a
# driver's net are taken alike. Clock nets, and nets with a port, are left
# to the repair and to the port buffers.
# The detailed route of every net raised the slew of nets that were near
# the limit (u_ret_xbar/beat_data[54]: 316.3 ps in eco2, 326.0 ps in
# top-eco-17), so with TOUCHUP_READ_MARGIN (percent) the limit is lowered
# while the violators are read; at 0 they are read at the limit itself.
proc eco_slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  return [sta::redirect_string_end]
}
set limits {}
foreach line [split [eco_slew_violators] \n] {
  if {[regexp {^\S+\s+([-0-9.]+)\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line - limit]} {
    lappend limits $limit
  }
}
set violators ""
if {$::env(TOUCHUP_READ_MARGIN) == 0} {
  set violators [eco_slew_violators]
} elseif {[llength $limits]} {
  set limit [tcl::mathfunc::max {*}$limits]
  set_max_transition [expr {$limit * (100 - $::env(TOUCHUP_READ_MARGIN)) / 100.0}] [current_design]
  set violators [eco_slew_violators]
  set_max_transition $limit [current_design]
}
set slow_nets [dict create]
foreach line [split $violators \n] {
  if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line - name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {![llength $pin]} {
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  }
  if {![llength $pin] && [llength [get_ports -quiet $name]]} {
    continue
  }
  if {![llength $pin]} {
    utl::error FLW 1001 "$eco_name: no timing pin $name in the slew report."
  }
  set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
  if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] || [$net getFirstOutput] eq "NULL"} {
    continue
  }
  dict set slow_nets [$net getName] $net
}
utl::info FLW 1002 "$eco_name: [dict size $slow_nets] signal nets over the slew limit."

# Output ports driven by logic
# Ties and registers may drive a port; any other cell but a buffer or an
# inverter gets a buffer between it and the port.
set gated_ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT"} {
    continue
  }
  set driver [[$bterm getNet] getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set master [[$driver getInst] getMaster]
  if {[$master isBlock] || [$master isSequential]
      || [regexp {^(BUF|INV|TIE)} [$master getName]]} {
    continue
  }
  lappend gated_ports $bterm
}
utl::info FLW 1003 "$eco_name: [llength $gated_ports] output ports driven by logic."

# Far clock sinks over the slew bound
# A register pin far from its leaf driver and over the bound gets a buffer
# of its own beside that driver, which drives the long wire alone.
set far_sinks {}
foreach pin [get_pins -hierarchical */CLK] {
  set slew [get_property $pin slew_max_rise]
  if {$slew <= $::env(TOUCHUP_CLOCK_SLEW)} {
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  set driver [[$iterm getNet] getFirstOutput]
  lassign [$iterm getAvgXY] found x y
  lassign [$driver getAvgXY] found driver_x driver_y
  set reach [expr {double(abs($x - $driver_x) + abs($y - $driver_y)) / $dbu}]
  if {$reach <= $::env(TOUCHUP_CLOCK_REACH)} {
    continue
  }
  lappend far_sinks $iterm
  utl::info FLW 1004 [format "%s: %s at %.1f ps of slew, %.1f um from %s." $eco_name \
    [get_full_name $pin] $slew $reach [[$driver getInst] getName]]
}

# Placed cells keep their sites, and the fillers go until the route is done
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
set nets_before [dict create]
foreach net [$block getNets] {
  dict set nets_before [$net getName] 1
}

# Routing layers and capacity, as in the variant eco2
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

# A buffer between a driver and all of its net's loads
# The buffer sits at the driver's pin, which for a slice's output lies on
# the slice's edge. The edits are made in the database, inside the
# incremental route, and the parasitics are read again afterwards from the
# start (EST-0104 otherwise).
proc eco_split {net master name} {
  set block [ord::get_db_block]
  set driver [$net getFirstOutput]
  set buffer [odb::dbInst_create $block $master $name]
  set leg [odb::dbNet_create $block ${name}_net]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      $iterm disconnect
      $iterm connect $leg
    }
  }
  foreach bterm [$net getBTerms] {
    $bterm disconnect
    $bterm connect $leg
  }
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $net
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $leg
    }
  }
  lassign [$driver getAvgXY] found x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}
set db [ord::get_db]
set stale_nets {}
set index 0
dict for {name net} $slow_nets {
  set master [[[$net getFirstOutput] getInst] getMaster]
  if {![string match BUF* [$master getName]]} {
    set master [$db findMaster $::env(TOUCHUP_BUFFER)]
  }
  eco_split $net $master touchup_slew_$index
  lappend stale_nets $name
  incr index
}
# The port's net keeps the port's name, which the netlist writer would
# otherwise give to the gate's net as well: in top-eco-14 the written
# netlist drove scan_out[0] from both the gate and the buffer, a loop that
# sign-off's equivalence check found.
set index 0
foreach bterm $gated_ports {
  set net [$bterm getNet]
  lappend stale_nets [$net getName]
  eco_split $net [$db findMaster [lindex $::env(SCAN_BUFFER) 0]] touchup_port_$index
  $net swapNetNames [$bterm getNet]
  incr index
}
set index 0
foreach iterm $far_sinks {
  set net [$iterm getNet]
  set driver [$net getFirstOutput]
  set buffer [odb::dbInst_create $block [$db findMaster $::env(TOUCHUP_CLOCK_BUFFER)] touchup_clock_$index]
  set leaf [odb::dbNet_create $block touchup_clock_${index}_net]
  $leaf setSigType CLOCK
  $iterm disconnect
  $iterm connect $leaf
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $leaf
  lassign [$driver getAvgXY] found x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend stale_nets [$net getName]
  incr index
}
utl::info FLW 1005 "$eco_name: [dict size $slow_nets] nets, [llength $gated_ports] ports and\
  [llength $far_sinks] clock sinks buffered."
eco_read_parasitics $stale_nets
eco_report "after the edits"
foreach iterm $far_sinks {
  set pin [eco_pin $iterm]
  utl::info FLW 1006 [format "%s: %s now at %.1f ps of slew, arrival %.1f ps." $eco_name \
    [get_full_name $pin] [get_property $pin slew_max_rise] [get_property $pin arrival_max_rise]]
}

# Design rules in every mode, then setup, then hold in func and shift
unset_case_analysis [all_inputs]
set slew_margin $::env(TOUCHUP_SLEW_MARGIN)
repair_design -slew_margin $slew_margin -cap_margin $slew_margin
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
eco_report "after design repair"
repair_timing -setup -setup_margin $::env(TOUCHUP_SETUP_MARGIN) -max_buffer_percent 60
# A far sink's new clock wire is estimated from its placement. At
# vtxp_valid[1] the session read at least 10.1 ps of hold after repair and
# the route gave -12.4 ps (top-eco-14), so its hold is repaired further.
# A pin's uncertainty replaces the clock's 8 ps, which it therefore adds in.
proc eco_far_sink_hold {} {
  foreach iterm $::far_sinks {
    set_clock_uncertainty -hold [expr {8 + $::env(TOUCHUP_FAR_HOLD)}] [eco_pin $iterm]
  }
}
eco_far_sink_hold
repair_timing -hold -hold_margin $::env(TOUCHUP_HOLD_MARGIN) -max_buffer_percent 60
# The shift constraints set no case analysis, so the values of func go first.
unset_case_analysis [get_ports {scan_en test_mode}]
read_sdc $::env(ECO_SHIFT_SDC)
set_propagated_clock [all_clocks]
eco_far_sink_hold
repair_timing -hold -hold_margin $::env(TOUCHUP_HOLD_MARGIN) -max_buffer_percent 60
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

# Every signal and clock wire is taken up; every net keeps its guides, and
# the changed nets get FastRoute's
set added 0
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    incr added
  }
}
global_route -end_incremental {*}$grt_flags

# New nets across the leg's slices, on M7 in one column
# FastRoute took 17 of the 63 new nets 1.3 to 1.7 times their span in
# top-eco-12, round a slice's edge or on M2 to M5 in the strips beside the
# slices, where every layer is open; the detailed router follows its guides.
# The repair's own new nets go the same way: in top-eco-17 the guides of a
# net that the repair split took it round slice 1 on 158 um of M3 and 90 um
# of M2, 547.3 ps at its load. A new net of the touch-up buffers (with
# TOUCHUP_GUIDE_NEW at 1, every new signal net of the stage) whose pins lie
# below and above one or more slices of the leg therefore gets guides of its
# own: a via stack at each pin, or M5 from the row under the slice to a
# slice's pin, M6 along the pin's row to one column, and M7 straight over
# the slices in that column.
# The column lies at the x of a slice's pin above the slices, else at the x
# of the pin below that is nearest to them, two gcells inside the slices'
# width and clear of the M7 straps. A jog on M6 in the row under a slice's
# pins crosses the other legs that drop to those pins, which in top-eco-16
# left 591 M6 shorts in that row after two passes, so a net to a slice's pin
# jogs in its lower pin's row instead.
set gcells [$block getGCellGrid]
set grid_x [$gcells getGridX]
set grid_y [$gcells getGridY]
set tech [ord::get_db_tech]
set straps {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire getTechLayer] ne "NULL" && [[$wire getTechLayer] getName] eq "M7"} {
        lappend straps [list [$wire xMin] [$wire xMax]]
      }
    }
  }
}
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match u_slice* [$inst getName]]} {
    lappend slices [$inst getBBox]
  }
}
proc eco_guide {net layer via column_from column_to row_from row_to {term 0}} {
  global grid_x grid_y tech
  set box [odb::Rect]
  $box init [lindex $grid_x $column_from] [lindex $grid_y $row_from] \
    [lindex $grid_x [expr {$column_to + 1}]] [lindex $grid_y [expr {$row_to + 1}]]
  set guide [odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $via] $box 0]
  if {$term} {
    $guide setIsConnectedToTerm 1
  }
}
set guided 0
foreach net [$block getNets] {
  if {$::env(TOUCHUP_GUIDE_NEW)} {
    if {[dict exists $nets_before [$net getName]] || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} {
      continue
    }
  } elseif {![string match touchup_slew_*_net [$net getName]]} {
    continue
  }
  set pins {}
  set slice_pins {}
  set inside 0
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {[[[$iterm getInst] getMaster] isBlock]} {
      # A slice pin is reached on M5 from the gcell row just outside the
      # slice's edge that holds it. Slice 0 is mirrored, so its pins face up.
      set box [[$iterm getInst] getBBox]
      if {$y - [$box yMin] < [$box yMax] - $y} {
        set edge [expr {[$box yMin] - 1}]
      } else {
        set edge [expr {[$box yMax] + 1}]
      }
      lappend slice_pins [list $x $y $edge]
      set y $edge
    }
    lappend pins [list $x $y]
  }
  set ys [lmap pin $pins {lindex $pin 1}]
  set low [tcl::mathfunc::min {*}$ys]
  set high [tcl::mathfunc::max {*}$ys]
  set crossed {}
  foreach box $slices {
    if {[$box yMin] > $low && [$box yMax] < $high} {
      lappend crossed $box
    }
    foreach pin $pins {
      lassign $pin x y
      if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
        set inside 1
      }
    }
  }
  if {$inside || ![llength $crossed]} {
    continue
  }
  set left [tcl::mathfunc::max {*}[lmap box $crossed {$box xMin}]]
  set right [tcl::mathfunc::min {*}[lmap box $crossed {$box xMax}]]
  set bottom [tcl::mathfunc::min {*}[lmap box $crossed {$box yMin}]]
  set top [tcl::mathfunc::max {*}[lmap box $crossed {$box yMax}]]
  set nearest {}
  foreach pin $pins {
    if {[lindex $pin 1] < $bottom && (![llength $nearest] || [lindex $pin 1] > [lindex $nearest 1])} {
      set nearest $pin
    }
  }
  foreach slice_pin $slice_pins {
    if {[lindex $slice_pin 2] > $top} {
      set nearest $slice_pin
    }
  }
  set first [expr {[lsearch -integer -bisect $grid_x $left] + 2}]
  set last [expr {[lsearch -integer -bisect $grid_x $right] - 2}]
  set column [lsearch -integer -bisect $grid_x [lindex $nearest 0]]
  set column [expr {min(max($column, $first), $last)}]
  foreach step {0 1 -1 2 -2 3 -3 4 -4 5 -5} {
    set candidate [expr {min(max($column + $step, $first), $last)}]
    set from [lindex $grid_x $candidate]
    set to [lindex $grid_x [expr {$candidate + 1}]]
    set clear 1
    foreach strap $straps {
      if {[lindex $strap 0] < $to && [lindex $strap 1] > $from} {
        set clear 0
      }
    }
    if {$clear} {
      set column $candidate
      break
    }
  }
  foreach guide [$net getGuides] {
    odb::dbGuide_destroy $guide
  }
  set rows {}
  foreach pin $pins {
    lassign $pin x y
    set pin_column [lsearch -integer -bisect $grid_x $x]
    set row [lsearch -integer -bisect $grid_y $y]
    lappend rows $row
    set slice_pin [lsearch -inline -index 0 -exact -real $slice_pins $x]
    if {[llength $slice_pin] && [lindex $slice_pin 2] == $y} {
      set pin_row [lsearch -integer -bisect $grid_y [lindex $slice_pin 1]]
      eco_guide $net M5 M5 $pin_column $pin_column [expr {min($row, $pin_row)}] [expr {max($row, $pin_row)}] 1
      eco_guide $net M5 M6 $pin_column $pin_column $row $row
    } else {
      eco_guide $net M1 M2 $pin_column $pin_column $row $row 1
      foreach layer {M2 M3 M4 M5} via {M3 M4 M5 M6} {
        eco_guide $net $layer $via $pin_column $pin_column $row $row
      }
    }
    eco_guide $net M6 M6 [expr {min($pin_column, $column)}] [expr {max($pin_column, $column)}] $row $row
    eco_guide $net M6 M7 $column $column $row $row
  }
  eco_guide $net M7 M7 [expr {$column - 1}] [expr {$column + 1}] \
    [tcl::mathfunc::min {*}$rows] [tcl::mathfunc::max {*}$rows]
  incr guided
}
utl::info FLW 1008 "$eco_name: $guided new nets across the leg's slices guided on M7 in one column."

# A far sink's clock wire on M6 and M5
# FastRoute put touchup_clock_0_net on M2 for 70 um in top-eco-14, under
# the clock's lowest layer, M4.
foreach iterm $far_sinks {
  set net [$iterm getNet]
  foreach guide [$net getGuides] {
    odb::dbGuide_destroy $guide
  }
  lassign [[$net getFirstOutput] getAvgXY] found x y
  set from_column [lsearch -integer -bisect $grid_x $x]
  set from_row [lsearch -integer -bisect $grid_y $y]
  lassign [$iterm getAvgXY] found x y
  set to_column [lsearch -integer -bisect $grid_x $x]
  set to_row [lsearch -integer -bisect $grid_y $y]
  eco_guide $net M1 M2 $from_column $from_column $from_row $from_row 1
  foreach layer {M2 M3 M4 M5} via {M3 M4 M5 M6} {
    eco_guide $net $layer $via $from_column $from_column $from_row $from_row
  }
  eco_guide $net M6 M6 [expr {min($from_column, $to_column)}] [expr {max($from_column, $to_column)}] \
    $from_row $from_row
  eco_guide $net M5 M6 $to_column $to_column $from_row $from_row
  eco_guide $net M5 M5 $to_column $to_column [expr {min($from_row, $to_row)}] [expr {max($from_row, $to_row)}]
  foreach layer {M4 M3 M2} via {M5 M4 M3} {
    eco_guide $net $layer $via $to_column $to_column $to_row $to_row
  }
  eco_guide $net M1 M2 $to_column $to_column $to_row $to_row 1
}
set taken 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr taken
  }
}
utl::info FLW 1007 "$eco_name: $added cells added, $released resized cells released;\
  wires of $taken nets taken up for the detailed route."
foreach inst [$block getInsts] {
  if {[dict exists $held [$inst getName]] && [$inst getPlacementStatus] eq "FIRM"} {
    $inst setPlacementStatus PLACED
  }
}
write_db $::env(ECO_RESULTS)/5_1_grt.odb
write_sdc -no_timestamp $::env(ECO_RESULTS)/5_1_grt.sdc
