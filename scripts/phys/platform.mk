# Prints a variable of a level's flow settings: make -s -f scripts/phys/platform.mk print-WC_NLDM_LIB_FILES
FLOW_HOME ?= /opt/orfs/flow
DESIGN_CONFIG ?= flow/pdi_slice/config.mk
include $(DESIGN_CONFIG)
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/$(PLATFORM)
include $(PLATFORM_DIR)/config.mk

print-%:
	@echo $($*)
