# Power per instance from simulated activity, typical corner, func mode
# Usage: POWER_DB=... POWER_ACTIVITY=... POWER_OUT=... POWER_CELLS_LIB=... POWER_SRAM_LIB=... [POWER_SPEF=...]
#   openroad -exit scripts/power_estimate.tcl

# Errors go through the logger, because a plain Tcl error never reaches the log.
proc power_error {message} {
  utl::error FLW 970 $message
}

proc plain_name {object} {
  return [string map {\\ {}} [get_full_name $object]]
}

set out $::env(POWER_OUT)
foreach variable {POWER_DB POWER_ACTIVITY POWER_CELLS_LIB POWER_SRAM_LIB} {
  if {![file exists $::env($variable)] || [file size $::env($variable)] == 0} {
    power_error "missing or empty $variable $::env($variable)"
  }
}

# Design, constraints and parasitics
read_liberty $::env(POWER_CELLS_LIB)
read_liberty $::env(POWER_SRAM_LIB)
read_db $::env(POWER_DB)

# Before CTS the clock nets are single nets with the whole fanout, and their timed slew would be far off, so
# clocks stay ideal there. CTS names its buffers clkbuf_*.
set tree_buffers [llength [get_cells -quiet clkbuf_*]]
set ::clock_tree_built [expr {$tree_buffers > 0}]
set ::env(SIGNOFF_MODE) func
source $::env(PROJECT_SDC)
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
  puts "POWER clocks propagated, $tree_buffers tree buffers"
} else {
  puts "POWER clocks ideal, no clock tree"
}

if {[info exists ::env(POWER_SPEF)] && $::env(POWER_SPEF) ne ""} {
  if {![file exists $::env(POWER_SPEF)] || [file size $::env(POWER_SPEF)] == 0} {
    power_error "missing or empty SPEF $::env(POWER_SPEF)"
  }
  read_spef $::env(POWER_SPEF)
  puts "POWER parasitics from $::env(POWER_SPEF)"
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
  puts "POWER parasitics from the placement estimate"
}

# Activity
# Each line holds a net, its transitions per ns and its duty. Every pin of a net gets the net's activity.
set activity [dict create]
set file [open $::env(POWER_ACTIVITY)]
while {[gets $file line] >= 0} {
  lassign [split $line \t] name density duty
  dict set activity $name [list $density $duty]
}
close $file

set start [clock seconds]
set annotated 0
set missing {}
foreach net [get_nets *] {
  set pins [get_pins -quiet -of_objects $net]
  if {[llength $pins] == 0} {
    continue
  }
  set name [plain_name $net]
  if {![dict exists $activity $name]} {
    lappend missing $name
    continue
  }
  lassign [dict get $activity $name] density duty
  set_power_activity -pins $pins -density $density -duty $duty
  incr annotated
}
foreach port [all_inputs] {
  set name [plain_name $port]
  if {[dict exists $activity $name]} {
    lassign [dict get $activity $name] density duty
    set_power_activity -input_ports $port -density $density -duty $duty
  } else {
    lappend missing $name
  }
}
puts "POWER nets annotated $annotated, [expr {[clock seconds] - $start}] s"
puts "POWER nets without activity [llength $missing]"
foreach name [lrange $missing 0 9] {
  puts "POWER no activity on $name"
}

# Every pin must be timed with the simulated activity of its net. A pin that the timer clocks at the SDC
# rate instead shows up here with origin 'clock'.
set checked 0
set sram_read 0
set off {}
foreach net [get_nets *] {
  set name [plain_name $net]
  if {![dict exists $activity $name]} {
    continue
  }
  set simulated [lindex [dict get $activity $name] 0]
  foreach pin [get_pins -quiet -of_objects $net] {
    lassign [get_property $pin activity] density duty origin
    if {$origin eq "constant"} {
      continue
    }
    set density [expr {$density * 1e-9}]
    incr checked
    if {abs($density - $simulated) > 0.01 * $simulated + 1e-9} {
      # The timer carries activity along no register arc, so the SRAM read data (A_DOUT) stays at zero
      # whatever is annotated. It switches a few times per read only, and is counted apart.
      if {$origin eq "unknown" && [string match */A_DOUT* [get_full_name [get_pins -of_objects $net -filter "direction == output"]]]} {
        incr sram_read
        continue
      }
      lappend off [list [plain_name $pin] $simulated $density $origin]
    }
  }
}
puts "POWER SRAM read data pins left at zero $sram_read"
puts "POWER pins checked $checked, [llength $off] off their net's activity, [expr {[clock seconds] - $start}] s"
foreach entry [lrange $off 0 9] {
  puts [format "POWER off %s simulated %.5f/ns timed %.5f/ns (%s)" {*}$entry]
}

