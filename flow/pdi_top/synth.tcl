source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# Coarse synthesis
set synth_args [env_var_or_empty SYNTH_ARGS]
if { $::env(SYNTH_HIERARCHICAL) } {
  synth -run :fine
  convert_liberty_areas
  keep_hierarchy -min_cost $::env(SYNTH_MINIMUM_KEEP_SIZE)
  synth -flatten -run coarse:fine {*}$synth_args
} else {
  synth -flatten -run :fine {*}$synth_args
}

# Fine synthesis
synth -top $::env(DESIGN_NAME) -run fine: {*}$synth_args
chformal -remove
delete t:\$print
renames -wire
opt -purge

# Reset into the enable
# Yosys keeps a synchronous reset that overrides the enable ($_SDFFE_), and
# clockgate would then gate such a register by its enable alone, so it would
# miss its reset while disabled. Legalize to $_SDFFCE_ first, whose enable is
# the old enable OR the reset, so the reset always opens the gate.
set report [open $::env(REPORTS_DIR)/synth_clock_gating.txt w]
foreach type {$_DFFE_* $_SDFFE_* $_SDFFCE_* $_SDFF_* $_DFF_P_ $_DFF_N_} {
  set count [llength [tee -q -s result.string select -list t:$type]]
  puts $report [format "%-12s %6d  before legalization" $type $count]
}
dfflegalize -cell {$_DFF_P_} 01 -cell {$_DFFE_PP_} 01 \
  -cell {$_SDFF_PP0_} 01 -cell {$_SDFF_PP1_} 01 \
  -cell {$_SDFFCE_PP0P_} 01 -cell {$_SDFFCE_PP1P_} 01
select -assert-none t:\$_SDFFE_*
opt_merge
opt_clean
set gated_with_reset [llength [tee -q -s result.string select -list t:\$_SDFFCE_*]]
set gated_without_reset [llength [tee -q -s result.string select -list t:\$_DFFE_*]]

# Registers loaded by the L2 ready
# l2_req_ready decides in the cycle it arrives whether the L2 request
# registers and their arbiter load, with 450 ps left inside the block. A clock
# gate needs its enable about 250 ps ahead of its registers' clock, which that
# path cannot give (-131.9 ps at u_l2_port/_2023_/ENA in top-grt-3), so these
# registers keep their enable as a multiplexer at D and take the port's budget
# against their own clock. Hierarchical synthesis gives each instance a module
# of its own, named after its path.
select -set ready_cone pdi_l2_port*/w:l2_req_ready %coe*
select -set ready_loaded @ready_cone {%co:+[E]} pdi_l2_port*/t:\$_DFFE_* pdi_l2_port*/t:\$_SDFFCE_* %u %i
select -set ready_arbiter *u_l2_port.u_arbiter/t:\$_DFFE_* *u_l2_port.u_arbiter/t:\$_SDFFCE_*
puts $report "ungated behind l2_req_ready     [llength [tee -q -s result.string select -list @ready_loaded @ready_arbiter]]"
dffunmap -ce-only @ready_loaded @ready_arbiter

# Clock gates
# The test enable is tied low here; the scan insertion drives it from the
# test mode port.
tee -q -o $::env(REPORTS_DIR)/synth_clockgate.log \
  clockgate -pos $::env(CLOCK_GATE_CELL) ENA:CLK:GCLK -tie_lo SE \
  -min_net_size $::env(CLOCK_GATE_MIN_FLOPS)
set gates [llength [tee -q -s result.string select -list t:$::env(CLOCK_GATE_CELL)]]
set ungated [llength [tee -q -s result.string select -list t:\$_SDFFCE_* t:\$_DFFE_*]]
puts $report "enabled registers with reset    $gated_with_reset"
puts $report "enabled registers without reset $gated_without_reset"
puts $report "clock gates                     $gates"
puts $report "enabled registers left ungated  $ungated"
close $report

# Proof on a flat copy that each synchronized reset opens every gate in front
# of a register that it resets
design -save gated
setattr -mod -unset keep_hierarchy
flatten
opt_clean
write_json $::env(RESULTS_DIR)/1_2_gated.json
design -load gated
exec $::env(PYTHON_EXE) $::env(TOP_FLOW)/check_gated_reset.py \
  $::env(RESULTS_DIR)/1_2_gated.json $::env(DESIGN_NAME) {*}$::env(SYNC_RESET) \
  $::env(CLOCK_GATE_CELL) $::env(REPORTS_DIR)/synth_clock_gating.txt
file delete $::env(RESULTS_DIR)/1_2_gated.json

# Flops and logic
# SYNTH_DONT_USE keeps cells from the mapper only; the repair in the later
# stages may still take them where a path needs them.
foreach cell [env_var_or_empty SYNTH_DONT_USE] {
  lappend abc_args -dont_use $cell
}
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt
setundef -zero
log_cmd abc {*}$abc_args
splitnets
opt_clean -purge
hilomap -singleton \
  -hicell {*}$::env(TIEHI_CELL_AND_PORT) \
  -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# Reports
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped

write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
