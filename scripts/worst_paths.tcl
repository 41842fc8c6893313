# Worst setup paths at slow and hold paths at fast, func mode, with sign-off's extraction
# Usage: PATHS_DB=... PATHS_SPEF_DIR=... PATHS_CORNER=slow|fast PATHS_REPORT=... openroad -exit scripts/worst_paths.tcl

# Errors go through the logger, because a plain Tcl error never reaches the log.
proc paths_error {message} {
  utl::error FLW 960 $message
}

set corner $::env(PATHS_CORNER)
switch $corner {
  slow {
    set side max
    set check setup
  }
  fast {
    set side min
    set check hold
  }
  default {
    paths_error "worst paths are taken at slow and fast, not at $corner"
  }
}

# Design and parasitics
source [file join [file dirname [info script]] .. flow corners.tcl]
set spef [cbt_extraction_file $::env(PATHS_SPEF_DIR) $corner]
set database $::env(PATHS_DB)
if {![file exists $database] || [file size $database] == 0} {
  paths_error "no database $database"
}
cbt_read_corner $corner
read_db $database
# The SDC picks the reference register of its port budgets from the propagated clock arrivals, so the
# parasitics are read before it, as sign-off does.
read_spef $spef

# Exceptions
# Every exception call is recorded with its SDC line on the way to the timer. The timer's own commands read
# the words of each calling frame as a list and fail on {*}, hence the eval.
set exception_commands {set_false_path set_multicycle_path set_max_delay set_min_delay set_case_analysis}
set exceptions {}
proc record_exception {command args} {
  set frame [info frame -1]
  if {![dict exists $frame file] || ![dict exists $frame line]} {
    paths_error "$command is called outside a sourced SDC line"
  }
  lappend ::exceptions [list $command $args [dict get $frame file] [dict get $frame line]]
  eval [list ::sdc_$command] $args
}
foreach command $exception_commands {
  rename ::$command ::sdc_$command
  interp alias {} ::$command {} record_exception $command
}

set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
source $::env(PROJECT_SDC)

foreach command $exception_commands {
  rename ::$command {}
  rename ::sdc_$command ::$command
}

# Timing as sign-off sets it
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
# The SDC's set_load comes after the first read and is timed wrongly until the SPEF is read again.
read_spef $spef

