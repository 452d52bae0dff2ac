// Column queue

module col_queue #(
  parameter int QUEUE_DEPTH = 2
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         column_enable,
  input  logic                         bunch_locked,
  input  logic                         record_valid,
  input  logic                         record_arriving,
  input  logic [95:0]                  record,
  input  logic                         slot_claim,
  output logic                         col_ready,
  input  logic [QUEUE_DEPTH-1:0]       grant,
  output logic [QUEUE_DEPTH:0]         candidate_valid,
  output logic [(QUEUE_DEPTH+1)*9-1:0] candidate_tag,
  output logic [QUEUE_DEPTH-1:0]       receiver_slot,
  output logic [QUEUE_DEPTH-1:0]       commit_slot,
  input  logic [95:0]                  select_in,
  output logic [95:0]                  select_out
);

  logic [95:0]            slot_record [QUEUE_DEPTH];
  logic [QUEUE_DEPTH-1:0] slot_valid;
  logic [QUEUE_DEPTH-1:0] slot_valid_next;
  logic [2:0]             free_count;
  logic [95:0]            granted_record;
  logic                   ready_next;

  // Pick lowest free slot
  assign receiver_slot[0] = !slot_valid[0];

  for (genvar slot = 1; slot < QUEUE_DEPTH; slot++) begin : g_free
    assign receiver_slot[slot] = !slot_valid[slot] && (&slot_valid[slot-1:0]);
  end

  // Write record into slot
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < QUEUE_DEPTH; slot++) begin
      if (record_valid && receiver_slot[slot]) begin
        slot_record[slot] <= record;
      end
    end
  end

  // Set on write, clear on grant
  // The registered grant clears the slot at the edge at which the encoder takes its record.
  assign slot_valid_next = (slot_valid & ~grant) | (receiver_slot & {QUEUE_DEPTH{record_valid}});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid <= '0;
    end else begin
      slot_valid <= slot_valid_next;
    end
  end

  // Count free slots after this edge
  always_comb begin
    free_count = '0;
    for (int slot = 0; slot < QUEUE_DEPTH; slot++) begin
      free_count = free_count + {2'b00, !slot_valid_next[slot]};
    end
  end

  // Keep one slot for a new record
  assign ready_next = column_enable && bunch_locked && (free_count > {2'b00, slot_claim});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      col_ready <= 1'b0;
    end else begin
      col_ready <= ready_next;
    end
  end

  // Offer slots and receiver as they are after this edge
  // A record written at this edge is offered as the receiver's, with the slot it goes to.
  for (genvar slot = 0; slot < QUEUE_DEPTH; slot++) begin : g_candidate
    assign candidate_valid[slot] = slot_valid[slot] && !grant[slot];
    assign candidate_tag[slot*9 +: 9] = slot_record[slot][8:0];
  end

  assign candidate_valid[QUEUE_DEPTH] = record_valid || record_arriving;
  assign candidate_tag[QUEUE_DEPTH*9 +: 9] = record[8:0];

  assign commit_slot = receiver_slot & {QUEUE_DEPTH{record_valid}};

  // Select granted slot
  always_comb begin
    granted_record = '0;
    for (int slot = 0; slot < QUEUE_DEPTH; slot++) begin
      granted_record = granted_record | (slot_record[slot] & {96{grant[slot]}});
    end
  end

  // Add to the select chain
  assign select_out = select_in | granted_record;

endmodule
