export PROJECT_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)
export TOP_FLOW = $(PROJECT_ROOT)/flow/pdi_top
export COMMON_FLOW = $(PROJECT_ROOT)/flow/common

export PLATFORM = asap7
export DESIGN_NAME = pdi_top
export DESIGN_NICKNAME = pdi_top

# Sources
# The slices are hardened: synthesis takes pdi_slice from its Liberty view as
# a black box, so the slice RTL stays out of the list.
export VERILOG_FILES = $(PROJECT_ROOT)/rtl/common/pdi_pkg.sv \
                       $(filter-out %/pdi_pkg.sv,$(sort $(wildcard $(PROJECT_ROOT)/rtl/common/*.sv))) \
                       $(sort $(wildcard $(PROJECT_ROOT)/rtl/top/*.sv))
export SDC_FILE = $(PROJECT_ROOT)/sdc/pdi_top.sdc
export TOP_SDC = $(SDC_FILE)
export TOP_SHIFT_SDC = $(PROJECT_ROOT)/sdc/pdi_top_shift.sdc
export SYNTH_HDL_FRONTEND = slang

# Slice views
# The slice's own abstract once it exists, else the provisional one made from
# the specification's port list and the slice's planned size.
export SLICE_VIEWS ?= $(if $(wildcard $(PROJECT_ROOT)/build/pdi_slice/abstract/pdi_slice.lef),$(PROJECT_ROOT)/build/pdi_slice/abstract,$(PROJECT_ROOT)/build/pdi_top/provisional)
export SLICE_LEF = $(SLICE_VIEWS)/pdi_slice.lef
export SLICE_SLOW_LIB = $(SLICE_VIEWS)/pdi_slice_slow.lib
export SLICE_FAST_LIB = $(SLICE_VIEWS)/pdi_slice_fast.lib

# Macro views
export RAM_MASTER = fakeram_256x128
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/$(RAM_MASTER).lef $(SLICE_LEF)
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/$(RAM_MASTER).lib $(SLICE_SLOW_LIB)

# Corners
# Synthesis maps at the slow corner; placement and repair see both.
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/$(RAM_MASTER).lib $(SLICE_SLOW_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/$(RAM_MASTER).lib $(SLICE_FAST_LIB)
# The typical corner is read only to write the top's typical timing view.
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/$(RAM_MASTER).lib $(SLICE_VIEWS)/pdi_slice_typical.lib

# Threshold voltages
# LVT first: it gives the flops, clock gates and clock buffers. SLVT is only
# taken by the mapper and the repair where LVT is too slow.
export ASAP7_USE_VT = LVT RVT SLVT

# Synthesis
# Hierarchical, so that placed paths still name their units.
export SYNTH_SCRIPT = $(TOP_FLOW)/synth.tcl
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ABC_AREA = 0
export ABC_CLOCK_PERIOD_IN_PS = 1000
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_DONT_USE = *_ASAP7_75t_SL
export CLOCK_GATE_CELL = ICGx1_ASAP7_75t_$(PRIMARY_VT_TAG)
export CLOCK_GATE_MIN_FLOPS = 4
# The core reset passes two synchronizer stages before it reaches the units,
# and the fabric reset, synchronous on release, goes straight to the AHB
# slave; synthesis proves that each opens the clock gate of every register
# that it resets.
export SYNC_RESET = core_rst_n core_clk 2 fab_rst_n fab_clk 0

# Floorplan
# The die is an L polygon, computed from the slice and descriptor table sizes
# before the floorplan is initialized.
export PRE_FLOORPLAN_TCL = $(TOP_FLOW)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW)/macro_placement.tcl
export MACRO_PLACE_HALO = 1.08 1.08
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(TOP_FLOW)/pdn.tcl
export POST_PDN_TCL = $(TOP_FLOW)/pdn_cleanup.tcl
export IO_CONSTRAINTS = $(TOP_FLOW)/pin_placement.tcl
export POST_FLOORPLAN_TCL = $(COMMON_FLOW)/scan_swap.tcl
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7
export FASTROUTE_TCL = $(TOP_FLOW)/fastroute.tcl

# Scan
# Chain 8 takes the core registers, chain 9 the fabric registers. The first
# stages of the synchronizers stay unscanned.
export SCAN_ENABLE_PORT = scan_en
export TEST_MODE_PORT = test_mode
export SCAN_EXCLUDE = */u_*sync/meta*
export SCAN_CHAINS = core_clk:8 fab_clk:9
export SCAN_BUFFER = BUFx4_ASAP7_75t_$(PRIMARY_VT_TAG) A Y

# Placement
export PLACE_DENSITY = 0.55
# Repair aims 20% under the slew limit, so that nets stay inside it with the
# extracted parasitics of the routed top.
export SLEW_MARGIN = 20
export CAP_MARGIN = 10
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(TOP_FLOW)/post_detail_place.tcl

# Clock tree and repair
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(TOP_FLOW)/pre_cts.tcl
export POST_CTS_TCL = $(TOP_FLOW)/post_cts.tcl
# Small leaf clusters keep the clock pin slew under the kit's 60 ps. Leaves
# of 16 sinks over 35 um spanned up to 74 um once placed and reached 165 ps
# at SS with the global routes (top-cts-13), so the top's are smaller.
export CTS_CLUSTER_SIZE = 12
export CTS_CLUSTER_DIAMETER = 25
export CTS_BUF_LIST = BUFx12_ASAP7_75t_$(PRIMARY_VT_TAG) BUFx8_ASAP7_75t_$(PRIMARY_VT_TAG) BUFx4_ASAP7_75t_$(PRIMARY_VT_TAG)
# The tree builder puts the 95 clock gates on a tree of their own, as macros,
# and by default clusters them four at a time over up to 272 um: one gate of
# the return crossbar hung 160 um from its leaf buffer (top-cts-11). Gate
# clusters are kept as tight as the register leaves.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size $(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $(CTS_CLUSTER_DIAMETER) -macro_clustering_size 4 \
  -macro_clustering_max_diameter $(CTS_CLUSTER_DIAMETER) -buf_list {$(CTS_BUF_LIST)}
# Hold is repaired 15 ps beyond the limit. At 40 ps the repair after the
# tree added 17,351 buffers against 11,288 and doubled the global-route
# overflow (top-route-7), and the router did not converge.
export HOLD_SLACK_MARGIN = 15
export SETUP_SLACK_MARGIN = 0
export TNS_END_PERCENT = 100

# Global and detailed routing
# FastRoute assigns the wires over the slices to the blocked lower layers and
# overflowed by 431,149 in top-grt-1; CUGR keeps them on M7. The repair of the
# route stage cannot run on CUGR's routes: it stopped with RSZ-0074 (a route
# that reaches one of a net's two pins) in top-grt-4. The top is repaired
# after its clock tree, and its last misses by ECO on the routed database.
export GLOBAL_ROUTE_ARGS = -use_cugr -allow_congestion -verbose
export SKIP_INCREMENTAL_REPAIR = 1

# ECO on the routed top
# Repair with the routed top's parasitics aims 20% under the slew limit, as
# placement does, and 20 ps beyond the setup and hold limits, which the full
# route that follows takes back in part: at 10 ps, hold at the descriptor
# table's write data fell from +10.0 to -34.1 ps after it (top-eco-8), for
# 25 hold buffers.
export ECO_SLEW_MARGIN = 20
export ECO_SETUP_MARGIN = 20
export ECO_HOLD_MARGIN = 20
# The last ECO (variant eco2) keeps every net's global route but for the
# nets it changes, so its margins need only cover those: slew 5% under the
# limit, 10 ps beyond the setup and hold limits. Its skew bound is in that
# session's terms, whose late arrival carries the late derate and both
# corners' slews: at the ratio that top-route-8 gave (81.0 ps there for
# 62.3 ps at sign-off), 45 ps stands for about 35 ps at sign-off.
export FINAL_ECO_SLEW_MARGIN = 5
export FINAL_ECO_SETUP_MARGIN = 10
export FINAL_ECO_HOLD_MARGIN = 10
export FINAL_ECO_SKEW_BOUND = 45
# The touch-up ECO (variant eco3) buffers the nets that eco2's route left
# over the slew limit with the strongest repeater that the repair had
# chosen on the legs. Its clock bound stands for 57 ps at typical, 95% of
# the clock pin limit, at the ratio of vtxp_valid[1]'s slews in top-eco-11
# (79.2 ps in the session at the slow corner, 63.0 ps at sign-off's
# typical); CTS clusters are 25 um across, so a sink 50 um from its leaf
# driver is far.
export TOUCHUP_BUFFER = BUFx16f_ASAP7_75t_R
export TOUCHUP_CLOCK_BUFFER = BUFx8_ASAP7_75t_$(PRIMARY_VT_TAG)
export TOUCHUP_CLOCK_SLEW = 72
export TOUCHUP_CLOCK_REACH = 50
export TOUCHUP_SLEW_MARGIN = 5
# Violators read at the limit, and guides for the touch-up buffers' nets
# only, as in top-eco-17; top-eco-18 ran with 5 and 1.
export TOUCHUP_READ_MARGIN = 0
export TOUCHUP_GUIDE_NEW = 0
export TOUCHUP_SETUP_MARGIN = 10
export TOUCHUP_HOLD_MARGIN = 10
export TOUCHUP_FAR_HOLD = 25
# The clock ECO (variant eco4) feeds late branches of the register tree from
# earlier taps. Taps name nets of one routed tree, so each layout takes its
# own from its sign-off's port register skew, and with none the stage
# changes nothing. For top-eco-22's tree they were wire19903 from
# clknet_1_0_0_core_clk_regs and wire19906 from clknet_1_1_0_core_clk_regs
# (commit eb03be6, runs/sixteenth_pass.rst). The repair follows in the
# variant eco5, on eco4's extraction, with the margins of the touch-up stage.
export CLOCK_ECO_TAPS =
export CLOCK_ECO_REPAIR = 0
export CLOCK_ECO_SLEW_MARGIN = 5
export CLOCK_ECO_SETUP_MARGIN = 10
export CLOCK_ECO_HOLD_MARGIN = 10

# Final report
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW)/final_report.tcl

# GDS
# The slices' own layout, after their ECO, goes into the top's stream; the
# SRAM views have none.
export ADDITIONAL_GDS = $(PROJECT_ROOT)/build/pdi_slice/results/asap7/pdi_slice/eco/6_final.gds
