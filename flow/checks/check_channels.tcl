# Channels between neighbouring tiles of the final top

set max_channel 20.0
set odb [expr {[info exists ::env(TOP_FINAL_ODB)] ? $::env(TOP_FINAL_ODB) : "build/top/6_final.odb"}]
if {![file readable $odb]} {
  puts "FAIL channels: no top database at $odb"
  exit 1
}
read_db $odb
set block [ord::get_db_block]
puts "channels: top database $odb"

set boxes {}
foreach index {0 1 2 3} {
  set tile [$block findInst u_tile$index]
  if {$tile eq "NULL"} {
    puts "FAIL channels: no u_tile$index in $odb"
    exit 1
  }
  lappend boxes [$tile getBBox]
}

# widths west to east
set widths {}
set faults 0
foreach left [lrange $boxes 0 2] right [lrange $boxes 1 3] index {0 1 2} {
  set width [ord::dbu_to_microns [expr {[$right xMin] - [$left xMax]}]]
  lappend widths [format "%.2f" $width]
  set passed [expr {$width > 0 && $width <= $max_channel}]
  if {!$passed} {
    incr faults
  }
  puts [format "channels: u_tile%d-u_tile%d %.2f um%s" $index [expr {$index + 1}] $width [expr {$passed ? "" : ", out of range"}]]
}

set summary "widths $widths um, at most $max_channel um ($odb)"
if {$faults} {
  puts "FAIL channels: $summary"
  exit 1
}
puts "PASS channels: $summary"
