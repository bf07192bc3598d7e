# Placement of clutter_gen

set design $::env(TOP_FLOORPLAN_ODB)
source $::env(TOP_SCRIPTS)/load.tcl
set block [ord::get_db_block]
set report [open $::env(TOP_REPORTS)/place.txt w]

# routing layers and their share for estimates
set_routing_layers -signal Metal2-$::env(TOP_MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment Metal2 $::env(TOP_ADJUST_METAL2)
set_global_routing_layer_adjustment Metal3 $::env(TOP_ADJUST_METAL3)
set_global_routing_layer_adjustment Metal4 $::env(TOP_ADJUST_METAL4)
set_global_routing_layer_adjustment Metal5 $::env(TOP_ADJUST_METAL5)
set_dont_use $::env(TOP_DONT_USE)
source $::env(TOP_SCRIPTS)/wire_rc.tcl
source $::env(TOP_SCRIPTS)/fanout.tcl

# initial placement without ports
global_placement -skip_io -density $::env(TOP_PLACE_DENSITY)

# scan chains
source $::env(TOP_SCRIPTS)/scan.tcl

# ports and their buffers
# Sign-off wants a buffer between every port and the logic. They go in before
# the placement that follows, so that repair and routing see them from here on.
source $::env(TOP_SCRIPTS)/pins.tcl
buffer_ports -inputs -outputs -buffer_cell $::env(TOP_PORT_BUFFER)

# Every port lies at the height of the feeder band, so its buffer joins that
# band's fence. Left free, the buffers went to the west strip beside tile 0,
# and their nets overflowed global routing across the tile.
set feeder_group [$block findGroup feeder_units]
set fenced 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$inst getGroup] eq "NULL" && ![[$inst getMaster] isBlock]} {
      $feeder_group addInst $inst
      incr fenced
    }
  }
}
puts "Port buffers fenced into the feeder band: $fenced"

# global placement
# Timing-driven mode is left out. Its repair buffers join no band fence, so
# they all went to the west strip and dragged their nets across the die.
global_placement -density $::env(TOP_PLACE_DENSITY)

# electrical and setup repair
# sg13g2_buf_1 is kept out of repair, because as a repeater on a long net it
# slewed up to 4.6 ns once routed.
estimate_parasitics -placement
set_dont_use $::env(TOP_REPAIR_DONT_USE)
repair_design
repair_timing -setup
unset_dont_use $::env(TOP_REPAIR_DONT_USE)
split_fanout $::env(TOP_MAX_FANOUT) place 0

# buffers into the bands
# Repair buffers join the nearest band, so that its fence holds them too.
# Those put over a tile or in the east strip, on the ring return from tile 3
# for example, are first moved down to the feeder band, which is beyond the
# legalizer's reach. Buffers in the west strip stay free.
set tiles_box [[$block findInst u_tile0] getBBox]
set tiles_west [$tiles_box xMin]
set feeder_box [lindex [[$block findRegion feeder_band] getBoundaries] 0]
foreach inst [$block getInsts] {
  lassign [$inst getLocation] x y
  if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} {
    continue
  }
  if {$y >= [$tiles_box yMin]} {
    if {$x < $tiles_west} {
      continue
    }
    set y [expr {[$feeder_box yMax] - [[$inst getMaster] getHeight]}]
    $inst setLocation $x $y
  }
  set nearest ""
  foreach group [$block getGroups] {
    set box [lindex [[$group getRegion] getBoundaries] 0]
    set distance [expr {max([$box yMin] - $y, $y - [$box yMax], 0)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $group
      set best $distance
    }
  }
  $nearest addInst $inst
}

# legal placement
detailed_placement
optimize_mirroring

# band fences off
# The placement check counts every fenced cell as misplaced (DPL-0008), so
# the fences go once the cells are legal.
foreach group [$block getGroups] {
  set region [$group getRegion]
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy $region
}
check_placement -verbose

# Buffers from repair join the supply nets only by a new global connect.
global_connect

close $report
write_db $::env(TOP_PLACE_ODB)
