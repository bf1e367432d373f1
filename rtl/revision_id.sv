// Revision number in bits 7:0 of ID, taken from tie cells that a metal change can reconnect.
module revision_id (
  output logic [7:0] revision
);

  localparam logic [7:0] REVISION = 8'h00;

  logic [7:0] tie_high;
  logic [7:0] tie_low;

  // Each bit has a tie cell of its own with both outputs, so a metal revision
  // moves the bit's met1 connection from one output to the other.
  for (genvar index = 0; index < 8; index++) begin : gen_bit
    sky130_fd_sc_hd__conb_1 u_tie (
      .HI (tie_high[index]),
      .LO (tie_low[index])
    );

    assign revision[index] = REVISION[index] ? tie_high[index] : tie_low[index];
  end

endmodule
