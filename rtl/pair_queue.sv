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
  input  logic [BX_W-1:0]      read_crossing,     // crossing being read, for the stale rule

  // PAIR OUTPUT
  output logic                 pair_valid,
  input  logic                 pair_ready,
  output logic [PAIR_W-1:0]    pair_data,

  // COUNTER EVENTS OF THIS CYCLE
  output logic [1:0]           queue_drop_events,
  output logic [1:0]           stale_drop_events
);

endmodule
