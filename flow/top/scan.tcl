# Scan chains of clutter_gen

# Every chain runs from scan_in through all four tiles, as synthesis left it,
# and then through the top's own registers of its clock to scan_out, so the
# tiles' scan inputs keep their synthesized drivers. Chains 0 to 3 share the
# clk registers and chain 4 takes the ring_clk ones.
set scan_en_net [[$block findBTerm scan_en] getNet]
set tile3 [$block findInst u_tile3]
set scan_buffer [[ord::get_db] findMaster $::env(TOP_PORT_BUFFER)]

# clock port behind a register, through clock gates and buffers
proc clock_port {net} {
  foreach bterm [$net getBTerms] {
    return [$bterm getName]
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    foreach input [[$iterm getInst] getITerms] {
      if {[[$input getMTerm] getName] in {CLK A} && [$input getNet] ne "NULL"} {
        return [clock_port [$input getNet]]
      }
    }
  }
  return ""
}

# scan flops by clock
set domain_of [dict create]
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} {
    continue
  }
  set port [clock_port [[$inst findITerm CLK] getNet]]
  if {$port ni {clk ring_clk}} {
    error "scan.tcl: [$inst getName] is clocked from '$port'"
  }
  dict set domain_of [$inst getName] $port
}

# registers that must follow their driver
# A register whose output feeds only the data input of another register of
# the same clock, as the first stage of a synchronizer does, is stitched
# right before it, so that the stage still feeds nothing but the next flop.
set follower [dict create]
set followed [dict create]
dict for {name port} $domain_of {
  set loads {}
  set output [[[$block findInst $name] findITerm Q] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1 || [[[lindex $loads 0] getMTerm] getName] ne "D"} {
    continue
  }
  set next [[[lindex $loads 0] getInst] getName]
  if {[dict exists $domain_of $next] && [dict get $domain_of $next] eq $port && $next ne $name} {
    dict set follower $name $next
    dict set followed $next 1
  }
}

# units in serpentine order
# Units are ordered along horizontal bins of the die, alternating direction,
# so consecutive flops are neighbours and no unit is split between chains.
set bin_height [ord::microns_to_dbu 20.0]
set keyed {clk {} ring_clk {}}
dict for {name port} $domain_of {
  if {[dict exists $followed $name]} {
    continue
  }
  set unit [list $name]
  while {[dict exists $follower [lindex $unit end]] && [dict get $follower [lindex $unit end]] ni $unit} {
    lappend unit [dict get $follower [lindex $unit end]]
  }
  lassign [[$block findInst $name] getLocation] x y
  set bin [expr {$y / $bin_height}]
  set along [expr {$bin % 2 ? -$x : $x}]
  dict lappend keyed $port [list $bin $along $unit]
}

# stitch
# The chain leaves tile 3 on a new net, and a buffer beside its last register
# drives scan_out, since that register's output also serves the logic.
proc stitch {chain units} {
  global block scan_en_net tile3 scan_buffer report
  set tile_output [$tile3 findITerm "scan_out\[$chain\]"]
  set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  if {[$tile_output getNet] ne $port_net} {
    error "scan.tcl: u_tile3/scan_out\[$chain\] does not drive scan_out\[$chain\]"
  }
  $tile_output disconnect
  set previous [odb::dbNet_create $block "scan_tiles_$chain"]
  $tile_output connect $previous
  set length 0
  foreach unit $units {
    foreach name $unit {
      set inst [$block findInst $name]
      [$inst findITerm SCD] connect $previous
      [$inst findITerm SCE] connect $scan_en_net
      set previous [[$inst findITerm Q] getNet]
      set last $inst
      incr length
    }
  }
  set buffer [odb::dbInst_create $block $scan_buffer "scan_out_buffer_$chain"]
  lassign [$last getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $previous
  [$buffer findITerm X] connect $port_net
  puts $report "Scan chain $chain: $length top registers after the tiles"
}

set core_units [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 [dict get $keyed clk]]] {lindex $entry 2}]
set core_flops [dict size [dict filter $domain_of value clk]]
set chain 0
set length 0
set part {}
foreach unit $core_units {
  lappend part $unit
  incr length [llength $unit]
  if {$chain < 3 && $length * 4 >= ($chain + 1) * $core_flops} {
    stitch $chain $part
    set part {}
    incr chain
  }
}
stitch $chain $part

set ring_units [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 [dict get $keyed ring_clk]]] {lindex $entry 2}]
stitch 4 $ring_units
