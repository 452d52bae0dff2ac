// Top configuration ring segment

// Take the queue depth from the level's design file
`ifndef QUEUE_DEPTH
`define QUEUE_DEPTH 2
`endif

module ring_controller (
  input  logic        ring_clk,
  input  logic        clk,
  input  logic        ring_rst_n,
  input  logic        main_rst_n,
  input  logic        shadow_rst_n,
  input  logic        config_rst_n,
  input  logic        ring_in,
  input  logic        ring_load,
  output logic        ring_out,
  input  logic [15:0] late_count,
  input  logic [7:0]  lost_trigger_count,
  input  logic [7:0]  event_count,
  output logic [7:0]  trigger_latency,
  output logic [7:0]  closing_delay,
  output logic [7:0]  sync_interval
);

  localparam logic [7:0] LATENCY_DEFAULT = 8'd64;
  localparam logic [7:0] CLOSING_DEFAULT = 8'd128;
  localparam logic [7:0] SYNC_DEFAULT = 8'd16;
  localparam logic [31:0] CONFIG_DEFAULT = {8'd0, SYNC_DEFAULT, CLOSING_DEFAULT, LATENCY_DEFAULT};

  localparam logic [7:0] LATENCY_MIN = 8'd16;
  localparam logic [7:0] LATENCY_MAX = 8'd240;
  // Derive the least closing delay from the queue depth
  // A record waits up to (12 x depth + 1) x 4 cycles in its partition, which is
  // twice as many bunch crossings, then 6 more in the pipeline and 8 in the
  // matrix delivery. Below depth 2 the configured range still starts at 64.
  localparam int QUEUE_WAIT = (12 * `QUEUE_DEPTH + 1) * 2;
  localparam int CLOSING_LEAST = QUEUE_WAIT + 6 + 8;
  localparam logic [7:0] CLOSING_MIN = (CLOSING_LEAST > 64) ? 8'(CLOSING_LEAST) : 8'd64;
  localparam logic [7:0] CLOSING_MAX = 8'd240;

  // Reserved bits are stored in the segment only
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] config_word;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [31:0] status_word;
  logic [7:0]  latency_field;
  logic [7:0]  closing_field;
  logic [7:0]  latency_clamped;
  logic [7:0]  closing_clamped;
  logic [7:0]  closing_raised;

  // Assemble status word
  assign status_word = {event_count, lost_trigger_count, late_count};

  // Shift, shadow and transfer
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

  // Clamp latency and closing delay
  assign latency_field = config_word[7:0];
  assign closing_field = config_word[15:8];

  always_comb begin
    latency_clamped = latency_field;
    if (latency_field < LATENCY_MIN) begin
      latency_clamped = LATENCY_MIN;
    end else if (latency_field > LATENCY_MAX) begin
      latency_clamped = LATENCY_MAX;
    end
  end

  always_comb begin
    closing_clamped = closing_field;
    if (closing_field < CLOSING_MIN) begin
      closing_clamped = CLOSING_MIN;
    end else if (closing_field > CLOSING_MAX) begin
      closing_clamped = CLOSING_MAX;
    end
  end

  // Raise closing delay to latency
  assign closing_raised = (closing_clamped < latency_clamped) ? latency_clamped : closing_clamped;

  // Register clamped settings
  always_ff @(posedge clk or negedge config_rst_n) begin
    if (!config_rst_n) begin
      trigger_latency <= LATENCY_DEFAULT;
      closing_delay <= CLOSING_DEFAULT;
      sync_interval <= SYNC_DEFAULT;
    end else begin
      trigger_latency <= latency_clamped;
      closing_delay <= closing_raised;
      sync_interval <= config_word[23:16];
    end
  end

endmodule
