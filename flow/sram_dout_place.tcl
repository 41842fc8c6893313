# SRAM read registers beside their data pins
# A_DOUT may drive only 64 fF, and the global placer pulls each bank's read register towards the logic it
# feeds, up to 365 um along the channel from its pin. Each register that is the only load of an A_DOUT pin
# moves to just outside the bank's halo, under its pin, in one of two rows (even and odd bits, since the
# pins are 11.24 um apart and the flop is wider). Detailed placement then legalises the rows.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]
set core [$block getCoreArea]
set core_centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
set moved 0
set left 0

foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  set box [$macro getBBox]

  # The halo is the placement blockage around the bank (macros.tcl).
  set halo_box NULL
  foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    if {[$area xMin] <= [$box xMin] && [$area yMin] <= [$box yMin] && [$area xMax] >= [$box xMax] && [$area yMax] >= [$box yMax]} {
      set halo_box $area
    }
  }
  if {$halo_box eq "NULL"} {
    error "sram_dout_place: no halo blockage around [$macro getName]"
  }
  set gap [expr {$dbu}]
  foreach pin [$macro getITerms] {
    if {![regexp {^A_DOUT\[(\d+)\]$} [[$pin getMTerm] getName] -> bit]} {
      continue
    }
    set net [$pin getNet]
    if {$net eq "NULL"} {
      continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if {$iterm ne $pin} {
        lappend loads $iterm
      }
    }
    set flop [[lindex $loads 0] getInst]
    if {[llength $loads] != 1 || ![[$flop getMaster] isSequential]} {
      incr left
      continue
    }

    lassign [$pin getAvgXY] found pin_x pin_y
    set row [expr {$bit % 2}]
    if {$core_centre_y > [$box yMax]} {
      set y [expr {[$halo_box yMax] + $gap + $row * $row_height}]
    } else {
      set y [expr {[$halo_box yMin] - $gap - ($row + 1) * $row_height}]
    }
    set x [expr {$pin_x - [[$flop getMaster] getWidth] / 2}]
    $flop setLocation $x $y
    $flop setPlacementStatus PLACED
    incr moved
  }
}
puts "sram_dout_place: $moved read registers moved beside their A_DOUT pins, $left pins left as placed"
if {$moved == 0} {
  error "sram_dout_place: no read register found"
}
