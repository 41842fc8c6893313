# Stand-alone constraints of one mode (HANDOFF_MODE) for the hand-off, from flow/cbt.sdc on the final database

set mode $::env(HANDOFF_MODE)
if {$mode ni {func shift}} {
  utl::error FLW 952 "handoff_sdc: unknown mode '$mode'"
}
set out $::env(HANDOFF_DIR)/cbt_$mode.sdc
set db $::env(HANDOFF_DB)

# Every corner in one session
# at_mean_arrival then picks, for each clock, the register nearest the mean arrival at all three corners
# together, so one file serves every corner.
source [file join [file dirname [info script]] corners.tcl]
set corners [dict keys $::cbt_corners]
define_corners {*}$corners
foreach corner $corners {
  cbt_read_corner $corner $corner
}
read_db $db
foreach corner $corners {
  read_spef -corner $corner [cbt_extraction_file $::env(HANDOFF_SPEF_DIR) $corner]
}

# Reasons of the exceptions
# write_sdc drops comments. Each path exception is given its reason as -comment, which write_sdc keeps, and
# each case analysis has its reason kept by port. The reason is the comment block above the command or above
# the commands grouped with it. A first line of at most five words and no period is the group's label and is
# left out.
proc reason_above {file line} {
  set channel [open $file]
  set lines [split [read $channel] \n]
  close $channel
  set at [expr {$line - 2}]
  while {$at >= 0 && [string trim [lindex $lines $at]] ne "" && ![string match "#*" [string trim [lindex $lines $at]]]} {
    incr at -1
  }
  set text {}
  while {$at >= 0 && [string match "#*" [string trim [lindex $lines $at]]]} {
    set text [linsert $text 0 [string trim [string trimleft [string trim [lindex $lines $at]] "#"]]]
    incr at -1
  }
  set label [lindex $text 0]
  if {[llength $text] > 1 && [llength [split $label " "]] <= 5 && [string first . $label] < 0} {
    set text [lrange $text 1 end]
  }
  if {![llength $text]} {
    utl::error FLW 953 "handoff_sdc: no reason above line $line of $file"
  }
  return [join $text " "]
}

proc caller_reason {frame} {
  if {[dict get $frame type] ne "source"} {
    utl::error FLW 954 "handoff_sdc: an exception was set outside a constraints file"
  }
  return [reason_above [dict get $frame file] [dict get $frame line]]
}

# The wrappers pass their arguments by eval, because OpenSTA reads the command words of every frame when
# it reports a file and line, and a {*} word is no list.
foreach command {set_false_path set_max_delay set_min_delay set_multicycle_path} {
  rename ::$command ::cbt_real_$command
  proc ::$command {args} [format {
    set reason [caller_reason [info frame -1]]
    eval [list ::cbt_real_%s -comment $reason] $args
  } $command]
}

set case_reasons {}
rename ::set_case_analysis ::cbt_real_set_case_analysis
proc ::set_case_analysis {value objects} {
  set reason [caller_reason [info frame -1]]
  foreach port $objects {
    dict set ::case_reasons [get_full_name $port] $reason
  }
  eval [list ::cbt_real_set_case_analysis $value $objects]
}

# Constraints as sign-off reads them
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
source $::env(PROJECT_SDC)
set_propagated_clock [all_clocks]

set raw $out.raw
write_sdc -no_timestamp -digits 6 $raw

# Statements of the written file, a continued line joined to its first
set channel [open $raw]
set statements {}
set statement ""
foreach line [split [read $channel] \n] {
  append statement $line
  if {[string index $line end] eq "\\"} {
    append statement \n
    continue
  }
  lappend statements $statement
  set statement ""
}
close $channel
file delete $raw
if {[lindex $statements 1] ne "# Created by write_sdc"} {
  utl::error FLW 965 "handoff_sdc: write_sdc's header has changed"
}
set statements [lrange $statements 3 end]
if {[lindex $statements 0] ne "current_design cbt"} {
  utl::error FLW 966 "handoff_sdc: write_sdc's header has changed"
}

# Reference pins, and their arrivals against the mean at each corner
proc rise_arrival {pin corner} {
  set times {}
  foreach side {min max} {
    set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[lindex [split [$path tag] " "] 1] eq $corner} {
        lappend times [$path arrival]
      }
    }
    $paths finish
  }
  if {![llength $times]} {
    utl::error FLW 955 "handoff_sdc: no clock arrival at [get_full_name $pin] at $corner"
  }
  return [sta::time_sta_ui [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}]]
}

