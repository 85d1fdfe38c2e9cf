source flow/imd/setup.tcl
source flow/lib/stage.tcl

set ::clock_tree_built 1
open_stage $::env(ECO_ODB) $func_sdc
set eco $::env(ECO_BUILD)
set reports $eco/reports
file mkdir $reports
set block [ord::get_db_block]

# ECO_REVISION 1 is the kit-update ECO. With 0 the same round closes the routed block on the
# current kit: no cell is banned or swapped, and wires keep the kit's capacitance.
set revision $::env(ECO_REVISION)
# ECO_NAME names the outputs; ECO_START names the start's extraction, made by eco/timing.tcl.
set stage $::env(ECO_NAME)
set start $::env(ECO_START)

# REVISED LIBRARY
if {$revision} {
set_dont_use {sg13g2_dlygate* sg13g2_mux2_1}

# REVISED EXTRACTION
set resistance_unit [expr {[sta::resistance_sta_ui 1.0] / [sta::distance_sta_ui 1.0]}]
set capacitance_unit [expr {[sta::capacitance_sta_ui 1.0] / [sta::distance_sta_ui 1.0]}]
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  lassign [est::dblayer_wire_rc [[ord::get_db_tech] findLayer $layer]] resistance capacitance
  set_layer_rc -layer $layer -resistance [expr {$resistance * $resistance_unit}] \
    -capacitance [expr {1.1 * $capacitance * $capacitance_unit}]
}
set scene [sta::cmd_scene]
set_wire_rc -signal -resistance [expr {[est::wire_signal_resistance $scene] * $resistance_unit}] \
  -capacitance [expr {1.1 * [est::wire_signal_capacitance $scene] * $capacitance_unit}]
set_wire_rc -clock -resistance [expr {[est::wire_clk_resistance $scene] * $resistance_unit}] \
  -capacitance [expr {1.1 * [est::wire_clk_capacitance $scene] * $capacitance_unit}]
}

# PARASITICS
# A routed start is timed on its own extraction with the revised rules, made in a session before
# this one because extraction drops the router's patches from the wires. A start without wires, such
# as the tree stage, is timed on placement estimates once the banned cells are swapped, and the
# routing steps are left out.
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  read_spef -corner slow $eco/${start}_slow.spef
  read_spef -corner fast $eco/${start}_fast.spef
}

# SIZING REPAIR
# Next drive strength of a cell's own family that the flow may use, or "" at the top of it.
proc stronger_master {master} {
  if {![regexp {^(.+)_([0-9]+)$} $master - family drive]} {
    return ""
  }
  set best ""
  foreach name [lsort -unique [lmap cell [get_lib_cells -quiet */${family}_*] {get_name $cell}]] {
    if {[regexp {_([0-9]+)$} $name - size] && "${family}_$size" eq $name && $size > $drive
        && $name ni $::dont_use && ($best eq "" || $size < $best_size)} {
      set best $name
      set best_size $size
    }
  }
  return $best
}

