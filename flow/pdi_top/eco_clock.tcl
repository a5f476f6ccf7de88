# Clock ECO on the routed top of the variant eco3, written as 5_1_grt of the
# variant eco4: branches of the register tree whose port registers are
# clocked late take their input from an earlier point of the tree, each
# branch buffer in its place. Every net that the stage leaves unchanged
# keeps its wires; the changed nets are routed again.
#
# The taps are chosen outside the flow, each timed alone in a fresh
# single-corner session on the routed database and its extraction, with
# the changed nets estimated from their placement (runs/sixteenth_pass.rst):
# in this session the arrivals after the edits read up to 90 ps earlier
# than in a fresh session, so the session's own figures after the edits
# are reported only. Skew is read as sign-off reads it: each register's
# latency midway between early and late, against the mean over every
# register of the clock at that corner (the procedures of the constraints'
# helper, which the SDC sources), the worst corner of the session.
#
# The same script, with no taps and the repair on, repairs the routed
# database of the clock ECO on its own extraction (variant eco5): in a
# session with two corners the nets estimated from their placement come
# out short, so the repair is not run in the session that moves the clock.
#
# Settings:
#   CLOCK_ECO_TAPS    pairs of a branch buffer and the clock net that feeds it
#   CLOCK_ECO_REPAIR  1 to repair design rules, setup and hold
#   CLOCK_ECO_SLEW_MARGIN, CLOCK_ECO_SETUP_MARGIN, CLOCK_ECO_HOLD_MARGIN  margins of the repair

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(TOP_FLOW)/eco_procs.tcl
set eco_name "ECO clock"
read_db $::env(ECO_ODB)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set_thread_count $::env(NUM_CORES)

eco_read_parasitics {}
set_dont_use $::env(DONT_USE_CELLS)
eco_report "before the edits"

# Port registers: the first registers after an input and the last before
# an output
set port_regs [dict create]
foreach cell [concat \
    [get_fanout -from [all_inputs -no_clocks] -endpoints_only -flat -only_cells] \
    [get_fanin -to [all_outputs] -startpoints_only -flat -only_cells]] {
  dict set port_regs [string map {\\ {}} [get_full_name $cell]] 1
}

# Each register's distance from the clock's mean, in ps: the largest over
# the session's corners (positive late, negative early)
proc eco_offsets {} {
  lassign [::clock_arrival::measure core_clk] name pins means
  set offsets [dict create]
  dict for {pin corners} $pins {
    set worst 0.0
    dict for {corner time} $corners {
      set off [sta::time_sta_ui [expr {$time - [dict get $means $corner]}]]
      if {abs($off) > abs($worst)} {
        set worst $off
      }
    }
    dict set offsets [string map {\\ {}} [sta::get_full_name $pin]] $worst
  }
  return $offsets
}
# The latest and the earliest port register
proc eco_port_report {stage} {
  set late {0.0 {}}
  set early {0.0 {}}
  dict for {pin off} [eco_offsets] {
    if {![dict exists $::port_regs [regsub {/[^/]+$} $pin {}]]} {
      continue
    }
    if {$off > [lindex $late 0]} {
      set late [list $off $pin]
    }
    if {$off < [lindex $early 0]} {
      set early [list $off $pin]
    }
  }
  utl::info FLW 1030 [format "%s %s: latest port register %s at %+.1f ps, earliest %s at %+.1f ps from the mean." \
    $::eco_name $stage [lindex $late 1] [lindex $late 0] [lindex $early 1] [lindex $early 0]]
}
eco_port_report "before the edits"

# Placed cells keep their sites, and the fillers go until the route is
# done.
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
proc eco_net_state {} {
  set state [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [$inst getLocation] \
        [$inst getOrient] [[$inst getMaster] getName]]
    }
    dict set state [$net getName] [lsort $pins]
  }
  return $state
}
set nets_before [eco_net_state]


