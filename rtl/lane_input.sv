// Pin register and carry register of one stub lane.
module lane_input
  import spf_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  // PINS
  input  logic              pin_valid,
  input  logic [STUB_W-1:0] pin_stub,
  input  logic [BX_W-1:0]   pin_crossing,

  // TOWARD THE COMBINER
  output logic              stub_valid,
  output logic [STUB_W-1:0] stub,
  output logic [BX_W-1:0]   stub_crossing
);

  logic              held_valid;
  logic [STUB_W-1:0] held_stub;
  logic [BX_W-1:0]   held_crossing;

  // PIN REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
    end else begin
      held_valid <= pin_valid;
    end
  end

  always_ff @(posedge clk) begin
    held_stub <= pin_stub;
    held_crossing <= pin_crossing;
  end

  // CARRY REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stub_valid <= 1'b0;
    end else begin
      stub_valid <= held_valid;
    end
  end

  always_ff @(posedge clk) begin
    stub <= held_stub;
    stub_crossing <= held_crossing;
  end

endmodule
