# Hand-off check: one level's abstract and netlist in OpenROAD

set dir $::env(HANDOFF_DIR)
set design $::env(HANDOFF_DESIGN)
suppress_message ORD 2011

read_lef $::env(TOP_PLATFORM_DIR)/lef/sg13g2_tech.lef
read_lef $::env(TOP_PLATFORM_DIR)/lef/sg13g2_stdcell.lef
foreach lef $::env(HANDOFF_MACRO_LEFS) {
  read_lef $lef
}
read_lef $dir/$design.lef

read_verilog $dir/$design.v
link_design $design

# The abstract's master
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
  error "$dir/$design.lef holds no macro $design"
}
set microns [[ord::get_db_tech] getDbUnitsPerMicron]
set width [expr {[$master getWidth] / double($microns)}]
set height [expr {[$master getHeight] / double($microns)}]
if {[$master getType] ne "BLOCK" || $width <= 0 || $height <= 0} {
  error "$design: LEF macro of class [$master getType], $width x $height um"
}

set supplies {}
set signals {}
foreach term [$master getMTerms] {
  if {[$term getSigType] in {POWER GROUND}} {
    dict set supplies [$term getSigType] [$term getName]
  } else {
    dict set signals [$term getName] [$term getIoType]
  }
}
if {![dict exists $supplies POWER] || ![dict exists $supplies GROUND]} {
  error "$design: the LEF macro has no power or no ground pin ($supplies)"
}

# Abstract pins against the netlist's ports
set block [ord::get_db_block]
set mismatches {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![dict exists $signals $name]} {
    lappend mismatches "$name: port without a LEF pin"
  } elseif {[dict get $signals $name] ne [$bterm getIoType]} {
    lappend mismatches "$name: [$bterm getIoType] port, [dict get $signals $name] LEF pin"
  }
  dict unset signals $name
}
foreach name [dict keys $signals] {
  lappend mismatches "$name: LEF pin without a port"
}
if {[llength $mismatches]} {
  error "$design: [llength $mismatches] pins differ, first [lrange $mismatches 0 9]"
}

# Macros the netlist places
set masters {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict incr masters [[$inst getMaster] getName]
  }
}

puts "handoff layout $design: LEF macro $design, CLASS BLOCK, $width x $height um,\
  [llength [$block getBTerms]] signal pins equal to the netlist's ports, power [dict get $supplies POWER],\
  ground [dict get $supplies GROUND]"
puts "handoff layout $design: netlist linked, [llength [$block getInsts]] instances, macros [expr {[dict size $masters] ? [list {*}$masters] : "none"}]"
