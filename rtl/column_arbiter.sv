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
  input  logic [COLUMNS*QUEUE_DEPTH-1:0]       commit_slot,
  output logic [COLUMNS*QUEUE_DEPTH-1:0]       grant,
  output logic                                 grant_valid,
  output logic [3:0]                           grant_column
);

  localparam int CANDIDATES = QUEUE_DEPTH + 1;

  // Oldest candidate per column, registered
  logic [10:0]            column_key [COLUMNS];
  logic [CANDIDATES-1:0]  column_choice [COLUMNS];
  logic [QUEUE_DEPTH-1:0] column_commit [COLUMNS];
  logic [QUEUE_DEPTH-1:0] receiver_target [COLUMNS];

  // Column ranking in groups of four
  localparam int GROUP = 4;
  localparam int GROUPS = (COLUMNS + GROUP - 1) / GROUP;
  logic [11:0]        group_key [GROUPS];
  logic [3:0]         group_column [GROUPS+1];
  logic [GROUP-1:0]   member_wins [GROUPS];
  logic [GROUPS-1:0]  group_pair [GROUPS];
  logic [GROUPS-1:0]  group_beats [GROUPS];
  logic [GROUPS-1:0]  group_wins;
  logic [3:0]         winner_column;
  logic [COLUMNS-1:0] column_wins;
  logic [COLUMNS-1:0] column_valid;
  logic [COLUMNS-1:0] after_last;
  logic [COLUMNS-1:0] after_winner;
  logic [COLUMNS-1:0] column_chosen;

  logic [COLUMNS*QUEUE_DEPTH-1:0] grant_next;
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

  // First key ranks at least as old as the second
  // Keys are valid, wrap, inverted tag and round-robin order. The tags are compared while
  // the wrap bits settle, and the valid and wrap bits decide when they differ.
  function automatic logic first_older(input logic [11:0] first, input logic [11:0] second);
    if (first[11] != second[11]) begin
      return first[11];
    end else if (first[10] != second[10]) begin
      return first[10];
    end else begin
      return !greater({6'd0, second[9:0]}, {6'd0, first[9:0]});
    end
  endfunction

  // Oldest candidate of each column
  // Age order equals the order of {tag above reference, inverted tag}, so no subtraction is
  // needed. Candidates are ranked one cycle before the grant against the count plus 9. If
  // the count does not step at the next edge, every age is one too large, which keeps their
  // order for every age below 511.
  for (genvar column = 0; column < COLUMNS; column++) begin : g_column
    logic [10:0]           key [CANDIDATES];
    logic [CANDIDATES-1:0] pair [CANDIDATES];
    logic [CANDIDATES-1:0] beats [CANDIDATES];
    logic [CANDIDATES-1:0] wins;
    logic [10:0]           oldest [CANDIDATES+1];

    for (genvar candidate = 0; candidate < CANDIDATES; candidate++) begin : g_candidate
      logic [8:0] tag;
      logic       wrap;

      // Key candidate
      assign tag = candidate_tag[(column*CANDIDATES+candidate)*9 +: 9];
      assign wrap = greater({7'd0, tag}, {7'd0, bunch_reference});
      assign key[candidate] = candidate_valid[column*CANDIDATES+candidate] ? {1'b1, wrap, ~tag} : 11'd0;

      // Compare with every other candidate
      for (genvar other = 0; other < CANDIDATES; other++) begin : g_other
        if (other > candidate) begin : g_compare
          assign pair[candidate][other] = first_older({key[candidate], 1'b0}, {key[other], 1'b0});
          assign beats[candidate][other] = pair[candidate][other];
        end else if (other < candidate) begin : g_mirror
          assign pair[candidate][other] = 1'b0;
          assign beats[candidate][other] = !pair[other][candidate];
        end else begin : g_self
          assign pair[candidate][other] = 1'b0;
          assign beats[candidate][other] = 1'b1;
        end
      end

      assign wins[candidate] = &beats[candidate];

      // Select oldest key
      assign oldest[candidate+1] = oldest[candidate] | (key[candidate] & {11{wins[candidate]}});
    end

    assign oldest[0] = 11'd0;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        column_key[column] <= '0;
      end else begin
        column_key[column] <= oldest[CANDIDATES];
      end
    end

    always_ff @(posedge clk) begin
      column_choice[column] <= wins;
      column_commit[column] <= commit_slot[column*QUEUE_DEPTH +: QUEUE_DEPTH];
    end

    // Slot of the receiver's record
    // A record written at the last edge keeps the slot it was written to.
    assign receiver_target[column] = (|column_commit[column]) ? column_commit[column] : receiver_slot[column*QUEUE_DEPTH +: QUEUE_DEPTH];

    assign column_valid[column] = column_key[column][10];
  end

  // Rank the columns in two levels
  // Each group of four neighbouring columns compares every pair of its keys and
  // selects its oldest, and the group winners are then compared in the same way.
  // On equal keys the lower column wins at both levels, so the grant is the same
  // as from comparing every pair of the twelve columns. The first level reads
  // only neighbouring columns, and only three keys cross the strip.
  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    logic [11:0]      key [GROUP];
    logic [GROUP-1:0] pair [GROUP];
    logic [GROUP-1:0] beats [GROUP];
    logic [11:0]      oldest [GROUP+1];
    logic [3:0]       number [GROUP+1];

    for (genvar member = 0; member < GROUP; member++) begin : g_member
      if (group * GROUP + member < COLUMNS) begin : g_column
        assign key[member] = {column_key[group*GROUP+member], after_last[group*GROUP+member]};
      end else begin : g_empty
        assign key[member] = '0;
      end

      // Compare with every other member
      for (genvar other = 0; other < GROUP; other++) begin : g_other
        if (other > member) begin : g_compare
          assign pair[member][other] = first_older(key[member], key[other]);
          assign beats[member][other] = pair[member][other];
        end else if (other < member) begin : g_mirror
          assign pair[member][other] = 1'b0;
          assign beats[member][other] = !pair[other][member];
        end else begin : g_self
          assign pair[member][other] = 1'b0;
          assign beats[member][other] = 1'b1;
        end
      end

      assign member_wins[group][member] = &beats[member];

      // Select the group's oldest key
      assign oldest[member+1] = oldest[member] | (key[member] & {12{member_wins[group][member]}});
      assign number[member+1] = number[member] | (member_wins[group][member] ? 4'(group * GROUP + member) : 4'd0);
    end

    assign oldest[0] = '0;
    assign number[0] = '0;
    assign group_key[group] = oldest[GROUP];

    // Compare with every other group
    for (genvar other = 0; other < GROUPS; other++) begin : g_other
      if (other > group) begin : g_compare
        assign group_pair[group][other] = first_older(group_key[group], group_key[other]);
        assign group_beats[group][other] = group_pair[group][other];
      end else if (other < group) begin : g_mirror
        assign group_pair[group][other] = 1'b0;
        assign group_beats[group][other] = !group_pair[other][group];
      end else begin : g_self
        assign group_pair[group][other] = 1'b0;
        assign group_beats[group][other] = 1'b1;
      end
    end

    assign group_wins[group] = &group_beats[group];

    // Encode the winning column
    assign group_column[group+1] = group_column[group] | (group_wins[group] ? number[GROUP] : 4'd0);
  end

  assign group_column[0] = 4'd0;
  assign winner_column = group_column[GROUPS];

  for (genvar column = 0; column < COLUMNS; column++) begin : g_rank
    assign column_wins[column] = group_wins[column/GROUP] && member_wins[column/GROUP][column%GROUP];
  end

  // Grant when idle, no hold
  assign grant_enable = (|column_valid) && (wait_count == 2'd0) && !word_hold;

  // Map winner to its slot
  // A record still in the receiver is granted in the slot that it is written to at the same edge.
  for (genvar column = 0; column < COLUMNS; column++) begin : g_grant
    assign column_chosen[column] = grant_enable && column_wins[column];

    for (genvar slot = 0; slot < QUEUE_DEPTH; slot++) begin : g_slot
      assign grant_next[column*QUEUE_DEPTH+slot] = column_chosen[column] && (column_choice[column][slot] || (column_choice[column][QUEUE_DEPTH] && receiver_target[column][slot]));
    end
  end

  // Columns after the winner
  assign after_winner[0] = 1'b0;

  for (genvar column = 1; column < COLUMNS; column++) begin : g_after
    assign after_winner[column] = |column_wins[column-1:0];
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
      grant_column <= winner_column;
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
