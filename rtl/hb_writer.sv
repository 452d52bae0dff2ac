// Hit-buffer writer

module hb_writer #(
  parameter int PARTITION = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] word_data,
  input  logic        word_valid,
  input  logic        word_first,
  output logic        word_hold,
  input  logic [16:0] bunch_number,
  input  logic [8:0]  head_pointer,
  output logic [8:0]  commit_pointer,
  output logic        write_enable,
  output logic [8:0]  write_address,
  output logic [31:0] write_data
);

  localparam logic [1:0] INDEX = PARTITION[1:0];

  logic [8:0]  tag;
  logic [8:0]  tag_offset;
  logic        tag_ahead;
  logic        tag_wrapped;
  logic [7:0]  page;
  logic [7:0]  extension;
  logic [31:0] header_word;
  logic        word_last;
  logic [1:0]  words_remaining;
  logic        record_last;
  logic [8:0]  write_pointer;
  logic [8:0]  free_words;

  // Extend the bunch tag
  // A tag up to 8 bunches ahead of the counter can lie on the next page.
  // Every other tag is taken as a past bunch.
  assign tag = word_data[8:0];
  assign tag_offset = tag - bunch_number[8:0];
  assign tag_ahead = tag_offset <= 9'd8;
  assign tag_wrapped = tag < bunch_number[8:0];
  assign page = bunch_number[16:9];

  always_comb begin
    extension = page;
    if (tag_wrapped && tag_ahead) begin
      extension = page + 8'd1;
    end
    if (!tag_wrapped && !tag_ahead) begin
      extension = page - 8'd1;
    end
  end

  // Stamp the header
  assign header_word = {extension, word_data[23:22], INDEX, word_data[19:0]};

  // Find the last word of a record
  assign word_last = word_first ? (word_data[23:22] == 2'd0) : (words_remaining == 2'd1);

  // Count free words
  assign free_words = head_pointer - write_pointer - 9'd1;

  // Register the word and its address
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_enable <= 1'b0;
      write_address <= '0;
      write_data <= '0;
      write_pointer <= '0;
      words_remaining <= '0;
      record_last <= 1'b0;
    end else begin
      write_enable <= word_valid;
      if (word_valid) begin
        write_address <= write_pointer;
        write_data <= word_first ? header_word : word_data;
        write_pointer <= write_pointer + 9'd1;
        words_remaining <= word_first ? word_data[23:22] : words_remaining - 2'd1;
        record_last <= word_last;
      end
    end
  end

  // Publish records and hold the partition
  // The commit pointer moves at the SRAM write edge of the last word, so a
  // header read can never reach the macro before that word is written.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_pointer <= '0;
      word_hold <= 1'b1;
    end else begin
      if (write_enable && record_last) begin
        commit_pointer <= write_address + 9'd1;
      end
      word_hold <= free_words < 9'd16;
    end
  end

endmodule
