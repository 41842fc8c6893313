# Placed timing in func at the slow corner, with placement parasitics, on 3_place or a later stage

source [file join [file dirname [info script]] corners.tcl]
cbt_read_corner slow
set stage 3_place
if {[info exists ::env(PLACE_TIMING_STAGE)]} {
  set stage $::env(PLACE_TIMING_STAGE)
}
read_db $::env(FLOW_RESULTS)/$stage.odb
set ::env(SIGNOFF_MODE) func
if {$stage ne "3_place"} {
  set ::clock_tree_built 1
}
source $::env(PROJECT_SDC)
if {$stage ne "3_place"} {
  set_propagated_clock [all_clocks]
}
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set report $::env(FLOW_REPORTS)/place_timing_func_slow.txt
if {$stage ne "3_place"} {
  set report $::env(FLOW_REPORTS)/${stage}_timing_func_slow.txt
}
report_worst_slack -max -digits 3 > $report
report_tns -digits 3 >> $report
report_checks -path_delay max -group_path_count 30 -endpoint_path_count 1 -format end -digits 3 >> $report
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 3 >> $report

# Clock gate enables
# GATE and SCE of every clock gate, worst setup slack first. The gate's clock pin sits at the root of its own
# branch, so these paths have less time than a register beside the gate would.
set gate_rows {}
foreach pin [get_pins -of_objects [get_cells -hierarchical * -filter "ref_name == sg13g2_slgcp_1"] \
    -filter "direction == input"] {
  set name [get_full_name $pin]
  if {![regexp {/(GATE|SCE)$} $name]} {
    continue
  }
  set slack [get_property $pin slack_max]
  if {$slack eq "" || ![string is double -strict $slack]} {
    error "report_place_timing: no setup slack at $name"
  }
  lappend gate_rows [list $slack $name]
}
if {[llength $gate_rows] == 0} {
  error "report_place_timing: no clock gate found"
}
set report_file [open $report a]
puts $report_file "\nClock gate enables, setup slack (ns)"
foreach row [lsort -real -index 0 $gate_rows] {
  puts $report_file [format "%8.3f  %s" {*}$row]
}
close $report_file
