# ECO round on a routed database: slew, capacitance, clock fanout, setup and antenna repair on sign-off's
# parasitics
# Reads the routed database of the previous round (ECO_FROM) and sign-off's SPEF of it (ECO_SPEF_DIR), and
# writes the patched, routed and filled database to ECO_RESULTS, where the flow's finish stage takes it up.

set results $::env(ECO_FROM)
set spef_dir $::env(ECO_SPEF_DIR)
set out $::env(ECO_RESULTS)
set fill_cells {sg13g2_fill_1 sg13g2_fill_2}
set round [file tail $out]

# Corners
source [file join [file dirname [info script]] corners.tcl]
define_corners slow fast typ
cbt_read_corner slow slow
cbt_read_corner fast fast
cbt_read_corner typ typ
read_db $results/5_route.odb
set block [ord::get_db_block]

# Starting point of every cell
foreach inst [$block getInsts] {
  set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation]]
}

remove_fillers
global_route -start_incremental

# Buffer chains
# Setup repair can string dozens of rebuffer* cells in series on one net, each with one load. Run A3's first
# round left 45 of them (about 5 ns) on the path to u_phase/y[2], which read -1.54 ns on the next extraction
# although the round's own repair had reported +0.099 ns. Every chain of three or more such buffers goes before
# the repair, which then works on the plain net.
# remove_buffers is not used: under the incremental global route it makes the router merge the nets' routes,
# and on A3's round 1 database that stopped with GRT-0703 (no segment at a pin); run before the incremental
# route, it leaves the merged net's guides short of the far loads, and the incremental route does not mend
# them. So the chain is spliced out by hand under the incremental route: the tail's loads move to the head's
# input net, which the router then routes again, and the chain's cells and nets are deleted. The flow's own
# routed database has no such chain, so the step finds nothing there.
# Returns each chain as a list of its cells, head first.
proc rebuffer_chains {block} {
  set links {}
  foreach inst [$block getInsts] {
    if {![string match *rebuffer* [$inst getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set loads {}
      foreach load [[$iterm getNet] getITerms] {
        if {![$load isOutputSignal]} {
          lappend loads [$load getInst]
        }
      }
      if {[llength $loads] == 1 && [string match *rebuffer* [[lindex $loads 0] getName]]} {
        dict set links [$inst getName] [[lindex $loads 0] getName]
      }
    }
  }
  # Chains from their heads: a linked buffer that no other linked buffer drives
  set driven [dict values $links]
  set chains {}
  dict for {head next} $links {
    if {$head in $driven} {
      continue
    }
    set chain [list $head]
    while {[dict exists $links [lindex $chain end]]} {
      lappend chain [dict get $links [lindex $chain end]]
    }
    if {[llength $chain] >= 3} {
      set cells {}
      foreach name $chain {
        lappend cells [$block findInst $name]
      }
      lappend chains $cells
    }
  }
  return $chains
}
proc cell_net {inst output} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}
        && (($output && [$iterm isOutputSignal]) || (!$output && [$iterm isInputSignal]))} {
      return [$iterm getNet]
    }
  }
  error "eco: [$inst getName] has no [expr {$output ? {output} : {input}}] net"
}
set merged_nets {}
set chain_count 0
set chain_cells 0
foreach chain [rebuffer_chains $block] {
  set in_net [cell_net [lindex $chain 0] 0]
  set nets {}
  foreach inst $chain {
    lappend nets [cell_net $inst 1]
  }
  if {[llength [[lindex $nets end] getBTerms]] > 0} {
    error "eco: chain at [[lindex $chain 0] getName] drives a port"
  }
  foreach load [[lindex $nets end] getITerms] {
    if {[$load isInputSignal]} {
      $load disconnect
      $load connect $in_net
    }
  }
  foreach inst $chain {
    odb::dbInst_destroy $inst
  }
  foreach net $nets {
    odb::dbNet_destroy $net
  }
  dict set merged_nets [$in_net getName] $in_net
  incr chain_count
  incr chain_cells [llength $chain]
}
puts "eco: $chain_count chains of three or more rebuffer cells ($chain_cells cells) spliced out"

