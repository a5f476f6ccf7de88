# Flat timing of pdi_top with its slices as netlists, one mode and corner per session
# usage: sta -exit scripts/phys/flat_session.tcl, with FLAT_* set as in mk/phys_checks.mk

foreach name {FLAT_MODE FLAT_CORNER FLAT_SDC FLAT_LIBS FLAT_TOP_NETLIST FLAT_SLICE_NETLIST \
  FLAT_TOP_SPEF FLAT_SLICE_SPEF FLAT_SLICES FLAT_OUT} {
  if {![info exists ::env($name)]} {
    puts "flat_session: $name is not set"
    exit 1
  }
}
set out $::env(FLAT_OUT)
file mkdir $out
file delete -force $out/figures.txt $out/figures.part $out/ports.tsv

# Design
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
read_verilog $::env(FLAT_TOP_NETLIST)
read_verilog $::env(FLAT_SLICE_NETLIST)
link_design pdi_top
foreach slice $::env(FLAT_SLICES) {
  if {[get_cells -quiet $slice] eq "" || [get_property [get_cells $slice] is_hierarchical] != 1} {
    puts "flat_session: $slice is not a hierarchical instance of the slice netlist"
    exit 1
  }
}

# Parasitics go in before the constraints, so that the mean clock arrival
# behind each port budget is measured on the wires.
read_spef $::env(FLAT_TOP_SPEF)
foreach slice $::env(FLAT_SLICES) {
  read_spef -path $slice $::env(FLAT_SLICE_SPEF)
}

# Pin helpers
proc value {pin property} {
  set text [get_property $pin $property]
  if {$text eq "" || ![string is double -strict $text] || abs($text) > 1e20} {
    return ""
  }
  return $text
}

proc leaf_pins {pin} {
  set found {}
  set iterator [$pin connected_pin_iterator]
  while {[$iterator has_next]} {
    set other [$iterator next]
    if {![get_property $other is_hierarchical]} {
      lappend found $other
    }
  }
  $iterator finish
  return $found
}

proc inside {pin slice} {
  return [string match "$slice/*" [get_full_name $pin]]
}

# A top port drives the net when it is an input and loads it when an output.
proc drives {pin} {
  set direction [get_property $pin direction]
  if {[get_property $pin is_port]} {
    return [expr {$direction in {input bidirect}}]
  }
  return [expr {$direction in {output bidirect tristate}}]
}

