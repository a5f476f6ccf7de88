# Paths under one of the top's shift-mode bounds on the test controls
# (sdc/pdi_top_shift.sdc: set_max_delay 10000 -from CLOCK -through
# {scan_en test_mode} -to OTHER), counted with that search alone in a fresh
# session.
#
# In OpenSTA, a path search with -through that follows one without -through
# in the same session finds no path (seen on top-eco-21: -from core_clk
# -through the test controls -to fab_clk gives 87 endpoints as a session's
# first search and 0 right after -from core_clk -to fab_clk), so each bound
# is counted in a session of its own.
#
# usage: openroad -exit scripts/phys/check_exception_paths.tcl, with
#   EXC_ODB      the routed top (sign-off's layout/final.odb)
#   EXC_LIBS     Liberty of the slow corner, the slice's view among them
#   EXC_SDC      the shift constraints
#   EXC_FROM, EXC_TO  the launch and capture clocks
#   EXC_THROUGH  the ports the bound goes through
# It passes when at least one endpoint has such a path and every such path
# is a path-delay check, and fails otherwise, also when it cannot run.

foreach name {EXC_ODB EXC_LIBS EXC_SDC EXC_FROM EXC_TO EXC_THROUGH} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL check-exception-paths: $name is not set"
    exit 1
  }
}
if {[catch {
  foreach lib $::env(EXC_LIBS) {
    read_liberty $lib
  }
  read_db $::env(EXC_ODB)
  set ::clock_tree_built 1
  source $::env(EXC_SDC)
  set from [get_clocks $::env(EXC_FROM)]
  set to [get_clocks $::env(EXC_TO)]
  set through [get_ports $::env(EXC_THROUGH)]
  if {[llength $from] != 1 || [llength $to] != 1 || [llength $through] == 0} {
    error "clocks $::env(EXC_FROM), $::env(EXC_TO) or ports $::env(EXC_THROUGH) not found"
  }
  set ends [sta::find_timing_paths -path_delay max -group_path_count 10000000 \
    -from $from -through $through -to $to]
} message]} {
  puts "FAIL check-exception-paths: $message"
  exit 1
}
set other 0
foreach end $ends {
  if {![$end is_path_delay]} {
    incr other
  }
}
set label "-from $::env(EXC_FROM) -through {$::env(EXC_THROUGH)} -to $::env(EXC_TO)"
if {[llength $ends] == 0} {
  puts "FAIL check-exception-paths: $label: no path"
  exit 1
}
if {$other} {
  puts "FAIL check-exception-paths: $label: $other of [llength $ends] endpoints are not under a path-delay bound"
  exit 1
}
puts "PASS check-exception-paths: $label: [llength $ends] endpoints, all under a path-delay bound"
report_checks -path_delay max -from $from -through $through -to $to -format end -group_path_count 3
