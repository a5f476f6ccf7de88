# pdi_slice implementation, from the project root:
#   make -f flow/pdi_slice/Makefile views
# Targets: synth size floorplan global-place place cts grt route finish views
#          early-views abstract abstract-gp report check ci ci-checks ci-selftest
#          check-selftest clean

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
FLOW_HOME ?= /opt/orfs/flow
SLICE := $(ROOT)/flow/pdi_slice
COMMON := $(ROOT)/flow/common
WORK ?= $(ROOT)/build/pdi_slice
RESULTS := $(WORK)/results/asap7/pdi_slice/base
STAMPS := $(WORK)/stamps
NUM_CORES ?= 4

# The platform sets DONT_USE_CELLS itself, so the list goes on the command
# line. DFFHQx4 has no scan twin; the negative-edge and asynchronous flops
# have none that the scan insertion uses.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* SDFL* DHL* DLL*

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(SLICE)/config.mk WORK_HOME=$(WORK) \
	NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(DONT_USE)"
STAGE = bash $(COMMON)/stage.sh $(STAMPS)
RUN = $(ORFS) run

RTL ?= $(ROOT)/rtl/common/pdi_pkg.sv $(sort $(wildcard $(ROOT)/rtl/common/*.sv $(ROOT)/rtl/slice/*.sv))

# Each stage hashes the settings that it reads, so that a floorplan setting
# does not rerun synthesis.
settings = settings-$(shell grep -E '^export ($(1)) ' $(SLICE)/config.mk | sha256sum | cut -c1-16)
SYNTH_SETTINGS = $(call settings,PLATFORM|DESIGN_NAME|VERILOG_FILES|SDC_FILE|SYNTH_.*|ADDER_MAP_FILE|ABC_.*|CLOCK_GATE_.*|SYNC_RESET|ASAP7_USE_VT|CORNER|SRAM_MASTERS|ADDITIONAL_.*) \
	"DONT_USE=$(DONT_USE)"
FLOORPLAN_SETTINGS = $(call settings,SLEW_MARGIN|CAP_MARGIN|DIE_AREA|CORE_AREA|MACRO_.*|PDN_TCL|POST_PDN_TCL|POST_FLOORPLAN_TCL|.*ROUTING_LAYER|SCAN_.*|TEST_MODE_PORT|CORNERS|.*_LIB_FILES|HOLD_SLACK_MARGIN|SETUP_SLACK_MARGIN)
PLACE_SETTINGS = $(call settings,SLEW_MARGIN|CAP_MARGIN|PLACE_.*|POST_GLOBAL_PLACE_TCL|POST_DETAIL_PLACE_TCL|SCAN_.*)
CTS_SETTINGS = $(call settings,SKIP_CTS_REPAIR_TIMING|PRE_CTS_TCL|POST_CTS_TCL|CTS_.*|HOLD_SLACK_MARGIN|SETUP_SLACK_MARGIN|TNS_END_PERCENT)
GRT_SETTINGS = $(call settings,SLEW_MARGIN|CAP_MARGIN|ROUTING_LAYER_ADJUSTMENT|.*ROUTING_LAYER|GLOBAL_ROUTE_ARGS|PRE_GLOBAL_ROUTE_TCL|SKIP_INCREMENTAL_REPAIR|HOLD_SLACK_MARGIN|SETUP_SLACK_MARGIN)
ROUTE_SETTINGS = $(call settings,DETAILED_ROUTE_.*|SKIP_ANTENNA_.*|FILL_CELLS)
FINISH_SETTINGS = $(call settings,PRE_FINAL_REPORT_TCL|GDS_.*)

.PHONY: synth size floorplan global-place place cts grt route finish eco eco-run views early-views abstract abstract-gp \
	write-abstract report check ci \
	ci-checks ci-selftest check-selftest pictures clean

synth:
	@$(STAGE) synth $(RESULTS)/1_synth.odb \
	  $(RTL) $(ROOT)/sdc/pdi_slice.sdc $(COMMON)/synth.tcl $(SYNTH_SETTINGS) -- \
	  $(ORFS) do-yosys-canonicalize do-yosys do-1_synth

floorplan: synth
	@$(STAGE) floorplan $(RESULTS)/2_floorplan.odb \
	  $(STAMPS)/synth $(COMMON)/scan_swap.tcl $(SLICE)/macro_placement.tcl \
	  $(SLICE)/pdn.tcl $(SLICE)/pin_placement.tcl $(FLOORPLAN_SETTINGS) -- \
	  $(ORFS) do-floorplan

place: floorplan
	@$(STAGE) place $(RESULTS)/3_place.odb \
	  $(STAMPS)/floorplan $(COMMON)/scan_stitch.tcl $(SLICE)/post_detail_place.tcl $(PLACE_SETTINGS) -- \
	  $(ORFS) do-place
	@$(MAKE) --no-print-directory -f $(SLICE)/Makefile report

# Global placement only, for CI, then its checks.
global-place: floorplan
	@$(STAGE) global-place $(RESULTS)/3_3_place_gp.odb \
	  $(STAMPS)/floorplan $(COMMON)/scan_stitch.tcl $(PLACE_SETTINGS) -- \
	  $(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

ci: global-place
	@$(MAKE) --no-print-directory -f $(SLICE)/Makefile ci-checks

cts: place
	@$(STAGE) cts $(RESULTS)/4_cts.odb \
	  $(STAMPS)/place $(SLICE)/pre_cts.tcl $(SLICE)/post_cts.tcl $(SLICE)/clock_leaves.tcl \
	  $(ROOT)/sdc/pdi_slice.sdc $(ROOT)/sdc/pdi_slice_shift.sdc $(CTS_SETTINGS) -- \
	  $(ORFS) do-cts

grt: cts
	@$(STAGE) grt $(RESULTS)/5_1_grt.odb \
	  $(STAMPS)/cts $(GRT_SETTINGS) -- \
	  $(ORFS) do-5_1_grt

route: grt
	@$(STAGE) route $(RESULTS)/5_route.odb \
	  $(STAMPS)/grt $(ROUTE_SETTINGS) -- \
	  $(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# Metal fill, the final database, netlist, DEF and SPEF, then the GDS
finish: route
	@$(STAGE) finish $(RESULTS)/6_final.gds \
	  $(STAMPS)/route $(FINISH_SETTINGS) -- \
	  $(ORFS) do-finish do-gds

# ECO on the routed slice: repair with extracted parasitics, incremental
# route, then the flow's final report and GDS in the variant eco
ECO_RESULTS := $(WORK)/results/asap7/pdi_slice/eco
# Repair aims 10% under the slew limit, so that the rerouted nets stay inside
# it, and 5 ps over the hold limit, for the same reason.
ECO_SETTINGS = ECO_SLEW_MARGIN=10 ECO_HOLD_MARGIN=5 ECO_PORT_BUFFER=BUFx4f_ASAP7_75t_R
eco: finish
	@$(STAGE) eco $(ECO_RESULTS)/6_final.gds \
	  $(STAMPS)/finish $(COMMON)/eco.tcl $(SLICE)/eco_edits.tcl $(SLICE)/eco_sram_clocks.tcl \
	  $(SLICE)/eco_sram_buffers.tcl $(SLICE)/eco_port_buffers.tcl \
	  $(ROOT)/sdc/pdi_slice.sdc $(ECO_SETTINGS) -- \
	  $(MAKE) --no-print-directory -f $(SLICE)/Makefile eco-run

eco-run:
	@$(ORFS) FLOW_VARIANT=eco run ECO_ODB=$(RESULTS)/6_final.odb ECO_SPEF=$(RESULTS)/6_final.spef \
	  ECO_DRC_REPORT=$(WORK)/reports/asap7/pdi_slice/base/5_route_drc.rpt \
	  ECO_SDC=$(ROOT)/sdc/pdi_slice.sdc ECO_RESULTS=$(ECO_RESULTS) \
	  ECO_EDIT_TCL=$(SLICE)/eco_edits.tcl $(ECO_SETTINGS) \
	  RUN_SCRIPT=$(COMMON)/eco.tcl RUN_LOG_NAME_STEM=eco
	@$(ORFS) FLOW_VARIANT=eco do-6_report do-gds

# Hand-off views of the slice after its ECO: timing views one session a
# corner, written from the extracted parasitics, and the abstract LEF.
views: eco
	@$(STAGE) views $(WORK)/abstract/pdi_slice_fast.lib \
	  $(STAMPS)/eco $(COMMON)/write_abstract.tcl $(ROOT)/sdc/pdi_slice.sdc -- \
	  $(MAKE) --no-print-directory -f $(SLICE)/Makefile write-abstract \
	    ABSTRACT_RESULTS=$(ECO_RESULTS) ABSTRACT_SOURCE=6_final ABSTRACT_SPEF=$(ECO_RESULTS)/6_final.spef

# Views of the slice after its clock tree, with placement-estimated
# parasitics, in a folder of their own: the top is placed, given its clock
# tree and routed on them while the slice is routed and taken through its
# ECO, and the top's final report, ECO stages and sign-off read the views
# above. The LEF is the same as the final one (the slice's grid and pins
# already occupy M1 to M6), which the top's finish stage checks.
EARLY_VIEWS := $(WORK)/abstract_cts
early-views: cts
	@$(STAGE) early-views $(EARLY_VIEWS)/pdi_slice_fast.lib \
	  $(STAMPS)/cts $(COMMON)/write_abstract.tcl $(ROOT)/sdc/pdi_slice.sdc -- \
	  $(MAKE) --no-print-directory -f $(SLICE)/Makefile write-abstract \
	    ABSTRACT_SOURCE=4_cts ABSTRACT_SPEF= ABSTRACT_DIR=$(EARLY_VIEWS) ABSTRACT_LOG=abstract_cts

# Views of an unrouted slice, for trials of the top only
ABSTRACT_RESULTS ?= $(RESULTS)
ABSTRACT_SOURCE ?= 3_place
ABSTRACT_SPEF ?=
abstract: place
	@$(MAKE) --no-print-directory -f $(SLICE)/Makefile write-abstract

# Views of the globally placed slice, so that CI can judge the top's
# constraints without the slice's detailed placement.
abstract-gp: global-place
	@$(MAKE) --no-print-directory -f $(SLICE)/Makefile write-abstract ABSTRACT_SOURCE=3_3_place_gp

ABSTRACT_DIR ?= $(WORK)/abstract
ABSTRACT_LOG ?= abstract
write-abstract:
	@mkdir -p $(ABSTRACT_DIR)
	@for corner in slow typical fast; do \
	  $(RUN) CORNERS=$$corner ABSTRACT_CORNER=$$corner ABSTRACT_CORNERS="slow typical fast" \
	    ABSTRACT_ODB=$(ABSTRACT_RESULTS)/$(ABSTRACT_SOURCE).odb ABSTRACT_DIR=$(ABSTRACT_DIR) \
	    ABSTRACT_SPEF=$(ABSTRACT_SPEF) ABSTRACT_SDC=$(ROOT)/sdc/pdi_slice.sdc \
	    RUN_SCRIPT=$(COMMON)/write_abstract.tcl RUN_LOG_NAME_STEM=$(ABSTRACT_LOG)_$$corner || exit 1; \
	done

# Core size for 54% from the synthesized netlist; the result goes into
# config.mk by hand, so that a new synthesis never moves the floorplan.
size: synth
	@$(RUN) SIZE_DIE_WIDTH=136.08 SIZE_MARGIN=1.08 SIZE_UTILIZATION=54 SIZE_GROWTH=1.01 \
	  RUN_SCRIPT=$(COMMON)/size_core.tcl RUN_LOG_NAME_STEM=size_core

report: 
	@$(RUN) REPORT_ODB=$(RESULTS)/3_place.odb REPORT_FILE=$(WORK)/placed_report.txt \
	  RUN_SCRIPT=$(COMMON)/report_stage.tcl RUN_LOG_NAME_STEM=report_place

# CI checks the globally placed slice: CHECK_STAGE=3_3_place_gp
CHECK_STAGE ?= 3_place
check:
	@$(RUN) CHECK_ODB=$(RESULTS)/$(CHECK_STAGE).odb \
	  RUN_SCRIPT=$(ROOT)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan

ci-checks:
	@$(RUN) CHECK_ODB=$(RESULTS)/3_3_place_gp.odb CHECK_SDC=$(ROOT)/sdc/pdi_slice.sdc \
	  RUN_SCRIPT=$(COMMON)/ci_checks.tcl RUN_LOG_NAME_STEM=ci_checks

ci-selftest:
	@bash $(COMMON)/ci_selftest.sh '$(RUN)' $(RESULTS)/3_3_place_gp.odb \
	  $(ROOT)/sdc/pdi_slice.sdc $(WORK)/selftest

check-selftest:
	@bash $(ROOT)/scripts/check_floorplan_selftest.sh '$(RUN)' $(RESULTS)/3_place.odb \
	  $(WORK)/selftest

# Pictures of the routed slice after its ECO, drawn off screen by
# scripts/layout_pictures.tcl into build/pictures
pictures: eco
	mkdir -p $(ROOT)/build/pictures
	QT_QPA_PLATFORM=offscreen $(ORFS) FLOW_VARIANT=pictures run \
	  RUN_SCRIPT=$(ROOT)/scripts/layout_pictures.tcl RUN_LOG_NAME_STEM=pictures \
	  PICTURE_GUI=$(ROOT)/scripts/layout_pictures_gui.tcl \
	  PICTURE_ODB=$(WORK)/results/asap7/pdi_slice/eco/6_final.odb \
	  PICTURE_PREFIX=$(ROOT)/build/pictures/pdi_slice

clean:
	rm -rf $(WORK)
