# Loads over the kit's fanout limit

# Halves the loads across their longer spread until each group fits.
proc fanout_groups {loads limit} {
  if {[llength $loads] <= $limit} {
    return [list $loads]
  }
  set points {}
  foreach iterm $loads {
    lassign [$iterm getAvgXY] found x y
    lappend points [list $iterm $x $y]
  }
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set index [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lmap point [lsort -integer -index $index $points] {lindex $point 0}]
  set half [expr {[llength $sorted] / 2}]
  return [concat [fanout_groups [lrange $sorted 0 $half-1] $limit] [fanout_groups [lrange $sorted $half end] $limit]]
}

# A buffer over the limit is copied beside each further group of its loads,
# so that the path keeps its depth, which the clock trees need. Any other
# driver gets a buffer of TOP_FANOUT_BUFFER in front of each further group.
# New cells go to their loads' centre and are left for the caller to
# legalize and route. Ahead of the tree, clock nets are left to the tree
# builder.
proc split_fanout {limit tag {clocks 1}} {
  set block [ord::get_db_block]
  set added 0
  for {set round 0} {$round < 4} {incr round} {
    set over {}
    foreach net [$block getNets] {
      if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
        continue
      }
      set driver ""
      set loads {}
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver $iterm
        } elseif {[$iterm isInputSignal]} {
          lappend loads $iterm
        }
      }
      if {!$clocks && ([$net getSigType] eq "CLOCK" || ($driver ne "" && [string match *lgcp* [[[$driver getInst] getMaster] getName]]))} {
        continue
      }
      if {$driver ne "" && [llength $loads] > $limit} {
        lappend over [list $net $driver $loads]
      }
    }
    if {![llength $over]} {
      break
    }
    foreach entry $over {
      lassign $entry net driver loads
      set source [$driver getInst]
      set groups [fanout_groups $loads $limit]
      if {[string match sg13g2_buf_* [[$source getMaster] getName]]} {
        set master [$source getMaster]
        set input [[$source findITerm A] getNet]
      } else {
        set master [[ord::get_db] findMaster $::env(TOP_FANOUT_BUFFER)]
        set input $net
      }
      foreach group [lrange $groups 1 end] {
        set name fanout_${tag}_$added
        set copy [odb::dbInst_create $block $master $name]
        set output [odb::dbNet_create $block $name]
        $output setSigType [$net getSigType]
        if {[$net getNonDefaultRule] ne "NULL"} {
          $output setNonDefaultRule [$net getNonDefaultRule]
        }
        [$copy findITerm A] connect $input
        [$copy findITerm X] connect $output
        set x 0
        set y 0
        foreach iterm $group {
          lassign [$iterm getAvgXY] found load_x load_y
          incr x $load_x
          incr y $load_y
          $iterm disconnect
          $iterm connect $output
        }
        $copy setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
        $copy setPlacementStatus PLACED
        incr added
      }
      puts "[$net getName]: [llength $loads] loads of [[$source getMaster] getName] [$source getName] split into [llength $groups] groups"
    }
  }
  global_connect
  puts "Fanout over $limit: $added cells added"
  return $added
}
