# Netlist and estimated parasitics of a placed or clocked level, laid out as a sign-off run's
# usage: VIEW_ODB=X.odb VIEW_OUT=DIR VIEW_LIBS="..." openroad -exit scripts/phys/write_placed_views.tcl

foreach name {VIEW_ODB VIEW_OUT VIEW_LIBS FLOW_HOME} {
  if {![info exists ::env($name)]} {
    puts "write_placed_views: $name is not set"
    exit 1
  }
}
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_ODB)
set block [ord::get_db_block]

# Physical-only masters, as the flow leaves them out of its final netlist
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signal 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        set signal 1
      }
    }
    if {!$signal || [string match ENDCAP* [$master getType]] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} {
      lappend physical [$master getName]
    }
  }
}

file mkdir $::env(VIEW_OUT)/layout $::env(VIEW_OUT)/parasitics
write_verilog -remove_cells $physical $::env(VIEW_OUT)/layout/final.v

source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
if {[llength [get_nets -quiet clknet*]]} {
  # As the clock tree step estimates its wires
  set_wire_rc -clock -layer M5
}

# ASAP7 has one set of wire models, so both corners get the same parasitics.
estimate_parasitics -placement -spef_file $::env(VIEW_OUT)/parasitics/SS.spef
file copy -force $::env(VIEW_OUT)/parasitics/SS.spef $::env(VIEW_OUT)/parasitics/FF.spef
puts "write_placed_views: [$block getName] from $::env(VIEW_ODB) to $::env(VIEW_OUT)"
