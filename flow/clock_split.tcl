# Clock nets over the fanout limit
# The tree builder leaves the root buffer of some small trees driving 16 sinks, against the Liberty fanout
# limit of 8. Each such net's sinks, sorted west to east, go in groups of at most eight behind one new
# buffer each, so that the root drives only the new buffers and every path on the net gains the same stage.
# Nets and pins are taken as timing objects: the tree's buffers carry escaped names
# (clkbuf_4_0_0_u_writer\/data_clk) that a pin name built from the database no longer finds.
proc split_clock_nets {prefix} {
  set block [ord::get_db_block]
  set sta_nets [get_nets *]
  if {[llength $sta_nets] != [llength [$block getNets]]} {
    error "clock_split: timing graph has [llength $sta_nets] nets, the database [llength [$block getNets]]"
  }
  set split 0
  foreach sta_net $sta_nets {
    set net [sta::sta_to_db_net $sta_net]
    set clock_buffer 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match clkbuf_* [[$iterm getInst] getName]]} {
        set clock_buffer 1
      }
    }
    if {[$net getSigType] ne "CLOCK" && !$clock_buffer} {
      continue
    }
    set loads [get_pins -quiet -of_objects $sta_net -filter "direction == input"]
    if {[llength $loads] <= 8} {
      continue
    }

    set keyed {}
    foreach pin $loads {
      lappend keyed [list [lindex [[[sta::sta_to_db_pin $pin] getInst] getLocation] 0] $pin]
    }
    set sorted {}
    foreach pair [lsort -integer -index 0 $keyed] {
      lappend sorted [lindex $pair 1]
    }
    set groups [expr {([llength $sorted] + 7) / 8}]
    set size [expr {([llength $sorted] + $groups - 1) / $groups}]
    for {set first 0} {$first < [llength $sorted]} {incr first $size} {
      set group [lrange $sorted $first [expr {$first + $size - 1}]]
      # insert_buffer appends a number to the names given, so the cell count shows that a buffer went in.
      set cells [llength [$block getInsts]]
      insert_buffer -buffer_cell sg13g2_buf_16 -net $sta_net -load_pins $group \
        -buffer_name ${prefix}_$split -net_name ${prefix}_net_$split
      if {[llength [$block getInsts]] != $cells + 1} {
        error "clock_split: no split buffer on [get_full_name $sta_net]"
      }
      incr split
    }
    puts "clock_split: [get_full_name $sta_net] split, [llength $loads] sinks in $groups groups"
  }
  puts "clock_split: $split split buffers"
  return $split
}
