# Clock slew and arrival at each slice's clock pin, one corner a session
#   REPORT_ODB, REPORT_SPEF, REPORT_FILE; CORNERS names the one corner
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(REPORT_ODB)
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(REPORT_SPEF)
set_propagated_clock [all_clocks]

set corner $::env(CORNERS)
set out [open $::env(REPORT_FILE) a]
foreach pin [get_pins u_slice*/core_clk] {
  set slew_rise [get_property $pin slew_max_rise]
  set slew_fall [get_property $pin slew_max_fall]
  set arrival [get_property $pin arrival_max_rise]
  puts $out [format "%-8s %-18s slew rise %6.1f fall %6.1f ps  arrival %6.1f ps" \
    $corner [get_full_name $pin] $slew_rise $slew_fall $arrival]
}
close $out
