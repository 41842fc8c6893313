# Rutland-CBT build

PROJECT := $(CURDIR)
BUILD := $(PROJECT)/build

# Installed kit and platform, read before PDK_ROOT is pointed at the run-time copy
PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
KIT_SOURCE := $(PDK_ROOT)/ihp-sg13g2
PLATFORM_SOURCE := $(FLOW_HOME)/platforms/ihp-sg13g2

export PDK_ROOT := $(BUILD)/pdk
export PLATFORM_DIR := $(BUILD)/platform/ihp-sg13g2
KIT_COPY := $(PDK_ROOT)/ihp-sg13g2

NUM_CORES ?= 8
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
export PROJECT_SDC := $(PROJECT)/flow/cbt.sdc
OPENROAD := openroad -no_init -no_splash -exit -threads $(NUM_CORES)

.PHONY: setup synth floorplan place cts route finish eco signoff handoff ci-flow check-setup-refuses check-floorplan \
	check-floorplan-refuses check-four-state check-four-state-refuses scan-shift scan-shift-refuses \
	measure-targets measure-targets-refuses sram-hold layout-png power-sources report-place-timing clean-flow

# Kit and platform
setup:
	KIT_SOURCE=$(KIT_SOURCE) PLATFORM_SOURCE=$(PLATFORM_SOURCE) \
	KIT_COPY=$(KIT_COPY) PLATFORM_COPY=$(PLATFORM_DIR) \
	scripts/setup_kit.sh

# The platform's own SRAM Liberty must be refused.
check-setup-refuses:
	rm -rf $(BUILD)/kit/refuse
	mkdir -p $(BUILD)/kit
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

cts: place
	$(ORFS) cts

route: cts
	$(ORFS) route

finish: route
	$(ORFS) finish

# Scripted ECO rounds on the routed database, each with sign-off's parasitics of the database before it.
# The flow's finish stage fills and streams each round's variant; sign-off reads the last one.
# A third round follows because a round times the nets it routes again from placement estimates. On A5 the
# second round reported +0.058 ns at u_phase/y[25], and sign-off's extraction then read -0.126 ns there
# (u_phase/_2672_, a sg13g2_nand3_1 on 69 fF).
ECO_WORK := $(BUILD)/eco
ECO_START := base
ECO_ROUNDS := eco1 eco2 eco3
ECO_RESULTS := $(FLOW_WORK)/results/ihp-sg13g2/cbt/$(lastword $(ECO_ROUNDS))
eco: route
	from=$(ECO_START); \
	for round in $(ECO_ROUNDS); do \
	  from_results=$(FLOW_WORK)/results/ihp-sg13g2/cbt/$$from; \
	  results=$(FLOW_WORK)/results/ihp-sg13g2/cbt/$$round; \
	  mkdir -p $(ECO_WORK) $$results $(FLOW_WORK)/logs/ihp-sg13g2/cbt/$$round || exit 1; \
	  signoff run signoff/cbt.toml --only parasitics -D variant=$$from -D stage=5_route \
	    --out $(ECO_WORK)/signoff_$$round || exit 1; \
	  ECO_FROM=$$from_results ECO_SPEF_DIR=$(ECO_WORK)/signoff_$$round/parasitics ECO_RESULTS=$$results \
	    stdbuf -o L $(OPENROAD) -log $(FLOW_WORK)/logs/ihp-sg13g2/cbt/$$round/eco.log flow/eco.tcl \
	    > $(FLOW_WORK)/logs/ihp-sg13g2/cbt/$$round/eco.out 2>&1 || exit 1; \
	  cp $$from_results/5_route.sdc $$results/5_route.sdc || exit 1; \
	  $(ORFS) FLOW_VARIANT=$$round do-finish do-gds || exit 1; \
	  from=$$round; \
	done

FINAL := $(lastword $(ECO_ROUNDS))
FINAL_RESULTS := $(ECO_RESULTS)

# Case data that a generator writes at build time, from the reference model
CASES := $(BUILD)/cases
.PHONY: cases
cases:
	python3 tests/make_status_poll.py --out $(CASES)

