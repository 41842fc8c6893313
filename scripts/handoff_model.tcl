# Port timing of one corner in func mode, on the routed block (openroad) or its Liberty model (sta)

if {[catch {
  set side $::env(MODEL_SIDE)
  set corner $::env(MODEL_CORNER)
  source [file join [file dirname [info script]] .. flow corners.tcl]
  set out [open $::env(MODEL_OUT) w]

  # Design and constraints
  # The block takes flow/cbt.sdc before the tree is marked built, so that the port delays have no reference
  # pin and can be replaced below. The input driver is left out, as in the model. The outputs take the SDC's
  # load before the parasitics are read, because a later load is timed wrongly until the SPEF is read again.
  set output_load 0.020
  if {$side eq "block"} {
    cbt_read_corner $corner
    read_db $::env(MODEL_DB)
    set ::env(SIGNOFF_MODE) func
    rename set_driving_cell cbt_set_driving_cell
    proc set_driving_cell {args} {}
    source $::env(PROJECT_SDC)
    rename set_driving_cell {}
    rename cbt_set_driving_cell set_driving_cell
    set_propagated_clock [all_clocks]
    set_load $output_load [all_outputs]
    read_spef $::env(MODEL_SPEF)
    set passes {derated underated}
  } else {
    read_liberty $::env(MODEL_LIB)
    read_verilog $::env(MODEL_WRAPPER)
    link_design cbt_top
    create_clock -name clk -period 8.70 [get_ports clk]
    create_clock -name reg_clk -period 40.0 [get_ports reg_clk]
    set_propagated_clock [all_clocks]
    set_load $output_load [all_outputs]
    set passes {underated}
  }
  set_clock_uncertainty 0 [all_clocks]

  proc ns {seconds} {
    return [format %.5f [expr {$seconds * 1e9}]]
  }

  # Clock latency at the register clock pins, early and late, with the mean of the standard-cell leaves
  proc clock_latency {pass out} {
    foreach clock [all_clocks] {
      set name [get_name $clock]
      set fall_edge [sta::time_sta_ui [$clock time fall]]
      set early {rise {} fall {}}
      set late {rise {} fall {}}
      set means {}
      foreach pin [all_registers -clock_pins] {
        set clocks [get_property $pin clocks]
        if {[llength $clocks] != 1 || [get_name [lindex $clocks 0]] ne $name} continue
        foreach rf {rise fall} {
          set offset [expr {$rf eq "fall" ? $fall_edge : 0}]
          dict lappend early $rf [expr {[get_property $pin arrival_min_$rf] - $offset}]
          dict lappend late $rf [expr {[get_property $pin arrival_max_$rf] - $offset}]
        }
        if {![[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
          lappend means [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
        }
      }
      foreach rf {rise fall} {
        puts $out "$pass clock $name min $rf [format %.5f [tcl::mathfunc::min {*}[dict get $early $rf]]]"
        puts $out "$pass clock $name max $rf [format %.5f [tcl::mathfunc::max {*}[dict get $late $rf]]]"
      }
      puts $out "$pass clock $name mean rise [format %.5f [expr {[tcl::mathop::+ {*}$means] / [llength $means]}]]"
    }
  }

  # Setup and hold of an input against one clock, as a model's constraint arc gives them: the data delay from
  # the port against the capture clock's latency, plus the register's own setup or hold time
  proc input_arc {pass port clock out} {
    set pin [get_ports $port]
    unset_input_delay $pin
    set_input_delay 0 -clock $clock $pin
    foreach rf {rise fall} {
      foreach {check path_delay} {setup max hold min} {
        set end [lindex [find_timing_paths -${rf}_from $pin -to [get_clocks $clock] -path_delay $path_delay] 0]
        if {$end eq "" || [$end check_role] ne $check} {
          puts $out "$pass input $port $clock $check $rf none"
          continue
        }
        set arrival [$end data_arrival_time]
        set latency [$end target_clk_delay]
        set value [expr {$check eq "setup" ? $arrival - $latency : $latency - $arrival}]
        puts $out "$pass input $port $clock $check $rf [ns [expr {$value + [$end margin]}]] [get_full_name [$end pin]]"
      }
    }
  }

  # Clock to output, as the arrival at the port
  proc output_arc {pass port clock out} {
    set pin [get_ports $port]
    unset_output_delay $pin
    set_output_delay 0 -clock $clock $pin
    foreach rf {rise fall} {
      foreach path_delay {max min} {
        set end [lindex [find_timing_paths -${rf}_to $pin -path_delay $path_delay] 0]
        if {$end eq "" || [get_name [get_property $end startpoint_clock]] ne $clock} {
          puts $out "$pass output $port $clock $path_delay $rf none"
          continue
        }
        puts $out "$pass output $port $clock $path_delay $rf [ns [$end data_arrival_time]]"
      }
    }
  }

  # The model is written without derates, so the block is timed with the SDC's derates and again without.
  foreach pass $passes {
    if {$pass eq "underated"} {
      unset_timing_derate
    }
    if {$side eq "block"} {
      clock_latency $pass $out
    }
    foreach arc [split [string trim $::env(MODEL_ARCS)] \n] {
      lassign $arc direction port clock
      ${direction}_arc $pass $port $clock $out
    }
  }
  puts $out end
  close $out
} message]} {
  puts "handoff_model: error: $message"
  exit 1
}
