# Judges the slices' port budgets against the flat sessions
# usage: tclsh scripts/phys/check_port_budgets.tcl FLAT_DIR SESSION_DIR...

set failures {}
proc fail {text} {
  global failures
  lappend failures $text
}

# Budgets from the slice's constraints as written by the timer
proc read_budgets {path} {
  if {![file exists $path]} {
    fail "no budgets at $path"
    return {}
  }
  set channel [open $path]
  set budgets [dict create]
  foreach line [split [read $channel] \n] {
    if {[regexp {^create_clock -name (\S+) -period (\S+)} $line -> clock period]} {
      dict set budgets clock $clock period $period
    } elseif {[regexp {^set_clock_uncertainty -(setup|hold) (\S+) (\S+)$} $line -> side value clock]} {
      dict set budgets clock $clock $side $value
    } elseif {[string match set_input_delay* $line] || [string match set_output_delay* $line]} {
      if {![regexp {^set_(input|output)_delay (\S+) -clock \[get_clocks \{(\S+)\}\]((?: -\w+)*) \[get_ports \{(.+)\}\]$} \
          $line -> kind value clock flags ports]} {
        fail "unparsed budget line: $line"
        continue
      }
      set sides [expr {[string match *-min* $flags] ? "min" : [string match *-max* $flags] ? "max" : "min max"}]
      foreach port $ports {
        foreach side $sides {
          # Separate rise and fall values: the tighter one binds.
          set key [list $port $side]
          if {[dict exists $budgets port $key]} {
            set old [lindex [dict get $budgets port $key] 1]
            set value [expr {$side eq "max" ? min($old, $value) : max($old, $value)}]
          }
          dict set budgets port $key [list $clock $value]
        }
      }
    }
  }
  close $channel
  return $budgets
}

proc read_table {path} {
  if {![file exists $path]} {
    return {}
  }
  set channel [open $path]
  set lines [split [string trimright [read $channel] \n] \n]
  close $channel
  set header [split [lindex $lines 0] \t]
  set rows {}
  foreach line [lrange $lines 1 end] {
    set row {}
    foreach key $header value [split $line \t] {
      dict set row $key $value
    }
    lappend rows $row
  }
  return $rows
}

