source flow/imd/setup.tcl
source flow/lib/stage.tcl
source flow/lib/scan.tcl

open_stage $build/2_pdn.odb $func_sdc
set_routing_layers -signal $signal_layers -clock $clock_layers
set reports $build/reports
file mkdir $reports

# RAM PIN FACES
# The driver of each RAM input and the first load of each RAM output are moved in front of their pin,
# just outside the halo, before global placement, and legalized later. Global placement had left
# them up to a few hundred um away, and on route-03 those wires gave A_DIN slews of 0.762 ns (limit
# 0.595 ns) and A_DOUT loads of 78.3 fF (its tables end at 64 fF). A cell at several pins goes to
# their mean.
# Successive pins of a RAM take three depths 16 um apart.
set block [ord::get_db_block]
set face_places [dict create]
set face_count [dict create]
foreach entry [ram_pin_cells] {
  lassign $entry inst ram iterm
  lassign [$iterm getAvgXY] found x y
  lassign [pin_face_normal $ram $iterm] normal_x normal_y
  set master [$inst getMaster]
  dict incr face_count [$ram getName]
  set depth [expr {$halo + 1.0 + 16.0 * ([dict get $face_count [$ram getName]] % 3)}]
  set offset [expr {[to_dbu $depth] + ($normal_x != 0 ? [$master getWidth] : [$master getHeight]) / 2}]
  dict lappend face_places [$inst getName] [list [expr {$x + $normal_x * $offset}] [expr {$y + $normal_y * $offset}]]
}
dict for {name points} $face_places {
  set inst [$block findInst $name]
  set master [$inst getMaster]
  set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
  set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
  $inst setLocation [expr {int($x - [$master getWidth] / 2)}] [expr {int($y - [$master getHeight] / 2)}]
}
puts "RAM pin cells moved to their pin faces: [dict size $face_places]"

# GLOBAL PLACEMENT
# The RAM pin cells are held in place, so that global placement spreads the other cells around them.
# Moved in after global placement, they went on top of the logic there, and the 50 um bins at the
# faces reached 81% (route-05, limit 72%).
dict for {name points} $face_places {
  [$block findInst $name] setPlacementStatus FIRM
}
global_placement -density $place_density -routability_driven -timing_driven -pad_left 1 -pad_right 1
dict for {name points} $face_places {
  [$block findInst $name] setPlacementStatus PLACED
}

# REPAIR
estimate_parasitics -placement
repair_design

# DETAILED PLACEMENT
set_placement_padding -global -left 1 -right 1
detailed_placement
optimize_mirroring
check_placement -verbose

# SCAN CHAINS
# OpenROAD orders the flops over eight chains on the existing scan ports. The order is then dealt out
# again: all fabric flops first on chain 0, followed by one lockup latch, and core flops everywhere
# else, in equal lengths and never ending on a synchronizer's first stage. The latch is on the
# fabric clock and open while it is low, so it holds the last fabric bit for half a cycle and the
# two clock trees may differ by that much.
set_dft_config -max_chains 8 -clock_mixing clock_mix -scan_enable_name_pattern scan_en \
  -scan_in_name_pattern "scan_in\[{}\]" -scan_out_name_pattern "scan_out\[{}\]"
execute_dft_plan

set fabric {}
set core {}
foreach bit {0 1 2 3 4 5 6 7} {
  foreach flop [scan_chain $bit] {
    if {[clock_root [$flop findITerm CLK]] eq "fabric_clk"} {
      lappend fabric $flop
    } else {
      lappend core $flop
    }
  }
}
set length [expr {int(ceil(double([llength $fabric] + [llength $core]) / 8))}]
set chain_report [open $build/reports/3_place_chains.txt w]
# The fabric flops feed the lockup latch, so they never end on a synchronizer's first stage either.
while {[string match *_stage1* [[lindex $fabric end] getName]]} {
  set fabric [linsert [lrange $fabric 0 end-1] 0 [lindex $fabric end]]
}
set first 0
foreach bit {0 1 2 3 4 5 6 7} {
  set own [expr {$bit == 0 ? [llength $fabric] : 0}]
  set last [expr {min([llength $core], $first + $length - $own) - 1}]
  set chain [lrange $core $first $last]
  set first [expr {$last + 1}]
  while {[string match *_stage1* [[lindex $chain end] getName]]} {
    set chain [linsert [lrange $chain 0 end-1] 0 [lindex $chain end]]
  }
  set chain [restitch_chain $bit [expr {$bit == 0 ? $fabric : {}}] $chain]
  puts $chain_report [format "scan_in\[%d\] %4d fabric and %4d core flops, ends on %s" $bit \
    $own [llength $chain] [[lindex $chain end] getName]]
}
close $chain_report

# The constraints are read again, because their lockup latch bounds find the latches only now.
read_sdc $func_sdc

# PORT BUFFERS
# Every switching port meets one buffer beside its pin, so that no port drives or loads the logic
# directly (50 ports did on route-01). The clock ports get their trees, and scan_en and scan_mode,
# which each mode holds by case analysis, are left alone. buf_2 keeps the 50 um bins at the pin
# groups under 72%; with buf_4 the west and east edge bins reached 74.7% (route-03 placement).
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_2

# REPAIR AFTER STITCHING
# The scan enable and the chain wires get their buffers, then setup is repaired on placement
# parasitics. repair_design leaves a net under case analysis alone, so scan_en is set free for it
# and held at 0 again for the functional repair. The margins are the global-route stage's: a RAM
# input flop at its pin face still drives its chain neighbour, up to 400 um away, and without margin
# its single-drive output was left at 0.555 ns against the RAM's 0.595 ns (place-08).
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 20 -cap_margin 10
set_case_analysis 0 [get_ports scan_en]

# Two free sites beside every cell from here on spread the repair buffers out of the RAM pin face
# channels, where the densest bins were (72.4% with one site).
set_placement_padding -global -left 2 -right 2
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.0 -repair_tns 100 -max_passes 5
detailed_placement

# DENSITY
# Cells of 50 um bins over 70%, the plan's figure, move into free room of a less dense neighbour
# (spread_dense_bins), on the two sites of padding set above, with the RAM pin cells kept in front of
# their pins. Tried on route-12's placement, whose worst bin was 74.9%: the first pass moved 34 cells,
# three more moved 4, and the worst bin was 69.98% after legalization.
for {set pass 1} {$pass <= 4} {incr pass} {
  set moved [spread_dense_bins 50.0 0.70 $face_places 2]
  puts "density pass $pass: $moved cells moved"
  if {!$moved} { break }
  detailed_placement
}
check_placement -verbose

# REPORTS
# Clocks are ideal here. The RAM clocks will be set about 0.8 ns ahead of their registers by the tree,
# which these figures do not yet include.
estimate_parasitics -placement
report_design_area
report_clock_slack slow $reports/3_place_clocks.txt
report_worst_paths slow 10 $reports/3_place_worst.txt
report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 3 > $reports/3_place_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/3_place_electrical.txt
report_ram_pins slow $reports/3_place_ram_pins.txt
check_setup -verbose > $reports/3_place_check_setup.txt

connect_supplies
save_stage 3_place
