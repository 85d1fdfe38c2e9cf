proc read_libraries {} {
  define_corners {*}[dict keys $::corner_libs]
  dict for {corner files} $::corner_libs {
    foreach file $files {
      read_liberty -corner $corner $file
    }
  }
}

proc open_stage {odb sdc} {
  read_libraries
  read_db $odb
  read_sdc $sdc
  source $::platform/setRC.tcl
  scale_corner_rc
  set_dont_use $::dont_use
}

# The platform's wire RC is nominal. Each corner gets its capacitance scaled by corner_rc_scale
# (max RC at slow, min RC at fast), resistance as given. Clock nets above the leaves are estimated
# on the clock layers, where the router puts them.
proc scale_corner_rc {} {
  set lines [split [read [set file [open $::platform/setRC.tcl]]] \n]
  close $file
  dict for {corner scale} $::corner_rc_scale {
    foreach line $lines {
      if {[regexp {^\s*(set_layer_rc\s+-layer\s+\S+|set_wire_rc\s+-(?:signal|clock))\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)} \
             $line - command resistance capacitance]} {
        {*}$command -corner $corner -resistance $resistance -capacitance [expr {$capacitance * $scale}]
      }
    }
    set_wire_rc -clock -corner $corner -layers [split $::clock_layers -]
  }
}

proc save_stage {name} {
  write_db $::build/$name.odb
}

# Supply pins of every cell and RAM, again after each step that adds cells.
proc connect_supplies {} {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VDD -pin_pattern {^VDD!$}
  add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  add_global_connection -net VSS -pin_pattern {^VSS!$}
  global_connect
}

# Instance of a RAM macro whose name contains the plan's instance name.
proc ram_instance {name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match "*$name.*" "[$inst getName]."]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "ram_instance: [llength $found] macros match $name"
  }
  return [lindex $found 0]
}

# Place a RAM with its lower left corner at or just below and left of (x, y), on the track grid, so
# that it never leaves the core on the far side.
proc place_ram {name orientation x y} {
  set inst [ram_instance $name]
  $inst setOrient $orientation
  set x [expr {floor($x / $::track_x + 1e-6) * $::track_x}]
  set y [expr {floor($y / $::track_y + 1e-6) * $::track_y}]
  $inst setLocation [to_dbu $x] [to_dbu $y]
  $inst setPlacementStatus FIRM
}

proc to_dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc to_microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Worst and total slack per clock at one corner, one line each.
proc report_clock_slack {corner file} {
  set out [open $file w]
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set worst ""
    set total 0.0
    set failing 0
    foreach path [find_timing_paths -path_delay max -to $clock -corner $corner -sort_by_slack \
                    -group_path_count 100000 -endpoint_path_count 1] {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
      if {$slack < 0} {
        set total [expr {$total + $slack}]
        incr failing
      }
    }
    puts $out [format "%-12s corner %-5s wns %8.3f ns  tns %10.3f ns  failing endpoints %d" $name $corner $worst $total $failing]
  }
  close $out
}

# Worst paths of each clock at one corner, over all path groups: slack, logic depth (cells after the
# launching flop or port, repair buffers included), start and end.
proc report_worst_paths {corner count file} {
  set out [open $file w]
  foreach clock [all_clocks] {
    puts $out [get_name $clock]
    set rows {}
    foreach path [find_timing_paths -path_delay max -to $clock -corner $corner -sort_by_slack \
                    -group_path_count $count -endpoint_path_count 1] {
      set start [get_property $path startpoint]
      set depth [expr {[get_property $start is_port] ? 0 : -1}]
      foreach point [get_property $path points] {
        if {[get_property [get_property $point pin] direction] eq "output"} {
          incr depth
        }
      }
      lappend rows [list [get_property $path slack] $depth [get_full_name $start] \
        [get_full_name [get_property $path endpoint]]]
    }
    foreach row [lrange [lsort -real -index 0 $rows] 0 [expr {$count - 1}]] {
      puts $out [format "  %8.3f ns  depth %2d  %s -> %s" {*}$row]
    }
  }
  close $out
}

