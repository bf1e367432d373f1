--- a/rtl/axi_lite_registers.sv
+++ b/rtl/axi_lite_registers.sv
@@ -28,6 +28,7 @@
 
   // CONFIGURATION AND STATUS
   output spf_config_t   config_values,
+  output logic [7:0]    lane_mask,
   input  logic          aligned,
 
   // CORE EVENTS OF THIS CYCLE
@@ -53,6 +54,8 @@
   localparam logic [5:0] PHI_PITCH_INDEX     = 6'h09;
   localparam logic [5:0] PHI_ORIGIN_01_INDEX = 6'h0A;
   localparam logic [5:0] PHI_ORIGIN_23_INDEX = 6'h0B;
+  localparam logic [5:0] WIDE_WINDOW_INDEX   = 6'h0C;
+  localparam logic [5:0] WIDE_CONTROL_INDEX  = 6'h0D;
   localparam logic [5:0] COUNTER_INDEX       = 6'h10;  // first of seven counters
 
   localparam int          NUM_COUNTERS    = 7;
@@ -74,6 +77,8 @@
   logic [15:0]                   pt_scale;
   logic [7:0]                    phi_pitch;
   logic [NUM_QUARTERS-1:0][11:0] phi_origin;
+  logic [10:0]                   wide_window;
+  logic                          wide_enable;
   logic [NUM_COUNTERS-1:0][15:0] counters;
 
   logic core_reset;
@@ -95,7 +100,7 @@
       register_map[index] = '0;
     end
     register_map[ID_INDEX] = {ID_PREFIX, revision};
