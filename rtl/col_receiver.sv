// Column receiver

module col_receiver (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        col_valid,
  input  logic [47:0] col_data,
  input  logic        col_ready,
  output logic        record_valid,
  output logic        record_arriving,
  output logic [95:0] record,
  output logic        slot_claim
);

  logic [47:0] first_beat;
  logic [47:0] second_beat;
  logic        beat_pending;
  logic        accept;
  logic        hit_present;

  // Accept beat 0, ignore valid during beat 1
  assign accept = col_valid && col_ready && !beat_pending;
  assign hit_present = |first_beat[31:16];

  // Beat registers
  always_ff @(posedge clk) begin
    if (accept) begin
      first_beat <= col_data;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_pending) begin
      second_beat <= col_data;
    end
  end

  // Beat and record state
  // A record with an empty hit map never becomes valid, so it is dropped here.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_pending <= 1'b0;
      record_valid <= 1'b0;
    end else begin
      beat_pending <= accept;
      record_valid <= beat_pending && hit_present;
    end
  end

  assign record = {second_beat, first_beat};

  // Record complete after this edge
  assign record_arriving = beat_pending && hit_present;

  // Slot held after this edge
  assign slot_claim = accept || record_arriving;

endmodule
