# Tile-to-tile pin pairs across each channel of the final top

set odb [expr {[info exists ::env(TOP_FINAL_ODB)] ? $::env(TOP_FINAL_ODB) : "build/top/6_final.odb"}]
if {![file readable $odb]} {
  puts "FAIL pins: no top database at $odb"
  exit 1
}
read_db $odb
set block [ord::get_db_block]
puts "pins: top database $odb"

proc layers_of {iterm} {
  set layers {}
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach shape [$mpin getGeometry] {
      lappend layers [[$shape getTechLayer] getName]
    }
  }
  return [lsort -unique $layers]
}

set pairs 0
set worst 0
set faults {}
foreach index {0 1 2} {
  set left [$block findInst u_tile$index]
  set right [$block findInst u_tile[expr {$index + 1}]]
  if {$left eq "NULL" || $right eq "NULL"} {
    puts "FAIL pins: u_tile$index or its east neighbour is missing from $odb"
    exit 1
  }
  set left_box [$left getBBox]
  set right_box [$right getBBox]
  set channel_pairs 0
  set channel_worst 0
  foreach west [$right getITerms] {
    set name [[$west getMTerm] getName]
    if {![string match west_* $name]} continue
    set east [$left findITerm east_[string range $name 5 end]]
    set label "[$left getName]/east_[string range $name 5 end]-[$right getName]/$name"
    if {$east eq "NULL"} {
      lappend faults "$label: no east pin"
      continue
    }
    set west_pin [$west getBBox]
    set east_pin [$east getBBox]

    # height, layer, facing and net
    set offset [expr {max(abs([$west_pin yMin] - [$east_pin yMin]), abs([$west_pin yMax] - [$east_pin yMax]))}]
    set channel_worst [expr {max($channel_worst, $offset)}]
    if {$offset != 0} {
      lappend faults [format "%s: %.3f um apart in height" $label [ord::dbu_to_microns $offset]]
    }
    if {[layers_of $west] ne [layers_of $east]} {
      lappend faults "$label: [layers_of $east] against [layers_of $west]"
    }
    if {[$east_pin xMax] != [$left_box xMax] || [$west_pin xMin] != [$right_box xMin] || [$west_pin xMin] <= [$east_pin xMax]} {
      lappend faults "$label: not facing across the channel"
    }
    if {[$west getNet] eq "NULL" || [$west getNet] ne [$east getNet]} {
      lappend faults "$label: not on one net"
    }
    incr channel_pairs
  }
  if {$channel_pairs == 0} {
    lappend faults "[$left getName]-[$right getName]: no west pins found"
  }
  puts [format "pins: %s-%s %d pairs, worst height offset %.3f um" [$left getName] [$right getName] $channel_pairs \
    [ord::dbu_to_microns $channel_worst]]
  incr pairs $channel_pairs
  set worst [expr {max($worst, $channel_worst)}]
}

foreach fault [lrange $faults 0 9] {
  puts "pins: $fault"
}
set summary [format "%d pairs, worst height offset %.3f um, %d faults (%s)" $pairs [ord::dbu_to_microns $worst] [llength $faults] $odb]
if {[llength $faults]} {
  puts "FAIL pins: $summary"
  exit 1
}
puts "PASS pins: $summary"
