# ECO on a routed database, written as 6_1_fill of the ECO variant
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_ODB)
set block [ord::get_db_block]
set_thread_count $::env(NUM_CORES)

# Timing with the extracted parasitics
# The port budgets count from the registers' mean clock arrival, so the
# constraints are read again once the parasitics give that arrival.
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SPEF)
}
set_propagated_clock [all_clocks]
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
report_check_types -max_slew -max_capacitance -violators
report_worst_slack -max
report_worst_slack -min
utl::info FLW 976 "ECO before repair: [sta::max_slew_violation_count] slew and\
  [sta::max_capacitance_violation_count] capacitance violations."

# Routing layers and capacity
if {[env_var_exists_and_non_empty FASTROUTE_TCL]} {
  source $::env(FASTROUTE_TCL)
} else {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}
# Incremental CUGR crashes when it writes its congestion back to the database,
# and a full CUGR route of the routed top leaves nets without guides
# (GRT-0076), so the changed nets are routed incrementally by FastRoute.
set grt_flags [lsearch -all -inline -regexp [env_var_or_empty GLOBAL_ROUTE_ARGS] \
  {^-(allow_congestion|verbose)$}]

# Placed cells keep their sites
# The legalizer would otherwise shift the neighbours of every new buffer, and
# on the top it would pull the channel repeaters off their slice pins.
remove_fillers
set held [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus FIRM
    dict set held [$inst getName] 1
  }
}

# Cells and places before the repair
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# Access points for the global router, as in the route stage
pin_access

global_route -start_incremental {*}$grt_flags

# Edits of the level ahead of the repair
# An edit lists in ::eco_nets the nets whose wires must be routed again. It
# runs inside the incremental route, so that their guides are made again.
set ::eco_nets {}
if {[env_var_exists_and_non_empty ECO_EDIT_TCL]} {
  source $::env(ECO_EDIT_TCL)
}

# Design rules in every mode
# The constraints hold scan_en and test_mode at their mode values, and a net
# with a constant driver gets no slew repair. The case values are dropped for
# the design repair and come back with the constraints for the hold repair.
unset_case_analysis [all_inputs]
set slew_margin 0
if {[env_var_exists_and_non_empty ECO_SLEW_MARGIN]} {
  set slew_margin $::env(ECO_SLEW_MARGIN)
}
repair_design -slew_margin $slew_margin

# Nets still over the slew limit
# repair_design judges its own buffers by wire load models here (EST-0027),
# and it left a 111-load net of the index unpacker at 326 ps at FF
# (signoff-slice-10). The loads of such a net are split in two across its
# longer side, and the half away from the driver gets a buffer of its own:
# the driver's size, or the level's plain buffer behind a logic gate.
set split 0
if {[sta::max_slew_violation_count] > 0} {
  set limit [expr {[sta::max_slew_check_limit] * (1.0 - $slew_margin / 100.0)}]
  set candidates {}
  foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && ![$net isSpecial] && [$net getITermCount] > 8} {
      lappend candidates $net
    }
  }
  foreach net $candidates {
    set sta_net [get_nets -quiet [string map {[ \\[ ] \\]} [$net getName]]]
    if {![llength $sta_net]} {
      continue
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    set worst 0.0
    set loads {}
    foreach pin [get_pins -of_objects $sta_net -filter "direction == input"] {
      set worst [expr {max($worst, [get_property $pin slew_max])}]
      lappend loads [list $pin {*}[lrange [[sta::sta_to_db_pin $pin] getAvgXY] 1 2]]
    }
    if {$driver eq "NULL" || [llength $loads] < 8 || $worst <= $limit} {
      continue
    }
    lassign [$driver getAvgXY] - driver_x driver_y
    set xs [lmap load $loads {lindex $load 1}]
    set ys [lmap load $loads {lindex $load 2}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
      >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set order [lsort -real -index $axis $loads]
    set half [expr {[llength $order] / 2}]
    set low [lrange $order 0 [expr {$half - 1}]]
    set high [lrange $order $half end]
    set driver_at [expr {$axis == 1 ? $driver_x : $driver_y}]
    set low_at [lindex $low [expr {[llength $low] / 2}] $axis]
    set high_at [lindex $high [expr {[llength $high] / 2}] $axis]
    set far [expr {abs($low_at - $driver_at) > abs($high_at - $driver_at) ? $low : $high}]
    set sum_x 0.0
    set sum_y 0.0
    foreach load $far {
      set sum_x [expr {$sum_x + [lindex $load 1]}]
      set sum_y [expr {$sum_y + [lindex $load 2]}]
    }
    set master [[$driver getInst] getMaster]
    if {![string match BUF* [$master getName]]} {
      set master [[ord::get_db] findMaster [lindex $::env(SCAN_BUFFER) 0]]
    }
    set location [list [ord::dbu_to_microns [expr {round($sum_x / [llength $far])}]] \
      [ord::dbu_to_microns [expr {round($sum_y / [llength $far])}]]]
    insert_buffer -buffer_cell [$master getName] -net $sta_net \
      -load_pins [lmap load $far {lindex $load 0}] -location $location \
      -buffer_name eco_split_$split -net_name eco_split_${split}_net
    utl::info FLW 984 "[$net getName]: [llength $far] of [llength $loads] loads at\
      [format %.1f $worst] ps split off behind eco_split_$split at $location"
    incr split
  }
}
utl::info FLW 985 "ECO: $split nets over the slew limit split."
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]

