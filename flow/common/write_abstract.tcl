#   ABSTRACT_ODB     database, placed or later
#   ABSTRACT_CORNER  corner of this session, the only one that CORNERS names
#   ABSTRACT_CORNERS all corners; the first session also writes the LEF
#   ABSTRACT_DIR     output folder
#   ABSTRACT_SDC     constraints of the level's main mode
#   ABSTRACT_SPEF    extracted parasitics of a routed database, else estimated
# One corner a session: with several loaded, the fast view takes the slow
# clock-to-output and hides hold misses at the top.

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ABSTRACT_ODB)

# The view leaves out the input driving cells, which the top times itself:
# otherwise the clock port's driver is counted into every arc.
set ::pdi_timing_model 1
read_sdc $::env(ABSTRACT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(ABSTRACT_SPEF)] && $::env(ABSTRACT_SPEF) ne ""} {
  read_spef $::env(ABSTRACT_SPEF)
  report_parasitic_annotation
} else {
  estimate_parasitics -placement
}
if {[llength [get_nets -quiet -hierarchical clknet*]]} {
  set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]

set name $::env(DESIGN_NAME)
write_timing_model -library_name ${name}_$::env(ABSTRACT_CORNER) \
  $::env(ABSTRACT_DIR)/${name}_$::env(ABSTRACT_CORNER).lib
if {$::env(ABSTRACT_CORNER) eq [lindex $::env(ABSTRACT_CORNERS) 0]} {
  write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_DIR)/$name.lef
}
