// Command decoder and bunch counter

module command_decoder (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cmd_trigger,
  input  logic        cmd_valid,
  input  logic [3:0]  cmd_code,
  output logic [16:0] bunch_number,
  output logic        bunch_locked,
  output logic        trigger,
  output logic [16:0] trigger_bunch,
  output logic        ecr,
  output logic        sync_request
);

  localparam logic [3:0] CODE_BCR = 4'd1;
  localparam logic [3:0] CODE_ECR = 4'd2;
  localparam logic [3:0] CODE_SYNC = 4'd3;

  logic bunch_phase;
  logic bcr_accepted;
  logic ecr_accepted;
  logic sync_accepted;

  // Decode commands
  assign bcr_accepted = cmd_valid && (cmd_code == CODE_BCR) && !bunch_locked;
  assign ecr_accepted = cmd_valid && (cmd_code == CODE_ECR) && bunch_locked;
  assign sync_accepted = cmd_valid && (cmd_code == CODE_SYNC) && bunch_locked;

  // Align and count bunches
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bunch_locked <= 1'b0;
      bunch_phase <= 1'b0;
      bunch_number <= '0;
    end else if (bcr_accepted) begin
      bunch_locked <= 1'b1;
      bunch_phase <= 1'b0;
      bunch_number <= '0;
    end else if (bunch_locked) begin
      bunch_phase <= !bunch_phase;
      if (bunch_phase) begin
        bunch_number <= bunch_number + 17'd1;
      end
    end
  end

  // Stamp triggers with their own bunch
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trigger <= 1'b0;
      trigger_bunch <= '0;
    end else begin
      trigger <= cmd_trigger && bunch_locked;
      if (cmd_trigger && bunch_locked) begin
        trigger_bunch <= bunch_number;
      end
    end
  end

  // Register command pulses
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ecr <= 1'b0;
      sync_request <= 1'b0;
    end else begin
      ecr <= ecr_accepted;
      sync_request <= sync_accepted;
    end
  end

endmodule
