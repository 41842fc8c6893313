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

# Leaf arrival by gate
# With a built tree, each register's clock is traced back to the clock gate that drives its branch, or to the
# free tree, and the branches' arrivals are compared with the free leaves. A gate whose leaves arrive late
# costs setup on paths out of them and hold on paths into them.
if {$stage ne "3_place"} {
  set block [ord::get_db_block]
  set branches [dict create]
  foreach pin [get_pins -hierarchical */CLK] {
    set clock_pin [sta::sta_to_db_pin $pin]
    set master [[[$clock_pin getInst] getMaster] getName]
    if {![string match sg13g2_*dfrbp* $master]} {
      continue
    }
    set net [$clock_pin getNet]
    set branch free
    while {$net ne "NULL"} {
      if {[llength [$net getBTerms]] > 0} {
        set branch [[lindex [$net getBTerms] 0] getName]
        break
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        error "report_place_timing: no driver on clock net [$net getName]"
      }
      set driver_inst [$driver getInst]
      set driver_master [[$driver_inst getMaster] getName]
      if {[string match sg13g2_slgcp* $driver_master] || [string match sg13g2_lgcp* $driver_master]} {
        set branch [$driver_inst getName]
        break
      }
      set input [$driver_inst findITerm A]
      if {$input eq "NULL"} {
        error "report_place_timing: clock path through $driver_master at [$driver_inst getName]"
      }
      set net [$input getNet]
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || ![string is double -strict $arrival]} {
      continue
    }
    dict lappend branches $branch $arrival
  }
  set free_mean 0.0
  if {[dict exists $branches clk]} {
    set free_arrivals [dict get $branches clk]
    set free_mean [expr {[tcl::mathop::+ {*}$free_arrivals] / [llength $free_arrivals]}]
  }
  set report_file [open $report a]
  puts $report_file "\nRegister clock arrival by branch (ns), mean of the free clk leaves [format %.3f $free_mean]"
  puts $report_file [format "%-48s %6s %7s %7s %7s %9s" branch leaves min mean max "mean-free"]
  foreach {name arrivals} $branches {
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    puts $report_file [format "%-48s %6d %7.3f %7.3f %7.3f %9.3f" $name [llength $arrivals] \
      [tcl::mathfunc::min {*}$arrivals] $mean [tcl::mathfunc::max {*}$arrivals] [expr {$mean - $free_mean}]]
  }
  close $report_file
}
