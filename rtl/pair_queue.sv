// Priority slot, pair queue, arithmetic lane and output buffer of the pair output.
module pair_queue
  import spf_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,             // core reset, synchronized
  input  spf_config_t          config_values,

  // RECORDS FROM THE SELECTOR
  input  logic [1:0]           record_valid,      // bit 0 is first in scan order
  input  spf_record_t [1:0]    record,
  input  logic [CYCLE_W-1:0]   cycle_count,       // free-running, for the stale rule

  // PAIR OUTPUT
  output logic                 pair_valid,
  input  logic                 pair_ready,
  output logic [PAIR_W-1:0]    pair_data,

  // COUNTER EVENTS OF THIS CYCLE
  output logic [1:0]           queue_drop_events,
  output logic [1:0]           stale_drop_events
);

  localparam int QUEUE_DEPTH  = 16;
  localparam int BUFFER_DEPTH = 4;                 // entries behind the head register

  // QUEUE ENTRY
  typedef struct packed {
    logic [BX_W-1:0]    bx;
    logic [CYCLE_W-1:0] read_cycle;
    logic [1:0]         inner_quarter;
    logic [1:0]         inner_slot;
    logic [1:0]         outer_quarter;
    logic [1:0]         outer_slot;
    logic [POS_W-1:0]   inner_pos;
    logic signed [14:0] delta;
    logic               wide_only;
  } entry_t;

  // A record is stale from cycle STALE_CYCLES of its read on. Its age in
  // cycles is taken modulo 2 * STALE_CYCLES; a record in the slot or at the
  // head of the queue is dropped once stale, and every record behind the head
  // is younger than the head, so no waiting record reaches twice that age.
  function automatic logic is_stale(input logic [CYCLE_W-1:0] read_cycle, input logic [CYCLE_W-1:0] now);
    logic [CYCLE_W-1:0] age;
    age = now - read_cycle;
    return age >= CYCLE_W'(STALE_CYCLES);
  endfunction

  // INCOMING RECORDS
  entry_t [1:0] incoming;
  logic [1:0]   incoming_first;

  for (genvar index = 0; index < 2; index++) begin : g_incoming
    assign incoming[index].bx = record[index].bx;
    assign incoming[index].read_cycle = record[index].read_cycle;
    assign incoming[index].inner_quarter = record[index].inner_quarter;
    assign incoming[index].inner_slot = record[index].inner_slot;
    assign incoming[index].outer_quarter = record[index].outer_quarter;
    assign incoming[index].outer_slot = record[index].outer_slot;
    assign incoming[index].inner_pos = stub_pos(record[index].inner_stub);
    assign incoming[index].delta = record[index].delta;
    assign incoming[index].wide_only = record[index].wide_only;
  end

  assign incoming_first[0] = record_valid[0] & record[0].first;
  assign incoming_first[1] = record_valid[1] & record[1].first;

  // STATE
  logic                                 slot_valid;
  entry_t                               slot_entry;
  entry_t [QUEUE_DEPTH-1:0]             queue_entries;
  logic [QUEUE_DEPTH-1:0]               queue_after_slot;  // the slot holds the first record of this crossing
  entry_t                               head_entry;        // copy of the oldest queue entry
  logic                                 head_after_slot;
  logic [3:0]                           queue_read;
  logic [3:0]                           queue_write;
  logic [4:0]                           queue_count;
  logic                                 prefer_slot;       // the slot goes next when both sources hold records
  logic                                 lane_valid;
  logic [PAIR_W-1:0]                    lane_result;
  logic [BUFFER_DEPTH-1:0] [PAIR_W-1:0] buffer_entries;
  logic [1:0]                           buffer_read;
  logic [1:0]                           buffer_write;
  logic [2:0]                           buffer_count;

  // STALE RECORDS
  logic queue_empty;
  logic slot_stale;
  logic head_stale;

  assign queue_empty = (queue_count == '0);
  assign slot_stale = slot_valid & is_stale(slot_entry.read_cycle, cycle_count);
  assign head_stale = !queue_empty & is_stale(head_entry.read_cycle, cycle_count);

  // BYPASS CANDIDATES
  // A first record that meets an occupied slot is placed only once this cycle's issue is known,
  // so neither it nor a record after it bypasses the queue.
  logic   slot_bypass;
  entry_t slot_bypass_entry;
  logic   queue_bypass;
  entry_t queue_bypass_entry;

  assign slot_bypass = !slot_valid & (incoming_first[0] | incoming_first[1]);
  assign slot_bypass_entry = incoming_first[0] ? incoming[0] : incoming[1];

  always_comb begin
    queue_bypass = 1'b0;
    queue_bypass_entry = incoming[0];
    if (record_valid[0] && !incoming_first[0]) begin
      queue_bypass = 1'b1;
    end else if (!record_valid[0] || !slot_valid) begin
      queue_bypass = record_valid[1] & !record[1].first;
      queue_bypass_entry = incoming[1];
    end
  end

  // ISSUE
  logic   slot_ready;
  entry_t slot_candidate;
  logic   bypass_after_slot;
  logic   bypass_ready;
  logic   head_ready;
  logic   queue_ready;
  entry_t queue_candidate;
  logic   lane_full;
  logic   issue_slot;
  logic   issue_queue;
  entry_t issue_entry;

  assign slot_ready = (slot_valid & !slot_stale) | slot_bypass;
  assign slot_candidate = slot_valid ? slot_entry : slot_bypass_entry;

  // A queued record of the crossing whose first record waits in the slot goes after it.
  assign bypass_after_slot = (queue_bypass_entry.bx == slot_candidate.bx);
  assign bypass_ready = queue_bypass & !(slot_ready & bypass_after_slot);
  assign head_ready = !head_stale & !(slot_ready & head_after_slot);
  assign queue_ready = queue_empty ? bypass_ready : head_ready;
  assign queue_candidate = queue_empty ? queue_bypass_entry : head_entry;

  // Credit from the output buffer, counted over the lane register and the buffer.
  assign lane_full = (buffer_count == 3'(BUFFER_DEPTH)) | (buffer_count == 3'(BUFFER_DEPTH - 1) & lane_valid);

  assign issue_slot = !lane_full & slot_ready & (!queue_ready | prefer_slot);
  assign issue_queue = !lane_full & queue_ready & !issue_slot;
  assign issue_entry = issue_slot ? slot_candidate : queue_candidate;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prefer_slot <= 1'b1;
    end else if (issue_slot) begin
      prefer_slot <= 1'b0;
    end else if (issue_queue) begin
      prefer_slot <= 1'b1;
    end
  end

  // PRIORITY SLOT
  logic            slot_free;
  logic [1:0]      to_slot;
  logic            slot_load;
  logic            slot_valid_next;
  logic [BX_W-1:0] slot_bx_next;

  assign slot_free = !slot_valid | slot_stale | issue_slot;
  assign to_slot[0] = incoming_first[0] & slot_free;
  assign to_slot[1] = incoming_first[1] & slot_free & !incoming_first[0];
  assign slot_load = (to_slot != '0) & !(!slot_valid & issue_slot);
  assign slot_valid_next = slot_load | !slot_free;
  assign slot_bx_next = !slot_load ? slot_entry.bx : to_slot[0] ? incoming[0].bx : incoming[1].bx;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid <= 1'b0;
    end else begin
      slot_valid <= slot_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (slot_load) begin
      slot_entry <= to_slot[0] ? incoming[0] : incoming[1];
    end
  end

  // PAIR QUEUE
  logic [1:0] to_queue;
  logic [4:0] queue_space;
  logic [1:0] queue_push;
  logic [1:0] queue_drop;
  logic [1:0] push_after_slot;
  logic       queue_pop;
  logic [3:0] second_write;
  logic [3:0] read_plus;
  logic [3:0] read_after;

  assign to_queue = record_valid & ~to_slot;
  assign queue_space = 5'(QUEUE_DEPTH) - queue_count;
  assign queue_push[0] = to_queue[0] & (queue_space != '0);
  assign queue_push[1] = to_queue[1] & (queue_space > 5'(queue_push[0]));
  assign queue_drop = to_queue & ~queue_push;
  assign push_after_slot[0] = slot_valid_next & (slot_bx_next == incoming[0].bx);
  assign push_after_slot[1] = slot_valid_next & (slot_bx_next == incoming[1].bx);
  assign queue_pop = issue_queue | head_stale;
  assign second_write = queue_write + 4'(queue_push[0]);
  assign read_plus = queue_read + 4'd1;
  assign read_after = queue_pop ? read_plus : queue_read;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_read <= '0;
      queue_write <= '0;
      queue_count <= '0;
    end else begin
      queue_read <= read_after;
      queue_write <= queue_write + 4'(queue_push[0]) + 4'(queue_push[1]);
      queue_count <= queue_count + 5'(queue_push[0]) + 5'(queue_push[1]) - 5'(queue_pop);
    end
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < QUEUE_DEPTH; index++) begin
      if (queue_push[0] && queue_write == 4'(index)) begin
        queue_entries[index] <= incoming[0];
      end else if (queue_push[1] && second_write == 4'(index)) begin
        queue_entries[index] <= incoming[1];
      end
    end
  end

  // A new record in the slot can only belong to a later crossing than every queued record, so
  // the marks of queued records all clear when the slot changes.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_after_slot <= '0;
    end else begin
      for (int index = 0; index < QUEUE_DEPTH; index++) begin
        if (queue_push[0] && queue_write == 4'(index)) begin
          queue_after_slot[index] <= push_after_slot[0];
        end else if (queue_push[1] && second_write == 4'(index)) begin
          queue_after_slot[index] <= push_after_slot[1];
        end else if (slot_free) begin
          queue_after_slot[index] <= 1'b0;
        end
      end
    end
  end

  // QUEUE HEAD
  // The head register is loaded with whatever sits at the read pointer at the end of the cycle,
  // so the issue starts from a register rather than from the 16-way read.
  entry_t head_entry_next;
  logic   head_after_slot_next;

  always_comb begin
    if (queue_push[0] && queue_write == read_after) begin
      head_entry_next = incoming[0];
      head_after_slot_next = push_after_slot[0];
    end else if (queue_push[1] && second_write == read_after) begin
      head_entry_next = incoming[1];
      head_after_slot_next = push_after_slot[1];
    end else if (queue_pop) begin
      head_entry_next = queue_entries[read_plus];
      head_after_slot_next = queue_after_slot[read_plus] & !slot_free;
    end else begin
      head_entry_next = head_entry;
      head_after_slot_next = head_after_slot & !slot_free;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_after_slot <= 1'b0;
    end else begin
      head_after_slot <= head_after_slot_next;
    end
  end

  always_ff @(posedge clk) begin
    head_entry <= head_entry_next;
  end

  // COUNTER EVENTS
  assign queue_drop_events = 2'(queue_drop[0]) + 2'(queue_drop[1]);
  assign stale_drop_events = 2'(slot_stale) + 2'(head_stale);

  // ARITHMETIC LANE
  pair_arithmetic u_arithmetic (
    .clk                 (clk),
    .rst_n               (rst_n),
    .pt_scale            (config_values.pt_scale),
    .phi_pitch           (config_values.phi_pitch),
    .phi_origin          (config_values.phi_origin),
    .issue_valid         (issue_slot | issue_queue),
    .issue_bx            (issue_entry.bx),
    .issue_inner_quarter (issue_entry.inner_quarter),
    .issue_inner_slot    (issue_entry.inner_slot),
    .issue_outer_quarter (issue_entry.outer_quarter),
    .issue_outer_slot    (issue_entry.outer_slot),
    .issue_inner_pos     (issue_entry.inner_pos),
    .issue_delta         (issue_entry.delta),
    .issue_wide_only     (issue_entry.wide_only),
    .result_valid        (lane_valid),
    .result              (lane_result)
  );

  // OUTPUT BUFFER
  // pair_ready arrives late, so it only enables the head register and moves the pointers. The
  // lane result is written into the buffer whenever the head is occupied and counted only when
  // it does not go straight to the head.
  logic head_load;
  logic head_fill;
  logic buffer_take;
  logic buffer_keep;

  assign head_load = !pair_valid | pair_ready;
  assign head_fill = (buffer_count != '0) | lane_valid;
  assign buffer_take = pair_valid & pair_ready & (buffer_count != '0);
  assign buffer_keep = lane_valid & pair_valid & !(pair_ready & (buffer_count == '0));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
      buffer_read <= '0;
      buffer_write <= '0;
      buffer_count <= '0;
    end else begin
      if (head_load) begin
        pair_valid <= head_fill;
      end
      buffer_read <= buffer_read + 2'(buffer_take);
      buffer_write <= buffer_write + 2'(buffer_keep);
      buffer_count <= buffer_count + 3'(buffer_keep) - 3'(buffer_take);
    end
  end

  always_ff @(posedge clk) begin
    if (head_load && head_fill) begin
      pair_data <= (buffer_count != '0) ? buffer_entries[buffer_read] : lane_result;
    end
    if (lane_valid && pair_valid) begin
      buffer_entries[buffer_write] <= lane_result;
    end
  end

  // UNUSED INPUTS
  logic [4:0] unused_record;                      // bend and sensor half
  logic       unused_config;

  assign unused_record = record[0].inner_stub[4:0] ^ record[1].inner_stub[4:0];
  assign unused_config = ^{config_values.enable, config_values.half_match, config_values.ring_offset,
                           config_values.neighbors, config_values.shift_a, config_values.shift_a_en,
                           config_values.shift_b, config_values.shift_b_en, config_values.win_base,
                           config_values.win_shift, config_values.origin, unused_record};

endmodule
