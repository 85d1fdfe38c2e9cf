--- flow/imd/eco.tcl
+++ flow/imd/eco.tcl
@@ -16,22 +16,27 @@
 set start $::env(ECO_START)
 
 # REVISED LIBRARY
+# The banned cells and their allowed equivalents come from the installed kit's Liberty
+# (eco/banned_cells.tcl, run by make).
+set revised [dict create]
 if {$revision} {
-set_dont_use {sg13g2_dlygate* sg13g2_mux2_1}
-
-# REVISED EXTRACTION
-set resistance_unit [expr {[sta::resistance_sta_ui 1.0] / [sta::distance_sta_ui 1.0]}]
-set capacitance_unit [expr {[sta::capacitance_sta_ui 1.0] / [sta::distance_sta_ui 1.0]}]
-foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
-  lassign [est::dblayer_wire_rc [[ord::get_db_tech] findLayer $layer]] resistance capacitance
-  set_layer_rc -layer $layer -resistance [expr {$resistance * $resistance_unit}] \
-    -capacitance [expr {1.1 * $capacitance * $capacitance_unit}]
-}
-set scene [sta::cmd_scene]
-set_wire_rc -signal -resistance [expr {[est::wire_signal_resistance $scene] * $resistance_unit}] \
-  -capacitance [expr {1.1 * [est::wire_signal_capacitance $scene] * $capacitance_unit}]
-set_wire_rc -clock -resistance [expr {[est::wire_clk_resistance $scene] * $resistance_unit}] \
-  -capacitance [expr {1.1 * [est::wire_clk_capacitance $scene] * $capacitance_unit}]
+  set file [open $::env(ECO_BANNED)]
+  foreach {name equivalent kind} [read $file] {
+    dict set revised $name $equivalent
+  }
+  close $file
+  if {![dict size $revised]} {
+    error "no banned cell in $::env(ECO_BANNED)"
+  }
+  lappend dont_use {*}[dict keys $revised]
+  set_dont_use $dont_use
+
+  # REVISED EXTRACTION
+  # Wire capacitance of the estimates on Metal1 to Metal5 times 1.1, on top of each corner's spread.
+  dict for {corner scale} $corner_rc_scale {
+    dict set corner_rc_scale $corner [expr {1.1 * $scale}]
+  }
+  scale_corner_rc
 }
 
 # PARASITICS
@@ -160,6 +165,74 @@
   }
 }
 
