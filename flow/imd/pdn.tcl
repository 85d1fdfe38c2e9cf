source flow/imd/setup.tcl
source flow/lib/stage.tcl

read_libraries
read_db $build/2_floorplan.odb

# SUPPLY NETS
connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# TopMetal1 straps are the block's supply pins. TopMetal2 is left to the chip.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins

# The offset of a strap is its centre. Each Metal5 strap is centred between two rails, because one
# that covers a rail's stacked vias leaves that rail unconnected (PDN-0178).
set row_height [to_microns [[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight]]
add_pdn_stripe -grid core -layer Metal5 -width $logic_strap_width -pitch $logic_strap_pitch \
  -offset [expr {5.5 * $row_height}] -spacing [expr {9 * $row_height - $logic_strap_width}]
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# LYING RAMS
# Their Metal4 supply stripes run north to south, so Metal5 straps cross them and reach TopMetal1.
define_pdn_grid -macro -name ram_lying -cells $ram_masters -orient {R0 MX R180 MY} -voltage_domains CORE -halo {0 0 0 0}
add_pdn_stripe -grid ram_lying -layer Metal5 -width $ram_strap_width -pitch $ram_strap_pitch -offset [expr {$ram_strap_pitch / 2}]
add_pdn_connect -grid ram_lying -layers {Metal4 Metal5}
add_pdn_connect -grid ram_lying -layers {Metal5 TopMetal1}

# UPRIGHT RAMS
# Turned upright, the stripes run east to west under Metal5, so TopMetal1 straps cross them with
# stacked vias. Each RAM gets its own grid whose straps continue the core straps exactly, because
# straps off that pitch cut the core straps beside them and left the rails between the east RAMs
# unconnected (PDN-0178).
set block [ord::get_db_block]
set core_x0 [to_microns [[$block getCoreArea] xMin]]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || [$inst getOrient] ni {R90 R270 MXR90 MYR90}} continue
  set name [$inst getName]
  set ram_x0 [to_microns [[$inst getBBox] xMin]]
  set offset [expr {fmod($core_x0 + $strap_offset - $ram_x0 + 100 * $strap_pitch, $strap_pitch)}]
  define_pdn_grid -macro -name ram_$name -instances [list "^[string map {. \\.} $name]\$"] -voltage_domains CORE -halo {0 0 0 0}
  add_pdn_stripe -grid ram_$name -layer TopMetal1 -width $strap_width -pitch $strap_pitch -offset $offset
  add_pdn_connect -grid ram_$name -layers {Metal4 TopMetal1}
}

pdngen

# CLIPPED STRAPS
# pdngen cuts a RAM grid's strap at the RAM's edge, which left a TopMetal1 strap 1.28 um wide over
# the input RAM's east edge against the 1.64 um minimum (TM1.a in route-03's sign-off DRC). Such a
# strap is given its full width again, outward from the RAM.
set tm1 [[ord::get_db_tech] findLayer TopMetal1]
set tm1_width [$tm1 getMinWidth]
set widened 0
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia] || [$shape getTechLayer] ne $tm1 || [$shape getDX] >= $tm1_width} continue
      set width [expr {round($strap_width * 1000)}]
      set east_edge 0
      foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        if {[$shape xMin] >= [$box xMin] && [$shape xMax] == [$box xMax]} { set east_edge 1 }
      }
      set x0 [expr {$east_edge ? [$shape xMin] : [$shape xMax] - $width}]
      odb::dbSBox_create $swire $tm1 $x0 [$shape yMin] [expr {$x0 + $width}] [$shape yMax] STRIPE
      incr widened
    }
  }
}
puts "TopMetal1 straps widened at RAM edges: $widened"

# BRIDGES OVER THE UPRIGHT RAM EDGES
# pdngen stops each core TopMetal1 strap a spacing short of the RAM, and starts the RAM's own strap
# inside it, so the RAM straps and their via stacks to VDD! and VSS! stood apart from the core grid
# (sign-off grid and macros checks on route-01). Each RAM strap is joined to the core straps on its
# line by a TopMetal1 piece of the same width across the gap; TopMetal1 carries no signal wire.
set bridges 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || [$inst getOrient] ni {R90 R270 MXR90 MYR90}} continue
  set box [$inst getBBox]
  foreach name {VDD VSS} {
    set straps {}
    foreach swire [[$block findNet $name] getSWires] {
      foreach shape [$swire getWires] {
        if {[$shape isVia] || [$shape getTechLayer] ne $tm1} continue
        lappend straps [list $swire [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
    foreach strap $straps {
      lassign $strap swire x0 y0 x1 y1
      if {$x0 < [$box xMin] || $x1 > [$box xMax] || $y0 < [$box yMin] || $y1 > [$box yMax]} continue
      set below ""
      set above ""
      foreach other $straps {
        lassign $other - ox0 oy0 ox1 oy1
        if {$ox0 != $x0 || $ox1 != $x1} continue
        if {$oy1 <= $y0 && ($below eq "" || $oy1 > $below)} { set below $oy1 }
        if {$oy0 >= $y1 && ($above eq "" || $oy0 < $above)} { set above $oy0 }
      }
      if {$below ne "" && $below < $y0} { odb::dbSBox_create $swire $tm1 $x0 $below $x1 $y0 STRIPE; incr bridges }
      if {$above ne "" && $above > $y1} { odb::dbSBox_create $swire $tm1 $x0 $y1 $x1 $above STRIPE; incr bridges }
    }
  }
}
puts "TopMetal1 bridges at the upright RAM edges: $bridges"
if {$bridges == 0} { error "no TopMetal1 bridge was made at the upright RAMs" }

save_stage 2_pdn