# Setup, then hold, with the extracted parasitics
# The slice's last setup miss came from the clock leaf step after the
# tree's repair (signoff-slice-7), so only the routed database shows it.
repair_timing -setup -setup_margin 0
# Hold is repaired with a margin (ECO_HOLD_MARGIN, ps; 0 if unset), since the
# changed nets are routed again after it: in slice-eco-8 the worst hold read
# +3.26 ps after the repair and -0.01 ps at FF on the routed slice, at a
# scan hop (u_bank/valid[58] SI).
if {![env_var_exists_and_non_empty ECO_SKIP_HOLD]} {
  repair_timing -hold -hold_margin [expr {[env_var_exists_and_non_empty ECO_HOLD_MARGIN] ? $::env(ECO_HOLD_MARGIN) : 0}]
}
report_worst_slack -max
report_worst_slack -min

# A resized cell may no longer fit between its neighbours, so it is released
set released {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $held $name]
      && [[$inst getMaster] getName] ne [lindex [dict get $before $name] 1]} {
    $inst setPlacementStatus PLACED
    lappend released $inst
  }
}
detailed_placement
check_placement -verbose
set shift 0
foreach inst $released {
  lassign [lindex [dict get $before [$inst getName]] 0] x y
  lassign [$inst getLocation] new_x new_y
  set shift [expr {max($shift, abs($new_x - $x) + abs($new_y - $y))}]
}
utl::info FLW 979 "ECO: [llength $released] resized cells released to the legalizer,\
  moved by at most [ord::dbu_to_microns $shift] um."

# Nets of new, moved or resized cells
proc take_up_nets {taken_name inst} {
  upvar $taken_name taken
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      dict set taken [$net getName] $net
    }
  }
}
set taken [dict create]
set changed {}
set rows [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set box [$inst getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
  set now [list [$inst getLocation] [[$inst getMaster] getName]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} {
    continue
  }
  lappend changed $inst
  take_up_nets taken $inst
}

# Nets of the cells next to them
# The router keeps every wire that it did not take up through its first three
# passes, so a spacing error between a new pin and a neighbour's wiring would
# stand until the later passes, which rip up only around errors.
set margin [ord::microns_to_dbu 0.1]
foreach inst $changed {
  set box [$inst getBBox]
  foreach neighbour [dict get $rows [$box yMin]] {
    lassign $neighbour x_min x_max other
    if {$x_min <= [$box xMax] + $margin && $x_max >= [$box xMin] - $margin
        && ![[$other getMaster] isBlock]} {
      take_up_nets taken $other
    }
  }
}
foreach net $::eco_nets {
  if {[$net getWire] ne "NULL"} {
    dict set taken [$net getName] $net
  }
}
set changed_nets [dict size $taken]

# Nets that the route stage left with a violation
# The router's own passes stop around them, so they are routed again here.
set violating 0
if {[info exists ::env(ECO_DRC_REPORT)] && [file exists $::env(ECO_DRC_REPORT)]} {
  set report [open $::env(ECO_DRC_REPORT)]
  foreach line [split [read $report] \n] {
    foreach {- name} [regexp -all -inline {net:(\S+)} $line] {
      set net [$block findNet $name]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL" && ![dict exists $taken $name]} {
        dict set taken $name $net
        incr violating
      }
    }
  }
  close $report
}
utl::info FLW 974 "ECO: $violating nets with a violation of the route stage taken up."

# Nets with a wire joint on a gcell line over one of their own pins
# The router takes every such pin into the tile that ends on that line, even
# when all of the pin's access points lie in the next tile, and then stops
# with DRT-1231. The joints are left by the tile boundaries of the first
# route, so these nets are routed again from their guides.
set grid [$block getGCellGrid]
foreach x [$grid getGridX] {
  set grid_x($x) 1
}
foreach y [$grid getGridY] {
  set grid_y($y) 1
}
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $taken [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set joints {}
  $decoder begin $wire
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      lassign [$decoder getPoint] x y
      if {[info exists grid_x($x)] || [info exists grid_y($y)]} {
        lappend joints $x $y
      }
    }
  }
  if {![llength $joints]} {
    continue
  }
  foreach term [concat [$net getITerms] [$net getBTerms]] {
    set box [$term getBBox]
    foreach {x y} $joints {
      if {$x >= [$box xMin] && $x <= [$box xMax]
          && $y >= [$box yMin] && $y <= [$box yMax]} {
        dict set taken [$net getName] $net
      }
    }
  }
}
utl::info FLW 977 "ECO: wires of [dict size $taken] nets taken up,\
  [expr {[dict size $taken] - $changed_nets}] of them for joints on gcell lines."

dict for {name net} $taken {
  odb::dbWire_destroy [$net getWire]
}
global_route -end_incremental {*}$grt_flags

# Detailed route of the taken-up nets, with the options of the route stage
set drt_args {}
append_env_var drt_args dbProcessNode -db_process_node 1
append_env_var drt_args OR_SEED -or_seed 1
append_env_var drt_args OR_K -or_k 1
append_env_var drt_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var drt_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var drt_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var drt_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var drt_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -drc_report_iter_step 1 \
  -verbose 1 {*}$drt_args
set violations [drt::detailed_route_num_drvs]

filler_placement $::env(FILL_CELLS)
global_connect
foreach inst [$block getInsts] {
  if {[dict exists $held [$inst getName]] && [$inst getPlacementStatus] eq "FIRM"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

write_db $::env(ECO_RESULTS)/6_1_fill.odb
write_sdc -no_timestamp $::env(ECO_RESULTS)/6_1_fill.sdc
if {$violations > 0 || ![design_is_routed]} {
  utl::error FLW 978 "ECO: detailed route left $violations violations or open nets."
}
