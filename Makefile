# Rutland-CBT build

PROJECT := $(CURDIR)
BUILD := $(PROJECT)/build

# Installed kit and platform, read before PDK_ROOT is pointed at the run-time copy
KIT_SOURCE := $(PDK_ROOT)/ihp-sg13g2
PLATFORM_SOURCE := $(FLOW_HOME)/platforms/ihp-sg13g2

export PDK_ROOT := $(BUILD)/pdk
export PLATFORM_DIR := $(BUILD)/platform/ihp-sg13g2
KIT_COPY := $(PDK_ROOT)/ihp-sg13g2

NUM_CORES := 8
FLOW_WORK := $(BUILD)/flow
RESULTS := $(FLOW_WORK)/results/ihp-sg13g2/cbt/base
LOGS := $(FLOW_WORK)/logs/ihp-sg13g2/cbt/base
REPORTS := $(FLOW_WORK)/reports

ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(PROJECT)/flow/config.mk \
	WORK_HOME=$(FLOW_WORK) \
	FLOW_VARIANT=base \
	NUM_CORES=$(NUM_CORES)

export FLOW_RESULTS := $(RESULTS)
export FLOW_REPORTS := $(REPORTS)
OPENROAD := openroad -no_init -no_splash -exit -threads $(NUM_CORES)

.PHONY: setup synth floorplan place ci-flow check-setup-refuses check-floorplan \
	check-constraints check-floorplan-refuses report-place-timing clean-flow

# Kit and platform
setup:
	KIT_SOURCE=$(KIT_SOURCE) PLATFORM_SOURCE=$(PLATFORM_SOURCE) \
	KIT_COPY=$(KIT_COPY) PLATFORM_COPY=$(PLATFORM_DIR) \
	scripts/setup_kit.sh

# The platform's own SRAM Liberty must be refused.
check-setup-refuses:
	rm -rf $(BUILD)/kit/refuse
	if KIT_SOURCE=$(KIT_SOURCE) PLATFORM_SOURCE=$(PLATFORM_SOURCE) \
	   SRAM_LIB_SOURCE=$(PLATFORM_SOURCE)/lib \
	   KIT_COPY=$(BUILD)/kit/refuse/pdk PLATFORM_COPY=$(BUILD)/kit/refuse/platform \
	   scripts/setup_kit.sh 2>$(BUILD)/kit/refuse.log; then \
	  echo "check-setup-refuses: the platform's SRAM Liberty was accepted"; exit 1; \
	fi
	grep 'A_DOUT max_capacitance is 6.4e-14 pF' $(BUILD)/kit/refuse.log
	@echo "check-setup-refuses: refused as expected"

# Flow stages
synth: setup
	$(ORFS) synth
	mkdir -p $(REPORTS)
	$(OPENROAD) -log $(LOGS)/cell_count.log \
	  flow/count_cells.tcl > /dev/null
	cat $(REPORTS)/synth_cell_count.txt

floorplan: synth
	$(ORFS) floorplan

place: floorplan
	$(ORFS) place

# Checks on the placed design
check-floorplan:
	$(OPENROAD) -log $(LOGS)/check_floorplan.log scripts/check_floorplan.tcl > /dev/null; \
	  status=$$?; cat $(REPORTS)/check_floorplan.txt; exit $$status

check-constraints:
	$(OPENROAD) -log $(LOGS)/check_constraints.log flow/check_constraints.tcl > /dev/null; \
	  status=$$?; cat $(REPORTS)/check_constraints.txt; exit $$status

ci-flow: setup synth floorplan place check-floorplan check-constraints

report-place-timing:
	$(OPENROAD) -log $(LOGS)/place_timing.log flow/report_place_timing.tcl > /dev/null
	cat $(REPORTS)/place_timing_func_slow.txt

clean-flow:
	rm -rf $(FLOW_WORK)
