// Match selector: gathers the row flags, takes the first two matches per word and forms records.
module match_selector
  import spf_pkg::*;
#(
  parameter int NUM_ROWS = 16
) (
  input  logic                                            clk,
  input  logic                                            rst_n,
  input  logic                                            scan_en,
  input  logic                                            phase,
  input  logic                                            ring_clear,

  // FLAGS AND SCHEDULE
  input  logic [NUM_ROWS-1:0][NUM_LANES-1:0]              row_flags,
  input  logic [BX_W-1:0]                                 select_crossing,
  input  logic [CYCLE_W-1:0]                              select_read_cycle,
  input  logic [3:0]                                      select_first_row,

  // STUBS
  input  logic [NUM_QUARTERS-1:0][2*STUB_W-1:0]           inner_data,        // inner read registers
  input  logic [NUM_QUARTERS-1:0][1:0]                    inner_occupied,
  input  logic [NUM_LANES-1:0][POS_W-1:0]                 outer_position,    // broadcast stage
  input  logic [NUM_LANES-1:0]                            outer_occupied,
  input  logic [NUM_QUARTERS-1:0][NUM_QUARTERS-1:0][13:0] frame_offset,      // ORIGIN[q] - ORIGIN[o]

  // RECORDS
  output logic [1:0]                                      record_valid,
  output spf_record_t [1:0]                               record,
  output logic [7:0]                                      truncated_events
);

  localparam int LOW_ROWS = 2 * NUM_QUARTERS;                       // slots 0 and 1, from word 0
  localparam int HIGH_ROWS = NUM_ROWS - LOW_ROWS;                   // slots 2 and 3, from word 1
  localparam int NUM_GROUPS = (NUM_ROWS + NUM_QUARTERS - 1) / NUM_QUARTERS;
  localparam int SCAN = 2 * NUM_ROWS;                               // rows from the first row, then the rest

  // Counts below each position, saturated at two, of a vector of weights (one
  // and two per position), built as a log-depth network. Returned as {two, one}.
  function automatic logic [2*SCAN-1:0] prefix_count(input logic [SCAN-1:0] one, input logic [SCAN-1:0] two);
    logic [SCAN-1:0] at_least_one;
    logic [SCAN-1:0] at_least_two;
    logic [SCAN-1:0] next_one;
    logic [SCAN-1:0] next_two;
    at_least_one = one;
    at_least_two = two;
    for (int distance = 1; distance < SCAN; distance = 2 * distance) begin
      next_one = at_least_one;
      next_two = at_least_two;
      for (int position = distance; position < SCAN; position++) begin
        next_one[position] = at_least_one[position] | at_least_one[position - distance];
        next_two[position] = at_least_two[position] | at_least_two[position - distance]
                             | (at_least_one[position] & at_least_one[position - distance]);
      end
      at_least_one = next_one;
      at_least_two = next_two;
    end
    return {at_least_two[SCAN-2:0], 1'b0, at_least_one[SCAN-2:0], 1'b0};
  endfunction

  function automatic logic [3:0] row_index(input logic [NUM_ROWS-1:0] one_hot);
    logic [3:0] index;
    index = '0;
    for (int row = 0; row < NUM_ROWS; row++) begin
      index = index | (one_hot[row] ? 4'(row) : 4'd0);
    end
    return index;
  endfunction

  function automatic logic [2:0] lane_index(input logic [NUM_LANES-1:0] one_hot);
    logic [2:0] index;
    index = '0;
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      index = index | (one_hot[lane] ? 3'(lane) : 3'd0);
    end
    return index;
  endfunction

  function automatic logic [POS_W-1:0] half_position(input logic [2*STUB_W-1:0] data, input int half);
    return stub_pos(data[STUB_W * half +: STUB_W]);
  endfunction

  // INNER STUB COPIES
  // Only the position of an inner stub is kept, because the pair word uses no
  // other field of it. A crossing's positions are kept until its word 1
  // records are formed, three crossings after they were read. Word 0 stubs
  // pass three stages and word 1 stubs two, and both meet in the record set.
  // A stage is clocked only when the one before it holds a stub.
  logic                            inner_any;
  logic [2:0]                      low_full;
  logic [1:0]                      high_full;
  logic                            low_clk_0;
  logic                            low_clk_1;
  logic                            low_clk_2;
  logic                            high_clk_0;
  logic                            high_clk_1;
  logic                            record_set_clk;
  logic [LOW_ROWS-1:0][POS_W-1:0]  low_stage_0;
  logic [LOW_ROWS-1:0][POS_W-1:0]  low_stage_1;
  logic [LOW_ROWS-1:0][POS_W-1:0]  low_stage_2;
  logic [HIGH_ROWS-1:0][POS_W-1:0] high_stage_0;
  logic [HIGH_ROWS-1:0][POS_W-1:0] high_stage_1;
  logic [NUM_ROWS-1:0][POS_W-1:0]  inner_position;

  assign inner_any = |inner_occupied;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      low_full <= '0;
      high_full <= '0;
    end else if (phase) begin
      high_full <= {high_full[0], inner_any};
    end else begin
      low_full <= {low_full[1:0], inner_any};
    end
  end

  clock_gate u_low_gate_0 (
    .clk       (clk),
    .enable    (!phase & inner_any),
    .scan_en   (scan_en),
    .gated_clk (low_clk_0)
  );

  clock_gate u_low_gate_1 (
    .clk       (clk),
    .enable    (!phase & low_full[0]),
    .scan_en   (scan_en),
    .gated_clk (low_clk_1)
  );

  clock_gate u_low_gate_2 (
    .clk       (clk),
    .enable    (!phase & low_full[1]),
    .scan_en   (scan_en),
    .gated_clk (low_clk_2)
  );

  clock_gate u_high_gate_0 (
    .clk       (clk),
    .enable    (phase & inner_any),
    .scan_en   (scan_en),
    .gated_clk (high_clk_0)
  );

  clock_gate u_high_gate_1 (
    .clk       (clk),
    .enable    (phase & high_full[0]),
    .scan_en   (scan_en),
    .gated_clk (high_clk_1)
  );

  clock_gate u_record_set_gate (
    .clk       (clk),
    .enable    (phase & (low_full[2] | high_full[1])),
    .scan_en   (scan_en),
    .gated_clk (record_set_clk)
  );

  always_ff @(posedge low_clk_0) begin
    for (int row = 0; row < LOW_ROWS; row++) begin
      low_stage_0[row] <= half_position(inner_data[row % NUM_QUARTERS], row / NUM_QUARTERS);
    end
  end

  always_ff @(posedge low_clk_1) begin
    low_stage_1 <= low_stage_0;
  end

  always_ff @(posedge low_clk_2) begin
    low_stage_2 <= low_stage_1;
  end

  always_ff @(posedge high_clk_0) begin
    for (int row = 0; row < HIGH_ROWS; row++) begin
      high_stage_0[row] <= half_position(inner_data[row % NUM_QUARTERS], row / NUM_QUARTERS);
    end
  end

  always_ff @(posedge high_clk_1) begin
    high_stage_1 <= high_stage_0;
  end

  always_ff @(posedge record_set_clk) begin
    inner_position <= {high_stage_1, low_stage_2};
  end

  // OUTER STUB COPIES
  // Three stages bring each word's outer positions to its record cycle.
  logic                            outer_any;
  logic [1:0]                      outer_full;
  logic                            outer_clk_0;
  logic                            outer_clk_1;
  logic                            outer_clk_2;
  logic [NUM_LANES-1:0][POS_W-1:0] outer_stage_0;
  logic [NUM_LANES-1:0][POS_W-1:0] outer_stage_1;
  logic [NUM_LANES-1:0][POS_W-1:0] outer_stage_2;

  assign outer_any = |outer_occupied;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      outer_full <= '0;
    end else begin
      outer_full <= {outer_full[0], outer_any};
    end
  end

  clock_gate u_outer_gate_0 (
    .clk       (clk),
    .enable    (outer_any),
    .scan_en   (scan_en),
    .gated_clk (outer_clk_0)
  );

  clock_gate u_outer_gate_1 (
    .clk       (clk),
    .enable    (outer_full[0]),
    .scan_en   (scan_en),
    .gated_clk (outer_clk_1)
  );

  clock_gate u_outer_gate_2 (
    .clk       (clk),
    .enable    (outer_full[1]),
    .scan_en   (scan_en),
    .gated_clk (outer_clk_2)
  );

  always_ff @(posedge outer_clk_0) begin
    outer_stage_0 <= outer_position;
  end

  always_ff @(posedge outer_clk_1) begin
    outer_stage_1 <= outer_stage_0;
  end

  always_ff @(posedge outer_clk_2) begin
    outer_stage_2 <= outer_stage_1;
  end

  // FLAG GATHER
  logic [NUM_ROWS-1:0][NUM_LANES-1:0] gathered;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gathered <= '0;
    end else begin
      gathered <= ring_clear ? '0 : row_flags;
    end
  end

  // FIRST TWO FLAGS OF EACH ROW
  logic [NUM_ROWS-1:0]      row_any;
  logic [NUM_ROWS-1:0]      row_two;
  logic [NUM_ROWS-1:0][2:0] first_lane;
  logic [NUM_ROWS-1:0][2:0] second_lane;

  always_comb begin
    for (int row = 0; row < NUM_ROWS; row++) begin
      logic [2*SCAN-1:0]    counts;
      logic [NUM_LANES-1:0] below_one;
      logic [NUM_LANES-1:0] below_two;
      counts = prefix_count(SCAN'(gathered[row]), '0);
      below_one = counts[NUM_LANES-1:0];
      below_two = counts[SCAN+NUM_LANES-1:SCAN];
      row_any[row] = counts[NUM_LANES];
      row_two[row] = counts[SCAN+NUM_LANES];
      first_lane[row] = lane_index(gathered[row] & ~below_one);
      second_lane[row] = lane_index(gathered[row] & below_one & ~below_two);
    end
  end

  // FIRST TWO FLAGS IN SCAN ORDER
  // The scan starts at the first flag of row select_first_row and wraps. Rows
  // at or after it fill the low half of the scan vector and the rows below it
  // the high half, so one prefix count finds both picks. A row with two flags
  // counts twice.
  logic [NUM_ROWS-1:0] start_mask;
  logic [SCAN-1:0]     scan_any;
  logic [SCAN-1:0]     scan_two;
  logic [2*SCAN-1:0]   scan_counts;
  logic [SCAN-1:0]     scan_below_one;
  logic [SCAN-1:0]     scan_below_two;
  logic [SCAN-1:0]     scan_first;
  logic [SCAN-1:0]     scan_same_row;
  logic [SCAN-1:0]     scan_next_row;

  always_comb begin
    for (int row = 0; row < NUM_ROWS; row++) begin
      start_mask[row] = 4'(row) >= select_first_row;
    end
  end

  assign scan_any = {row_any & ~start_mask, row_any & start_mask};
  assign scan_two = {row_two & ~start_mask, row_two & start_mask};
  assign scan_counts = prefix_count(scan_any, scan_two);
  assign scan_below_one = scan_counts[SCAN-1:0];
  assign scan_below_two = scan_counts[2*SCAN-1:SCAN];
  assign scan_first = scan_any & ~scan_below_one;
  assign scan_same_row = scan_first & scan_two;
  assign scan_next_row = scan_any & scan_below_one & ~scan_below_two;

  // Each pick is a row as a one-hot vector and a choice of that row's first
  // or second flag.
  logic [1:0]                valid_pick;
  logic [1:0][NUM_ROWS-1:0]  pick_row_one_hot;
  logic [1:0]                pick_second;
  logic [1:0][3:0]           next_row;
  logic [1:0][2:0]           next_lane;

  assign valid_pick[0] = |scan_any;
  assign valid_pick[1] = |(scan_same_row | scan_next_row);
  assign pick_row_one_hot[0] = scan_first[SCAN-1:NUM_ROWS] | scan_first[NUM_ROWS-1:0];
  assign pick_row_one_hot[1] = scan_same_row[SCAN-1:NUM_ROWS] | scan_same_row[NUM_ROWS-1:0]
                               | scan_next_row[SCAN-1:NUM_ROWS] | scan_next_row[NUM_ROWS-1:0];
  assign pick_second[0] = 1'b0;
  assign pick_second[1] = |scan_same_row;

  always_comb begin
    for (int pick = 0; pick < 2; pick++) begin
      next_row[pick] = row_index(pick_row_one_hot[pick]);
      next_lane[pick] = '0;
      for (int row = 0; row < NUM_ROWS; row++) begin
        if (pick_row_one_hot[pick][row]) begin
          next_lane[pick] = next_lane[pick] | (pick_second[pick] ? second_lane[row] : first_lane[row]);
        end
      end
    end
  end

  // PICK REGISTERS
  // Word 0 is picked in phase 1 and word 1 in phase 0. A word 1 pick is first
  // of its crossing only if word 0 gave none.
  logic [1:0]         pick_valid;
  logic [1:0][3:0]    pick_row;
  logic [1:0][2:0]    pick_lane;
  logic               pick_word;
  logic               pick_first;
  logic [BX_W-1:0]    pick_crossing;
  logic [CYCLE_W-1:0] pick_read_cycle;
  logic               word_0_picked;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pick_valid <= '0;
      pick_first <= 1'b0;
      word_0_picked <= 1'b0;
    end else begin
      pick_valid <= ring_clear ? 2'b00 : valid_pick;
      pick_first <= valid_pick[0] & (phase | !word_0_picked);
      if (phase) begin
        word_0_picked <= valid_pick[0] & !ring_clear;
      end
    end
  end

  always_ff @(posedge clk) begin
    pick_row <= next_row;
    pick_lane <= next_lane;
    pick_word <= !phase;
    pick_crossing <= select_crossing;
    pick_read_cycle <= select_read_cycle;
  end

  // MATCH COUNT
  // The count of a word's matches is split over the pick and record cycles.
  logic [NUM_GROUPS-1:0][5:0] group_count;
  logic [NUM_GROUPS-1:0][5:0] next_group_count;
  logic [7:0]                 match_count;

  always_comb begin
    next_group_count = '0;
    for (int row = 0; row < NUM_ROWS; row++) begin
      for (int lane = 0; lane < NUM_LANES; lane++) begin
        next_group_count[row / NUM_QUARTERS] = next_group_count[row / NUM_QUARTERS] + 6'(gathered[row][lane]);
      end
    end
  end

  always_comb begin
    match_count = '0;
    for (int group = 0; group < NUM_GROUPS; group++) begin
      match_count = match_count + 8'(group_count[group]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_count <= '0;
      truncated_events <= '0;
    end else begin
      group_count <= ring_clear ? '0 : next_group_count;
      truncated_events <= match_count > 8'd2 ? match_count - 8'd2 : 8'd0;
    end
  end

  // RECORDS
  // pick_row has no reset, so the inner positions are read from a table of
  // all 16 row numbers, in which rows past the last read zero.
  logic                    record_clk;
  spf_record_t [1:0]       next_record;
  logic [15:0][POS_W-1:0]  inner_by_row;

  always_comb begin
    inner_by_row = '0;
    for (int row = 0; row < NUM_ROWS; row++) begin
      inner_by_row[row] = inner_position[row];
    end
  end

  always_comb begin
    for (int pick = 0; pick < 2; pick++) begin
      logic [POS_W-1:0] inner;
      logic [POS_W-1:0] outer;
      logic [1:0]       inner_quarter;
      logic [1:0]       outer_quarter;
      inner = inner_by_row[pick_row[pick]];
      outer = outer_stage_2[pick_lane[pick]];
      inner_quarter = pick_row[pick][1:0];
      outer_quarter = pick_lane[pick][2:1];
      next_record[pick].bx = pick_crossing;
      next_record[pick].read_cycle = pick_read_cycle;
      next_record[pick].first = pick == 0 ? pick_first : 1'b0;
      next_record[pick].inner_quarter = inner_quarter;
      next_record[pick].inner_slot = pick_row[pick][3:2];
      next_record[pick].outer_quarter = outer_quarter;
      next_record[pick].outer_slot = {pick_word, pick_lane[pick][0]};
      next_record[pick].inner_stub = {inner, 5'b0};
      next_record[pick].delta = 15'(outer) - 15'(inner) - 15'(signed'(frame_offset[inner_quarter][outer_quarter]));
      next_record[pick].wide_only = 1'b0;
    end
  end

  clock_gate u_record_gate (
    .clk       (clk),
    .enable    (|pick_valid),
    .scan_en   (scan_en),
    .gated_clk (record_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_valid <= '0;
    end else begin
      record_valid <= pick_valid;
    end
  end

  always_ff @(posedge record_clk) begin
    record <= next_record;
  end

endmodule
