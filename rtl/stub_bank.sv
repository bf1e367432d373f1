// One ring bank: the SRAM, its read command and the read register at its pins.
module stub_bank
  import spf_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              ring_clear,

  // WRITE COMMAND FROM THE COMBINER
  input  logic              write_enable,
  input  logic [3:0]        write_mask,
  input  logic [7:0]        write_address,
  input  logic [31:0]       write_data,

  // COUNT FETCH
  input  logic              fetch,
  input  logic [BX_W-1:0]   fetch_crossing,
  input  logic [2:0]        fetch_count,

  // READ REGISTER
  output logic [31:0]       read_data,
  output logic [1:0]        read_occupied      // slots held in the low and high halves
);

  // READ COMMAND
  // Word 0 is read in the cycle after the fetch and word 1 in the cycle after
  // that. A clear cancels every read that has not yet reached the SRAM pins
  // and drops the words already read.
  logic            start;
  logic            second_pending;
  logic            second_full;
  logic            read_enable;
  logic [7:0]      read_address;
  logic [1:0]      command_occupied;

  assign start = fetch & !ring_clear;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      second_pending <= 1'b0;
      read_enable <= 1'b0;
      command_occupied <= '0;
    end else begin
      second_pending <= start & (fetch_count >= 3'd3);
      if (ring_clear) begin
        read_enable <= 1'b0;
        command_occupied <= '0;
      end else if (fetch) begin
        read_enable <= fetch_count != 3'd0;
        command_occupied <= {fetch_count >= 3'd2, fetch_count != 3'd0};
      end else if (second_pending) begin
        read_enable <= 1'b1;
        command_occupied <= {second_full, 1'b1};
      end else begin
        read_enable <= 1'b0;
        command_occupied <= '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fetch) begin
      read_address <= {fetch_crossing, 1'b0};
      second_full <= fetch_count[2];
    end else if (second_pending) begin
      read_address[0] <= 1'b1;
    end
  end

  // SRAM
  logic [31:0] sram_data;

  sram_256x32 u_sram (
    .clk           (clk),
    .write_enable  (write_enable),
    .write_mask    (write_mask),
    .write_address (write_address),
    .write_data    (write_data),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (sram_data)
  );

  // READ REGISTER
  // The SRAM drives its data after the falling edge and makes it unknown soon
  // after the next rising edge, so the register takes it at that rising edge
  // and only when a read was made.
  logic [1:0] sram_occupied;
  logic       data_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_occupied <= '0;
      read_occupied <= '0;
    end else begin
      sram_occupied <= ring_clear ? '0 : command_occupied;
      read_occupied <= ring_clear ? '0 : sram_occupied;
    end
  end

  clock_gate u_data_gate (
    .clk       (clk),
    .enable    (sram_occupied[0]),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  always_ff @(posedge data_clk) begin
    read_data <= sram_data;
  end

endmodule
