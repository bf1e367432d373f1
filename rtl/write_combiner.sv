// Write combiner of one lane: judges each stub, keeps the count table and writes the bank.
module write_combiner
  import spf_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // STUB FROM THE LANE
  input  logic              stub_valid,
  input  logic [STUB_W-1:0] stub,
  input  logic [BX_W-1:0]   stub_crossing,

  // CROSSING SCHEDULE
  input  logic [BX_W-1:0]   crossing,          // crossing of the port cycle two cycles earlier
  input  logic [BX_W-1:0]   accept_limit,      // ring offset minus two
  input  logic              store_enable,
  input  logic              ring_clear,

  // COUNT FETCH
  input  logic              fetch,
  input  logic [BX_W-1:0]   fetch_crossing,
  output logic [2:0]        fetch_count,

  // WRITE COMMAND TO THE BANK
  output logic              write_enable,
  output logic [3:0]        write_mask,
  output logic [7:0]        write_address,
  output logic [31:0]       write_data,

  // EVENTS
  output logic              late_event,
  output logic              excess_event
);

  localparam int NUM_CROSSINGS = 1 << BX_W;

  // COUNT TABLE
  logic [NUM_CROSSINGS-1:0][2:0] count;

  // JUDGEMENT
  logic [BX_W-1:0] age;
  logic [2:0]      stored_count;
  logic            judged;
  logic            late;
  logic            full;
  logic            accept;

  // The table reads as empty during a clear, so a stub that arrives with the
  // clear starts from slot 0 of the emptied ring.
  assign age = crossing - stub_crossing;
  assign stored_count = ring_clear ? 3'd0 : count[stub_crossing];
  assign judged = stub_valid & store_enable;
  assign late = age > accept_limit;
  assign full = stored_count[2];
  assign accept = judged & !late & !full;

  assign fetch_count = count[fetch_crossing];

  // TABLE UPDATE
  logic [NUM_CROSSINGS-1:0] increment;
  logic [NUM_CROSSINGS-1:0] clear;

  always_comb begin
    for (int entry = 0; entry < NUM_CROSSINGS; entry++) begin
      increment[entry] = accept & (stub_crossing == BX_W'(entry));
      clear[entry] = ring_clear | (fetch & (fetch_crossing == BX_W'(entry)));
    end
  end

  // The table has no reset of its own. ring_clear is high from the start of a
  // core reset until pairing is enabled, so the table is empty by then.
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < NUM_CROSSINGS; entry++) begin
      if (increment[entry]) begin
        count[entry] <= stored_count + 3'd1;
      end else if (clear[entry]) begin
        count[entry] <= 3'd0;
      end
    end
  end

  // WRITE COMMAND
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_enable <= 1'b0;
    end else begin
      write_enable <= accept;
    end
  end

  logic command_clk;

  clock_gate u_command_gate (
    .clk       (clk),
    .enable    (accept),
    .scan_en   (scan_en),
    .gated_clk (command_clk)
  );

  always_ff @(posedge command_clk) begin
    write_mask <= stored_count[0] ? 4'b1100 : 4'b0011;
    write_address <= {stub_crossing, stored_count[1]};
    write_data <= {stub, stub};
  end

  // EVENTS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      late_event <= 1'b0;
      excess_event <= 1'b0;
    end else begin
      late_event <= judged & late;
      excess_event <= judged & !late & full;
    end
  end

endmodule
