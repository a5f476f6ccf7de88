# Copies a SPEF with one fault in the first net that reaches PIN (INSTANCE:PORT)
# usage: tclsh scripts/phys/spef_fault.tcl drop|slow PIN IN.spef OUT.spef
# drop leaves the net out; slow sets each of its resistors to 100 kOhm.

lassign $argv fault target in_path out_path
if {$fault ni {drop slow} || $out_path eq ""} {
  puts "usage: spef_fault.tcl drop|slow PIN IN.spef OUT.spef"
  exit 1
}
set in [open $in_path]
set out [open $out_path w]
set section {}
set found ""
set done 0
set names [dict create]
set in_map 0
set resistance 100000.0

# Pins may name their instance through the name map.
proc pin_name {text} {
  global names
  if {[regexp {^(\*\d+)(:.*)?$} $text -> key rest] && [dict exists $names $key]} {
    return [string map {\\ {}} [dict get $names $key]]$rest
  }
  return [string map {\\ {}} $text]
}

proc flush_section {} {
  global section out found fault done target resistance
  set hit 0
  if {!$done} {
    foreach line $section {
      if {[regexp {^\*[IP] (\S+) } $line -> pin] && [pin_name $pin] eq $target} {
        set hit 1
      }
    }
  }
  if {$hit} {
    set done 1
    regexp {^\*D_NET (\S+)} [lindex $section 0] -> found
    if {$fault eq "drop"} {
      set section {}
      return
    }
    set in_res 0
    set edited {}
    foreach line $section {
      if {[string match {\*RES*} $line]} {
        set in_res 1
      } elseif {[string match {\*END*} $line]} {
        set in_res 0
      } elseif {$in_res && [regexp {^(\d+ \S+ \S+) \S+$} $line -> head]} {
        set line "$head $resistance"
      }
      lappend edited $line
    }
    set section $edited
  }
  foreach line $section {
    puts $out $line
  }
  set section {}
}

while {[gets $in line] >= 0} {
  if {[regexp {^\*R_UNIT (\S+) (K?OHM)} $line -> scale unit]} {
    set resistance [expr {100000.0 / ($scale * ($unit eq "KOHM" ? 1000.0 : 1.0))}]
  }
  if {[string match {\*NAME_MAP*} $line]} {
    set in_map 1
  } elseif {$in_map && [regexp {^(\*\d+) (\S+)$} $line -> key name]} {
    dict set names $key $name
  } elseif {$in_map && [string match {\**} $line]} {
    set in_map 0
  }
  if {[string match {\*D_NET *} $line]} {
    flush_section
    lappend section $line
  } elseif {[llength $section]} {
    lappend section $line
    if {[string match {\*END*} $line]} {
      flush_section
    }
  } else {
    puts $out $line
  }
}
flush_section
close $in
close $out
if {$found eq ""} {
  puts "spef_fault: no net reaches $target"
  file delete $out_path
  exit 1
}
puts "spef_fault: $fault net $found at $target"
