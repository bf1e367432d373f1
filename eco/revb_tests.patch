--- a/tests/xprop_tb.sv
+++ b/tests/xprop_tb.sv
@@ -319,7 +319,7 @@
     axi_write(8'h24, 32'h0000_0010, 2'b00);   // PHI_PITCH
     axi_write(8'h28, 32'h0000_0000, 2'b00);   // PHI_ORIGIN_01
     axi_write(8'h2C, 32'h0000_0000, 2'b00);   // PHI_ORIGIN_23
-    axi_write(8'h30, 32'h0000_0001, 2'b10);   // spare, refused
+    axi_write(8'h38, 32'h0000_0001, 2'b10);   // spare in both revisions, refused
     axi_write(8'h04, 32'(RING_OFFSET) << 8 | 32'h1, 2'b00);   // CONTROL, enabled
     next_cycle(4);
 
