// SRAM 512x32 wrapper

module sram_512x32 #(
  parameter bit GATE_WRITE = 1'b1
) (
  input  logic        clk,
  input  logic        write_enable,
  input  logic [8:0]  write_address,
  input  logic [31:0] write_data,
  input  logic        read_enable,
  input  logic [8:0]  read_address,
  output logic [31:0] read_data
);

  logic [31:0] unused_port_data;
  logic        write_clock;
  logic        read_clock;

  // Clock each port only in cycles with an access
  // The macro takes the same energy on every clock edge, selected or not. The
  // write port is clocked in every read as well, so that the macro registers
  // its deselect before a read meets the address of the last write, which the
  // macro's model otherwise flags as a collision. A wrapper whose port writes in
  // nearly every cycle leaves that port's clock free.
  if (GATE_WRITE) begin : g_write_gate
    clock_gate u_write_clock_gate (
      .clk(clk),
      .enable(write_enable || read_enable),
      .gated_clk(write_clock)
    );
  end else begin : g_write_free
    assign write_clock = clk;
  end

  clock_gate u_read_clock_gate (
    .clk(clk),
    .enable(read_enable),
    .gated_clk(read_clock)
  );

  // Write on port 0, read on port 1
  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0(write_clock),
    .csb0(!write_enable),
    .web0(1'b0),
    .wmask0(4'hF),
    .addr0(write_address),
    .din0(write_data),
    .dout0(unused_port_data),
    .clk1(read_clock),
    .csb1(!read_enable),
    .addr1(read_address),
    .dout1(read_data)
  );

endmodule