# Outward unit normal of the RAM edge that a pin lies on.
proc pin_face_normal {ram iterm} {
  set box [$ram getBBox]
  lassign [$iterm getAvgXY] found x y
  set gaps [list [expr {$x - [$box xMin]}] {-1 0} [expr {[$box xMax] - $x}] {1 0} \
                 [expr {$y - [$box yMin]}] {0 -1} [expr {[$box yMax] - $y}] {0 1}]
  set best ""
  foreach {gap normal} $gaps {
    if {$best eq "" || $gap < $best} {
      set best $gap
      set face $normal
    }
  }
  return $face
}

proc is_tie_cell {inst} {
  return [string match sg13g2_tie* [[$inst getMaster] getName]]
}

# Cells at each RAM's data, address and control pins: the driver of every input and the loads of
# every output, tie cells and the clock pin left out. Each entry is {cell ram pin}.
proc ram_pin_cells {} {
  set entries {}
  foreach ram [[ord::get_db_block] getInsts] {
    if {![[$ram getMaster] isBlock]} { continue }
    foreach iterm [$ram getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [string match *CLK [[$iterm getMTerm] getName]]} {
        continue
      }
      set input [$iterm isInputSignal]
      foreach other [$net getITerms] {
        set inst [$other getInst]
        if {[[$inst getMaster] isBlock] || [is_tie_cell $inst]} { continue }
        if {($input && [$other isOutputSignal]) || (!$input && [$other isInputSignal])} {
          lappend entries [list $inst $ram $iterm]
        }
      }
    }
  }
  return $entries
}

# Distance from each RAM pin to its driver or load, worst slew at the pin and load on each RAM output
# at one corner. One line a RAM, then the farthest cells.
proc report_ram_pins {corner file} {
  set scene [sta::find_scene $corner]
  set rows [dict create]
  set worst {}
  foreach entry [ram_pin_cells] {
    lassign $entry inst ram iterm
    lassign [$iterm getAvgXY] found pin_x pin_y
    set box [$inst getBBox]
    set distance [to_microns [expr {abs(([$box xMin] + [$box xMax]) / 2 - $pin_x) +
                                    abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)}]]
    set pin_name "[$ram getName]/[[$iterm getMTerm] getName]"
    set pin [get_pins $pin_name]
    set slew [get_property $pin slew_max]
    set load 0.0
    if {[$iterm isOutputSignal]} {
      set load [expr {1e15 * [[get_nets -of_objects $pin] capacitance $scene max]}]
    }
    dict lappend rows [$ram getName] [list $distance $slew $load]
    lappend worst [list $distance $slew $load $pin_name [$inst getName]]
  }
  set out [open $file w]
  puts $out [format "%-30s %5s  %-22s  %-13s  %s" ram cells "distance mean/max (um)" "slew max (ns)" \
    "output load max (fF, $corner)"]
  dict for {name values} $rows {
    set distances [lmap value $values {lindex $value 0}]
    puts $out [format "%-30s %5d  %9.1f %9.1f     %8.3f       %8.1f" $name [llength $values] \
      [expr {[tcl::mathop::+ {*}$distances] / [llength $distances]}] [tcl::mathfunc::max {*}$distances] \
      [tcl::mathfunc::max {*}[lmap value $values {lindex $value 1}]] \
      [tcl::mathfunc::max {*}[lmap value $values {lindex $value 2}]]]
  }
  puts $out "\nfarthest cells"
  foreach row [lrange [lsort -real -decreasing -index 0 $worst] 0 9] {
    puts $out [format "  %7.1f um  slew %6.3f ns  load %5.1f fF  %s  %s" {*}$row]
  }
  puts $out "\nworst slews"
  foreach row [lrange [lsort -real -decreasing -index 1 $worst] 0 9] {
    puts $out [format "  %7.1f um  slew %6.3f ns  load %5.1f fF  %s  %s" {*}$row]
  }
  close $out
}

# Slew at every input pin on a clock net with the parasitics in use, worst over the loaded corners:
# the count over the limit and the worst pins.
proc report_clock_slews {limit file} {
  set rows {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} { continue }
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        lappend rows [list [get_property [get_pins $pin] slew_max] $pin [$net getName]]
      }
    }
  }
  set rows [lsort -real -decreasing -index 0 $rows]
  set over 0
  foreach row $rows {
    if {[lindex $row 0] > $limit} { incr over }
  }
  set out [open $file w]
  puts $out [format "clock pins %d, over %.3f ns: %d" [llength $rows] $limit $over]
  foreach row [lrange $rows 0 19] {
    puts $out [format "  %6.3f ns  %s  (net %s)" {*}$row]
  }
  close $out
}

