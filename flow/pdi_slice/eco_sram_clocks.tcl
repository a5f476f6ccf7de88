# One SRAM clock pin a leaf
# The SRAM hookup after the tree takes the nearest leaf of the register tree.
# In slice-route-8 both SRAMs of bank half 0 landed on one leaf of 16 flops,
# which then drove 62 fF and gave its flops 76.5 ps of clock pin slew at
# typical, against 60 ps. Every SRAM past the nearest one on a leaf moves to
# the nearest leaf of the same tree that carries none. Both nets are routed
# again by the ECO.
set block [ord::get_db_block]

proc sram_pins_of {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock] && [[$iterm getMTerm] getName] eq "clk"} {
      lappend pins $iterm
    }
  }
  return $pins
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# Root of a clock net: up through buffers only
proc buffer_root {net} {
  while {1} {
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
      return $net
    }
    set input [[$driver findITerm A] getNet]
    if {$input eq "NULL"} {
      return $net
    }
    set net $input
  }
}

# Leaves below a root: nets with flops, reached through buffers only
proc buffer_leaves {root} {
  set leaves {}
  set queue [list $root]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    set flops 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master]} {
        incr flops
      } elseif {[string match BUF* $master]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend queue $output
        }
      }
    }
    if {$flops && [driver_of $net] ne "NULL"} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc pin_distance {iterm inst} {
  lassign [$iterm getAvgXY] - x y
  lassign [$inst getLocation] inst_x inst_y
  return [expr {abs($x - $inst_x) + abs($y - $inst_y)}]
}

set moved 0
foreach net [$block getNets] {
  set srams [sram_pins_of $net]
  if {[llength $srams] < 2} {
    continue
  }
  set driver [driver_of $net]
  if {$driver eq "NULL"} {
    continue
  }
  set srams [lsort -command [list apply {{driver a b} {
    expr {[pin_distance $a $driver] < [pin_distance $b $driver] ? -1 : 1}
  }} $driver] $srams]
  set leaves [buffer_leaves [buffer_root $net]]
  foreach iterm [lrange $srams 1 end] {
    set best NULL
    set best_distance inf
    foreach leaf $leaves {
      if {[llength [sram_pins_of $leaf]]} {
        continue
      }
      set distance [pin_distance $iterm [driver_of $leaf]]
      if {$distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
    if {$best eq "NULL"} {
      utl::warn FLW 981 "[[$iterm getInst] getName]: no free leaf for its clock pin"
      continue
    }
    $iterm disconnect
    $iterm connect $best
    lappend ::eco_nets $net $best
    incr moved
    utl::info FLW 982 "[[$iterm getInst] getName] clock moved from [$net getName] to [$best getName],\
      [ord::dbu_to_microns [expr {int($best_distance)}]] um from its driver"
  }
}
utl::info FLW 983 "ECO: $moved SRAM clock pins moved to a leaf of their own."
