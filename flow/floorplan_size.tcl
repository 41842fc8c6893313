# Die and core of release 1.1, with the synthesised area against them

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Synthesised cells without the synthesis buffers, and the macros
set logic_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![string match sg13g2_buf_* [$master getName]]} {
    set logic_area [expr {$logic_area + $area}]
  }
}

# Outline
# Release 2.0 keeps release 1.1's die, which sign-off's frozen check compares with the frame DEF. Release 1.1
# sized it from its synthesised area at 53% (4:1, a whole number of rows); the frame holds the result.
set frame_file [open $::env(FLOW_DIR)/../signoff/cbt_1_1_frame.def]
set frame [read $frame_file]
close $frame_file
if {![regexp {UNITS DISTANCE MICRONS (\d+) ;} $frame -> frame_dbu]
    || ![regexp {DIEAREA \( 0 0 \) \( (\d+) (\d+) \) ;} $frame -> die_x die_y]} {
  error "floorplan_size: no units or die area in the frame DEF"
}
set die_width [expr {double($die_x) / $frame_dbu}]
set die_height [expr {double($die_y) / $frame_dbu}]

# The margins are whole numbers of sites (x) and of rows and Metal1 tracks (y), so rows and tracks line up
# with the die origin.
set margin_x 10.08
set margin_y 11.34
set row_height 3.78
set core_width [expr {$die_width - 2 * $margin_x}]
set core_height [expr {$die_height - 2 * $margin_y}]
set rows [expr {$core_height / $row_height}]
if {abs($rows - round($rows)) > 1e-6} {
  error "floorplan_size: core height $core_height um is not a whole number of rows"
}

set ::env(DIE_AREA) [format "0 0 %.2f %.2f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.2f %.2f %.2f %.2f" $margin_x $margin_y \
  [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

set report [open $::env(REPORTS_DIR)/floorplan_size.txt w]
puts $report "Floorplan size (written by flow/floorplan_size.tcl)"
puts $report [format "%-28s %12.1f um2" "synthesised cells" $logic_area]
puts $report [format "%-28s %12.1f um2" "macros" $macro_area]
puts $report [format "%-28s %12.1f um2" "core" [expr {$core_width * $core_height}]]
puts $report [format "%-28s %12.2f %%" "utilisation" \
  [expr {100.0 * ($logic_area + $macro_area) / ($core_width * $core_height)}]]
puts $report [format "%-28s %.2f x %.2f um" "die" $die_width $die_height]
puts $report [format "%-28s %.2f x %.2f um" "core" $core_width $core_height]
close $report