# Full sign-off and the project's own checks on the finished design. Every check runs; the first failure
# sets the exit status. SIGNOFF_ARGS=--record writes the run's figures to runs/signoff.csv.
# signoff-checks judges an existing build without rebuilding it.
.PHONY: signoff-checks
signoff: cases eco
	$(MAKE) --no-print-directory signoff-checks

signoff-checks:
	status=0; \
	signoff run signoff/cbt.toml -D variant=$(FINAL) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory scan-shift SCAN_ODB=$(FINAL_RESULTS)/6_final.odb || status=1; \
	$(MAKE) --no-print-directory check-four-state || status=1; \
	MEASURE_DB=$(FINAL_RESULTS)/6_final.odb $(MAKE) --no-print-directory measure-targets || status=1; \
	$(MAKE) --no-print-directory sram-hold || status=1; \
	exit $$status

# Proof of the final netlist against release 1.1's RTL, the rtl/ of the fold commit, taken out of git. Its
# synthesis in the variant release_1_1 is what equiv compares with.
RELEASE_1_1_COMMIT := 3c11806
RELEASE_1_1 := $(BUILD)/release_1_1
.PHONY: release-1-1-rtl release-1-1-proof
release-1-1-rtl: setup
	rm -rf $(RELEASE_1_1)
	mkdir -p $(RELEASE_1_1)
	git archive $(RELEASE_1_1_COMMIT) rtl | tar -x -C $(RELEASE_1_1)
	$(ORFS) FLOW_VARIANT=release_1_1 VERILOG_FILES="$$(LC_ALL=C ls $(RELEASE_1_1)/rtl/*.sv | tr "\n" " ")" synth

release-1-1-proof: release-1-1-rtl
	signoff run signoff/cbt_1_1_proof.toml --only rtl,equiv -D variant=$(FINAL) --out $(RELEASE_1_1)/signoff

# Hand-off views: GDS, LEF, Liberty and SPEF at three corners, netlist and the constraints. The SPEFs are
# sign-off's extraction of the final database, and each Liberty model is written from its own.
HANDOFF := $(BUILD)/handoff
handoff: eco
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)
	signoff run signoff/cbt.toml --only parasitics -D variant=$(FINAL) --out $(HANDOFF)/extraction
	for corner in typ slow fast; do \
	  HANDOFF_CORNER=$$corner HANDOFF_DIR=$(HANDOFF) HANDOFF_DB=$(FINAL_RESULTS)/6_final.odb \
	  HANDOFF_SPEF_DIR=$(HANDOFF)/extraction/parasitics \
	    $(OPENROAD) -log $(LOGS)/handoff_$$corner.log flow/handoff.tcl > /dev/null \
	    || { tail -3 $(LOGS)/handoff_$$corner.log; exit 1; }; \
	  test -s $(HANDOFF)/cbt_$$corner.lib || { echo "handoff: no Liberty at $$corner"; exit 1; }; \
	  test -s $(HANDOFF)/cbt_$$corner.spef || { echo "handoff: no SPEF at $$corner"; exit 1; }; \
	done
	$(MAKE) --no-print-directory handoff-sdc
	cp $(FINAL_RESULTS)/6_final.gds $(HANDOFF)/cbt.gds
	cp flow/cbt.sdc $(HANDOFF)/cbt.sdc
	ls -l $(HANDOFF)

# Hand-off constraints and their checks
# cbt_func.sdc and cbt_shift.sdc hold flow/cbt.sdc with every value resolved on the final database. The check
# times each mode at slow and fast in a fresh OpenSTA session on the hand-off views alone, against sign-off's
# worst slack. The model check compares the Liberty models with the routed block at every corner.
.PHONY: handoff-sdc handoff-check handoff-check-refuses handoff-model-check handoff-model-check-refuses
HANDOFF_DB ?= $(FINAL_RESULTS)/6_final.odb
SIGNOFF_REPORT ?= $(BUILD)/signoff/cbt/report.json
HANDOFF_CHECK ?= $(REPORTS)/handoff_check
HANDOFF_TOLERANCE_PS ?= 5