# Constraints
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $::env(FLAT_MODE)
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# OpenSTA passes no rising edge through a clock gate whose test enable is held
# at 1, which leaves every gated register of shift untimed. test_mode drives
# nothing but those test enables, so it is left free here and both gate
# states are timed. The slice pins that it holds stay constants for the port
# budgets, as they are in func.
set mode_held [dict create]
if {$::env(FLAT_MODE) eq "shift"} {
  foreach slice $::env(FLAT_SLICES) {
    foreach pin [get_pins $slice/*] {
      foreach leaf [leaf_pins $pin] {
        if {[sta::pin_sim_logic_value $leaf] in {0 1}} {
          dict set mode_held [get_full_name $pin] [sta::pin_sim_logic_value $leaf]
        }
      }
    }
  }
  unset_case_analysis [get_ports test_mode]
}

# The top's constraints derate only its own SRAM master, so the slices' other
# SRAM gets the 10% of the slice constraints here.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_64x28]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_64x28]

# Timing
report_parasitic_annotation -report_unannotated > $out/annotation.rpt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew cap fanout} -digits 1 > $out/setup.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew cap fanout} -digits 1 > $out/hold.rpt
report_check_types -max_slew -max_capacitance -violators > $out/electrical.rpt

set figures [open $out/figures.part w]
proc figure {name value} {
  global figures
  puts $figures "$name $value"
}
figure mode $::env(FLAT_MODE)
figure corner $::env(FLAT_CORNER)
figure setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
figure setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
figure hold_wns [sta::time_sta_ui [sta::worst_slack_cmd min]]
figure hold_tns [sta::time_sta_ui [sta::total_negative_slack_cmd min]]

# Unannotated drivers
# CTS dummy loads and unused input ports drive no load, so they are counted
# apart. Every other driver must have its net's parasitics.
set annotation [open $out/annotation.rpt]
set lines [split [read $annotation] \n]
close $annotation
set unannotated ""
set partial ""
set listed {}
set section ""
set stray 0
foreach line $lines {
  if {[regexp {^Found (\d+) unannotated drivers} $line -> unannotated]} {
    set section unannotated
  } elseif {[regexp {^Found (\d+) partially unannotated drivers} $line -> partial]} {
    set section partial
  } elseif {[regexp {^ (\S+)$} $line -> name] && $section ne ""} {
    lappend listed [list $section $name]
  } elseif {[regexp {^  +\S+$} $line] && $section eq "partial"} {
    # The unannotated loads of the driver above
  } elseif {[string trim $line] ne ""} {
    set stray 1
  }
}
proc load_count {pin} {
  set count 0
  set iterator [$pin connected_pin_iterator]
  while {[$iterator has_next]} {
    set other [$iterator next]
    if {![get_property $other is_hierarchical] && ![drives $other]} {
      incr count
    }
  }
  $iterator finish
  return $count
}
set missing {}
set dangling 0
foreach entry $listed {
  lassign $entry section name
  set pin [get_pins -quiet $name]
  if {$pin eq "" && [get_ports -quiet $name] ne ""} {
    set pin [sta::get_port_pin [get_ports $name]]
  }
  if {$pin ne "" && $section eq "unannotated" && [load_count $pin] == 0} {
    incr dangling
  } else {
    lappend missing $name
  }
}
if {$stray || $unannotated eq "" || $partial eq "" || [llength $listed] != $unannotated + $partial} {
  figure unannotated unparsed
} else {
  figure unannotated [llength $missing]
}
figure unannotated_without_load $dangling
figure unannotated_names [lrange $missing 0 9]

# Five worst paths of each side over all path groups
foreach {side delay} {setup max hold min} {
  set paths {}
  foreach path [find_timing_paths -path_delay $delay -group_path_count 5 -endpoint_path_count 1 -sort_by_slack] {
    lappend paths [list [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
  set index 0
  foreach path [lrange [lsort -real -index 0 $paths] 0 4] {
    figure "${side}_path_[incr index]" $path
  }
}

# Paths across a slice boundary
# Each endpoint's worst path counts once. It crosses when one of its pins
# lies in another level than its startpoint, so a path from a slice through
# the bend back into the same slice counts too.
proc level_of {name} {
  foreach slice $::env(FLAT_SLICES) {
    if {[string match "$slice/*" $name]} {
      return $slice
    }
  }
  return top
}
foreach {side delay} {setup max hold min} {
  set total 0
  set crossing 0
  set failing 0
  set worst ""
  foreach path [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 \
      -unique_paths_to_endpoint] {
    incr total
    set level [level_of [get_full_name [get_property $path startpoint]]]
    set crosses 0
    foreach point [get_property $path points] {
      if {[level_of [get_full_name [get_property $point pin]]] ne $level} {
        set crosses 1
        break
      }
    }
    if {!$crosses} {
      continue
    }
    incr crossing
    set slack [get_property $path slack]
    if {$slack < 0} {
      incr failing
    }
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  figure ${side}_crossing "$crossing $failing [expr {$worst eq "" ? "none" : [format %.1f $worst]}] $total"
}

# Clocks at the registers
# The latency helper of the constraints finds each register's active edge.
# A register that it leaves out, other than an SRAM, sees no clock on that
# edge and is timed neither as launch nor as capture.
set srams {fakeram_256x128 fakeram7_64x28}
set latencies [::clock_arrival::latencies $srams]
set clocked {}
dict for {clock pins} $latencies {
  dict for {pin corners} $pins {
    dict set clocked [get_full_name $pin] 1
  }
}
set unclocked {}
foreach pin [sta::all_registers -clock_pins] {
  if {[[[$pin instance] cell] name] ni $srams && ![dict exists $clocked [get_full_name $pin]]} {
    lappend unclocked [get_full_name $pin]
  }
}
figure registers_clocked [dict size $clocked]
figure registers_without_clock [llength $unclocked]
figure registers_without_clock_names [lrange $unclocked 0 4]

# Slice ports
# Mean clock arrival at each slice's registers, midway between early and late
# as the port budgets count it
set sums {}
dict for {clock pins} $latencies {
  dict for {pin corners} $pins {
    set slice [lindex [split [get_full_name $pin] /] 0]
    dict for {corner seconds} $corners {
      dict lappend sums $clock,$slice [sta::time_sta_ui $seconds]
    }
  }
}
set ports [open $out/ports.tsv w]
puts $ports "slice\tpin\tdirection\tperiod\tmean\tsetup_time\thold_time\tconstant\tat"
foreach slice $::env(FLAT_SLICES) {
  if {![dict exists $sums core_clk,$slice]} {
    puts "flat_session: no registers of $slice on core_clk"
    exit 1
  }
  set arrivals [dict get $sums core_clk,$slice]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  figure "mean_arrival_$slice" [format "%.2f %d" $mean [llength $arrivals]]
}

# Input pin: latest arrival at the slice's own loads and earliest at the top's
# driver, so both bounds hold the wire to the pin against the slice.
# Output pin: the top's requirement at its loads, carried back to the slice's
# driver by the wire delay for setup and taken at the loads for hold.
set period [get_property [get_clocks core_clk] period]
foreach slice $::env(FLAT_SLICES) {
  set arrivals [dict get $sums core_clk,$slice]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  foreach pin [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} [get_pins $slice/*]] {
    set name [get_full_name $pin]
    set direction [get_property $pin direction]
    if {[string match */core_clk $name]} {
      continue
    }
    set leaves [leaf_pins $pin]
    set latest ""
    set second ""
    set from ""
    set constant ""
    if {[dict exists $mode_held $name]} {
      set constant [dict get $mode_held $name]
    }
    foreach leaf $leaves {
      if {[sta::pin_sim_logic_value $leaf] in {0 1}} {
        set constant [sta::pin_sim_logic_value $leaf]
      }
    }

    # An output whose every load outside is a gate that the mode holds (a
    # chain output of func, behind its test_mode gate) has no path to time.
    if {$constant eq "" && $direction eq "output"} {
      set held 0
      set free 0
      foreach leaf $leaves {
        if {[inside $leaf $slice] || [drives $leaf]} {
          continue
        }
        if {[get_property $leaf is_port]} {
          incr free
          continue
        }
        set outputs [get_pins -quiet -of_objects [get_cells -quiet -of_objects $leaf] -filter "direction == output"]
        set open [expr {![llength $outputs]}]
        foreach output $outputs {
          if {[sta::pin_sim_logic_value $output] ni {0 1}} {
            set open 1
          }
        }
        if {$open} {
          incr free
        } else {
          incr held
        }
      }
      if {$held && !$free} {
        set constant gated
      }
    }
    if {$direction eq "input"} {
      foreach leaf $leaves {
        foreach rf {rise fall} {
          if {[inside $leaf $slice] && ![drives $leaf]} {
            set time [value $leaf arrival_max_$rf]
            if {$time ne "" && ($latest eq "" || $time > $latest)} {
              set latest $time
              set from [get_full_name $leaf]
            }
          } elseif {![inside $leaf $slice] && [drives $leaf]} {
            set time [value $leaf arrival_min_$rf]
            if {$time ne "" && ($second eq "" || $time < $second)} {
              set second $time
            }
          }
        }
      }
    } else {
      set drivers {}
      foreach leaf $leaves {
        if {[inside $leaf $slice] && [drives $leaf]} {
          lappend drivers $leaf
        }
      }
      foreach leaf $leaves {
        if {[inside $leaf $slice] || [drives $leaf]} {
          continue
        }
        foreach rf {rise fall} {
          set slack [value $leaf slack_max_$rf]
          foreach driver $drivers {
            set launch [value $driver arrival_max_$rf]
            if {$slack ne "" && $launch ne ""} {
              set required [expr {$launch + $slack}]
              if {$latest eq "" || $required < $latest} {
                set latest $required
                set from [get_full_name $leaf]
              }
            }
          }
          set slack [value $leaf slack_min_$rf]
          set arrival [value $leaf arrival_min_$rf]
          if {$slack ne "" && $arrival ne ""} {
            set required [expr {$arrival - $slack}]
            if {$second eq "" || $required > $second} {
              set second $required
            }
          }
        }
      }
    }
    puts $ports [join [list $slice [lindex [split $name /] end] $direction $period \
      [format %.2f $mean] $latest $second $constant $from] \t]
  }
}
close $ports
figure complete 1
close $figures
file rename -force $out/figures.part $out/figures.txt
puts "flat_session: $::env(FLAT_MODE) $::env(FLAT_CORNER) done"
