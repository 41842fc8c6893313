# Utilisation, outline and clock tree figures of the routed design against the targets

set results $::env(FLOW_RESULTS)
set database [expr {[info exists ::env(MEASURE_DB)] ? $::env(MEASURE_DB) : "$results/6_final.odb"}]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sdc_file [file normalize [file join [file dirname [info script]] .. flow cbt.sdc]]
# Reports give paths from the project's root, so that they read the same in every checkout.
set root [file dirname [file dirname [file normalize [info script]]]]/

set target_utilisation 53.0
set utilisation_tolerance 1.0
set target_ratio 4.0
set ratio_tolerance 0.01
set target_advance 1.0

set lines {}
set failures 0

proc line {verdict name figure} {
  global lines failures
  if {$verdict eq "FAIL"} {
    incr failures
  }
  lappend lines [format "%-6s %-26s %s" $verdict $name $figure]
}

proc finish {} {
  global lines failures database root
  set report [open $::env(FLOW_REPORTS)/measure_targets.txt w]
  puts $report "Targets measured on [string map [list $root ""] $database]"
  foreach entry $lines {
    puts $report $entry
    puts $entry
  }
  puts $report [expr {$failures ? "measure_targets: $failures items failed" : "measure_targets: all items pass"}]
  close $report
  exit [expr {$failures ? 1 : 0}]
}

proc microns {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ 0.0 {*}$values] / [llength $values]}]
}

# Databases
if {[catch {
  file mkdir $::env(FLOW_REPORTS)
  foreach file [list $database $results/1_synth.odb] {
    if {![file exists $file]} {
      error "no database $file"
    }
  }
  read_db $database
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set core [$block getCoreArea]
  set synth_db [odb::dbDatabase_create]
  odb::read_db $synth_db $results/1_synth.odb
  set synth_block [[$synth_db getChip] getBlock]
} message]} {
  line FAIL inputs [lindex [split $message \n] 0]
  finish
}

