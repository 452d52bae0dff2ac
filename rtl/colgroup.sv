// Column-group partition

// Take the queue depth from the level's design file
`ifndef QUEUE_DEPTH
`define QUEUE_DEPTH 2
`endif

module colgroup #(
  parameter int QUEUE_DEPTH = `QUEUE_DEPTH,
  localparam int SCAN_CHAINS = (QUEUE_DEPTH > 2) ? 3 : 2
) (
  input  logic [575:0] col_data,
  input  logic [11:0]  col_valid,
  output logic [11:0]  col_ready,
  output logic [31:0]  word_data,
  output logic         word_valid,
  output logic         word_first,
  input  logic         word_hold,
  input  logic [8:0]   bunch_count,
  input  logic         bunch_locked,
  input  logic         clk,
  input  logic         ring_clk,
  input  logic         rst_n,
  input  logic         rst_ring_n,
  input  logic         ring_in,
  input  logic         ring_load,
  output logic         ring_out,
  input  logic         test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0] scan_out
);

  localparam int COLUMNS = 12;
  localparam logic [31:0] CONFIG_DEFAULT = 32'h0000_0FFF;

  // Resets
  logic both_rst_n;
  logic main_rst_n;
  logic ring_rst_n;
  logic shadow_rst_n;
  logic config_rst_n;

  // Port registers
  logic [8:0] bunch_reference;
  logic       locked;
  logic       hold;

  // Ring configuration and status
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] config_word;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [31:0] status_word;
  logic [15:0] granted_count;

  // Columns
  logic [COLUMNS-1:0]                 record_valid;
  logic [COLUMNS-1:0]                 record_arriving;
  logic [95:0]                        record [COLUMNS];
  logic [COLUMNS-1:0]                 slot_claim;
  logic [COLUMNS*(QUEUE_DEPTH+1)-1:0] candidate_valid;
  logic [COLUMNS*(QUEUE_DEPTH+1)*9-1:0] candidate_tag;
  logic [COLUMNS*QUEUE_DEPTH-1:0]     receiver_slot;
  logic [COLUMNS*QUEUE_DEPTH-1:0]     commit_slot;
  logic [COLUMNS*QUEUE_DEPTH-1:0]     grant;
  logic [95:0]                        select_in [COLUMNS];
  logic [95:0]                        select_chain [COLUMNS];
  logic [95:0]                        select_record;

  // Pipeline
  logic         grant_valid;
  logic [3:0]   grant_column;
  logic         code_valid;
  logic [29:0]  code;
  logic [4:0]   code_length;
  logic [63:0]  tot_packed;
  logic [4:0]   hit_count;
  logic [8:0]   code_tag;
  logic [6:0]   code_row;
  logic [3:0]   code_column;
  logic         packed_valid;
  logic [127:0] packed_words;
  logic [1:0]   packed_last;

  // Synchronize resets
  assign both_rst_n = rst_n || rst_ring_n;

  reset_sync u_reset_sync_main (
    .clk(clk),
    .rst_in_n(rst_n),
    .test_mode(test_mode),
    .rst_out_n(main_rst_n)
  );

  reset_sync u_reset_sync_ring (
    .clk(ring_clk),
    .rst_in_n(rst_ring_n),
    .test_mode(test_mode),
    .rst_out_n(ring_rst_n)
  );

  reset_sync u_reset_sync_shadow (
    .clk(ring_clk),
    .rst_in_n(both_rst_n),
    .test_mode(test_mode),
    .rst_out_n(shadow_rst_n)
  );

  reset_sync u_reset_sync_config (
    .clk(clk),
    .rst_in_n(both_rst_n),
    .test_mode(test_mode),
    .rst_out_n(config_rst_n)
  );

  // Register bunch count and controls
  // The arbiter ranks ages one cycle ahead, so the count is stored as count + 8 + 1.
  always_ff @(posedge clk or negedge main_rst_n) begin
    if (!main_rst_n) begin
      bunch_reference <= '0;
      locked <= 1'b0;
      hold <= 1'b1;
    end else begin
      bunch_reference <= bunch_count + 9'd9;
      locked <= bunch_locked;
      hold <= word_hold;
    end
  end

  // Receivers and queues
  for (genvar column = 0; column < COLUMNS; column++) begin : g_column
    col_receiver u_col_receiver (
      .clk(clk),
      .rst_n(main_rst_n),
      .col_valid(col_valid[column]),
      .col_data(col_data[48*column +: 48]),
      .col_ready(col_ready[column]),
      .record_valid(record_valid[column]),
      .record_arriving(record_arriving[column]),
      .record(record[column]),
      .slot_claim(slot_claim[column])
    );

    col_queue #(
      .QUEUE_DEPTH(QUEUE_DEPTH)
    ) u_col_queue (
      .clk(clk),
      .rst_n(main_rst_n),
      .column_enable(config_word[column]),
      .bunch_locked(locked),
      .record_valid(record_valid[column]),
      .record_arriving(record_arriving[column]),
      .record(record[column]),
      .slot_claim(slot_claim[column]),
      .col_ready(col_ready[column]),
      .grant(grant[column*QUEUE_DEPTH +: QUEUE_DEPTH]),
      .candidate_valid(candidate_valid[column*(QUEUE_DEPTH+1) +: QUEUE_DEPTH+1]),
      .candidate_tag(candidate_tag[column*(QUEUE_DEPTH+1)*9 +: (QUEUE_DEPTH+1)*9]),
      .receiver_slot(receiver_slot[column*QUEUE_DEPTH +: QUEUE_DEPTH]),
      .commit_slot(commit_slot[column*QUEUE_DEPTH +: QUEUE_DEPTH]),
      .select_in(select_in[column]),
      .select_out(select_chain[column])
    );

    // Chain granted records towards the middle
    // Each half chains its columns inside the queues, towards the encoder in the
    // middle, so that synthesis can't pair distant columns and no record bus
    // crosses the strip.
    if (column == 0 || column == COLUMNS - 1) begin : g_end
      assign select_in[column] = '0;
    end else if (column < COLUMNS / 2) begin : g_left
      assign select_in[column] = select_chain[column-1];
    end else begin : g_right
      assign select_in[column] = select_chain[column+1];
    end
  end

  assign select_record = select_chain[COLUMNS/2-1] | select_chain[COLUMNS/2];

  // Oldest record first
  column_arbiter #(
    .QUEUE_DEPTH(QUEUE_DEPTH),
    .COLUMNS(COLUMNS)
  ) u_column_arbiter (
    .clk(clk),
    .rst_n(main_rst_n),
    .bunch_reference(bunch_reference),
    .word_hold(hold),
    .candidate_valid(candidate_valid),
    .candidate_tag(candidate_tag),
    .receiver_slot(receiver_slot),
    .commit_slot(commit_slot),
    .grant(grant),
    .grant_valid(grant_valid),
    .grant_column(grant_column)
  );

  // Encode, pack and send
  tree_encoder u_tree_encoder (
    .clk(clk),
    .rst_n(main_rst_n),
    .select_valid(grant_valid),
    .select_record(select_record),
    .select_column(grant_column),
    .code_valid(code_valid),
    .code(code),
    .code_length(code_length),
    .tot_packed(tot_packed),
    .hit_count(hit_count),
    .code_tag(code_tag),
    .code_row(code_row),
    .code_column(code_column)
  );

  record_packer u_record_packer (
    .clk(clk),
    .rst_n(main_rst_n),
    .code_valid(code_valid),
    .code(code),
    .code_length(code_length),
    .tot_packed(tot_packed),
    .hit_count(hit_count),
    .code_tag(code_tag),
    .code_row(code_row),
    .code_column(code_column),
    .packed_valid(packed_valid),
    .packed_words(packed_words),
    .packed_last(packed_last)
  );

  word_sender u_word_sender (
    .clk(clk),
    .rst_n(main_rst_n),
    .packed_valid(packed_valid),
    .packed_words(packed_words),
    .packed_last(packed_last),
    .word_data(word_data),
    .word_valid(word_valid),
    .word_first(word_first)
  );

  // Count granted records
  always_ff @(posedge clk or negedge main_rst_n) begin
    if (!main_rst_n) begin
      granted_count <= '0;
    end else if (grant_valid) begin
      granted_count <= granted_count + 16'd1;
    end
  end

  assign status_word = {16'd0, granted_count};

  // Ring segment
  ring_segment #(
    .DEFAULT_CONFIG(CONFIG_DEFAULT)
  ) u_ring_segment (
    .ring_clk(ring_clk),
    .clk(clk),
    .ring_rst_n(ring_rst_n),
    .main_rst_n(main_rst_n),
    .shadow_rst_n(shadow_rst_n),
    .config_rst_n(config_rst_n),
    .ring_in(ring_in),
    .ring_load(ring_load),
    .ring_out(ring_out),
    .config_word(config_word),
    .status_word(status_word)
  );

  // Scan chains are stitched by the flow
  assign scan_out = '0;

endmodule
