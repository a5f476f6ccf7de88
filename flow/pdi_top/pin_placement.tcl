# Top-level pins, by group and edge segment of the L
source $::env(TOP_FLOW)/geometry.tcl

set block [ord::get_db_block]
set geometry [pdi_top::geometry]

# Pins spread evenly, in the given order, along one edge segment. The edge
# names the side of the die that the segment bounds, and the pins alternate
# between the layers, each on a track of its layer.
proc place_edge_pins {names edge position from to layers} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set tech [[ord::get_db] getTech]
  set pin_length 0.4
  set corner_clearance 0.6
  if {[llength $names] == 0} {
    utl::error FLW 970 "No pins for the $edge edge at $position from $from to $to."
  }
  set start [expr {$from + $corner_clearance}]
  set step [expr {($to - $from - 2 * $corner_clearance) / [llength $names]}]
  set index 0
  foreach name $names {
    set layer [$tech findLayer [lindex $layers [expr {$index % [llength $layers]}]]]
    set grid [$block findTrackGrid $layer]
    set width [expr {[$layer getWidth] / double($dbu)}]
    if {$edge in {west east}} {
      lassign [$grid getGridPatternY 0] origin count spacing
    } else {
      lassign [$grid getGridPatternX 0] origin count spacing
    }
    set along [expr {$start + ($index + 0.5) * $step}]
    set track [expr {round(($along * $dbu - $origin) / double($spacing))}]
    set along [expr {($origin + $track * $spacing) / double($dbu)}]
    set inward [expr {$edge in {west south} ? $pin_length / 2 : -$pin_length / 2}]
    if {$edge in {west east}} {
      set location [list [expr {$position + $inward}] $along]
      set size [list $pin_length $width]
    } else {
      set location [list $along [expr {$position + $inward}]]
      set size [list $width $pin_length]
    }
    place_pin -pin_name $name -layer [$layer getName] -location $location -pin_size $size
    incr index
  }
}

# Port bits in bus order: each name of the list, then its bits from 0 up
proc port_bits {patterns} {
  set block [ord::get_db_block]
  set names {}
  foreach pattern $patterns {
    set matched {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {[$bterm getSigType] in {POWER GROUND}} {
        continue
      }
      if {[regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
        if {[string match $pattern $base]} {
          lappend matched [list $base $bit $name]
        }
      } elseif {[string match $pattern $name]} {
        lappend matched [list $name -1 $name]
      }
    }
    foreach item [lsort -integer -index 1 [lsort -index 0 $matched]] {
      lappend names [lindex $item 2]
    }
  }
  return $names
}

proc bits_of {name first last} {
  set names {}
  for {set bit $first} {$bit <= $last} {incr bit} {
    lappend names "$name\[$bit\]"
  }
  return $names
}

set die_w [dict get $geometry die_w]
set die_h [dict get $geometry die_h]
set leg_w [dict get $geometry leg_w]
set bend_h [dict get $geometry bend_h]
set channels [dict get $geometry channels]
lassign [dict get $geometry slices 0] slice0_x
lassign [lindex [dict get $geometry rams] 0] ram_x

# Vertex outputs: bend, west edge, one port after the other from the south
set vertex {}
for {set port 0} {$port < 4} {incr port} {
  lappend vertex "vtxp_valid\[$port\]"
  lappend vertex {*}[bits_of vtxp_beat [expr {2 * $port}] [expr {2 * $port + 1}]]
  lappend vertex {*}[bits_of vtxp_data [expr {208 * $port}] [expr {208 * $port + 207}]]
}
place_edge_pins $vertex west 0 0 $bend_h {M4 M6}

# Hit ports 0 and 1: long leg's notch edge, between the bend and slice 1
set hits {}
foreach port {0 1} {
  lappend hits "hitp_valid\[$port\]" "hitp_ready\[$port\]"
  lappend hits {*}[bits_of hitp_data [expr {64 * $port}] [expr {64 * $port + 63}]]
}
lassign [dict get $channels 1] x1 y1 x2 y2
place_edge_pins $hits east $leg_w $bend_h $y2 {M4 M6}

# Hit ports 2 and 3: short leg's notch edge, at the west end of the spine
set hits {}
foreach port {2 3} {
  lappend hits "hitp_valid\[$port\]" "hitp_ready\[$port\]"
  lappend hits {*}[bits_of hitp_data [expr {64 * $port}] [expr {64 * $port + 63}]]
}
set hits_end [expr {$leg_w + 24.0}]
place_edge_pins $hits north $bend_h $leg_w $hits_end {M5 M7}

# Scan chains of slice 0: the spine's notch edge, east of hit ports 2 and 3
place_edge_pins {scan_in[0] scan_in[1] scan_out[0] scan_out[1]} north $bend_h \
  $hits_end [expr {$hits_end + 4.0}] {M5}

# Scan chains of slices 1 to 3: long leg's west edge, in the channel under
# each slice
foreach index {1 2 3} {
  lassign [dict get $channels $index] x1 y1 x2 y2
  set chains [list [expr {2 * $index}] [expr {2 * $index + 1}]]
  set names {}
  foreach chain $chains {
    lappend names "scan_in\[$chain\]" "scan_out\[$chain\]"
  }
  place_edge_pins $names west 0 $y1 $y2 {M4}
}

# Clock, reset, test controls and chain 8: bend, south edge, west of the
# descriptor table; core_clk in the middle
set south [list scan_in\[8\] scan_en core_rst_n core_clk test_mode scan_out\[8\]]
place_edge_pins $south south 0 [expr {$ram_x / 2 - 6.0}] [expr {$ram_x / 2 + 6.0}] {M5}

# L2 port, AHB slave, fab_clk and chain 9: east end of the short leg, L2
# responses to the south
set l2 [port_bits {l2_rsp_valid l2_rsp_id l2_rsp_beat l2_rsp_data l2_req_ready l2_req_valid l2_req_id l2_req_addr}]
set l2_top [expr {$bend_h * 0.68}]
place_edge_pins $l2 east $die_w 0 $l2_top {M4 M6}
set fabric [concat [port_bits {ahb_hsel ahb_htrans ahb_hwrite ahb_hsize ahb_hready ahb_haddr}] \
  {fab_rst_n fab_clk scan_in[9] scan_out[9]} \
  [port_bits {ahb_hreadyout ahb_hresp ahb_hrdata ahb_hwdata}]]
place_edge_pins $fabric east $die_w $l2_top $bend_h {M4 M6}

# Every port placed
set missing {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend missing [$bterm getName]
  }
}
if {[llength $missing]} {
  utl::error FLW 971 "Ports without a place: [lrange $missing 0 20]"
}
utl::info FLW 972 "Placed [llength [$block getBTerms]] ports."
