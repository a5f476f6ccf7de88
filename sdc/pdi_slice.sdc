# pdi_slice, mode func. Times in ps, capacitances in fF.

source /opt/signoff/sdc.tcl

# core_clk
create_clock -name core_clk -period 1000 [get_ports core_clk]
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
# Func holds scan_en and test_mode at 0, in the flow as in sign-off, so both
# are timed in shift only. The shift paths get their hold repair from the
# shift constraints after the tree.
set_case_analysis 0 [get_ports {scan_en test_mode}]

# Port environment
# Each input is driven by a register of the bend through its wire, modelled
# as a BUFx4. The timing views are written without it, since the top times
# its own drivers into the slice pins.
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
if {![info exists ::pdi_timing_model]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}

# Each output sees a repeater in the channel (5 fF) and about 30 um of M5/M7
# wire to it (5 fF).
set_load 10 $outputs

# Port budgets
# Every input is launched by a register at the bend and every output is
# captured by one; the bend keeps 700 ps of each hop for its register and
# the wire through the channels, and the slice 300 ps for its port register,
# which sits next to the pin. The hop to slice 3 is about 300 um with cells
# only in the channels: its miss_valid took 670.4 ps outside the slice in
# the routed top (own-checks-8), against the 550 ps of the first split.
# Early, the bend keeps 0 ps: the top's hold repair meets it at the pins.
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 700 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 700 $outputs
set_output_delay {*}$outside -min 0 $outputs
