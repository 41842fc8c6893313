# Registers hung on the clock trunk get a leaf driver of their own
# The tree builder can leave a register on a trunk net, beside the clock buffers of the next level. Such a
# net spans up to a millimetre, and its far end broke the clock slew limit: in run A2 (ba64d3a) the clock
# pin of u_writer/store_q, 584 um from its sg13g2_buf_8 on clknet_4_6_0_clk_regs, had 190 ps at typical,
# against the specification's 150 ps. A register whose clock net also drives a clock buffer or clock gate,
# and that stands more than trunk_sink_reach from the net's driver, is moved onto a new sg13g2_buf_4 placed
# beside it: the same leaf driver as the rest of the tree, so its arrival comes nearer the leaves'.
# Leaf nets are left alone, however wide, since their sinks were within the slew limit in A2.

proc buffer_clock_trunk_sinks {prefix {trunk_sink_reach 100}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster sg13g2_buf_4]
  set reach [expr {$trunk_sink_reach * $dbu}]
  set moves {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver ""
    set trunk 0
    set registers {}
    foreach iterm [$net getITerms] {
      set cell [[[$iterm getInst] getMaster] getName]
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[regexp {^sg13g2_(buf|inv|clkbuf|slgcp|lgcp)} $cell]} {
        # The tree builder's dummy loads (clkload*) drive nothing and make no trunk.
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            set trunk 1
          }
        }
      } elseif {[regexp {^sg13g2_(s?df|dll)} $cell]} {
        lappend registers $iterm
      }
    }
    if {$driver eq "" || !$trunk} {
      continue
    }
    lassign [$driver getAvgXY] found driver_x driver_y
    foreach iterm $registers {
      lassign [$iterm getAvgXY] found x y
      if {abs($x - $driver_x) + abs($y - $driver_y) > $reach} {
        lappend moves [list $net $iterm]
      }
    }
  }
  set count 0
  foreach move $moves {
    lassign $move net iterm
    set inst [odb::dbInst_create $block $master ${prefix}_$count]
    $inst setLocation {*}[[$iterm getInst] getLocation]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
    set leaf [odb::dbNet_create $block ${prefix}_net_$count]
    $leaf setSigType CLOCK
    [$inst findITerm X] connect $leaf
    $iterm disconnect
    $iterm connect $leaf
    puts "clock_trunk_sinks: [[$iterm getInst] getName] from [$net getName] onto ${prefix}_$count"
    incr count
  }
  puts "clock_trunk_sinks: $count registers on trunk nets given a leaf driver"
  return $count
}
