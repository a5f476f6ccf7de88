export PROJECT_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)
export SLICE_FLOW = $(PROJECT_ROOT)/flow/pdi_slice
export COMMON_FLOW = $(PROJECT_ROOT)/flow/common

export PLATFORM = asap7
export DESIGN_NAME = pdi_slice
export DESIGN_NICKNAME = pdi_slice

# Sources
export VERILOG_FILES = $(PROJECT_ROOT)/rtl/common/pdi_pkg.sv \
                       $(filter-out %/pdi_pkg.sv,$(sort $(wildcard $(PROJECT_ROOT)/rtl/common/*.sv))) \
                       $(sort $(wildcard $(PROJECT_ROOT)/rtl/slice/*.sv))
export SDC_FILE = $(PROJECT_ROOT)/sdc/pdi_slice.sdc
export SLICE_SDC = $(SDC_FILE)
export SLICE_SHIFT_SDC = $(PROJECT_ROOT)/sdc/pdi_slice_shift.sdc
export SYNTH_HDL_FRONTEND = slang

# SRAM views
export SRAM_MASTERS = fakeram_256x128 fakeram7_64x28
export ADDITIONAL_LEFS = $(foreach m,$(SRAM_MASTERS),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(SRAM_MASTERS),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)

# Corners
# Synthesis maps at the slow corner; placement and repair see both.
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
# The typical corner is read only to write the slice's typical timing view.
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Threshold voltages
# LVT first: it gives the flops, clock gates and clock buffers. The mapper
# took 35% SLVT when it had the choice, over the 32% leakage budget, so SLVT
# is left to the repair of the paths that need it.
export ASAP7_USE_VT = LVT RVT SLVT
export SYNTH_DONT_USE = *_ASAP7_75t_SL

# Synthesis
# The stock adder map (FAx1, HAxp5) and the fast ABC pass inside synth give
# slow arithmetic on ASAP7; the final ABC run maps for delay on its own.
export SYNTH_SCRIPT = $(COMMON_FLOW)/synth.tcl
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ABC_AREA = 0
export ABC_CLOCK_PERIOD_IN_PS = 1000
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 400
export CLOCK_GATE_CELL = ICGx1_ASAP7_75t_$(PRIMARY_VT_TAG)
export CLOCK_GATE_MIN_FLOPS = 4
export SYNC_RESET = core_rst_n 1

# Floorplan
# Near square at 54% utilization (make size at a width of 136.08 um): 6,186
# um2 of cells with the flops at their scan twins' area, 2,985 um2 of SRAMs
# and the taps, over a core whose height is a whole number of 2.16 um steps
# (rows and M4 tracks). The cells are counted 1% larger than synthesis gives
# them, for the test control trees and the slew repair of placement, which
# put a core sized without that growth at 54.35% (slice-place-5). The width is a whole number of 0.432 um steps, so the
# slices stay on the top's site and M5 grid. A square slice keeps the L near
# 2 to 1 and slice 3 close to the bend, and the 84 + 6 um macro stacks still
# fit the east and west edges.
export DIE_AREA = 0 0 136.08 131.76
export CORE_AREA = 1.08 1.08 135.00 130.68
export MACRO_PLACEMENT_TCL = $(SLICE_FLOW)/macro_placement.tcl
export MACRO_HALO = 2.16
export MACRO_ROWS_HALO_X = $(MACRO_HALO)
export MACRO_ROWS_HALO_Y = $(MACRO_HALO)
export PDN_TCL = $(SLICE_FLOW)/pdn.tcl
export POST_PDN_TCL = $(SLICE_FLOW)/pin_placement.tcl
export POST_FLOORPLAN_TCL = $(COMMON_FLOW)/scan_swap.tcl
export MAX_ROUTING_LAYER = M6
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4

# Scan
export SCAN_ENABLE_PORT = scan_en
export TEST_MODE_PORT = test_mode
export SCAN_EXCLUDE =
export SCAN_CHAINS = core_clk:0 core_clk:1
export SCAN_BUFFER = BUFx4_ASAP7_75t_$(PRIMARY_VT_TAG) A Y

# Placement
export PLACE_DENSITY = 0.62
# Repair aims 20% under the slew limit, so that the scan enable tree and the
# long nets stay inside it with the extracted parasitics of the routed slice.
export SLEW_MARGIN = 20
export CAP_MARGIN = 10
export POST_GLOBAL_PLACE_TCL = $(COMMON_FLOW)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(SLICE_FLOW)/post_detail_place.tcl

# Clock tree and repair
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(SLICE_FLOW)/pre_cts.tcl
export POST_CTS_TCL = $(SLICE_FLOW)/post_cts.tcl
# Smaller leaf clusters than the automatic 20 sinks over 50 um, whose worst
# leaves reached 61.9 ps of clock pin slew at the typical corner. The small
# gated trees are not clustered, and a leaf of the command queue's gated
# clock spanned 100 um at 92.6 ps (signoff-slice-3), so every clock net is
# also routed twice wide and twice spaced.
export CTS_CLUSTER_SIZE = 16
export CTS_CLUSTER_DIAMETER = 35
export CTS_BUF_LIST = BUFx12_ASAP7_75t_$(PRIMARY_VT_TAG) BUFx8_ASAP7_75t_$(PRIMARY_VT_TAG) BUFx4_ASAP7_75t_$(PRIMARY_VT_TAG)
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size $(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $(CTS_CLUSTER_DIAMETER) -buf_list {$(CTS_BUF_LIST)} -apply_ndr full
export HOLD_SLACK_MARGIN = 15
# The clock leaf step and routing took 0.9 ps from a path that the repair had
# left at its limit (signoff-slice-7), so setup is repaired 10 ps beyond it.
export SETUP_SLACK_MARGIN = 10
export TNS_END_PERCENT = 100