+# BUFFERING REPAIR
+# A driver still over, or within margin of, its capacitance or slew limit once sizing is done has no
+# stronger drive of its family that the flow may use: the kit has one mux4 and one xnor2, and eco-04
+# left three mux4 outputs at up to 322 fF against 300 fF on the revised capacitance, and eco-06 one
+# xnor2 output at 2.556 ns against 2.507 ns of slew at slow (sign-off). A buffer then takes all the
+# net's loads. It is placed halfway between the driver and the centre of the loads, so that the driver
+# and the buffer each carry about half of the wire, and legalized with the other new cells. The loads
+# keep the net and its name; both nets are drawn again by the reroute step.
+proc buffer_for_limits {file margin buffer} {
+  set block [ord::get_db_block]
+  set dbu [$block getDbUnitsPerMicron]
+  set_cmd_units -capacitance fF
+  report_check_types -max_capacitance -max_count 5000 > $file
+  set_cmd_units -capacitance pF
+  report_check_types -max_slew -max_count 5000 > $file.slew
+  set drivers [dict create]
+  foreach {report unit} [list $file fF $file.slew ns] {
+    set handle [open $report]
+    foreach line [split [read $handle] \n] {
+      if {![regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+[-0-9.]+ \((VIOLATED|MET)\)} $line - name limit value]
+          || $value <= (1.0 - $margin) * $limit} {
+        continue
+      }
+      set pin [sta::find_pin $name]
+      if {$pin eq "NULL"} { continue }
+      set net [[sta::sta_to_db_pin $pin] getNet]
+      if {$net eq "NULL"} { continue }
+      # A slew report names the loads as well as the driver: the net's driver is the one buffered.
+      foreach iterm [$net getITerms] {
+        if {![$iterm isOutputSignal]} { continue }
+        set inst [$iterm getInst]
+        if {[[$inst getMaster] isBlock] || [stronger_master [[$inst getMaster] getName]] ne ""} { continue }
+        if {![dict exists $drivers $iterm]} {
+          dict set drivers $iterm [list $name $value $limit $unit]
+        }
+      }
+    }
+    close $handle
+  }
+  set count 0
+  dict for {iterm entry} $drivers {
+    lassign $entry name value limit unit
+    set net [$iterm getNet]
+    set box [[$iterm getInst] getBBox]
+    set driver_x [expr {([$box xMin] + [$box xMax]) / 2.0}]
+    set driver_y [expr {([$box yMin] + [$box yMax]) / 2.0}]
+    set sum_x 0.0
+    set sum_y 0.0
+    set loads 0
+    foreach other [$net getITerms] {
+      if {$other eq $iterm || ![$other isInputSignal]} { continue }
+      set box [[$other getInst] getBBox]
+      set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
+      set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
+      incr loads
+    }
+    if {!$loads} { continue }
+    set x [expr {($driver_x + $sum_x / $loads) / 2.0 / $dbu}]
+    set y [expr {($driver_y + $sum_y / $loads) / 2.0 / $dbu}]
+    insert_buffer -buffer_cell $buffer -net [$net getName] -location [list $x $y] \
+      -buffer_name eco_cap_buf -net_name eco_cap_net
+    puts [format "buffered %s (%s, %.3f %s, limit %.3f %s, %d loads) with %s at %.1f %.1f um" $name \
+      [[[$iterm getInst] getMaster] getName] $value $unit $limit $unit $loads $buffer $x $y]
+    incr count
+  }
+  puts "buffering: $count drivers without a stronger drive over [expr {round(100 * (1.0 - $margin))}]% of their capacitance or slew limit"
+}
+
 # FROZEN STATE
 proc net_pins {net} {
   set names [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
@@ -189,13 +262,10 @@
 set swaps [dict create]
 foreach inst [expr {$revision ? [$block getInsts] : {}}] {
   set master [[$inst getMaster] getName]
-  if {$master eq "sg13g2_mux2_1"} {
-    set allowed sg13g2_mux2_2
-  } elseif {[string match sg13g2_dlygate* $master]} {
-    set allowed sg13g2_buf_1
-  } else {
+  if {![dict exists $revised $master]} {
     continue
   }
+  set allowed [dict get $revised $master]
   $inst swapMaster [[ord::get_db] findMaster $allowed]
   dict incr swaps "$master $allowed"
 }
@@ -333,13 +403,15 @@
 }
 
 # ELECTRICAL REPAIR
-# Slew and capacitance are repaired by sizing drivers on each corner's extraction. The stage no longer
-# buffers here: a routed block has no estimator, so repair_design judged each net that it split by
+# Slew and capacitance are repaired by sizing drivers on each corner's extraction, and by a buffer only
+# where sizing has nothing left (below). repair_design is not used: a routed block has no estimator,
+# so repair_design judged each net that it split by
 # wire load alone (EST-0027), and on route-03 its buf_1 drivers left eight RAM data inputs at up to
 # 0.762 ns against 0.595 ns. Fanout is not repaired, because the RAM antenna diodes count as loads
 # in the flow and not at sign-off. RAM inputs keep 20% of slew margin at slow, which covers their
 # typical-corner limit (0.476 ns), a corner the flow does not load.
 size_for_limits $reports/${stage}_sizing.txt 4 0.2 0.1
+buffer_for_limits $reports/${stage}_buffering.txt 0.1 sg13g2_buf_4
 # On placement estimates the sized cells leave the estimator out of date (EST-0104 in the next repair).
 if {!$routed} {
   estimate_parasitics -placement
