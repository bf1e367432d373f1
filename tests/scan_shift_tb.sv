// Scan shift test of the scan-inserted netlist through all eight chains.
`timescale 1ns/1ps

module scan_shift_tb;

  `include "scan_chains.svh"

  localparam real PERIOD_NS     = 40.0;
  localparam int  WALKING_BITS  = 128;  // a walking one, then a walking zero
  localparam int  SINGLE_CYCLES = 64;   // cycles with one clock stopped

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

  // The SRAM model reports every access unless told otherwise.
  defparam dut.\u_bank_0.u_sram.u_macro .VERBOSE = 0;
  defparam dut.\u_bank_1.u_sram.u_macro .VERBOSE = 0;
  defparam dut.\u_bank_2.u_sram.u_macro .VERBOSE = 0;
  defparam dut.\u_bank_3.u_sram.u_macro .VERBOSE = 0;
  defparam dut.\u_bank_4.u_sram.u_macro .VERBOSE = 0;
  defparam dut.\u_bank_5.u_sram.u_macro .VERBOSE = 0;
  defparam dut.\u_bank_6.u_sram.u_macro .VERBOSE = 0;
  defparam dut.\u_bank_7.u_sram.u_macro .VERBOSE = 0;

  // PATTERNS
  int longest;
  int total_cycles;
  bit pattern [CHAIN_COUNT][$];

  function automatic void make_patterns();
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      logic [15:0] lfsr = 16'hACE1 ^ 16'(chain * 16'h1F35);
      for (int index = 0; index <= total_cycles; index++) begin
        if (index < WALKING_BITS / 2) begin
          pattern[chain].push_back(index % 8 == (index / 8 + chain) % 8);
        end else if (index < WALKING_BITS) begin
          pattern[chain].push_back(index % 8 != (index / 8 + chain) % 8);
        end else begin
          lfsr = {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
          pattern[chain].push_back(lfsr[0]);
        end
      end
    end
  endfunction

  // CHAIN STATE
  int    shifts [CHAIN_COUNT];
  int    checked [CHAIN_COUNT];
  int    misses [CHAIN_COUNT];
  string first_miss [CHAIN_COUNT];

  // Once a chain is full, the bit at scan_out must be the one driven exactly
  // its length of shifts earlier. A chain whose clock is stopped must hold it.
  task automatic check_outputs();
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      int index = shifts[chain] - CHAIN_LENGTH[chain];
      if (index < 0) begin
        continue;
      end
      if (scan_out[chain] !== 1'(pattern[chain][index])) begin
        if (misses[chain] == 0) begin
          first_miss[chain] = $sformatf("bit %0d after %0d shifts is %b, expected %b",
                                        index, shifts[chain], scan_out[chain], pattern[chain][index]);
        end
        misses[chain]++;
      end
      checked[chain]++;
    end
  endtask

  // One cycle of 40 ns: scan_in is set, scan_out is compared just before the
  // rising edge, and then the running clocks pulse.
  task automatic shift_cycle(bit core, bit axi);
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      scan_in[chain] = pattern[chain][shifts[chain]];
    end
    #(PERIOD_NS / 2 - 1.0);
    check_outputs();
    #1.0;
    clk = core;
    axi_clk = axi;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      if (CHAIN_ON_AXI_CLK[chain] ? axi : core) begin
        shifts[chain]++;
      end
    end
    #(PERIOD_NS / 2);
    clk = 1'b0;
    axi_clk = 1'b0;
  endtask

  // STIMULUS
  // test_mode passes the reset pins straight to the clear pins, so both stay
  // high. scan_en is also the test enable of every clock gate, and the gated
  // registers shift only while it is high.
  initial begin
    bit failed;
    string clock_name;

    clk = 1'b0;
    axi_clk = 1'b0;
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    scan_en = 1'b1;
    test_mode = 1'b1;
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

    longest = 0;
    foreach (CHAIN_LENGTH[chain]) begin
      longest = CHAIN_LENGTH[chain] > longest ? CHAIN_LENGTH[chain] : longest;
      shifts[chain] = 0;
      checked[chain] = 0;
      misses[chain] = 0;
    end
    total_cycles = 2 * longest + 4 * SINGLE_CYCLES;
    make_patterns();
    #(PERIOD_NS / 2);

    // FILL
    for (int cycle = 0; cycle < longest + SINGLE_CYCLES; cycle++) begin
      shift_cycle(1'b1, 1'b1);
    end

    // ONE CLOCK AT A TIME
    // With every chain full, each clock is stopped in turn, so that a flop on
    // the wrong clock drops or repeats a bit that is checked later.
    for (int cycle = 0; cycle < SINGLE_CYCLES; cycle++) begin
      shift_cycle(1'b1, 1'b0);
    end
    for (int cycle = 0; cycle < SINGLE_CYCLES; cycle++) begin
      shift_cycle(1'b0, 1'b1);
    end

    // EMPTY
    for (int cycle = 0; cycle < longest + SINGLE_CYCLES / 4; cycle++) begin
      shift_cycle(1'b1, 1'b1);
    end
    check_outputs();

    // REPORT
    failed = 1'b0;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      clock_name = CHAIN_ON_AXI_CLK[chain] ? "axi_clk" : "clk";
      if (misses[chain] == 0 && checked[chain] > CHAIN_LENGTH[chain] + WALKING_BITS) begin
        $display("chain %0d  %7s %5d flops  pass  %0d bits, each after exactly %0d shifts",
                 chain, clock_name, CHAIN_LENGTH[chain], checked[chain], CHAIN_LENGTH[chain]);
      end else begin
        failed = 1'b1;
        $display("chain %0d  %7s %5d flops  FAIL  %0d of %0d bits wrong, first: %s",
                 chain, clock_name, CHAIN_LENGTH[chain], misses[chain], checked[chain], first_miss[chain]);
      end
    end
    if (failed) begin
      $error("SCAN SHIFT FAIL");
    end else begin
      $display("SCAN SHIFT PASS");
    end
    $finish;
  end

endmodule
