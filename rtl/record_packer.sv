// Record packer

module record_packer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         code_valid,
  input  logic [29:0]  code,
  input  logic [4:0]   code_length,
  input  logic [63:0]  tot_packed,
  input  logic [4:0]   hit_count,
  input  logic [8:0]   code_tag,
  input  logic [6:0]   code_row,
  input  logic [3:0]   code_column,
  output logic         packed_valid,
  output logic [127:0] packed_words,
  output logic [1:0]   packed_last
);

  logic [95:0] payload;
  logic [95:0] tot_shifted;
  logic [6:0]  payload_length;
  logic [1:0]  payload_last;
  logic [31:0] header;

  // Place ToT values after the tree code
  assign tot_shifted = {32'd0, tot_packed} << code_length;
  assign payload = {66'd0, code} | tot_shifted;

  // Count payload words
  assign payload_length = {2'b00, code_length} + {hit_count, 2'b00};
  assign payload_last = 2'((payload_length + 7'd31) >> 5);

  // Assemble header
  assign header = {8'd0, payload_last, 2'b00, code_column, code_row, code_tag};

  // Packer register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      packed_valid <= 1'b0;
    end else begin
      packed_valid <= code_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (code_valid) begin
      packed_words <= {payload, header};
      packed_last <= payload_last;
    end
  end

endmodule