# The branches' new taps
set stale [dict create]
set moved 0
foreach {name tap} $::env(CLOCK_ECO_TAPS) {
  set buffer [$block findInst $name]
  set net [$block findNet $tap]
  if {$buffer eq "NULL" || $net eq "NULL" || [$buffer findITerm A] eq "NULL"} {
    utl::error FLW 1031 "$eco_name: no branch buffer $name or clock net $tap."
  }
  if {[$net getSigType] ne "CLOCK"} {
    utl::error FLW 1032 "$eco_name: $tap is no clock net."
  }
  set input [$buffer findITerm A]
  set home [$input getNet]
  $input disconnect
  $input connect $net
  dict set stale [$home getName] 1
  dict set stale $tap 1
  incr moved
  utl::info FLW 1033 "$eco_name: $name fed from $tap, before from [$home getName]."
}
utl::info FLW 1035 "$eco_name: $moved branches fed from new taps."
eco_read_parasitics [dict keys $stale]
eco_port_report "after the edits (this session)"
eco_report "after the edits"

# Design rules, setup, then hold in func and shift, on the extracted
# parasitics of the routed database, with CLOCK_ECO_REPAIR at 1
if {$::env(CLOCK_ECO_REPAIR)} {
  unset_case_analysis [all_inputs]
  repair_design -slew_margin $::env(CLOCK_ECO_SLEW_MARGIN) -cap_margin $::env(CLOCK_ECO_SLEW_MARGIN)
  read_sdc $::env(ECO_SDC)
  set_propagated_clock [all_clocks]
  repair_timing -setup -setup_margin $::env(CLOCK_ECO_SETUP_MARGIN) -max_buffer_percent 60
  repair_timing -hold -hold_margin $::env(CLOCK_ECO_HOLD_MARGIN) -max_buffer_percent 60
  # The shift constraints set no case analysis, so the values of func go first.
  unset_case_analysis [get_ports {scan_en test_mode}]
  read_sdc $::env(ECO_SHIFT_SDC)
  set_propagated_clock [all_clocks]
  repair_timing -hold -hold_margin $::env(CLOCK_ECO_HOLD_MARGIN) -max_buffer_percent 60
  read_sdc $::env(ECO_SDC)
  set_propagated_clock [all_clocks]
  eco_report "after timing repair"
  eco_port_report "after timing repair (this session)"
}

# New and resized cells to legal sites; every other cell keeps its own
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $held $name]
      && [[$inst getMaster] getName] ne [lindex [dict get $before $name] 1]} {
    $inst setPlacementStatus PLACED
  }
}
detailed_placement
check_placement -verbose

# Wires of the changed nets are taken up: a net whose pins, cells, places
# or masters changed, and every new net. Every other net keeps its wires.
set nets_after [eco_net_state]
set taken 0
set kept 0
dict for {name pins} $nets_after {
  set net [$block findNet $name]
  if {[$net getWire] eq "NULL"} {
    continue
  }
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
    odb::dbWire_destroy [$net getWire]
    incr taken
  } else {
    incr kept
  }
}
# Guides from a global route after the edits, which routes the nets
# without wires and keeps every other net's guides (the resizer stops with
# RSZ-0074 on a net of the L2 port when it repairs inside an incremental
# global route); the detailed route keeps the wires of every unchanged net.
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
global_route {*}$grt_flags

set added 0
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    incr added
  }
}
utl::info FLW 1038 "$eco_name: $added cells added; wires of $taken nets taken up, of $kept nets kept."
foreach inst [$block getInsts] {
  if {[dict exists $held [$inst getName]] && [$inst getPlacementStatus] eq "FIRM"} {
    $inst setPlacementStatus PLACED
  }
}
write_db $::env(ECO_RESULTS)/5_1_grt.odb
write_sdc -no_timestamp $::env(ECO_RESULTS)/5_1_grt.sdc
