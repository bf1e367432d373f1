--- a/rtl/axi_lite_registers.sv
+++ b/rtl/axi_lite_registers.sv
@@ -28,6 +28,7 @@
 
   // CONFIGURATION AND STATUS
   output spf_config_t   config_values,
+  output logic [7:0]    lane_mask,
   input  logic          aligned,
 
   // CORE EVENTS OF THIS CYCLE
@@ -95,7 +96,7 @@
       register_map[index] = '0;
     end
     register_map[ID_INDEX] = {ID_PREFIX, revision};
-    register_map[CONTROL_INDEX] = {17'b0, ring_offset, 6'b0, half_match, enable};
+    register_map[CONTROL_INDEX] = {8'b0, lane_mask, 1'b0, ring_offset, 6'b0, half_match, enable};
     register_map[STATUS_INDEX] = {30'b0, aligned, core_reset};
     register_map[NEIGHBORS_INDEX] = {16'b0, neighbors};
     register_map[PROJECTION_INDEX] = {24'b0, projection};
@@ -224,12 +225,14 @@
       enable <= 1'b0;
       half_match <= 1'b0;
       ring_offset <= OFFSET_RESET;
+      lane_mask <= '0;
       neighbors <= NEIGHBORS_RESET;
     end else if (write_apply) begin
       if (write_index == CONTROL_INDEX) begin
         enable <= merged[0];
         half_match <= merged[1];
         ring_offset <= new_offset;
+        lane_mask <= merged[23:16];
       end
       if (write_index == NEIGHBORS_INDEX) begin
         neighbors <= merged[15:0];
--- a/rtl/lane_input.sv
+++ b/rtl/lane_input.sv
@@ -7,6 +7,7 @@
 
   // PINS
   input  logic              pin_valid,
+  input  logic              masked,            // LANE_MASK bit of this lane
   input  logic [STUB_W-1:0] pin_stub,
   input  logic [BX_W-1:0]   pin_crossing,
 
@@ -35,11 +36,12 @@
   end
 
   // CARRY REGISTER
+  // A masked lane's stub is dropped here, so the combiner never sees it.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       stub_valid <= 1'b0;
     end else begin
-      stub_valid <= held_valid;
+      stub_valid <= held_valid & !masked;
     end
   end
 
--- a/rtl/revision_id.sv
+++ b/rtl/revision_id.sv
@@ -3,7 +3,7 @@
   output logic [7:0] revision
 );
 
-  localparam logic [7:0] REVISION = 8'h00;
+  localparam logic [7:0] REVISION = 8'h02;
 
   logic [7:0] tie_high;
   logic [7:0] tie_low;
--- a/rtl/stub_pair_filter.sv
+++ b/rtl/stub_pair_filter.sv
@@ -67,6 +67,7 @@
 
   // SIGNALS
   spf_config_t                                  config_values;
+  logic [NUM_LANES-1:0]                         lane_mask;
   logic                                         aligned;
   logic [BX_W-1:0]                              crossing;
   logic                                         phase;
@@ -135,6 +136,7 @@
     .s_axi_rdata       (s_axi_rdata),
     .s_axi_rresp       (s_axi_rresp),
     .config_values     (config_values),
+    .lane_mask         (lane_mask),
     .aligned           (aligned),
     .late_events       (late_events),
     .excess_events     (excess_events),
@@ -182,6 +184,7 @@
     .clk           (clk),
     .rst_n         (core_reset_n),
     .pin_valid     (stub_valid[0]),
+    .masked        (lane_mask[0]),
     .pin_stub      (stub_data[15:0]),
     .pin_crossing  (stub_bx[6:0]),
     .stub_valid    (lane_valid[0]),
@@ -193,6 +196,7 @@
     .clk           (clk),
     .rst_n         (core_reset_n),
     .pin_valid     (stub_valid[1]),
+    .masked        (lane_mask[1]),
     .pin_stub      (stub_data[31:16]),
     .pin_crossing  (stub_bx[13:7]),
     .stub_valid    (lane_valid[1]),
@@ -204,6 +208,7 @@
     .clk           (clk),
     .rst_n         (core_reset_n),
     .pin_valid     (stub_valid[2]),
+    .masked        (lane_mask[2]),
     .pin_stub      (stub_data[47:32]),
     .pin_crossing  (stub_bx[20:14]),
     .stub_valid    (lane_valid[2]),
@@ -215,6 +220,7 @@
     .clk           (clk),
     .rst_n         (core_reset_n),
     .pin_valid     (stub_valid[3]),
+    .masked        (lane_mask[3]),
     .pin_stub      (stub_data[63:48]),
     .pin_crossing  (stub_bx[27:21]),
     .stub_valid    (lane_valid[3]),
@@ -226,6 +232,7 @@
     .clk           (clk),
     .rst_n         (core_reset_n),
     .pin_valid     (stub_valid[4]),
+    .masked        (lane_mask[4]),
     .pin_stub      (stub_data[79:64]),
     .pin_crossing  (stub_bx[34:28]),
     .stub_valid    (lane_valid[4]),
@@ -237,6 +244,7 @@
     .clk           (clk),
     .rst_n         (core_reset_n),
     .pin_valid     (stub_valid[5]),
+    .masked        (lane_mask[5]),
     .pin_stub      (stub_data[95:80]),
     .pin_crossing  (stub_bx[41:35]),
     .stub_valid    (lane_valid[5]),
@@ -248,6 +256,7 @@
     .clk           (clk),
     .rst_n         (core_reset_n),
     .pin_valid     (stub_valid[6]),
+    .masked        (lane_mask[6]),
     .pin_stub      (stub_data[111:96]),
     .pin_crossing  (stub_bx[48:42]),
     .stub_valid    (lane_valid[6]),
@@ -259,6 +268,7 @@
     .clk           (clk),
     .rst_n         (core_reset_n),
     .pin_valid     (stub_valid[7]),
+    .masked        (lane_mask[7]),
     .pin_stub      (stub_data[127:112]),
     .pin_crossing  (stub_bx[55:49]),
     .stub_valid    (lane_valid[7]),
