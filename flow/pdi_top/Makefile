# pdi_top implementation, from the project root:
#   make -f flow/pdi_top/Makefile place
# Targets: views synth floorplan place report congestion check check-selftest
#          cts grt route finish eco eco2 eco3 eco4 eco5 clock-pins views-handoff pictures clean
# A stage runs again when the content of its inputs changes.

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
FLOW_HOME ?= /opt/orfs/flow
TOP := $(ROOT)/flow/pdi_top
COMMON := $(ROOT)/flow/common
WORK ?= $(ROOT)/build/pdi_top
RESULTS := $(WORK)/results/asap7/pdi_top/base
STAMPS := $(WORK)/stamps
NUM_CORES ?= 4

# The platform sets DONT_USE_CELLS itself, so the list goes on the command
# line. DFFHQx4 has no scan twin; the negative-edge and asynchronous flops
# have none that the scan insertion uses.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* SDFL* DHL* DLL*

ORFS_BASE = $(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(TOP)/config.mk WORK_HOME=$(WORK) \
	NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(DONT_USE)"
ORFS = $(ORFS_BASE) SLICE_VIEWS=$(SLICE_VIEWS)
ORFS_FINAL = $(ORFS_BASE) SLICE_VIEWS=$(SLICE_ABSTRACT)
STAGE = bash $(COMMON)/stage.sh $(STAMPS)
RUN = $(ORFS) run
RUN_FINAL = $(ORFS_FINAL) run

# Slice views of synthesis to detailed route: those of the slice's clock
# tree once written (the slice's early-views target), so that the top is laid
# out while the slice is routed; else the slice's abstract; else provisional
# ones. The final report, the ECO stages and everything after read the
# views of the slice after its ECO (FINAL_VIEWS).
SLICE_ABSTRACT := $(ROOT)/build/pdi_slice/abstract
SLICE_EARLY := $(ROOT)/build/pdi_slice/abstract_cts
SLICE_VIEWS := $(if $(wildcard $(SLICE_EARLY)/pdi_slice.lef),$(SLICE_EARLY),$(if $(wildcard $(SLICE_ABSTRACT)/pdi_slice.lef),$(SLICE_ABSTRACT),$(WORK)/provisional))
VIEWS = $(SLICE_VIEWS)/pdi_slice.lef $(SLICE_VIEWS)/pdi_slice_slow.lib $(SLICE_VIEWS)/pdi_slice_fast.lib
FINAL_VIEWS = $(SLICE_ABSTRACT)/pdi_slice.lef $(SLICE_ABSTRACT)/pdi_slice_slow.lib \
	$(SLICE_ABSTRACT)/pdi_slice_typical.lib $(SLICE_ABSTRACT)/pdi_slice_fast.lib
SLICE_GDS := $(ROOT)/build/pdi_slice/results/asap7/pdi_slice/eco/6_final.gds

RTL = $(ROOT)/rtl/common/pdi_pkg.sv $(sort $(wildcard $(ROOT)/rtl/common/*.sv $(ROOT)/rtl/top/*.sv))
FLOORPLAN = $(TOP)/geometry.tcl $(TOP)/floorplan.tcl $(TOP)/macro_placement.tcl \
	$(TOP)/pdn.tcl $(TOP)/pdn_cleanup.tcl $(TOP)/pin_placement.tcl $(TOP)/fastroute.tcl \
	$(COMMON)/scan_swap.tcl

# Each stage hashes the settings that it reads, so that a floorplan setting
# does not rerun synthesis.
settings = settings-$(shell grep -E '^export ($(1)) ' $(TOP)/config.mk | sha256sum | cut -c1-16)
SYNTH_SETTINGS = $(call settings,PLATFORM|DESIGN_NAME|VERILOG_FILES|SDC_FILE|SYNTH_.*|ADDER_MAP_FILE|ABC_.*|CLOCK_GATE_.*|SYNC_RESET|ASAP7_USE_VT|CORNER|RAM_MASTER|ADDITIONAL_.*|SLICE_.*) \
	"DONT_USE=$(DONT_USE)" "SLICE_VIEWS=$(SLICE_VIEWS)"
FLOORPLAN_SETTINGS = $(call settings,SLEW_MARGIN|CAP_MARGIN|PRE_FLOORPLAN_TCL|FASTROUTE_TCL|MACRO_.*|PDN_TCL|POST_PDN_TCL|IO_CONSTRAINTS|POST_FLOORPLAN_TCL|.*ROUTING_LAYER|SCAN_.*|TEST_MODE_PORT|CORNERS|.*_LIB_FILES|HOLD_SLACK_MARGIN|SETUP_SLACK_MARGIN)
PLACE_SETTINGS = $(call settings,SLEW_MARGIN|CAP_MARGIN|PLACE_.*|POST_GLOBAL_PLACE_TCL|POST_DETAIL_PLACE_TCL|SCAN_.*)
CTS_SETTINGS = $(call settings,SLEW_MARGIN|CAP_MARGIN|SKIP_CTS_REPAIR_TIMING|PRE_CTS_TCL|POST_CTS_TCL|CTS_.*|HOLD_SLACK_MARGIN|SETUP_SLACK_MARGIN|TNS_END_PERCENT|TOP_SDC)

.PHONY: views synth floorplan place report congestion check check-selftest cts grt route finish \
	eco eco-run eco2 eco2-run eco3 eco3-run eco4 eco4-run eco5 eco5-run clock-pins views-handoff pictures clean

views:
	@if [ "$(SLICE_VIEWS)" = "$(WORK)/provisional" ]; then \
	  $(STAGE) views $(WORK)/provisional/pdi_slice.lef \
	    $(ROOT)/doc/specification.rst $(TOP)/provisional_slice.py -- \
	    python3 $(TOP)/provisional_slice.py --spec $(ROOT)/doc/specification.rst \
	      --out $(WORK)/provisional; \
	else \
	  echo "views: slice abstract in $(SLICE_VIEWS)"; \
	fi

synth: views
	@$(STAGE) synth $(RESULTS)/1_synth.odb \
	  $(RTL) $(ROOT)/sdc/pdi_top.sdc $(TOP)/synth.tcl $(TOP)/check_gated_reset.py $(VIEWS) $(SYNTH_SETTINGS) -- \
	  $(ORFS) do-yosys-canonicalize do-yosys do-1_synth

floorplan: synth
	@$(STAGE) floorplan $(RESULTS)/2_floorplan.odb \
	  $(STAMPS)/synth $(FLOORPLAN) $(VIEWS) $(FLOORPLAN_SETTINGS) -- \
	  $(ORFS) do-floorplan

place: floorplan
	@$(STAGE) place $(RESULTS)/3_place.odb \
	  $(STAMPS)/floorplan $(COMMON)/scan_stitch.tcl $(TOP)/scan_stitch.tcl $(TOP)/l2_end.tcl $(TOP)/post_detail_place.tcl \
	  $(TOP)/align_repeaters.tcl $(PLACE_SETTINGS) -- \
	  $(ORFS) do-place
	@$(MAKE) --no-print-directory -f $(TOP)/Makefile report

report:
	@$(RUN) REPORT_ODB=$(RESULTS)/3_place.odb REPORT_FILE=$(WORK)/placed_report.txt \
	  RUN_SCRIPT=$(TOP)/report_placed.tcl RUN_LOG_NAME_STEM=report_place

congestion:
	@$(RUN) RUN_SCRIPT=$(TOP)/congestion.tcl RUN_LOG_NAME_STEM=congestion_placed

check:
	@$(RUN) CHECK_ODB=$(RESULTS)/3_place.odb \
	  RUN_SCRIPT=$(ROOT)/scripts/check_floorplan_top.tcl RUN_LOG_NAME_STEM=check_floorplan_top

check-selftest:
	@bash $(TOP)/check_selftest.sh $(RESULTS)/3_place.odb $(WORK)/selftest

cts: place
	@$(STAGE) cts $(RESULTS)/4_cts.odb \
	  $(STAMPS)/place $(TOP)/pre_cts.tcl $(TOP)/post_cts.tcl $(TOP)/clock_leaves.tcl $(TOP)/align_repeaters.tcl \
	  $(TOP)/clock_distribution.tcl $(ROOT)/sdc/pdi_top.sdc $(ROOT)/sdc/pdi_top_shift.sdc \
	  $(SLICE_VIEWS)/pdi_slice_slow.lib $(CTS_SETTINGS) -- \
	  $(ORFS) do-cts

grt: cts
	@$(STAGE) grt $(RESULTS)/5_1_grt.odb \
	  $(STAMPS)/cts $(call settings,ROUTING_LAYER_ADJUSTMENT|.*ROUTING_LAYER|GLOBAL_ROUTE_ARGS|SKIP_INCREMENTAL_REPAIR|PRE_GLOBAL_ROUTE_TCL) -- \
	  $(ORFS) do-5_1_grt

route: grt
	@$(STAGE) route $(RESULTS)/5_route.odb \
	  $(STAMPS)/grt $(call settings,DETAILED_ROUTE_.*|SKIP_ANTENNA_.*|FILL_CELLS) -- \
	  $(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# Metal fill, the final database, netlist, DEF and SPEF, then the GDS with the
# slices' own GDS
# The top is routed on the slice LEF of SLICE_VIEWS, so the final one must
# have the same outline and pins. Its obstruction is the bounding box of the
# slice's shapes, which routing can widen by a via's enclosure; that is
# printed, and DRC of the merged GDS judges it.
finish: route
	@for view in $(FINAL_VIEWS) $(SLICE_GDS); do \
	  test -f $$view || { echo "finish: $$view missing: run the slice's views target first"; exit 1; }; \
	done
	@sed '/^  OBS/,/^  END$$/d' $(SLICE_VIEWS)/pdi_slice.lef >$(WORK)/slice_lef_routed_on.txt
	@sed '/^  OBS/,/^  END$$/d' $(SLICE_ABSTRACT)/pdi_slice.lef >$(WORK)/slice_lef_final.txt
	@cmp $(WORK)/slice_lef_routed_on.txt $(WORK)/slice_lef_final.txt || \
	  { echo "finish: the outline or pins of the slice LEF that the top was routed on differ from the final LEF"; exit 1; }
	@diff $(SLICE_VIEWS)/pdi_slice.lef $(SLICE_ABSTRACT)/pdi_slice.lef | sed 's/^/finish: slice obstruction: /' | head -4 || true
	@$(STAGE) finish $(RESULTS)/6_final.gds \
	  $(STAMPS)/route $(TOP)/final_report.tcl $(SLICE_GDS) $(FINAL_VIEWS) $(call settings,PRE_FINAL_REPORT_TCL|GDS_.*|ADDITIONAL_GDS) -- \
	  $(ORFS_FINAL) do-finish do-gds

# ECO on the routed top: clock sinks onto better leaves and waypoints in the
# spine, repair with the
# extracted parasitics, then the flow's global and detailed route of the
# whole top again, its final report and GDS, in the variant eco
ECO_RESULTS := $(WORK)/results/asap7/pdi_top/eco
ECO_SETTINGS = $(call settings,ECO_.*|ROUTING_LAYER_ADJUSTMENT|.*ROUTING_LAYER|GLOBAL_ROUTE_ARGS|SKIP_INCREMENTAL_REPAIR|PRE_GLOBAL_ROUTE_TCL|DETAILED_ROUTE_.*|SKIP_ANTENNA_.*|FILL_CELLS|PRE_FINAL_REPORT_TCL|GDS_.*|ADDITIONAL_GDS)
eco: finish
	@$(STAGE) eco $(ECO_RESULTS)/6_final.gds \
	  $(STAMPS)/finish $(TOP)/eco_edits.tcl $(TOP)/eco_reroute.tcl $(TOP)/fastroute.tcl $(TOP)/final_report.tcl \
	  $(ROOT)/sdc/pdi_top.sdc $(ROOT)/sdc/pdi_top_shift.sdc $(SLICE_GDS) $(FINAL_VIEWS) $(ECO_SETTINGS) -- \
	  $(MAKE) --no-print-directory -f $(TOP)/Makefile eco-run

eco-run:
	@mkdir -p $(ECO_RESULTS)
	@$(ORFS_FINAL) FLOW_VARIANT=eco run ECO_ODB=$(RESULTS)/6_final.odb ECO_SPEF=$(RESULTS)/6_final.spef \
	  ECO_SDC=$(ROOT)/sdc/pdi_top.sdc ECO_RESULTS=$(ECO_RESULTS) \
	  RUN_SCRIPT=$(TOP)/eco_edits.tcl RUN_LOG_NAME_STEM=eco_edits
	@$(ORFS_FINAL) FLOW_VARIANT=eco run ECO_ODB=$(ECO_RESULTS)/eco_edits.odb ECO_SPEF=$(RESULTS)/6_final.spef \
	  ECO_STALE_NETS=$(ECO_RESULTS)/eco_edits_nets.txt \
	  ECO_SDC=$(ROOT)/sdc/pdi_top.sdc ECO_SHIFT_SDC=$(ROOT)/sdc/pdi_top_shift.sdc ECO_RESULTS=$(ECO_RESULTS) \
	  RUN_SCRIPT=$(TOP)/eco_reroute.tcl RUN_LOG_NAME_STEM=eco
	@$(ORFS_FINAL) FLOW_VARIANT=eco do-5_1_grt do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc \
	  do-finish do-gds

# Last ECO on the routed top of the variant eco: detoured nets buffered at
# their drivers and routed again from their pins, port registers onto leaves
# nearer the mean, repair on the extracted parasitics; every other net keeps
# its global route, and the flow's detailed route, final report and GDS run
# again in the variant eco2
ECO2_RESULTS := $(WORK)/results/asap7/pdi_top/eco2
ECO2_SETTINGS = $(call settings,FINAL_ECO_.*|FASTROUTE_TCL|GLOBAL_ROUTE_ARGS|DETAILED_ROUTE_.*|SKIP_ANTENNA_.*|FILL_CELLS|PRE_FINAL_REPORT_TCL|GDS_.*|ADDITIONAL_GDS)
eco2: eco
	@$(STAGE) eco2 $(ECO2_RESULTS)/6_final.gds \
	  $(STAMPS)/eco $(TOP)/eco_final.tcl $(TOP)/eco_procs.tcl $(TOP)/fastroute.tcl $(TOP)/final_report.tcl \
	  $(ROOT)/sdc/pdi_top.sdc $(ROOT)/sdc/pdi_top_shift.sdc $(SLICE_GDS) $(FINAL_VIEWS) $(ECO2_SETTINGS) -- \
	  $(MAKE) --no-print-directory -f $(TOP)/Makefile eco2-run

eco2-run:
	@mkdir -p $(ECO2_RESULTS)
	@$(ORFS_FINAL) FLOW_VARIANT=eco2 run ECO_ODB=$(ECO_RESULTS)/6_final.odb ECO_SPEF=$(ECO_RESULTS)/6_final.spef \
	  ECO_SDC=$(ROOT)/sdc/pdi_top.sdc ECO_SHIFT_SDC=$(ROOT)/sdc/pdi_top_shift.sdc ECO_RESULTS=$(ECO2_RESULTS) \
	  RUN_SCRIPT=$(TOP)/eco_final.tcl RUN_LOG_NAME_STEM=eco_final
	@$(ORFS_FINAL) FLOW_VARIANT=eco2 do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc \
	  do-finish do-gds

# Touch-up ECO on the routed top of the variant eco2: nets still over the
# slew limit buffered at their drivers and routed again from their pins,
# buffers at the output ports that logic drives, and a buffer of its own for
# a far clock sink over the slew bound; then the flow's detailed route,
# final report and GDS again in the variant eco3
ECO3_RESULTS := $(WORK)/results/asap7/pdi_top/eco3
ECO3_SETTINGS = $(call settings,TOUCHUP_.*|SCAN_BUFFER|FASTROUTE_TCL|GLOBAL_ROUTE_ARGS|DETAILED_ROUTE_.*|SKIP_ANTENNA_.*|FILL_CELLS|PRE_FINAL_REPORT_TCL|GDS_.*|ADDITIONAL_GDS)
eco3: eco2
	@$(STAGE) eco3 $(ECO3_RESULTS)/6_final.gds \
	  $(STAMPS)/eco2 $(TOP)/eco_touchup.tcl $(TOP)/eco_procs.tcl $(TOP)/fastroute.tcl $(TOP)/final_report.tcl \
	  $(ROOT)/sdc/pdi_top.sdc $(ROOT)/sdc/pdi_top_shift.sdc $(SLICE_GDS) $(FINAL_VIEWS) $(ECO3_SETTINGS) -- \
	  $(MAKE) --no-print-directory -f $(TOP)/Makefile eco3-run

eco3-run:
	@mkdir -p $(ECO3_RESULTS)
	@$(ORFS_FINAL) FLOW_VARIANT=eco3 run ECO_ODB=$(ECO2_RESULTS)/6_final.odb ECO_SPEF=$(ECO2_RESULTS)/6_final.spef \
	  ECO_SDC=$(ROOT)/sdc/pdi_top.sdc ECO_SHIFT_SDC=$(ROOT)/sdc/pdi_top_shift.sdc ECO_RESULTS=$(ECO3_RESULTS) \
	  RUN_SCRIPT=$(TOP)/eco_touchup.tcl RUN_LOG_NAME_STEM=eco_touchup
	@$(ORFS_FINAL) FLOW_VARIANT=eco3 do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc \
	  do-finish do-gds

# Clock ECO on the routed top of the variant eco3: the branches of the
# register tree whose port registers are clocked late are fed from earlier
# points of the tree; the changed nets are routed again and every other net
# keeps its wires; then the flow's detailed route, final report and GDS
# again in the variant eco4
ECO4_RESULTS := $(WORK)/results/asap7/pdi_top/eco4
ECO4_SETTINGS = $(call settings,CLOCK_ECO_.*|FASTROUTE_TCL|GLOBAL_ROUTE_ARGS|DETAILED_ROUTE_.*|SKIP_ANTENNA_.*|FILL_CELLS|PRE_FINAL_REPORT_TCL|GDS_.*|ADDITIONAL_GDS)
eco4: eco3
	@$(STAGE) eco4 $(ECO4_RESULTS)/6_final.gds \
	  $(STAMPS)/eco3 $(TOP)/eco_clock.tcl $(TOP)/eco_procs.tcl $(TOP)/fastroute.tcl $(TOP)/final_report.tcl \
	  $(ROOT)/sdc/pdi_top.sdc $(ROOT)/sdc/pdi_top_shift.sdc $(SLICE_GDS) $(FINAL_VIEWS) $(ECO4_SETTINGS) -- \
	  $(MAKE) --no-print-directory -f $(TOP)/Makefile eco4-run

eco4-run:
	@mkdir -p $(ECO4_RESULTS)
	@$(ORFS_FINAL) FLOW_VARIANT=eco4 run ECO_ODB=$(ECO3_RESULTS)/6_final.odb ECO_SPEF=$(ECO3_RESULTS)/6_final.spef \
	  ECO_SDC=$(ROOT)/sdc/pdi_top.sdc ECO_SHIFT_SDC=$(ROOT)/sdc/pdi_top_shift.sdc ECO_RESULTS=$(ECO4_RESULTS) \
	  RUN_SCRIPT=$(TOP)/eco_clock.tcl RUN_LOG_NAME_STEM=eco_clock
	@$(ORFS_FINAL) FLOW_VARIANT=eco4 do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc \
	  do-finish do-gds

# Repair on the routed top of the variant eco4, on its extraction, by the
# same script with no taps: design rules, setup, then hold in func and
# shift; the changed nets are routed again and every other net keeps its
# wires; then the flow's detailed route, final report and GDS again in the
# variant eco5
ECO5_RESULTS := $(WORK)/results/asap7/pdi_top/eco5
eco5: eco4
	@$(STAGE) eco5 $(ECO5_RESULTS)/6_final.gds \
	  $(STAMPS)/eco4 $(TOP)/eco_clock.tcl $(TOP)/eco_procs.tcl $(TOP)/fastroute.tcl $(TOP)/final_report.tcl \
	  $(ROOT)/sdc/pdi_top.sdc $(ROOT)/sdc/pdi_top_shift.sdc $(SLICE_GDS) $(FINAL_VIEWS) $(ECO4_SETTINGS) -- \
	  $(MAKE) --no-print-directory -f $(TOP)/Makefile eco5-run

eco5-run:
	@mkdir -p $(ECO5_RESULTS)
	@$(ORFS_FINAL) FLOW_VARIANT=eco5 run ECO_ODB=$(ECO4_RESULTS)/6_final.odb ECO_SPEF=$(ECO4_RESULTS)/6_final.spef \
	  ECO_SDC=$(ROOT)/sdc/pdi_top.sdc ECO_SHIFT_SDC=$(ROOT)/sdc/pdi_top_shift.sdc ECO_RESULTS=$(ECO5_RESULTS) \
	  CLOCK_ECO_TAPS= CLOCK_ECO_REPAIR=1 RUN_SCRIPT=$(TOP)/eco_clock.tcl RUN_LOG_NAME_STEM=eco_repair
	@$(ORFS_FINAL) FLOW_VARIANT=eco5 do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc \
	  do-finish do-gds

# Clock slew and arrival at the slices' clock pins, each corner alone
clock-pins: eco5
	@rm -f $(WORK)/clock_pins.txt
	@for corner in slow typical fast; do \
	  $(RUN_FINAL) CORNERS=$$corner REPORT_ODB=$(ECO5_RESULTS)/6_final.odb REPORT_SPEF=$(ECO5_RESULTS)/6_final.spef \
	    REPORT_FILE=$(WORK)/clock_pins.txt RUN_SCRIPT=$(TOP)/report_clock_pins.tcl \
	    RUN_LOG_NAME_STEM=clock_pins_$$corner || exit 1; \
	done
	@cat $(WORK)/clock_pins.txt

# Hand-off views of the routed top after its last ECO: timing views one session a corner, from
# the extracted parasitics, and the abstract LEF
views-handoff: eco5
	@mkdir -p $(WORK)/abstract
	@for corner in slow typical fast; do \
	  $(RUN_FINAL) CORNERS=$$corner ABSTRACT_CORNER=$$corner ABSTRACT_CORNERS="slow typical fast" \
	    ABSTRACT_ODB=$(ECO5_RESULTS)/6_final.odb ABSTRACT_DIR=$(WORK)/abstract \
	    ABSTRACT_SPEF=$(ECO5_RESULTS)/6_final.spef ABSTRACT_SDC=$(ROOT)/sdc/pdi_top.sdc \
	    RUN_SCRIPT=$(COMMON)/write_abstract.tcl RUN_LOG_NAME_STEM=abstract_$$corner || exit 1; \
	done

# Pictures of the routed top after its last ECO, with its global-route
# congestion, drawn off screen by scripts/layout_pictures.tcl into
# build/pictures
pictures: eco5
	mkdir -p $(ROOT)/build/pictures
	QT_QPA_PLATFORM=offscreen $(ORFS_FINAL) FLOW_VARIANT=pictures run \
	  RUN_SCRIPT=$(ROOT)/scripts/layout_pictures.tcl RUN_LOG_NAME_STEM=pictures \
	  PICTURE_GUI=$(ROOT)/scripts/layout_pictures_gui.tcl \
	  PICTURE_ODB=$(ECO5_RESULTS)/6_final.odb PICTURE_CONGESTION=1 \
	  PICTURE_PREFIX=$(ROOT)/build/pictures/pdi_top

clean:
	rm -rf $(WORK)/results $(WORK)/logs $(WORK)/reports $(WORK)/objects $(STAMPS)
