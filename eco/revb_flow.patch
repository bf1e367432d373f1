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
