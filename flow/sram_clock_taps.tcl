# SRAM clock taps ahead of the register tree
# A buffered trunk from the clk port reaches the banks in four levels: a root at the centre of the strip,
# one driver for each row at its pin gap, one for each pair of banks, and one beside each bank's clock
# pin. The register tree is deeper, so the banks see the edge about 1.0 ns before the register leaves.
# The root and row drivers are sg13g2_buf_16, which keeps that lead with the register tree's smaller buffers.
global sram_clock_pins block
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]

proc add_clock_buffer {name x y input {cell sg13g2_buf_8}} {
  global block
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] ${name}_buffer]
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block $name]
  $output setSigType CLOCK
  [$inst findITerm X] connect $output
  return $output
}

# Bank clock pins by row and pair
foreach pin $sram_clock_pins {
  set inst [$pin getInst]
  regexp {^u_bank_([01])_([0-3])/} [$inst getName] -> row bank
  lassign [$pin getAvgXY] found x y
  dict lappend taps_by_pair [list $row [expr {$bank / 2}]] [list $pin $x $y]
}

# Root, rows, pairs and banks
# Row drivers and bank buffers stand 15 um into the channel from the row's pin edge, clear of the halo.
set offset [expr {15 * $dbu}]
set root [add_clock_buffer sram_clk_root $centre_x $centre_y [$block findNet clk] sg13g2_buf_16]
foreach row {0 1} {
  set edge_y [lindex [dict get $taps_by_pair [list $row 0]] 0 2]
  set y [expr {$row == 0 ? $edge_y - $offset : $edge_y + $offset}]
  set row_net [add_clock_buffer sram_clk_row$row $centre_x $y $root sg13g2_buf_16]
  foreach pair {0 1} {
    set taps [dict get $taps_by_pair [list $row $pair]]
    set pair_x [expr {([lindex $taps 0 1] + [lindex $taps 1 1]) / 2}]
    set pair_net [add_clock_buffer sram_clk_row${row}_pair$pair $pair_x $y $row_net]
    foreach tap $taps {
      lassign $tap pin x
      set bank_net [add_clock_buffer sram_clk_[regsub {/.*} [[$pin getInst] getName] {}] $x $y $pair_net]
      $pin connect $bank_net
    }
  }
}
global_connect
puts "sram_clock_taps: [llength $sram_clock_pins] SRAM clock pins on their own taps"
