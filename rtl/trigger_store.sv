// Trigger store

module trigger_store (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       set_enable,
  input  logic [8:0] set_index,
  input  logic       advance,
  input  logic [8:0] current_index,
  input  logic [8:0] next_index,
  output logic       current_bit
);

  logic [511:0] bits;

  // Set on triggers, clear at closing
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bits <= '0;
    end else begin
      if (advance) begin
        bits[current_index] <= 1'b0;
      end
      if (set_enable) begin
        bits[set_index] <= 1'b1;
      end
    end
  end

  // Read the close pointer's bit ahead
  // The bit of the next bunch is read while the current one closes, and a
  // trigger set in the same cycle is passed straight through.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current_bit <= 1'b0;
    end else if (advance) begin
      current_bit <= bits[next_index] || (set_enable && (set_index == next_index));
    end else begin
      current_bit <= current_bit || (set_enable && (set_index == current_index));
    end
  end

endmodule
