set corner $::env(CLOCK_CORNER)
set platform $::env(FLOW_PLATFORM)
set odb $::env(CLOCK_ODB)
set spef $::env(CLOCK_SPEF)
set report [open $::env(CLOCK_REPORT) w]
set failures 0
source [file join [file dirname [info script]] ram_crossing.tcl]

proc fail {message} {
  puts "CLOCK REPORT FAIL $message"
  puts $::report "CLOCK REPORT FAIL $message"
  incr ::failures
}

proc out {args} {
  puts $::report [format {*}$args]
}

proc mean {values} {
  return [expr {[llength $values] ? [tcl::mathop::+ {*}$values] / double([llength $values]) : 0.0}]
}

# LIBRARIES
set corner_views [dict create \
  typ  {sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C 1.20} \
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C 1.08} \
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C 1.32}]
lassign [dict get $corner_views $corner] cell_view ram_view supply
read_liberty $platform/lib/$cell_view.lib
read_db $odb
set block [ord::get_db_block]
set ram_masters [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set ram_masters [[$inst getMaster] getName] 1
  }
}
foreach master [dict keys $ram_masters] {
  read_liberty $::env(CLOCK_VIEWS)/${master}_$ram_view.lib
}

# CONSTRAINTS AND PARASITICS
set ::clock_tree_built 1
read_sdc constraints/imd_func.sdc
source $platform/setRC.tcl
if {$spef ne ""} {
  read_spef $spef
  set parasitics $spef
} else {
  estimate_parasitics -placement
  set parasitics "placement estimates on the platform's wire RC"
}

# Late arrivals at the slow and typical corners, early ones at the fast corner
set arrival_property [expr {$corner eq "fast" ? "arrival_min_rise" : "arrival_max_rise"}]
set arrival_cache [dict create]
proc arrival {pin} {
  if {![dict exists $::arrival_cache $pin]} {
    dict set ::arrival_cache $pin [get_property [get_pins $pin] $::arrival_property]
  }
  return [dict get $::arrival_cache $pin]
}

set buffer_kinds {clkbuf_* clkload* delaybuf_* wire* max_length* ungated_delay_* ram_clock_* late_leaf_* other}
proc buffer_kind {name} {
  foreach pattern [lrange $::buffer_kinds 0 end-1] {
    if {[string match $pattern $name]} {
      return $pattern
    }
  }
  return other
}

# CLOCK TREE
# Each cell reached from a clock port keeps its kind, clock, branch root (the nearest clock gate
# above it, else the port), driving cell and the pin that takes the clock. Cells are listed parents
# first.
set clocks {core_clk fabric_clk}
set cells [dict create]
set order {}
set tree_nets {}
set net_root [dict create]
set queue {}
foreach clock $clocks {
  lappend queue [list [[$block findBTerm $clock] getNet] $clock $clock ""]
}
while {[llength $queue]} {
  set further {}
  foreach item $queue {
    lassign $item net clock root driver
    lappend tree_nets $net
    dict set net_root [$net getName] [list $clock $root $driver]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { continue }
      set inst [$iterm getInst]
      set name [$inst getName]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      set output ""
      set below $root
      if {[[$inst getMaster] isBlock]} {
        set kind ram
      } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
        set kind [buffer_kind $name]
        set output [expr {[string match sg13g2_buf_* $master] ? "X" : "Y"}]
      } elseif {[string match sg13g2_slgcp_* $master] && $pin eq "CLK"} {
        set kind gate
        set output GCLK
        set below $name
      } elseif {[string match sg13g2_dl\[hl\]* $master]} {
        set kind latch
      } elseif {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
        set kind register
      } else {
        set kind other
      }
      dict set cells $name [list $kind $clock $root $driver $name/$pin $master]
      lappend order $name
      if {$output ne "" && [[$inst findITerm $output] getNet] ne "NULL"} {
        lappend further [list [[$inst findITerm $output] getNet] $clock $below $name]
      }
    }
  }
  set queue $further
}
set roots {}
foreach clock $clocks {
  lappend roots $clock
  foreach name [lsort [dict keys $cells]] {
    lassign [dict get $cells $name] kind gate_clock
    if {$kind eq "gate" && $gate_clock eq $clock} { lappend roots $name }
  }
}

