# Timing and physical checks across both levels, from the project root

PHYS_WORK = build/physcheck
PHYS_SCRIPTS = scripts/phys
PHYS_FLOW_HOME = $(or $(FLOW_HOME),/opt/orfs/flow)
PHYS_ORFS_PLATFORM = $(PHYS_FLOW_HOME)/platforms/asap7
PHYS_OPENROAD = openroad -no_init -no_splash -threads 1 -exit
PHYS_STA = sta -no_init -no_splash -threads 1 -exit
PHYS_JOBS ?= 3

# Sign-off runs of each level. The placed views of phys-placed-views stand in
# while they are missing:
#   make check-flat-timing PHYS_SLICE_OUT=build/physcheck/placed/pdi_slice PHYS_TOP_OUT=build/physcheck/placed/pdi_top
PHYS_SLICE_OUT ?= build/signoff/pdi_slice
PHYS_TOP_OUT ?= build/signoff/pdi_top
PHYS_SLICES = u_slice0 u_slice1 u_slice2 u_slice3

# Databases
PHYS_SLICE_PLACED_ODB ?= $(SLICE_RESULTS)/3_place.odb
PHYS_SLICE_FINAL_ODB ?= $(SLICE_FINAL)/6_final.odb
PHYS_TOP_FINAL_ODB ?= $(TOP_FINAL)/6_final.odb
PHYS_CHANNELS_ODB ?= $(PHYS_TOP_FINAL_ODB)

# Limits of the specification
PHYS_SLVT_LIMIT = 32
PHYS_UTILIZATION_LIMIT = 54.0
PHYS_CHANNEL_LIMIT = 12.0

# Liberty of each corner, as the flow reads it
phys_platform = $(shell $(MAKE) -s --no-print-directory -f $(PHYS_SCRIPTS)/platform.mk \
	FLOW_HOME=$(PHYS_FLOW_HOME) DESIGN_CONFIG=flow/pdi_slice/config.mk print-$(1))
PHYS_SRAM_LIBS = $(PHYS_ORFS_PLATFORM)/lib/NLDM/fakeram_256x128.lib $(PHYS_ORFS_PLATFORM)/lib/NLDM/fakeram7_64x28.lib
PHYS_LIBS_slow = $(call phys_platform,WC_NLDM_LIB_FILES) $(PHYS_SRAM_LIBS)
PHYS_LIBS_fast = $(call phys_platform,BC_NLDM_LIB_FILES) $(PHYS_SRAM_LIBS)
PHYS_SDC_func = sdc/pdi_top.sdc
PHYS_SDC_shift = sdc/pdi_top_shift.sdc
PHYS_SLICE_SDC_func = sdc/pdi_slice.sdc
PHYS_SLICE_SDC_shift = sdc/pdi_slice_shift.sdc

# Sessions are kept apart for each pair of inputs, so that a change of paths
# never reuses results of other netlists.
PHYS_FLAT = $(PHYS_WORK)/flat/$(shell echo '$(abspath $(PHYS_SLICE_OUT)) $(abspath $(PHYS_TOP_OUT))' | sha256sum | cut -c1-12)
PHYS_SESSIONS = func_slow func_fast shift_slow shift_fast
PHYS_SESSION_DIRS = $(addprefix $(PHYS_FLAT)/,$(PHYS_SESSIONS))

.PHONY: phys-placed-views phys-checks phys-sessions \
	check-flat-timing check-flat-timing-selftest check-port-budgets check-port-budgets-selftest \
	check-slvt check-slvt-selftest check-utilization check-utilization-selftest \
	check-channels check-channels-selftest check-exception-paths check-exception-paths-selftest

