# The slice's port delays and clock of one mode, written out as the timer reads them
# usage: sta -exit scripts/phys/slice_budgets.tcl, with BUDGET_* set as in mk/phys_checks.mk

foreach name {BUDGET_MODE BUDGET_SDC BUDGET_LIBS BUDGET_NETLIST BUDGET_OUT} {
  if {![info exists ::env($name)]} {
    puts "slice_budgets: $name is not set"
    exit 1
  }
}
foreach lib $::env(BUDGET_LIBS) {
  read_liberty $lib
}
read_verilog $::env(BUDGET_NETLIST)
link_design pdi_slice

# Before the tree the budgets count from the clock edge, which is the mean
# arrival that the flat run measures against.
set ::env(SIGNOFF_MODE) $::env(BUDGET_MODE)
read_sdc $::env(BUDGET_SDC)
write_sdc -digits 3 $::env(BUDGET_OUT).part
file rename -force $::env(BUDGET_OUT).part $::env(BUDGET_OUT)
