# One buffer behind every data input port
# The placer's repair of the test control trees left test_mode driving 13
# clock gate test enables beside its two tree buffers in slice-route-12, and
# sign-off wants a buffer between every port and its logic. An input whose
# net reaches anything but a single buffer gets a buffer at its pin, and the
# loads move behind it. Clock inputs are left to the tree.
set block [ord::get_db_block]
set port_buffer [[ord::get_db] findMaster $::env(ECO_PORT_BUFFER)]
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set added 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in $clock_ports} {
    continue
  }
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net isSpecial]} {
    continue
  }
  set loads [$net getITerms]
  set clock 0
  foreach iterm $loads {
    if {[[$iterm getMTerm] getName] eq "CLK" || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
      set clock 1
    }
  }
  if {$clock || [llength $loads] == 0} {
    continue
  }
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    continue
  }
  set name eco_port_[$bterm getName]
  regsub -all {[\[\]]} $name _ name
  set buffer [odb::dbInst_create $block $port_buffer $name]
  set leg [odb::dbNet_create $block ${name}_net]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $leg
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $leg
  lassign [$bterm getFirstPinLocation] found x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend ::eco_nets $net $leg
  incr added
  utl::info FLW 986 "[$bterm getName]: [llength $loads] loads moved behind port buffer $name."
}
utl::info FLW 987 "ECO: $added port buffers added."
