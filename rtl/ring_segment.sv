// Configuration ring segment

module ring_segment #(
  parameter logic [31:0] DEFAULT_CONFIG = 32'h0
) (
  input  logic        ring_clk,
  input  logic        clk,
  input  logic        ring_rst_n,
  input  logic        main_rst_n,
  input  logic        shadow_rst_n,
  input  logic        config_rst_n,
  input  logic        ring_in,
  input  logic        ring_load,
  output logic        ring_out,
  output logic [31:0] config_word,
  input  logic [31:0] status_word
);

  // Ring side
  logic [31:0] shift_register;
  logic [31:0] shadow_register;
  logic [31:0] status_register;
  logic        config_request;
  logic        config_pending;
  logic        config_acknowledge_sync;
  logic        config_busy;
  logic        load_accepted;
  logic        status_request;
  logic        status_acknowledge_sync;

  // Main side
  logic [31:0] status_holding;
  logic        config_request_sync;
  logic        config_acknowledge;
  logic        status_request_sync;
  logic        status_acknowledge;

  // Load only between transfers
  assign config_busy = config_request || config_pending || config_acknowledge_sync;
  assign load_accepted = ring_load && !config_busy;

  // Shift or load
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      shift_register <= '0;
    end else if (load_accepted) begin
      shift_register <= status_register;
    end else if (!ring_load) begin
      shift_register <= {ring_in, shift_register[31:1]};
    end
  end

  assign ring_out = shift_register[0];

  // Shadow copy
  always_ff @(posedge ring_clk or negedge shadow_rst_n) begin
    if (!shadow_rst_n) begin
      shadow_register <= DEFAULT_CONFIG;
    end else if (load_accepted) begin
      shadow_register <= shift_register;
    end
  end

  // Request configuration transfer
  // After a ring reset the request is raised again once the old acknowledge has fallen.
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      config_request <= 1'b0;
      config_pending <= 1'b1;
    end else if (load_accepted) begin
      config_request <= 1'b1;
    end else if (config_pending && !config_acknowledge_sync) begin
      config_request <= 1'b1;
      config_pending <= 1'b0;
    end else if (config_request && config_acknowledge_sync) begin
      config_request <= 1'b0;
    end
  end

  sync_bits #(
    .WIDTH(1)
  ) u_sync_config_acknowledge (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .d(config_acknowledge),
    .q(config_acknowledge_sync)
  );

  // Take configuration in main domain
  sync_bits #(
    .WIDTH(1)
  ) u_sync_config_request (
    .clk(clk),
    .rst_n(main_rst_n),
    .d(config_request),
    .q(config_request_sync)
  );

  always_ff @(posedge clk or negedge main_rst_n) begin
    if (!main_rst_n) begin
      config_acknowledge <= 1'b0;
    end else begin
      config_acknowledge <= config_request_sync;
    end
  end

  always_ff @(posedge clk or negedge config_rst_n) begin
    if (!config_rst_n) begin
      config_word <= DEFAULT_CONFIG;
    end else if (config_request_sync && !config_acknowledge) begin
      config_word <= shadow_register;
    end
  end

  // Request status snapshot
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      status_request <= 1'b0;
    end else if (!status_request && !status_acknowledge_sync) begin
      status_request <= 1'b1;
    end else if (status_request && status_acknowledge_sync) begin
      status_request <= 1'b0;
    end
  end

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      status_register <= '0;
    end else if (status_request && status_acknowledge_sync) begin
      status_register <= status_holding;
    end
  end

  sync_bits #(
    .WIDTH(1)
  ) u_sync_status_acknowledge (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .d(status_acknowledge),
    .q(status_acknowledge_sync)
  );

  // Capture status in main domain
  sync_bits #(
    .WIDTH(1)
  ) u_sync_status_request (
    .clk(clk),
    .rst_n(main_rst_n),
    .d(status_request),
    .q(status_request_sync)
  );

  always_ff @(posedge clk or negedge main_rst_n) begin
    if (!main_rst_n) begin
      status_acknowledge <= 1'b0;
    end else begin
      status_acknowledge <= status_request_sync;
    end
  end

  // The holding register has no reset, so a main reset never changes it while the ring side copies it.
  always_ff @(posedge clk) begin
    if (status_request_sync && !status_acknowledge) begin
      status_holding <= status_word;
    end
  end

endmodule
