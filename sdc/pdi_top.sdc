# pdi_top, mode func. Times in ps, capacitances in fF.

source /opt/signoff/sdc.tcl

# core_clk
create_clock -name core_clk -period 1000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# fab_clk
create_clock -name fab_clk -period 2500 [get_ports fab_clk]
set_clock_uncertainty -setup 75 [get_clocks fab_clk]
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
# Func holds scan_en and test_mode at 0, in the flow as in sign-off. The shift
# paths get their hold repair from the shift constraints after the tree.
set_case_analysis 0 [get_ports {scan_en test_mode}]

# Port environment
# The hand-off timing views are written without the driving cell, which the
# chip times itself.
if {![info exists ::pdi_timing_model]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# Transition limit
# The slices' timing views carry no transition limit on their pins, so the
# kit's 320 ps is set on the whole design. Without it, the repair left 330 um
# of wire to the pins of slices 2 and 3 on one BUFx3 (697 ps at the pin in
# top-cts-7).
set_max_transition 320 [current_design]

# core_clk ports
set core_outside [at_mean_arrival core_clk]

# Hit ports
set_input_delay {*}$core_outside -max 350 [get_ports {hitp_valid[*] hitp_data[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {hitp_valid[*] hitp_data[*]}]
set_output_delay {*}$core_outside -max 350 [get_ports {hitp_ready[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {hitp_ready[*]}]

# Vertex ports
set_output_delay {*}$core_outside -max 450 [get_ports {vtxp_valid[*] vtxp_beat[*] vtxp_data[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {vtxp_valid[*] vtxp_beat[*] vtxp_data[*]}]

# L2 port
set l2_inputs [get_ports {l2_req_ready l2_rsp_valid l2_rsp_id[*] l2_rsp_beat l2_rsp_data[*]}]
set l2_outputs [get_ports {l2_req_valid l2_req_addr[*] l2_req_id[*]}]
set_input_delay {*}$core_outside -max 550 $l2_inputs
set_input_delay {*}$core_outside -min 0 $l2_inputs
set_output_delay {*}$core_outside -max 550 $l2_outputs
set_output_delay {*}$core_outside -min 0 $l2_outputs

# Scan chains 0 to 7
# These ports are wired straight to the slices' scan pins, which keep 700 ps
# of each cycle for everything outside the slice. The channel wire from the
# port to slice 3 takes up to 350 ps of that, and the chip gets 200.
set slice_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set slice_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_outside -max 200 $slice_scan_in
set_input_delay {*}$core_outside -min 0 $slice_scan_in
set_output_delay {*}$core_outside -max 200 $slice_scan_out
set_output_delay {*}$core_outside -min 0 $slice_scan_out

# Scan chain 8
# The tester's registers sit outside like those of the L2 side, so the
# top's own core chain gets the L2 port's budget.
set_input_delay {*}$core_outside -max 550 [get_ports {scan_in[8]}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$core_outside -max 550 [get_ports {scan_out[8]}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[8]}]

# scan_en and test_mode are held at 0 here and timed in shift only.

# fab_clk ports
set fab_outside [at_mean_arrival fab_clk]

# AHB-Lite slave
# fab_rst_n is the slave's HRESETn, released synchronously to fab_clk.
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready fab_rst_n}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]
set_input_delay {*}$fab_outside -max 1100 $ahb_inputs
set_input_delay {*}$fab_outside -min 0 $ahb_inputs
set_output_delay {*}$fab_outside -max 1100 $ahb_outputs
set_output_delay {*}$fab_outside -min 0 $ahb_outputs

# Scan chain 9
set_input_delay {*}$fab_outside -max 1100 [get_ports {scan_in[9]}]
set_input_delay {*}$fab_outside -min 0 [get_ports {scan_in[9]}]
set_output_delay {*}$fab_outside -max 1100 [get_ports {scan_out[9]}]
set_output_delay {*}$fab_outside -min 0 [get_ports {scan_out[9]}]

# Slice miss address into the L2 port
# A slice holds miss_addr from the cycle that it raises miss_valid until its
# fill ends, and the L2 port takes the address one cycle later, with its
# registered copy of miss_valid, so these paths have two cycles. They run from
# slice 3 at the end of the long leg to the end of the short leg (-34.2 ps as
# one cycle in top-place-7). An assertion in the L2 port checks that the
# address is stable in every cycle that it is taken.
set_multicycle_path -setup 2 -through [get_pins {u_slice*/miss_addr[*]}]
set_multicycle_path -hold 1 -through [get_pins {u_slice*/miss_addr[*]}]

# Crossings between core_clk and fab_clk
# The AHB slave and the control registers exchange a request and an
# acknowledge through two-flop synchronizers, and their address, write and
# read data are held from before the request or acknowledge rises until the
# handshake has completed. The synchronized edge is seen at least one period
# of the receiving clock after it was sampled, so a bound of one core period
# on every crossing path, launch clock latency left out, keeps the held data
# ahead of it in both directions. The hold check means nothing between the
# asynchronous clocks.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fab_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fab_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks fab_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks core_clk]

# Asynchronous reset
# core_rst_n is sampled only by the first stages of the reset synchronizers
# of both domains. It counts from core_clk, so that the synchronizers' inputs
# are timed, and a bound of one core period from the pin keeps the release
# within a cycle at every synchronizer; the hold check means nothing for an
# asynchronous pin.
set_input_delay 0 -clock core_clk [get_ports core_rst_n]
set_max_delay 1000 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
