# Scan chains stitched by placed location

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clk_chains 7
set reg_clk_chain 7

proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Order flops along a snake of upright columns. The column count balances the walk along the columns
# against the zigzag across them.
proc snake_order {flops} {
  set x_min inf
  set x_max -inf
  set y_min inf
  set y_max -inf
  set centres {}
  foreach flop $flops {
    lassign [centre [$flop getBBox]] x y
    lappend centres [list $flop $x $y]
    set x_min [expr {min($x_min, $x)}]
    set x_max [expr {max($x_max, $x)}]
    set y_min [expr {min($y_min, $y)}]
    set y_max [expr {max($y_max, $y)}]
  }
  set width [expr {max(1, $x_max - $x_min)}]
  set height [expr {max(1, $y_max - $y_min)}]
  set columns [expr {max(1, round(sqrt([llength $flops] * $width / (3.0 * $height))))}]
  set column_width [expr {double($width) / $columns}]

  set keyed {}
  foreach entry $centres {
    lassign $entry flop x y
    set column [expr {min($columns - 1, int(($x - $x_min) / $column_width))}]
    lappend keyed [list $flop $column [expr {$column % 2 ? -$y : $y}]]
  }
  set ordered {}
  foreach entry [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] {
    lappend ordered [lindex $entry 0]
  }
  return $ordered
}

# Move the first flop that is no synchroniser stage to the front of the chain.
proc clear_front {chain synchronisers} {
  set index 0
  while {$index < [llength $chain] && [dict exists $synchronisers [lindex $chain $index]]} {
    incr index
  }
  if {$index == [llength $chain]} {
    error "scan_stitch.tcl: a chain holds only synchroniser stages"
  }
  set flop [lindex $chain $index]
  return [linsert [lreplace $chain $index $index] 0 $flop]
}

# Port buffer beside a scan port, inside the core. The flow buffers its ports before the chains exist,
# so the scan ports get theirs here.
proc port_buffer {port} {
  set block [$port getBlock]
  set core [$block getCoreArea]
  lassign [centre [$port getBBox]] x y
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - 2000)}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - 4000)}]
  set name [string map {[ _ ] {}} [$port getName]]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_1] ${name}_port_buffer]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

proc output_net {flop} {
  set pin [$flop findITerm Q]
  if {[$pin getNet] eq "NULL"} {
    set net [odb::dbNet_create [$flop getBlock] "[$flop getName]_scan_q"]
    $pin connect $net
  }
  return [$pin getNet]
}

# Clock domains
set domain [dict create]
foreach clock {clk reg_clk} {
  foreach register [all_registers -clock $clock -cells -edge_triggered] {
    set inst [sta::sta_to_db_inst $register]
    if {[$inst findITerm SCD] eq "NULL"} {
      continue
    }
    if {[dict exists $domain $inst]} {
      error "scan_stitch.tcl: [$inst getName] is clocked by both clk and reg_clk"
    }
    dict set domain $inst $clock
  }
}

# Scan flops and synchroniser stages
set clk_flops {}
set reg_clk_flops {}
set synchronisers [dict create]
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} {
    continue
  }
  if {![dict exists $domain $inst]} {
    error "scan_stitch.tcl: scan flop [$inst getName] is clocked by neither clk nor reg_clk"
  }
  if {[dict get $domain $inst] eq "clk"} {
    lappend clk_flops $inst
  } else {
    lappend reg_clk_flops $inst
  }
  if {[regexp {^cbt_(reset_)?sync\M} [[$inst getModule] getName]]} {
    dict set synchronisers $inst 1
  }
}
if {[llength $clk_flops] < $clk_chains || [llength $reg_clk_flops] == 0} {
  error "scan_stitch.tcl: [llength $clk_flops] clk and [llength $reg_clk_flops] reg_clk scan flops"
}
if {[dict size $synchronisers] == 0} {
  error "scan_stitch.tcl: no synchroniser stages found, so chain ends cannot be checked"
}

# Chains 0 to 6 cut one clk snake into balanced lengths, chain 7 is the reg_clk snake.
set clk_order [snake_order $clk_flops]
set chains {}
set base [expr {[llength $clk_order] / $clk_chains}]
set extra [expr {[llength $clk_order] % $clk_chains}]
set start 0
for {set chain 0} {$chain < $clk_chains} {incr chain} {
  set length [expr {$base + ($chain < $extra)}]
  lappend chains [lrange $clk_order $start [expr {$start + $length - 1}]]
  incr start $length
}
lappend chains [snake_order $reg_clk_flops]

# No chain starts or ends on a synchroniser stage.
set cleared {}
foreach chain $chains {
  set chain [clear_front $chain $synchronisers]
  lappend cleared [lreverse [clear_front [lreverse $chain] $synchronisers]]
}
set chains $cleared

