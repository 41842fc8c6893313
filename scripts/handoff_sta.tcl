# Worst setup and hold slack of one mode and corner, from the hand-off views alone

if {[catch {
  set corner $::env(HANDOFF_CORNER)
  source [file join [file dirname [info script]] .. flow corners.tcl]
  puts "handoff_sta: extraction [cbt_extraction $corner]"
  cbt_read_corner $corner
  read_verilog $::env(HANDOFF_NETLIST)
  link_design cbt
  read_sdc $::env(HANDOFF_SDC)
  read_spef $::env(HANDOFF_SPEF)

  # Sign-off's timing settings
  set sta_recovery_removal_checks_enabled 1
  set sta_gated_clock_checks_enabled 1

  # A driver without parasitics counts only if it has loads, because the tree's dummy loads and unused
  # inputs drive nothing and have no net in the SPEF.
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set unannotated [sta::redirect_string_end]
  set loaded 0
  foreach line [split $unannotated \n] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} continue
    set driver [get_pins -quiet $name]
    if {$driver ne ""} {
      set net [get_nets -quiet -of_objects $driver]
    } elseif {[get_ports -quiet $name] ne ""} {
      set net [get_nets -quiet $name]
    } else {
      error "no pin or port '$name' of the annotation report"
    }
    if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
      incr loaded
    }
  }
  puts "handoff_sta: unannotated loaded drivers $loaded"
  report_worst_slack -max -digits 6
  report_worst_slack -min -digits 6
} message]} {
  puts "handoff_sta: error: $message"
  exit 1
}
puts "handoff_sta: done"