-    register_map[CONTROL_INDEX] = {17'b0, ring_offset, 6'b0, half_match, enable};
+    register_map[CONTROL_INDEX] = {8'b0, lane_mask, 1'b0, ring_offset, 6'b0, half_match, enable};
     register_map[STATUS_INDEX] = {30'b0, aligned, core_reset};
     register_map[NEIGHBORS_INDEX] = {16'b0, neighbors};
     register_map[PROJECTION_INDEX] = {24'b0, projection};
@@ -106,6 +111,8 @@
     register_map[PHI_PITCH_INDEX] = {24'b0, phi_pitch};
     register_map[PHI_ORIGIN_01_INDEX] = {4'b0, phi_origin[1], 4'b0, phi_origin[0]};
     register_map[PHI_ORIGIN_23_INDEX] = {4'b0, phi_origin[3], 4'b0, phi_origin[2]};
+    register_map[WIDE_WINDOW_INDEX] = {21'b0, wide_window};
+    register_map[WIDE_CONTROL_INDEX] = {31'b0, wide_enable};
     for (int index = 0; index < NUM_COUNTERS; index++) begin
       register_map[int'(COUNTER_INDEX) + index] = {16'b0, counters[index]};
     end
@@ -116,7 +123,7 @@
   endfunction
 
   function automatic logic is_mapped(input logic [5:0] index);
-    return index <= PHI_ORIGIN_23_INDEX || is_counter(index);
+    return index <= WIDE_CONTROL_INDEX || is_counter(index);
   endfunction
 
   // SLAVE RUNNING
@@ -218,22 +225,28 @@
     end
   end
 
-  // CONTROL AND NEIGHBORS
+  // CONTROL, NEIGHBORS AND WIDE CONTROL
   always_ff @(posedge axi_clk or negedge axi_rst_n) begin
     if (!axi_rst_n) begin
       enable <= 1'b0;
       half_match <= 1'b0;
       ring_offset <= OFFSET_RESET;
+      lane_mask <= '0;
       neighbors <= NEIGHBORS_RESET;
+      wide_enable <= 1'b0;
     end else if (write_apply) begin
       if (write_index == CONTROL_INDEX) begin
         enable <= merged[0];
         half_match <= merged[1];
         ring_offset <= new_offset;
+        lane_mask <= merged[23:16];
       end
       if (write_index == NEIGHBORS_INDEX) begin
         neighbors <= merged[15:0];
       end
+      if (write_index == WIDE_CONTROL_INDEX) begin
+        wide_enable <= merged[0];
+      end
     end
   end
 
@@ -269,6 +282,9 @@
           phi_origin[2] <= merged[11:0];
           phi_origin[3] <= merged[27:16];
         end
+        WIDE_WINDOW_INDEX: begin
+          wide_window <= merged[10:0];
+        end
         default: begin
         end
       endcase
@@ -321,6 +337,9 @@
   assign config_values.shift_b_en = projection[7];
   assign config_values.win_base = window[7:0];
   assign config_values.win_shift = window[10:8];
+  assign config_values.wide_enable = wide_enable;
+  assign config_values.wide_base = wide_window[7:0];
+  assign config_values.wide_shift = wide_window[10:8];
   assign config_values.origin = origin;
   assign config_values.pt_scale = pt_scale;
   assign config_values.phi_pitch = phi_pitch;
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
 
--- a/rtl/match_selector.sv
+++ b/rtl/match_selector.sv
@@ -12,6 +12,7 @@
 
   // FLAGS AND SCHEDULE
   input  logic [NUM_ROWS-1:0][NUM_LANES-1:0]              row_flags,
+  input  logic [NUM_ROWS-1:0][NUM_LANES-1:0]              row_wide_flags,    // flags of the wide window alone
   input  logic [BX_W-1:0]                                 select_crossing,
   input  logic [CYCLE_W-1:0]                              select_read_cycle,
   input  logic [3:0]                                      select_first_row,
@@ -240,33 +241,45 @@
 
   // FLAG GATHER
   logic [NUM_ROWS-1:0][NUM_LANES-1:0] gathered;
+  logic [NUM_ROWS-1:0][NUM_LANES-1:0] gathered_wide;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       gathered <= '0;
+      gathered_wide <= '0;
     end else begin
       gathered <= ring_clear ? '0 : row_flags;
+      gathered_wide <= ring_clear ? '0 : row_wide_flags;
     end
   end
 
   // FIRST TWO FLAGS OF EACH ROW
+  // The wide bit of each flag goes along with its lane number.
   logic [NUM_ROWS-1:0]      row_any;
   logic [NUM_ROWS-1:0]      row_two;
   logic [NUM_ROWS-1:0][2:0] first_lane;
   logic [NUM_ROWS-1:0][2:0] second_lane;
+  logic [NUM_ROWS-1:0]      first_wide;
+  logic [NUM_ROWS-1:0]      second_wide;
 
   always_comb begin
     for (int row = 0; row < NUM_ROWS; row++) begin
       logic [2*SCAN-1:0]    counts;
       logic [NUM_LANES-1:0] below_one;
       logic [NUM_LANES-1:0] below_two;
+      logic [NUM_LANES-1:0] first_one_hot;
+      logic [NUM_LANES-1:0] second_one_hot;
       counts = prefix_count(SCAN'(gathered[row]), '0);
       below_one = counts[NUM_LANES-1:0];
       below_two = counts[SCAN+NUM_LANES-1:SCAN];
+      first_one_hot = gathered[row] & ~below_one;
+      second_one_hot = gathered[row] & below_one & ~below_two;
       row_any[row] = counts[NUM_LANES];
       row_two[row] = counts[SCAN+NUM_LANES];
-      first_lane[row] = lane_index(gathered[row] & ~below_one);
-      second_lane[row] = lane_index(gathered[row] & below_one & ~below_two);
+      first_lane[row] = lane_index(first_one_hot);
+      second_lane[row] = lane_index(second_one_hot);
+      first_wide[row] = |(gathered_wide[row] & first_one_hot);
+      second_wide[row] = |(gathered_wide[row] & second_one_hot);
     end
   end
 
@@ -307,6 +320,7 @@
   logic [1:0]                pick_second;
   logic [1:0][3:0]           next_row;
   logic [1:0][2:0]           next_lane;
+  logic [1:0]                next_wide;
 
   assign valid_pick[0] = |scan_any;
   assign valid_pick[1] = |(scan_same_row | scan_next_row);
@@ -320,9 +334,11 @@
     for (int pick = 0; pick < 2; pick++) begin
       next_row[pick] = row_index(pick_row_one_hot[pick]);
       next_lane[pick] = '0;
+      next_wide[pick] = 1'b0;
       for (int row = 0; row < NUM_ROWS; row++) begin
         if (pick_row_one_hot[pick][row]) begin
           next_lane[pick] = next_lane[pick] | (pick_second[pick] ? second_lane[row] : first_lane[row]);
+          next_wide[pick] = next_wide[pick] | (pick_second[pick] ? second_wide[row] : first_wide[row]);
         end
       end
     end
@@ -334,6 +350,7 @@
   logic [1:0]         pick_valid;
   logic [1:0][3:0]    pick_row;
   logic [1:0][2:0]    pick_lane;
+  logic [1:0]         pick_wide;
   logic               pick_word;
   logic               pick_first;
   logic [BX_W-1:0]    pick_crossing;
@@ -357,6 +374,7 @@
   always_ff @(posedge clk) begin
     pick_row <= next_row;
     pick_lane <= next_lane;
+    pick_wide <= next_wide;
     pick_word <= !phase;
     pick_crossing <= select_crossing;
     pick_read_cycle <= select_read_cycle;
@@ -427,7 +445,7 @@
       next_record[pick].outer_slot = {pick_word, pick_lane[pick][0]};
       next_record[pick].inner_stub = {inner, 5'b0};
       next_record[pick].delta = 15'(outer) - 15'(inner) - 15'(signed'(frame_offset[inner_quarter][outer_quarter]));
-      next_record[pick].wide_only = 1'b0;
+      next_record[pick].wide_only = pick_wide[pick];
     end
   end
 
--- a/rtl/pair_queue.sv
+++ b/rtl/pair_queue.sv
@@ -351,6 +351,7 @@
   assign unused_config = ^{config_values.enable, config_values.half_match, config_values.ring_offset,
                            config_values.neighbors, config_values.shift_a, config_values.shift_a_en,
                            config_values.shift_b, config_values.shift_b_en, config_values.win_base,
-                           config_values.win_shift, config_values.origin, unused_record};
+                           config_values.win_shift, config_values.wide_enable, config_values.wide_base,
+                           config_values.wide_shift, config_values.origin, unused_record};
 
 endmodule
--- a/rtl/pairing_row.sv
+++ b/rtl/pairing_row.sv
@@ -17,31 +17,37 @@
   input  logic                                   shift_b_en,
   input  logic [7:0]                             win_base,
   input  logic [2:0]                             win_shift,
+  input  logic [8:0]                             wide_reach,       // WIN_BASE + WIDE_BASE
+  input  logic [2:0]                             wide_shift,
+  input  logic                                   wide_enable,
   input  logic                                   half_match,
   input  logic [NUM_QUARTERS-1:0]                neighbors,        // outer quarters this row's quarter sees
-  input  logic [NUM_QUARTERS-1:0][13:0]          frame_offset,     // ORIGIN[q] - ORIGIN[o], indexed by o
 
   // INNER STUB FROM THE READ REGISTER
   input  logic [STUB_W-1:0]                      inner_stub,
   input  logic                                   inner_occupied,
 
   // BROADCAST
-  input  logic [NUM_LANES-1:0][POS_W-1:0]        outer_position,
+  input  logic [NUM_LANES-1:0][FRAME_W-1:0]      outer_position,   // in this row's quarter frame
   input  logic [NUM_LANES-1:0]                   outer_half,
   input  logic [NUM_LANES-1:0]                   outer_occupied,
 
-  output logic [NUM_LANES-1:0]                   flags
+  output logic [NUM_LANES-1:0]                   flags,
+  output logic [NUM_LANES-1:0]                   wide_flags        // set flags that only the wide window took
 );
 
   localparam int   SLOT = ROW / NUM_QUARTERS;
   localparam logic WORD = SLOT >= 2;
-  localparam logic signed [14:0] FRAME_MAX = 15'((1 << POS_W) - 1);
 
+  // The bounds stay in the inner quarter's frame and the outer positions
+  // arrive moved into it, so no bound needs a clamp.
   typedef struct packed {
-    logic [NUM_QUARTERS-1:0]            open;       // neighbor allowed and window inside the quarter
-    logic [NUM_QUARTERS-1:0][POS_W-1:0] low;
-    logic [NUM_QUARTERS-1:0][POS_W-1:0] high;
-    logic                               half;
+    logic [NUM_QUARTERS-1:0] open;        // outer quarters seen at load
+    logic signed [13:0]      low;
+    logic signed [13:0]      high;
+    logic signed [13:0]      wide_edge;   // far bound of the wide window
+    logic                    negative;    // bend below zero, so the wide window reaches down
+    logic                    half;
   } window_set_t;
 
   // PROJECTION
@@ -56,6 +62,10 @@
   logic [10:0]        spread;
   logic signed [13:0] low_bound;
   logic signed [13:0] high_bound;
+  logic signed [10:0] win_term;
+  logic signed [10:0] wide_term;
+  logic signed [13:0] reach_term;
+  logic signed [13:0] far_bound;
 
   assign position = stub_pos(inner_stub);
   assign bend = stub_bend(inner_stub);
@@ -67,12 +77,24 @@
   assign low_bound = 14'(position) + 14'(shift_a_term) + 14'(shift_b_term) - 14'(win_base) - 14'(spread);
   assign high_bound = 14'(position) + 14'(shift_a_term) + 14'(shift_b_term) + 14'(win_base) + 14'(spread);
 
+  // The far bound of the wide window is hi + extra for a bend of zero or
+  // more. For a negative bend it is lo - extra - 1, one below the window's
+  // low edge, so that one less-or-equal compare serves both signs. The
+  // spreads come from the signed bend and the reach is inverted, which keeps
+  // the far bound a single sum too.
+  assign win_term = bend_wide <<< win_shift;
+  assign wide_term = bend_wide <<< wide_shift;
+  assign reach_term = bend[3] ? ~14'(wide_reach) : 14'(wide_reach);
+  assign far_bound = 14'(position) + 14'(shift_a_term) + 14'(shift_b_term) + 14'(win_term) + 14'(wide_term) + reach_term;
+
   // PROJECTION REGISTERS
   logic               load_projection;
   logic               projection_clk;
   logic               projection_valid;
   logic signed [13:0] projected_low;
   logic signed [13:0] projected_high;
+  logic signed [13:0] projected_far;
+  logic               projected_negative;
   logic               projected_half;
 
   assign load_projection = (phase == WORD) & inner_occupied;
@@ -87,6 +109,8 @@
   always_ff @(posedge projection_clk) begin
     projected_low <= low_bound;
     projected_high <= high_bound;
+    projected_far <= far_bound;
+    projected_negative <= bend[3];
     projected_half <= stub_half(inner_stub);
   end
 
@@ -102,36 +126,23 @@
     end
   end
 
-  // WINDOWS IN THE OUTER FRAMES
-  // Each bound is clamped to the position range. A window that lies wholly
-  // outside it is closed, which keeps the stored bounds and the compares at
-  // the width of a position.
-  window_set_t        window;
-  logic signed [14:0] frame_low [NUM_QUARTERS];
-  logic signed [14:0] frame_high [NUM_QUARTERS];
-
-  always_comb begin
-    window.half = projected_half;
-    for (int quarter = 0; quarter < NUM_QUARTERS; quarter++) begin
-      frame_low[quarter] = 15'(projected_low) + 15'(signed'(frame_offset[quarter]));
-      frame_high[quarter] = 15'(projected_high) + 15'(signed'(frame_offset[quarter]));
-      window.open[quarter] = neighbors[quarter]
-                             & (frame_low[quarter] <= FRAME_MAX)
-                             & (frame_high[quarter] >= 15'sd0);
-      window.low[quarter] = frame_low[quarter] < 15'sd0 ? '0 : frame_low[quarter][POS_W-1:0];
-      window.high[quarter] = frame_high[quarter] > FRAME_MAX ? '1 : frame_high[quarter][POS_W-1:0];
-    end
-  end
-
   // ACTIVE WINDOWS
-  // Every row loads its windows at the crossing boundary. Rows of slots 0 and
+  // Every row loads its window at the crossing boundary. Rows of slots 0 and
   // 1 project a cycle earlier and hold the projection meanwhile, which is
   // their next set, while the previous crossing is still being compared.
+  window_set_t window;
   window_set_t active_set;
   logic        load_active;
   logic        active_clk;
   logic        active_valid;
 
+  assign window.open = neighbors;
+  assign window.low = projected_low;
+  assign window.high = projected_high;
+  assign window.wide_edge = projected_far;
+  assign window.negative = projected_negative;
+  assign window.half = projected_half;
+
   assign load_active = !phase & projection_valid;
 
   clock_gate u_active_gate (
@@ -157,24 +168,49 @@
   end
 
   // COMPARE
-  logic [NUM_LANES-1:0] match;
+  // The wide window contains the base window, so a wide flag marks a match
+  // outside the base window.
+  logic signed [FRAME_W-1:0] low_edge;
+  logic signed [FRAME_W-1:0] high_edge;
+  logic signed [FRAME_W-1:0] far_edge;
+  logic [NUM_LANES-1:0]      match;
+  logic [NUM_LANES-1:0]      wide_match;
+
+  assign low_edge = FRAME_W'(signed'(active_set.low));
+  assign high_edge = FRAME_W'(signed'(active_set.high));
+  assign far_edge = FRAME_W'(signed'(active_set.wide_edge));
 
   always_comb begin
     for (int lane = 0; lane < NUM_LANES; lane++) begin
-      match[lane] = active_valid
-                    & outer_occupied[lane]
-                    & active_set.open[lane / 2]
-                    & (outer_position[lane] >= active_set.low[lane / 2])
-                    & (outer_position[lane] <= active_set.high[lane / 2])
-                    & (!half_match | (outer_half[lane] == active_set.half));
+      logic signed [FRAME_W-1:0] position_in_frame;
+      logic candidate;
+      logic above_low;
+      logic below_high;
+      logic below_far;
+      logic base_hit;
+      logic wide_hit;
+      position_in_frame = signed'(outer_position[lane]);
+      candidate = active_valid
+                  & outer_occupied[lane]
+                  & active_set.open[lane / 2]
+                  & (!half_match | (outer_half[lane] == active_set.half));
+      above_low = position_in_frame >= low_edge;
+      below_high = position_in_frame <= high_edge;
+      below_far = position_in_frame <= far_edge;
+      base_hit = above_low & below_high;
+      wide_hit = wide_enable & (active_set.negative ? !below_far & below_high : above_low & below_far);
+      match[lane] = candidate & (base_hit | wide_hit);
+      wide_match[lane] = candidate & wide_hit & !base_hit;
     end
   end
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       flags <= '0;
+      wide_flags <= '0;
     end else begin
       flags <= ring_clear ? '0 : match;
+      wide_flags <= ring_clear ? '0 : wide_match;
     end
   end
 
--- a/rtl/reset_synchronizer.sv
+++ b/rtl/reset_synchronizer.sv
@@ -16,6 +16,13 @@
     second_stage <= first_stage;
   end
 
-  assign reset_n = test_mode ? reset_pin_n : second_stage;
+  // The bypass is a library mux. Left to synthesis it was once built with a
+  // consensus term, which gave the pin a path around both flops.
+  sky130_fd_sc_hd__mux2_1 u_bypass (
+    .A0 (second_stage),
+    .A1 (reset_pin_n),
+    .S  (test_mode),
+    .X  (reset_n)
+  );
 
 endmodule
--- a/rtl/revision_id.sv
+++ b/rtl/revision_id.sv
@@ -3,7 +3,7 @@
   output logic [7:0] revision
 );
 
-  localparam logic [7:0] REVISION = 8'h00;
+  localparam logic [7:0] REVISION = 8'h01;
 
   logic [7:0] tie_high;
   logic [7:0] tie_low;
--- a/rtl/spf_pkg.sv
+++ b/rtl/spf_pkg.sv
@@ -7,6 +7,7 @@
   localparam int STUB_W       = 16;
   localparam int BX_W         = 7;
   localparam int POS_W        = 11;
+  localparam int FRAME_W      = 14;     // outer position in an inner quarter's frame
   localparam int PAIR_W       = 48;
   localparam int OFFSET_MIN   = 2;
   localparam int OFFSET_MAX   = 126;
@@ -38,6 +39,9 @@
     logic                          shift_b_en;
     logic [7:0]                    win_base;
     logic [2:0]                    win_shift;
+    logic                          wide_enable;
+    logic [7:0]                    wide_base;
+    logic [2:0]                    wide_shift;
     logic [NUM_QUARTERS-1:0][12:0] origin;         // quarter origin, half-strips
     logic [15:0]                   pt_scale;
     logic [7:0]                    phi_pitch;
@@ -55,7 +59,7 @@
     logic [1:0]              outer_slot;
     logic [STUB_W-1:0]       inner_stub;
     logic signed [14:0]      delta;             // outer minus inner position, common frame
-    logic                    wide_only;         // zero in the base revision
+    logic                    wide_only;         // matched the wide window alone
   } spf_record_t;
 
   // PAIR WORD
--- a/rtl/stub_bank.sv
+++ b/rtl/stub_bank.sv
@@ -1,6 +1,9 @@
 // One ring bank: the SRAM, its read command and the read register at its pins.
 module stub_bank
   import spf_pkg::*;
+#(
+  parameter bit READ_COPY = 1'b0
+)
 (
   input  logic              clk,
   input  logic              rst_n,
@@ -20,6 +23,7 @@
 
   // READ REGISTER
   output logic [31:0]       read_data,
+  output logic [31:0]       read_copy,         // positions of the same word, with READ_COPY set
   output logic [1:0]        read_occupied      // slots held in the low and high halves
 );
 
@@ -110,4 +114,22 @@
     read_data <= sram_data;
   end
 
+  // POSITION COPY
+  // A second register of the two positions splits the read word's loads, so
+  // that the rows and the selector each get a copy placed near them. The
+  // position is the upper field of a stub, and the other bits read zero.
+  if (READ_COPY) begin : gen_read_copy
+    logic [POS_W-1:0] low_position;
+    logic [POS_W-1:0] high_position;
+
+    always_ff @(posedge data_clk) begin
+      low_position <= stub_pos(sram_data[STUB_W-1:0]);
+      high_position <= stub_pos(sram_data[2*STUB_W-1:STUB_W]);
+    end
+
+    assign read_copy = {high_position, (STUB_W - POS_W)'(0), low_position, (STUB_W - POS_W)'(0)};
+  end else begin : gen_no_copy
+    assign read_copy = '0;
+  end
+
 endmodule
--- a/rtl/stub_pair_filter.sv
+++ b/rtl/stub_pair_filter.sv
@@ -67,6 +67,7 @@
 
   // SIGNALS
   spf_config_t                                  config_values;
+  logic [NUM_LANES-1:0]                         lane_mask;
   logic                                         aligned;
   logic [BX_W-1:0]                              crossing;
   logic                                         phase;
@@ -94,8 +95,10 @@
   logic [NUM_LANES-1:0]                         late_event;
   logic [NUM_LANES-1:0]                         excess_event;
   logic [NUM_LANES-1:0][31:0]                   read_data;
+  logic [NUM_QUARTERS-1:0][31:0]                read_copy;         // inner positions for the selector
   logic [NUM_LANES-1:0][1:0]                    read_occupied;
   logic [NUM_ROWS-1:0][NUM_LANES-1:0]           row_flags;
+  logic [NUM_ROWS-1:0][NUM_LANES-1:0]           row_wide_flags;
   logic [1:0]                                   record_valid;
   spf_record_t [1:0]                            record;
   logic [3:0]                                   late_events;
@@ -135,6 +138,7 @@
     .s_axi_rdata       (s_axi_rdata),
     .s_axi_rresp       (s_axi_rresp),
     .config_values     (config_values),
+    .lane_mask         (lane_mask),
     .aligned           (aligned),
     .late_events       (late_events),
     .excess_events     (excess_events),
@@ -182,6 +186,7 @@
     .clk           (clk),
     .rst_n         (core_reset_n),
     .pin_valid     (stub_valid[0]),
+    .masked        (lane_mask[0]),
     .pin_stub      (stub_data[15:0]),
     .pin_crossing  (stub_bx[6:0]),
     .stub_valid    (lane_valid[0]),
@@ -193,6 +198,7 @@
     .clk           (clk),
     .rst_n         (core_reset_n),
     .pin_valid     (stub_valid[1]),
+    .masked        (lane_mask[1]),
     .pin_stub      (stub_data[31:16]),
     .pin_crossing  (stub_bx[13:7]),
     .stub_valid    (lane_valid[1]),
@@ -204,6 +210,7 @@
     .clk           (clk),
     .rst_n         (core_reset_n),
     .pin_valid     (stub_valid[2]),
+    .masked        (lane_mask[2]),
     .pin_stub      (stub_data[47:32]),
     .pin_crossing  (stub_bx[20:14]),
     .stub_valid    (lane_valid[2]),
@@ -215,6 +222,7 @@
     .clk           (clk),
     .rst_n         (core_reset_n),
     .pin_valid     (stub_valid[3]),
+    .masked        (lane_mask[3]),
     .pin_stub      (stub_data[63:48]),
     .pin_crossing  (stub_bx[27:21]),
     .stub_valid    (lane_valid[3]),
@@ -226,6 +234,7 @@
     .clk           (clk),
     .rst_n         (core_reset_n),
     .pin_valid     (stub_valid[4]),
+    .masked        (lane_mask[4]),
     .pin_stub      (stub_data[79:64]),
     .pin_crossing  (stub_bx[34:28]),
     .stub_valid    (lane_valid[4]),
@@ -237,6 +246,7 @@
     .clk           (clk),
     .rst_n         (core_reset_n),
     .pin_valid     (stub_valid[5]),
+    .masked        (lane_mask[5]),
     .pin_stub      (stub_data[95:80]),
     .pin_crossing  (stub_bx[41:35]),
     .stub_valid    (lane_valid[5]),
@@ -248,6 +258,7 @@
     .clk           (clk),
     .rst_n         (core_reset_n),
     .pin_valid     (stub_valid[6]),
+    .masked        (lane_mask[6]),
     .pin_stub      (stub_data[111:96]),
     .pin_crossing  (stub_bx[48:42]),
     .stub_valid    (lane_valid[6]),
@@ -259,6 +270,7 @@
     .clk           (clk),
     .rst_n         (core_reset_n),
     .pin_valid     (stub_valid[7]),
+    .masked        (lane_mask[7]),
     .pin_stub      (stub_data[127:112]),
     .pin_crossing  (stub_bx[55:49]),
     .stub_valid    (lane_valid[7]),
@@ -444,7 +456,7 @@
   );
 
   // BANKS
-  stub_bank u_bank_0 (
+  stub_bank #(.READ_COPY(1'b1)) u_bank_0 (
     .clk            (clk),
     .rst_n          (core_reset_n),
     .scan_en        (scan_en),
@@ -457,10 +469,11 @@
     .fetch_crossing (fetch_crossing[0]),
     .fetch_count    (fetch_count[0]),
     .read_data      (read_data[0]),
+    .read_copy      (read_copy[0]),
     .read_occupied  (read_occupied[0])
   );
 
-  stub_bank u_bank_1 (
+  stub_bank #(.READ_COPY(1'b1)) u_bank_1 (
     .clk            (clk),
     .rst_n          (core_reset_n),
     .scan_en        (scan_en),
@@ -473,10 +486,11 @@
     .fetch_crossing (fetch_crossing[1]),
     .fetch_count    (fetch_count[1]),
     .read_data      (read_data[1]),
+    .read_copy      (read_copy[1]),
     .read_occupied  (read_occupied[1])
   );
 
-  stub_bank u_bank_2 (
+  stub_bank #(.READ_COPY(1'b1)) u_bank_2 (
     .clk            (clk),
     .rst_n          (core_reset_n),
     .scan_en        (scan_en),
@@ -489,10 +503,11 @@
     .fetch_crossing (fetch_crossing[2]),
     .fetch_count    (fetch_count[2]),
     .read_data      (read_data[2]),
+    .read_copy      (read_copy[2]),
     .read_occupied  (read_occupied[2])
   );
 
-  stub_bank u_bank_3 (
+  stub_bank #(.READ_COPY(1'b1)) u_bank_3 (
     .clk            (clk),
     .rst_n          (core_reset_n),
     .scan_en        (scan_en),
@@ -505,6 +520,7 @@
     .fetch_crossing (fetch_crossing[3]),
     .fetch_count    (fetch_count[3]),
     .read_data      (read_data[3]),
+    .read_copy      (read_copy[3]),
     .read_occupied  (read_occupied[3])
   );
 
@@ -521,6 +537,7 @@
     .fetch_crossing (fetch_crossing[4]),
     .fetch_count    (fetch_count[4]),
     .read_data      (read_data[4]),
+    .read_copy      (),
     .read_occupied  (read_occupied[4])
   );
 
@@ -537,6 +554,7 @@
     .fetch_crossing (fetch_crossing[5]),
     .fetch_count    (fetch_count[5]),
     .read_data      (read_data[5]),
+    .read_copy      (),
     .read_occupied  (read_occupied[5])
   );
 
