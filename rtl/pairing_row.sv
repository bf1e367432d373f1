// Pairing row: holds one inner stub's windows and compares the broadcast outer stubs.
module pairing_row
  import spf_pkg::*;
#(
  parameter int ROW = 0
) (
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   scan_en,
  input  logic                                   phase,
  input  logic                                   ring_clear,

  // CONFIGURATION
  input  logic [2:0]                             shift_a,
  input  logic                                   shift_a_en,
  input  logic [2:0]                             shift_b,
  input  logic                                   shift_b_en,
  input  logic [7:0]                             win_base,
  input  logic [2:0]                             win_shift,
  input  logic                                   half_match,
  input  logic [NUM_QUARTERS-1:0]                neighbors,        // outer quarters this row's quarter sees
  input  logic [NUM_QUARTERS-1:0][13:0]          frame_offset,     // ORIGIN[q] - ORIGIN[o], indexed by o

  // INNER STUB FROM THE READ REGISTER
  input  logic [STUB_W-1:0]                      inner_stub,
  input  logic                                   inner_occupied,

  // BROADCAST
  input  logic [NUM_LANES-1:0][POS_W-1:0]        outer_position,
  input  logic [NUM_LANES-1:0]                   outer_half,
  input  logic [NUM_LANES-1:0]                   outer_occupied,

  output logic [NUM_LANES-1:0]                   flags
);

  localparam int   SLOT = ROW / NUM_QUARTERS;
  localparam logic WORD = SLOT >= 2;
  localparam logic signed [14:0] FRAME_MAX = 15'((1 << POS_W) - 1);

  typedef struct packed {
    logic [NUM_QUARTERS-1:0]            open;       // neighbor allowed and window inside the quarter
    logic [NUM_QUARTERS-1:0][POS_W-1:0] low;
    logic [NUM_QUARTERS-1:0][POS_W-1:0] high;
    logic                               half;
  } window_set_t;

  // PROJECTION
  // Each bound is written as one sum of five terms, which keeps it to a
  // single carry path.
  logic [POS_W-1:0]   position;
  logic signed [3:0]  bend;
  logic signed [10:0] bend_wide;
  logic signed [10:0] shift_a_term;
  logic signed [10:0] shift_b_term;
  logic [3:0]         magnitude;
  logic [10:0]        spread;
  logic signed [13:0] low_bound;
  logic signed [13:0] high_bound;

  assign position = stub_pos(inner_stub);
  assign bend = stub_bend(inner_stub);
  assign bend_wide = 11'(bend);
  assign shift_a_term = shift_a_en ? bend_wide <<< shift_a : 11'sd0;
  assign shift_b_term = shift_b_en ? bend_wide <<< shift_b : 11'sd0;
  assign magnitude = bend[3] ? 4'(-bend) : 4'(bend);
  assign spread = 11'(magnitude) << win_shift;
  assign low_bound = 14'(position) + 14'(shift_a_term) + 14'(shift_b_term) - 14'(win_base) - 14'(spread);
  assign high_bound = 14'(position) + 14'(shift_a_term) + 14'(shift_b_term) + 14'(win_base) + 14'(spread);

  // PROJECTION REGISTERS
  logic               load_projection;
  logic               projection_clk;
  logic               projection_valid;
  logic signed [13:0] projected_low;
  logic signed [13:0] projected_high;
  logic               projected_half;

  assign load_projection = (phase == WORD) & inner_occupied;

  clock_gate u_projection_gate (
    .clk       (clk),
    .enable    (load_projection),
    .scan_en   (scan_en),
    .gated_clk (projection_clk)
  );

  always_ff @(posedge projection_clk) begin
    projected_low <= low_bound;
    projected_high <= high_bound;
    projected_half <= stub_half(inner_stub);
  end

  // The valid bit changes only in the phase of the row's word, so it holds
  // until the window stage has used it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      projection_valid <= 1'b0;
    end else if (ring_clear) begin
      projection_valid <= 1'b0;
    end else if (phase == WORD) begin
      projection_valid <= inner_occupied;
    end
  end

  // WINDOWS IN THE OUTER FRAMES
  // Each bound is clamped to the position range. A window that lies wholly
  // outside it is closed, which keeps the stored bounds and the compares at
  // the width of a position.
  window_set_t        window;
  logic signed [14:0] frame_low [NUM_QUARTERS];
  logic signed [14:0] frame_high [NUM_QUARTERS];

  always_comb begin
    window.half = projected_half;
    for (int quarter = 0; quarter < NUM_QUARTERS; quarter++) begin
      frame_low[quarter] = 15'(projected_low) + 15'(signed'(frame_offset[quarter]));
      frame_high[quarter] = 15'(projected_high) + 15'(signed'(frame_offset[quarter]));
      window.open[quarter] = neighbors[quarter]
                             & (frame_low[quarter] <= FRAME_MAX)
                             & (frame_high[quarter] >= 15'sd0);
      window.low[quarter] = frame_low[quarter] < 15'sd0 ? '0 : frame_low[quarter][POS_W-1:0];
      window.high[quarter] = frame_high[quarter] > FRAME_MAX ? '1 : frame_high[quarter][POS_W-1:0];
    end
  end

  // ACTIVE WINDOWS
  // Every row loads its windows at the crossing boundary. Rows of slots 0 and
  // 1 project a cycle earlier and hold the projection meanwhile, which is
  // their next set, while the previous crossing is still being compared.
  window_set_t active_set;
  logic        load_active;
  logic        active_clk;
  logic        active_valid;

  assign load_active = !phase & projection_valid;

  clock_gate u_active_gate (
    .clk       (clk),
    .enable    (load_active),
    .scan_en   (scan_en),
    .gated_clk (active_clk)
  );

  always_ff @(posedge active_clk) begin
    active_set <= window;
  end

  // An empty slot drops its valid bit at the boundary, so its flags clear.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_valid <= 1'b0;
    end else if (ring_clear) begin
      active_valid <= 1'b0;
    end else if (!phase) begin
      active_valid <= projection_valid;
    end
  end

  // COMPARE
  logic [NUM_LANES-1:0] match;

  always_comb begin
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      match[lane] = active_valid
                    & outer_occupied[lane]
                    & active_set.open[lane / 2]
                    & (outer_position[lane] >= active_set.low[lane / 2])
                    & (outer_position[lane] <= active_set.high[lane / 2])
                    & (!half_match | (outer_half[lane] == active_set.half));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flags <= '0;
    end else begin
      flags <= ring_clear ? '0 : match;
    end
  end

endmodule