set references {}
foreach statement $statements {
  if {[regexp {^set_(input|output)_delay .*-clock \[get_clocks \{(\S+)\}\].* -reference_pin \[get_pins \{(\S+)\}\]} \
        $statement -> direction clock pin]} {
    dict set references $clock $pin 1
  } elseif {[regexp {^set_(input|output)_delay } $statement]} {
    utl::error FLW 956 "handoff_sdc: a port delay has no reference pin: $statement"
  }
}
set reference_lines {}
dict for {clock pins} $references {
  if {[dict size $pins] != 1} {
    utl::error FLW 957 "handoff_sdc: $clock has [dict size $pins] reference pins"
  }
  set pin [lindex [dict keys $pins] 0]
  lappend reference_lines "#   $clock: $pin"
  foreach corner $corners {
    set mean [mean_clock_arrival $clock $corner]
    set arrival [rise_arrival [get_pins $pin] $corner]
    lappend reference_lines [format "#     %-5s mean %.4f ns, reference pin %.4f ns" $corner $mean $arrival]
  }
}
if {[dict size $references] != [llength [all_clocks]]} {
  utl::error FLW 958 "handoff_sdc: [dict size $references] of [llength [all_clocks]] clocks have port delays"
}

# Drivers, for the note in the header
set drivers {}
foreach statement $statements {
  if {[regexp {^set_driving_cell -lib_cell (\S+)} $statement -> cell]} {
    dict set drivers $cell 1
  }
}

proc comment_lines {text} {
  set lines {}
  set line "#"
  foreach word [split $text " "] {
    if {[string length "$line $word"] > 100} {
      lappend lines $line
      set line "#"
    }
    append line " $word"
  }
  lappend lines $line
  return $lines
}

# Final file
set text {}
lappend text "# Rutland-CBT (cbt) constraints, mode $mode"
lappend text "# Generated by flow/handoff_sdc.tcl from flow/cbt.sdc on [file tail [file dirname $db]]/[file tail $db],"
lappend text "# with every value resolved. Do not edit; run 'make handoff' again."
lappend text "#"
lappend text "# Times are in ns and capacitances in pF. Sign-off times the flat netlist with these constraints and with"
lappend text "# the timer's recovery, removal and clock-gating checks enabled."
if {[dict size $drivers]} {
  lappend text {*}[comment_lines "Every input is driven by [join [dict keys $drivers] {, }], as at sign-off. The\
      block's Liberty models are written without that driver, because write_timing_model would count it into\
      every arc, so a top that times the block by its models leaves the set_driving_cell lines out and applies\
      its own."]
}
lappend text "#"

set case_used {}
set derates 0
set port_delays 0
foreach statement $statements {
  if {$statement eq "current_design cbt"} {
    lappend text $statement "set_operating_conditions -analysis_type on_chip_variation"
    continue
  }
  if {[regexp {^(.*) -comment \{(.*)\}$} $statement -> command reason]} {
    lappend text {*}[comment_lines $reason]
    lappend text $command
    continue
  }
  if {[regexp {^set_case_analysis \S+ \[get_ports \{?([^\}\]]+)\}?\]$} $statement -> port]} {
    if {![dict exists $case_reasons $port]} {
      utl::error FLW 959 "handoff_sdc: no reason for the case analysis on $port"
    }
    lappend text {*}[comment_lines [dict get $case_reasons $port]]
    lappend text $statement
    dict set case_used $port 1
    continue
  }
  if {[regexp {^(set_false_path|set_max_delay|set_min_delay|set_multicycle_path|set_case_analysis|set_disable_timing|set_clock_groups|set_sense|set_clock_sense|set_logic_(zero|one|dc))\M} $statement command]} {
    utl::error FLW 961 "handoff_sdc: $command written without its reason: $statement"
  }

  # write_sdc merges equal cell and net derates into one line, which reads as if cell checks were derated too.
  # Each is written on its own.
  if {[regexp {^set_timing_derate (-early|-late) (\S+)$} $statement -> side value]} {
    lappend text "set_timing_derate $side -cell_delay $value"
    lappend text "set_timing_derate $side -net_delay $value"
    incr derates
    continue
  }
  if {[string match "set_timing_derate *" $statement]} {
    incr derates
  }

  if {[regexp {^set_(input|output)_delay } $statement]} {
    if {$port_delays == 0} {
      lappend text "# Port delays count from the mean clock arrival at the registers. Each clock's reference pin is"
      lappend text "# the register clock pin nearest that mean at every corner (at_mean_arrival of sign-off's helper):"
      lappend text {*}$reference_lines
    }
    incr port_delays
  }
  lappend text $statement
}

# Checks on the result
if {[dict size $case_used] != [dict size $case_reasons]} {
  utl::error FLW 962 "handoff_sdc: case analysis on [dict keys $case_reasons] was set, [dict keys $case_used] written"
}
if {$derates == 0} {
  utl::error FLW 963 "handoff_sdc: no derates written"
}
if {$port_delays == 0} {
  utl::error FLW 964 "handoff_sdc: no port delays written"
}

set channel [open $out w]
puts $channel [join $text \n]
close $channel
puts "handoff_sdc: $out, $port_delays port delays, reference pins [dict keys $references]"