@@ -553,6 +571,7 @@
     .fetch_crossing (fetch_crossing[6]),
     .fetch_count    (fetch_count[6]),
     .read_data      (read_data[6]),
+    .read_copy      (),
     .read_occupied  (read_occupied[6])
   );
 
@@ -569,6 +588,7 @@
     .fetch_crossing (fetch_crossing[7]),
     .fetch_count    (fetch_count[7]),
     .read_data      (read_data[7]),
+    .read_copy      (),
     .read_occupied  (read_occupied[7])
   );
 
@@ -607,13 +627,17 @@
 
   // ROW CONFIGURATION
   // The window constants are copied into the core domain once, so that the
-  // sixteen rows load them from core registers.
+  // sixteen rows load them from core registers. WIN_BASE + WIDE_BASE is summed
+  // on the way, which spares every row's far bound a term.
   logic [2:0]                               row_shift_a;
   logic                                     row_shift_a_en;
   logic [2:0]                               row_shift_b;
   logic                                     row_shift_b_en;
   logic [7:0]                               row_win_base;
   logic [2:0]                               row_win_shift;
+  logic [8:0]                               row_wide_reach;
+  logic [2:0]                               row_wide_shift;
+  logic                                     row_wide_enable;
   logic                                     row_half_match;
   logic [NUM_QUARTERS-1:0][NUM_QUARTERS-1:0] row_neighbors;
 
