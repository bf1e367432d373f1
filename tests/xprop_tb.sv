// Four-state check that no control output is unknown after reset.
`timescale 1ns/1ps

module xprop_tb;

  localparam real     PERIOD_NS     = 12.5;
  localparam int      RESET_CYCLES  = 8;     // clk cycles with both resets low
  localparam int      SETTLE_CYCLES = 8;     // four axi_clk edges, until the slave's readies rise
  localparam int      AXI_TIMEOUT   = 64;    // axi_clk cycles
  localparam int      RING_OFFSET   = 4;
  localparam int      SIGNAL_COUNT  = 16;

  // DUT PORTS
  logic          clk;
  logic          axi_clk;
  logic          rst_n;
  logic          axi_rst_n;
  logic          bx_zero;
  logic [7:0]    stub_valid;
  logic [127:0]  stub_data;
  logic [55:0]   stub_bx;
  logic          pair_valid;
  logic          pair_ready;
  logic [47:0]   pair_data;
  logic          s_axi_awvalid;
  logic          s_axi_awready;
  logic [7:0]    s_axi_awaddr;
  logic          s_axi_wvalid;
  logic          s_axi_wready;
  logic [31:0]   s_axi_wdata;
  logic [3:0]    s_axi_wstrb;
  logic          s_axi_bvalid;
  logic          s_axi_bready;
  logic [1:0]    s_axi_bresp;
  logic          s_axi_arvalid;
  logic          s_axi_arready;
  logic [7:0]    s_axi_araddr;
  logic          s_axi_rvalid;
  logic          s_axi_rready;
  logic [31:0]   s_axi_rdata;
  logic [1:0]    s_axi_rresp;
  logic          scan_en;
  logic          test_mode;
  logic [7:0]    scan_in;
  logic [7:0]    scan_out;

  stub_pair_filter dut (
    .clk           (clk),
    .axi_clk       (axi_clk),
    .rst_n         (rst_n),
    .axi_rst_n     (axi_rst_n),
    .bx_zero       (bx_zero),
    .stub_valid    (stub_valid),
    .stub_data     (stub_data),
    .stub_bx       (stub_bx),
    .pair_valid    (pair_valid),
    .pair_ready    (pair_ready),
    .pair_data     (pair_data),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // CLOCKS
  // axi_clk rises on every other rising edge of clk, in the same time step.
  longint cycle;

  initial begin
    clk = 1'b0;
    axi_clk = 1'b0;
    cycle = 0;
    forever begin
      #(PERIOD_NS / 2);
      clk = ~clk;
      if (clk) begin
        axi_clk = ~axi_clk;
        cycle++;
      end
    end
  end

  // WATCH
  // Every control output is sampled in the middle of each clk cycle once the
  // check is armed. Each one keeps its count of unknown cycles and the first.
  string  names [SIGNAL_COUNT] = '{"pair_valid", "s_axi_awready", "s_axi_wready", "s_axi_arready",
                                   "s_axi_bvalid", "s_axi_rvalid", "s_axi_bresp", "s_axi_rresp",
                                   "scan_out[0]", "scan_out[1]", "scan_out[2]", "scan_out[3]",
                                   "scan_out[4]", "scan_out[5]", "scan_out[6]", "scan_out[7]"};
  bit     armed;
  string  stage;
  int     sampled;
  int     unknown [SIGNAL_COUNT];
  string  first_unknown [SIGNAL_COUNT];
  string  last_unknown [SIGNAL_COUNT];
  int     errors;

  function automatic logic [1:0] watched(int index);
    case (index)
      0: return 2'(pair_valid);
      1: return 2'(s_axi_awready);
      2: return 2'(s_axi_wready);
      3: return 2'(s_axi_arready);
      4: return 2'(s_axi_bvalid);
      5: return 2'(s_axi_rvalid);
      6: return s_axi_bresp;
      7: return s_axi_rresp;
      default: return 2'(scan_out[index - 8]);
    endcase
  endfunction

  always @(negedge clk) begin
    if (armed) begin
      sampled++;
      for (int index = 0; index < SIGNAL_COUNT; index++) begin
        logic [1:0] value;
        value = watched(index);
        if ($isunknown(value)) begin
          if (unknown[index] == 0) begin
            first_unknown[index] = $sformatf("cycle %0d (%s)", cycle, stage);
          end
          last_unknown[index] = $sformatf("cycle %0d (%s)", cycle, stage);
          unknown[index]++;
        end
      end
    end
  end

  // Pairs taken while armed show that the traffic reached the output.
  int pairs;

  always @(posedge clk) begin
    if (armed && pair_valid === 1'b1 && pair_ready === 1'b1) begin
      pairs++;
    end
  end

  function automatic void fail(string message);
    errors++;
    $display("ERROR at cycle %0d: %s", cycle, message);
  endfunction

  // DRIVERS
  // Inputs change one nanosecond after a rising edge of clk.
  task automatic next_cycle(int count = 1);
    repeat (count) begin
      @(posedge clk);
      #1.0;
    end
  endtask

  // Waits for the middle of the clk cycle that ends at the next rising edge
  // of axi_clk, where the slave's outputs are settled.
  task automatic before_axi_edge();
    @(negedge clk);
    while (axi_clk !== 1'b0) begin
      @(negedge clk);
    end
  endtask

  task automatic axi_write(logic [7:0] address, logic [31:0] data, logic [1:0] expected);
    bit address_done;
    bit data_done;
    bit answered;

    s_axi_awvalid = 1'b1;
    s_axi_awaddr = address;
    s_axi_wvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hF;
    s_axi_bready = 1'b1;
    address_done = 1'b0;
    data_done = 1'b0;
    answered = 1'b0;
    for (int waited = 0; waited < AXI_TIMEOUT && !answered; waited++) begin
      before_axi_edge();
      address_done |= s_axi_awvalid && s_axi_awready === 1'b1;
      data_done |= s_axi_wvalid && s_axi_wready === 1'b1;
      if (s_axi_bvalid === 1'b1) begin
        answered = 1'b1;
        if (s_axi_bresp !== expected) begin
          fail($sformatf("write of %h to %h answered %b", data, address, s_axi_bresp));
        end
      end
      next_cycle();
      s_axi_awvalid = s_axi_awvalid && !address_done;
      s_axi_wvalid = s_axi_wvalid && !data_done;
    end
    s_axi_bready = 1'b0;
    if (!answered) begin
      fail($sformatf("write to %h not answered in %0d axi_clk cycles", address, AXI_TIMEOUT));
    end
  endtask

  task automatic axi_read(logic [7:0] address, logic [1:0] expected);
    bit address_done;
    bit answered;

    s_axi_arvalid = 1'b1;
    s_axi_araddr = address;
    s_axi_rready = 1'b1;
    address_done = 1'b0;
    answered = 1'b0;
    for (int waited = 0; waited < AXI_TIMEOUT && !answered; waited++) begin
      before_axi_edge();
      address_done |= s_axi_arvalid && s_axi_arready === 1'b1;
      if (s_axi_rvalid === 1'b1) begin
        answered = 1'b1;
        if (s_axi_rresp !== expected) begin
          fail($sformatf("read of %h answered %b", address, s_axi_rresp));
        end
      end
      next_cycle();
      s_axi_arvalid = s_axi_arvalid && !address_done;
    end
    s_axi_rready = 1'b0;
    if (!answered) begin
      fail($sformatf("read of %h not answered in %0d axi_clk cycles", address, AXI_TIMEOUT));
    end
  endtask

  // STUB LANES
  // The crossing of a cycle counts from the bx_zero pulse, two cycles each.
  longint zero_cycle;

  function automatic logic [6:0] crossing_now();
    return 7'((cycle - zero_cycle) / 2);
  endfunction

  task automatic send_stub(int lane, logic [10:0] position, logic [3:0] bend);
    stub_valid[lane] = 1'b1;
    stub_data[16 * lane +: 16] = {position, bend, 1'b0};
    stub_bx[7 * lane +: 7] = crossing_now();
  endtask

  task automatic clear_lanes();
    stub_valid = '0;
  endtask

  // SEQUENCE
  initial begin
    bit failed;

    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    bx_zero = 1'b0;
    stub_valid = '0;
    stub_data = '0;
    stub_bx = '0;
    pair_ready = 1'b0;
    s_axi_awvalid = 1'b0;
    s_axi_awaddr = '0;
    s_axi_wvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_bready = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_araddr = '0;
    s_axi_rready = 1'b0;
    armed = 1'b0;
    sampled = 0;
    pairs = 0;
    errors = 0;
    foreach (unknown[index]) begin
      unknown[index] = 0;
    end

    // RESET
    // Both resets are low from the start, and the logic is in reset from the
    // second edge of each clock.
    stage = "reset";
    next_cycle(4);
    armed = 1'b1;
    next_cycle(RESET_CYCLES - 4);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    stage = "release";
    next_cycle(SETTLE_CYCLES);

    // IDLE
    stage = "idle";
    next_cycle(32);
    pair_ready = 1'b1;
    next_cycle(16);

    // BRING-UP
    stage = "bring-up";
    bx_zero = 1'b1;
    zero_cycle = cycle;
    next_cycle();
    bx_zero = 1'b0;
    axi_read(8'h00, 2'b00);
    axi_read(8'h08, 2'b00);
    axi_write(8'h10, 32'h0000_0000, 2'b00);   // PROJECTION
    axi_write(8'h14, 32'h0000_0210, 2'b00);   // WINDOW, base 16, shift 2
    axi_write(8'h18, 32'h0000_0000, 2'b00);   // ORIGIN_01
    axi_write(8'h1C, 32'h0000_0000, 2'b00);   // ORIGIN_23
    axi_write(8'h20, 32'h0000_0400, 2'b00);   // PT_SCALE
    axi_write(8'h24, 32'h0000_0010, 2'b00);   // PHI_PITCH
    axi_write(8'h28, 32'h0000_0000, 2'b00);   // PHI_ORIGIN_01
    axi_write(8'h2C, 32'h0000_0000, 2'b00);   // PHI_ORIGIN_23
    axi_write(8'h30, 32'h0000_0001, 2'b10);   // spare, refused
    axi_write(8'h04, 32'(RING_OFFSET) << 8 | 32'h1, 2'b00);   // CONTROL, enabled
    next_cycle(4);

    // TRAFFIC
    // A matching inner and outer stub of quarter 0 and an unmatched inner stub
    // of quarter 1 in each of a few crossings, with pair_ready low for a while
    // so that pairs wait at the output.
    stage = "traffic";
    pair_ready = 1'b0;
    for (int crossing = 0; crossing < 6; crossing++) begin
      send_stub(0, 11'(200 + 40 * crossing), 4'(crossing));
      send_stub(4, 11'(203 + 40 * crossing), 4'h0);
      send_stub(1, 11'(500 + 40 * crossing), 4'hF);
      next_cycle();
      clear_lanes();
      next_cycle();
    end
    next_cycle(40);
    repeat (40) begin
      pair_ready = $urandom_range(1);
      next_cycle();
    end
    pair_ready = 1'b1;
    axi_read(8'h40, 2'b00);                    // LATE_COUNT
    axi_read(8'h48, 2'b00);                    // TRUNCATED_COUNT

    // IDLE AGAIN
    stage = "idle after traffic";
    next_cycle(64);
    armed = 1'b0;

    // REPORT
    if (pairs == 0) begin
      fail("no pair left the block, so the traffic never reached the output");
    end
    failed = errors > 0;
    for (int index = 0; index < SIGNAL_COUNT; index++) begin
      if (unknown[index] == 0) begin
        $display("%s known in all %0d cycles", names[index], sampled);
      end else begin
        failed = 1'b1;
        $display("%s UNKNOWN in %0d of %0d cycles, first in %s, last in %s", names[index], unknown[index],
                 sampled, first_unknown[index], last_unknown[index]);
      end
    end
    $display("%0d pairs taken", pairs);
    if (failed) begin
      $error("XPROP FAIL");
    end else begin
      $display("XPROP PASS");
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #(PERIOD_NS * 20000);
    $error("XPROP FAIL: watchdog");
    $finish;
  end

endmodule
