# Netlist of a placed database for simulation, without physical-only cells.
# Usage: DB=<odb> NETLIST=<v> openroad -no_init -exit scripts/sim/write_netlist.tcl

read_db $::env(DB)

set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {$signals == 0} {
      lappend physical [$master getName]
    }
  }
}

write_verilog -remove_cells $physical $::env(NETLIST)
