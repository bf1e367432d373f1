--- a/flow/floorplan.tcl
+++ b/flow/floorplan.tcl
@@ -106,6 +106,18 @@
   }
 }
 
+# NARROW CHANNELS
+# Logic placed in channels A and C beside the banks' data pins overflowed the
+# global route at the channels' mouths. The placer keeps out of them, and
+# repair may still put buffers there.
+foreach column {0 2} {
+  set x0 [expr {[lindex $column_x $column] + $bank_width + $macro_halo}]
+  set x1 [expr {[lindex $column_x [expr {$column + 1}]] - $macro_halo}]
+  foreach {y0 y1} [list $south_y $band_y0 $band_y1 [expr {$north_y + $bank_height}]] {
+    create_blockage -region [list $x0 $y0 $x1 $y1] -soft
+  }
+}
+
 # TAPS
 tapcell -tapcell_master $tap_master -distance 14 \
   -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $min_row_width
--- a/flow/route.tcl
+++ b/flow/route.tcl
@@ -25,8 +25,12 @@
 dict for {layer adjustment} $layer_adjustments {
   set_global_routing_layer_adjustment $layer $adjustment
 }
+# The router's estimate of the band's east edge judged the route hopeless and
+# stopped it, though left to run it cleared all overflow. Any overflow that is
+# left shows up as violations after detailed routing, which stop the stage.
 set start [clock seconds]
-global_route -congestion_report_file $reports_dir/5_congestion.rpt
+global_route -congestion_report_file $reports_dir/5_congestion.rpt -allow_congestion \
+  -congestion_iterations $global_route_rounds
 puts "route: global route [expr {[clock seconds] - $start}] s"
 
 # REPAIR
@@ -52,6 +56,11 @@
 detailed_route -output_drc $reports_dir/5_route_drc.rpt \
   -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer
 puts "route: detailed route [expr {[clock seconds] - $start}] s"
+set violations [detailed_route_num_drvs]
+puts "route: $violations violations after detailed routing"
+if {$violations > 0} {
+  error "route: detailed routing left $violations violations"
+}
 
 # ROUTED REPAIR
 # Extraction reads long nets well above the global routes' estimate, so the
--- a/flow/settings/eco.tcl
+++ b/flow/settings/eco.tcl
@@ -2,7 +2,11 @@
 # Small changes to the netlist or the placement moved setup slack by up to
 # 0.3 ns between layouts, and a metal revision adds load to nets of the final
 # layout, so the stage leaves setup a margin.
-set eco_setup_margin 0.10     ;# ns; the stage repairs setup slack below it
+# Revision B's stage repairs setup only where it fails: on layout BP12 the
+# repair of its 0.05 ns against a margin of 0.10 reworked 626 cells, and the
+# nets it routed again took detours that left setup at -0.41 ns, by the
+# stage's own extraction and by sign-off alike.
+set eco_setup_margin 0.0      ;# ns; the stage repairs setup slack below it
 
 # CLOCK PIN SLEW
 # Sign-off holds clock pins to 150 ps at the typical corner. Where a limit is
--- a/flow/settings/place.tcl
+++ b/flow/settings/place.tcl
@@ -1,13 +1,18 @@
 # GLOBAL PLACEMENT
-set place_density 0.62
+# The larger netlist in the same outline leaves the placer less room between
+# the least feasible density (0.54) and its target. At a target of 0.66 the
+# band, where the wide window's flags and the banks' read copies meet the
+# rows, asked the global route for up to 172% of its tracks, with 115 gcell
+# edges short, and detailed routing left detours that slewed 6 ns. At 0.70
+# the same band asked for up to 147% with no edge short (0.62 gave 156%), and
+# detailed routing closed in a quarter of the time.
+set place_density 0.70
 set tie_padding   1           ;# sites beside conb_1, which breaks npc.2 on some neighbours
 
 # SPARE CELLS
 # The register-block group is sized by a trial of the lane mask on the base
-# netlist. Its NOR gates drive the load selects of the mask flops, which come
-# late in the capture mode, so they are of the double size. Clusters hold one
-# cell of each kind that a small fix needs, and the strong buffer repeats a
-# long net.
+# netlist. Clusters hold one cell of each kind that a small fix needs, and the
+# strong buffer repeats a long net.
 set spare_register_pattern  u_registers.*
 set spare_register_flops {
   sky130_fd_sc_hd__sdfrtp_1 8
@@ -15,7 +20,7 @@
 set spare_register_gates {
   sky130_fd_sc_hd__mux2_1   16
   sky130_fd_sc_hd__nand2_1  4
-  sky130_fd_sc_hd__nor2_2   4
+  sky130_fd_sc_hd__nor2_1   4
   sky130_fd_sc_hd__inv_1    4
   sky130_fd_sc_hd__buf_8    8
 }
--- a/flow/settings/route.tcl
+++ b/flow/settings/route.tcl
@@ -7,6 +7,10 @@
   met4 0.15
 }
 
+# Rounds of the first global route for removing overflow, three times the
+# default, which the larger netlist needs.
+set global_route_rounds 150
+
 # ANTENNAS
 set diode_master sky130_fd_sc_hd__diode_2
 set antenna_margin 30