# PATH PROFILES
# For each cell, at the pin that takes the clock: its arrival, the buffers above it by kind, and
# the delay from the port by stage (port, gate and each buffer kind). A stage is a cell with the
# wire that its output drives.
set profiles [dict create]
foreach name $order {
  lassign [dict get $cells $name] kind clock root driver pin
  set time [arrival $pin]
  if {$driver eq ""} {
    set counts [dict create]
    set delays [dict create port $time]
  } else {
    lassign [dict get $profiles $driver] driver_time counts delays
    set driver_kind [lindex [dict get $cells $driver] 0]
    if {$driver_kind ne "gate"} {
      dict incr counts $driver_kind
    }
    set stage [expr {$time - $driver_time}]
    if {[dict exists $delays $driver_kind]} {
      set stage [expr {$stage + [dict get $delays $driver_kind]}]
    }
    dict set delays $driver_kind $stage
  }
  dict set profiles $name [list $time $counts $delays]
}

proc buffer_count {counts} {
  return [expr {[dict size $counts] ? [tcl::mathop::+ {*}[dict values $counts]] : 0}]
}

# REGISTERS BY BRANCH
set stats [dict create]
set unclocked 0
foreach name $order {
  lassign [dict get $cells $name] kind clock root driver pin
  if {$kind ne "register"} { continue }
  lassign [dict get $profiles $name] time counts delays
  set gate_time [expr {$root eq $clock ? 0.0 : [lindex [dict get $profiles $root] 0]}]
  if {![string is double -strict $time] || abs($time) > 1e6} {
    incr unclocked
    continue
  }
  set leaf_time $time
  if {$driver ne "" && [lindex [dict get $cells $driver] 0] ne "gate"} {
    set leaf_time [lindex [dict get $profiles $driver] 0]
  }
  dict lappend stats $root [list $name $time $gate_time [expr {$leaf_time - $gate_time}] \
    [expr {$time - $leaf_time}] [buffer_count $counts] $counts $delays]
  dict lappend stats "clock $clock" [list $name $time]
}
foreach clock $clocks {
  if {![dict exists $stats "clock $clock"]} {
    fail "no register clock pin reached from $clock"
  }
}
if {$unclocked} {
  fail "$unclocked register clock pins without a clock arrival"
}

out "Clock tree of %s, %s corner, functional mode" $odb $corner
out "Parasitics: %s" $parasitics
out "Arrivals in ns are the %s, buffers are counted from the clock port." \
  [expr {$corner eq "fast" ? "early ones (min, with the 0.95 derate)" : "late ones (max, with the 1.05 derate)"}]

out "\nRegister clock arrival by clock (ns)"
out "%-11s %9s %7s %7s %7s %7s" clock registers min mean max skew
foreach clock $clocks {
  if {![dict exists $stats "clock $clock"]} { continue }
  set times [lsort -real [lmap row [dict get $stats "clock $clock"] {lindex $row 1}]]
  out "%-11s %9d %7.3f %7.3f %7.3f %7.3f" $clock [llength $times] [lindex $times 0] [mean $times] \
    [lindex $times end] [expr {[lindex $times end] - [lindex $times 0]}]
  puts [format "register arrival %-4s %-10s %6d registers min %.3f mean %.3f max %.3f skew %.3f ns" $corner $clock \
    [llength $times] [lindex $times 0] [mean $times] [lindex $times end] [expr {[lindex $times end] - [lindex $times 0]}]]
}

