// 256 x 32 SRAM with a byte-masked write port and a read port.
module sram_256x32 (
  input  logic        clk,

  // WRITE PORT
  input  logic        write_enable,
  input  logic [3:0]  write_mask,
  input  logic [7:0]  write_address,
  input  logic [31:0] write_data,

  // READ PORT
  input  logic        read_enable,
  input  logic [7:0]  read_address,
  output logic [31:0] read_data      // valid after the falling edge of the next cycle
);

  // Port 0 of the macro is only ever written, so its read data is unused.
  logic [31:0] unused_port_0_data;

  sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
    .clk0   (clk),
    .csb0   (!write_enable),
    .web0   (1'b0),
    .wmask0 (write_mask),
    .addr0  (write_address),
    .din0   (write_data),
    .dout0  (unused_port_0_data),
    .clk1   (clk),
    .csb1   (!read_enable),
    .addr1  (read_address),
    .dout1  (read_data)
  );

endmodule
