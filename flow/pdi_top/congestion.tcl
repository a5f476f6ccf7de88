# Global-route congestion of the placed top, before the clock tree
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source $::env(FASTROUTE_TCL)
global_route {*}$::env(GLOBAL_ROUTE_ARGS) \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_placed.rpt
write_guides $::env(RESULTS_DIR)/3_place.guide
