# ECO of the routed top: repair with the extracted parasitics, then a full
# route of the repaired placement in the variant eco
#
# The incremental route of the slice's ECO does not serve the top: its
# incremental global route is FastRoute's, which took the rerouted nets onto
# M6 jogs over slice 1, and the router stalled at 455 violations (top-eco-6).
# Here the repair reads the routed top's parasitics, legalizes only its new
# and resized cells, and then takes up every signal and clock wire, so that
# the flow's own global route (CUGR) and detailed route run again on the
# whole top, as in the base variant.
#
# Environment:
#   ECO_ODB, ECO_SPEF     routed database and its extracted parasitics
#   ECO_STALE_NETS        file of the nets whose pins an earlier edit changed
#   ECO_SDC, ECO_SHIFT_SDC  constraints of func and shift
#   ECO_RESULTS           results folder of the variant eco
#   ECO_SLEW_MARGIN       percent under the slew limit that repair aims at
#   ECO_SETUP_MARGIN, ECO_HOLD_MARGIN  slack margins of the repair, in ps
# Writes 4_cts.odb and 4_cts.sdc of the variant eco.

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_ODB)
set block [ord::get_db_block]
set_thread_count $::env(NUM_CORES)

# Placed cells keep their sites
# The legalizer would otherwise shift the neighbours of every new buffer and
# pull the channel repeaters off the slice pins. These edits of the database
# come before the parasitics are read: made after, they leave the estimate
# with invalid nets, and the repair stops (EST-0104).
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

# Timing with the extracted parasitics
# The placement estimate is made first, so that the nets the repair changes
# are estimated from their placement; every other net keeps its extracted
# parasitics. Without it, the repair judges its new nets by wire load models
# (EST-0027). The constraints are read again once the parasitics give the
# registers' mean clock arrival, from which the port budgets count.
# The nets that an earlier edit changed are left out of the parasitics read,
# so that they keep the placement estimate.
set spef $::env(ECO_SPEF)
if {[env_var_exists_and_non_empty ECO_STALE_NETS]} {
  set file [open $::env(ECO_STALE_NETS)]
  set stale [dict create]
  foreach name [split [string trim [read $file]] \n] {
    dict set stale [string map {\\ {}} $name] 1
  }
  close $file
  set spef $::env(ECO_RESULTS)/eco_input.spef
  set in [open $::env(ECO_SPEF)]
  set out [open $spef w]
  set map [dict create]
  set skip 0
  set left 0
  while {[gets $in line] >= 0} {
    if {[regexp {^\*D_NET (\S+)} $line - key]} {
      set name [expr {[dict exists $map $key] ? [dict get $map $key] : $key}]
      set skip [dict exists $stale [string map {\\ {}} $name]]
      incr left $skip
    } elseif {!$skip && [regexp {^(\*[0-9]+) (\S+)$} $line - key name]} {
      dict set map $key $name
    }
    if {!$skip} {
      puts $out $line
    } elseif {[string match {\*END*} $line]} {
      set skip 0
    }
  }
  close $in
  close $out
  utl::info FLW 989 "ECO: $left of [dict size $stale] changed nets left out of the parasitics read."
  if {$left != [dict size $stale]} {
    utl::error FLW 994 "ECO: a changed net was not found in $::env(ECO_SPEF)."
  }
}
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
proc eco_report {stage} {
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  utl::info FLW 986 "ECO $stage: [sta::max_slew_violation_count] slew and\
    [sta::max_capacitance_violation_count] capacitance violations."
}
eco_report "before repair"

# Design rules in every mode
# The constraints hold scan_en and test_mode at their mode values, and a net
# with a constant driver gets no slew repair, so the case values are dropped
# for the design repair, which leaves the clock nets to the tree.
unset_case_analysis [all_inputs]
set slew_margin [expr {[env_var_exists_and_non_empty ECO_SLEW_MARGIN] ? $::env(ECO_SLEW_MARGIN) : 0}]
repair_design -slew_margin $slew_margin -cap_margin $slew_margin
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
eco_report "after design repair"

# Setup, then hold in func, then hold of the shift paths
# Func holds scan_en at 0, so the chains' scan inputs are timed only in shift.
set setup_margin [expr {[env_var_exists_and_non_empty ECO_SETUP_MARGIN] ? $::env(ECO_SETUP_MARGIN) : 0}]
set hold_margin [expr {[env_var_exists_and_non_empty ECO_HOLD_MARGIN] ? $::env(ECO_HOLD_MARGIN) : 0}]
# The margins are in the libraries' time unit, ps.
repair_timing -setup -setup_margin $setup_margin -max_buffer_percent 60
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 60
# The shift constraints set no case analysis, so the values of func go first.
unset_case_analysis [get_ports {scan_en test_mode}]
read_sdc $::env(ECO_SHIFT_SDC)
set_propagated_clock [all_clocks]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 60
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
foreach inst [$block getInsts] {
  if {[dict exists $held [$inst getName]] && [$inst getPlacementStatus] eq "FIRM"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose
set added 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    incr added
  } elseif {[[$inst getMaster] getName] ne [lindex [dict get $before $name] 1]} {
    incr resized
  }
}
utl::info FLW 987 "ECO: $added cells added, $resized resized, $released released to the legalizer."

# Every signal and clock wire is taken up for the full route
set taken 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr taken
  }
}
utl::info FLW 988 "ECO: wires of $taken nets taken up for the full route."

# Strips beside the slices of the long leg
# Between the die's west edge and each slice's obstruction, and between the
# obstruction and the leg's east edge, lie strips under 1 um wide that M2 to
# M6 may use. The full route of top-eco-8 ran command bus legs to slices 2
# and 3 up the west strip on M3 and M6 (net11469: 565 um for 147 um between
# its pins, 2.07 ns of slew and -344.0 ps of setup). The slices' pins all lie
# on their south edges, so these strips carry nothing of their own; they are
# closed to M2 to M6, and such wires keep to M7 over the slices.
set tech [ord::get_db_tech]
set die [$block getDieArea]
set strips 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || ![string match u_slice* [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  # Only the slices of the long leg, which reach its west edge
  if {[$box xMin] > 2 * [$block getDbUnitsPerMicron]} {
    continue
  }
  set inset [expr {[$block getDbUnitsPerMicron] / 2}]
  set y1 [expr {[$box yMin] + $inset}]
  set y2 [expr {[$box yMax] - $inset}]
  set west_x [expr {[$box xMin] + 2 * $inset}]
  set east_x [expr {[$box xMax] - 2 * $inset}]
  set leg_x [$box xMax]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMin] >= [$box yMin] && [$row_box yMin] < [$box yMax]} {
      set leg_x [expr {max($leg_x, [$row_box xMax])}]
    }
  }
  set leg_x [expr {max($leg_x, [$box xMax] + $inset)}]
  foreach layer {M2 M3 M4 M5 M6} {
    odb::dbObstruction_create $block [$tech findLayer $layer] [$die xMin] $y1 $west_x $y2
    odb::dbObstruction_create $block [$tech findLayer $layer] $east_x $y1 $leg_x $y2
    incr strips 2
  }
}
utl::info FLW 980 "ECO: $strips routing obstructions on the strips beside the long leg's slices."

write_db $::env(ECO_RESULTS)/4_cts.odb
write_sdc -no_timestamp $::env(ECO_RESULTS)/4_cts.sdc
