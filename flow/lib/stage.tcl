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
  set_dont_use $::dont_use
}

proc save_stage {name} {
  write_db $::build/$name.odb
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
    set worst 1e30
    set total 0.0
    set failing 0
    foreach path [find_timing_paths -path_delay max -to $clock -corner $corner -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0] {
      set slack [get_property $path slack]
      set total [expr {$total + $slack}]
      incr failing
    }
    set paths [find_timing_paths -path_delay max -to $clock -corner $corner -group_path_count 1]
    if {[llength $paths]} {
      set worst [get_property [lindex $paths 0] slack]
    }
    puts $out [format "%-12s corner %-5s wns %8.3f ns  tns %10.3f ns  failing %d" $name $corner $worst $total $failing]
  }
  close $out
}