# Utilisation at the floorplan, and of the cells now placed
if {[catch {
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$synth_block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {![string match sg13g2_buf_* [$master getName]]} {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
  set utilisation [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
  line [expr {abs($utilisation - $target_utilisation) <= $utilisation_tolerance ? "PASS" : "FAIL"}] utilisation \
    [format "%.2f %% of a %.0f um2 core with the synthesised cells and the macros, target %.0f +/- %.0f" \
      $utilisation $core_area $target_utilisation $utilisation_tolerance]

  set placed_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller] || [string match sg13g2_fill_* [$master getName]] \
        || [string match sg13g2_decap_* [$master getName]]} {
      continue
    }
    set placed_area [expr {$placed_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  line FIGURE "utilisation now" [format "%.2f %% with every cell now placed, fill and decap aside" \
    [expr {100.0 * $placed_area / $core_area}]]
} message]} {
  line FAIL utilisation [lindex [split $message \n] 0]
}

# Outline
if {[catch {
  set ratio [expr {double([$die dx]) / [$die dy]}]
  line [expr {abs($ratio / $target_ratio - 1.0) <= $ratio_tolerance ? "PASS" : "FAIL"}] outline \
    [format "%.4f : 1 (die %.2f x %.2f um), target 4 : 1 within 1 %%" $ratio [microns [$die dx]] [microns [$die dy]]]
} message]} {
  line FAIL outline [lindex [split $message \n] 0]
}

# Timing at the slow corner
# The constraints are the functional mode's. Parasitics come from the routed SPEF beside the database
# where there is one, and from placement otherwise.
if {[catch {
  read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
  read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
  set ::env(SIGNOFF_MODE) func
  read_sdc $sdc_file
  set spef [file rootname $database].spef
  if {[file exists $spef]} {
    read_spef $spef
    set parasitics "from [file tail $spef]"
  } else {
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
    set parasitics "estimated from placement"
  }
  set_propagated_clock [all_clocks]
} message]} {
  line FAIL "slow corner" [lindex [split $message \n] 0]
  finish
}

# Clock trees
# A tree exists once the clock port drives buffers or inverters instead of the leaves themselves.
set leaf_arrivals [dict create]
set skews [dict create]
foreach check {setup hold} {
  if {[catch {with_output_to_variable skew_report [list report_clock_skew -$check -digits 3]}]} {
    continue
  }
  set clock ""
  foreach row [split $skew_report \n] {
    if {[regexp {^Clock (\S+)} $row -> clock]} {
      continue
    }
    if {[regexp [format {^\s*(-?[\d.]+)\s+%s skew} $check] $row -> skew] && $clock ne ""} {
      dict set skews $clock,$check $skew
    }
  }
}
foreach clock {clk reg_clk} {
  if {[catch {
    set port_net [[$block findBTerm $clock] getNet]
    set drivers 0
    set loads 0
    foreach iterm [$port_net getITerms] {
      incr loads
      if {[regexp {^sg13g2_(buf|inv|clkbuf)} [[[$iterm getInst] getMaster] getName]]} {
        incr drivers
      }
    }
    if {$drivers == 0} {
      error "no clock tree: the port drives $loads pins and no buffer"
    }

    set arrivals {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {[[$inst getMaster] isBlock]} {
        continue
      }
      set arrival [get_property $pin arrival_max_rise]
      lappend arrivals $arrival
      dict lappend leaf_arrivals $clock,[$inst getName] $arrival
    }
    if {[llength $arrivals] == 0} {
      error "no register leaves"
    }
    set mean_arrival [mean $arrivals]
    dict set leaf_arrivals $clock,mean $mean_arrival
    set low [tcl::mathfunc::min {*}$arrivals]
    set high [tcl::mathfunc::max {*}$arrivals]
    line FIGURE "$clock insertion delay" [format "min %.3f, mean %.3f, max %.3f ns over %d register leaves" \
      $low $mean_arrival $high [llength $arrivals]]
    line FIGURE "$clock leaf spread" [format "%.3f ns between the earliest and the latest leaf" \
      [expr {$high - $low}]]

    foreach check {setup hold} {
      if {![dict exists $skews $clock,$check]} {
        error "report_clock_skew gave no $check skew"
      }
    }
    line FIGURE "$clock skew" [format "setup %.3f, hold %.3f ns, uncertainty included (report_clock_skew)" \
      [dict get $skews $clock,setup] [dict get $skews $clock,hold]]
  } message]} {
    line FAIL "$clock tree" "[lindex [split $message \n] 0] ($parasitics)"
  }
}

# SRAM clock tap
# Each bank's A_CLK arrival is compared with the mean of all clk register leaves and with the mean of the
# bank's own register leaves.
if {[catch {
  if {![dict exists $leaf_arrivals clk,mean]} {
    error "no clk leaf arrivals"
  }
  set mean_leaf [dict get $leaf_arrivals clk,mean]
  set advances {}
  set count 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    incr count
    set name [$inst getName]
    set arrival [get_property [get_pins $name/A_CLK] arrival_max_rise]
    set bank [lindex [split $name /] 0]
    set bank_leaves {}
    dict for {key value} $leaf_arrivals {
      if {[string match "clk,$bank/*" $key]} {
        lappend bank_leaves {*}$value
      }
    }
    set bank_figure [expr {[llength $bank_leaves] ? \
      [format "%.3f ns on its %d bank leaves" [expr {[mean $bank_leaves] - $arrival}] [llength $bank_leaves]] : \
      "no bank leaves found"}]
    lappend advances [expr {$mean_leaf - $arrival}]
    line FIGURE "tap $bank" [format "A_CLK at %.3f ns, advance %.3f ns on the mean clk leaf, %s" $arrival \
      [expr {$mean_leaf - $arrival}] $bank_figure]
  }
  if {$count != 8} {
    error "$count SRAMs found, 8 expected"
  }
  line FIGURE "tap advance" [format "min %.3f, max %.3f ns against the mean clk leaf, target about %.1f ns" \
    [tcl::mathfunc::min {*}$advances] [tcl::mathfunc::max {*}$advances] $target_advance]
} message]} {
  line FAIL "sram clock tap" [lindex [split $message \n] 0]
}

line NOTE parasitics $parasitics
finish
