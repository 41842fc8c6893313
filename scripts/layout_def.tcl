# DEF of a database for the layout picture, and the boxes of the cells to mark (um)
read_db $::env(PNG_DB)
write_def $::env(PNG_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set boxes {}
foreach name [split [string trim $::env(PNG_MARK)]] {
  if {$name eq ""} {
    continue
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 961 "layout picture: no cell $name to mark"
  }
  set box [$inst getBBox]
  lappend boxes [join [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
    format %.3f [expr {double($value) / $dbu}]
  }] ,]
}
set file [open $::env(PNG_DEF).marks w]
puts $file [join $boxes " "]
close $file
