# SRAM clock taps, leaf drivers for registers on trunk nets, then constraints and timing repair on the built
# clock tree

source $::env(FLOW_DIR)/sram_clock_taps.tcl
source $::env(FLOW_DIR)/clock_trunk_sinks.tcl
buffer_clock_trunk_sinks clock_trunk_leaf
detailed_placement

# Port budgets follow the tree, so the constraints are read again now that it exists.
set ::clock_tree_built 1
source $::env(CBT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

source $::env(FLOW_DIR)/clock_split.tcl
split_clock_nets clock_split
detailed_placement
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
