// Word sender

module word_sender (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         packed_valid,
  input  logic [127:0] packed_words,
  input  logic [1:0]   packed_last,
  output logic [31:0]  word_data,
  output logic         word_valid,
  output logic         word_first
);

  logic [1:0] word_index;
  logic [1:0] words_left;

  // Send header, then payload words
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_data <= '0;
      word_valid <= 1'b0;
      word_first <= 1'b0;
      word_index <= '0;
      words_left <= '0;
    end else if (packed_valid) begin
      word_data <= packed_words[31:0];
      word_valid <= 1'b1;
      word_first <= 1'b1;
      word_index <= 2'd1;
      words_left <= packed_last;
    end else if (words_left != 2'd0) begin
      word_data <= packed_words[word_index*32 +: 32];
      word_valid <= 1'b1;
      word_first <= 1'b0;
      word_index <= word_index + 2'd1;
      words_left <= words_left - 2'd1;
    end else begin
      word_valid <= 1'b0;
      word_first <= 1'b0;
    end
  end

endmodule
