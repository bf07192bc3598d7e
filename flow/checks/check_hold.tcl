# Hold-buffer share of the cell area at each level

set max_share 8.0
set levels [list \
  tile [expr {[info exists ::env(TILE_FINAL_ODB)] ? $::env(TILE_FINAL_ODB) : "build/tile/6_final.odb"}] \
  top [expr {[info exists ::env(TOP_FINAL_ODB)] ? $::env(TOP_FINAL_ODB) : "build/top/6_final.odb"}]]

# Each level is read into a database of its own. The tiles are abstracts in
# the top, so their hold buffers count only at the tile level.
set shares {}
set faults 0
foreach {level odb} $levels {
  if {![file readable $odb]} {
    puts "FAIL hold: no $level database at $odb"
    exit 1
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $odb
  set block [[$db getChip] getBlock]
  set units [$block getDbUnitsPerMicron]

  set cell_area 0.0
  set hold_area 0.0
  set hold_count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} continue
    set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {(^|/)hold[0-9]+$} [$inst getName]]} {
      set hold_area [expr {$hold_area + $area}]
      incr hold_count
    }
  }
  if {$cell_area <= 0} {
    puts "FAIL hold: no standard cells in $odb"
    exit 1
  }

  set share [expr {100.0 * $hold_area / $cell_area}]
  if {$share >= $max_share} {
    incr faults
  }
  puts [format "hold: %s %d buffers, %.0f um2 of %.0f um2 cell area, %.2f%%, under %.0f%% (%s)" \
    $level $hold_count $hold_area $cell_area $share $max_share $odb]
  lappend shares [format "%s %.2f%%" $level $share]
  odb::dbDatabase_destroy $db
}

set summary "[join $shares {, }] of cell area, limit under $max_share% at each level"
if {$faults} {
  puts "FAIL hold: $summary"
  exit 1
}
puts "PASS hold: $summary"
