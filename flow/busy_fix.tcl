# Release 1.1 functional ECO on release 1.0's final database: post_busy also covers the peak and phase done
# pulses. One OR3 goes between the release 1.0 post_busy gate and its loads, over fill cells beside them, and
# only the nets it touches are routed again. No start cell moves or changes size.

set from $::env(ECO_FROM)
set out $::env(ECO_RESULTS)
set fill_cells {sg13g2_fill_1 sg13g2_fill_2}
set gate_master sg13g2_or3_1

# Corners and database
source [file join [file dirname [info script]] corners.tcl]
define_corners slow fast
cbt_read_corner slow slow
cbt_read_corner fast fast
read_db $from/6_final.odb
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
source $::env(PROJECT_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

foreach inst [$block getInsts] {
  set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc net_of {inst_name pin} {
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL"} {
    error "busy_fix: no instance $inst_name"
  }
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "busy_fix: $inst_name/$pin is not connected"
  }
  return $net
}

# Release 1.0's post_busy gate
# The ECO is written for exactly this netlist, so anything else stops it.
set post_busy [$block findNet post_busy]
if {$post_busy eq "NULL"} {
  error "busy_fix: no net post_busy"
}
set drivers {}
foreach iterm [$post_busy getITerms] {
  if {[$iterm isOutputSignal]} {
    lappend drivers $iterm
  }
}
if {[llength $drivers] != 1} {
  error "busy_fix: post_busy has [llength $drivers] drivers"
}
set old_output [lindex $drivers 0]
set old_gate [$old_output getInst]
set inputs {}
foreach pin {A B C} {
  set iterm [$old_gate findITerm $pin]
  lappend inputs [expr {$iterm eq "NULL" || [$iterm getNet] eq "NULL" ? "-" : [[$iterm getNet] getName]}]
}
if {[[$old_gate getMaster] getName] ne $gate_master || [lsort $inputs] ne {peak_busy phase_busy resolver_busy}} {
  error "busy_fix: post_busy is driven by [[$old_gate getMaster] getName] [$old_gate getName] from $inputs"
}
set peak_done [net_of {u_peak/done$_DFF_PN0_} Q]
set phase_done [net_of {u_phase/done$_DFF_PN0_} Q]
puts "busy_fix: post_busy gate [$old_gate getName] ($gate_master) from $inputs"
puts "busy_fix: post_busy loads [lmap iterm [$post_busy getITerms] {if {$iterm eq $old_output} continue; pin_name $iterm}]"

estimate_parasitics -placement
report_checks -through [get_pins [$old_gate getName]/X] -path_delay max -format end -digits 3 \
  -corner slow > $out/busy_fix_before.rpt

# Place
# The new gate goes over the run of fill cells nearest the middle of the pins that it joins.
set points {}
foreach net [list $post_busy $peak_done $phase_done] {
  foreach iterm [$net getITerms] {
    if {[$net getName] eq "post_busy" || [$iterm isOutputSignal]} {
      lassign [$iterm getAvgXY] found x y
      if {$found} {
        lappend points [list $x $y]
      }
    }
  }
}
set centre_x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
set centre_y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
set master [$db findMaster $gate_master]
set width [$master getWidth]

