# Bank rows against the north and south core edges

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr {double([$core xMin]) / $dbu}]
set core_ly [expr {double([$core yMin]) / $dbu}]
set core_ux [expr {double([$core xMax]) / $dbu}]
set core_uy [expr {double([$core yMax]) / $dbu}]

# Row layout
# Each row is bank 0, bank 1, the pin gap, bank 2 and bank 3 from west to east, centred on the core. Banks
# of a pair stand two halos apart so that each keeps its own halo.
lassign $::env(MACRO_PLACE_HALO) halo
set gap 200.0
set site_width 0.48
set sram [[ord::get_db] findMaster RM_IHPSG13_1P_512x64_c2_bm_bist]
set sram_width [expr {double([$sram getWidth]) / $dbu}]
set sram_height [expr {double([$sram getHeight]) / $dbu}]
set row_width [expr {4 * $sram_width + 2 * 2 * $halo + $gap}]
set row_x [expr {round(($core_lx + $core_ux - $row_width) / 2 / $site_width) * $site_width}]
set bank_x [list $row_x \
  [expr {$row_x + $sram_width + 2 * $halo}] \
  [expr {$row_x + 2 * $sram_width + 2 * $halo + $gap}] \
  [expr {$row_x + 3 * $sram_width + 4 * $halo + $gap}]]

# Banks
# The SRAM pins lie on its bottom edge. Buffer 0 stands unflipped against the north edge and buffer 1 is
# mirrored (MX) against the south edge, so both pin edges face the channel.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  if {![regexp {^u_bank_([01])_([0-3])/} [$inst getName] -> buffer bank]} {
    error "macros.tcl: macro [$inst getName] belongs to no bank"
  }
  set x [lindex $bank_x $bank]
  if {$buffer == 0} {
    place_macro -macro_name [$inst getName] -location [list $x [expr {$core_uy - $sram_height}]] \
      -orientation R0 -exact
  } else {
    place_macro -macro_name [$inst getName] -location [list $x $core_ly] -orientation MX -exact
  }
}

# Halos as hard placement blockages
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set halo_dbu [expr {round($halo * $dbu)}]
  odb::dbBlockage_create $block \
    [expr {max([$box xMin] - $halo_dbu, [$core xMin])}] \
    [expr {max([$box yMin] - $halo_dbu, [$core yMin])}] \
    [expr {min([$box xMax] + $halo_dbu, [$core xMax])}] \
    [expr {min([$box yMax] + $halo_dbu, [$core yMax])}]
}
