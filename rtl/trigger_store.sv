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
  // Each word of 32 bits loads only in a cycle that sets or clears one of its
  // bits, so that synthesis gives every word a clock gate. With an enable per
  // bit no gate is shared, and all 512 registers took every clock edge.
  for (genvar word = 0; word < 16; word++) begin : g_word
    logic        clear_word;
    logic        set_word;
    logic [31:0] clear_mask;
    logic [31:0] set_mask;
    logic [31:0] word_bits;

    assign clear_word = advance && (current_index[8:5] == word);
    assign set_word = set_enable && (set_index[8:5] == word);
    assign clear_mask = {31'd0, clear_word} << current_index[4:0];
    assign set_mask = {31'd0, set_word} << set_index[4:0];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        word_bits <= '0;
      end else if (clear_word || set_word) begin
        word_bits <= (word_bits & ~clear_mask) | set_mask;
      end
    end

    assign bits[word * 32 +: 32] = word_bits;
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
