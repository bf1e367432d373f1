// Stub-pair filter: pairs inner and outer stubs of one double-stack layer.
module stub_pair_filter #(
  parameter int NUM_ROWS = 16
) (
  // CLOCKS, RESETS, CROSSING ALIGNMENT
  input  logic          clk,
  input  logic          axi_clk,
  input  logic          rst_n,
  input  logic          axi_rst_n,
  input  logic          bx_zero,

  // STUB LANES
  input  logic [7:0]    stub_valid,
  input  logic [127:0]  stub_data,
  input  logic [55:0]   stub_bx,

  // PAIR OUTPUT
  output logic          pair_valid,
  input  logic          pair_ready,
  output logic [47:0]   pair_data,

  // AXI4-LITE SLAVE
  input  logic          s_axi_awvalid,
  output logic          s_axi_awready,
  input  logic [7:0]    s_axi_awaddr,
  input  logic          s_axi_wvalid,
  output logic          s_axi_wready,
  input  logic [31:0]   s_axi_wdata,
  input  logic [3:0]    s_axi_wstrb,
  output logic          s_axi_bvalid,
  input  logic          s_axi_bready,
  output logic [1:0]    s_axi_bresp,
  input  logic          s_axi_arvalid,
  output logic          s_axi_arready,
  input  logic [7:0]    s_axi_araddr,
  output logic          s_axi_rvalid,
  input  logic          s_axi_rready,
  output logic [31:0]   s_axi_rdata,
  output logic [1:0]    s_axi_rresp,

  // SCAN
  input  logic          scan_en,
  input  logic          test_mode,
  input  logic [7:0]    scan_in,
  output logic [7:0]    scan_out
);

endmodule