# PLACEMENT DENSITY
# Cell area over row area in square bins of bin_um, on the grid of the floorplan check. Returns a
# dict of bin key "x,y" (lower-left corner in DBU) to {cell_area row_area}.
proc bin_areas {bin_um} {
  set block [ord::get_db_block]
  set bin [to_dbu $bin_um]
  set areas [dict create]
  foreach row [$block getRows] {
    add_box_to_bins areas 1 [$row getBBox] $bin
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} { continue }
    add_box_to_bins areas 0 [$inst getBBox] $bin
  }
  return $areas
}

proc add_box_to_bins {name index box bin} {
  upvar $name areas
  set x0 [$box xMin]; set y0 [$box yMin]; set x1 [$box xMax]; set y1 [$box yMax]
  for {set x [expr {$x0 / $bin * $bin}]} {$x < $x1} {incr x $bin} {
    for {set y [expr {$y0 / $bin * $bin}]} {$y < $y1} {incr y $bin} {
      set area [expr {(min($x1, $x + $bin) - max($x0, $x)) * double(min($y1, $y + $bin) - max($y0, $y))}]
      if {![dict exists $areas "$x,$y"]} { dict set areas "$x,$y" {0.0 0.0} }
      set pair [dict get $areas "$x,$y"]
      lset pair $index [expr {[lindex $pair $index] + $area}]
      dict set areas "$x,$y" $pair
    }
  }
}

# Global placement holds its target density only on average, and left 50 um bins at up to 74.9%
# against the limit of 72% (route-12). Cells of each bin over the aim move into free room of its least
# dense neighbour under the aim, those nearest that neighbour first, until the bin is under the aim;
# only when no neighbour has room do the four diagonal bins and the four bins two steps away take
# them. The room is a gap on a row, with pad_sites of padding to each side, wholly inside the
# neighbour, so legalization leaves the cell there: moved by a fixed step across the edge, cells came
# back to the sites they had left or to the row across the edge (route-12's placement, where four
# passes moved 100 cells and the bin stayed at 74.9%). Cells named in keep (the RAM pin cells) and
# cells that are not PLACED stay. Returns the number of cells moved.
proc spread_dense_bins {bin_um aim keep pad_sites} {
  set block [ord::get_db_block]
  set bin [to_dbu $bin_um]
  set site [[lindex [$block getRows] 0] getSite]
  set site_width [$site getWidth]
  set pad [expr {$pad_sites * $site_width}]
  set areas [bin_areas $bin_um]
  set density [dict create]
  dict for {key pair} $areas {
    lassign $pair cells rows
    if {$rows >= 0.5 * $bin * $bin} { dict set density $key [expr {$cells / $rows}] }
  }
  # Row segments and the cells' spans on each row, each span widened by the padding.
  set segments [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend segments [$box yMin] [list [$box xMin] [$box xMax]]
  }
  set spans [dict create]
  set members [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { continue }
    set box [$inst getBBox]
    dict lappend spans [$box yMin] [list [expr {[$box xMin] - $pad}] [expr {[$box xMax] + $pad}]]
    if {[$inst getPlacementStatus] ne "PLACED" || [dict exists $keep [$inst getName]]} { continue }
    set cx [expr {([$box xMin] + [$box xMax]) / 2}]
    set cy [expr {([$box yMin] + [$box yMax]) / 2}]
    dict lappend members "[expr {$cx / $bin * $bin}],[expr {$cy / $bin * $bin}]" $inst
  }
  set order {}
  dict for {key value} $density { if {$value > $aim} { lappend order [list $key $value] } }
  set moved 0
  foreach entry [lsort -real -decreasing -index 1 $order] {
    set key [lindex $entry 0]
    lassign [split $key ,] bx by
    set rows [lindex [dict get $areas $key] 1]
    set full {}
    while {[dict get $density $key] > $aim} {
      # The four neighbours, and only when none of them has room, the four diagonal bins and the
      # four bins two steps away.
      set options {}
      foreach ring {{-1 0 1 0 0 -1 0 1} {-1 -1 -1 1 1 -1 1 1 -2 0 2 0 0 -2 0 2}} {
        foreach {dx dy} $ring {
          set other "[expr {$bx + $dx * $bin}],[expr {$by + $dy * $bin}]"
          if {[dict exists $density $other] && [dict get $density $other] < $aim - 0.02 && $other ni $full} {
            lappend options [list $other [dict get $density $other]]
          }
        }
        if {[llength $options]} { break }
      }
      if {![llength $options]} { break }
      lassign [lindex [lsort -real -index 1 $options] 0] other
      lassign [split $other ,] ox oy
      # Of the cells nearest the neighbour, the first that finds free room in it.
      set candidates {}
      foreach inst [expr {[dict exists $members $key] ? [dict get $members $key] : {}}] {
        set box [$inst getBBox]
        set gap [expr {max(0, $ox - [$box xMax], [$box xMin] - $ox - $bin) + max(0, $oy - [$box yMax], [$box yMin] - $oy - $bin)}]
        lappend candidates [list $gap $inst]
      }
      set spot {}
      foreach candidate [lsort -integer -index 0 $candidates] {
        set inst [lindex $candidate 1]
        set spot [free_spot $inst $ox $oy $bin $segments $spans $pad $site_width]
        if {[llength $spot]} { break }
      }
      if {![llength $spot]} { lappend full $other; continue }
      lassign $spot cost place_x place_y
      set box [$inst getBBox]
      set width [$box getDX]
      set height [$box getDY]
      set old [list [expr {[$box xMin] - $pad}] [expr {[$box xMax] + $pad}]]
      set index [lsearch -exact [dict get $spans [$box yMin]] $old]
      dict set spans [$box yMin] [lreplace [dict get $spans [$box yMin]] $index $index]
      dict lappend spans $place_y [list [expr {$place_x - $pad}] [expr {$place_x + $width + $pad}]]
      dict set members $key [lsearch -all -inline -not -exact [dict get $members $key] $inst]
      $inst setLocation $place_x $place_y
      set area [expr {double($width) * $height}]
      dict set density $key [expr {[dict get $density $key] - $area / $rows}]
      dict set density $other [expr {[dict get $density $other] + $area / [lindex [dict get $areas $other] 1]}]
      incr moved
    }
  }
  return $moved
}

