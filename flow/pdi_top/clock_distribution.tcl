# core_clk to the slices: a fixed buffer chain, matched, then the register
# tree brought to the slices' insertion
#
# The tree builder left the branches to slices 2 and 3 as bare M7 (322 and
# 162 ps of slew at typical in top-route-1), because no cell can sit over a
# slice. So the slices get their own distribution from the clock entry. A
# trunk runs north through the bend with one buffer in each channel, and each
# channel has a leaf buffer under its slice's clock pin. Slice 0 is reached
# through the bend and the spine. Delay buffers in front of the early leaves
# bring the four pins to the latest one, and a delay chain in front of the
# register tree brings the top's registers to the slices' own mean insertion.
# The wires of the distribution are routed twice spaced on M5
# to M7.
source $::env(TOP_FLOW)/geometry.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set geometry [pdi_top::geometry]
set db [ord::get_db]
set ::pdi_top::site_width [[lindex [$block getRows] 0] getSpacing]

set trunk_master [$db findMaster BUFx12_ASAP7_75t_L]
set leaf_master [$db findMaster BUFx8_ASAP7_75t_L]
set delay_master [$db findMaster BUFx2_ASAP7_75t_L]
set chain_master [$db findMaster BUFx12_ASAP7_75t_L]

# Twice spaced on M5 to M7, at the normal width: a double-width wire meets its
# vias and pins with jogs that the kit's rect-only rule forbids (57 router
# violations on M4 in top-route-2, 72 on M5 and M6 in top-route-4).
create_ndr -name clock_wide -spacing {M5 *2 M6 *2 M7 *2}
set ::pdi_top::ndr [$block findNonDefaultRule clock_wide]

proc pdi_top::clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  $net setNonDefaultRule $::pdi_top::ndr
  return $net
}

# A buffer at (x, y) in microns, driven by net input, driving a new net
proc pdi_top::clock_buffer {name master x y input} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block $master $name]
  set x [expr {round($x * $dbu) / $::pdi_top::site_width * $::pdi_top::site_width}]
  $inst setLocation $x [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [pdi_top::clock_net ${name}_out]
  [$inst findITerm Y] connect $output
  return $output
}

# Entry
set port [$block findBTerm core_clk]
set clock_net [$port getNet]
set port_box [$port getBBox]
set entry_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}]
set entry_y [expr {([$port_box yMin] + [$port_box yMax]) / 2.0 / $dbu + 2.0}]
set root [pdi_top::clock_buffer clk_slice_root $trunk_master $entry_x $entry_y $clock_net]

