# Procedures of the top's ECO sessions on a routed database
# A session sets eco_name, which starts its messages.

proc eco_wire_length {net} {
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  set previous {}
  set length 0
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION
        || $op == $odb::dbWireDecoder_SHORT} {
      set previous {}
    } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      set point [$decoder getPoint]
      if {[llength $previous]} {
        set length [expr {$length + abs([lindex $point 0] - [lindex $previous 0])
          + abs([lindex $point 1] - [lindex $previous 1])}]
      }
      set previous $point
    }
  }
  return $length
}

proc eco_filter_spef {stale_nets spef} {
  set stale [dict create]
  foreach name $stale_nets {
    dict set stale [string map {\\ {}} $name] 1
  }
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
  if {$left != [dict size $stale]} {
    utl::error FLW 962 "$::eco_name: $left of [dict size $stale] changed nets found in $::env(ECO_SPEF)."
  }
}

proc eco_read_parasitics {stale_nets} {
  set spef $::env(ECO_RESULTS)/[string map {" " _} [string tolower $::eco_name]]_input.spef
  eco_filter_spef $stale_nets $spef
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
}

proc eco_report {stage} {
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  utl::info FLW 963 "$::eco_name $stage: [sta::max_slew_violation_count] slew and\
    [sta::max_capacitance_violation_count] capacitance violations."
}

proc eco_pin {iterm} {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set pin [get_pins -quiet $name]
  if {![llength $pin]} {
    utl::error FLW 964 "$::eco_name: no timing pin $name."
  }
  return $pin
}

proc eco_net {name} {
  set net [get_nets -quiet $name]
  if {![llength $net]} {
    set net [get_nets -quiet [string map {[ \\[ ] \\]} $name]]
  }
  if {![llength $net]} {
    utl::error FLW 973 "$::eco_name: no timing net $name."
  }
  return $net
}

proc eco_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
