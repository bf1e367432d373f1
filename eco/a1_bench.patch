diff -ruN a/model/spf_model_pkg.sv b/model/spf_model_pkg.sv
--- a/model/spf_model_pkg.sv
+++ b/model/spf_model_pkg.sv
@@ -22,7 +22,7 @@
   localparam bit [7:0] ADDR_MISALIGN      = 8'h54;
   localparam bit [7:0] ADDR_UNSERVED      = 8'h58;
 
-  localparam bit [31:0] ID_VALUE        = 32'h5350_4600;
+  localparam bit [31:0] ID_VALUE        = 32'h5350_4602;
   localparam bit [31:0] CONTROL_RESET   = 32'h0000_4000;
   localparam bit [31:0] NEIGHBORS_RESET = 32'h0000_CE73;
 
@@ -44,6 +44,13 @@
   localparam int SLOTS         = 4;
   localparam int READ_LEAD     = 2;    // cycle 0 of a read follows the first cycle of its crossing by two cycles
 
+  // Fate of one stub
+  localparam int STUB_IGNORED  = 0;
+  localparam int STUB_STORED   = 1;
+  localparam int STUB_LATE     = 2;
+  localparam int STUB_EXCESS   = 3;
+  localparam int STUB_MASKED   = 4;
+
   typedef enum int {
     KIND_NONE,
     KIND_ID,
@@ -131,7 +138,7 @@
         known[index] = '0;
       end
       define_register(ADDR_ID,            KIND_ID,       32'hFFFF_FFFF);
-      define_register(ADDR_CONTROL,       KIND_CONTROL,  32'h0000_7F03);
+      define_register(ADDR_CONTROL,       KIND_CONTROL,  32'h00FF_7F03);
       define_register(ADDR_STATUS,        KIND_STATUS,   32'h0000_0003);
       define_register(ADDR_NEIGHBORS,     KIND_CONSTANT, 32'h0000_FFFF);
       define_register(ADDR_PROJECTION,    KIND_CONSTANT, 32'h0000_00FF);
@@ -178,6 +185,10 @@
       return int'(value[ADDR_CONTROL >> 2][14:8]);
     endfunction
 
+    function bit [7:0] lane_mask();
+      return value[ADDR_CONTROL >> 2][23:16];
+    endfunction
+
     function bit neighbor(int inner_quarter, int outer_quarter);
       return value[ADDR_NEIGHBORS >> 2][4 * inner_quarter + outer_quarter];
     endfunction
@@ -366,6 +377,12 @@
       return taken;
     endfunction
 
+    // Takes back the stub stored last on a lane for a crossing
+    function void unstore(int lane, int crossing);
+      if (count[lane][crossing] > 0)
+        count[lane][crossing]--;
+    endfunction
+
     function spf_crossing_stubs take(int crossing);
       spf_crossing_stubs stubs;
       stubs = new();
@@ -510,6 +527,14 @@
     longint       zero_cycle;
     spf_read      interrupted;   // read of the old alignment that a misaligned bx_zero catches at its start
 
+    // Stubs of the last cycle judged, and what became of each
+    longint       last_cycle;
+    bit [7:0]     last_valid;
+    bit [127:0]   last_data;
+    bit [55:0]    last_bx;
+    int           last_fate[8];
+    int           masked;        // stubs dropped on masked lanes
+
     function new();
       registers = new();
       ring = new();
@@ -517,6 +542,8 @@
       aligned = 1'b0;
       zero_cycle = 0;
       interrupted = null;
+      last_cycle = -1;
+      masked = 0;
     endfunction
 
     function void core_reset();
@@ -538,14 +565,47 @@
       return int'((t - zero_cycle) % 2);
     endfunction
 
-    // Stores one stub, or counts it as late or excess
-    function void present_stub(longint t, int lane, bit [15:0] stub, int bx);
+    // Stores one stub, or counts it as late or excess. A masked lane's stub is ignored.
+    function int present_stub(longint t, int lane, bit [15:0] stub, int bx);
       if (!aligned || !registers.enable())
-        return;
-      if (crossing_age(crossing_of(t), bx) > registers.ring_offset() - 2)
+        return STUB_IGNORED;
+      if (registers.lane_mask()[lane]) begin
+        masked++;
+        return STUB_MASKED;
+      end
+      if (crossing_age(crossing_of(t), bx) > registers.ring_offset() - 2) begin
         counters.add(LATE, 1);
-      else if (ring.store(lane, bx, stub) < 0)
+        return STUB_LATE;
+      end
+      if (ring.store(lane, bx, stub) < 0) begin
         counters.add(EXCESS, 1);
+        return STUB_EXCESS;
+      end
+      return STUB_STORED;
+    endfunction
+
+    // A mask written at the edge that ends cycle t already judges the stubs of cycle t, which the model
+    // took before the write. The stub of each lane whose bit changed is taken back and judged again.
+    // Its crossing is not read before the next cycle, so nothing else has seen it.
+    function void mask_written(longint t, bit [7:0] old_mask);
+      bit [7:0] new_mask;
+      new_mask = registers.lane_mask();
+      if (t != last_cycle)
+        return;
+      for (int lane = 0; lane < 8; lane++) begin
+        int bx;
+        if (!last_valid[lane] || new_mask[lane] == old_mask[lane])
+          continue;
+        bx = int'(last_bx[7 * lane +: 7]);
+        case (last_fate[lane])
+          STUB_STORED: ring.unstore(lane, bx);
+          STUB_LATE:   counters.add(LATE, -1);
+          STUB_EXCESS: counters.add(EXCESS, -1);
+          STUB_MASKED: masked--;
+          default: ;
+        endcase
+        last_fate[lane] = present_stub(t, lane, last_data[16 * lane +: 16], bx);
+      end
     endfunction
 
     // Returns the read whose cycle 0 is t + 2, or null
@@ -585,9 +645,13 @@
       end
 
       // STUBS
+      last_cycle = t;
+      last_valid = valid;
+      last_data = data;
+      last_bx = bx;
       for (int lane = 0; lane < 8; lane++)
-        if (valid[lane])
-          present_stub(t, lane, data[16 * lane +: 16], int'(bx[7 * lane +: 7]));
+        last_fate[lane] = valid[lane] ? present_stub(t, lane, data[16 * lane +: 16], int'(bx[7 * lane +: 7]))
+                                      : STUB_IGNORED;
 
       // READ
       if (!aligned || !registers.enable() || phase_of(t) != 0)
@@ -613,10 +677,14 @@
     spf_ring ring;
     spf_crossing_stubs stubs;
     spf_read read;
+    spf_model model;
     bit enable_set;
     int cleared;
+    bit misaligned;
     bit [31:0] data;
     bit [31:0] mask;
+    bit [127:0] stubs_in;
+    bit [55:0] bx_in;
     errors = 0;
 
     // PT RECIPROCAL
@@ -720,6 +788,43 @@
       if (read.pairs[0] != spf_pkg::pack_pair(7'd23, 2'd3, 2'd2, 2'd3, 2'd0, 11'd504, 12'd0, 9'h101, 1'b0)) errors++;
       if (read.pairs[1] != spf_pkg::pack_pair(7'd23, 2'd3, 2'd0, 2'd3, 2'd0, 11'd500, 12'd0, 9'd255, 1'b0)) errors++;
     end
+
+    // LANE MASK
+    registers = new();
+    if (registers.write(ADDR_CONTROL, 32'hFFFF_FFFF, 4'b0100, 1'b0, enable_set, cleared) != RESP_OKAY
+        || registers.get(ADDR_CONTROL) != 32'h00FF_4000) errors++;
+    if (registers.write(ADDR_CONTROL, 32'h005A_0001, 4'b0110, 1'b0, enable_set, cleared) != RESP_SLVERR
+        || registers.lane_mask() != 8'hFF) errors++;
+    if (registers.write(ADDR_CONTROL, 32'h0011_0801, 4'b0111, 1'b0, enable_set, cleared) != RESP_OKAY
+        || registers.get(ADDR_CONTROL) != 32'h0011_0801) errors++;
+    registers.axi_reset();
+    if (registers.lane_mask() != 8'h00) errors++;
+
+    // Offset 8, aligned in cycle 0. Cycle 1 brings a stub for crossing 0 on lanes 0 and 4 and a late one
+    // on lane 1. A mask of lanes 0 and 1 written at the edge that ends cycle 1 takes back the store and
+    // the late count, and clearing it again judges both stubs afresh.
+    model = new();
+    void'(model.registers.write(ADDR_CONTROL, 32'h0000_0801, 4'hF, 1'b0, enable_set, cleared));
+    void'(model.cycle(0, 1'b1, 8'h00, '0, '0, misaligned));
+    stubs_in = '0;
+    bx_in = '0;
+    stubs_in[15:0] = make_stub(300, 0, 0);
+    stubs_in[31:16] = make_stub(310, 0, 0);
+    stubs_in[79:64] = make_stub(302, 0, 0);
+    bx_in[13:7] = 7'd100;
+    void'(model.cycle(1, 1'b0, 8'h13, stubs_in, bx_in, misaligned));
+    if (model.ring.stored() != 2 || model.counters.low[LATE] != 1) errors++;
+    void'(model.registers.write(ADDR_CONTROL, 32'h0003_0000, 4'b0100, 1'b0, enable_set, cleared));
+    model.mask_written(1, 8'h00);
+    if (model.ring.stored() != 1 || model.ring.count[4][0] != 1 || model.counters.low[LATE] != 0) errors++;
+    void'(model.registers.write(ADDR_CONTROL, 32'h0000_0000, 4'b0100, 1'b0, enable_set, cleared));
+    model.mask_written(1, 8'h03);
+    if (model.ring.stored() != 2 || model.ring.count[0][0] != 1 || model.counters.low[LATE] != 1) errors++;
+    // A write one cycle later leaves cycle 1 as it was judged
+    void'(model.cycle(2, 1'b0, 8'h00, '0, '0, misaligned));
+    void'(model.registers.write(ADDR_CONTROL, 32'h0001_0000, 4'b0100, 1'b0, enable_set, cleared));
+    model.mask_written(2, 8'h00);
+    if (model.ring.stored() != 2 || model.counters.low[LATE] != 1) errors++;
     return errors;
   endfunction
 
diff -ruN a/tb/spf_tb.sv b/tb/spf_tb.sv
--- a/tb/spf_tb.sv
+++ b/tb/spf_tb.sv
@@ -180,6 +180,9 @@
   int            span_inside;         // reads in a write's span whose pairs the write changes
   int            span_after;          // reads after the span, predicted again with the new value
 
+  // LANE MASK
+  int            mask_writes;         // writes that changed LANE_MASK
+
   // REPORTING
   function automatic void fail(string message);
     errors++;
@@ -206,6 +209,8 @@
     if (span_writes > 0)
       $display("pairing writes while pairing runs %0d, reads in their spans %0d (%0d gave the old value's pairs, %0d the new value's), reads after them predicted again %0d",
                span_writes, span_inside, board.span_old, board.span_new, span_after);
+    if (mask_writes > 0)
+      $display("lane mask changed %0d times, %0d stubs dropped on masked lanes", mask_writes, model.masked);
     if (errors == 0)
       $display("BENCH PASS");
     else
@@ -726,11 +731,14 @@
   // The register side enters reset at the edge after this cycle, or in this cycle when the pin acts
   // directly
   function automatic void apply_axi_reset();
+    bit [7:0] mask_before;
     if (cycle != (axi_direct ? axi_enter : axi_enter - 1) || axi_enter <= 3)
       return;
     if (model.registers.enable())
       mark_uncertain(axi_enter - 8, axi_enter + 8);
+    mask_before = model.registers.lane_mask();
     model.axi_reset();
+    model.mask_written(cycle, mask_before);
   endfunction
 
   // AXI MASTER
@@ -898,11 +906,17 @@
     int cleared;
     bit [31:0] neighbors_before;
     bit half_before;
+    bit [7:0] mask_before;
     state = core_state(edge_number);
     enabled_before = model.registers.enable();
     neighbors_before = model.registers.get(ADDR_NEIGHBORS);
     half_before = model.registers.half_match();
+    mask_before = model.registers.lane_mask();
     op.expected_resp = model.registers.write(op.address, op.data, op.strobe, state == 1, enable_set, cleared);
+    if (model.registers.lane_mask() != mask_before) begin
+      mask_writes++;
+      model.mask_written(edge_number - 1, mask_before);
+    end
     if (enabled_before && model.registers.enable() && state == 0 && model.aligned
         && (model.registers.get(ADDR_NEIGHBORS) != neighbors_before || model.registers.half_match() != half_before))
       respan(edge_number);
@@ -1155,11 +1169,12 @@
       hold_until = cycle + cycles;
   endtask
 
-  // CONTROL changes are kept clear of stubs, which the enable edge would judge either way
+  // CONTROL changes are kept clear of stubs, which the enable edge would judge either way. The strobes
+  // leave out the lane mask.
   task automatic write_control(bit enable, bit half, int offset);
     hold_stubs(400);
     run_cycles(4);
-    axi_write(ADDR_CONTROL, {17'b0, 7'(offset), 6'b0, half, enable});
+    axi_write(ADDR_CONTROL, {17'b0, 7'(offset), 6'b0, half, enable}, 4'b0011);
     hold_until = cycle + 4;
     run_cycles(4);
   endtask
@@ -2417,7 +2432,7 @@
     int stale_drops;
 
     // RESET VALUES
-    check_read(ADDR_ID, 32'h5350_4600);
+    check_read(ADDR_ID, ID_VALUE);
     check_read(ADDR_CONTROL, 32'h0000_4000);
     check_read(ADDR_NEIGHBORS, 32'h0000_CE73);
     check_read(ADDR_STATUS, 32'h0000_0000);
@@ -2437,7 +2452,7 @@
     end
     axi_write(ADDR_CONTROL, 32'hFFFF_FFFF);
     axi_write(ADDR_CONTROL, 32'hFFFF_FE02);
-    check_read(ADDR_CONTROL, 32'h0000_7E02);
+    check_read(ADDR_CONTROL, 32'h00FF_7E02);
     axi_write(ADDR_CONTROL, 32'h0000_0200);
     check_read(ADDR_CONTROL, 32'h0000_0200);
 
@@ -2828,6 +2843,343 @@
     drain_and_check();
   endtask
 
+  // LANE MASK
+  task automatic control_write(bit [31:0] data, bit [3:0] strobe, bit [1:0] resp);
+    spf_axi_op op;
+    op = new(1'b1, ADDR_CONTROL, data, strobe);
+    queue_write(op);
+    wait_op(op);
+    if (op.resp != resp)
+      fail($sformatf("CONTROL write of %08h with strobes %b gave %b, expected %b", data, strobe, op.resp, resp));
+  endtask
+
+  task automatic write_mask(bit [7:0] mask);
+    control_write({8'b0, mask, 16'b0}, 4'b0100, RESP_OKAY);
+  endtask
+
+  // Each strobe pattern, refused writes and a read beside a write, with the block unaligned, so ENABLE
+  // may change freely
+  task automatic mask_readback();
+    spf_axi_op write_op;
+    spf_axi_op read_op;
+
+    // STROBES
+    control_write(32'hFFA5_FFFF, 4'b0100, RESP_OKAY);
+    check_read(ADDR_CONTROL, 32'h00A5_0800);
+    control_write(32'hFF5A_0A02, 4'b1011, RESP_OKAY);
+    check_read(ADDR_CONTROL, 32'h00A5_0A02);
+    control_write(32'h003C_0C02, 4'b0111, RESP_OKAY);
+    check_read(ADDR_CONTROL, 32'h003C_0C02);
+    control_write(32'hFFC3_8C02, 4'b1111, RESP_OKAY);
+    check_read(ADDR_CONTROL, 32'h00C3_0C02);
+    control_write(32'h0000_0000, 4'b0000, RESP_OKAY);
+    control_write(32'h0000_0000, 4'b1000, RESP_OKAY);
+    check_read(ADDR_CONTROL, 32'h00C3_0C02);
+
+    // REFUSED WRITES
+    // Offsets 0 and 127, and an offset change while enabled, leave the mask as it was
+    control_write(32'h005A_0000, 4'b0110, RESP_SLVERR);
+    control_write(32'h005A_7F00, 4'b0110, RESP_SLVERR);
+    control_write(32'h005A_0000, 4'b1111, RESP_SLVERR);
+    check_read(ADDR_CONTROL, 32'h00C3_0C02);
+    control_write(32'h0000_0C01, 4'b0011, RESP_OKAY);
+    control_write(32'h005A_0D01, 4'b0110, RESP_SLVERR);
+    control_write(32'h005A_0D01, 4'b1111, RESP_SLVERR);
+    check_read(ADDR_CONTROL, 32'h00C3_0C01);
+    control_write(32'hFF81_FFFF, 4'b0100, RESP_OKAY);
+    check_read(ADDR_CONTROL, 32'h0081_0C01);
+
+    // A read taken with a write returns the mask from before it
+    write_op = new(1'b1, ADDR_CONTROL, 32'h0018_0000, 4'b0100);
+    read_op = new(1'b0, ADDR_CONTROL, '0, '0);
+    write_queue.push_back(write_op);
+    read_queue.push_back(read_op);
+    wait_op(write_op);
+    wait_op(read_op);
+    if (write_op.taken_edge != read_op.taken_edge)
+      fail("bench: the CONTROL read and write were not taken together");
+    if (read_op.rdata != 32'h0081_0C01)
+      fail($sformatf("CONTROL read with a mask write gave %08h, expected the old value 00810c01", read_op.rdata));
+    check_read(ADDR_CONTROL, 32'h0018_0C01);
+    control_write(32'h0000_0C00, 4'b1111, RESP_OKAY);
+    control_write(32'h0000_0800, 4'b0011, RESP_OKAY);
+    check_read(ADDR_CONTROL, 32'h0000_0800);
+  endtask
+
+  // One crossing with five stubs and a late one on the masked lane and on the other lane of its quarter,
+  // each inside the other's windows. Only the open lane stores four, and it counts one late and one
+  // excess stub.
+  task automatic mask_alone_case(int lane);
+    longint absolute;
+    int     bx;
+    int     partner;
+    int     x;
+    partner = lane ^ 4;
+    write_mask(8'(1 << lane));
+    clear_counters();
+    absolute = absolute_now() + 2;
+    bx = int'(absolute % RING_DEPTH);
+    x = random.range(200, 1800);
+    for (int index = 0; index < 5; index++) begin
+      push_stub(lane, make_stub(x + index, 0, 0), bx, crossing_start(absolute), 1'b0);
+      push_stub(partner, make_stub(x + 3 + index, 0, 0), bx, crossing_start(absolute), 1'b0);
+    end
+    push_stub(lane, make_stub(x, 0, 0), (bx + 64) % RING_DEPTH, crossing_start(absolute), 1'b0);
+    push_stub(partner, make_stub(x, 0, 0), (bx + 64) % RING_DEPTH, crossing_start(absolute), 1'b0);
+    while (absolute_now() < absolute + model.registers.ring_offset() + 8)
+      tick();
+    drain_and_check();
+    check_read(ADDR_LATE, 32'd1);
+    check_read(ADDR_EXCESS, 32'd1);
+
+    // Light random traffic on every lane
+    traffic = TRAFFIC_RANDOM;
+    traffic_crossings = 12;
+    while (traffic_crossings > 0)
+      tick();
+    drain_and_check();
+  endtask
+
+  // A mask write taken at edge E judges the stubs of cycle E - 1 on. The lane brings four stubs of one
+  // crossing in cycles E - 3 to E and a late stub in cycles E - 4 and E + 1, so it stores the first two
+  // when the write masks it and the last two when the write opens it, in slots 0 and 1 either way, and
+  // counts one of the late stubs. The other lane of the quarter holds stubs that pair with each of the
+  // four in a slot of its own.
+  task automatic mask_edge_case(int lane, bit masking);
+    longint    edge_number;
+    int        bx;
+    int        late_bx;
+    int        partner;
+    int        x[4];
+    spf_axi_op op;
+    axi_idle();
+    while (cycle % 2 != 0 || !lanes_empty())
+      tick();
+    edge_number = cycle + 9;
+    bx = model.crossing_of(edge_number - 3);
+    late_bx = (bx + 64) % RING_DEPTH;
+    partner = lane ^ 4;
+    foreach (x[index])
+      x[index] = 150 + 450 * index + random.range(0, 100);
+    push_stub(lane, make_stub(x[0], 0, 0), late_bx, edge_number - 4, 1'b1);
+    if (lane < 4) begin
+      // Inner slots 0 and 1 hold rows q and q + 4. Outer stubs in word 0 match x0 and x1, in word 1 x2 and x3.
+      for (int index = 0; index < 4; index++) begin
+        push_stub(lane, make_stub(x[index], 0, 0), bx, edge_number - 3 + index, 1'b1);
+        push_stub(partner, make_stub(x[index] + 2, 0, 0), bx, edge_number - 3, 1'b0);
+      end
+    end
+    else begin
+      // Inner stubs at x0 and x1, and outer stubs that match them in turn at two distances
+      push_stub(partner, make_stub(x[0], 0, 0), bx, edge_number - 3, 1'b0);
+      push_stub(partner, make_stub(x[1], 0, 0), bx, edge_number - 3, 1'b0);
+      for (int index = 0; index < 4; index++)
+        push_stub(lane, make_stub(x[index % 2] + 2 + 3 * (index / 2), 0, 0), bx, edge_number - 3 + index, 1'b1);
+    end
+    push_stub(lane, make_stub(x[1], 0, 0), late_bx, edge_number + 1, 1'b1);
+    while (cycle < edge_number - 3)
+      tick();
+    op = new(1'b1, ADDR_CONTROL, {8'b0, masking ? 8'(1 << lane) : 8'h00, 16'b0}, 4'b0100);
+    write_queue.push_back(op);
+    wait_op(op);
+    if (op.taken_edge != edge_number)
+      fail($sformatf("bench: the mask write was taken at edge %0d, not %0d", op.taken_edge, edge_number));
+    while (cycle < edge_number + 2)
+      tick();
+    if (model.ring.count[lane][bx] != 2)
+      fail($sformatf("bench: the model stored %0d stubs of lane %0d around the mask write, not 2",
+                     model.ring.count[lane][bx], lane));
+    while (cycle < edge_number + 2 * (model.registers.ring_offset() + 8))
+      tick();
+  endtask
+
+  // Quarters tile the common frame with a small pT scale, so the pair words tell the outer positions apart
+  task automatic test_mask();
+    longint    leave;
+    bit [7:0]  mask;
+    bit [31:0] data;
+    bit [1:0]  resp;
+    spf_axi_op write_op;
+    spf_axi_op read_op;
+    int        offset;
+    int        expected;
+    int        received;
+    offset = 8;
+
+    // READBACK AND ID
+    check_read(ADDR_ID, 32'h5350_4602);
+    check_read(ADDR_CONTROL, 32'h0000_4000);
+    configure_standard(offset, 1'b0);
+    axi_write(ADDR_PT_SCALE, 32'h0000_0200);
+    mask_readback();
+
+    // EACH LANE MASKED ALONE
+    align();
+    write_control(1'b1, 1'b0, offset);
+    use_light_profile();
+    light_traffic = 1'b1;
+    lossless = 1'b1;
+    for (int lane = 0; lane < 8; lane++)
+      mask_alone_case(lane);
+    drain_and_check();
+
+    // WRITES IN MID-CROSSING
+    // Each lane masked and opened again, with the write edge on both phases of a crossing
+    write_mask(8'h00);
+    clear_counters();
+    for (int parity = 0; parity < 2; parity++) begin
+      if (parity == 1) begin
+        drain();
+        align(1'b1);
+      end
+      for (int lane = 0; lane < 8; lane++) begin
+        mask_edge_case(lane, 1'b1);
+        mask_edge_case(lane, 1'b0);
+      end
+    end
+    drain_and_check();
+    check_read(ADDR_LATE, 32'd32);
+    check_read(ADDR_EXCESS, 32'd0);
+
+    // WRITES IN MID-TRAFFIC
+    // Random masks at random times, by the mask byte alone or with the bytes of ENABLE and the offset,
+    // under traffic with more late and excess stubs
+    clear_counters();
+    late_percent = 20;
+    excess_percent = 10;
+    traffic = TRAFFIC_RANDOM;
+    traffic_crossings = 160;
+    while (traffic_crossings > 0) begin
+      run_cycles(random.range(2, 24));
+      mask = 8'(random.next() & random.next());
+      if (random.chance(50))
+        write_mask(mask);
+      else
+        control_write({8'b0, mask, 1'b0, 7'(offset), 6'b0, 1'b0, 1'b1}, 4'b0111, RESP_OKAY);
+    end
+    drain_and_check();
+
+    // ALL EIGHT LANES MASKED
+    write_mask(8'hFF);
+    clear_counters();
+    expected = board.pairs_expected;
+    traffic = TRAFFIC_RANDOM;
+    traffic_crossings = 40;
+    while (traffic_crossings > 0)
+      tick();
+    drain_and_check();
+    for (int counter = 0; counter < NUM_COUNTERS; counter++)
+      check_read(ADDR_LATE + 8'(4 * counter), 32'h0);
+    if (board.pairs_expected != expected)
+      fail("bench: the model expects pairs with every lane masked");
+    use_light_profile();
+
+    // CORE RESET
+    // The mask stays. The first stubs taken after the release come with the bx_zero that aligns the
+    // block, and the masked lanes 0 and 7 drop theirs, so of three quarters only quarter 1 pairs.
+    write_mask(8'h81);
+    traffic_crossings = 100000;
+    run_cycles(120);
+    while (cycle % 2 != 1)
+      tick();
+    rst_n_request = 1'b0;
+    run_cycles(12);
+    check_read(ADDR_CONTROL, 32'h0081_0801);
+    traffic_crossings = 0;
+    foreach (lane_queue[lane])
+      lane_queue[lane].delete();
+    while (cycle % 2 != 1)
+      tick();
+    rst_n_request = 1'b1;
+    tick();
+    leave = core_leave;
+    bx_zero_cycles.push_back(leave);
+    push_stub(0, make_stub(1200, 0, 0), 0, leave, 1'b1);
+    push_stub(4, make_stub(1202, 0, 0), 0, leave, 1'b1);
+    push_stub(1, make_stub(800, 0, 0), 0, leave, 1'b1);
+    push_stub(5, make_stub(803, 0, 0), 0, leave, 1'b1);
+    push_stub(3, make_stub(500, 0, 0), 0, leave, 1'b1);
+    push_stub(7, make_stub(501, 0, 0), 0, leave, 1'b1);
+    push_stub(2, make_stub(40, 0, 0), 0, leave - 1, 1'b1);
+    push_stub(6, make_stub(41, 0, 0), 0, leave - 1, 1'b1);
+    received = board.pairs_received;
+    run_cycles(2 * offset + 24);
+    if (board.pairs_received != received + 1)
+      fail($sformatf("%0d pairs after the core reset, expected the pair of quarter 1 alone", board.pairs_received - received));
+    check_read(ADDR_CONTROL, 32'h0081_0801);
+    traffic_crossings = 40;
+    while (traffic_crossings > 0)
+      tick();
+    drain_and_check();
+
+    // REGISTER-SIDE RESET
+    // The mask returns to 0. A write and a read of CONTROL held through the reset are the first
+    // transfers taken, and the read returns the reset value.
+    write_mask(8'h3C);
+    traffic_crossings = 40;
+    while (traffic_crossings > 0)
+      tick();
+    drain();
+    axi_idle();
+    while (cycle % 2 != 1)
+      tick();
+    hold_stubs(20);
+    run_cycles(5);
+    axi_rst_n_request = 1'b0;
+    run_cycles(8);
+    write_op = new(1'b1, ADDR_CONTROL, 32'h00C3_0000, 4'b0100);
+    read_op = new(1'b0, ADDR_CONTROL, '0, '0);
+    write_queue.push_back(write_op);
+    read_queue.push_back(read_op);
+    run_cycles(20);
+    while (cycle % 2 != 1)
+      tick();
+    axi_rst_n_request = 1'b1;
+    tick();
+    leave = axi_leave;
+    wait_op(write_op);
+    wait_op(read_op);
+    if (write_op.taken_edge != leave + 4 || read_op.taken_edge != leave + 4)
+      fail($sformatf("CONTROL transfers held through the register-side reset taken at edges %0d and %0d, expected %0d",
+                     write_op.taken_edge, read_op.taken_edge, leave + 4));
+    if (read_op.rdata != CONTROL_RESET)
+      fail($sformatf("CONTROL read first after the register-side reset gave %08h, expected %08h", read_op.rdata,
+                     CONTROL_RESET));
+    check_read(ADDR_CONTROL, 32'h00C3_4000);
+    write_control(1'b1, 1'b0, offset);
+    check_read(ADDR_CONTROL, 32'h00C3_0801);
+    traffic_crossings = 40;
+    while (traffic_crossings > 0)
+      tick();
+    drain_and_check();
+
+    // A second register-side reset, after which only ENABLE and the offset are written, opens every lane
+    axi_idle();
+    while (cycle % 2 != 1)
+      tick();
+    hold_stubs(20);
+    run_cycles(5);
+    axi_rst_n_request = 1'b0;
+    run_cycles(8);
+    while (cycle % 2 != 1)
+      tick();
+    axi_rst_n_request = 1'b1;
+    run_cycles(8);
+    write_control(1'b1, 1'b0, offset);
+    check_read(ADDR_CONTROL, 32'h0000_0801);
+    traffic_crossings = 40;
+    while (traffic_crossings > 0)
+      tick();
+    drain_and_check();
+    axi_read(ADDR_ID, data, resp);
+    if (data != 32'h5350_4602 || resp != RESP_OKAY)
+      fail($sformatf("ID reads %08h (%b) at the end of the run", data, resp));
+    if (board.missing_high != 0)
+      fail($sformatf("%0d pairs lost without back-pressure", board.missing_high));
+    if (model.masked < 200)
+      fail($sformatf("bench: only %0d stubs came on masked lanes", model.masked));
+  endtask
+
   // CHANGES OF THE READ SCHEDULE
   // Records age from their own read, whatever ENABLE, the ring offset, the register-side reset or the
   // alignment do while they wait, and a stub presented with a misaligned bx_zero is stored by the new
@@ -3128,6 +3480,7 @@
     span_writes = 0;
     span_inside = 0;
     span_after = 0;
+    mask_writes = 0;
     traffic = TRAFFIC_OFF;
     traffic_crossings = 0;
     traffic_first = -1;
@@ -3196,6 +3549,7 @@
       "bx_zero":   test_bx_zero();
       "registers": test_registers();
       "output":    test_output();
+      "mask":      test_mask();
       "schedule":  test_schedule();
       default:     fail($sformatf("unknown test %s", test_name));
     endcase