# Lowest slew limit of the RAM views at one corner, read from the Liberty files.
proc ram_slew_limit {corner} {
  set limit ""
  foreach file [dict get $::corner_libs $corner] {
    if {![string match *RM_IHPSG13_* $file]} { continue }
    set handle [open $file]
    foreach {- value} [regexp -all -inline {max_transition\s*:\s*"?([0-9.]+)} [read $handle]] {
      if {$limit eq "" || $value < $limit} { set limit $value }
    }
    close $handle
  }
  return $limit
}

# Sizing repair of slew and capacitance on the parasitics in use. The driver of each pin over its
# Liberty limit, and of each RAM input whose slew at slow is within ram_margin of the RAM's limit,
# takes the next drive strength of its family, a pass at a time, and is free to move in the next
# legalization. No buffer is added, so every net keeps its extracted wires.
proc size_for_limits {file passes ram_margin cap_margin} {
  set ram_target [expr {(1.0 - $ram_margin) * [ram_slew_limit slow]}]
  set ram_inputs {}
  foreach entry [ram_pin_cells] {
    lassign $entry inst ram iterm
    if {[$iterm isInputSignal]} {
      lappend ram_inputs [get_pins "[$ram getName]/[[$iterm getMTerm] getName]"]
    }
  }
  for {set pass 1} {$pass <= $passes} {incr pass} {
    report_check_types -max_slew -max_capacitance -violators > $file
    set handle [open $file]
    set pins {}
    foreach line [split [read $handle] \n] {
      if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line - name]} {
        set pin [sta::find_pin $name]
        if {$pin ne "NULL"} {
          lappend pins $pin
        }
      }
    }
    close $handle
    set over [llength $pins]
    # Sign-off's extraction reads a few per cent more on some nets than the flow's (route-05: 302.97 fF
    # where the flow read 300.0), so drivers within cap_margin of their limit are sized as well.
    # In fF, since the report gives two decimals of the user unit (pF here).
    set_cmd_units -capacitance fF
    report_check_types -max_capacitance -max_count 5000 > $file.near
    set_cmd_units -capacitance pF
    set handle [open $file.near]
    set near 0
    foreach line [split [read $handle] \n] {
      if {[regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+[-0-9.]+ \(MET\)} $line - name limit load]
          && $load > (1.0 - $cap_margin) * $limit} {
        set pin [sta::find_pin $name]
        if {$pin ne "NULL"} {
          lappend pins $pin
          incr near
        }
      }
    }
    close $handle
    foreach pin $ram_inputs {
      if {[get_property $pin slew_max] > $ram_target} {
        lappend pins $pin
      }
    }
    set drivers [dict create]
    foreach pin $pins {
      set net [[sta::sta_to_db_pin $pin] getNet]
      if {$net eq "NULL"} { continue }
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && ![[[$iterm getInst] getMaster] isBlock]} {
          dict set drivers [$iterm getInst] 1
        }
      }
    }
    set count 0
    foreach inst [dict keys $drivers] {
      set stronger [stronger_master [[$inst getMaster] getName]]
      if {$stronger ne ""} {
        $inst swapMaster [[ord::get_db] findMaster $stronger]
        if {[$inst getPlacementStatus] eq "LOCKED"} {
          $inst setPlacementStatus PLACED
        }
        incr count
      }
    }
    puts [format "sizing pass %d: %d pins over their limits, %d within %.0f%% of the capacitance limit, %d near the RAM limit, %d drivers sized" \
      $pass $over $near [expr {100 * $cap_margin}] [expr {[llength $pins] - $over - $near}] $count]
    if {$count == 0} { break }
  }
}

# BUFFERING REPAIR
# A driver still over, or within margin of, its capacitance or slew limit once sizing is done has no
# stronger drive of its family that the flow may use: the kit has one mux4 and one xnor2. Eco-04 left
# three mux4 outputs at up to 322 fF against 300 fF on the revised capacitance, eco-06 one xnor2
# output at 2.556 ns against 2.507 ns of slew at slow, and the closing round of route-12 without this
# step two mux4 outputs at 331 and 322 fF (sign-off). A buffer then takes all the
# net's loads. It is placed halfway between the driver and the centre of the loads, so that the driver
# and the buffer each carry about half of the wire, and legalized with the other new cells. The loads
# keep the net and its name; both nets are drawn again by the reroute step.
proc buffer_for_limits {file margin buffer} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set_cmd_units -capacitance fF
  report_check_types -max_capacitance -max_count 5000 > $file
  set_cmd_units -capacitance pF
  report_check_types -max_slew -max_count 5000 > $file.slew
  set drivers [dict create]
  foreach {report unit} [list $file fF $file.slew ns] {
    set handle [open $report]
    foreach line [split [read $handle] \n] {
      if {![regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+[-0-9.]+ \((VIOLATED|MET)\)} $line - name limit value]
          || $value <= (1.0 - $margin) * $limit} {
        continue
      }
      set pin [sta::find_pin $name]
      if {$pin eq "NULL"} { continue }
      set net [[sta::sta_to_db_pin $pin] getNet]
      if {$net eq "NULL"} { continue }
      # A slew report names the loads as well as the driver: the net's driver is the one buffered.
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} { continue }
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock] || [stronger_master [[$inst getMaster] getName]] ne ""} { continue }
        if {![dict exists $drivers $iterm]} {
          dict set drivers $iterm [list $name $value $limit $unit]
        }
      }
    }
    close $handle
  }
  set count 0
  dict for {iterm entry} $drivers {
    lassign $entry name value limit unit
    set net [$iterm getNet]
    set box [[$iterm getInst] getBBox]
    set driver_x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set driver_y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set sum_x 0.0
    set sum_y 0.0
    set loads 0
    foreach other [$net getITerms] {
      if {$other eq $iterm || ![$other isInputSignal]} { continue }
      set box [[$other getInst] getBBox]
      set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
      set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
      incr loads
    }
    if {!$loads} { continue }
    set x [expr {($driver_x + $sum_x / $loads) / 2.0 / $dbu}]
    set y [expr {($driver_y + $sum_y / $loads) / 2.0 / $dbu}]
    insert_buffer -buffer_cell $buffer -net [$net getName] -location [list $x $y] \
      -buffer_name limit_buf -net_name limit_net
    puts [format "buffered %s (%s, %.3f %s, limit %.3f %s, %d loads) with %s at %.1f %.1f um" $name \
      [[[$iterm getInst] getMaster] getName] $value $unit $limit $unit $loads $buffer $x $y]
    incr count
  }
  puts "buffering: $count drivers without a stronger drive over [expr {round(100 * (1.0 - $margin))}]% of their capacitance or slew limit"
}

