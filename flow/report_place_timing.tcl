# Placed timing in func at the slow corner, with placement parasitics

source [file join [file dirname [info script]] corners.tcl]
cbt_read_corner slow
read_db $::env(FLOW_RESULTS)/3_place.odb
set ::env(SIGNOFF_MODE) func
source $::env(PROJECT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set report $::env(FLOW_REPORTS)/place_timing_func_slow.txt
report_worst_slack -max -digits 3 > $report
report_tns -digits 3 >> $report
report_checks -path_delay max -group_path_count 30 -endpoint_path_count 1 -format end -digits 3 >> $report
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 3 >> $report
