set odb [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$::env(FLOW_BUILD)/3_place.odb"}]
read_db $odb
set block [ord::get_db_block]
set out [open $::env(PICTURE_DUMP) w]

proc box_line {kind name box} {
  return "$kind $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

puts $out [box_line die die [$block getDieArea]]
puts $out [box_line core core [$block getCoreArea]]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] isBlock]} {
    puts $out [box_line macro $name [$inst getBBox]]
    continue
  }
  if {[[$inst getMaster] getType] in {CORE_SPACER CORE_ANTENNACELL}} continue
  if {[regexp {^(u_[a-z_]+)\.} $name -> unit]} {
    puts $out [box_line cell $unit [$inst getBBox]]
  } else {
    puts $out [box_line cell other [$inst getBBox]]
  }
}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts $out [box_line pin [$bterm getName] $box]
    }
  }
}
close $out