handoff-sdc:
	mkdir -p $(LOGS)
	for mode in func shift; do \
	  HANDOFF_MODE=$$mode HANDOFF_DIR=$(HANDOFF) HANDOFF_DB=$(HANDOFF_DB) \
	  HANDOFF_SPEF_DIR=$(HANDOFF)/extraction/parasitics \
	    $(OPENROAD) -log $(LOGS)/handoff_sdc_$$mode.log flow/handoff_sdc.tcl > /dev/null \
	    || { tail -3 $(LOGS)/handoff_sdc_$$mode.log; exit 1; }; \
	  test -s $(HANDOFF)/cbt_$$mode.sdc || { echo "handoff-sdc: no constraints in $$mode"; exit 1; }; \
	  tail -1 $(LOGS)/handoff_sdc_$$mode.log; \
	done

handoff-check:
	python3 scripts/handoff_check.py --handoff $(HANDOFF) --report $(SIGNOFF_REPORT) --out $(HANDOFF_CHECK) \
	  --tolerance-ps $(HANDOFF_TOLERANCE_PS) --threads $(NUM_CORES)

# A missing SPEF must fail, and so must each mode timed with the other mode's constraints.
handoff-check-refuses:
	rm -rf $(HANDOFF_CHECK)/refuses
	mkdir -p $(HANDOFF_CHECK)/refuses/views
	ln -s $(abspath $(HANDOFF))/* $(HANDOFF_CHECK)/refuses/views/
	rm $(HANDOFF_CHECK)/refuses/views/cbt_fast.spef
	if python3 scripts/handoff_check.py --handoff $(HANDOFF_CHECK)/refuses/views --report $(SIGNOFF_REPORT) \
	   --out $(HANDOFF_CHECK)/refuses/spef > $(HANDOFF_CHECK)/refuses/spef.log 2>&1; then \
	  echo "handoff-check-refuses: a missing SPEF was accepted"; exit 1; \
	fi
	grep 'FAIL, missing or empty .*/cbt_fast.spef' $(HANDOFF_CHECK)/refuses/spef.log
	if python3 scripts/handoff_check.py --handoff $(HANDOFF) --report $(SIGNOFF_REPORT) --corners slow \
	   --sdc func=$(HANDOFF)/cbt_shift.sdc --sdc shift=$(HANDOFF)/cbt_func.sdc --threads $(NUM_CORES) \
	   --out $(HANDOFF_CHECK)/refuses/sdc > $(HANDOFF_CHECK)/refuses/sdc.log 2>&1; then \
	  echo "handoff-check-refuses: the other mode's constraints were accepted"; exit 1; \
	fi
	grep -E '^(func|shift) +slow .* FAIL$$' $(HANDOFF_CHECK)/refuses/sdc.log
	test $$(grep -cE '^(func|shift) +slow .* FAIL$$' $(HANDOFF_CHECK)/refuses/sdc.log) -eq 2
	@echo "handoff-check-refuses: refused as expected"

handoff-model-check:
	python3 scripts/handoff_model_check.py --handoff $(HANDOFF) --db $(HANDOFF_DB) --out $(HANDOFF_CHECK)/model \
	  --tolerance-ps $(HANDOFF_TOLERANCE_PS) --threads $(NUM_CORES)

# The slow model offered as the fast one must fail on its clock tree paths.
handoff-model-check-refuses:
	rm -rf $(HANDOFF_CHECK)/refuses/model
	mkdir -p $(HANDOFF_CHECK)/refuses/model
	if python3 scripts/handoff_model_check.py --handoff $(HANDOFF) --db $(HANDOFF_DB) --corners fast \
	   --lib fast=$(HANDOFF)/cbt_slow.lib --out $(HANDOFF_CHECK)/refuses/model --threads $(NUM_CORES) \
	   > $(HANDOFF_CHECK)/refuses/model.log 2>&1; then \
	  echo "handoff-model-check-refuses: the slow model was accepted as the fast one"; exit 1; \
	fi
	grep -E '^fast +clk max clock tree path, rise .* FAIL$$' $(HANDOFF_CHECK)/refuses/model.log
	@echo "handoff-model-check-refuses: refused as expected"

