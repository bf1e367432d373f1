// Crude pT by a piecewise-linear reciprocal and phi at the inner layer, in two stages.
module pair_arithmetic
  import spf_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic [15:0]                   pt_scale,
  input  logic [7:0]                    phi_pitch,
  input  logic [NUM_QUARTERS-1:0][11:0] phi_origin,

  // ISSUED RECORD
  input  logic                          issue_valid,
  input  logic [BX_W-1:0]               issue_bx,
  input  logic [1:0]                    issue_inner_quarter,
  input  logic [1:0]                    issue_inner_slot,
  input  logic [1:0]                    issue_outer_quarter,
  input  logic [1:0]                    issue_outer_slot,
  input  logic [POS_W-1:0]              issue_inner_pos,
  input  logic signed [14:0]            issue_delta,
  input  logic                          issue_wide_only,

  // PAIR WORD FROM THE SECOND STAGE
  output logic                          result_valid,
  output logic [PAIR_W-1:0]             result
);

  // STAGE 1 MAGNITUDE
  logic        negative;
  logic [14:0] distance;
  logic        distance_zero;

  assign negative = issue_delta[14];
  assign distance = negative ? 15'(-issue_delta) : 15'(issue_delta);
  assign distance_zero = (distance == '0);

  // STAGE 1 LEADING ONE AND NORMALIZATION
  logic [3:0] exponent;
  logic [5:0] fraction;

  always_comb begin
    exponent = '0;
    for (int bit_index = 0; bit_index < 15; bit_index++) begin
      if (distance[bit_index]) begin
        exponent = 4'(bit_index);
      end
    end
  end

  assign fraction = 6'({distance, 6'b0} >> exponent);

  // STAGE 1 RECIPROCAL
  logic [7:0] reciprocal;

  always_comb begin
    if (fraction[5]) begin
      reciprocal = 8'd96 - 8'(fraction[5:1]);
    end else begin
      reciprocal = 8'd128 - 8'(fraction) - 8'(fraction[5:1]);
    end
  end

  // STAGE 1 PHI
  logic [10:0] phi_offset;

  assign phi_offset = 11'((19'(issue_inner_pos) * 19'(phi_pitch)) >> 8);

  // STAGE 1 REGISTER
  logic             stage_valid;
  logic [BX_W-1:0]  stage_bx;
  logic [1:0]       stage_inner_quarter;
  logic [1:0]       stage_inner_slot;
  logic [1:0]       stage_outer_quarter;
  logic [1:0]       stage_outer_slot;
  logic [POS_W-1:0] stage_inner_pos;
  logic             stage_wide_only;
  logic             stage_negative;
  logic             stage_zero;
  logic [3:0]       stage_exponent;
  logic [7:0]       stage_reciprocal;
  logic [10:0]      stage_phi_offset;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= issue_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_valid) begin
      stage_bx <= issue_bx;
      stage_inner_quarter <= issue_inner_quarter;
      stage_inner_slot <= issue_inner_slot;
      stage_outer_quarter <= issue_outer_quarter;
      stage_outer_slot <= issue_outer_slot;
      stage_inner_pos <= issue_inner_pos;
      stage_wide_only <= issue_wide_only;
      stage_negative <= negative;
      stage_zero <= distance_zero;
      stage_exponent <= exponent;
      stage_reciprocal <= reciprocal;
      stage_phi_offset <= phi_offset;
    end
  end

  // STAGE 2 SCALE, SHIFT AND SATURATE
  logic [23:0] scaled;
  logic [23:0] shifted;
  logic [7:0]  magnitude;
  logic [8:0]  pt;

  assign scaled = pt_scale * stage_reciprocal;
  assign shifted = scaled >> (5'(stage_exponent) + 5'd7);
  assign magnitude = (stage_zero || shifted[23:8] != '0) ? 8'd255 : shifted[7:0];
  assign pt = stage_negative ? -{1'b0, magnitude} : {1'b0, magnitude};

  // STAGE 2 PHI
  logic [11:0] phi;

  assign phi = phi_origin[stage_inner_quarter] + 12'(stage_phi_offset);

  // PAIR WORD
  assign result_valid = stage_valid;
  assign result = pack_pair(stage_bx, stage_inner_quarter, stage_inner_slot, stage_outer_quarter,
                            stage_outer_slot, stage_inner_pos, phi, pt, stage_wide_only);

endmodule
