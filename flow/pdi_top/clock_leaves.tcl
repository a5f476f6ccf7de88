# Far clock sinks
#
# The tree builder hangs a few sinks far from the buffer that drives them. In
# top-cts-11 the clock gate of a return crossbar group sat 160 um from
# clkbuf_leaf_22 behind two repair buffers; with the descriptor table's clock
# pin hung on the same wire, its registers saw the clock 300 ps after their
# neighbours at SS, which gave the worst setup and hold paths of
# signoff-top-2 (-225.7 and -169.3 ps). Leaves of the redirect queues' gated
# trees spanned up to 136 um, with 104.8 ps of clock pin slew at typical.
#
# A sink more than far_distance from its driver moves to the net of its own
# tree (the ungated tree, or the tree behind one clock gate) whose driver lies
# within near_distance and whose arrival is closest to that of its old
# driver, within arrival_tolerance. A clock gate may take any such net, a
# flop only a net that already drives flops. Far flops without such a net
# get a buffer for each group, fed from their driver's input net, so they
# keep the stages of their neighbours. Splitting every leaf net by place in
# the same way added skew (setup -103.1 ps and hold -80.4 ps at global route
# in top-cts-15, against -63.0 and -41.3 ps in top-cts-14), so only far flops
# are split. Buffers left without loads are removed.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width [[lindex [$block getRows] 0] getSpacing]
set far_distance 30.0
set near_distance 30.0
set group_distance 15.0
set arrival_tolerance 25.0
set split_master [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) end]]

proc pdi_top::center {inst} {
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc pdi_top::arrival {iterm} {
  set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  return [get_property $pin arrival_max_rise]
}

proc pdi_top::distance {a b} {
  lassign $a ax ay
  lassign $b bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

estimate_parasitics -placement

# Clock nets from the port, each with its tree
set trees [dict create]
set sinks {}
set queue [list [list [[$block findBTerm core_clk] getNet] root]]
while {[llength $queue]} {
  set queue [lassign $queue entry]
  lassign $entry net tree
  if {[dict exists $trees [$net getName]]} {
    continue
  }
  dict set trees [$net getName] $tree
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
      continue
    } elseif {[string match BUF* $name] || [string match INV* $name]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend queue [list $output $tree]
      }
    } elseif {[string match ICG* $name]} {
      lappend sinks [list $iterm $net $tree gate]
      set output [[$inst findITerm GCLK] getNet]
      if {$output ne "NULL"} {
        lappend queue [list $output [$inst getName]]
      }
    } elseif {[$master isSequential]} {
      lappend sinks [list $iterm $net $tree flop]
    }
  }
}

# Candidate nets: driver place and arrival, and whether they drive flops
set candidates {}
dict for {name tree} $trees {
  set net [$block findNet $name]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set leaf 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![$iterm isOutputSignal] && [$master isSequential] && ![string match ICG* [$master getName]]} {
      set leaf 1
      break
    }
  }
  dict lappend candidates $tree [list $net [pdi_top::center [$driver getInst]] [pdi_top::arrival $driver] $leaf]
}

set moved 0
set far_flops [dict create]
foreach sink $sinks {
  lassign $sink iterm net tree kind
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set place [pdi_top::center [$iterm getInst]]
  if {[pdi_top::distance $place [pdi_top::center [$driver getInst]]] <= $far_distance} {
    continue
  }
  set target [pdi_top::arrival $driver]
  set best NULL
  set best_difference inf
  foreach candidate [dict get $candidates $tree] {
    lassign $candidate other other_place other_arrival leaf
    if {$other eq $net || ($kind eq "flop" && !$leaf)} {
      continue
    }
    if {[pdi_top::distance $place $other_place] > $near_distance} {
      continue
    }
    set difference [expr {abs($other_arrival - $target)}]
    if {$difference <= $arrival_tolerance && $difference < $best_difference} {
      set best $other
      set best_difference $difference
    }
  }
  if {$best ne "NULL"} {
    $iterm disconnect
    $iterm connect $best
    incr moved
    utl::info FLW 943 [format "%s/%s moved from %s to %s (%.1f ps apart)" [[$iterm getInst] getName] \
      [[$iterm getMTerm] getName] [$net getName] [$best getName] $best_difference]
  } elseif {$kind eq "flop"} {
    dict lappend far_flops [$net getName] [list $iterm {*}$place]
  } else {
    utl::warn FLW 944 "No near net of its tree for clock gate [[$iterm getInst] getName], [$net getName] kept."
  }
}

# Far flops without a near leaf: a buffer for each group
set split 0
dict for {name flops} $far_flops {
  set net [$block findNet $name]
  set driver [$net getFirstOutput]
  set parent $net
  if {[string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set parent [[[$driver getInst] findITerm A] getNet]
  }
  while {[llength $flops]} {
    set flops [lassign $flops seed]
    set group [list $seed]
    set grown 1
    while {$grown} {
      set grown 0
      set rest {}
      foreach flop $flops {
        set near 0
        foreach member $group {
          if {[pdi_top::distance [lrange $member 1 2] [lrange $flop 1 2]] <= $group_distance} {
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
    set sum_x 0.0
    set sum_y 0.0
    foreach member $group {
      set sum_x [expr {$sum_x + [lindex $member 1]}]
      set sum_y [expr {$sum_y + [lindex $member 2]}]
    }
    set x [expr {$sum_x / [llength $group]}]
    set y [expr {$sum_y / [llength $group]}]
    set inst [odb::dbInst_create $block $split_master clkfar_$split]
    $inst setLocation [expr {round($x * $dbu) / $site_width * $site_width}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $parent
    set output [odb::dbNet_create $block clkfar_${split}_net]
    $output setSigType CLOCK
    [$inst findITerm Y] connect $output
    foreach member $group {
      set iterm [lindex $member 0]
      $iterm disconnect
      $iterm connect $output
    }
    utl::info FLW 945 [format "%s: %d flops at (%.1f, %.1f) behind clkfar_%d" $name [llength $group] $x $y $split]
    incr split
  }
}

# Buffers left without loads
set removed 0
set again 1
while {$again} {
  set again 0
  foreach name [dict keys $trees] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
      continue
    }
    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        incr loads
      }
    }
    set driver [$net getFirstOutput]
    if {$loads || $driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    odb::dbInst_destroy [$driver getInst]
    odb::dbNet_destroy $net
    dict unset trees $name
    incr removed
    set again 1
  }
}
utl::info FLW 946 "Far clock sinks: $moved moved to a near net, $split flop groups buffered, $removed buffers removed."
