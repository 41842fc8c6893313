# Hand-off views of the finished block: netlist, abstract LEF, and one Liberty model and SPEF per corner
# The SPEF of each corner is sign-off's own extraction (HANDOFF_SPEF_DIR), which the Makefile runs first.
# HANDOFF_CORNER names the corner of this session (slow, typ or fast); a model is written in a session of
# its own, because with several corners loaded a fast model takes the slow corner's clock-to-output.

set corner $::env(HANDOFF_CORNER)
set out $::env(HANDOFF_DIR)
source [file join [file dirname [info script]] corners.tcl]
cbt_read_corner $corner
read_db $::env(HANDOFF_DB)

# Netlist and abstract, once, in the typical session that runs first
if {$corner eq "typ"} {
  write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2} $out/cbt.v
  write_abstract_lef -bloat_occupied_layers $out/cbt.lef
}

# Timing model in func mode, on sign-off's extraction at this corner
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
# The constraints are read without their input driver, which write_timing_model would count into every arc;
# the integrating top applies its own. set_driving_cell is a no-op while the file is read.
rename set_driving_cell cbt_set_driving_cell
proc set_driving_cell {args} {}
source $::env(PROJECT_SDC)
rename set_driving_cell {}
rename cbt_set_driving_cell set_driving_cell
set_propagated_clock [all_clocks]
set spef [cbt_extraction_file $::env(HANDOFF_SPEF_DIR) $corner]
read_spef $spef
write_timing_model -library_name cbt_$corner $out/cbt_$corner.lib
file copy -force $spef $out/cbt_$corner.spef
