# pdi_top, mode shift. Times in ps, capacitances in fF.

source /opt/signoff/sdc.tcl

# core_clk
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# fab_clk
create_clock -name fab_clk -period 10000 [get_ports fab_clk]
set_clock_uncertainty -setup 30 [get_clocks fab_clk]
set_clock_uncertainty -hold 8 [get_clocks fab_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The descriptor table's SRAM view is characterized at the typical corner
# only, so it carries 10% instead of 5% at both the slow and the fast corner.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# Mode pins
# Shift sets no case analysis. scan_en is live here, so its tree to every scan
# enable is timed in this mode only (func holds it at 0). test_mode is 1 in
# test, but held at 1 it would stop OpenSTA's clock at every clock gate and
# leave the gated registers untimed, so it is left free and its tree to the
# gates and the chain output gates is timed too.

# Port environment
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Transition limit
# The slices' timing views carry no transition limit on their pins, so the
# kit's 320 ps is set on the whole design. Without it, the repair left 330 um
# of wire to the pins of slices 2 and 3 on one BUFx3 (697 ps at the pin in
# top-cts-7).
set_max_transition 320 [current_design]

# Port budgets
# The tester drives and samples every port with registers of its own, a fifth
# of the shift period away; chain 9 and the AHB pins with fab_rst_n, the
# slave's HRESETn, count from fab_clk, the test controls from both clocks, all
# other ports but core_rst_n from core_clk.
set core_outside [at_mean_arrival core_clk]
set fab_outside [at_mean_arrival fab_clk]
set fab_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready fab_rst_n scan_in[9]}]
set fab_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*] scan_out[9]}]
set fab_names {}
foreach port [concat $fab_inputs $fab_outputs] {
  lappend fab_names [get_full_name $port]
}
set core_inputs {}
foreach port [all_inputs -no_clocks] {
  set name [get_full_name $port]
  if {$name ni $fab_names && $name ni {core_rst_n scan_en test_mode}} {
    lappend core_inputs $port
  }
}
set core_outputs {}
foreach port [all_outputs] {
  if {[get_full_name $port] ni $fab_names} {
    lappend core_outputs $port
  }
}
set_input_delay {*}$core_outside -max 2000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 2000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# Chains 0 to 7 are wired straight to the slices' scan pins, which keep
# 700 ps for everything outside the slice in shift too; the channel wire
# takes up to 350 ps of that.
set slice_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set slice_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_outside -max 200 $slice_scan_in
set_output_delay {*}$core_outside -max 200 $slice_scan_out
set_input_delay {*}$fab_outside -max 2000 $fab_inputs
set_input_delay {*}$fab_outside -min 0 $fab_inputs
set_output_delay {*}$fab_outside -max 2000 $fab_outputs
set_output_delay {*}$fab_outside -min 0 $fab_outputs

# Test controls
# scan_en and test_mode reach the registers of both clocks, so they count from
# each, with the budget of the other ports.
set test_controls [get_ports {scan_en test_mode}]
set_input_delay {*}$core_outside -max 2000 $test_controls
set_input_delay {*}$core_outside -min 0 $test_controls
set_input_delay {*}$fab_outside -max 2000 -add_delay $test_controls
set_input_delay {*}$fab_outside -min 0 -add_delay $test_controls

# Crossings between core_clk and fab_clk
# Each chain stays in one clock domain, so no shift path crosses. The
# functional crossings, which reach the scan flops' data inputs too while
# scan_en is free, keep the bound of func: the request and acknowledge
# synchronizers and the held data behind them are the same wires.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fab_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fab_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks fab_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks core_clk]

# The test controls count from both clocks, so each of their paths is also
# seen from the other clock, where the 1000 ps bound above is shorter than
# the tester's own 2000 ps. These are the same wires as the paths timed on
# their own clock, so they get a bound of one shift period instead, launch
# clock latency left out, as the crossings of func get one core period.
# These paths exist once the flow has put in the scan flops, so the
# synthesized netlist, which has none, does not get the bound.
if {[llength [get_cells -quiet -hierarchical -filter {ref_name =~ SDF*}]] > 0} {
  set_max_delay 10000 -ignore_clock_latency -from [get_clocks core_clk] -through $test_controls -to [get_clocks fab_clk]
  set_max_delay 10000 -ignore_clock_latency -from [get_clocks fab_clk] -through $test_controls -to [get_clocks core_clk]
}

# Asynchronous reset
# core_rst_n is released before shifting starts and is sampled only by the
# reset synchronizers; it is timed and bounded as in func.
set_input_delay 0 -clock core_clk [get_ports core_rst_n]
set_max_delay 1000 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