@@ -624,14 +648,17 @@
     row_shift_b_en <= config_values.shift_b_en;
     row_win_base <= config_values.win_base;
     row_win_shift <= config_values.win_shift;
+    row_wide_reach <= 9'(config_values.win_base) + 9'(config_values.wide_base);
+    row_wide_shift <= config_values.wide_shift;
+    row_wide_enable <= config_values.wide_enable;
     row_half_match <= config_values.half_match;
     row_neighbors <= config_values.neighbors;
   end
 
   // FRAME OFFSETS
-  // Row windows move into each outer quarter's frame by ORIGIN[q] - ORIGIN[o].
-  // The differences are registered here because the origins come from the
-  // register side and feed every row's window stage.
+  // The differences ORIGIN[q] - ORIGIN[o] are registered here because the
+  // origins come from the register side. They feed the frame sums of the
+  // broadcast stage and the selector's position difference.
   logic [NUM_QUARTERS-1:0][NUM_QUARTERS-1:0][13:0] frame_offset;
 
   for (genvar inner = 0; inner < NUM_QUARTERS; inner++) begin : gen_frame_inner
@@ -646,6 +673,46 @@
     end
   end
 
+  // POSITIONS IN THE ROW FRAMES
+  // The rows of inner quarter q compare y + ORIGIN[o] - ORIGIN[q] with bounds
+  // in their own frame. The sum is formed on the way into the broadcast
+  // register, where the read data has slack, so the compare path across the
+  // band holds only the compares.
+  //
+  // Fourteen bits are enough although the sum reaches 10238. A sum above
+  // 8191 wraps to -6146 or less, and every row bound lies between -4607 and
+  // 6141, so no flag changes.
+  //
+  // The sum is split at bit 7 with both upper halves ready before the carry,
+  // which halves the carry path behind the long read wires.
+  localparam int SPLIT = 7;
+
+  logic [NUM_QUARTERS-1:0][NUM_LANES-1:0][FRAME_W-1:0] frame_position;
+
+  for (genvar inner = 0; inner < NUM_QUARTERS; inner++) begin : gen_frame_position
+    for (genvar lane = 0; lane < NUM_LANES; lane++) begin : gen_lane
+      if (inner == lane / 2) begin : gen_same
+        assign frame_position[inner][lane] = FRAME_W'(broadcast_position[lane]);
+      end else begin : gen_other
+        logic [POS_W-1:0]         position;
+        logic [FRAME_W-1:0]       offset;          // ORIGIN[o] - ORIGIN[q]
+        logic [SPLIT:0]           lower;
+        logic [FRAME_W-SPLIT-1:0] upper;
+        logic [FRAME_W-SPLIT-1:0] upper_carry;
+
+        assign position = stub_pos(read_data[NUM_QUARTERS + lane / 2][STUB_W * (lane % 2) +: STUB_W]);
+        assign offset = frame_offset[lane / 2][inner];
+        assign lower = (SPLIT + 1)'(position[SPLIT-1:0]) + (SPLIT + 1)'(offset[SPLIT-1:0]);
+        assign upper = (FRAME_W - SPLIT)'(position[POS_W-1:SPLIT]) + offset[FRAME_W-1:SPLIT];
+        assign upper_carry = (FRAME_W - SPLIT)'(position[POS_W-1:SPLIT]) + offset[FRAME_W-1:SPLIT] + 1'b1;
+
+        always_ff @(posedge broadcast_clk) begin
+          frame_position[inner][lane] <= {lower[SPLIT] ? upper_carry : upper, lower[SPLIT-1:0]};
+        end
+      end
+    end
+  end
+
   // PAIRING ROWS
   for (genvar row = 0; row < NUM_ROWS; row++) begin : gen_row
     localparam int QUARTER = row % NUM_QUARTERS;
