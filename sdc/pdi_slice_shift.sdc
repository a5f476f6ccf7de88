# pdi_slice, mode shift. Times in ps, capacitances in fF.

source /opt/signoff/sdc.tcl

# core_clk
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM views are characterized at the typical corner only, so they carry
# 10% instead of 5% at both the slow and the fast corner.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram7_64x28}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram7_64x28}]

# Mode pins
# Shift sets no case analysis. scan_en is live here, so its tree to every scan
# enable is timed in this mode only (func holds it at 0). test_mode is 1 in
# test, but held at 1 it would stop OpenSTA's clock at every clock gate and
# leave the gated registers untimed, so it is left free and its tree to the
# gates is timed too.

# Port environment
set test_controls [get_ports {scan_en test_mode}]
set inputs {}
foreach port [all_inputs -no_clocks] {
  if {[get_full_name $port] ni {scan_en test_mode}} {
    lappend inputs $port
  }
}
set outputs [all_outputs]
if {![info exists ::pdi_timing_model]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 $outputs

# Port budgets
# The chains run register to register through the bend as in func, with the
# same share of a hop.
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 700 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 700 $outputs
set_output_delay {*}$outside -min 0 $outputs

# Test controls
# scan_en and test_mode come from the tester through the top, which keeps
# 2000 ps of the shift period for the tester, as for its other ports, and up
# to 2000 ps more for its own buffer tree across the L to the four slices.
set_input_delay {*}$outside -max 4000 $test_controls
set_input_delay {*}$outside -min 0 $test_controls
