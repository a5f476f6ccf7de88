# Judges the flat sessions: worst setup and hold slack, TNS and annotation
# usage: tclsh scripts/phys/check_flat_timing.tcl SESSION_DIR...

proc read_figures {dir} {
  set path $dir/figures.txt
  if {![file exists $path]} {
    return {}
  }
  set channel [open $path]
  set figures {}
  foreach line [split [read $channel] \n] {
    if {[regexp {^(\S+) (.*)$} $line -> key value]} {
      dict set figures $key $value
    }
  }
  close $channel
  if {![dict exists $figures complete]} {
    return {}
  }
  return $figures
}

set failures {}
set worst_setup 1e30
set worst_hold 1e30
foreach dir $argv {
  set session [file tail $dir]
  set figures [read_figures $dir]
  if {$figures eq ""} {
    puts "flat-timing: $session has no figures (see $dir/session.log)"
    lappend failures "$session did not run"
    continue
  }
  foreach key {setup_wns setup_tns hold_wns hold_tns unannotated registers_clocked registers_without_clock
      setup_crossing hold_crossing} {
    if {![dict exists $figures $key]} {
      lappend failures "$session has no $key"
      dict set figures $key unparsed
    }
  }
  dict with figures {
    puts [format "flat-timing: %-11s setup WNS %9.1f TNS %11.1f  hold WNS %9.1f TNS %11.1f ps" \
      $session $setup_wns $setup_tns $hold_wns $hold_tns]
    puts [format "flat-timing: %-11s unannotated drivers %s (%s more without load), registers clocked %s, without clock %s" \
      $session $unannotated $unannotated_without_load $registers_clocked $registers_without_clock]
  }
  foreach side {setup hold} {
    lassign [dict get $figures ${side}_crossing] crossing failing worst total
    if {![string is integer -strict $crossing] || ![string is integer -strict $total]} {
      lappend failures "$session $side crossing count unparsed"
      continue
    }
    puts [format "flat-timing: %-11s %-5s %d of %d endpoints have their worst path across a slice boundary, %s failing, worst %s" \
      $session $side $crossing $total $failing $worst]
  }
  foreach side {setup hold} {
    for {set index 1} {[dict exists $figures ${side}_path_$index]} {incr index} {
      lassign [dict get $figures ${side}_path_$index] slack start end
      puts [format "flat-timing: %-11s %-5s %9.1f %s -> %s" $session $side $slack $start $end]
    }
  }
  foreach side {setup hold} {
    set wns [dict get $figures ${side}_wns]
    if {![string is double -strict $wns]} {
      lappend failures "$session $side unparsed"
    } else {
      set worst_$side [expr {min([set worst_$side], $wns)}]
      if {$wns < 0} {
        lappend failures [format "%s %s %.1f ps" $session $side $wns]
      }
    }
  }
  # Warnings of the session, other than the ASAP7 Liberty's timing groups on
  # output pins (STA-1212), point at a link, parasitics or constraint fault.
  set warnings {}
  if {[file exists $dir/session.log]} {
    set channel [open $dir/session.log]
    foreach line [split [read $channel] \n] {
      if {[regexp -nocase {warning|error} $line] && ![regexp {1212} $line]} {
        lappend warnings [string trim $line]
      }
    }
    close $channel
  }
  puts "flat-timing: [format %-11s $session] [llength $warnings] warnings in session.log"
  if {[llength $warnings]} {
    lappend failures "$session [llength $warnings] warnings ([lindex $warnings 0])"
  }
  set unclocked [dict get $figures registers_without_clock]
  if {![string is integer -strict $unclocked]} {
    lappend failures "$session register clocks unparsed"
  } elseif {$unclocked > 0} {
    lappend failures "$session $unclocked registers without a clock on their active edge ([dict get $figures registers_without_clock_names] ...)"
  }
  set unannotated [dict get $figures unannotated]
  if {![string is integer -strict $unannotated]} {
    lappend failures "$session annotation report unparsed"
  } elseif {$unannotated > 0} {
    lappend failures "$session unannotated $unannotated ([dict get $figures unannotated_names])"
  }
}
if {![llength $argv]} {
  lappend failures "no sessions"
}

set figure [format "setup WNS %s, hold WNS %s" \
  [expr {$worst_setup < 1e29 ? [format "%.1f ps" $worst_setup] : "none"}] \
  [expr {$worst_hold < 1e29 ? [format "%.1f ps" $worst_hold] : "none"}]]
if {[llength $failures]} {
  puts "CHECK flat-timing FAIL $figure; [join $failures {; }]"
  exit 1
}
puts "CHECK flat-timing PASS $figure over [llength $argv] sessions, all nets annotated"