@@ -665,15 +732,18 @@
       .shift_b_en     (row_shift_b_en),
       .win_base       (row_win_base),
       .win_shift      (row_win_shift),
+      .wide_reach     (row_wide_reach),
+      .wide_shift     (row_wide_shift),
+      .wide_enable    (row_wide_enable),
       .half_match     (row_half_match),
       .neighbors      (row_neighbors[QUARTER]),
-      .frame_offset   (frame_offset[QUARTER]),
       .inner_stub     (read_data[QUARTER][STUB_W * HALF +: STUB_W]),
       .inner_occupied (read_occupied[QUARTER][HALF]),
-      .outer_position (broadcast_position),
+      .outer_position (frame_position[QUARTER]),
       .outer_half     (broadcast_half),
       .outer_occupied (broadcast_occupied),
-      .flags          (row_flags[row])
+      .flags          (row_flags[row]),
+      .wide_flags     (row_wide_flags[row])
     );
   end
 
@@ -687,10 +757,11 @@
     .phase            (phase),
     .ring_clear       (ring_clear),
     .row_flags        (row_flags),
+    .row_wide_flags   (row_wide_flags),
     .select_crossing  (select_crossing),
     .select_read_cycle(select_read_cycle),
     .select_first_row (select_first_row),
-    .inner_data       (read_data[NUM_QUARTERS-1:0]),
+    .inner_data       (read_copy),
     .inner_occupied   (read_occupied[NUM_QUARTERS-1:0]),
     .outer_position   (broadcast_position),
     .outer_occupied   (broadcast_occupied),
