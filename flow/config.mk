# ORFS configuration of cbt on ihp-sg13g2

export DESIGN_NAME = cbt
export PLATFORM = ihp-sg13g2

export FLOW_DIR := $(abspath $(dir $(DESIGN_CONFIG)))
export PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

export VERILOG_FILES = $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
export SDC_FILE = $(FLOW_DIR)/cbt.sdc

# SRAM views, all from the run-time kit copy
SRAM = RM_IHPSG13_1P_512x64_c2_bm_bist
SRAM_VIEWS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export ADDITIONAL_LEFS = $(SRAM_VIEWS)/lef/$(SRAM).lef
export ADDITIONAL_GDS = $(SRAM_VIEWS)/gds/$(SRAM).gds
export ADDITIONAL_SLOW_LIBS = $(SRAM_VIEWS)/lib/$(SRAM)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_VIEWS)/lib/$(SRAM)_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS = $(SRAM_VIEWS)/lib/$(SRAM)_typ_1p20V_25C.lib
export CORNERS = slow fast

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 8700

# Floorplan
# The die and core are sized from the synthesised netlist in floorplan_size.tcl, so no CORE_UTILIZATION here.
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan_size.tcl
export TARGET_UTILIZATION = 53
export REMOVE_ABC_BUFFERS = 1
export MAKE_TRACKS = $(FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/fastroute.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_replace.tcl
export IO_CONSTRAINTS = $(FLOW_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export MACRO_PLACE_HALO = 10 10
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/supply_check.tcl

# Placement
# Timing-driven placement is off because it fails on this platform once scan flops are in the netlist.
export GPL_TIMING_DRIVEN = 0
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/global_place_post.tcl
export POST_RESIZE_TCL = $(FLOW_DIR)/place_repair.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/supply_check.tcl

# Clock tree
# The constraints are read again once the tree is built, so that port budgets follow it, and timing is
# repaired after that in cts_post.tcl.
# Trunk repeaters every 200 um as sg13g2_buf_8 and leaf drivers as sg13g2_buf_4, for clusters of eight sinks
# (the Liberty fanout limit). The stock choice of sg13g2_buf_16 every 100 um drew about twice the clock power
# for the same skew (specification, section Clock tree).
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -distance_between_buffers 200 \
	-sink_clustering_size 8 -buf_list {sg13g2_buf_4 sg13g2_buf_8} -root_buf sg13g2_buf_8 \
	-sink_clustering_buffer sg13g2_buf_4
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(FLOW_DIR)/cts_pre.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts_post.tcl
export CBT_SDC = $(FLOW_DIR)/cbt.sdc
export HOLD_SLACK_MARGIN = 0.05
export SETUP_SLACK_MARGIN = 0.05

# Routing
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