out "\nRegister clock arrival by branch root (ns), the mean split into port to root gate clock pin,"
out "root gate clock pin to leaf buffer input, and leaf level"
out "%-11s %-24s %9s %7s %7s %7s %7s  %7s %7s %7s" clock root registers min mean max skew "to root" "to leaf" leaf
foreach root $roots {
  if {![dict exists $stats $root]} { continue }
  set rows [dict get $stats $root]
  set times [lsort -real [lmap row $rows {lindex $row 1}]]
  set clock [lindex [dict get $cells [lindex $rows 0 0]] 1]
  set to_root -
  if {$root ne $clock} {
    set to_root [format %.3f [mean [lmap row $rows {lindex $row 2}]]]
  }
  out "%-11s %-24s %9d %7.3f %7.3f %7.3f %7.3f  %7s %7.3f %7.3f" $clock $root [llength $times] [lindex $times 0] \
    [mean $times] [lindex $times end] [expr {[lindex $times end] - [lindex $times 0]}] $to_root \
    [mean [lmap row $rows {lindex $row 3}]] [mean [lmap row $rows {lindex $row 4}]]
}

out "\nBuffers in series from the port to the registers, by kind: mean over the branch's registers,"
out "then the longest branch"
set kinds_in_series [lsearch -all -inline -not $buffer_kinds clkload*]
out "%-24s %-8s %6s  %s" root path total [join [lmap kind $kinds_in_series {format %16s $kind}] ""]
foreach root $roots {
  if {![dict exists $stats $root]} { continue }
  set rows [dict get $stats $root]
  set longest [lindex [lsort -integer -decreasing -index 5 $rows] 0]
  set means [lmap kind $kinds_in_series {
    mean [lmap row $rows {expr {[dict exists [lindex $row 6] $kind] ? [dict get [lindex $row 6] $kind] : 0}}]
  }]
  out "%-24s %-8s %6.1f  %s" $root mean [mean [lmap row $rows {lindex $row 5}]] \
    [join [lmap value $means {format %16.1f $value}] ""]
  set counts [lindex $longest 6]
  out "%-24s %-8s %6d  %s" "" longest [lindex $longest 5] [join [lmap kind $kinds_in_series {
    format %16d [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]}] ""]
  out "%-24s %-8s %s at %.3f ns" "" "" [lindex $longest 0] [lindex $longest 1]
}

out "\nMean register clock arrival by stage (ns): each stage is a cell and the wire that it drives"
set stage_kinds [concat port gate $kinds_in_series]
out "%-24s %7s  %s" root arrival [join [lmap kind $stage_kinds {format %16s $kind}] ""]
foreach root $roots {
  if {![dict exists $stats $root]} { continue }
  set rows [dict get $stats $root]
  set means [lmap kind $stage_kinds {
    mean [lmap row $rows {expr {[dict exists [lindex $row 7] $kind] ? [dict get [lindex $row 7] $kind] : 0.0}}]
  }]
  out "%-24s %7.3f  %s" $root [mean [lmap row $rows {lindex $row 1}]] [join [lmap value $means {format %16.3f $value}] ""]
}

