// Crossing counter, alignment, ring emptying and read schedule of the ring.
module crossing_sequencer
  import spf_pkg::*;
#(
  parameter int NUM_ROWS = 16
) (
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             bx_zero,              // from the pin

  // CONFIGURATION
  input  logic                             enable,
  input  logic [BX_W-1:0]                  ring_offset,

  // CROSSING AND PHASE
  output logic [BX_W-1:0]                  crossing,             // crossing of the port cycle two cycles earlier
  output logic                             phase,
  output logic                             aligned,

  // STORING
  output logic [BX_W-1:0]                  accept_limit,
  output logic                             store_enable,
  output logic                             ring_clear,

  // READ SCHEDULE
  output logic                             inner_fetch,
  output logic [BX_W-1:0]                  inner_fetch_crossing,
  output logic                             outer_fetch,
  output logic [BX_W-1:0]                  outer_fetch_crossing,
  output logic [CYCLE_W-1:0]               cycle_count,          // free-running, for the age of records
  output logic [BX_W-1:0]                  select_crossing,      // crossing of the selector's picks
  output logic [CYCLE_W-1:0]               select_read_cycle,    // cycle count in cycle 0 of that read
  output logic [3:0]                       select_first_row,

  // EVENTS
  input  logic [NUM_LANES-1:0]             late_event,
  input  logic [NUM_LANES-1:0]             excess_event,
  input  logic [NUM_QUARTERS-1:0][2:0]     inner_fetch_count,
  output logic [3:0]                       late_events,
  output logic [3:0]                       excess_events,
  output logic [3:0]                       unserved_events,
  output logic                             misalign_event
);

  // BX_ZERO PIN REGISTER
  logic bx_zero_held;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bx_zero_held <= 1'b0;
    end else begin
      bx_zero_held <= bx_zero;
    end
  end

  // CROSSING COUNTER
  // The pin register delays bx_zero by one cycle and the counter by one more,
  // so the counter stands for the crossing of the port cycle two cycles
  // earlier, in step with a stub leaving its carry register.
  logic            last_cycle;
  logic            misaligned;
  logic            next_aligned;
  logic            next_phase;
  logic [BX_W-1:0] next_crossing;

  assign last_cycle = (crossing == BX_W'(-1)) & phase;
  assign misaligned = bx_zero_held & aligned & !last_cycle;
  assign next_aligned = aligned | bx_zero_held;
  assign next_phase = !bx_zero_held & !phase;
  assign next_crossing = bx_zero_held ? '0 : crossing + BX_W'(phase);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      crossing <= '0;
      phase <= 1'b0;
      aligned <= 1'b0;
      misalign_event <= 1'b0;
    end else begin
      crossing <= next_crossing;
      phase <= next_phase;
      aligned <= next_aligned;
      misalign_event <= misaligned;
    end
  end

  // STORE ENABLE AND RING CLEAR
  // ENABLE passes one register here and one in store_enable, so a stub is
  // judged with the value that ENABLE had in the port cycle of the stub.
  logic enable_held;
  logic next_store_enable;

  assign next_store_enable = next_aligned & enable_held;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_held <= 1'b0;
      store_enable <= 1'b0;
      ring_clear <= 1'b1;
    end else begin
      enable_held <= enable;
      store_enable <= next_store_enable;
      ring_clear <= !next_store_enable | misaligned;
    end
  end

  always_ff @(posedge clk) begin
    accept_limit <= ring_offset - BX_W'(2);
  end

  // READ SCHEDULE
  localparam int SELECT_CYCLE = 6;

  // The inner count of crossing c is fetched in phase 1 of internal crossing
  // c + R - 1 and the outer count two cycles later. The crossing number then
  // travels with the read, one stage per crossing. A misalignment cancels the
  // outer fetch of the inner fetch in its cycle: the ring clear that it starts
  // drops that read, and the outer fetch would clear the count of a stub that
  // the new alignment stores in the pulse's cycle.
  logic            outer_pending;
  logic [BX_W-1:0] read_stage_1;
  logic [BX_W-1:0] read_stage_2;
  logic [BX_W-1:0] read_stage_3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      inner_fetch <= 1'b0;
      outer_pending <= 1'b0;
      outer_fetch <= 1'b0;
    end else begin
      inner_fetch <= next_phase & next_store_enable;
      outer_pending <= inner_fetch & !misaligned;
      outer_fetch <= outer_pending;
    end
  end

  always_ff @(posedge clk) begin
    inner_fetch_crossing <= next_crossing + BX_W'(1) - ring_offset;
    if (phase) begin
      outer_fetch_crossing <= inner_fetch_crossing;
      read_stage_1 <= outer_fetch_crossing;
      read_stage_2 <= read_stage_1;
      read_stage_3 <= read_stage_2;
    end else begin
      select_crossing <= read_stage_3;
      select_first_row <= 4'(read_stage_3 % BX_W'(NUM_ROWS));
      select_read_cycle <= cycle_count - CYCLE_W'(SELECT_CYCLE);
    end
  end

  // AGE OF RECORDS
  // A record is dated by the cycle count in cycle 0 of its read, and the
  // count runs on whatever RING_OFFSET, the alignment or ENABLE do, so a
  // record's age counts the cycles since its own read. Cycle 0 of the read of
  // crossing c is the phase-0 cycle of internal crossing c + R, one cycle
  // after the inner fetch, and select_crossing is loaded at the end of cycle
  // SELECT_CYCLE of that read.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle_count <= '0;
    end else begin
      cycle_count <= cycle_count + CYCLE_W'(1);
    end
  end

  // EVENTS
  logic       read_made;
  logic [3:0] late_sum;
  logic [3:0] excess_sum;
  logic [3:0] unserved_sum;

  assign read_made = inner_fetch & !ring_clear;

  always_comb begin
    late_sum = '0;
    excess_sum = '0;
    unserved_sum = '0;
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      late_sum = late_sum + 4'(late_event[lane]);
      excess_sum = excess_sum + 4'(excess_event[lane]);
    end
    for (int quarter = 0; quarter < NUM_QUARTERS; quarter++) begin
      if (3 * NUM_QUARTERS + quarter >= NUM_ROWS) begin
        unserved_sum = unserved_sum + {3'd0, read_made & inner_fetch_count[quarter][2]};
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      late_events <= '0;
      excess_events <= '0;
      unserved_events <= '0;
    end else begin
      late_events <= late_sum;
      excess_events <= excess_sum;
      unserved_events <= unserved_sum;
    end
  end

endmodule
