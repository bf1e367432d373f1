// AXI4-Lite slave with the configuration, status and event counters.
module axi_lite_registers
  import spf_pkg::*;
(
  input  logic          axi_clk,
  input  logic          axi_rst_n,               // register-side reset, synchronized
  input  logic          clk,
  input  logic          rst_n,                   // core reset, synchronized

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

  // CONFIGURATION AND STATUS
  output spf_config_t   config_values,
  input  logic          aligned,

  // CORE EVENTS OF THIS CYCLE
  input  logic [3:0]    late_events,             // 0 to 8
  input  logic [3:0]    excess_events,           // 0 to 8
  input  logic [7:0]    truncated_events,        // 0 to 252
  input  logic [1:0]    queue_drop_events,
  input  logic [1:0]    stale_drop_events,
  input  logic          misalign_event,
  input  logic [3:0]    unserved_events          // 0 to 8
);

endmodule