# Stitching
set index 0
foreach chain $chains {
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    error "scan_stitch.tcl: scan_in\[$index\] or scan_out\[$index\] is missing"
  }

  if {[$scan_in getNet] eq "NULL"} {
    $scan_in connect [odb::dbNet_create $block "scan_in\[$index\]"]
  }
  if {[llength [[$scan_in getNet] getITerms]] != 0} {
    error "scan_stitch.tcl: scan_in\[$index\] already has loads"
  }
  set buffer [port_buffer $scan_in]
  [$buffer findITerm A] connect [$scan_in getNet]
  set previous [odb::dbNet_create $block "scan_in_${index}_buffered"]
  [$buffer findITerm X] connect $previous
  foreach flop $chain {
    [$flop findITerm SCD] connect $previous
    set previous [output_net $flop]
  }

  # The RTL ties scan_out low. Follow any port buffers back to that tie, drop the tie and hang the
  # port side on the last flop.
  set net [$scan_out getNet]
  set load $scan_out
  while {true} {
    if {$net eq "NULL"} {
      error "scan_stitch.tcl: scan_out\[$index\] is not connected"
    }
    set driver NULL
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver $pin
      }
    }
    if {$driver eq "NULL"} {
      error "scan_stitch.tcl: scan_out\[$index\] has no driver"
    }
    set cell [[$driver getInst] getMaster]
    if {[string match sg13g2_tielo [$cell getName]]} {
      break
    }
    if {![string match sg13g2_buf_* [$cell getName]]} {
      error "scan_stitch.tcl: scan_out\[$index\] is driven by [$cell getName], not by a tie"
    }
    set load [[$driver getInst] findITerm A]
    set net [$load getNet]
  }
  if {$load eq $scan_out} {
    set buffer [port_buffer $scan_out]
    odb::dbInst_destroy [$driver getInst]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm X] connect $net
  } else {
    $load disconnect
    $load connect $previous
    if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      odb::dbInst_destroy [$driver getInst]
      odb::dbNet_destroy $net
    }
  }
  incr index
}

# Trace every chain from scan_in to scan_out
set index 0
foreach chain $chains {
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set port_loads [[[$block findBTerm "scan_in\[$index\]"] getNet] getITerms]
  if {[llength $port_loads] != 1 || ![string match sg13g2_buf_* [[[[lindex $port_loads 0] getInst] getMaster] getName]]} {
    error "scan_stitch.tcl: scan_in\[$index\] does not end on one port buffer"
  }
  set net [[[[lindex $port_loads 0] getInst] findITerm X] getNet]
  set traced {}
  while {true} {
    set next {}
    foreach pin [$net getITerms] {
      if {[[$pin getMTerm] getName] eq "SCD"} {
        lappend next [$pin getInst]
      }
    }
    if {[llength $next] != 1 || [llength $traced] > [llength $chain]} {
      break
    }
    lappend traced [lindex $next 0]
    set net [[[lindex $next 0] findITerm Q] getNet]
  }
  if {$traced ne $chain} {
    error "scan_stitch.tcl: chain $index traces [llength $traced] flops, [llength $chain] were stitched"
  }
  set port_net [$scan_out getNet]
  foreach pin [$net getITerms] {
    if {[string match sg13g2_buf_* [[[$pin getInst] getMaster] getName]] && [[$pin getMTerm] getName] eq "A"} {
      set buffered [[[$pin getInst] findITerm X] getNet]
      if {$buffered eq $port_net} {
        set net $buffered
      }
    }
  }
  if {$net ne $port_net} {
    error "scan_stitch.tcl: the last flop of chain $index does not reach scan_out\[$index\]"
  }
  incr index
}

# Chain report
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
puts $report "Scan chains (written by flow/scan_stitch.tcl)"
puts $report [format "%-6s %-8s %7s %10s  %s" chain clock length "wire (um)" "first flop / last flop"]
set index 0
set total_wire 0.0
foreach chain $chains {
  set clock [expr {$index == $reg_clk_chain ? "reg_clk" : "clk"}]
  set points [list [[$block findBTerm "scan_in\[$index\]"] getBBox]]
  foreach flop $chain {
    lappend points [$flop getBBox]
  }
  lappend points [[$block findBTerm "scan_out\[$index\]"] getBBox]
  set wire 0.0
  for {set point 1} {$point < [llength $points]} {incr point} {
    lassign [centre [lindex $points [expr {$point - 1}]]] x_from y_from
    lassign [centre [lindex $points $point]] x_to y_to
    set wire [expr {$wire + (abs($x_to - $x_from) + abs($y_to - $y_from)) / double($dbu)}]
  }
  set total_wire [expr {$total_wire + $wire}]
  puts $report [format "%-6d %-8s %7d %10.0f  %s" $index $clock [llength $chain] $wire \
    [[lindex $chain 0] getName]]
  puts $report [format "%-6s %-8s %7s %10s  %s" "" "" "" "" [[lindex $chain end] getName]]
  incr index
}
puts $report [format "%-6s %-8s %7d %10.0f" total "" [expr {[llength $clk_flops] + [llength $reg_clk_flops]}] \
  $total_wire]
puts $report "synchroniser stages: [dict size $synchronisers], none at a chain end"
close $report
puts "scan_stitch.tcl: [llength $chains] chains written to $::env(REPORTS_DIR)/scan_chains.txt"
