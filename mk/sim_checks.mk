# Simulation checks of the netlists and of the reset, from the project root

SIM_WORK = build/simcheck
SIM_SCRIPTS = scripts/sim

# Final netlists. The placed ones of sim-placed-netlists stand in while they are missing:
#   make check-scan SIM_SLICE_NETLIST=build/simcheck/placed/pdi_slice.v SIM_TOP_NETLIST=build/simcheck/placed/pdi_top.v
SIM_SLICE_NETLIST ?= $(SLICE_FINAL)/6_final.v
SIM_TOP_NETLIST ?= $(TOP_FINAL)/6_final.v

# Placed databases, read only
SIM_SLICE_PLACED_ODB ?= $(SLICE_RESULTS)/3_place.odb
SIM_TOP_PLACED_ODB ?= $(TOP_RESULTS)/3_place.odb

# Outputs that the interface leaves undefined while their valid is low
SIM_RESET_X_DONT_CARE ?= vtxp_beat vtxp_data l2_req_addr l2_req_id ahb_hrdata
SIM_RESET_X_GATES ?= 1

# The specification's bound
SIM_LATENCY_BOUND = 24

# C++ compile jobs of each Verilator build
SIM_BUILD_JOBS ?= 2

.PHONY: sim-placed-netlists check-scan check-scan-selftest check-reset-x check-reset-x-selftest \
	check-latency check-latency-selftest

# The databases are copied first, because the flow may rewrite them during the run.
sim-placed-netlists:
	mkdir -p $(SIM_WORK)/placed
	cp $(SIM_SLICE_PLACED_ODB) $(SIM_WORK)/placed/pdi_slice.odb
	cp $(SIM_TOP_PLACED_ODB) $(SIM_WORK)/placed/pdi_top.odb
	DB=$(SIM_WORK)/placed/pdi_slice.odb NETLIST=$(SIM_WORK)/placed/pdi_slice.v \
		openroad -no_init -no_splash -threads 1 -exit $(SIM_SCRIPTS)/write_netlist.tcl > $(SIM_WORK)/placed/pdi_slice.log
	DB=$(SIM_WORK)/placed/pdi_top.odb NETLIST=$(SIM_WORK)/placed/pdi_top.v \
		openroad -no_init -no_splash -threads 1 -exit $(SIM_SCRIPTS)/write_netlist.tcl > $(SIM_WORK)/placed/pdi_top.log

check-scan:
	SIM_BUILD_JOBS=$(SIM_BUILD_JOBS) bash $(SIM_SCRIPTS)/check_scan.sh $(SIM_WORK)/scan $(SIM_SLICE_NETLIST) $(SIM_TOP_NETLIST)

check-scan-selftest:
	SIM_BUILD_JOBS=$(SIM_BUILD_JOBS) bash $(SIM_SCRIPTS)/check_scan_selftest.sh $(SIM_WORK)/scan_selftest $(SIM_SLICE_NETLIST)

check-reset-x:
	RESET_X_DONT_CARE="$(SIM_RESET_X_DONT_CARE)" bash $(SIM_SCRIPTS)/check_reset_x.sh $(SIM_WORK)/reset_x rtl \
		$(if $(filter 1,$(SIM_RESET_X_GATES)),$(SIM_SLICE_NETLIST) $(SIM_TOP_NETLIST))

check-reset-x-selftest:
	bash $(SIM_SCRIPTS)/check_reset_x_selftest.sh $(SIM_WORK)/reset_x_selftest

check-latency:
	SIM_BUILD_JOBS=$(SIM_BUILD_JOBS) LATENCY_BOUND=$(SIM_LATENCY_BOUND) bash $(SIM_SCRIPTS)/check_latency.sh $(SIM_WORK)/latency \
		$(SIM_SLICE_NETLIST) $(SIM_TOP_NETLIST) $(SIM_WORK)/latency.txt

check-latency-selftest:
	bash $(SIM_SCRIPTS)/check_latency_selftest.sh $(SIM_WORK)/latency_selftest