# SRAM clock-pin slew and input hold at slow and fast on the final database, with sign-off's extraction
SRAM_DB ?= $(FINAL_RESULTS)/6_final.odb
SRAM_SPEF_DIR ?= $(BUILD)/signoff/cbt/parasitics
sram-hold:
	mkdir -p $(REPORTS)
	for corner in slow fast; do \
	  SRAM_DB=$(SRAM_DB) SRAM_CORNER=$$corner SRAM_SPEF_DIR=$(SRAM_SPEF_DIR) \
	    $(OPENROAD) -log $(LOGS)/sram_hold_$$corner.log scripts/sram_hold.tcl > /dev/null \
	    || { tail -3 $(LOGS)/sram_hold_$$corner.log; exit 1; }; \
	  grep -E '^(SRAM|A_)' $(LOGS)/sram_hold_$$corner.log > $(REPORTS)/sram_hold_$$corner.txt; \
	  test $$(wc -l < $(REPORTS)/sram_hold_$$corner.txt) -eq 7 || { echo "sram-hold: report incomplete at $$corner"; exit 1; }; \
	  cat $(REPORTS)/sram_hold_$$corner.txt; \
	done

# Ten worst setup endpoints at slow and hold endpoints at fast on the final database in func mode, with
# sign-off's extraction, and the worst SRAM read, SRAM input and register crossing paths
PATHS_DB ?= $(FINAL_RESULTS)/6_final.odb
PATHS_SPEF_DIR ?= $(BUILD)/signoff/cbt/parasitics
PATHS_REFUSE ?= $(BUILD)/worst_paths_refuses
# Rows in each section of the two reports. The crossing section has one row for each direction of the
# register handshake.
PATHS_SECTIONS := "slow_setup:Ten worst setup endpoints:10" "slow_setup:Worst SRAM read:1" \
	"slow_setup:Worst SRAM input:1" "slow_setup:Worst path under each register crossing bound:2" \
	"fast_hold:Ten worst hold endpoints:10" "fast_hold:Worst SRAM input:1"
