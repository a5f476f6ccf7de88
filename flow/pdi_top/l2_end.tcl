# L2 port at the short leg's end
# The L2 port belongs beside its pins at the end of the short leg, but global
# placement draws it about 180 um west, toward the slices whose misses and
# fills it serves. Its port paths then missed their 550 ps budgets by up to
# 259 ps at global route (top-grt-5, top-grt-7). A fence made global
# placement diverge (GPL-0304, top-place-9), so the cells are moved into the
# end after global placement instead, each keeping its height and its order
# from west to east, and the legalizer spreads them.
source $::env(TOP_FLOW)/geometry.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set geometry [pdi_top::geometry]
set end_x1 [expr {[lindex [dict get $geometry slices 0] 0] + [dict get $geometry slice_w]}]
set end_x2 [expr {[dict get $geometry die_w] - $pdi_top::edge_x}]
set end_y1 $pdi_top::edge_y
set end_y2 [expr {[dict get $geometry bend_h] - $pdi_top::edge_y}]

set moved 0
set l2_cells {}
foreach inst [$block getInsts] {
  if {![string match u_l2_port/* [$inst getName]] || [$inst isFixed]} {
    continue
  }
  lassign [$inst getLocation] x y
  set x [expr {double($x) / $dbu}]
  set y [expr {double($y) / $dbu}]
  if {$x >= $end_x1} {
    continue
  }
  set width [expr {double([[$inst getMaster] getWidth]) / $dbu}]
  set height [expr {double([[$inst getMaster] getHeight]) / $dbu}]
  set x [expr {$end_x1 + ($end_x2 - $end_x1 - $width) * $x / $end_x1}]
  set y [expr {min(max($y, $end_y1), $end_y2 - $height)}]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  lappend l2_cells $inst
  incr moved
}

# Buffers that global placement put on the L2 port's nets stay where the
# port's cells were, and would pull its wires back west (l2_req_addr[9] ran
# through a buffer at x = 35 um, -162.3 ps, in top-place-12). They are
# removed, through chains of buffers, and the repair after global placement
# buffers those nets again.
set queue $l2_cells
set seen [dict create]
set stale {}
while {[llength $queue]} {
  set queue [lassign $queue inst]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      set cell [$other getInst]
      set name [$cell getName]
      if {[dict exists $seen $name] || [string match u_l2_port/* $name] || [$cell isFixed]} {
        continue
      }
      dict set seen $name 1
      if {[string match BUF* [[$cell getMaster] getName]]} {
        lappend stale $name
        lappend queue $cell
      }
    }
  }
}
if {[llength $stale]} {
  remove_buffers {*}$stale
}
utl::info FLW 976 "L2 port: [llength $stale] buffers of global placement removed from its nets."
utl::info FLW 975 "L2 port: $moved cells moved into the short leg's end, x $end_x1 to $end_x2."