# Gated clocks as the timer sees them
set gates [get_cells -quiet -filter "ref_name =~ sg13g2_*lgcp*" *]
foreach gate $gates {
  set gclk [get_pins -of_objects $gate -filter "direction == output"]
  set net [get_nets -of_objects $gclk]
  set load [lindex [get_pins -of_objects $net -filter "direction == input"] 0]
  lassign [get_property $load activity] density duty origin
  puts [format "POWER gated clock %s at %s: %.5f/ns, duty %.4f, %s" [plain_name $net] [plain_name $load] \
    [expr {$density * 1e-9}] $duty $origin]
}

# Power per instance
# Registers are read a second time with every pin but the clock held still: what is left of their internal
# power is the clock pin's own, and the rest of it goes with the data.
set scene [sta::cmd_scene]
set registers {}
foreach cell [all_registers -cells] {
  if {[string match RM_* [get_property $cell ref_name]] || [string match *lgcp* [get_property $cell ref_name]]} {
    continue
  }
  lappend registers $cell
}

set table [open $out/instances.tsv w]
puts $table "instance\tcell\tclass\tinternal_w\tswitching_w\tleakage_w\ttotal_w\tclock_pin_w"
set power [dict create]
set clock_drivers [dict create]
foreach pin [get_pins -hierarchical * -filter "direction == output"] {
  if {[llength [get_property $pin clocks]]} {
    dict set clock_drivers [plain_name [$pin instance]] 1
  }
}
puts "POWER clock drivers [dict size $clock_drivers], [expr {[clock seconds] - $start}] s"
set sum 0.0
foreach inst [get_cells *] {
  if {[$inst liberty_cell] eq "NULL"} {
    continue
  }
  set cell [get_property $inst ref_name]
  set name [plain_name $inst]
  if {[string match RM_* $cell]} {
    set class sram
  } elseif {[string match *lgcp* $cell]} {
    set class clock_gate
  } elseif {[dict exists $clock_drivers $name]} {
    set class clock_tree
  } else {
    set class logic
  }
  set result [sta::instance_power $inst $scene]
  dict set power $name [list $cell $class $result]
  set sum [expr {$sum + [lindex $result 3]}]
}
puts "POWER instances [dict size $power], [expr {[clock seconds] - $start}] s"
foreach inst $registers {
  dict set power [plain_name $inst] [lreplace [dict get $power [plain_name $inst]] 1 1 register]
}

# Total as the report gives it, to check the sum of the instances
sta::redirect_string_begin
report_power -digits 6
set report [sta::redirect_string_end]
puts $report
if {![regexp -line {^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $report -> internal switching leakage total]
    || ![string is double -strict $total]} {
  power_error "no Total line in report_power"
}
puts [format "POWER report total %.6e W, instance sum %.6e W" $total $sum]
if {abs($total - $sum) > 1e-3 * $total} {
  power_error "instances sum to $sum W but report_power gives $total W"
}

# Every setting drops the propagated activities, so the duties are all read before the first one is set.
set still {}
foreach inst $registers {
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin direction] eq "input" && [get_property $pin lib_pin_name] eq "CLK"} {
      continue
    }
    lappend still $pin [lindex [get_property $pin activity] 1]
  }
}
foreach {pin duty} $still {
  set_power_activity -pins $pin -density 0 -duty $duty
}
dict for {name entry} $power {
  lassign $entry cell class result
  set clock_pin ""
  if {$class eq "register"} {
    set clock_pin [lindex [sta::instance_power [get_cells $name] $scene] 0]
  }
  puts $table [join [list $name $cell $class {*}[lrange $result 0 3] $clock_pin] \t]
}
close $table

# Registers for the gating figures: clock, clock pin net and output net
set list [open $out/registers.tsv w]
puts $list "instance\tclock\tclock_net\tq_net"
foreach inst $registers {
  set clock_net ""
  set q_net ""
  set clock ""
  foreach pin [get_pins -of_objects $inst] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      continue
    }
    if {[get_property $pin direction] eq "input" && [get_property $pin lib_pin_name] eq "CLK"} {
      set clock_net [plain_name $net]
      set clock [get_name [lindex [get_property $pin clocks] 0]]
    } elseif {[get_property $pin direction] eq "output"} {
      set q_net [plain_name $net]
    }
  }
  puts $list [join [list [plain_name $inst] $clock $clock_net $q_net] \t]
}
close $list
puts "POWER registers [llength $registers]"
puts "POWER done"