# ROOT GATES, ROOT NETS AND RAMS
proc loads_of {net} {
  return [llength [lsearch -all -inline -not [lmap iterm [$net getITerms] {$iterm isOutputSignal}] 1]]
}
set below [dict create]
foreach name $order {
  lassign [dict get $cells $name] kind clock root
  dict incr below "$root $kind"
}
out "\nBranch roots: root net fanout, and the cells below the root up to the next gate"
out "%-24s %-28s %6s %9s %8s %5s %7s %7s %8s" root net fanout registers buffers RAMs "CLK at" "GCLK at" "buffers"
foreach root $roots {
  set count_registers [expr {[dict exists $below "$root register"] ? [dict get $below "$root register"] : 0}]
  set count_rams [expr {[dict exists $below "$root ram"] ? [dict get $below "$root ram"] : 0}]
  set count_buffers 0
  foreach kind $buffer_kinds {
    if {[dict exists $below "$root $kind"]} { incr count_buffers [dict get $below "$root $kind"] }
  }
  if {[$block findBTerm $root] ne "NULL"} {
    set net [[$block findBTerm $root] getNet]
    set clock_at -
    set gated_at -
    set above -
  } else {
    set net [[[$block findInst $root] findITerm GCLK] getNet]
    if {$net eq "NULL"} { continue }
    lassign [dict get $profiles $root] clock_time counts
    set clock_at [format %.3f $clock_time]
    set gated_at [format %.3f [get_property [get_pins $root/GCLK] $arrival_property]]
    set above [buffer_count $counts]
  }
  out "%-24s %-28s %6d %9d %8d %5d %7s %7s %8s" $root [$net getName] [loads_of $net] $count_registers $count_buffers \
    $count_rams $clock_at $gated_at $above
}
out "(buffers: in series from the port to the gate's clock pin)"
foreach root $roots {
  if {[$block findBTerm $root] ne "NULL"} { continue }
  set counts [lindex [dict get $profiles $root] 1]
  out "%-24s above the gate: %s" $root [join [lmap kind [lsort [dict keys $counts]] {
    format "%s %d" $kind [dict get $counts $kind]}] ", "]
}
set kind_totals [dict create]
foreach name $order {
  set kind [lindex [dict get $cells $name] 0]
  dict incr kind_totals [expr {$kind in $buffer_kinds ? "buffer" : $kind}]
}
out "Cells on the tree: %s" [join [lmap kind {register buffer gate ram latch other} {
  format "%s %d" $kind [expr {[dict exists $kind_totals $kind] ? [dict get $kind_totals $kind] : 0}]}] ", "]

out "\nRAM clock pins"
out "%-30s %-24s %8s %8s %8s" ram root arrival buffers ram_clock
foreach name $order {
  lassign [dict get $cells $name] kind clock root driver pin
  if {$kind ne "ram"} { continue }
  lassign [dict get $profiles $name] time counts
  out "%-30s %-24s %8.3f %8d %8d" $name $root $time [buffer_count $counts] \
    [expr {[dict exists $counts ram_clock_*] ? [dict get $counts ram_clock_*] : 0}]
}

