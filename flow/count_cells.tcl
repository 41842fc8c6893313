# Cell count of the synthesised netlist, with and without the synthesis buffers

read_db $::env(FLOW_RESULTS)/1_synth.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set cells 0
set buffers 0
set flops 0
set macros 0
set cell_area 0.0
set buffer_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    incr macros
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[string match sg13g2_buf_* [$master getName]]} {
    incr buffers
    set buffer_area [expr {$buffer_area + $area}]
  }
  if {[regexp {^sg13g2_s?dfr} [$master getName]]} {
    incr flops
  }
}

set report [open $::env(FLOW_REPORTS)/synth_cell_count.txt w]
puts $report "Synthesised netlist 1_synth.odb (written by flow/count_cells.tcl)"
puts $report [format "%-32s %10s %14s" item count "area (um2)"]
puts $report [format "%-32s %10d %14.1f" "cells with buffers" $cells $cell_area]
puts $report [format "%-32s %10d %14.1f" "buffers" $buffers $buffer_area]
puts $report [format "%-32s %10d %14.1f" "cells without buffers" [expr {$cells - $buffers}] [expr {$cell_area - $buffer_area}]]
puts $report [format "%-32s %10d %14s" "flip-flops" $flops ""]
puts $report [format "%-32s %10d %14.1f" "macros" $macros $macro_area]
close $report