# FROZEN STATE
proc net_pins {net} {
  set names [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
  return [lsort [concat $names [lmap bterm [$net getBTerms] {$bterm getName}]]]
}

set places [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} { continue }
  dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set pins [dict create]
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    dict set pins [$net getName] [net_pins $net]
  }
}

remove_fillers
if {$routed} {
  set_routing_layers -signal $signal_layers -clock $clock_layers
  global_route -start_incremental
}

# BANNED CELLS
# Pin names match, so each swap keeps its connections. The mux2_2 is one site wider than the mux2_1.
set swaps [dict create]
foreach inst [expr {$revision ? [$block getInsts] : {}}] {
  set master [[$inst getMaster] getName]
  if {$master eq "sg13g2_mux2_1"} {
    set allowed sg13g2_mux2_2
  } elseif {[string match sg13g2_dlygate* $master]} {
    set allowed sg13g2_buf_1
  } else {
    continue
  }
  $inst swapMaster [[ord::get_db] findMaster $allowed]
  dict incr swaps "$master $allowed"
}
dict for {pair count} $swaps {
  puts "swapped $count [lindex $pair 0] for [lindex $pair 1]"
}
if {!$routed} {
  estimate_parasitics -placement
}

# CLOCK LEAVES
# Closing round only. The tree stage builds every level with buf_8, and the leaf buffers, 2,524 of
# them on route-09, drive one to eight register clock pins each. As buf_4 they draw about 12 mW less
# at typical (run leaf-4), and delay their registers' clock by 0.07 ns at most at slow, since their
# driver then carries less load (route-09's routed database, every leaf swapped). A driver whose net
# feeds leaves only is taken with all of them or not at all, so that no register outside its group
# moves. A group becomes buf_4 when every path that the move shortens keeps leaf_setup_margin of setup
# and leaf_hold_margin of hold on the routed start's extraction: later registers cost setup on the
# paths they launch and hold on the paths they capture, earlier ones the reverse.
set leaf_setup_margin 0.3  ;# the round's own setup repair reaches 0.05 ns, and a reroute moved
                           ;# route-09's worst path by 0.15 ns in run leaf-4
set leaf_hold_margin 0.05  ;# the round's hold margin
proc clock_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
      return [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    }
  }
  error "clock_pin: [$inst getName] has no clock pin"
}

# Registers behind a buf_8 whose output drives only register clock pins, or "" if it drives anything else.
proc leaf_registers {inst} {
  if {[[$inst getMaster] getName] ne "sg13g2_buf_8"} { return "" }
  set output [$inst findITerm X]
  set net [$output getNet]
  if {$net eq "NULL"} { return "" }
  set registers {}
  foreach iterm [$net getITerms] {
    if {$iterm eq $output} { continue }
    set load [$iterm getInst]
    if {[[$load getMaster] isBlock] || [[$iterm getMTerm] getSigType] ne "CLOCK"
        || [string match *lgcp* [[$load getMaster] getName]]} {
      return ""
    }
    lappend registers $load
  }
  return $registers
}

