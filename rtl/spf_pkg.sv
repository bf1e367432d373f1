// Shared sizes, configuration, record and pair word of the stub-pair filter.
package spf_pkg;

  // SIZES
  localparam int NUM_LANES    = 8;
  localparam int NUM_QUARTERS = 4;
  localparam int STUB_W       = 16;
  localparam int BX_W         = 7;
  localparam int POS_W        = 11;
  localparam int PAIR_W       = 48;
  localparam int OFFSET_MIN   = 2;
  localparam int OFFSET_MAX   = 126;
  localparam int CYCLE_W      = 8;      // free-running cycle count that dates each read
  localparam int STALE_CYCLES = 128;    // a record is stale from this cycle of its read on

  // STUB WORD
  function automatic logic [POS_W-1:0] stub_pos(input logic [STUB_W-1:0] stub);
    return stub[15:5];
  endfunction

  function automatic logic signed [3:0] stub_bend(input logic [STUB_W-1:0] stub);
    return stub[4:1];
  endfunction

  function automatic logic stub_half(input logic [STUB_W-1:0] stub);
    return stub[0];
  endfunction

  // CONFIGURATION FROM THE REGISTER FILE
  typedef struct packed {
    logic                          enable;
    logic                          half_match;
    logic [BX_W-1:0]               ring_offset;
    logic [15:0]                   neighbors;      // bit 4*q+o: inner quarter q sees outer quarter o
    logic [2:0]                    shift_a;
    logic                          shift_a_en;
    logic [2:0]                    shift_b;
    logic                          shift_b_en;
    logic [7:0]                    win_base;
    logic [2:0]                    win_shift;
    logic [NUM_QUARTERS-1:0][12:0] origin;         // quarter origin, half-strips
    logic [15:0]                   pt_scale;
    logic [7:0]                    phi_pitch;
    logic [NUM_QUARTERS-1:0][11:0] phi_origin;
  } spf_config_t;

  // PAIR RECORD FROM THE SELECTOR
  typedef struct packed {
    logic [BX_W-1:0]         bx;
    logic [CYCLE_W-1:0]      read_cycle;        // cycle count in cycle 0 of the record's read
    logic                    first;             // first record of its crossing
    logic [1:0]              inner_quarter;
    logic [1:0]              inner_slot;
    logic [1:0]              outer_quarter;
    logic [1:0]              outer_slot;
    logic [STUB_W-1:0]       inner_stub;
    logic signed [14:0]      delta;             // outer minus inner position, common frame
    logic                    wide_only;         // zero in the base revision
  } spf_record_t;

  // PAIR WORD
  function automatic logic [PAIR_W-1:0] pack_pair(
      input logic [BX_W-1:0]  bx,
      input logic [1:0]       inner_quarter,
      input logic [1:0]       inner_slot,
      input logic [1:0]       outer_quarter,
      input logic [1:0]       outer_slot,
      input logic [POS_W-1:0] inner_pos,
      input logic [11:0]      phi,
      input logic [8:0]       pt,
      input logic             wide_only);
    return {wide_only, pt, phi, inner_pos, outer_slot, outer_quarter, inner_slot, inner_quarter, bx};
  endfunction

endpackage
