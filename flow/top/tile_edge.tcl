# Free sites beside the tile pins

set taken_sites [dict create]

# Nearest site to (x, y) in any row where a cell of the master fits clear of
# the sites taken so far. Returns the row, the first site and the distance in
# DBU from (x, y) to the cell's centre, or an empty list.
proc nearest_free_site {master x y} {
  set width [$master getWidth]
  set best {}
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    set dy [expr {abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    if {$best ne {} && $dy >= [lindex $best 2]} {
      continue
    }
    set step [$row getSpacing]
    set sites [expr {($width + $step - 1) / $step}]
    set last [expr {[$row getSiteCount] - $sites}]
    if {$last < 0} {
      continue
    }
    set wanted [expr {round(($x - $width / 2.0 - [$box xMin]) / $step)}]
    set wanted [expr {max(0, min($last, $wanted))}]
    set taken [expr {[dict exists $::taken_sites [$row getName]] ? [dict get $::taken_sites [$row getName]] : {}}]
    set found {}
    for {set offset 0} {$offset <= $last} {incr offset} {
      if {$best ne {} && $offset * $step > [lindex $best 2]} {
        break
      }
      foreach first [list [expr {$wanted - $offset}] [expr {$wanted + $offset}]] {
        if {$first < 0 || $first > $last} {
          continue
        }
        set clear 1
        foreach {start end} $taken {
          if {$first < $end && $first + $sites > $start} {
            set clear 0
            break
          }
        }
        if {$clear} {
          set found $first
          break
        }
      }
      if {$found ne {}} {
        break
      }
    }
    if {$found eq {}} {
      continue
    }
    set distance [expr {abs([$box xMin] + $found * $step + $width / 2 - $x) + $dy}]
    if {$best eq {} || $distance < [lindex $best 2]} {
      set best [list $row $found $distance]
    }
  }
  return $best
}

# Puts the instance on the site and holds it there for detailed placement.
proc place_on_site {inst row first} {
  set step [$row getSpacing]
  set sites [expr {([[$inst getMaster] getWidth] + $step - 1) / $step}]
  lassign [$row getOrigin] row_x row_y
  $inst setOrient [$row getOrient]
  $inst setLocation [expr {$row_x + $first * $step}] $row_y
  $inst setPlacementStatus FIRM
  dict lappend ::taken_sites [$row getName] $first [expr {$first + $sites}]
}