if {!$revision && $routed} {
  set leaf_groups [dict create]
  set leaf_loads [dict create]
  foreach inst [$block getInsts] {
    set registers [leaf_registers $inst]
    if {$registers ne ""} {
      dict lappend leaf_groups [[$inst findITerm A] getNet] $inst
      dict set leaf_loads $inst $registers
    }
  }
  # Groups whose driver also feeds something other than these leaves stay as they are.
  set outside 0
  dict for {net leaves} $leaf_groups {
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { incr loads }
    }
    if {$loads != [llength $leaves]} {
      dict unset leaf_groups $net
      incr outside [llength $leaves]
    }
  }
  # Slack through each register's clock pin (the paths it launches) and its data inputs (the paths it
  # captures), and its clock arrival at slow (latest) and fast (earliest), before and after the swap.
  set before [dict create]
  dict for {net leaves} $leaf_groups {
    foreach leaf $leaves {
      foreach register [dict get $leaf_loads $leaf] {
        set pin [clock_pin $register]
        set capture_setup 1e9
        set capture_hold 1e9
        foreach iterm [$register getITerms] {
          if {![$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK" || [$iterm getNet] eq "NULL"} {
            continue
          }
          set data [get_pins "[$register getName]/[[$iterm getMTerm] getName]"]
          set slack [get_property $data slack_max]
          if {$slack ne "" && $slack < $capture_setup} { set capture_setup $slack }
          set slack [get_property $data slack_min]
          if {$slack ne "" && $slack < $capture_hold} { set capture_hold $slack }
        }
        dict set before $register [list [get_property $pin slack_max] [get_property $pin slack_min] \
          $capture_setup $capture_hold [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
      }
    }
  }
  set leaf_master [[ord::get_db] findMaster sg13g2_buf_4]
  set wide_master [[ord::get_db] findMaster sg13g2_buf_8]
  dict for {net leaves} $leaf_groups {
    foreach leaf $leaves { $leaf swapMaster $leaf_master }
  }
  set swapped 0
  set kept [dict create]
  set out [open $reports/${stage}_clock_leaves.txt w]
  dict for {net leaves} $leaf_groups {
    set reasons {}
    set late 0.0
    foreach leaf $leaves {
      foreach register [dict get $leaf_loads $leaf] {
        set pin [clock_pin $register]
        lassign [dict get $before $register] launch_setup launch_hold capture_setup capture_hold slow fast
        set slow [expr {[get_property $pin arrival_max_rise] - $slow}]
        set fast [expr {[get_property $pin arrival_min_rise] - $fast}]
        if {$slow > $late} { set late $slow }
        if {$slow > 0 && $launch_setup - $slow < $leaf_setup_margin} { lappend reasons "launch setup" }
        if {$slow < 0 && $capture_setup + $slow < $leaf_setup_margin} { lappend reasons "capture setup" }
        if {$fast > 0 && $capture_hold - $fast < $leaf_hold_margin} { lappend reasons "capture hold" }
        if {$fast < 0 && $launch_hold + $fast < $leaf_hold_margin} { lappend reasons "launch hold" }
      }
    }
    set reasons [lsort -unique $reasons]
    if {[llength $reasons]} {
      foreach leaf $leaves { $leaf swapMaster $wide_master }
      foreach reason $reasons { dict incr kept $reason [llength $leaves] }
      puts $out [format "kept  %-40s %d leaves, %s" [$net getName] [llength $leaves] [join $reasons ", "]]
    } else {
      incr swapped [llength $leaves]
      puts $out [format "buf_4 %-40s %d leaves, latest register %.3f ns later at slow" [$net getName] \
        [llength $leaves] $late]
    }
  }
  close $out
  puts "clock leaves as buf_4: $swapped of [dict size $leaf_loads]; kept as buf_8: $outside beside other loads,\
 [join [lmap {reason count} $kept {string cat $count " for " $reason}] {, }]"
}

# ELECTRICAL REPAIR
# Slew and capacitance are repaired by sizing drivers on each corner's extraction, and by a buffer only
# where sizing has nothing left (above). repair_design is not used: a routed block has no estimator,
# so repair_design judged each net that it split by wire load alone (EST-0027), and on route-03 its
# buf_1 drivers left eight RAM data inputs at up to 0.762 ns against 0.595 ns. Fanout is not repaired,
# because the RAM antenna diodes count as loads in the flow and not at sign-off. RAM inputs keep 20%
# of slew margin at slow, which covers their typical-corner limit (0.476 ns), a corner the flow does
# not load.
size_for_limits $reports/${stage}_sizing.txt 4 0.2 0.1
buffer_for_limits $reports/${stage}_buffering.txt 0.1 sg13g2_buf_4
# On placement estimates the sized cells leave the estimator out of date (EST-0104 in the next repair).
if {!$routed} {
  estimate_parasitics -placement
}

# SETUP
# Setup is repaired by sizing alone. A sized cell keeps its nets and so their extracted parasitics,
# while a pin swap or a clone leaves nets without any, and the repair then counts on slack that the
# routed block does not have. Buffering needs global routes, which a routed start does not have
# (RSZ-0074), and buffer removal crashed there. Paths are sized up to 0.15 ns of margin, because
# slack moves between the start's extraction and the final one. The kit-update ECO reroutes some
# 14,000 nets, and between two ECO rounds on route-09 that differed only by two buffers the same paths
# from u_result_store.packet_area[0] to u_stream_out.memory_data moved by 106 ps after the reroute
# (+0.062 ns in eco-06, -0.044 ns in eco-07). In the closing round, a margin of 0.05 ns left route-10's
# path to u_inverse_transform.sum_even[41] unsized at +0.064 ns, and it ended at +0.054 ns on the final
# extraction, where route-09's round had sized an a21oi of the same path at +0.039 ns and it ended at
# +0.205 ns.
repair_timing -setup -setup_margin 0.15 -skip_pin_swap -skip_gate_cloning -skip_buffering -skip_buffer_removal

# HOLD
# Hold repair legalizes its buffers itself, which moved clock buffers by a site on the routed block.
# Every cell that kept its master is therefore locked from here to the last legalization, so only new,
# swapped and resized cells move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $places $name]
      && [lindex [dict get $places $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
# The closing round is timed on the same extraction as sign-off, so 0.05 ns of margin covers the
# touched nets' new wires. The kit-update ECO keeps 0.1 ns for its revised capacitance.
repair_timing -hold -hold_margin [expr {$revision ? 0.1 : 0.05}]

# The hold buffers' nets carry the incremental global route's estimate only, so their drivers are
# checked and sized once more.
size_for_limits $reports/${stage}_sizing_hold.txt 2 0.2 0.1

# LEGALIZATION
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
connect_supplies

# CHANGES
set added 0
set changed [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $places $name]} {
    incr added
    continue
  }
  if {[dict get $places $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
    dict set changed $name 1
  }
}
set moved 0
dict for {name place} $places {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [lrange $place 1 end] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
    incr moved
  }
}
set out [open $reports/${stage}_changes.txt w]
puts $out [format "cells added %d, changed %d, moved or removed %d of %d" $added [dict size $changed] $moved \
  [dict size $places]]
dict for {pair count} $swaps {
  puts $out [format "swapped %5d %s for %s" $count {*}$pair]
}
close $out

if {$routed} {
  # REROUTE
  # Wires of a net whose pins changed, or whose cells moved or changed master, are removed so that
  # the detailed router draws the net again from new guides. The resizer has already removed the
  # wires of the nets it touched, so the count below holds only the nets it left wired.
  set rerouted 0
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} { continue }
    set touched [expr {![dict exists $pins [$net getName]] || [net_pins $net] ne [dict get $pins [$net getName]]}]
    foreach iterm [$net getITerms] {
      if {$touched} { break }
      set touched [dict exists $changed [[$iterm getInst] getName]]
    }
    if {$touched} {
      odb::dbWire_destroy $wire
      incr rerouted
    }
  }
  puts "nets still wired and touched, wires removed: $rerouted"
  # Nets with a non-default rule, the clock trunks, are drawn again from their guides as well. On
  # route-08 the router's first pass over the routed database reported 1,759 violations, Metal4 and
  # Metal5 shorts among them, and the round ended with none, but 41 of the 147 nets with the trunk
  # rule were left in pieces, and their loads' extracted clock arrival 66 ps early at fast.
  set redrawn 0
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL" && [$net getNonDefaultRule] ne "NULL"} {
      odb::dbWire_destroy $wire
      incr redrawn
    }
  }
  puts "nets with a non-default rule, wires removed: $redrawn"
  global_route -end_incremental -congestion_report_file $reports/${stage}_congestion.rpt

  # FILL
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  connect_supplies

  # DETAILED ROUTE
  set route_args [list -output_drc $reports/${stage}_drc.rpt -output_maze $eco/${stage}_maze.log \
    -drc_report_iter_step 5 -verbose 1]
  detailed_route {*}$route_args

  # ANTENNAS
  set rounds 0
  while {[check_antennas] && $rounds < 2} {
    remove_fillers
    repair_antennas
    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    connect_supplies
    detailed_route {*}$route_args
    incr rounds
  }
  check_antennas -report_file $reports/${stage}_antennas.txt
} else {
  estimate_parasitics -placement
  report_clock_slack slow $reports/${stage}_placed_clocks.txt
  report_clock_slack fast $reports/${stage}_placed_clocks_fast.txt
}

# OUTPUTS
connect_supplies
write_db $eco/${stage}.odb
write_def $eco/${stage}.def
write_verilog $eco/${stage}.v -remove_cells {sg13g2_fill_* sg13g2_antennanp}
