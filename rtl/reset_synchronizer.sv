// Two-flop reset synchronizer with a test-mode bypass.
module reset_synchronizer (
  input  logic clk,
  input  logic reset_pin_n,      // asynchronous, from the pin
  input  logic test_mode,
  output logic reset_n
);

  logic first_stage;
  logic second_stage;

  // Neither flop has a reset, so the reset both asserts and releases on a clock
  // edge and can be timed as a signal in the other clock domain.
  always_ff @(posedge clk) begin
    first_stage <= reset_pin_n;
    second_stage <= first_stage;
  end

  assign reset_n = test_mode ? reset_pin_n : second_stage;

endmodule