# Port groups of the slice, by the name's first word
proc group_of {pin} {
  set word [lindex [split $pin _\[] 0]
  switch -- $word {
    req {return request}
    rdr {return redirect}
    cmd {return command}
    miss {return miss}
    ret - gnt {return return}
    scan {return [expr {[string match scan_en $pin] ? "control" : "scan"}]}
    default {return control}
  }
}

proc mode_of {dir} {
  if {![file exists $dir/figures.txt]} {
    return ""
  }
  set channel [open $dir/figures.txt]
  set text [read $channel]
  close $channel
  if {![regexp {(?n)^complete 1$} $text] || ![regexp {(?n)^mode (\S+)$} $text -> mode]} {
    return ""
  }
  return $mode
}

set flat [lindex $argv 0]
set sessions [lrange $argv 1 end]
if {![llength $sessions]} {
  fail "no sessions"
}
set overall_margin 1e30

foreach dir $sessions {
  set session [file tail $dir]
  set mode [mode_of $dir]
  set rows [read_table $dir/ports.tsv]
  if {$mode eq "" || ![llength $rows]} {
    fail "$session did not run (see $dir/session.log)"
    continue
  }
  set budgets [read_budgets $flat/budgets_$mode.sdc]
  if {![dict exists $budgets clock core_clk period] || ![dict exists $budgets clock core_clk setup] ||
      ![dict exists $budgets clock core_clk hold]} {
    fail "$session: the slice constraints of $mode give no core_clk period and uncertainty"
    continue
  }
  set slice_clock [dict get $budgets clock core_clk]
  set setup_uncertainty [dict get $slice_clock setup]
  set hold_uncertainty [dict get $slice_clock hold]

  set worst {}
  set groups {}
  set skipped {}
  set untimed {}
  foreach row $rows {
    dict with row {}
    if {abs($period - [dict get $slice_clock period]) > 1e-3} {
      fail "$session: core_clk period $period in the flat run, [dict get $slice_clock period] in the slice constraints"
      break
    }
    if {$constant in {0 1}} {
      dict lappend skipped $slice "$pin (constant $constant)"
      continue
    }
    if {$constant eq "gated"} {
      dict lappend skipped $slice "$pin (behind a held gate)"
      continue
    }
    if {$constant ne ""} {
      fail "$session: $slice/$pin has an unknown constant field '$constant'"
      continue
    }
    foreach {side measured} [list max $setup_time min $hold_time] {
      if {$measured eq ""} {
        dict incr untimed $slice
        dict lappend skipped $slice "$pin (no timed $side path)"
        continue
      }
      if {![dict exists $budgets port [list $pin $side]]} {
        fail "$session: $slice/$pin has no $side budget in the slice constraints"
        continue
      }
      set budget [lindex [dict get $budgets port [list $pin $side]] 1]
      # Outside part of the hop, counted from the slice's mean clock arrival
      if {$direction eq "input"} {
        set outside [expr {$measured - $mean}]
      } elseif {$side eq "max"} {
        set outside [expr {$period - $setup_uncertainty + $mean - $measured}]
      } else {
        set outside [expr {$mean + $hold_uncertainty - $measured}]
      }
      set margin [expr {$side eq "max" ? $budget - $outside : $outside - $budget}]
      set key [list $slice $side]
      if {![dict exists $worst $key] || $margin < [lindex [dict get $worst $key] 0]} {
        dict set worst $key [list $margin $pin $direction $outside $budget $at]
      }
      set key [list $slice [group_of $pin] $side]
      if {![dict exists $groups $key] || $margin < [lindex [dict get $groups $key] 0]} {
        dict set groups $key [list $margin $pin]
      }
      if {$margin < 0} {
        dict incr worst [list $slice over $side]
      }
    }
  }

  foreach slice [lsort -unique [lmap key [dict keys $worst] {lindex $key 0}]] {
    foreach side {max min} {
      if {![dict exists $worst [list $slice $side]]} {
        fail "$session: $slice has no timed $side pin"
        continue
      }
      lassign [dict get $worst [list $slice $side]] margin pin direction outside budget at
      set over [expr {[dict exists $worst [list $slice over $side]] ? [dict get $worst [list $slice over $side]] : 0}]
      puts [format "port-budgets: %-11s %-8s %s worst %-6s %-26s outside %8.1f ps, budget %s %6.1f, margin %7.1f ps, %d pins over (at %s)" \
        $session $slice [expr {$side eq "max" ? "late " : "early"}] $direction $pin $outside \
        [expr {$side eq "max" ? "at most" : "at least"}] $budget $margin $over $at]
      set overall_margin [expr {min($overall_margin, $margin)}]
      if {$over} {
        fail [format "%s %s %d pins over the %s budget, worst %s %.1f ps" $session $slice $over $side $pin $margin]
      }
    }
    foreach group {request redirect command miss return control scan} {
      set text {}
      foreach side {max min} {
        if {[dict exists $groups [list $slice $group $side]]} {
          lassign [dict get $groups [list $slice $group $side]] margin pin
          lappend text [format "%s margin %7.1f ps (%s)" [expr {$side eq "max" ? "late " : "early"}] $margin $pin]
        }
      }
      if {[llength $text]} {
        puts [format "port-budgets: %-11s %-8s group %-8s %s" $session $slice $group [join $text ", "]]
      }
    }
    if {[dict exists $skipped $slice]} {
      set list [dict get $skipped $slice]
      set constants [llength [lsearch -all $list {*(constant *}]]
      set gated [llength [lsearch -all $list {*(behind a held gate)}]]
      puts [format "port-budgets: %-11s %-8s not judged: %d constant pins, %d pins behind held gates, %d pin sides without a timed path: %s%s" \
        $session $slice $constants $gated [expr {[llength $list] - $constants - $gated}] [lrange $list 0 3] \
        [expr {[llength $list] > 4 ? " ..." : ""}]]
    }
    # Only a pin held constant by case analysis may go unjudged.
    if {[dict exists $untimed $slice]} {
      fail "$session $slice [dict get $untimed $slice] pin sides without a timed path"
    }
  }
}

set figure [expr {$overall_margin < 1e29 ? [format "worst margin %.1f ps" $overall_margin] : "no margin measured"}]
if {[llength $failures]} {
  puts "CHECK port-budgets FAIL $figure; [join [lrange $failures 0 7] {; }][expr {[llength $failures] > 8 ? " ..." : ""}]"
  exit 1
}
puts "CHECK port-budgets PASS $figure over [llength $sessions] sessions"
