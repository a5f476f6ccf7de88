source $::env(TOP_FLOW)/l2_end.tcl

# Scan chains of the top, then the gates on their outputs
source $::env(COMMON_FLOW)/scan_stitch.tcl

# Chain outputs 8 and 9 end on a flop once stitched; like the slices' chains
# they must read 0 outside test mode, so an AND with test_mode takes the
# place of each port buffer.
set block [ord::get_db_block]
set test_mode [[$block findBTerm test_mode] getNet]
set gate_master [[ord::get_db] findMaster AND2x2_ASAP7_75t_$::env(PRIMARY_VT_TAG)]
foreach spec $::env(SCAN_CHAINS) {
  lassign [split $spec :] clock index
  set port_net [[$block findBTerm scan_out\[$index\]] getNet]
  set driver [driver_of $port_net]
  set buffer [$driver getInst]
  if {![string match BUF* [[$buffer getMaster] getName]]} {
    utl::error FLW 972 "scan_out\[$index\] is not driven by a buffer."
  }
  set chain_end NULL
  foreach term [$buffer getITerms] {
    if {[$term isInputSignal]} {
      set chain_end [$term getNet]
    }
  }
  set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$index"]
  [$gate findITerm A] connect $chain_end
  [$gate findITerm B] connect $test_mode
  lassign [$buffer getLocation] x y
  odb::dbInst_destroy $buffer
  [$gate findITerm Y] connect $port_net
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  utl::info FLW 973 "scan_out\[$index\] gated by test_mode."
}
global_connect
