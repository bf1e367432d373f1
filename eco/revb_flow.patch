--- a/flow/settings/floorplan.tcl
+++ b/flow/settings/floorplan.tcl
@@ -2,7 +2,7 @@
 set target_utilization 0.44   ;# standard cells over the core less the macros
 set outline_aspect     1.6    ;# die width over height
 set die_margin         10.88  ;# core to die edge, four rows
-set fixed_die          {}     ;# {width height} in um, to keep a frozen outline
+set fixed_die          {2054.36 1283.84}  ;# the base revision's die, in um
 
 # BANK ARRAY
 # Gaps west to east: margin, channel A, channel B, channel C, margin. The
--- a/flow/settings/place.tcl
+++ b/flow/settings/place.tcl
@@ -1,5 +1,9 @@
 # GLOBAL PLACEMENT
-set place_density 0.62
+# The larger netlist in the same outline leaves the placer less room between
+# the least feasible density (0.54) and its target. The target keeps the
+# base's ratio of about 1.22 between the two, which it needs to spread cells
+# away from congestion.
+set place_density 0.66
 set tie_padding   1           ;# sites beside conb_1, which breaks npc.2 on some neighbours
 
 # PORT BUFFERS
