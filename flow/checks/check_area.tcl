# Utilization of the tile and of the top's bands against the floorplan

# A final database may sit above its placement ceiling (plan plus the
# placement check's tolerance) by the 15% of growth from the tree and repair
# that the specification's tile floorplan allows for, and not below the
# placement floor.
set tile_plan 58.0
set tile_tolerance 3.0
set band_plan 52.0
set band_tolerance 6.0
set growth 1.15

set tile_odb [expr {[info exists ::env(TILE_FINAL_ODB)] ? $::env(TILE_FINAL_ODB) : "build/tile/6_final.odb"}]
set top_odb [expr {[info exists ::env(TOP_FINAL_ODB)] ? $::env(TOP_FINAL_ODB) : "build/top/6_final.odb"}]
foreach odb [list $tile_odb $top_odb] {
  if {![file readable $odb]} {
    puts "FAIL area: no database at $odb"
    exit 1
  }
}

proc open_block {odb} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $odb
  return [[$db getChip] getBlock]
}
proc um {block dbu} {
  return [expr {double($dbu) / [$block getDbUnitsPerMicron]}]
}
proc counted {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && ![$master isFiller]}]
}

set results {}
set faults 0
proc verdict {name percent plan tolerance detail} {
  global results faults growth
  set floor [expr {$plan - $tolerance}]
  set ceiling [expr {($plan + $tolerance) * $growth}]
  set passed [expr {$percent >= $floor && $percent <= $ceiling}]
  if {!$passed} {
    incr faults
  }
  puts [format "area: %-12s %5.1f%% %s, plan %.0f%%, bar %.1f%% to %.1f%%%s" $name $percent $detail $plan $floor $ceiling \
    [expr {$passed ? "" : ", out of range"}]]
  lappend results [format "%s %.1f%%" $name $percent]
}

# tile
set block [open_block $tile_odb]
set core [$block getCoreArea]
set core_area [expr {[um $block [$core dx]] * [um $block [$core dy]]}]
set cell_area 0.0
foreach inst [$block getInsts] {
  if {![counted $inst]} continue
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [um $block [$master getWidth]] * [um $block [$master getHeight]]}]
}
verdict tile [expr {100.0 * $cell_area / $core_area}] $tile_plan $tile_tolerance \
  [format "(%.0f um2 of cells in a %.0f um2 core, %s)" $cell_area $core_area $tile_odb]

# top bands
# Full-width rows above the gain memories form the feeder band and those below
# the memory band. Shorter rows beside the tiles are the strips. A cell counts
# in the row that holds it.
set block [open_block $top_odb]
set core [$block getCoreArea]
set gain [$block findInst u_gain0/u_macro]
set tile [$block findInst u_tile0]
if {$gain eq "NULL" || $tile eq "NULL"} {
  puts "FAIL area: u_gain0/u_macro or u_tile0 missing from $top_odb"
  exit 1
}
set row1_bottom [[$gain getBBox] yMin]
set tiles_west [[$tile getBBox] xMin]
set areas [dict create]
set bands [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box dx] > [$core dx] / 2} {
    set band [expr {[$box yMin] < $row1_bottom ? "memory band" : "feeder band"}]
  } else {
    set band [expr {[$box xMin] < $tiles_west ? "west strip" : "east strip"}]
  }
  dict lappend bands $band [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {![dict exists $areas $band]} {
    dict set areas $band 0.0
  }
  dict set areas $band [expr {[dict get $areas $band] + [um $block [$box dx]] * [um $block [$box dy]]}]
}
foreach band {"feeder band" "memory band"} {
  if {![dict exists $areas $band]} {
    puts "FAIL area: no rows of the $band in $top_odb"
    exit 1
  }
}
set used [dict map {band area} $areas {expr 0.0}]
foreach inst [$block getInsts] {
  if {![counted $inst]} continue
  set box [$inst getBBox]
  dict for {band rows} $bands {
    foreach row $rows {
      lassign $row left bottom right top
      if {[$box xMin] >= $left && [$box xMax] <= $right && [$box yMin] >= $bottom && [$box yMax] <= $top} {
        dict set used $band [expr {[dict get $used $band] + [um $block [$box getDX]] * [um $block [$box getDY]]}]
        break
      }
    }
  }
}
foreach band {"feeder band" "memory band"} {
  verdict $band [expr {100.0 * [dict get $used $band] / [dict get $areas $band]}] $band_plan $band_tolerance \
    [format "(%.0f um2 of cells in %.0f um2 of rows, %s)" [dict get $used $band] [dict get $areas $band] $top_odb]
}
foreach band {"west strip" "east strip"} {
  if {[dict exists $areas $band]} {
    puts [format "area: %-12s %5.1f%% (%.0f um2 of cells in %.0f um2 of rows), not judged" $band \
      [expr {100.0 * [dict get $used $band] / [dict get $areas $band]}] [dict get $used $band] [dict get $areas $band]]
  }
}

set summary [join $results {, }]
if {$faults} {
  puts "FAIL area: $summary"
  exit 1
}
puts "PASS area: $summary"