# Slice clock pins
set pins {}
foreach inst [pdi_top::slice_insts] {
  regexp {u_slice(\d)$} [$inst getName] -> index
  set iterm [$inst findITerm core_clk]
  lassign [$iterm getAvgXY] found x y
  dict set pins $index [list $iterm [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# Long leg: bend, then one trunk buffer a channel
set channels [dict get $geometry channels]
set bend_h [dict get $geometry bend_h]
lassign [dict get $pins 1] unused pin_x pin_y
set trunk [pdi_top::clock_buffer clk_slice_bend $trunk_master $pin_x [expr {$bend_h / 2}] $root]
set feeds {}
foreach index {1 2 3} {
  lassign [dict get $channels $index] x1 y1 x2 y2
  set row_y [expr {$y1 + 2 * 0.27}]
  set trunk [pdi_top::clock_buffer clk_slice_trunk$index $trunk_master [expr {$pin_x - 4.0}] $row_y $trunk]
  dict set feeds $index [list $trunk [expr {$pin_x + 2.0}] $row_y]
}

# Short leg: north through the bend beside the descriptor table, then east
# along the spine above slice 0's pins
lassign [dict get $pins 0] unused pin0_x pin0_y
set spine_y [expr {$pin0_y + 3 * 0.27}]
set corner [pdi_top::clock_buffer clk_slice_bend0 $trunk_master [expr {$entry_x + 30.0}] [expr {$pin0_y - 20.0}] $root]
dict set feeds 0 [list $corner [expr {$pin0_x + 2.0}] $spine_y]

# Leaves
foreach index {0 1 2 3} {
  lassign [dict get $feeds $index] input x y
  lassign [dict get $pins $index] iterm
  $iterm disconnect
  set leaf [pdi_top::clock_buffer clk_slice_leaf$index $leaf_master $x $y $input]
  $iterm connect $leaf
  dict set leaves $index [list [$block findInst clk_slice_leaf$index] $input $x $y 0]
}

# Matching
# Each pass puts one delay buffer in front of every leaf that arrives more
# than the tolerance before the latest pin.
set tolerance 10.0
# Clock wires are estimated as M7 at twice the width (half the resistance per
# micron) while the distribution is matched, since its long segments run there.
set_wire_rc -clock -resistance 6.27E-03 -capacitance 1.60E-01
proc pdi_top::slice_arrivals {} {
  estimate_parasitics -placement
  set arrivals {}
  foreach index {0 1 2 3} {
    dict set arrivals $index [get_property [get_pins u_slice$index/core_clk] arrival_max_rise]
  }
  return $arrivals
}

for {set pass 0} {$pass < 12} {incr pass} {
  set arrivals [pdi_top::slice_arrivals]
  set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
  utl::info FLW 990 "Slice clock pins, pass $pass: [join [lmap {index value} $arrivals {format %d=%.1f $index $value}] {, }] ps"
  set added 0
  foreach index {0 1 2 3} {
    if {$latest - [dict get $arrivals $index] <= $tolerance} {
      continue
    }
    lassign [dict get $leaves $index] leaf input x y count
    incr count
    set delayed [pdi_top::clock_buffer clk_slice_delay${index}_$count $delay_master [expr {$x + 1.0 * $count}] $y $input]
    [$leaf findITerm A] connect $delayed
    dict set leaves $index [list $leaf $delayed $x $y $count]
    incr added
  }
  if {!$added} {
    break
  }
}

# Register tree
# The slices' mean insertion is the middle of the clock tree paths of their
# timing view. The registers' mean arrival is brought to the slice pins' mean
# plus that, with a chain of buffers between the entry and the tree's root.
set insertion {}
set view [open $::env(SLICE_SLOW_LIB)]
set text [read $view]
close $view
foreach type {min_clock_tree_path max_clock_tree_path} {
  set pattern "timing_type : ${type};\\s*cell_rise\\(scalar\\) \\x7b\\s*values\\(\"(\[0-9.\]+)\"\\)"
  if {![regexp $pattern $text -> value]} {
    utl::error FLW 991 "No $type in $::env(SLICE_SLOW_LIB)."
  }
  lappend insertion $value
}
set slice_insertion [expr {([lindex $insertion 0] + [lindex $insertion 1]) / 2.0}]

proc pdi_top::register_mean {} {
  estimate_parasitics -placement
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock core_clk -clock_pins] {
    set master [[[sta::sta_to_db_pin $pin] getInst] getMaster]
    if {[$master isBlock]} {
      continue
    }
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    incr count
  }
  return [expr {$sum / $count}]
}

set tree_loads {}
foreach iterm [$clock_net getITerms] {
  if {[$iterm getInst] ne [$block findInst clk_slice_root]} {
    lappend tree_loads $iterm
  }
}
set chain_input $clock_net
set chain_count 0
for {set pass 0} {$pass < 24} {incr pass} {
  set arrivals [pdi_top::slice_arrivals]
  set slice_mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / 4.0}]
  set target [expr {$slice_mean + $slice_insertion}]
  set registers [pdi_top::register_mean]
  utl::info FLW 992 [format "Registers %.1f ps, slice pins %.1f + insertion %.1f ps, chain %d" \
    $registers $slice_mean $slice_insertion $chain_count]
  if {$registers >= $target - $tolerance} {
    break
  }
  incr chain_count
  set chain_input [pdi_top::clock_buffer clk_tree_delay$chain_count $chain_master \
    [expr {$entry_x - 2.0 * $chain_count}] $entry_y $chain_input]
  foreach iterm $tree_loads {
    $iterm connect $chain_input
  }
}

# Places
# The distribution is legalized once and then fixed, so that no later stage
# moves it away from its channel.
detailed_placement
foreach inst [$block getInsts] {
  if {[string match clk_slice_* [$inst getName]] || [string match clk_tree_delay* [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}
set arrivals [pdi_top::slice_arrivals]
utl::info FLW 993 "Slice clock pins after legalizing: [join [lmap {index value} $arrivals {format %d=%.1f $index $value}] {, }] ps"
utl::info FLW 994 [format "Registers %.1f ps after legalizing" [pdi_top::register_mean]]
set_wire_rc -clock -layer M5
estimate_parasitics -placement