# Constraints and parasitics, as sign-off reads them
# Placement estimates go in first and the extraction over them: nets that repair creates or changes are then
# estimated from placement, where they would otherwise fall back to wire-load models (EST-0027) and come out
# far too light. The estimate must follow the incremental route's start (EST-0104 otherwise).
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
source $::env(PROJECT_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
proc read_parasitics {spef_dir} {
  estimate_parasitics -placement
  foreach corner {slow fast typ} {
    read_spef -corner $corner [cbt_extraction_file $spef_dir $corner]
  }
}
read_parasitics $spef_dir
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/eco_before.rpt

# Clock fanout
# The tree is split after it is built, so this finds nothing unless a repair has moved a sink.
source [file join [file dirname [info script]] clock_split.tcl]
split_clock_nets eco_${round}_clock_split


# Clock pin slew
# Sign-off holds every clock pin to 150 ps at typical, and repair_design leaves clock nets alone. In the
# preview of this round on A3's base, two lane result registers read 153 ps behind one leaf buffer. The
# driver of each register clock pin over 135 ps at typical goes up one size, and the pins are read again,
# since a larger leaf loads the net above it. SRAM clock pins are left out, because their taps set the SRAM
# clock advance.
proc typ_clock_slew {pin} {
  array set keys {-corner typ}
  set scenes [sta::parse_scenes_or_all keys]
  set worst 0.0
  foreach vertex [$pin vertices] {
    foreach edge {rise fall} {
      set slew [$vertex slew_scenes_string $edge $scenes max 0 4]
      if {![string is double -strict $slew]} {
        error "eco: no typical slew at [get_full_name $pin] ($slew)"
      }
      set worst [expr {max($worst, $slew)}]
    }
  }
  return $worst
}
proc repair_clock_slew {limit} {
  set sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
  set resized 0
  for {set pass 1} {$pass <= 3} {incr pass} {
    set drivers {}
    set worst 0.0
    foreach pin [all_registers -clock_pins] {
      if {![string match sg13g2_* [get_name [get_lib_cells -of_objects [get_cells -of_objects $pin]]]]} {
        continue
      }
      set slew [typ_clock_slew $pin]
      set worst [expr {max($worst, $slew)}]
      if {$slew <= $limit} {
        continue
      }
      set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
      if {[llength $driver] != 1} {
        error "eco: clock pin [get_full_name $pin] has [llength $driver] drivers"
      }
      dict set drivers [get_cells -of_objects $driver] $pin
    }
    puts [format "eco: clock slew pass %d, worst %.1f ps at typical, %d drivers over %.0f ps" \
      $pass [expr {$worst * 1000}] [dict size $drivers] [expr {$limit * 1000}]]
    set grown 0
    dict for {cell pin} $drivers {
      set master [get_name [get_lib_cells -of_objects $cell]]
      set size [lsearch $sizes $master]
      if {$size < 0 || $size == [llength $sizes] - 1} {
        puts "eco: clock slew at [get_full_name $pin] left, driver [get_full_name $cell] is $master"
        continue
      }
      set larger [lindex $sizes [expr {$size + 1}]]
      replace_cell $cell [lindex [get_lib_cells */$larger] 0]
      puts "eco: clock driver [get_full_name $cell] $master -> $larger for [get_full_name $pin]"
      incr grown
    }
    incr resized $grown
    if {$grown == 0} {
      break
    }
  }
  return $resized
}
set clock_drivers [repair_clock_slew 0.135]
puts "eco: $clock_drivers clock drivers resized"

# Port skew
# Sign-off holds every clk register on a port path, which is nearly every clk register, to 0.5 ns of their
# mean clock arrival at each corner. In C4 one level-4 tree buffer drove four leaves, the farthest 1,300 um
# away, and the bank 0_3 request registers behind it arrived 0.543 ns after the mean at slow. For each
# register more than 0.4 ns after the mean, the first tree buffer above its leaf driver that can still grow
# goes up one size, and the arrivals are read again. The arrivals here carry the SDC's 5% late derate, so
# 0.4 ns becomes 0.42 ns. Hold repair later in the round covers registers that now launch earlier.
proc clock_parent {cell} {
  set input [get_pins -quiet [get_full_name $cell]/A]
  if {[llength $input] != 1} {
    return ""
  }
  set driver [get_pins -quiet -of_objects [get_nets -of_objects $input] -filter "direction == output"]
  if {[llength $driver] != 1} {
    return ""
  }
  return [get_cells -of_objects $driver]
}
proc repair_port_skew {limit} {
  set sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
  set pins {}
  foreach pin [all_registers -clock clk -clock_pins] {
    if {[string match sg13g2_* [get_name [get_lib_cells -of_objects [get_cells -of_objects $pin]]]]} {
      lappend pins $pin
    }
  }
  set resized 0
  for {set pass 1} {$pass <= 3} {incr pass} {
    set total 0.0
    foreach pin $pins {
      set total [expr {$total + [get_property $pin arrival_max_rise]}]
    }
    set mean [expr {$total / [llength $pins]}]
    set grow {}
    set late 0
    set worst 0.0
    set worst_pin ""
    foreach pin $pins {
      set skew [expr {[get_property $pin arrival_max_rise] - $mean}]
      if {$skew > $worst} {
        set worst $skew
        set worst_pin [get_full_name $pin]
      }
      if {$skew <= $limit} {
        continue
      }
      incr late
      set leaf [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
      if {[llength $leaf] != 1} {
        error "eco: clock pin [get_full_name $pin] has [llength $leaf] drivers"
      }
      # Only buffers driven by another tree buffer grow. Behind a clock gate, a larger input slowed the gate's
      # own output more than the buffer gained (the read-data hold register's subtree in the C4 trial).
      set cell [clock_parent [get_cells -of_objects $leaf]]
      while {$cell ne ""} {
        set size [lsearch $sizes [get_name [get_lib_cells -of_objects $cell]]]
        set parent [clock_parent $cell]
        if {$size < 0 || $parent eq ""} {
          break
        }
        if {$size < [llength $sizes] - 1 \
            && [lsearch $sizes [get_name [get_lib_cells -of_objects $parent]]] >= 0} {
          dict set grow [get_full_name $cell] [lindex $sizes [expr {$size + 1}]]
          break
        }
        set cell $parent
      }
    }
    puts [format "eco: port skew pass %d, mean %.3f ns at slow, worst %+.3f ns at %s, %d registers over %+.3f ns" \
      $pass $mean $worst $worst_pin $late $limit]
    dict for {name larger} $grow {
      set cell [get_cells $name]
      puts "eco: clock buffer $name [get_name [get_lib_cells -of_objects $cell]] -> $larger for port skew"
      replace_cell $cell [lindex [get_lib_cells */$larger] 0]
    }
    incr resized [dict size $grow]
    if {[dict size $grow] == 0} {
      break
    }
  }
  return $resized
}
set skew_drivers [repair_port_skew 0.42]
puts "eco: $skew_drivers clock buffers resized for port skew"
incr clock_drivers $skew_drivers

# A cell swapped outside the resizer leaves the parasitics estimate out of step with the netlist, and
# repair_design then stops with EST-0104 (A5's first round). So after any swap the estimate and the
# extraction are read again.
if {$clock_drivers > 0} {
  read_parasitics $spef_dir
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
}

# Repair
# The margins cover sign-off's extraction, whose slow-corner capacitance is 12% above nominal, on the
# nets that this round routes afresh.
repair_design -slew_margin 20 -cap_margin 20 -verbose

# SRAM outputs
# repair_design leaves a macro's output alone, and A_DOUT may drive only 64 fF. A buffer next to each such
# pin takes over its net.
report_check_types -max_capacitance -violators > $out/eco_capacitance.rpt
set report_file [open $out/eco_capacitance.rpt]
set report [read $report_file]
close $report_file
set sram_buffers 0
set dbu [$block getDbUnitsPerMicron]
foreach pin_name [regexp -all -inline {\S+/u_macro/A_DOUT\[\d+\]} $report] {
  set pin [get_pins $pin_name]
  set net [get_nets -of_objects $pin]
  set loads [get_pins -of_objects $net -filter "direction == input"]
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  if {!$found || [llength $loads] == 0} {
    error "eco: no place or no load for a buffer on $pin_name"
  }
  insert_buffer -buffer_cell sg13g2_buf_4 -net $net -load_pins $loads \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name eco_${round}_sram_out_$sram_buffers -net_name eco_${round}_sram_out_net_$sram_buffers
  incr sram_buffers
}
puts "eco: $sram_buffers SRAM outputs buffered"
# No new buffers on the setup side, and none removed: buffering here built the chains above, and in A3's second
# round repair_timing stopped with GRT-0703, which the global router raises when it merges the routes of a
# removed buffer's nets. No pin swaps either: a swapped net loses its extracted parasitics and is timed from
# placement, and A5b's rounds 2 and 3 reported +0.058 and +0.072 ns at u_phase/y[25] after swaps, where
# sign-off then read -0.126 and -0.103 ns. Sizing keeps the extraction, and cloning remains.
repair_timing -setup -setup_margin 0.1 -repair_tns 100 -skip_buffering -skip_buffer_removal -skip_pin_swap \
  -verbose

# Sizing cannot help a path whose weak cells are already at their largest size. C1's third round ended at
# -0.001 ns on u_phase/x[22], behind a sg13g2_a22oi_1 driving 102 fF, the only size of that cell. Where sizing
# leaves a real violation, the worst paths alone get buffers, with no margin, so a round whose sizing closes adds
# none.
if {[worst_slack -max] < 0} {
  repair_timing -setup -setup_margin 0 -repair_tns 0 -skip_buffer_removal -skip_pin_swap -skip_gate_cloning \
    -verbose
}
repair_timing -hold -hold_margin 0.05 -verbose

# Legalisation
# Unchanged cells are locked, so that only new and resized cells move.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists before($name)] && [lindex $before($name) 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}
check_placement

# Nets of new, resized or moved cells lose their wires and are routed again.
set touched $merged_nets
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists before($name)] && $before($name) eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [dict size $touched] nets to route again"

global_route -end_incremental
detailed_route -output_drc $out/eco_route_drc.rpt -droute_end_iter 64 -verbose 1
# Checkpoint after the first routing, for diagnosis if a later step stops
write_db $out/5_2_eco_route.odb

# Antennas
# Nets routed again can break the antenna rules, so diodes go in and the router runs again, as in the
# flow's own routing stage.
# repair_antennas returns 1 even when it finds nothing, so check_antennas decides whether to go on.
set antenna_rounds 0
while {[check_antennas] && $antenna_rounds < 5} {
  repair_antennas
  detailed_route -output_drc $out/eco_route_drc.rpt -droute_end_iter 64 -verbose 1
  incr antenna_rounds
  puts "eco: antenna round $antenna_rounds routed"
}
check_antennas -report_file $out/eco_antennas.rpt
filler_placement $fill_cells
global_connect
check_placement

estimate_parasitics -placement
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/eco_after.rpt
write_db $out/5_route.odb
