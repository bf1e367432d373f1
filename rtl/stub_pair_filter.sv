// Stub-pair filter: pairs inner and outer stubs of one double-stack layer.
module stub_pair_filter
  import spf_pkg::*;
#(
  parameter int NUM_ROWS = 12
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

  // RESETS
  logic core_reset_n;
  logic axi_reset_n;

  reset_synchronizer u_core_reset_sync (
    .clk         (clk),
    .reset_pin_n (rst_n),
    .test_mode   (test_mode),
    .reset_n     (core_reset_n)
  );

  reset_synchronizer u_axi_reset_sync (
    .clk         (axi_clk),
    .reset_pin_n (axi_rst_n),
    .test_mode   (test_mode),
    .reset_n     (axi_reset_n)
  );

  // SIGNALS
  spf_config_t                                  config_values;
  logic                                         aligned;
  logic [BX_W-1:0]                              crossing;
  logic                                         phase;
  logic [BX_W-1:0]                              accept_limit;
  logic                                         store_enable;
  logic                                         ring_clear;
  logic                                         inner_fetch;
  logic [BX_W-1:0]                              inner_fetch_crossing;
  logic                                         outer_fetch;
  logic [BX_W-1:0]                              outer_fetch_crossing;
  logic [CYCLE_W-1:0]                           cycle_count;
  logic [BX_W-1:0]                              select_crossing;
  logic [CYCLE_W-1:0]                           select_read_cycle;
  logic [3:0]                                   select_first_row;
  logic [NUM_LANES-1:0]                         lane_valid;
  logic [NUM_LANES-1:0][STUB_W-1:0]             lane_stub;
  logic [NUM_LANES-1:0][BX_W-1:0]               lane_crossing;
  logic [NUM_LANES-1:0]                         fetch;
  logic [NUM_LANES-1:0][BX_W-1:0]               fetch_crossing;
  logic [NUM_LANES-1:0][2:0]                    fetch_count;
  logic [NUM_LANES-1:0]                         write_enable;
  logic [NUM_LANES-1:0][3:0]                    write_mask;
  logic [NUM_LANES-1:0][7:0]                    write_address;
  logic [NUM_LANES-1:0][31:0]                   write_data;
  logic [NUM_LANES-1:0]                         late_event;
  logic [NUM_LANES-1:0]                         excess_event;
  logic [NUM_LANES-1:0][31:0]                   read_data;
  logic [NUM_LANES-1:0][1:0]                    read_occupied;
  logic [NUM_ROWS-1:0][NUM_LANES-1:0]           row_flags;
  logic [1:0]                                   record_valid;
  spf_record_t [1:0]                            record;
  logic [3:0]                                   late_events;
  logic [3:0]                                   excess_events;
  logic [3:0]                                   unserved_events;
  logic                                         misalign_event;
  logic [7:0]                                   truncated_events;
  logic [1:0]                                   queue_drop_events;
  logic [1:0]                                   stale_drop_events;

  // Lanes 0 to 3 are the inner quarters and fetch one crossing ahead of the
  // outer lanes 4 to 7.
  assign fetch = {{NUM_QUARTERS{outer_fetch}}, {NUM_QUARTERS{inner_fetch}}};
  assign fetch_crossing = {{NUM_QUARTERS{outer_fetch_crossing}}, {NUM_QUARTERS{inner_fetch_crossing}}};

  // REGISTERS
  axi_lite_registers u_registers (
    .axi_clk           (axi_clk),
    .axi_rst_n         (axi_reset_n),
    .clk               (clk),
    .rst_n             (core_reset_n),
    .s_axi_awvalid     (s_axi_awvalid),
    .s_axi_awready     (s_axi_awready),
    .s_axi_awaddr      (s_axi_awaddr),
    .s_axi_wvalid      (s_axi_wvalid),
    .s_axi_wready      (s_axi_wready),
    .s_axi_wdata       (s_axi_wdata),
    .s_axi_wstrb       (s_axi_wstrb),
    .s_axi_bvalid      (s_axi_bvalid),
    .s_axi_bready      (s_axi_bready),
    .s_axi_bresp       (s_axi_bresp),
    .s_axi_arvalid     (s_axi_arvalid),
    .s_axi_arready     (s_axi_arready),
    .s_axi_araddr      (s_axi_araddr),
    .s_axi_rvalid      (s_axi_rvalid),
    .s_axi_rready      (s_axi_rready),
    .s_axi_rdata       (s_axi_rdata),
    .s_axi_rresp       (s_axi_rresp),
    .config_values     (config_values),
    .aligned           (aligned),
    .late_events       (late_events),
    .excess_events     (excess_events),
    .truncated_events  (truncated_events),
    .queue_drop_events (queue_drop_events),
    .stale_drop_events (stale_drop_events),
    .misalign_event    (misalign_event),
    .unserved_events   (unserved_events)
  );

  // SEQUENCER
  crossing_sequencer #(
    .NUM_ROWS (NUM_ROWS)
  ) u_sequencer (
    .clk                  (clk),
    .rst_n                (core_reset_n),
    .bx_zero              (bx_zero),
    .enable               (config_values.enable),
    .ring_offset          (config_values.ring_offset),
    .crossing             (crossing),
    .phase                (phase),
    .aligned              (aligned),
    .accept_limit         (accept_limit),
    .store_enable         (store_enable),
    .ring_clear           (ring_clear),
    .inner_fetch          (inner_fetch),
    .inner_fetch_crossing (inner_fetch_crossing),
    .outer_fetch          (outer_fetch),
    .outer_fetch_crossing (outer_fetch_crossing),
    .cycle_count          (cycle_count),
    .select_crossing      (select_crossing),
    .select_read_cycle    (select_read_cycle),
    .select_first_row     (select_first_row),
    .late_event           (late_event),
    .excess_event         (excess_event),
    .inner_fetch_count    (fetch_count[NUM_QUARTERS-1:0]),
    .late_events          (late_events),
    .excess_events        (excess_events),
    .unserved_events      (unserved_events),
    .misalign_event       (misalign_event)
  );

  // LANE INPUTS
  lane_input u_lane_0 (
    .clk           (clk),
    .rst_n         (core_reset_n),
    .pin_valid     (stub_valid[0]),
    .pin_stub      (stub_data[15:0]),
    .pin_crossing  (stub_bx[6:0]),
    .stub_valid    (lane_valid[0]),
    .stub          (lane_stub[0]),
    .stub_crossing (lane_crossing[0])
  );

  lane_input u_lane_1 (
    .clk           (clk),
    .rst_n         (core_reset_n),
    .pin_valid     (stub_valid[1]),
    .pin_stub      (stub_data[31:16]),
    .pin_crossing  (stub_bx[13:7]),
    .stub_valid    (lane_valid[1]),
    .stub          (lane_stub[1]),
    .stub_crossing (lane_crossing[1])
  );

  lane_input u_lane_2 (
    .clk           (clk),
    .rst_n         (core_reset_n),
    .pin_valid     (stub_valid[2]),
    .pin_stub      (stub_data[47:32]),
    .pin_crossing  (stub_bx[20:14]),
    .stub_valid    (lane_valid[2]),
    .stub          (lane_stub[2]),
    .stub_crossing (lane_crossing[2])
  );

  lane_input u_lane_3 (
    .clk           (clk),
    .rst_n         (core_reset_n),
    .pin_valid     (stub_valid[3]),
    .pin_stub      (stub_data[63:48]),
    .pin_crossing  (stub_bx[27:21]),
    .stub_valid    (lane_valid[3]),
    .stub          (lane_stub[3]),
    .stub_crossing (lane_crossing[3])
  );

  lane_input u_lane_4 (
    .clk           (clk),
    .rst_n         (core_reset_n),
    .pin_valid     (stub_valid[4]),
    .pin_stub      (stub_data[79:64]),
    .pin_crossing  (stub_bx[34:28]),
    .stub_valid    (lane_valid[4]),
    .stub          (lane_stub[4]),
    .stub_crossing (lane_crossing[4])
  );

  lane_input u_lane_5 (
    .clk           (clk),
    .rst_n         (core_reset_n),
    .pin_valid     (stub_valid[5]),
    .pin_stub      (stub_data[95:80]),
    .pin_crossing  (stub_bx[41:35]),
    .stub_valid    (lane_valid[5]),
    .stub          (lane_stub[5]),
    .stub_crossing (lane_crossing[5])
  );

  lane_input u_lane_6 (
    .clk           (clk),
    .rst_n         (core_reset_n),
    .pin_valid     (stub_valid[6]),
    .pin_stub      (stub_data[111:96]),
    .pin_crossing  (stub_bx[48:42]),
    .stub_valid    (lane_valid[6]),
    .stub          (lane_stub[6]),
    .stub_crossing (lane_crossing[6])
  );

  lane_input u_lane_7 (
    .clk           (clk),
    .rst_n         (core_reset_n),
    .pin_valid     (stub_valid[7]),
    .pin_stub      (stub_data[127:112]),
    .pin_crossing  (stub_bx[55:49]),
    .stub_valid    (lane_valid[7]),
    .stub          (lane_stub[7]),
    .stub_crossing (lane_crossing[7])
  );

  // WRITE COMBINERS
  write_combiner u_combiner_0 (
    .clk            (clk),
    .rst_n          (core_reset_n),
    .scan_en        (scan_en),
    .stub_valid     (lane_valid[0]),
    .stub           (lane_stub[0]),
    .stub_crossing  (lane_crossing[0]),
    .crossing       (crossing),
    .accept_limit   (accept_limit),
    .store_enable   (store_enable),
    .ring_clear     (ring_clear),
    .fetch          (fetch[0]),
    .fetch_crossing (fetch_crossing[0]),
    .fetch_count    (fetch_count[0]),
    .write_enable   (write_enable[0]),
    .write_mask     (write_mask[0]),
    .write_address  (write_address[0]),
    .write_data     (write_data[0]),
    .late_event     (late_event[0]),
    .excess_event   (excess_event[0])
  );

  write_combiner u_combiner_1 (
    .clk            (clk),
    .rst_n          (core_reset_n),
    .scan_en        (scan_en),
    .stub_valid     (lane_valid[1]),
    .stub           (lane_stub[1]),
    .stub_crossing  (lane_crossing[1]),
    .crossing       (crossing),
    .accept_limit   (accept_limit),
    .store_enable   (store_enable),
    .ring_clear     (ring_clear),
    .fetch          (fetch[1]),
    .fetch_crossing (fetch_crossing[1]),
    .fetch_count    (fetch_count[1]),
    .write_enable   (write_enable[1]),
    .write_mask     (write_mask[1]),
    .write_address  (write_address[1]),
    .write_data     (write_data[1]),
    .late_event     (late_event[1]),
    .excess_event   (excess_event[1])
  );

  write_combiner u_combiner_2 (
    .clk            (clk),
    .rst_n          (core_reset_n),
    .scan_en        (scan_en),
    .stub_valid     (lane_valid[2]),
    .stub           (lane_stub[2]),
    .stub_crossing  (lane_crossing[2]),
    .crossing       (crossing),
    .accept_limit   (accept_limit),
    .store_enable   (store_enable),
    .ring_clear     (ring_clear),
    .fetch          (fetch[2]),
    .fetch_crossing (fetch_crossing[2]),
    .fetch_count    (fetch_count[2]),
    .write_enable   (write_enable[2]),
    .write_mask     (write_mask[2]),
    .write_address  (write_address[2]),
    .write_data     (write_data[2]),
    .late_event     (late_event[2]),
    .excess_event   (excess_event[2])
  );

  write_combiner u_combiner_3 (
    .clk            (clk),
    .rst_n          (core_reset_n),
    .scan_en        (scan_en),
    .stub_valid     (lane_valid[3]),
    .stub           (lane_stub[3]),
    .stub_crossing  (lane_crossing[3]),
    .crossing       (crossing),
    .accept_limit   (accept_limit),
    .store_enable   (store_enable),
    .ring_clear     (ring_clear),
    .fetch          (fetch[3]),
    .fetch_crossing (fetch_crossing[3]),
    .fetch_count    (fetch_count[3]),
    .write_enable   (write_enable[3]),
    .write_mask     (write_mask[3]),
    .write_address  (write_address[3]),
    .write_data     (write_data[3]),
    .late_event     (late_event[3]),
    .excess_event   (excess_event[3])
  );

  write_combiner u_combiner_4 (
    .clk            (clk),
    .rst_n          (core_reset_n),
    .scan_en        (scan_en),
    .stub_valid     (lane_valid[4]),
    .stub           (lane_stub[4]),
    .stub_crossing  (lane_crossing[4]),
    .crossing       (crossing),
    .accept_limit   (accept_limit),
    .store_enable   (store_enable),
    .ring_clear     (ring_clear),
    .fetch          (fetch[4]),
    .fetch_crossing (fetch_crossing[4]),
    .fetch_count    (fetch_count[4]),
    .write_enable   (write_enable[4]),
    .write_mask     (write_mask[4]),
    .write_address  (write_address[4]),
    .write_data     (write_data[4]),
    .late_event     (late_event[4]),
    .excess_event   (excess_event[4])
  );

  write_combiner u_combiner_5 (
    .clk            (clk),
    .rst_n          (core_reset_n),
    .scan_en        (scan_en),
    .stub_valid     (lane_valid[5]),
    .stub           (lane_stub[5]),
    .stub_crossing  (lane_crossing[5]),
    .crossing       (crossing),
    .accept_limit   (accept_limit),
    .store_enable   (store_enable),
    .ring_clear     (ring_clear),
    .fetch          (fetch[5]),
    .fetch_crossing (fetch_crossing[5]),
    .fetch_count    (fetch_count[5]),
    .write_enable   (write_enable[5]),
    .write_mask     (write_mask[5]),
    .write_address  (write_address[5]),
    .write_data     (write_data[5]),
    .late_event     (late_event[5]),
    .excess_event   (excess_event[5])
  );

  write_combiner u_combiner_6 (
    .clk            (clk),
    .rst_n          (core_reset_n),
    .scan_en        (scan_en),
    .stub_valid     (lane_valid[6]),
    .stub           (lane_stub[6]),
    .stub_crossing  (lane_crossing[6]),
    .crossing       (crossing),
    .accept_limit   (accept_limit),
    .store_enable   (store_enable),
    .ring_clear     (ring_clear),
    .fetch          (fetch[6]),
    .fetch_crossing (fetch_crossing[6]),
    .fetch_count    (fetch_count[6]),
    .write_enable   (write_enable[6]),
    .write_mask     (write_mask[6]),
    .write_address  (write_address[6]),
    .write_data     (write_data[6]),
    .late_event     (late_event[6]),
    .excess_event   (excess_event[6])
  );

  write_combiner u_combiner_7 (
    .clk            (clk),
    .rst_n          (core_reset_n),
    .scan_en        (scan_en),
    .stub_valid     (lane_valid[7]),
    .stub           (lane_stub[7]),
    .stub_crossing  (lane_crossing[7]),
    .crossing       (crossing),
    .accept_limit   (accept_limit),
    .store_enable   (store_enable),
    .ring_clear     (ring_clear),
    .fetch          (fetch[7]),
    .fetch_crossing (fetch_crossing[7]),
    .fetch_count    (fetch_count[7]),
    .write_enable   (write_enable[7]),
    .write_mask     (write_mask[7]),
    .write_address  (write_address[7]),
    .write_data     (write_data[7]),
    .late_event     (late_event[7]),
    .excess_event   (excess_event[7])
  );

  // BANKS
  stub_bank u_bank_0 (
    .clk            (clk),
    .rst_n          (core_reset_n),
    .scan_en        (scan_en),
    .ring_clear     (ring_clear),
    .write_enable   (write_enable[0]),
    .write_mask     (write_mask[0]),
    .write_address  (write_address[0]),
    .write_data     (write_data[0]),
    .fetch          (fetch[0]),
    .fetch_crossing (fetch_crossing[0]),
    .fetch_count    (fetch_count[0]),
    .read_data      (read_data[0]),
    .read_occupied  (read_occupied[0])
  );

  stub_bank u_bank_1 (
    .clk            (clk),
    .rst_n          (core_reset_n),
    .scan_en        (scan_en),
    .ring_clear     (ring_clear),
    .write_enable   (write_enable[1]),
    .write_mask     (write_mask[1]),
    .write_address  (write_address[1]),
    .write_data     (write_data[1]),
    .fetch          (fetch[1]),
    .fetch_crossing (fetch_crossing[1]),
    .fetch_count    (fetch_count[1]),
    .read_data      (read_data[1]),
    .read_occupied  (read_occupied[1])
  );

  stub_bank u_bank_2 (
    .clk            (clk),
    .rst_n          (core_reset_n),
    .scan_en        (scan_en),
    .ring_clear     (ring_clear),
    .write_enable   (write_enable[2]),
    .write_mask     (write_mask[2]),
    .write_address  (write_address[2]),
    .write_data     (write_data[2]),
    .fetch          (fetch[2]),
    .fetch_crossing (fetch_crossing[2]),
    .fetch_count    (fetch_count[2]),
    .read_data      (read_data[2]),
    .read_occupied  (read_occupied[2])
  );

  stub_bank u_bank_3 (
    .clk            (clk),
    .rst_n          (core_reset_n),
    .scan_en        (scan_en),
    .ring_clear     (ring_clear),
    .write_enable   (write_enable[3]),
    .write_mask     (write_mask[3]),
    .write_address  (write_address[3]),
    .write_data     (write_data[3]),
    .fetch          (fetch[3]),
    .fetch_crossing (fetch_crossing[3]),
    .fetch_count    (fetch_count[3]),
    .read_data      (read_data[3]),
    .read_occupied  (read_occupied[3])
  );

  stub_bank u_bank_4 (
    .clk            (clk),
    .rst_n          (core_reset_n),
    .scan_en        (scan_en),
    .ring_clear     (ring_clear),
    .write_enable   (write_enable[4]),
    .write_mask     (write_mask[4]),
    .write_address  (write_address[4]),
    .write_data     (write_data[4]),
    .fetch          (fetch[4]),
    .fetch_crossing (fetch_crossing[4]),
    .fetch_count    (fetch_count[4]),
    .read_data      (read_data[4]),
    .read_occupied  (read_occupied[4])
  );

  stub_bank u_bank_5 (
    .clk            (clk),
    .rst_n          (core_reset_n),
    .scan_en        (scan_en),
    .ring_clear     (ring_clear),
    .write_enable   (write_enable[5]),
    .write_mask     (write_mask[5]),
    .write_address  (write_address[5]),
    .write_data     (write_data[5]),
    .fetch          (fetch[5]),
    .fetch_crossing (fetch_crossing[5]),
    .fetch_count    (fetch_count[5]),
    .read_data      (read_data[5]),
    .read_occupied  (read_occupied[5])
  );

  stub_bank u_bank_6 (
    .clk            (clk),
    .rst_n          (core_reset_n),
    .scan_en        (scan_en),
    .ring_clear     (ring_clear),
    .write_enable   (write_enable[6]),
    .write_mask     (write_mask[6]),
    .write_address  (write_address[6]),
    .write_data     (write_data[6]),
    .fetch          (fetch[6]),
    .fetch_crossing (fetch_crossing[6]),
    .fetch_count    (fetch_count[6]),
    .read_data      (read_data[6]),
    .read_occupied  (read_occupied[6])
  );

  stub_bank u_bank_7 (
    .clk            (clk),
    .rst_n          (core_reset_n),
    .scan_en        (scan_en),
    .ring_clear     (ring_clear),
    .write_enable   (write_enable[7]),
    .write_mask     (write_mask[7]),
    .write_address  (write_address[7]),
    .write_data     (write_data[7]),
    .fetch          (fetch[7]),
    .fetch_crossing (fetch_crossing[7]),
    .fetch_count    (fetch_count[7]),
    .read_data      (read_data[7]),
    .read_occupied  (read_occupied[7])
  );

  // BROADCAST STAGE
  // One register stage carries the outer read registers across the band to
  // every row and to the selector.
  logic [NUM_LANES-1:0][POS_W-1:0] broadcast_position;
  logic [NUM_LANES-1:0]            broadcast_half;
  logic [NUM_LANES-1:0]            broadcast_occupied;
  logic [NUM_LANES-1:0]            outer_occupied;
  logic                            broadcast_clk;

  assign outer_occupied = {read_occupied[7], read_occupied[6], read_occupied[5], read_occupied[4]};

  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      broadcast_occupied <= '0;
    end else begin
      broadcast_occupied <= ring_clear ? '0 : outer_occupied;
    end
  end

  clock_gate u_broadcast_gate (
    .clk       (clk),
    .enable    (|outer_occupied),
    .scan_en   (scan_en),
    .gated_clk (broadcast_clk)
  );

  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : gen_broadcast
    always_ff @(posedge broadcast_clk) begin
      broadcast_position[lane] <= stub_pos(read_data[NUM_QUARTERS + lane / 2][STUB_W * (lane % 2) +: STUB_W]);
      broadcast_half[lane] <= stub_half(read_data[NUM_QUARTERS + lane / 2][STUB_W * (lane % 2) +: STUB_W]);
    end
  end

  // ROW CONFIGURATION
  // The window constants are copied into the core domain once, so that the
  // sixteen rows load them from core registers.
  logic [2:0]                               row_shift_a;
  logic                                     row_shift_a_en;
  logic [2:0]                               row_shift_b;
  logic                                     row_shift_b_en;
  logic [7:0]                               row_win_base;
  logic [2:0]                               row_win_shift;
  logic                                     row_half_match;
  logic [NUM_QUARTERS-1:0][NUM_QUARTERS-1:0] row_neighbors;

  always_ff @(posedge clk) begin
    row_shift_a <= config_values.shift_a;
    row_shift_a_en <= config_values.shift_a_en;
    row_shift_b <= config_values.shift_b;
    row_shift_b_en <= config_values.shift_b_en;
    row_win_base <= config_values.win_base;
    row_win_shift <= config_values.win_shift;
    row_half_match <= config_values.half_match;
    row_neighbors <= config_values.neighbors;
  end

  // FRAME OFFSETS
  // Row windows move into each outer quarter's frame by ORIGIN[q] - ORIGIN[o].
  // The differences are registered here because the origins come from the
  // register side and feed every row's window stage.
  logic [NUM_QUARTERS-1:0][NUM_QUARTERS-1:0][13:0] frame_offset;

  for (genvar inner = 0; inner < NUM_QUARTERS; inner++) begin : gen_frame_inner
    for (genvar outer = 0; outer < NUM_QUARTERS; outer++) begin : gen_frame_outer
      if (inner == outer) begin : gen_same
        assign frame_offset[inner][outer] = '0;
      end else begin : gen_other
        always_ff @(posedge clk) begin
          frame_offset[inner][outer] <= 14'(config_values.origin[inner]) - 14'(config_values.origin[outer]);
        end
      end
    end
  end

  // PAIRING ROWS
  for (genvar row = 0; row < NUM_ROWS; row++) begin : gen_row
    localparam int QUARTER = row % NUM_QUARTERS;
    localparam int HALF = (row / NUM_QUARTERS) % 2;

    pairing_row #(
      .ROW (row)
    ) u_row (
      .clk            (clk),
      .rst_n          (core_reset_n),
      .scan_en        (scan_en),
      .phase          (phase),
      .ring_clear     (ring_clear),
      .shift_a        (row_shift_a),
      .shift_a_en     (row_shift_a_en),
      .shift_b        (row_shift_b),
      .shift_b_en     (row_shift_b_en),
      .win_base       (row_win_base),
      .win_shift      (row_win_shift),
      .half_match     (row_half_match),
      .neighbors      (row_neighbors[QUARTER]),
      .frame_offset   (frame_offset[QUARTER]),
      .inner_stub     (read_data[QUARTER][STUB_W * HALF +: STUB_W]),
      .inner_occupied (read_occupied[QUARTER][HALF]),
      .outer_position (broadcast_position),
      .outer_half     (broadcast_half),
      .outer_occupied (broadcast_occupied),
      .flags          (row_flags[row])
    );
  end

  // SELECTOR
  match_selector #(
    .NUM_ROWS (NUM_ROWS)
  ) u_selector (
    .clk              (clk),
    .rst_n            (core_reset_n),
    .scan_en          (scan_en),
    .phase            (phase),
    .ring_clear       (ring_clear),
    .row_flags        (row_flags),
    .select_crossing  (select_crossing),
    .select_read_cycle(select_read_cycle),
    .select_first_row (select_first_row),
    .inner_data       (read_data[NUM_QUARTERS-1:0]),
    .inner_occupied   (read_occupied[NUM_QUARTERS-1:0]),
    .outer_position   (broadcast_position),
    .outer_occupied   (broadcast_occupied),
    .frame_offset     (frame_offset),
    .record_valid     (record_valid),
    .record           (record),
    .truncated_events (truncated_events)
  );

  // PAIR OUTPUT
  pair_queue u_queue (
    .clk               (clk),
    .rst_n             (core_reset_n),
    .config_values     (config_values),
    .record_valid      (record_valid),
    .record            (record),
    .cycle_count       (cycle_count),
    .pair_valid        (pair_valid),
    .pair_ready        (pair_ready),
    .pair_data         (pair_data),
    .queue_drop_events (queue_drop_events),
    .stale_drop_events (stale_drop_events)
  );

  // SCAN
  // The chains are stitched by the layout flow, which also connects scan_in
  // and drives scan_out.
  logic unused_scan_in;

  assign unused_scan_in = ^scan_in;
  assign scan_out = '0;

endmodule
