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

  // ADDRESS MAP (WORD INDEX)
  localparam logic [5:0] ID_INDEX            = 6'h00;
  localparam logic [5:0] CONTROL_INDEX       = 6'h01;
  localparam logic [5:0] STATUS_INDEX        = 6'h02;
  localparam logic [5:0] NEIGHBORS_INDEX     = 6'h03;
  localparam logic [5:0] PROJECTION_INDEX    = 6'h04;
  localparam logic [5:0] WINDOW_INDEX        = 6'h05;
  localparam logic [5:0] ORIGIN_01_INDEX     = 6'h06;
  localparam logic [5:0] ORIGIN_23_INDEX     = 6'h07;
  localparam logic [5:0] PT_SCALE_INDEX      = 6'h08;
  localparam logic [5:0] PHI_PITCH_INDEX     = 6'h09;
  localparam logic [5:0] PHI_ORIGIN_01_INDEX = 6'h0A;
  localparam logic [5:0] PHI_ORIGIN_23_INDEX = 6'h0B;
  localparam logic [5:0] COUNTER_INDEX       = 6'h10;  // first of seven counters

  localparam int          NUM_COUNTERS    = 7;
  localparam logic [23:0] ID_PREFIX       = 24'h53_5046;
  localparam logic [6:0]  OFFSET_RESET    = 7'h40;
  localparam logic [15:0] NEIGHBORS_RESET = 16'hCE73;

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // REGISTERS
  logic                          enable;
  logic                          half_match;
  logic [BX_W-1:0]               ring_offset;
  logic [15:0]                   neighbors;
  logic [7:0]                    projection;
  logic [10:0]                   window;
  logic [NUM_QUARTERS-1:0][12:0] origin;
  logic [15:0]                   pt_scale;
  logic [7:0]                    phi_pitch;
  logic [NUM_QUARTERS-1:0][11:0] phi_origin;
  logic [NUM_COUNTERS-1:0][15:0] counters;

  logic core_reset;

  assign core_reset = !rst_n;

  // REVISION
  logic [7:0] revision;

  revision_id u_revision (
    .revision (revision)
  );

  // REGISTER VIEW
  logic [31:0] register_map [64];

  always_comb begin
    for (int index = 0; index < 64; index++) begin
      register_map[index] = '0;
    end
    register_map[ID_INDEX] = {ID_PREFIX, revision};
    register_map[CONTROL_INDEX] = {17'b0, ring_offset, 6'b0, half_match, enable};
    register_map[STATUS_INDEX] = {30'b0, aligned, core_reset};
    register_map[NEIGHBORS_INDEX] = {16'b0, neighbors};
    register_map[PROJECTION_INDEX] = {24'b0, projection};
    register_map[WINDOW_INDEX] = {21'b0, window};
    register_map[ORIGIN_01_INDEX] = {3'b0, origin[1], 3'b0, origin[0]};
    register_map[ORIGIN_23_INDEX] = {3'b0, origin[3], 3'b0, origin[2]};
    register_map[PT_SCALE_INDEX] = {16'b0, pt_scale};
    register_map[PHI_PITCH_INDEX] = {24'b0, phi_pitch};
    register_map[PHI_ORIGIN_01_INDEX] = {4'b0, phi_origin[1], 4'b0, phi_origin[0]};
    register_map[PHI_ORIGIN_23_INDEX] = {4'b0, phi_origin[3], 4'b0, phi_origin[2]};
    for (int index = 0; index < NUM_COUNTERS; index++) begin
      register_map[int'(COUNTER_INDEX) + index] = {16'b0, counters[index]};
    end
  end

  function automatic logic is_counter(input logic [5:0] index);
    return index >= COUNTER_INDEX && index < COUNTER_INDEX + 6'(NUM_COUNTERS);
  endfunction

  function automatic logic is_mapped(input logic [5:0] index);
    return index <= PHI_ORIGIN_23_INDEX || is_counter(index);
  endfunction

  // SLAVE RUNNING
  // The readies are gated by this flop instead of axi_rst_n, so no path runs from the reset pin
  // through the test_mode bypass to a ready output. It delays the first transfer by one edge.
  logic running;

  always_ff @(posedge axi_clk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      running <= 1'b0;
    end else begin
      running <= 1'b1;
    end
  end

  // WRITE CHANNEL
  logic        address_held;
  logic [5:0]  held_index;
  logic        data_held;
  logic [31:0] held_data;
  logic [3:0]  held_strobe;
  logic        address_take;
  logic        data_take;
  logic        write_take;
  logic [5:0]  write_index;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic        response_waits;

  assign s_axi_awready = running & !address_held;
  assign s_axi_wready = running & !data_held;
  assign address_take = s_axi_awready & s_axi_awvalid;
  assign data_take = s_axi_wready & s_axi_wvalid;
  assign write_take = (address_held | address_take) & (data_held | data_take) & !s_axi_bvalid;
  assign write_index = address_held ? held_index : s_axi_awaddr[7:2];
  assign write_data = data_held ? held_data : s_axi_wdata;
  assign write_strobe = data_held ? held_strobe : s_axi_wstrb;
  assign response_waits = write_take | (s_axi_bvalid & !s_axi_bready);

  // HOLDING REGISTERS
  always_ff @(posedge axi_clk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      address_held <= 1'b0;
      data_held <= 1'b0;
    end else begin
      address_held <= (address_held | address_take) & !write_take;
      data_held <= (data_held | data_take) & !write_take;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (address_take) begin
      held_index <= s_axi_awaddr[7:2];
    end
    if (data_take) begin
      held_data <= s_axi_wdata;
      held_strobe <= s_axi_wstrb;
    end
  end

  // WRITE DECODE
  logic [31:0] byte_mask;
  logic [31:0] merged;
  logic [6:0]  new_offset;
  logic        offset_error;
  logic        write_error;
  logic        write_apply;

  assign byte_mask = {{8{write_strobe[3]}}, {8{write_strobe[2]}}, {8{write_strobe[1]}}, {8{write_strobe[0]}}};
  assign merged = (register_map[write_index] & ~byte_mask) | (write_data & byte_mask);
  assign new_offset = merged[14:8];
  assign offset_error = (new_offset < 7'(OFFSET_MIN)) | (new_offset > 7'(OFFSET_MAX)) | (enable & (new_offset != ring_offset));

  always_comb begin
    write_error = 1'b0;
    if (!is_mapped(write_index)) begin
      write_error = 1'b1;
    end else if (write_index == ID_INDEX || write_index == STATUS_INDEX) begin
      write_error = 1'b1;
    end else if (is_counter(write_index)) begin
      write_error = core_reset;
    end else if (write_index == CONTROL_INDEX) begin
      write_error = offset_error;
    end
  end

  assign write_apply = write_take & !write_error;

  // WRITE RESPONSE
  always_ff @(posedge axi_clk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      s_axi_bvalid <= 1'b0;
      s_axi_bresp <= RESP_OKAY;
    end else begin
      s_axi_bvalid <= response_waits;
      if (write_take) begin
        s_axi_bresp <= write_error ? RESP_SLVERR : RESP_OKAY;
      end
    end
  end

  // CONTROL AND NEIGHBORS
  always_ff @(posedge axi_clk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      enable <= 1'b0;
      half_match <= 1'b0;
      ring_offset <= OFFSET_RESET;
      neighbors <= NEIGHBORS_RESET;
    end else if (write_apply) begin
      if (write_index == CONTROL_INDEX) begin
        enable <= merged[0];
        half_match <= merged[1];
        ring_offset <= new_offset;
      end
      if (write_index == NEIGHBORS_INDEX) begin
        neighbors <= merged[15:0];
      end
    end
  end

  // CONSTANTS
  always_ff @(posedge axi_clk) begin
    if (write_apply) begin
      case (write_index)
        PROJECTION_INDEX: begin
          projection <= merged[7:0];
        end
        WINDOW_INDEX: begin
          window <= merged[10:0];
        end
        ORIGIN_01_INDEX: begin
          origin[0] <= merged[12:0];
          origin[1] <= merged[28:16];
        end
        ORIGIN_23_INDEX: begin
          origin[2] <= merged[12:0];
          origin[3] <= merged[28:16];
        end
        PT_SCALE_INDEX: begin
          pt_scale <= merged[15:0];
        end
        PHI_PITCH_INDEX: begin
          phi_pitch <= merged[7:0];
        end
        PHI_ORIGIN_01_INDEX: begin
          phi_origin[0] <= merged[11:0];
          phi_origin[1] <= merged[27:16];
        end
        PHI_ORIGIN_23_INDEX: begin
          phi_origin[2] <= merged[11:0];
          phi_origin[3] <= merged[27:16];
        end
        default: begin
        end
      endcase
    end
  end

  // READ CHANNEL
  logic       read_take;
  logic [5:0] read_index;
  logic       data_waits;
  logic       read_error;

  assign s_axi_arready = running & !s_axi_rvalid;
  assign read_take = s_axi_arready & s_axi_arvalid;
  assign read_index = s_axi_araddr[7:2];
  assign data_waits = read_take | (s_axi_rvalid & !s_axi_rready);
  assign read_error = !is_mapped(read_index) | (is_counter(read_index) & core_reset);

  always_ff @(posedge axi_clk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      s_axi_rvalid <= 1'b0;
      s_axi_rresp <= RESP_OKAY;
    end else begin
      s_axi_rvalid <= data_waits;
      if (read_take) begin
        s_axi_rresp <= read_error ? RESP_SLVERR : RESP_OKAY;
      end
    end
  end

  always_ff @(posedge axi_clk) begin
    if (read_take) begin
      s_axi_rdata <= read_error ? '0 : register_map[read_index];
    end
  end

  // UNUSED BITS
  logic unused_bits;

  assign unused_bits = ^{s_axi_awaddr[1:0], s_axi_araddr[1:0], merged[31:29]};

  // CONFIGURATION
  assign config_values.enable = enable;
  assign config_values.half_match = half_match;
  assign config_values.ring_offset = ring_offset;
  assign config_values.neighbors = neighbors;
  assign config_values.shift_a = projection[2:0];
  assign config_values.shift_a_en = projection[3];
  assign config_values.shift_b = projection[6:4];
  assign config_values.shift_b_en = projection[7];
  assign config_values.win_base = window[7:0];
  assign config_values.win_shift = window[10:8];
  assign config_values.origin = origin;
  assign config_values.pt_scale = pt_scale;
  assign config_values.phi_pitch = phi_pitch;
  assign config_values.phi_origin = phi_origin;

  // COUNTER CLEAR
  // The AXI inputs arrive in the clk cycle that ends at the axi_clk edge taking the write, too
  // late for a clk edge, so the clear is registered at that edge and applied at the next clk
  // edge. That edge loads only the events of its own cycle, which gives the same count as a
  // clear at the axi_clk edge, and no read can sample the counter in between.
  logic [NUM_COUNTERS-1:0] clear_pending;
  logic                    clear_done;

  always_ff @(posedge axi_clk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      clear_pending <= '0;
    end else begin
      for (int index = 0; index < NUM_COUNTERS; index++) begin
        clear_pending[index] <= write_apply & (write_index == COUNTER_INDEX + 6'(index)) & (write_strobe != '0);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_done <= 1'b0;
    end else begin
      clear_done <= clear_pending != '0;
    end
  end

  // EVENT COUNTERS
  logic [NUM_COUNTERS-1:0][7:0] events;

  assign events[0] = 8'(late_events);
  assign events[1] = 8'(excess_events);
  assign events[2] = truncated_events;
  assign events[3] = 8'(queue_drop_events);
  assign events[4] = 8'(stale_drop_events);
  assign events[5] = 8'(misalign_event);
  assign events[6] = 8'(unserved_events);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      counters <= '0;
    end else begin
      for (int index = 0; index < NUM_COUNTERS; index++) begin
        if (clear_pending[index] && !clear_done) begin
          counters[index] <= 16'(events[index]);
        end else begin
          counters[index] <= counters[index] + 16'(events[index]);
        end
      end
    end
  end

endmodule
