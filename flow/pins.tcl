# Pins in the middle gap of the north and south bank rows

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set die_top [expr {double([$die yMax]) / $dbu}]
set die_bottom [expr {double([$die yMin]) / $dbu}]

# Place a list of ports in order, west to east, centred on the die. Neighbours alternate between Metal2
# and Metal4, so each layer keeps two tracks between its pins.
proc place_edge_pins {ports centre_x y} {
  set pitch 0.96
  set x [expr {round(($centre_x - ([llength $ports] - 1) * $pitch / 2) / 0.48) * 0.48}]
  set index 0
  foreach port $ports {
    set layer [expr {$index % 2 ? "Metal4" : "Metal2"}]
    place_pin -pin_name $port -layer $layer -location [list $x $y] -pin_size {0.26 1.0} \
      -force_to_die_boundary
    set x [expr {$x + $pitch}]
    incr index
  }
}

proc bus_bits {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# North edge: sample input, with clk and rst_n at the centre
set north [concat smp_valid smp_first [bus_bits smp_data 32] clk rst_n \
  [lrange [bus_bits smp_data 64] 32 end] smp_ready]
place_edge_pins $north $centre_x $die_top

# South edge: displacement output and test ports to the west, reg_clk and reg_rst_n at the centre and the
# register port to the east
set south [concat disp_valid [bus_bits disp_data 32] [bus_bits disp_beam 2] disp_fault disp_ready \
  [bus_bits scan_in 8] [bus_bits scan_out 8] scan_en test_mode \
  reg_clk reg_rst_n \
  reg_req reg_we [bus_bits reg_addr 8] [bus_bits reg_wdata 32] reg_ack [bus_bits reg_rdata 32]]
place_edge_pins $south $centre_x $die_bottom

# Every port must have a place above.
set ports [llength [$block getBTerms]]
set placed [expr {[llength $north] + [llength $south]}]
if {$ports != $placed} {
  error "pins.tcl: $placed pins placed, but the design has $ports ports"
}
