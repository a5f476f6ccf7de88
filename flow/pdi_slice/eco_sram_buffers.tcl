# SRAM clock pins behind a buffer of their own
# In slice-route-12 the leaf that clocks the SRAM of bank half 0 also
# clocked 17 flops next to its buffer, and the long wire to the SRAM's pin
# slowed the buffer's edge so that those flops saw up to 70.8 ps of clock
# slew at typical, against 60 ps (signoff-slice-17). An SRAM clock pin that
# shares its leaf with other sinks moves to a new buffer beside the leaf's
# buffer, on the same input net, so it keeps the same number of stages.
set block [ord::get_db_block]
set buffered 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set iterm [$inst findITerm clk]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    continue
  }
  set leaf [$iterm getNet]
  if {[llength [$leaf getITerms]] <= 2} {
    continue
  }
  set driver [driver_of $leaf]
  if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
    continue
  }
  set trunk [[$driver findITerm A] getNet]
  set name eco_sram_clock_$buffered
  set buffer [odb::dbInst_create $block [$driver getMaster] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $trunk
  [$buffer findITerm Y] connect $net
  $iterm disconnect
  $iterm connect $net
  lassign [$driver getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend ::eco_nets $trunk $leaf $net
  incr buffered
  utl::info FLW 988 "[$inst getName]: clock pin moved from [$leaf getName] to buffer $name."
}
utl::info FLW 989 "ECO: $buffered SRAM clock pins given a buffer of their own."