# BUFFERS BY KIND AND PLACE
set core [$block getCoreArea]
set columns 5
set rows 3
set column_width [expr {double([$core dx]) / $columns}]
set row_height [expr {double([$core dy]) / $rows}]
set scale [expr {double([$block getDbUnitsPerMicron])}]
set places [dict create]
set masters [dict create]
set extent [dict create]
set kind_count [dict create]
foreach name $order {
  lassign [dict get $cells $name] kind clock root driver pin master
  if {$kind ni $buffer_kinds} { continue }
  set box [[$block findInst $name] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set column [expr {min($columns - 1, max(0, int(($x - [$core xMin]) / $column_width)))}]
  set row [expr {min($rows - 1, max(0, int(($y - [$core yMin]) / $row_height)))}]
  dict incr places "$kind $column $row"
  dict incr kind_count $kind
  set group [expr {$kind eq "other" ? "[regsub {[0-9_]+$} $name {}]* $master" : $master}]
  dict set masters $kind $group [expr {[dict exists $masters $kind $group] ? [dict get $masters $kind $group] + 1 : 1}]
  if {![dict exists $extent $kind]} {
    dict set extent $kind [list $x $y $x $y]
  }
  lassign [dict get $extent $kind] x0 y0 x1 y1
  dict set extent $kind [list [expr {min($x0, $x)}] [expr {min($y0, $y)}] [expr {max($x1, $x)}] [expr {max($y1, $y)}]]
}
out "\nClock buffers by kind and place: the core in %d columns (west to east) of %.0f um and %d rows of %.0f um" \
  $columns [expr {$column_width / $scale}] $rows [expr {$row_height / $scale}]
out "%-16s %6s  %-27s  %-24s  %s" kind count "extent x, y (um)" "place" "cells"
set total 0
foreach kind $buffer_kinds {
  if {![dict exists $extent $kind]} {
    out "%-16s %6d" $kind 0
    continue
  }
  set count [dict get $kind_count $kind]
  incr total $count
  lassign [dict get $extent $kind] x0 y0 x1 y1
  set cell_list [join [lmap master [lsort [dict keys [dict get $masters $kind]]] {
    format "%s %d" $master [dict get $masters $kind $master]}] ", "]
  for {set row [expr {$rows - 1}]} {$row >= 0} {incr row -1} {
    set values {}
    for {set column 0} {$column < $columns} {incr column} {
      lappend values [expr {[dict exists $places "$kind $column $row"] ? [dict get $places "$kind $column $row"] : 0}]
    }
    set label [lindex {south middle north} $row]
    if {$row == $rows - 1} {
      out "%-16s %6d  %-27s  %-6s %s  %s" $kind $count [format "%.0f-%.0f, %.0f-%.0f" [expr {$x0 / $scale}] \
        [expr {$x1 / $scale}] [expr {$y0 / $scale}] [expr {$y1 / $scale}]] $label [join [lmap value $values {format %4d $value}] ""] $cell_list
    } else {
      out "%-16s %6s  %-27s  %-6s %s" "" "" "" $label [join [lmap value $values {format %4d $value}] ""]
    }
  }
}
out "%-16s %6d" total $total

# RAM CROSSINGS
lassign [ram_crossing_nets $tree_nets] crossings sources
out "\nClock tree nets that cross a RAM or are routed round one"
out "Routes: %d nets with routed wires, %d with global route guides only, %d with neither (straight L shapes)," \
  [dict get $sources wire] [dict get $sources guides] [dict get $sources straight]
out "%d nets without a driver or a load left out" [dict get $sources unloaded]
if {![dict get $sources wire] && ![dict get $sources guides]} {
  out "%s holds no routed wire and no global route guide, so each connection is taken as the L shape" $odb
  out "from driver to load that crosses less RAM, and its length as the span plus the way round the RAM."
} elseif {![dict get $sources wire]} {
  out "%s holds no routed wire, so the global route guides are read." $odb
}
out "%-34s %-30s %-30s %-8s %9s %8s %6s  %-11s %s" net driver loads route "length" span slew how RAM
foreach entry $crossings {
  lassign $entry net driver source length span rams how
  set slew 0.0
  set loads {}
  foreach iterm [[$block findNet $net] getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads [[$iterm getInst] getName]
      set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      set slew [expr {max($slew, [get_property $pin slew_max])}]
    }
  }
  set load_text [expr {[llength $loads] > 1 ? "[lindex $loads 0] and [expr {[llength $loads] - 1}] more" : $loads}]
  out "%-34s %-30s %-30s %-8s %9.1f %8.1f %6.3f  %-11s %s" $net $driver $load_text $source $length $span $slew \
    $how $rams
}
out "(length and span in um, slew in ns: the worst at the net's loads)"
out "tree nets crossing or round a RAM: %d" [llength $crossings]
puts [format "tree nets crossing or round a RAM: %d (%s, %s)" [llength $crossings] $corner $odb]