set fill_by_row {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $fill_cells} {
    lassign [$inst getLocation] x y
    dict lappend fill_by_row $y [list $x [expr {$x + [[$inst getMaster] getWidth]}] $inst]
  }
}
set best {}
foreach row [$block getRows] {
  set row_y [lindex [$row getOrigin] 1]
  if {![dict exists $fill_by_row $row_y]} {
    continue
  }
  set runs {}
  foreach fill [lsort -integer -index 0 [dict get $fill_by_row $row_y]] {
    lassign $fill left right inst
    if {[llength $runs] && [lindex $runs end 1] == $left} {
      lset runs end 1 $right
      lset runs end 2 [concat [lindex $runs end 2] [list $inst]]
    } else {
      lappend runs [list $left $right [list $inst]]
    }
  }
  set site_width [[$row getSite] getWidth]
  set row_x [lindex [$row getOrigin] 0]
  foreach run $runs {
    lassign $run left right
    if {$right - $left < $width} {
      continue
    }
    set x [expr {$row_x + round(double($centre_x - $width / 2 - $row_x) / $site_width) * $site_width}]
    set x [expr {max($left, min($x, $right - $width))}]
    set distance [expr {abs($x + $width / 2 - $centre_x) + abs($row_y + [$master getHeight] / 2 - $centre_y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $x $row_y [$row getOrient] [lindex $run 2]]
    }
  }
}
if {$best eq ""} {
  error "busy_fix: no run of fill cells wide enough for $gate_master"
}
lassign $best distance gate_x gate_y gate_orient run_fill
set removed {}
foreach inst $run_fill {
  lassign [$inst getLocation] x
  if {$x < $gate_x + $width && $x + [[$inst getMaster] getWidth] > $gate_x} {
    lappend removed [$inst getName]
  }
}

# Netlist difference
global_route -start_incremental
foreach name $removed {
  odb::dbInst_destroy [$block findInst $name]
}
set gate [odb::dbInst_create $block $master busy_fix_or]
$gate setOrient $gate_orient
$gate setLocation $gate_x $gate_y
$gate setPlacementStatus PLACED
set units [odb::dbNet_create $block busy_fix_units]
$old_output disconnect
$old_output connect $units
[$gate findITerm A] connect $units
[$gate findITerm B] connect $peak_done
[$gate findITerm C] connect $phase_done
[$gate findITerm X] connect $post_busy
global_connect
puts [format "busy_fix: busy_fix_or at (%.3f, %.3f) %s, %.1f um from the middle of its pins, over %d fill cells" \
  [expr {double($gate_x) / $dbu}] [expr {double($gate_y) / $dbu}] $gate_orient [expr {double($distance) / $dbu}] \
  [llength $removed]]

# Route
set touched [list $post_busy $peak_done $phase_done]
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
lappend touched $units
global_route -end_incremental
detailed_route -output_drc $out/busy_fix_route_drc.rpt -droute_end_iter 64 -verbose 1
if {[check_antennas -report_file $out/busy_fix_antennas.rpt]} {
  error "busy_fix: antenna violations after routing (see $out/busy_fix_antennas.rpt)"
}
filler_placement $fill_cells
check_placement -verbose

# What changed
# Every start cell but the fill under the new gate must stand as before, with the same master.
set added {}
set changed {}
set present {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set present $name 1
  if {![info exists before($name)]} {
    lappend added "$name [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
  } elseif {$before($name) ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    lappend changed $name
  }
}
set gone {}
foreach name [array names before] {
  if {![dict exists $present $name]} {
    lappend gone $name
  }
}
set report [open $out/busy_fix_changes.txt w]
puts $report "Added cells ([llength $added]), name, master, location (dbu) and orientation"
puts $report [join [lsort $added] \n]
puts $report "\nRemoved cells ([llength $gone])"
puts $report [join [lsort $gone] \n]
puts $report "\nMoved or resized cells ([llength $changed])"
puts $report [join [lsort $changed] \n]
puts $report "\nNets routed again ([llength $touched])"
foreach net $touched {
  puts $report "[$net getName]: [lmap iterm [$net getITerms] {pin_name $iterm}]"
}
close $report
puts "busy_fix: [llength $added] cells added, [llength $gone] removed, [llength $changed] moved or resized"
if {[llength $changed] || [lsort $gone] ne [lsort $removed]} {
  error "busy_fix: start cells moved, resized or removed beyond the fill under the new gate"
}

estimate_parasitics -placement
report_checks -through [get_pins busy_fix_or/X] -path_delay max -format end -digits 3 \
  -corner slow > $out/busy_fix_after.rpt
write_db $out/6_1_fill.odb