# The free place nearest inst on the rows of the bin at ox, oy, with the padding on both sides, on the
# site grid and wholly inside the bin: {cost x y}, or {} when there is none.
proc free_spot {inst ox oy bin segments spans pad site_width} {
  set box [$inst getBBox]
  set width [$box getDX]
  set height [$box getDY]
  lassign [$inst getLocation] x y
  set spot {}
  dict for {row_y row_segments} $segments {
    if {$row_y < $oy || $row_y + $height > $oy + $bin} { continue }
    set taken [expr {[dict exists $spans $row_y] ? [lsort -integer -index 0 [dict get $spans $row_y]] : {}}]
    foreach segment $row_segments {
      lassign $segment seg_x0 seg_x1
      set low [expr {max($seg_x0, $ox)}]
      set high [expr {min($seg_x1, $ox + $bin)}]
      set free_from $low
      foreach span [concat $taken [list [list $high $high]]] {
        lassign $span span_x0 span_x1
        if {$span_x1 <= $free_from} { continue }
        set free_to [expr {min($span_x0, $high)}]
        set first [expr {$free_from + $pad}]
        set last [expr {$free_to - $pad - $width}]
        set first [expr {$seg_x0 + (($first - $seg_x0 + $site_width - 1) / $site_width) * $site_width}]
        set last [expr {$seg_x0 + (($last - $seg_x0) / $site_width) * $site_width}]
        if {$first <= $last} {
          set place_x [expr {min(max($x, $first), $last)}]
          set place_x [expr {$seg_x0 + (($place_x - $seg_x0) / $site_width) * $site_width}]
          if {$place_x < $first} { incr place_x $site_width }
          set cost [expr {abs($place_x - $x) + abs($row_y - $y)}]
          if {![llength $spot] || $cost < [lindex $spot 0]} { set spot [list $cost $place_x $row_y] }
        }
        set free_from [expr {max($free_from, $span_x1)}]
        if {$free_from >= $high} { break }
      }
    }
  }
  return $spot
}