# CAPACITANCE
# The switching power figure is C V^2 f of the clock nets with every gate enabled, a proxy for the
# clock power that leaves out the cells' internal power.
set scene [sta::cmd_scene]
set caps [dict create]
set missing 0
foreach net $tree_nets {
  lassign [dict get $net_root [$net getName]] clock key
  set sta_net [get_nets -quiet [$net getName]]
  if {$sta_net eq ""} {
    incr missing
    continue
  }
  dict lappend caps $key [list $clock [$sta_net wire_capacitance $scene max] [$sta_net pin_capacitance $scene max] \
    [loads_of $net]]
}
if {$missing} {
  fail "$missing clock tree nets not found by the timer"
}
out "\nClock net capacitance at the %s corner (pF), nets grouped by the root that drives them" $corner
out "%-11s %-24s %6s %8s %8s %8s %7s %12s" clock root nets wire pin total pins "CV2f (mW)"
set totals [dict create]
foreach root $roots {
  if {![dict exists $caps $root]} { continue }
  set rows [dict get $caps $root]
  set clock [lindex $rows 0 0]
  set wire [expr {1e12 * [tcl::mathop::+ {*}[lmap row $rows {lindex $row 1}]]}]
  set pin [expr {1e12 * [tcl::mathop::+ {*}[lmap row $rows {lindex $row 2}]]}]
  set pins [tcl::mathop::+ {*}[lmap row $rows {lindex $row 3}]]
  set frequency [expr {1.0 / [get_property [get_clocks $clock] period]}]
  set power [expr {($wire + $pin) * $supply * $supply * $frequency}]
  out "%-11s %-24s %6d %8.3f %8.3f %8.3f %7d %12.2f" $clock $root [llength $rows] $wire $pin [expr {$wire + $pin}] \
    $pins $power
  foreach {key value} [list wire $wire pin $pin pins $pins nets [llength $rows] power $power] {
    dict set totals $key [expr {([dict exists $totals $key] ? [dict get $totals $key] : 0) + $value}]
  }
}
out "%-11s %-24s %6d %8.3f %8.3f %8.3f %7d %12.2f" total "" [dict get $totals nets] [dict get $totals wire] \
  [dict get $totals pin] [expr {[dict get $totals wire] + [dict get $totals pin]}] [dict get $totals pins] \
  [dict get $totals power]
puts [format "clock net capacitance %-4s wire %.3f pF pin %.3f pF, %d clock pins" $corner [dict get $totals wire] \
  [dict get $totals pin] [dict get $totals pins]]

# CLOCK NETWORK POWER
# The timer's clock group: the clock buffers and gates, internal, switching and leakage, at the clocks'
# own activity. Data nets keep the timer's default activity, so only this group is read. It compares
# trees from the tree stage on; sign-off's clock power figure comes from its own extraction.
set power_file [file rootname $::env(CLOCK_REPORT)]_power.txt
report_power -digits 5 > $power_file
set power_channel [open $power_file]
set power_text [read $power_channel]
close $power_channel
if {[regexp -line {^Clock\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $power_text -> internal switching leakage total] &&
    [llength [lsearch -all -not -regexp [list $internal $switching $leakage $total] {^[-+0-9.eE]+$}]] == 0} {
  out "\nClock network power at the %s corner: %.2f mW (internal %.2f, switching %.2f, leakage %.4f)" $corner \
    [expr {$total * 1e3}] [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}]
  puts [format "clock network power %-4s %.2f mW, internal %.2f mW, switching %.2f mW" $corner [expr {$total * 1e3}] \
    [expr {$internal * 1e3}] [expr {$switching * 1e3}]]
} else {
  fail "no clock group in the power report $power_file"
}

# ARRIVALS WITHOUT DERATES
# The sign-off clock latency figure leaves out the 5% derates of the constraints, so the register
# arrivals are read again without them.
unset_timing_derate
out "\nRegister clock arrival without the derates of the constraints (ns)"
out "%-11s %-24s %9s %7s %7s %7s %7s" clock root registers min mean max skew
foreach key [concat [lmap clock $clocks {string cat "clock " $clock}] $roots] {
  if {![dict exists $stats $key]} { continue }
  set times [lsort -real [lmap row [dict get $stats $key] {
    get_property [get_pins [lindex [dict get $cells [lindex $row 0]] 4]] $arrival_property}]]
  set clock [lindex [dict get $cells [lindex [dict get $stats $key] 0 0]] 1]
  set root [expr {[string match "clock *" $key] ? "all" : $key}]
  out "%-11s %-24s %9d %7.3f %7.3f %7.3f %7.3f" $clock $root [llength $times] [lindex $times 0] [mean $times] \
    [lindex $times end] [expr {[lindex $times end] - [lindex $times 0]}]
  if {$root eq "all"} {
    puts [format "register arrival %-4s %-10s without derates mean %.3f ns" $corner $clock [mean $times]]
  }
}

close $report
if {$failures} {
  puts "CLOCK REPORT FAIL $corner"
} else {
  puts "CLOCK REPORT $corner written to $::env(CLOCK_REPORT)"
}
