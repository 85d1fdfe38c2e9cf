source flow/imd/setup.tcl
source flow/lib/stage.tcl

read_libraries
read_db $build/2_floorplan.odb

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# TopMetal1 straps are the block's supply pins. TopMetal2 is left to the chip.
# Metal5 straps over the logic are left out for now. With them, pdngen leaves the rails in the
# channels between the east RAMs without vias to TopMetal1 (PDN-0178) and stops.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# RAM GRIDS
# A lying RAM has its Metal4 supply stripes north to south, so Metal5 straps cross them. Turned upright,
# the stripes run east to west under Metal5, and TopMetal1 straps cross them with stacked vias instead.
# The upright strap pitch puts at least one VDD strap over the VDD! band at the pin face and one over
# the VDDARRAY! band behind it.
define_pdn_grid -macro -name ram_lying -cells $ram_masters -orient {R0 MX R180 MY} -voltage_domains CORE -halo {0 0 0 0}
add_pdn_stripe -grid ram_lying -layer Metal5 -width $ram_strap_width -pitch $ram_strap_pitch -offset [expr {$ram_strap_pitch / 2}]
add_pdn_connect -grid ram_lying -layers {Metal4 Metal5}
add_pdn_connect -grid ram_lying -layers {Metal5 TopMetal1}

define_pdn_grid -macro -name ram_upright -cells $ram_masters -orient {R90 R270 MXR90 MYR90} -voltage_domains CORE -halo {0 0 0 0}
add_pdn_stripe -grid ram_upright -layer TopMetal1 -width $ram_strap_width -pitch $ram_strap_pitch -offset [expr {$ram_strap_pitch / 2}]
add_pdn_connect -grid ram_upright -layers {Metal4 TopMetal1}

# Metal5 straps stay out of the channels between the east RAMs. Pieces there would only take tracks
# from the RAM pins, and they left the rails beside them without vias to TopMetal1 (PDN-0178).
set block [ord::get_db_block]
set core_width [to_microns [[$block getCoreArea] dx]]
set columns {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst getOrient] in {R90 R270}} {
    lappend columns [list [[$inst getBBox] xMin] $inst]
  }
}
set columns [lsort -integer -index 0 $columns]
set keepouts {}
foreach left [lrange $columns 0 end-1] right [lrange $columns 1 end] {
  set box_left [[lindex $left 1] getBBox]
  set box_right [[lindex $right 1] getBBox]
  set gap [expr {[$box_right xMin] - [$box_left xMax]}]
  if {$gap <= 0 || [to_microns $gap] > $core_width / 3} continue
  set y_low [expr {max([$box_left yMin], [$box_right yMin]) - [to_dbu $halo]}]
  set y_high [expr {min([$box_left yMax], [$box_right yMax]) + [to_dbu $halo]}]
  lappend keepouts [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer Metal5] \
    [$box_left xMax] $y_low [$box_right xMin] $y_high]
}

pdngen

foreach keepout $keepouts {
  odb::dbObstruction_destroy $keepout
}

save_stage 2_pdn
