# SRAM clock pins and input hold at one corner, on a database with a clock tree
# Usage: SRAM_DB=... SRAM_CORNER=slow|fast [SRAM_SPEF=...] openroad -exit scripts/sram_hold.tcl
# With SRAM_SPEF (sign-off's extraction at that corner) the routed parasitics are read; without it, the
# placement estimate is used. `make sram-hold` runs it on the final database after sign-off.

set corner $::env(SRAM_CORNER)
source [file join [file dirname [info script]] .. flow corners.tcl]
cbt_read_corner $corner
read_db $::env(SRAM_DB)
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
source $::env(PROJECT_SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(SRAM_SPEF)] && $::env(SRAM_SPEF) ne ""} {
  read_spef $::env(SRAM_SPEF)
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

# Hold slack by input group, and the hold buffers that repair put in front of each group
foreach group {A_ADDR A_DIN A_MEN A_WEN A_REN} {
  set pins [get_pins -hierarchical */u_macro/${group}*]
  set worst inf
  set buffers {}
  foreach pin $pins {
    set slack [get_property $pin slack_min]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
    foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      set inst [get_property [get_cells -of_objects $driver] full_name]
      if {[string match *hold* $inst]} {
        lappend buffers $inst
      }
    }
  }
  puts [format "%-7s %4d pins, worst hold slack %s ns at %s, %d hold buffers next to the pins" \
    $group [llength $pins] $worst $corner [llength [lsort -unique $buffers]]]
}
