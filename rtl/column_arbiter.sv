// Column arbiter

module column_arbiter #(
  parameter int QUEUE_DEPTH = 2,
  parameter int COLUMNS = 12
) (
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic [8:0]                           bunch_reference,
  input  logic                                 word_hold,
  input  logic [COLUMNS*(QUEUE_DEPTH+1)-1:0]   candidate_valid,
  input  logic [COLUMNS*(QUEUE_DEPTH+1)*9-1:0] candidate_tag,
  input  logic [COLUMNS*QUEUE_DEPTH-1:0]       receiver_slot,
  output logic [COLUMNS*QUEUE_DEPTH-1:0]       grant,
  output logic                                 grant_valid,
  output logic [3:0]                           grant_column
);

  localparam int CANDIDATES = QUEUE_DEPTH + 1;

  // Candidate keys are valid, wrap and inverted tag
  logic [10:0]           candidate_key [COLUMNS][CANDIDATES];
  logic [CANDIDATES-1:0] candidate_beats [COLUMNS][CANDIDATES];
  logic [CANDIDATES-1:0] candidate_wins [COLUMNS];
  logic [10:0]           oldest_key [COLUMNS];

  // Oldest candidate per column, registered
  logic [10:0]           column_key [COLUMNS];
  logic [CANDIDATES-1:0] column_choice [COLUMNS];

  // Pairwise column ranking
  logic [COLUMNS-1:0] column_beats [COLUMNS];
  logic [COLUMNS-1:0] column_wins;
  logic [COLUMNS-1:0] column_valid;
  logic [COLUMNS-1:0] after_last;
  logic [COLUMNS-1:0] after_winner;
  logic [COLUMNS-1:0] column_chosen;

  logic [COLUMNS*QUEUE_DEPTH-1:0] grant_next;
  logic [3:0]                     column_number;
  logic [1:0]                     wait_count;
  logic                           grant_enable;

  // Compare in log depth
  function automatic logic greater(input logic [15:0] left, input logic [15:0] right);
    logic [15:0] above;
    logic [15:0] same;
    above = left & ~right;
    same = ~(left ^ right);
    for (int span = 8; span >= 1; span = span / 2) begin
      for (int group = 0; group < span; group++) begin
        above[group] = above[2*group+1] || (same[2*group+1] && above[2*group]);
        same[group] = same[2*group+1] && same[2*group];
      end
    end
    return above[0];
  endfunction

  // Key candidates by age
  // Age order equals the order of {tag above reference, inverted tag}, so no subtraction is
  // needed. Candidates are ranked one cycle before the grant against the count plus 9. If
  // the count does not step at the next edge, every age is one too large, which keeps their
  // order for every age below 511.
  always_comb begin
    for (int column = 0; column < COLUMNS; column++) begin
      for (int candidate = 0; candidate < CANDIDATES; candidate++) begin
        candidate_key[column][candidate] = '0;
        if (candidate_valid[column*CANDIDATES+candidate]) begin
          candidate_key[column][candidate][10] = 1'b1;
          candidate_key[column][candidate][9] = greater({7'd0, candidate_tag[(column*CANDIDATES+candidate)*9 +: 9]}, {7'd0, bunch_reference});
          candidate_key[column][candidate][8:0] = ~candidate_tag[(column*CANDIDATES+candidate)*9 +: 9];
        end
      end
    end
  end

  // Compare every pair of candidates in a column
  always_comb begin
    for (int column = 0; column < COLUMNS; column++) begin
      for (int candidate = 0; candidate < CANDIDATES; candidate++) begin
        candidate_beats[column][candidate][candidate] = 1'b1;
      end
      for (int first = 0; first < CANDIDATES; first++) begin
        for (int second = first + 1; second < CANDIDATES; second++) begin
          candidate_beats[column][first][second] = !greater({5'd0, candidate_key[column][second]}, {5'd0, candidate_key[column][first]});
          candidate_beats[column][second][first] = !candidate_beats[column][first][second];
        end
      end
      for (int candidate = 0; candidate < CANDIDATES; candidate++) begin
        candidate_wins[column][candidate] = &candidate_beats[column][candidate];
      end
    end
  end

  // Select oldest key
  always_comb begin
    for (int column = 0; column < COLUMNS; column++) begin
      oldest_key[column] = '0;
      for (int candidate = 0; candidate < CANDIDATES; candidate++) begin
        oldest_key[column] = oldest_key[column] | (candidate_key[column][candidate] & {11{candidate_wins[column][candidate]}});
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int column = 0; column < COLUMNS; column++) begin
        column_key[column] <= '0;
      end
    end else begin
      for (int column = 0; column < COLUMNS; column++) begin
        column_key[column] <= oldest_key[column];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int column = 0; column < COLUMNS; column++) begin
      column_choice[column] <= candidate_wins[column];
    end
  end

  // Compare every pair of columns
  // On equal keys the first column after the last grant wins, else the lower index.
  always_comb begin
    for (int column = 0; column < COLUMNS; column++) begin
      column_valid[column] = column_key[column][10];
      column_beats[column][column] = 1'b1;
    end
    for (int first = 0; first < COLUMNS; first++) begin
      for (int second = first + 1; second < COLUMNS; second++) begin
        column_beats[first][second] = !greater({4'd0, column_key[second], after_last[second]}, {4'd0, column_key[first], after_last[first]});
        column_beats[second][first] = !column_beats[first][second];
      end
    end
    for (int column = 0; column < COLUMNS; column++) begin
      column_wins[column] = &column_beats[column];
    end
  end

  // Grant when idle, no hold
  assign grant_enable = (|column_valid) && (wait_count == 2'd0) && !word_hold;

  // Map winner to its slot
  // A record still in the receiver is granted in the slot it is written to at the same edge.
  always_comb begin
    for (int column = 0; column < COLUMNS; column++) begin
      column_chosen[column] = grant_enable && column_wins[column];
      for (int slot = 0; slot < QUEUE_DEPTH; slot++) begin
        grant_next[column*QUEUE_DEPTH+slot] = column_chosen[column] && (column_choice[column][slot] || (column_choice[column][QUEUE_DEPTH] && receiver_slot[column*QUEUE_DEPTH+slot]));
      end
    end
  end

  // Columns after the winner
  assign after_winner[0] = 1'b0;

  for (genvar column = 1; column < COLUMNS; column++) begin : g_after
    assign after_winner[column] = after_winner[column-1] || column_wins[column-1];
  end

  // Encode winning column
  always_comb begin
    column_number = '0;
    for (int column = 0; column < COLUMNS; column++) begin
      if (column_wins[column]) begin
        column_number = column_number | 4'(column);
      end
    end
  end

  // Grant registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grant <= '0;
      grant_valid <= 1'b0;
    end else begin
      grant <= grant_next;
      grant_valid <= grant_enable;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grant_column <= '0;
    end else if (grant_enable) begin
      grant_column <= column_number;
    end
  end

  // Round-robin order after a grant
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      after_last <= '0;
    end else if (grant_enable) begin
      after_last <= after_winner;
    end
  end

  // Four cycles per grant
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wait_count <= '0;
    end else if (grant_enable) begin
      wait_count <= 2'd3;
    end else if (wait_count != 2'd0) begin
      wait_count <= wait_count - 2'd1;
    end
  end

endmodule
