// Tree encoder

module tree_encoder (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        select_valid,
  input  logic [95:0] select_record,
  input  logic [3:0]  select_column,
  output logic        code_valid,
  output logic [29:0] code,
  output logic [4:0]  code_length,
  output logic [63:0] tot_packed,
  output logic [4:0]  hit_count,
  output logic [8:0]  code_tag,
  output logic [6:0]  code_row,
  output logic [3:0]  code_column
);

  // Occupancy and counts of the selected record
  logic [30:0]           select_node_hit;
  logic [2:0][15:0][4:0] select_node_count;
  logic [2:0][15:0][4:0] select_tot_count;

  // Encoder input register
  logic                  record_valid;
  logic [95:0]           record;
  logic [3:0]            record_column;
  logic [14:1]           node_hit;
  logic [2:0][15:0][4:0] node_count_early;
  logic [2:0][15:0][4:0] tot_count_early;

  // Counts per level
  logic [4:0][15:0][4:0] node_count;
  logic [4:0][15:0][4:0] tot_count;

  // Compaction levels
  logic [4:0][31:0]      node_level;
  logic [4:0][63:0]      tot_level;

  // Mark non-empty nodes
  // Nodes 0 to 14 are the root and the levels in pixel order, nodes 15 to 30 the pixels.
  assign select_node_hit[30:15] = select_record[31:16];

  for (genvar node = 0; node < 15; node++) begin : g_occupancy
    assign select_node_hit[node] = select_node_hit[2*node+1] || select_node_hit[2*node+2];
  end

  // Count nodes and hits per block
  // The counts of the first levels are ready before the encoder register, so they set the
  // first shifts below at once.
  for (genvar node = 0; node < 16; node++) begin : g_node_count
    if (node < 15) begin : g_field
      assign select_node_count[0][node] = {4'd0, select_node_hit[node]};
    end else begin : g_pad
      assign select_node_count[0][node] = 5'd0;
    end
    assign select_tot_count[0][node] = {4'd0, select_record[16+node]};
  end

  for (genvar level = 1; level < 3; level++) begin : g_count_level
    for (genvar block = 0; block < 16; block++) begin : g_block
      if (block < (16 >> level)) begin : g_sum
        assign select_node_count[level][block] = select_node_count[level-1][2*block] + select_node_count[level-1][2*block+1];
        assign select_tot_count[level][block] = select_tot_count[level-1][2*block] + select_tot_count[level-1][2*block+1];
      end else begin : g_unused
        assign select_node_count[level][block] = 5'd0;
        assign select_tot_count[level][block] = 5'd0;
      end
    end
  end

  // Register granted record
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_valid <= 1'b0;
    end else begin
      record_valid <= select_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (select_valid) begin
      record <= select_record;
      record_column <= select_column;
      node_hit <= select_node_hit[14:1];
      node_count_early <= select_node_count;
      tot_count_early <= select_tot_count;
    end
  end

  // Count the last levels
  assign node_count[2:0] = node_count_early;
  assign tot_count[2:0] = tot_count_early;

  for (genvar level = 3; level < 5; level++) begin : g_late_level
    for (genvar block = 0; block < 16; block++) begin : g_block
      if (block < (16 >> level)) begin : g_sum
        assign node_count[level][block] = node_count[level-1][2*block] + node_count[level-1][2*block+1];
        assign tot_count[level][block] = tot_count[level-1][2*block] + tot_count[level-1][2*block+1];
      end else begin : g_unused
        assign node_count[level][block] = 5'd0;
        assign tot_count[level][block] = 5'd0;
      end
    end
  end

  // Emit two bits per node, zero for an empty node
  for (genvar node = 0; node < 16; node++) begin : g_node
    if (node < 7) begin : g_inner
      assign node_level[0][2*node +: 2] = {node_hit[2*node+2], node_hit[2*node+1]};
    end else if (node < 15) begin : g_pair
      assign node_level[0][2*node +: 2] = record[2*node+2 +: 2];
    end else begin : g_pad
      assign node_level[0][2*node +: 2] = 2'b00;
    end
  end

  // Keep ToT of hit pixels
  for (genvar pixel = 0; pixel < 16; pixel++) begin : g_pixel
    assign tot_level[0][4*pixel +: 4] = record[16+pixel] ? record[32+4*pixel +: 4] : 4'd0;
  end

  // Merge packed halves level by level
  for (genvar level = 1; level < 5; level++) begin : g_level
    localparam int HALF = 1 << (level - 1);

    for (genvar block = 0; block < (16 >> level); block++) begin : g_block
      logic [level-1:0]  node_shift;
      logic [4*HALF-1:0] node_upper;
      logic [level-1:0]  tot_shift;
      logic [8*HALF-1:0] tot_upper;

      assign node_shift = node_count[level-1][2*block][level-1:0];
      assign node_upper = {{2*HALF{1'b0}}, node_level[level-1][(2*block+1)*2*HALF +: 2*HALF]} << {node_shift, 1'b0};
      assign node_level[level][block*4*HALF +: 4*HALF] = {{2*HALF{1'b0}}, node_level[level-1][2*block*2*HALF +: 2*HALF]} | node_upper;

      assign tot_shift = tot_count[level-1][2*block][level-1:0];
      assign tot_upper = {{4*HALF{1'b0}}, tot_level[level-1][(2*block+1)*4*HALF +: 4*HALF]} << {tot_shift, 2'b00};
      assign tot_level[level][block*8*HALF +: 8*HALF] = {{4*HALF{1'b0}}, tot_level[level-1][2*block*4*HALF +: 4*HALF]} | tot_upper;
    end
  end

  // Encoder output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      code_valid <= 1'b0;
    end else begin
      code_valid <= record_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (record_valid) begin
      code <= node_level[4][29:0];
      code_length <= {node_count[4][0][3:0], 1'b0};
      tot_packed <= tot_level[4];
      hit_count <= tot_count[4][0];
      code_tag <= record[8:0];
      code_row <= record[15:9];
      code_column <= record_column;
    end
  end

endmodule
