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
+  # REVISED EXTRACTION
+  # Wire capacitance of the estimates on Metal1 to Metal5 times 1.1, on top of each corner's spread.
+  dict for {corner scale} $corner_rc_scale {
+    dict set corner_rc_scale $corner [expr {1.1 * $scale}]
+  }
+  scale_corner_rc
 }
 
 # PARASITICS
@@ -258,13 +263,10 @@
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
