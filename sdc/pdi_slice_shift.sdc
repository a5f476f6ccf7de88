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
# Shift holds the scan enable of every flop and the test enable of every clock
# gate at 1, so the chains shift and no clock gate stops the clock.
set_case_analysis 1 [get_ports {scan_en test_mode}]

# Port environment
set inputs [all_inputs -no_clocks]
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
