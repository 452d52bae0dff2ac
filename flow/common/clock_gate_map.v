// Clock gate wrapper to cell

module clock_gate (
  input  clk,
  input  enable,
  output gated_clk
);

  sky130_fd_sc_hd__sdlclkp_4 _TECHMAP_REPLACE_ (
    .CLK(clk),
    .GATE(enable),
    .SCE(1'b0),
    .GCLK(gated_clk)
  );

endmodule
