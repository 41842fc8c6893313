# SRAM clock pins and input hold at one corner, on a database with a clock tree
# Usage: SRAM_DB=... SRAM_CORNER=slow|fast [SRAM_SPEF_DIR=...] [SRAM_GROUPS=...] openroad -exit scripts/sram_hold.tcl
# With SRAM_SPEF_DIR (sign-off's parasitics folder) the routed parasitics of the corner are read; without it,
# the placement estimate is used. SRAM_GROUPS replaces the five input groups by its own list of pin names.
# `make sram-hold` runs it on the final database after sign-off.

set corner $::env(SRAM_CORNER)
source [file join [file dirname [info script]] .. flow corners.tcl]
cbt_read_corner $corner
read_db $::env(SRAM_DB)
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
source $::env(PROJECT_SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(SRAM_SPEF_DIR)] && $::env(SRAM_SPEF_DIR) ne ""} {
  read_spef [cbt_extraction_file $::env(SRAM_SPEF_DIR) $corner]
  set parasitics "sign-off's extraction"
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
  set parasitics "the placement estimate"
}
puts "SRAM parasitics at $corner: $parasitics"

# Clock pins
set slews {}
foreach pin [get_pins -hierarchical */A_CLK] {
  lappend slews [get_property $pin slew_max]
}
puts [format "SRAM A_CLK slew at %s: max %.3f ns" $corner [tcl::mathfunc::max {*}$slews]]

# Hold slack by input group, the hold buffers that repair put in front of each group, and the budget
# Errors go through the logger because a plain Tcl error never reaches the log, and the log is all that
# `make sram-hold` keeps.
proc hold_error {message} {
  utl::error FLW 950 $message
}

# Repair names its buffers hold<N>. A bare *hold* would also take registers such as cfg_threshold.
proc hold_buffer {cell} {
  return [regexp {(^|/)hold[0-9]+$} [get_property $cell full_name]]
}

if {[info exists ::env(SRAM_GROUPS)] && $::env(SRAM_GROUPS) ne ""} {
  set groups $::env(SRAM_GROUPS)
} else {
  set groups {A_ADDR A_DIN A_MEN A_WEN A_REN}
}

foreach group $groups {
  set pins [get_pins -hierarchical */u_macro/${group}*]
  if {[llength $pins] == 0} {
    hold_error "no SRAM pins match group $group"
  }
  set worst inf
  set buffers {}
  foreach pin $pins {
    set slack [get_property $pin slack_min]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
    foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      set cell [get_cells -of_objects $driver]
      if {[hold_buffer $cell]} {
        lappend buffers [get_property $cell full_name]
      }
    }
  }
  if {$worst == inf} {
    hold_error "no hold slack on group $group at $corner"
  }

  # Slack without the hold buffers, per pin over its min paths
  set worst_bare inf
  set needs {}
  set group_delay 0.0
  set group_count 0
  foreach pin $pins {
    set pin_name [get_full_name $pin]
    set ends [find_timing_paths -path_delay min -to $pin -group_path_count 10 -endpoint_path_count 10]
    if {[llength $ends] == 0} {
      hold_error "no min path to $pin_name at $corner"
    }
    set pin_bare inf
    foreach end $ends {
      set slack [get_property $end slack]
      if {![string is double -strict $slack]} {
        hold_error "no hold slack on the min path to $pin_name at $corner"
      }
      set delay 0.0
      set count 0
      set previous ""
      foreach point [get_property $end points] {
        set point_pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {![string is double -strict $arrival]} {
          hold_error "no arrival at [get_full_name $point_pin] on the min path to $pin_name"
        }
        set cell [get_cells -of_objects $point_pin]
        if {[get_property $point_pin direction] eq "output" && [hold_buffer $cell]} {
          if {$previous eq "" || [get_cells -of_objects [lindex $previous 0]] ne $cell} {
            hold_error "no input point before [get_full_name $point_pin] on the min path to $pin_name"
          }
          set delay [expr {$delay + $arrival - [lindex $previous 1]}]
          incr count
        }
        set previous [list $point_pin $arrival]
      }
      set bare [expr {$slack - $delay}]
      if {$bare < $pin_bare} {
        set pin_bare $bare
        set pin_delay $delay
        set pin_count $count
      }
    }
    if {$pin_bare < $worst_bare} {
      set worst_bare $pin_bare
    }
    set group_delay [expr {$group_delay + $pin_delay}]
    incr group_count $pin_count
    if {$pin_bare < 0} {
      lappend needs $pin_name [expr {-$pin_bare}] $pin_delay $pin_count
    }
  }

  # Buffers by the method, each sized at its own load
  # A pin that still lacks delay but has no hold buffer of its own is sized by the mean hold buffer of
  # its group at this corner. The budget stops if the group has none.
  set budget 0
  foreach {pin_name need delay count} $needs {
    if {$count > 0} {
      set unit [expr {$delay / $count}]
    } elseif {$group_count > 0} {
      set unit [expr {$group_delay / $group_count}]
    } else {
      hold_error "$pin_name lacks [format %.3f $need] ns of hold at $corner and group $group has no hold buffer to size it by"
    }
    if {$unit <= 0} {
      hold_error "hold buffer delay [format %.3f $unit] ns in front of $pin_name at $corner"
    }
    incr budget [expr {int(ceil($need / $unit))}]
  }

  puts [format "%-7s %4d pins, worst hold slack %s ns at %s, %d hold buffers next to the pins, %.3f ns without them, budget %d hold buffers" \
    $group [llength $pins] $worst $corner [llength [lsort -unique $buffers]] $worst_bare $budget]
}