# Annotation
# Only drivers without a load may be left out: the tree's dummy loads and the unused register port inputs.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [split [sta::redirect_string_end] \n]
if {[llength [lsearch -all -regexp $annotation {^Found \d+ (partially )?unannotated drivers\.$}]] != 2} {
  paths_error "report_parasitic_annotation did not give its two counts"
}
foreach line $annotation {
  set name [string trim $line]
  if {$name eq "" || [regexp {^Found \d+} $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  set port [get_ports -quiet $name]
  if {[llength $pin] == 1} {
    set net [[sta::sta_to_db_pin $pin] getNet]
  } elseif {[llength $port] == 1} {
    set net [[sta::sta_to_db_port $port] getNet]
  } else {
    paths_error "unannotated driver $name is neither a pin nor a port"
  }
  if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    paths_error "net [$net getName] has no parasitics in $spef"
  }
}

# Units and path classes
proc unit {pin} {
  if {[$pin is_top_level_port]} {
    return ports
  }
  set cell [get_full_name [get_cells -of_objects $pin]]
  return [lindex [split $cell /] 0]
}

set unit_names {
  u_bank_*     {bank "bank register"}
  *.u_lane     {lane "lane accumulate"}
  u_peak       {peak "peak update"}
  u_phase      {CORDIC "CORDIC iteration"}
  u_resolver   {resolver "resolver arithmetic"}
  u_regs       {"register file" "register file update"}
  u_reg_port   {"register port" "register port capture"}
  u_writer     {writer "writer count"}
  u_read_mux   {"read mux" "read mux operand"}
  u_search_seq {sequencer "sequencer count"}
  u_*_reset    {"reset synchroniser" "reset synchroniser"}
}
proc unit_name {unit {part 0}} {
  foreach {pattern names} $::unit_names {
    if {[string match $pattern $unit]} {
      return [lindex $names $part]
    }
  }
  return [expr {$part == 0 ? $unit : "$unit internal"}]
}

set sram_inputs {
  A_ADDR address
  A_DIN "write data"
  A_BM "bit mask"
  A_MEN "memory enable"
  A_WEN "write enable"
  A_REN "read enable"
}
proc sram_pin {pin} {
  return [expr {![$pin is_top_level_port] && [string match */u_macro [get_full_name [get_cells -of_objects $pin]]]}]
}

proc clock_name {clock} {
  return [expr {$clock eq "" || $clock eq "NULL" ? "none" : [get_name $clock]}]
}

proc path_class {end} {
  set start [get_property $end startpoint]
  set finish [get_property $end endpoint]
  set start_unit [unit $start]
  set end_unit [unit $finish]
  set start_name [get_full_name $start]
  set end_pin [lindex [split [get_full_name $finish] /] end]
  set launch [clock_name [get_property $end startpoint_clock]]
  set capture [clock_name [get_property $end endpoint_clock]]

  if {[$end check_role] in {recovery removal}} {
    return "reset release into [unit_name $end_unit]"
  }
  if {$start_name in {rst_n reg_rst_n}} {
    return "asynchronous reset $start_name"
  }
  if {[sram_pin $start]} {
    if {$start_unit eq $end_unit} {
      return "SRAM read data to bank read register"
    }
    return "SRAM read data to [unit_name $end_unit]"
  }
  if {[sram_pin $finish]} {
    regsub {\[.*} $end_pin {} group
    if {$start_unit eq $end_unit} {
      return "bank request register to SRAM [dict get $::sram_inputs $group]"
    }
    return "[unit_name $start_unit] to SRAM [dict get $::sram_inputs $group]"
  }
  if {$end_pin eq "SCD"} {
    return "scan shift"
  }
  if {$end_pin eq "SCE"} {
    return "scan enable"
  }
  if {$launch ne "none" && $capture ne "none" && $launch ne $capture} {
    return "register port crossing"
  }
  if {$start_unit eq "ports"} {
    return "input $start_name to [unit_name $end_unit]"
  }
  if {$end_unit eq "ports"} {
    return "[unit_name $start_unit] to output [get_full_name $finish]"
  }
  if {$start_unit eq $end_unit} {
    return [unit_name $start_unit 1]
  }
  return "[unit_name $start_unit] to [unit_name $end_unit]"
}

# Exception cover
# An exception covers a path when each of its -from, -to and -through lists names the path. A clock names
# the launch or capture clock, a port or pin the startpoint, endpoint or a pin on the way, an instance its cell.
proc object_kind {object} {
  if {![regexp {_p_(Clock|Port|Pin|Instance)$} $object -> kind]} {
    paths_error "exception object $object is no clock, port, pin or instance"
  }
  return $kind
}

proc names_path {objects pins clock} {
  foreach object $objects {
    switch [object_kind $object] {
      Clock {
        if {$clock ne "none" && [get_name $object] eq $clock} {
          return 1
        }
      }
      Port - Pin {
        foreach pin $pins {
          if {[get_full_name $object] eq [get_full_name $pin]} {
            return 1
          }
        }
      }
      Instance {
        foreach pin $pins {
          if {![$pin is_top_level_port] && [get_full_name $object] eq [get_full_name [get_cells -of_objects $pin]]} {
            return 1
          }
        }
      }
    }
  }
  return 0
}

proc covers {exception end side} {
  lassign $exception command arguments
  set start [get_property $end startpoint]
  set finish [get_property $end endpoint]
  set points [lmap point [get_property $end points] { get_property $point pin }]

  if {$command eq "set_case_analysis"} {
    return [names_path [lindex $arguments end] $points none]
  }

  set sides {max min}
  set from {}
  set to {}
  set throughs {}
  set values 0
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    set word [lindex $arguments $index]
    switch -- $word {
      -from - -rise_from - -fall_from {
        lappend from {*}[lindex $arguments [incr index]]
      }
      -to - -rise_to - -fall_to {
        lappend to {*}[lindex $arguments [incr index]]
      }
      -through - -rise_through - -fall_through {
        lappend throughs [lindex $arguments [incr index]]
      }
      -setup {
        set sides max
      }
      -hold {
        set sides min
      }
      -comment {
        incr index
      }
      -start - -end - -ignore_clock_latency - -reset_path {}
      default {
        if {![string is double -strict $word] || [incr values] > 1} {
          paths_error "cannot read $command $arguments"
        }
      }
    }
  }
  if {$command eq "set_max_delay"} {
    set sides max
  } elseif {$command eq "set_min_delay"} {
    set sides min
  }
  if {$side ni $sides} {
    return 0
  }

  # The startpoint of a register path is its output, so the register's clock pin counts as well.
  set launch [clock_name [get_property $end startpoint_clock]]
  set capture [clock_name [get_property $end endpoint_clock]]
  set start_pins [list $start]
  if {![$start is_top_level_port]} {
    foreach pin [get_pins -quiet -of_objects [get_cells -of_objects $start]] {
      if {[get_property $pin is_register_clock]} {
        lappend start_pins $pin
      }
    }
  }
  if {[llength $from] && ![names_path $from $start_pins $launch]} {
    return 0
  }
  if {[llength $to] && ![names_path $to [list $finish] $capture]} {
    return 0
  }
  foreach through $throughs {
    if {![names_path $through $points none]} {
      return 0
    }
  }
  return 1
}

set channel [open $::env(PROJECT_SDC)]
set sdc_text [split [read $channel] \n]
close $channel
proc exception_text {exception} {
  lassign $exception command arguments file line
  if {[file normalize $file] ne [file normalize $::env(PROJECT_SDC)]} {
    return "$command $arguments ([file tail $file]:$line)"
  }
  set text ""
  for {set index [expr {$line - 1}]} {$index < [llength $::sdc_text]} {incr index} {
    set part [string trim [lindex $::sdc_text $index]]
    append text [string trimright $part \\]
    if {[string index $part end] ne "\\"} {
      break
    }
  }
  return "[regsub -all {\s+} $text { }] ([file tail $file]:$line)"
}

# The exceptions that cover a path. The timer must agree: a path under set_max_delay or set_min_delay is
# a path delay end, and a path that a false path covers is never reported.
proc path_cover {end side} {
  set found {}
  set delays 0
  foreach exception $::exceptions {
    if {![covers $exception $end $side]} {
      continue
    }
    set command [lindex $exception 0]
    if {$command eq "set_false_path"} {
      paths_error "[get_full_name [get_property $end endpoint]] is reported although [exception_text $exception] covers it"
    }
    if {$command in {set_max_delay set_min_delay}} {
      incr delays
    }
    lappend found $exception
  }
  if {[$end is_path_delay] != ($delays > 0)} {
    paths_error "the timer and the SDC disagree on a delay bound to [get_full_name [get_property $end endpoint]]"
  }
  return $found
}

# Table rows
proc path_row {rank end side {bound ""}} {
  set start [get_property $end startpoint]
  set finish [get_property $end endpoint]
  set slack [get_property $end slack]
  if {![string is double -strict $slack]} {
    paths_error "no slack to [get_full_name $finish]"
  }
  set cover [path_cover $end $side]
  set constraint [expr {[llength $cover] ? [join [lmap exception $cover { exception_text $exception }] " and "] : "single cycle"}]
  set row [list $rank [format %.3f $slack]]
  if {$bound ne ""} {
    lappend row [format %.3f $bound]
  }
  lappend row [get_full_name $start] [get_full_name $finish] [unit $start] [unit $finish] \
    "[clock_name [get_property $end startpoint_clock]] to [clock_name [get_property $end endpoint_clock]]" \
    [path_class $end] $constraint
  return $row
}

set header {rank "slack ns" startpoint endpoint "start unit" "end unit" clocks path constraint}
set sections {}
proc section {title header rows} {
  if {[llength $rows] == 0} {
    paths_error "no path for the section '$title'"
  }
  lappend ::sections [list $title $header $rows]
}

proc worst {ends} {
  if {[llength $ends] == 0} {
    return {}
  }
  return [lindex [lsort -real -index 0 [lmap end $ends { list [get_property $end slack] $end }]] 0 1]
}

# Ten worst endpoints
# A group gives each endpoint once, but the path delay group and a clock group can hold the same endpoint.
set rows {}
set seen {}
foreach end [find_timing_paths -path_delay $side -group_path_count 10 -endpoint_path_count 1 -sort_by_slack] {
  set endpoint [get_full_name [get_property $end endpoint]]
  if {[dict exists $seen $endpoint]} {
    continue
  }
  dict set seen $endpoint 1
  lappend rows [path_row [expr {[llength $rows] + 1}] $end $side]
  if {[llength $rows] == 10} {
    break
  }
}
if {[llength $rows] != 10} {
  paths_error "only [llength $rows] $check endpoints at $corner"
}
section "Ten worst $check endpoints" $header $rows

# SRAM read and SRAM inputs
set macro_clocks [get_pins -hierarchical */u_macro/A_CLK]
set macro_outputs [get_pins -hierarchical */u_macro/A_DOUT*]
set macro_inputs {}
foreach group [dict keys $sram_inputs] {
  set pins [get_pins -hierarchical */u_macro/${group}*]
  if {[llength $pins] == 0} {
    paths_error "no SRAM pins match $group"
  }
  lappend macro_inputs {*}$pins
}
if {[llength $macro_clocks] == 0 || [llength $macro_outputs] == 0} {
  paths_error "no SRAM clock or data output pins"
}

if {$side eq "max"} {
  set end [worst [find_timing_paths -path_delay max -from $macro_clocks -through $macro_outputs \
    -group_path_count 1 -sort_by_slack]]
  set rows [expr {$end eq "" ? {} : [list [path_row 1 $end $side]]}]
  section "Worst SRAM read (A_CLK through A_DOUT)" $header $rows
}

set end [worst [find_timing_paths -path_delay $side -to $macro_inputs -group_path_count 1 -sort_by_slack]]
set rows [expr {$end eq "" ? {} : [list [path_row 1 $end $side]]}]
section "Worst SRAM input (A_ADDR, A_DIN, A_BM, A_MEN, A_WEN, A_REN)" $header $rows

# Register crossing bound
# Every set_max_delay -ignore_clock_latency from one clock to another is a crossing bound, and the worst
# path under each is reported against it. Each row is made at once, because the next search frees the
# paths of the last.
if {$side eq "max"} {
  set crossings {}
  foreach exception $exceptions {
    lassign $exception command arguments
    set from [lindex $arguments [expr {[lsearch -exact $arguments -from] + 1}]]
    set to [lindex $arguments [expr {[lsearch -exact $arguments -to] + 1}]]
    if {$command ne "set_max_delay" || "-ignore_clock_latency" ni $arguments
        || [llength $from] != 1 || [llength $to] != 1
        || ![string match *_p_Clock $from] || ![string match *_p_Clock $to]} {
      continue
    }
    set end [worst [find_timing_paths -path_delay max -from $from -to $to -group_path_count 1 -sort_by_slack]]
    if {$end eq ""} {
      paths_error "no path under [exception_text $exception]"
    }
    if {[lsearch -exact [path_cover $end max] $exception] < 0} {
      paths_error "the worst path from [get_name $from] to [get_name $to] is not under [exception_text $exception]"
    }
    lappend crossings [path_row 0 $end max [lindex $arguments end]]
  }
  set rows {}
  foreach row [lsort -real -index 1 $crossings] {
    lappend rows [lreplace $row 0 0 [expr {[llength $rows] + 1}]]
  }
  section "Worst path under each register crossing bound" [linsert $header 2 "bound ns"] $rows
}

# Report
# Paths are given from the project's root, so that the report reads the same in every checkout.
set root [file dirname [file dirname [file normalize [info script]]]]/
set lines [list "Worst $check paths of cbt at [cbt_extraction $corner], func mode" \
  "Database: [string map [list $root ""] $database]" "Parasitics: [string map [list $root ""] $spef]" ""]
foreach section $sections {
  lassign $section title header rows
  set widths [lmap column $header { string length $column }]
  foreach row $rows {
    set widths [lmap width $widths field $row { expr {max($width, [string length $field])} }]
  }
  lappend lines $title
  foreach row [linsert $rows 0 $header] {
    lappend lines [string trimright [join [lmap width $widths field $row { format %-*s $width $field }] "  "]]
  }
  lappend lines ""
}
set channel [open $::env(PATHS_REPORT) w]
puts -nonewline $channel [join $lines \n]
close $channel
puts "worst_paths: [llength $sections] sections written to $::env(PATHS_REPORT)"
