// Clock multiplexer

module clock_mux (
  input  logic clk0,
  input  logic clk1,
  input  logic select,
  output logic clk_out
);

  // Select clk1 when high
  assign clk_out = select ? clk1 : clk0;

endmodule
