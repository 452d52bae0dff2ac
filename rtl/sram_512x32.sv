// SRAM 512x32 wrapper

module sram_512x32 (
  input  logic        clk,
  input  logic        write_enable,
  input  logic [8:0]  write_address,
  input  logic [31:0] write_data,
  input  logic        read_enable,
  input  logic [8:0]  read_address,
  output logic [31:0] read_data
);

  logic [31:0] unused_port_data;

  // Write on port 0, read on port 1
  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0(clk),
    .csb0(!write_enable),
    .web0(1'b0),
    .wmask0(4'hF),
    .addr0(write_address),
    .din0(write_data),
    .dout0(unused_port_data),
    .clk1(clk),
    .csb1(!read_enable),
    .addr1(read_address),
    .dout1(read_data)
  );

endmodule
