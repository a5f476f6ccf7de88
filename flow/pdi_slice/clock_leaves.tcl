# Long clock leaves
#
# The tree builder leaves a few leaf nets much longer than its cluster
# diameter: a flop hung on a trunk net beside the leaf buffers of that net
# (u_cmd_queue, 100 um), or one leaf driving two groups of flops far apart
# (u_bank, 117 um). Those flops saw 92 to 99 ps of clock slew at typical in
# signoff-slice-3 and signoff-slice-4, against 60 ps. A flop on a trunk net
# moves to the nearest leaf buffer of that net, which gives it the same
# number of stages as its neighbours. A leaf whose flops lie more than
# split_distance from its driver gets a buffer in front of each far group.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width [[lindex [$block getRows] 0] getSpacing]
set split_distance 30.0
set group_distance 15.0
set split_master [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) end]]

proc clock_sink_location {iterm} {
  set box [[$iterm getInst] getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Nets of the built tree, driven by a buffer, inverter or clock gate
set leaf_nets {}
foreach net [$block getNets] {
  if {![string match clknet* [$net getName]]} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  lappend leaf_nets $net
}

# Flops on trunk nets
set moved 0
foreach net $leaf_nets {
  set flops {}
  set buffers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[$master isSequential] && ![string match ICG* [$master getName]]} {
      lappend flops $iterm
    } elseif {[string match BUF* [$master getName]]} {
      set output [[$iterm getInst] findITerm Y]
      if {[$output getNet] ne "NULL"} {
        lappend buffers [list [$output getNet] {*}[clock_sink_location $iterm]]
      }
    }
  }
  if {![llength $flops] || ![llength $buffers]} {
    continue
  }
  foreach flop $flops {
    lassign [clock_sink_location $flop] x y
    set best ""
    set best_distance inf
    foreach buffer $buffers {
      lassign $buffer leaf leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
    $flop disconnect
    $flop connect $best
    incr moved
    utl::info FLW 951 "[[$flop getInst] getName] moved from [$net getName] to [$best getName]"
  }
}

# Far groups on leaf nets
# Flops join a group when they lie within group_distance of one of its
# members. A group whose nearest flop is more than split_distance from the
# driver moves to a sibling leaf, driven from the same net, if one lies that
# close. Otherwise it gets a buffer of its own at its centre, fed from the
# leaf's parent net where there is one, so that it has the stages of its
# siblings. Fed from the leaf itself, the extra stage put port registers
# 64.2 ps (signoff-slice-5) and 53.9 ps (signoff-slice-6) after the mean at
# SS, against 50 ps. SRAM clock pins stay where the SRAM hookup put them.
set split 0
set shifted 0
foreach net $leaf_nets {
  set driver [$net getFirstOutput]
  lassign [clock_sink_location $driver] driver_x driver_y
  set flops {}
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![$iterm isOutputSignal] && [$master isSequential] && ![$master isBlock]} {
      lappend flops [list $iterm {*}[clock_sink_location $iterm]]
    }
  }
  set siblings {}
  set parent NULL
  if {[string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set parent [[[$driver getInst] findITerm A] getNet]
  }
  if {$parent ne "NULL"} {
    foreach iterm [$parent getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] || $inst eq [$driver getInst] || ![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      set output [$inst findITerm Y]
      if {[$output getNet] ne "NULL"} {
        lappend siblings [list [$output getNet] {*}[clock_sink_location $iterm]]
      }
    }
  }
  set groups {}
  while {[llength $flops]} {
    set flops [lassign $flops seed]
    set group [list $seed]
    set grown 1
    while {$grown} {
      set grown 0
      set rest {}
      foreach flop $flops {
        lassign $flop iterm x y
        set near 0
        foreach member $group {
          lassign $member - member_x member_y
          if {abs($member_x - $x) + abs($member_y - $y) <= $group_distance} {
            set near 1
            break
          }
        }
        if {$near} {
          lappend group $flop
          set grown 1
        } else {
          lappend rest $flop
        }
      }
      set flops $rest
    }
    lappend groups $group
  }
  foreach group $groups {
    set nearest inf
    set sum_x 0.0
    set sum_y 0.0
    foreach member $group {
      lassign $member - x y
      set nearest [expr {min($nearest, abs($x - $driver_x) + abs($y - $driver_y))}]
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    if {$nearest <= $split_distance} {
      continue
    }
    set center_x [expr {$sum_x / [llength $group]}]
    set center_y [expr {$sum_y / [llength $group]}]
    set sibling ""
    set sibling_distance $split_distance
    foreach candidate $siblings {
      lassign $candidate leaf leaf_x leaf_y
      set distance [expr {abs($leaf_x - $center_x) + abs($leaf_y - $center_y)}]
      if {$distance <= $sibling_distance} {
        set sibling $leaf
        set sibling_distance $distance
      }
    }
    if {$sibling ne ""} {
      foreach member $group {
        set iterm [lindex $member 0]
        $iterm disconnect
        $iterm connect $sibling
      }
      utl::info FLW 954 "[$net getName]: [llength $group] flops at ([format %.1f $center_x], [format %.1f $center_y]) moved to [$sibling getName]"
      incr shifted
      continue
    }
    set name clksplit_$split
    set inst [odb::dbInst_create $block $split_master $name]
    $inst setLocation [expr {round($center_x * $dbu) / $site_width * $site_width}] \
      [expr {round($center_y * $dbu)}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect [expr {$parent ne "NULL" ? $parent : $net}]
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    [$inst findITerm Y] connect $output
    foreach member $group {
      set iterm [lindex $member 0]
      $iterm disconnect
      $iterm connect $output
    }
    utl::info FLW 952 "[$net getName]: [llength $group] flops at ([format %.1f $center_x], [format %.1f $center_y]) behind $name"
    incr split
  }
}
utl::info FLW 953 "Clock leaves: $moved flops moved off trunk nets, $shifted far groups moved to a sibling leaf, $split buffered."
