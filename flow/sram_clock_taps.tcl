# SRAM clock taps ahead of the register tree
# A buffered trunk from the clk port reaches the banks in four levels: a root at the centre of the strip,
# one driver for each row at its pin gap, one for each pair of banks, and one beside each bank's clock
# pin, every one an sg13g2_buf_8. The register tree is deeper, so the banks see the edge about 1.0 ns
# before the register leaves.
# A delay line of three more sg13g2_buf_8 stands ahead of the root. With the register tree of release 2.0
# (run A2, ba64d3a, root and row drivers sg13g2_buf_16, no delay line) A_CLK arrived at 1.02 to 1.11 ns at
# slow after routing against a mean register leaf of 2.56 ns, an advance of 1.45 to 1.54 ns. A buffer on a
# short net there took 0.10 to 0.11 ns (the tree builder's own delay buffers), and an sg13g2_buf_8 row
# driver on the row's 0.37 pF is estimated at about 0.07 ns slower than an sg13g2_buf_16, so the delay line
# and the smaller root and rows should put back about 0.43 ns. The routed run records the real advance.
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
set delay_stages 3
set source [$block findNet clk]
for {set stage 0} {$stage < $delay_stages} {incr stage} {
  set source [add_clock_buffer sram_clk_delay$stage $centre_x $centre_y $source]
}
set root [add_clock_buffer sram_clk_root $centre_x $centre_y $source]
foreach row {0 1} {
  set edge_y [lindex [dict get $taps_by_pair [list $row 0]] 0 2]
  set y [expr {$row == 0 ? $edge_y - $offset : $edge_y + $offset}]
  set row_net [add_clock_buffer sram_clk_row$row $centre_x $y $root]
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
puts "sram_clock_taps: [llength $sram_clock_pins] SRAM clock pins on their own taps, $delay_stages delay stages"
