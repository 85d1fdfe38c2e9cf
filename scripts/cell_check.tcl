read_db $::env(CELL_ODB)
set block [ord::get_db_block]
set square_dbu [expr {double([$block getDbUnitsPerMicron]) ** 2}]
set failures 0

proc fail {message} {
  puts "CELL FAIL $message"
  incr ::failures
}

# HOLD BUFFERS REPORTED
# The resizer states each hold repair as "Inserted N hold buffers" in the stage's log.
set reported 0
foreach log $::env(CELL_HOLD_LOGS) {
  set file [open $log]
  foreach line [split [read $file] "\n"] {
    if {[regexp {Inserted ([0-9]+) hold buffers} $line -> inserted]} {
      incr reported $inserted
    }
  }
  close $file
}

# AREAS
# The resizer names every buffer of a hold repair "hold" and a number, and no other step of the flow
# uses that prefix, so the name tells the hold buffers apart.
set cell_area 0.0
set macro_area 0.0
set hold_area 0.0
set hold_count 0
set hold_masters [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / $square_dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[$master isFiller]} {
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    if {![string match sg13g2_buf_* [$master getName]] && ![string match sg13g2_dlygate* [$master getName]]} {
      fail "[$inst getName] is named as a hold buffer but is a [$master getName]"
    }
    set hold_area [expr {$hold_area + $area}]
    incr hold_count
    dict incr hold_masters [$master getName]
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / $square_dbu}]

# TABLE
set hold_share [expr {$cell_area > 0 ? 100.0 * $hold_area / $cell_area : 0.0}]
set utilization [expr {$core_area > 0 ? 100.0 * ($cell_area + $macro_area) / $core_area : 0.0}]
puts [format "\n%-34s %14s" figure value]
puts [format "%-34s %14.0f" "standard cells (um2)" $cell_area]
puts [format "%-34s %14.0f" "RAM macros (um2)" $macro_area]
puts [format "%-34s %14.0f" "core (um2)" $core_area]
puts [format "%-34s %13.2f%%" "utilization" $utilization]
puts [format "%-34s %14d" "hold buffers reported by the flow" $reported]
puts [format "%-34s %14d" "hold buffers found" $hold_count]
dict for {master count} $hold_masters {
  puts [format "  %-32s %14d" $master $count]
}
puts [format "%-34s %14.0f" "hold buffer area (um2)" $hold_area]
puts [format "%-34s %13.2f%%" "hold buffers of standard cells" $hold_share]
puts ""

# LIMITS
if {$cell_area <= 0 || $core_area <= 0} {
  fail "no standard cell or core area in $::env(CELL_ODB)"
}
if {$reported > 0 && $hold_count == 0} {
  fail "no hold buffer found by name, $reported reported by the flow's hold repair"
} elseif {$hold_count < $reported} {
  # Setup repair after a hold repair can remove buffers, so a shortfall alone is no failure.
  puts "NOTE $hold_count hold buffers found by name, $reported reported by the flow's hold repair"
}
if {$hold_share >= $::env(CELL_HOLD_LIMIT)} {
  fail [format "hold buffers are %.2f%% of the standard cell area, limit %s%%" $hold_share $::env(CELL_HOLD_LIMIT)]
}
puts [expr {$failures ? "CELL FAIL" : "CELL PASS"}]
if {$failures} {
  exit 1
}
