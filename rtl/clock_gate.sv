// Clock gate

module clock_gate (
  input  logic clk,
  input  logic enable,
  output logic gated_clk
);

  logic enable_latched;

  // Hold the enable while the clock is high
  always_latch begin
    if (!clk) begin
      enable_latched = enable;
    end
  end

  assign gated_clk = clk && enable_latched;

endmodule
