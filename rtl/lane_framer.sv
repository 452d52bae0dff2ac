// Lane framer

module lane_framer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        lane_reset_n,
  input  logic        test_mode,
  input  logic [7:0]  sync_interval,
  input  logic        sync_request,
  input  logic [9:0]  eq_commit_pointer,
  output logic [9:0]  eq_read_pointer,
  output logic        eq_read_enable,
  output logic [8:0]  eq_read_address,
  input  logic [31:0] eq_read_data0,
  input  logic [31:0] eq_read_data1,
  output logic [63:0] lane_data
);

  localparam logic [63:0] FRAME_IDLE = 64'h3C3C_3C3C_3C3C_3C3C;
  localparam logic [63:0] FRAME_SYNC = 64'hA5A3_A5A2_A5A1_A5A0;
  localparam logic [15:0] BLOCK_MARKER = 16'hB10C;
  localparam logic [8:0]  BLOCK_LIMIT = 9'd256;

  typedef enum logic [1:0] {
    KIND_IDLE,
    KIND_SYNC,
    KIND_HEADER,
    KIND_DATA
  } frame_kind_t;

  logic [9:0]  fetch_pointer;
  logic [9:0]  pairs_available;
  logic [8:0]  block_length;
  logic [8:0]  pairs_remaining;
  logic [15:0] block_sequence;
  logic [11:0] frames_since_sync;
  logic        sync_pending;
  logic        sync_due;
  frame_kind_t plan_kind;

  frame_kind_t issue_kind;
  logic [8:0]  issue_length;
  logic [15:0] issue_sequence;
  frame_kind_t send_kind;
  logic [8:0]  send_length;
  logic [15:0] send_sequence;
  logic [63:0] lane_register;

  // Count committed pairs
  assign pairs_available = eq_commit_pointer - fetch_pointer;
  assign block_length = (pairs_available > 10'd256) ? BLOCK_LIMIT : pairs_available[8:0];

  // Decide when sync is due
  assign sync_due = sync_pending || ((sync_interval != 8'd0) && (frames_since_sync >= {sync_interval, 4'd0}));

  // Choose next frame
  always_comb begin
    if (pairs_remaining != 9'd0) begin
      plan_kind = KIND_DATA;
    end else if (sync_due) begin
      plan_kind = KIND_SYNC;
    end else if (pairs_available != 10'd0) begin
      plan_kind = KIND_HEADER;
    end else begin
      plan_kind = KIND_IDLE;
    end
  end

  // Request data pairs two edges ahead
  assign eq_read_enable = (pairs_remaining != 9'd0);
  assign eq_read_address = fetch_pointer[8:0];

  // Track blocks and read pointer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_pointer <= '0;
      pairs_remaining <= '0;
      block_sequence <= '0;
      eq_read_pointer <= '0;
    end else begin
      eq_read_pointer <= fetch_pointer;
      if (plan_kind == KIND_DATA) begin
        fetch_pointer <= fetch_pointer + 10'd1;
        pairs_remaining <= pairs_remaining - 9'd1;
      end
      if (plan_kind == KIND_HEADER) begin
        pairs_remaining <= block_length;
        block_sequence <= block_sequence + 16'd1;
      end
    end
  end

  // Track sync spacing
  // The count includes the sync frame itself, so syncs on an idle link are
  // exactly 16 x sync_interval frames apart.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frames_since_sync <= '0;
      sync_pending <= 1'b0;
    end else begin
      if (plan_kind == KIND_SYNC) begin
        frames_since_sync <= 12'd1;
      end else if (frames_since_sync != 12'hFFF) begin
        frames_since_sync <= frames_since_sync + 12'd1;
      end
      sync_pending <= sync_request || (sync_pending && (plan_kind != KIND_SYNC));
    end
  end

  // Delay frame plan to match read data
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_kind <= KIND_IDLE;
      issue_length <= '0;
      issue_sequence <= '0;
      send_kind <= KIND_IDLE;
      send_length <= '0;
      send_sequence <= '0;
    end else begin
      issue_kind <= plan_kind;
      issue_length <= block_length;
      issue_sequence <= block_sequence;
      send_kind <= issue_kind;
      send_length <= issue_length;
      send_sequence <= issue_sequence;
    end
  end

  // Load lane register
  // The reset is synchronous so that lane_data changes only at clock edges.
  always_ff @(posedge clk) begin
    if (!lane_reset_n) begin
      lane_register <= FRAME_IDLE;
    end else begin
      case (send_kind)
        KIND_SYNC: lane_register <= FRAME_SYNC;
        KIND_HEADER: lane_register <= {BLOCK_MARKER, send_sequence, 16'd0, 7'd0, send_length};
        KIND_DATA: lane_register <= {eq_read_data1, eq_read_data0};
        default: lane_register <= FRAME_IDLE;
      endcase
    end
  end

  // Hold lanes low in test mode
  assign lane_data = test_mode ? 64'd0 : lane_register;

endmodule