# Placed stand-ins for the sign-off views
PHYS_SLICE_VIEW_ODB ?= $(SLICE_RESULTS)/4_cts.odb
PHYS_TOP_VIEW_ODB ?= $(TOP_RESULTS)/4_cts.odb
phys-placed-views:
	@mkdir -p $(PHYS_WORK)
	@echo "views of $(PHYS_SLICE_VIEW_ODB) and $(PHYS_TOP_VIEW_ODB) in $(PHYS_WORK)/placed"
	@VIEW_ODB=$(PHYS_SLICE_VIEW_ODB) VIEW_OUT=$(PHYS_WORK)/placed/pdi_slice VIEW_LIBS="$(PHYS_LIBS_slow)" \
	  $(PHYS_OPENROAD) $(PHYS_SCRIPTS)/write_placed_views.tcl > $(PHYS_WORK)/placed_slice.log 2>&1
	@VIEW_ODB=$(PHYS_TOP_VIEW_ODB) VIEW_OUT=$(PHYS_WORK)/placed/pdi_top VIEW_LIBS="$(PHYS_LIBS_slow)" \
	  $(PHYS_OPENROAD) $(PHYS_SCRIPTS)/write_placed_views.tcl > $(PHYS_WORK)/placed_top.log 2>&1

# One flat session for each mode and corner
phys_mode = $(word 1,$(subst _, ,$(1)))
phys_corner = $(word 2,$(subst _, ,$(1)))
# Sign-off names its parasitics after the corner: SS for slow, FF for fast
PHYS_SPEF_slow = SS
PHYS_SPEF_fast = FF
$(PHYS_FLAT)/%/figures.txt: $(PHYS_SCRIPTS)/flat_session.tcl $(wildcard sdc/*.sdc) \
		$(wildcard $(PHYS_TOP_OUT)/layout/final.v $(PHYS_SLICE_OUT)/layout/final.v \
		$(PHYS_TOP_OUT)/parasitics/*.spef $(PHYS_SLICE_OUT)/parasitics/*.spef)
	@mkdir -p $(@D)
	@echo "flat session $* in $(@D)"
	@FLAT_MODE=$(call phys_mode,$*) FLAT_CORNER=$(call phys_corner,$*) \
	  FLAT_SDC=$(PHYS_SDC_$(call phys_mode,$*)) FLAT_LIBS="$(PHYS_LIBS_$(call phys_corner,$*))" \
	  FLAT_TOP_NETLIST=$(PHYS_TOP_OUT)/layout/final.v FLAT_SLICE_NETLIST=$(PHYS_SLICE_OUT)/layout/final.v \
	  FLAT_TOP_SPEF=$(PHYS_TOP_OUT)/parasitics/$(PHYS_SPEF_$(call phys_corner,$*)).spef \
	  FLAT_SLICE_SPEF=$(PHYS_SLICE_OUT)/parasitics/$(PHYS_SPEF_$(call phys_corner,$*)).spef \
	  FLAT_SLICES="$(PHYS_SLICES)" FLAT_OUT=$(@D) \
	  $(PHYS_STA) $(PHYS_SCRIPTS)/flat_session.tcl > $(@D)/session.log 2>&1

# The slice's own port budgets of each mode, as its constraints state them
$(PHYS_FLAT)/budgets_%.sdc: $(PHYS_SCRIPTS)/slice_budgets.tcl $(wildcard sdc/*.sdc $(PHYS_SLICE_OUT)/layout/final.v)
	@mkdir -p $(@D)
	@BUDGET_MODE=$* BUDGET_SDC=$(PHYS_SLICE_SDC_$*) BUDGET_LIBS="$(PHYS_LIBS_slow)" \
	  BUDGET_NETLIST=$(PHYS_SLICE_OUT)/layout/final.v BUDGET_OUT=$@ \
	  $(PHYS_STA) $(PHYS_SCRIPTS)/slice_budgets.tcl > $(@:.sdc=.log) 2>&1

# A session that fails leaves no figures, which the checks report.
phys-sessions:
	-@$(MAKE) --no-print-directory -s -k -j $(PHYS_JOBS) $(addsuffix /figures.txt,$(PHYS_SESSION_DIRS)) \
	  $(PHYS_FLAT)/budgets_func.sdc $(PHYS_FLAT)/budgets_shift.sdc

check-flat-timing: phys-sessions
	@tclsh $(PHYS_SCRIPTS)/check_flat_timing.tcl $(PHYS_SESSION_DIRS)

check-port-budgets: phys-sessions
	@tclsh $(PHYS_SCRIPTS)/check_port_budgets.tcl $(PHYS_FLAT) $(PHYS_SESSION_DIRS)

check-flat-timing-selftest check-port-budgets-selftest:
	@bash $(PHYS_SCRIPTS)/flat_selftest.sh $(patsubst check-%-selftest,%,$@) $(PHYS_WORK)/selftest/flat \
	  "$(PHYS_TOP_OUT)" "$(PHYS_SLICE_OUT)" "$(PHYS_LIBS_slow)"

check-slvt:
	@SLVT_LEVELS="pdi_slice $(PHYS_SLICE_FINAL_ODB) pdi_top $(PHYS_TOP_FINAL_ODB)" SLVT_LIMIT=$(PHYS_SLVT_LIMIT) \
	  $(PHYS_OPENROAD) $(PHYS_SCRIPTS)/check_slvt.tcl

check-utilization:
	@UTIL_PLACED=$(PHYS_SLICE_PLACED_ODB) UTIL_FINAL=$(PHYS_SLICE_FINAL_ODB) UTIL_LIMIT=$(PHYS_UTILIZATION_LIMIT) \
	  $(PHYS_OPENROAD) $(PHYS_SCRIPTS)/check_utilization.tcl

check-channels:
	@bash $(PHYS_SCRIPTS)/check_channels.sh $(PHYS_CHANNELS_ODB) $(PHYS_WORK)/channels/check_floorplan_top.log \
	  $(PHYS_CHANNEL_LIMIT)

# The top's shift-mode bounds on the test controls, each counted in a
# session of its own (sign-off's count of the paths under an exception is
# taken after other searches; see scripts/phys/check_exception_paths.tcl)
PHYS_EXC_THROUGH = scan_en test_mode
PHYS_EXC_LIBS = $(PHYS_LIBS_slow) build/pdi_slice/abstract/pdi_slice_slow.lib
phys_exception_paths = status=0; mkdir -p $(PHYS_WORK); \
	for pair in "core_clk fab_clk" "fab_clk core_clk"; do \
	  set -- $$pair; log=$(PHYS_WORK)/exception_paths_$(2)_$$1.log; \
	  EXC_ODB=$(PHYS_TOP_OUT)/layout/final.odb EXC_LIBS="$(PHYS_EXC_LIBS)" EXC_SDC=$(PHYS_SDC_shift) \
	    EXC_FROM=$$1 EXC_TO=$$2 EXC_THROUGH="$(1)" \
	    $(PHYS_OPENROAD) $(PHYS_SCRIPTS)/check_exception_paths.tcl > $$log 2>&1; \
	  grep -E "^(PASS|FAIL) check-exception-paths" $$log || echo "FAIL check-exception-paths: no verdict in $$log"; \
	  grep -q "^PASS check-exception-paths" $$log || status=1; \
	done
check-exception-paths:
	@$(call phys_exception_paths,$(PHYS_EXC_THROUGH),check); exit $$status

# The self-test bounds a port that reaches neither clock's registers from
# the other clock, and passes only when both searches fail.
check-exception-paths-selftest:
	@$(call phys_exception_paths,fab_rst_n,selftest); \
	if [ $$status -eq 1 ] && ! grep -q "^PASS" $(PHYS_WORK)/exception_paths_selftest_*.log; then \
	  echo "PASS check-exception-paths-selftest: both searches fail on fab_rst_n"; \
	else \
	  echo "FAIL check-exception-paths-selftest: a search passed on fab_rst_n"; exit 1; \
	fi

# Self-tests edit copies of the placed levels.
PHYS_SELFTEST_SLICE_ODB ?= $(SLICE_RESULTS)/3_place.odb
PHYS_SELFTEST_TOP_ODB ?= $(TOP_RESULTS)/3_place.odb
check-slvt-selftest check-utilization-selftest check-channels-selftest:
	@bash $(PHYS_SCRIPTS)/odb_selftest.sh $(patsubst check-%-selftest,%,$@) $(PHYS_WORK)/selftest \
	  $(PHYS_SELFTEST_SLICE_ODB) $(PHYS_SELFTEST_TOP_ODB)

# Every check, each run even when another fails
phys-checks:
	@status=0; \
	for check in check-flat-timing check-port-budgets check-slvt check-utilization check-channels; do \
	  $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	exit $$status