.PHONY: worst-paths worst-paths-refuses
worst-paths:
	mkdir -p $(REPORTS) $(LOGS)
	rm -f $(REPORTS)/worst_paths_slow_setup.txt $(REPORTS)/worst_paths_fast_hold.txt
	for run in slow_setup fast_hold; do \
	  corner=$${run%_*}; \
	  PATHS_DB=$(PATHS_DB) PATHS_SPEF_DIR=$(PATHS_SPEF_DIR) PATHS_CORNER=$$corner \
	  PATHS_REPORT=$(REPORTS)/worst_paths_$$run.txt \
	    $(OPENROAD) -log $(LOGS)/worst_paths_$$corner.log scripts/worst_paths.tcl > /dev/null \
	    || { tail -3 $(LOGS)/worst_paths_$$corner.log; exit 1; }; \
	done
	status=0; \
	for section in $(PATHS_SECTIONS); do \
	  report=$(REPORTS)/worst_paths_$${section%%:*}.txt; title=$${section#*:}; title=$${title%:*}; \
	  rows=$$(awk -v title="$$title" 'index($$0, title) == 1 { on = 1; next } \
	    on && NF == 0 { exit } on && /^rank  / { header = 1; next } \
	    on && /^[0-9]+ +-?[0-9]+\.[0-9]+  / { rows++; next } on { bad = 1 } \
	    END { print (on && header && !bad) ? rows + 0 : -1 }' $$report); \
	  test "$$rows" -eq $${section##*:} || { echo "worst-paths: '$$title' in $$report has $$rows rows"; status=1; }; \
	done; \
	cat $(REPORTS)/worst_paths_slow_setup.txt; echo; cat $(REPORTS)/worst_paths_fast_hold.txt; \
	exit $$status

# A missing SPEF must stop worst-paths.
worst-paths-refuses:
	rm -rf $(PATHS_REFUSE)
	mkdir -p $(PATHS_REFUSE)/parasitics
	if $(MAKE) --no-print-directory worst-paths PATHS_SPEF_DIR=$(PATHS_REFUSE)/parasitics \
	   REPORTS=$(PATHS_REFUSE) LOGS=$(PATHS_REFUSE) > $(PATHS_REFUSE)/refuse.log 2>&1; then \
	  echo "worst-paths-refuses: a missing SPEF was accepted"; exit 1; \
	fi
	grep 'no extraction at slow' $(PATHS_REFUSE)/refuse.log
	@echo "worst-paths-refuses: refused as expected"

# Checks on the placed design
check-floorplan:
	$(OPENROAD) -log $(LOGS)/check_floorplan.log scripts/check_floorplan.tcl > /dev/null; \
	  status=$$?; cat $(REPORTS)/check_floorplan.txt; exit $$status

# CI: the flow through placement (scan stitched after global placement), the floorplan and scan targets
# on the legal placement and the setup script's refusal. signoff --early then judges the constraints on
# the same database. Tie cells stand inside the SRAM keep-outs until legalisation, so the check waits for it.
ci-flow: setup synth floorplan check-setup-refuses place check-floorplan

check-floorplan-refuses:
	scripts/check_floorplan_refuses.sh $(BUILD)/check_floorplan_refuses

# Scan shift through every chain, on the netlist of a flow stage
SCAN_STAGE := 3_place
SCAN_ODB := $(RESULTS)/$(SCAN_STAGE).odb
scan-shift:
	scripts/scan_shift_sim.sh --work $(FLOW_WORK) --odb $(SCAN_ODB) --out $(BUILD)/scan_shift

# A chain with one flop bypassed must fail.
scan-shift-refuses:
	if scripts/scan_shift_sim.sh --work $(FLOW_WORK) --stage $(SCAN_STAGE) --out $(BUILD)/scan_shift_broken \
	   --break-chain 5 > $(BUILD)/scan_shift_broken.log 2>&1; then \
	  echo "scan-shift-refuses: a broken chain was accepted"; exit 1; \
	fi
	grep 'scan_shift: FAIL, 1 of 8 chains' $(BUILD)/scan_shift_broken.log
	@echo "scan-shift-refuses: refused as expected"

# Four-state simulation
check-four-state:
	scripts/four_state_sim.sh --out $(BUILD)/four_state

# A disp_valid register left unknown after reset must be reported.
check-four-state-refuses:
	mkdir -p $(BUILD)/four_state
	if scripts/four_state_sim.sh --out $(BUILD)/four_state --inject no_reset \
	   > $(BUILD)/four_state/refuse.log; then \
	  echo "check-four-state-refuses: an unknown disp_valid was accepted"; exit 1; \
	fi
	grep -m1 'disp_valid is X' $(BUILD)/four_state/refuse.log
	grep 'FOUR_STATE FAIL' $(BUILD)/four_state/refuse.log
	@echo "check-four-state-refuses: refused as expected"

# Targets on the routed design
measure-targets:
	$(OPENROAD) -log $(LOGS)/measure_targets.log scripts/measure_targets.tcl > /dev/null; \
	  status=$$?; cat $(REPORTS)/measure_targets.txt; exit $$status

# The placed database has no clock tree, so the clock figures must fail there.
measure-targets-refuses:
	mkdir -p $(BUILD)/measure_targets_refuses
	if MEASURE_DB=$(RESULTS)/3_place.odb FLOW_REPORTS=$(BUILD)/measure_targets_refuses \
	   $(OPENROAD) -log $(BUILD)/measure_targets_refuses/measure_targets.log scripts/measure_targets.tcl \
	   > /dev/null; then \
	  echo "measure-targets-refuses: clock figures were given without a clock tree"; exit 1; \
	fi
	grep '^FAIL   clk tree  *no clock tree' $(BUILD)/measure_targets_refuses/measure_targets.txt
	@echo "measure-targets-refuses: refused as expected"

# IR-drop feed points for sign-off, from the power grid
power-sources:
	POWER_DB=$(RESULTS)/2_floorplan.odb POWER_SOURCES=signoff/cbt.power.toml \
	  $(OPENROAD) scripts/power_sources.tcl

# Power estimate of a flow stage from a netlist simulation of the workload, typical corner, func mode.
# POWER_SPEF replaces the placement estimate of the parasitics. POWER_SIM_FROM takes the activity of an
# earlier run on the same netlist.
POWER_DB ?= $(RESULTS)/4_cts.odb
POWER_SPEF ?=
POWER_NAME ?= $(basename $(notdir $(POWER_DB)))
POWER_OUT ?= $(BUILD)/power_estimate/$(POWER_NAME)
POWER_SIM_FROM ?=
.PHONY: power-estimate power-estimate-refuses power-table-signoff
power-estimate:
	scripts/power_estimate.sh --db $(POWER_DB) --out $(POWER_OUT) $(if $(POWER_SPEF),--spef $(POWER_SPEF)) \
	  $(if $(POWER_SIM_FROM),--sim-from $(POWER_SIM_FROM))

# A missing database must stop the estimate.
power-estimate-refuses:
	mkdir -p $(BUILD)/power_estimate
	if scripts/power_estimate.sh --db $(BUILD)/power_estimate/missing.odb --out $(BUILD)/power_estimate/refuses \
	   > $(BUILD)/power_estimate/refuses.log 2>&1; then \
	  echo "power-estimate-refuses: a missing database was accepted"; exit 1; \
	fi
	grep 'power_estimate: FAIL, missing or empty .*/missing.odb' $(BUILD)/power_estimate/refuses.log
	@echo "power-estimate-refuses: refused as expected"

# Sign-off's own per-instance power by class and unit
POWER_SIGNOFF_TABLE ?= $(BUILD)/signoff/cbt/power/instances.tsv
power-table-signoff:
	python3 scripts/power_table.py signoff --instances $(POWER_SIGNOFF_TABLE)

# Layout picture of a flow stage, drawn from its DEF, with PNG_MARK's cells ringed in red
PNG_STAGE := 3_place
PNG_RESULTS ?= $(RESULTS)
PNG_MARK ?=
PNG_WINDOW ?=
PNG_NAME ?= $(PNG_STAGE)
LAYOUT_LEFS := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
layout-png:
	mkdir -p $(BUILD)/pictures
	PNG_DB=$(PNG_RESULTS)/$(PNG_STAGE).odb PNG_DEF=$(BUILD)/pictures/$(PNG_NAME).def PNG_MARK="$(PNG_MARK)" \
	  $(OPENROAD) -log $(BUILD)/pictures/write_def.log scripts/layout_def.tcl > /dev/null \
	  || { tail -3 $(BUILD)/pictures/write_def.log; exit 1; }
	klayout -zz -r scripts/layout_png.py -rd input=$(BUILD)/pictures/$(PNG_NAME).def \
	  -rd output=$(BUILD)/pictures/$(PNG_NAME).png -rd lefs="$(LAYOUT_LEFS)" \
	  -rd marks="$$(cat $(BUILD)/pictures/$(PNG_NAME).def.marks)" -rd window="$(PNG_WINDOW)"
	@echo "layout-png: $(BUILD)/pictures/$(PNG_NAME).png"

# Slack at placement, or at PLACE_TIMING_STAGE (4_cts) with the built tree, and every clock gate enable
PLACE_TIMING_STAGE ?= 3_place
report-place-timing:
	PLACE_TIMING_STAGE=$(PLACE_TIMING_STAGE) \
	  $(OPENROAD) -log $(LOGS)/place_timing_$(PLACE_TIMING_STAGE).log flow/report_place_timing.tcl > /dev/null
	cat $(REPORTS)/$(if $(filter 3_place,$(PLACE_TIMING_STAGE)),place,$(PLACE_TIMING_STAGE))_timing_func_slow.txt

clean-flow:
	rm -rf $(FLOW_WORK)
