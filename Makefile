# Yamdrok-PDI, from the project root
SHELL := /bin/bash
PYTHON ?= python3
JOBS ?= 8
SLICE_FLOW = $(MAKE) --no-print-directory -f flow/pdi_slice/Makefile
TOP_FLOW = $(MAKE) --no-print-directory -f flow/pdi_top/Makefile
SLICE_RESULTS = build/pdi_slice/results/asap7/pdi_slice/base
SLICE_FINAL = build/pdi_slice/results/asap7/pdi_slice/eco
TOP_RESULTS = build/pdi_top/results/asap7/pdi_top/base
TOP_FINAL = build/pdi_top/results/asap7/pdi_top/eco5

.PHONY: ci model-test cases-check unit bench function mutants slice-ci \
	early early-slice early-top floorplan-check slice top layout views clean \
	signoff signoff-slice signoff-top own-checks handoff bumps pictures

# Checks run on every landing
ci: model-test cases-check unit formal formal-selftest function mutants slice-ci early floorplan-check

model-test:
	$(PYTHON) -m pytest -q model

cases-check:
	$(PYTHON) tests/gen_cases.py --check

unit:
	bash tests/unit/deq/run.sh

bench:
	bash tb/run_bench.sh

# Sign-off of the sources: lock, design description, bench and, from the RTL
# freeze on, coverage
function:
	signoff run signoff/pdi_slice.toml --only lock,design,bench,coverage -j $(JOBS) --out build/signoff/function_slice
	signoff run signoff/pdi_top.toml --only lock,design,bench,coverage -j $(JOBS) --out build/signoff/function_top

# Both levels run even when the first fails, and either failure fails the target.
mutants:
	status=0; \
	signoff run signoff/pdi_top.toml --only mutants -j $(JOBS) --out build/signoff/mutants_top || status=1; \
	signoff run signoff/pdi_slice.toml --only mutants -j $(JOBS) --out build/signoff/mutants_slice || status=1; \
	exit $$status

# Slice flow through global placement, with the flow's own checks
slice-ci:
	$(SLICE_FLOW) ci

# Constraints and taps of each level before routing
early: early-slice early-top

early-slice: slice-ci
	signoff run signoff/pdi_slice.toml --early $(SLICE_RESULTS)/3_3_place_gp.odb -j $(JOBS) --out build/signoff/early_slice

# The top is judged with the slice's views; a clean checkout takes them
# from the globally placed slice.
early-top:
	test -f build/pdi_slice/abstract/pdi_slice.lef || $(SLICE_FLOW) abstract-gp
	$(TOP_FLOW) synth
	signoff run signoff/pdi_top.toml --early $(TOP_RESULTS)/1_2_yosys.v -j $(JOBS) --out build/signoff/early_top

# Keep-outs are judged on the legalized placement.
floorplan-check: slice-ci
	$(SLICE_FLOW) place
	$(SLICE_FLOW) check

# Placed levels
slice:
	$(SLICE_FLOW) place

top:
	$(TOP_FLOW) place

# Both levels laid out side by side at fixed thread counts, so that a run
# repeats: the slice to its clock tree and the views of that stage, then the
# slice's route, ECO and final views beside the top's layout to its detailed
# route on the early views, then the top's final report and ECO stages on
# the final views.
SLICE_CORES = 8
TOP_ROUTE_CORES = 7
TOP_ECO_CORES = 12
layout:
	$(SLICE_FLOW) early-views NUM_CORES=$(SLICE_CORES)
	status=0; \
	$(SLICE_FLOW) views NUM_CORES=$(SLICE_CORES) & slice=$$!; \
	$(TOP_FLOW) route NUM_CORES=$(TOP_ROUTE_CORES) || status=1; \
	wait $$slice || status=1; \
	exit $$status
	$(TOP_FLOW) eco5 NUM_CORES=$(TOP_ECO_CORES)

# Both levels from RTL to GDS, the sign-off command on each, then the
# project's own checks. Every step runs, and any failure fails the target.
OWN_CHECKS = check-scan check-reset-x check-latency check-flat-timing check-port-budgets \
	check-slvt check-utilization check-channels check-exception-paths

signoff:
	status=0; \
	$(MAKE) --no-print-directory layout || status=1; \
	$(MAKE) --no-print-directory signoff-slice || status=1; \
	$(MAKE) --no-print-directory signoff-top || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	exit $$status

signoff-slice:
	$(SLICE_FLOW) views NUM_CORES=$(SLICE_CORES)
	signoff run signoff/pdi_slice.toml -j $(JOBS) --out build/signoff/pdi_slice

signoff-top:
	$(MAKE) --no-print-directory layout
	signoff run signoff/pdi_top.toml -j $(JOBS) --out build/signoff/pdi_top

own-checks:
	status=0; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || { echo "$$check failed"; status=1; }; \
	done; \
	exit $$status

# Hand-off views of both levels: GDS, LEF, Liberty of each corner, netlist,
# SPEF and SDC of both modes, the bump map, and a manifest of every file with
# its checksum and the stage of the flow that wrote it
HANDOFF = build/handoff
handoff:
	$(MAKE) --no-print-directory layout
	$(TOP_FLOW) views-handoff NUM_CORES=$(JOBS)
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/pdi_slice $(HANDOFF)/pdi_top
	cp $(SLICE_FINAL)/6_final.gds $(SLICE_FINAL)/6_final.v $(SLICE_FINAL)/6_final.spef $(HANDOFF)/pdi_slice/
	cp build/pdi_slice/abstract/pdi_slice.lef build/pdi_slice/abstract/pdi_slice_*.lib $(HANDOFF)/pdi_slice/
	cp sdc/pdi_slice.sdc sdc/pdi_slice_shift.sdc $(HANDOFF)/pdi_slice/
	cp $(TOP_FINAL)/6_final.gds $(TOP_FINAL)/6_final.v $(TOP_FINAL)/6_final.spef $(HANDOFF)/pdi_top/
	cp build/pdi_top/abstract/pdi_top.lef build/pdi_top/abstract/pdi_top_*.lib $(HANDOFF)/pdi_top/
	cp sdc/pdi_top.sdc sdc/pdi_top_shift.sdc signoff/pdi_top_bumps.toml $(HANDOFF)/pdi_top/
	bash scripts/handoff_manifest.sh $(HANDOFF) > $(HANDOFF)/MANIFEST.txt
	cat $(HANDOFF)/MANIFEST.txt

# Pictures of both routed levels for the documents, in build/pictures
pictures:
	$(SLICE_FLOW) pictures NUM_CORES=$(JOBS)
	$(TOP_FLOW) pictures NUM_CORES=$(JOBS)

# Bump feed points of the top's drop analysis, from its floorplan
bumps:
	$(TOP_FLOW) floorplan
	BUMP_ODB=$(TOP_RESULTS)/2_floorplan.odb BUMP_OUT=signoff/pdi_top_bumps.toml \
	  openroad -no_init -exit scripts/bump_sources.tcl

clean:
	rm -rf build/pdi_slice build/pdi_top build/signoff build/handoff

# Project checks that the sign-off command does not make
include $(sort $(wildcard mk/*.mk))
include formal/formal.mk
