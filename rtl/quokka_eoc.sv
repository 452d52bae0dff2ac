// Quokka-EOC top level

// Take the queue depth from the level's design file
`ifndef QUEUE_DEPTH
`define QUEUE_DEPTH 2
`endif

module quokka_eoc #(
  localparam int PARTITION_CHAINS = (`QUEUE_DEPTH > 2) ? 3 : 2,
  localparam int SCAN_CHAINS = 4 * PARTITION_CHAINS + 2
) (
  input  logic [2303:0] col_data,
  input  logic [47:0]   col_valid,
  output logic [47:0]   col_ready,
  input  logic          cmd_trigger,
  input  logic          cmd_valid,
  input  logic [3:0]    cmd_code,
  input  logic          ring_clk,
  input  logic          ring_in,
  input  logic          ring_load,
  output logic          ring_out,
  // The lane reset synchronizer samples rst_n as data on purpose
  /* verilator lint_off SYNCASYNCNET */
  input  logic          rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic          rst_ring_n,
  input  logic          test_clk,
  input  logic          test_mode,
  input  logic          scan_en,
  // Chains 0 and 1 are stitched at scan insertion
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0] scan_out,
  input  logic          ref_clk,
  output logic [3:0]    link_p,
  output logic [3:0]    link_n
);

  logic              serializer_clock;
  logic              clk;
  logic              ring_clock;

  logic              both_rst_n;
  logic              main_rst_n;
  logic              ring_rst_n;
  logic              shadow_rst_n;
  logic              config_rst_n;
  logic              lane_reset_n;

  logic [16:0]       bunch_number;
  logic              bunch_locked;
  logic              trigger;
  logic [16:0]       trigger_bunch;
  logic              ecr;
  logic              sync_request;
  logic [3:0][8:0]   partition_bunch_count;
  logic [3:0]        partition_bunch_locked;

  logic [7:0]        trigger_latency;
  logic [7:0]        closing_delay;
  logic [7:0]        sync_interval;
  logic [15:0]       late_count;
  logic [7:0]        lost_trigger_count;
  logic [7:0]        event_count;
  logic [4:0]        ring_link;

  logic [3:0][31:0]  word_data;
  logic [3:0]        word_valid;
  logic [3:0]        word_first;
  logic [3:0]        word_hold;

  logic [3:0]        hb_write_enable;
  logic [3:0][8:0]   hb_write_address;
  logic [3:0][31:0]  hb_write_data;
  logic [35:0]       head_pointer;
  logic [35:0]       commit_pointer;
  logic [3:0]        hb_read_enable;
  logic [35:0]       hb_read_address;
  logic [127:0]      hb_read_data;

  logic              eq_write_enable;
  logic              eq_write_select;
  logic [8:0]        eq_write_address;
  logic [31:0]       eq_write_data;
  logic [9:0]        eq_commit_pointer;
  logic [9:0]        eq_read_pointer;
  logic              eq_read_enable;
  logic [8:0]        eq_read_address;
  logic [31:0]       eq_read_data0;
  logic [31:0]       eq_read_data1;
  logic [63:0]       lane_data;

  // Select clocks for scan
  clock_mux u_clock_mux_main (
    .clk0(serializer_clock),
    .clk1(test_clk),
    .select(test_mode),
    .clk_out(clk)
  );

  clock_mux u_clock_mux_ring (
    .clk0(ring_clk),
    .clk1(test_clk),
    .select(test_mode),
    .clk_out(ring_clock)
  );

  // Synchronize resets
  assign both_rst_n = rst_n || rst_ring_n;

  reset_sync u_reset_sync_main (
    .clk(clk),
    .rst_in_n(rst_n),
    .test_mode(test_mode),
    .rst_out_n(main_rst_n)
  );

  reset_sync u_reset_sync_ring (
    .clk(ring_clock),
    .rst_in_n(rst_ring_n),
    .test_mode(test_mode),
    .rst_out_n(ring_rst_n)
  );

  reset_sync u_reset_sync_shadow (
    .clk(ring_clock),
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

  // Derive synchronous lane reset
  // Its synchronizer has no reset of its own, so the lane reset falls only at a clock edge.
  sync_bits #(
    .WIDTH(1)
  ) u_sync_lane_reset (
    .clk(clk),
    .rst_n(1'b1),
    .d(rst_n),
    .q(lane_reset_n)
  );

  // Decode commands
  command_decoder u_command_decoder (
    .clk(clk),
    .rst_n(main_rst_n),
    .cmd_trigger(cmd_trigger),
    .cmd_valid(cmd_valid),
    .cmd_code(cmd_code),
    .bunch_number(bunch_number),
    .bunch_locked(bunch_locked),
    .trigger(trigger),
    .trigger_bunch(trigger_bunch),
    .ecr(ecr),
    .sync_request(sync_request)
  );

  // Register bunch count per partition
  // Each copy is kept, so that synthesis does not merge the four into one
  // register and each can be placed next to its own partition.
  for (genvar partition = 0; partition < 4; partition++) begin : g_partition_bunch
    (* keep *)
    always_ff @(posedge clk or negedge main_rst_n) begin
      if (!main_rst_n) begin
        partition_bunch_count[partition] <= '0;
        partition_bunch_locked[partition] <= 1'b0;
      end else begin
        partition_bunch_count[partition] <= bunch_number[8:0];
        partition_bunch_locked[partition] <= bunch_locked;
      end
    end
  end

  // Configure through the ring
  ring_controller u_ring_controller (
    .ring_clk(ring_clock),
    .clk(clk),
    .ring_rst_n(ring_rst_n),
    .main_rst_n(main_rst_n),
    .shadow_rst_n(shadow_rst_n),
    .config_rst_n(config_rst_n),
    .ring_in(ring_in),
    .ring_load(ring_load),
    .ring_out(ring_link[0]),
    .late_count(late_count),
    .lost_trigger_count(lost_trigger_count),
    .event_count(event_count),
    .trigger_latency(trigger_latency),
    .closing_delay(closing_delay),
    .sync_interval(sync_interval)
  );

  assign ring_out = ring_link[4];

  // Partition 0
  colgroup u_colgroup_0 (
    .col_data(col_data[575:0]),
    .col_valid(col_valid[11:0]),
    .col_ready(col_ready[11:0]),
    .word_data(word_data[0]),
    .word_valid(word_valid[0]),
    .word_first(word_first[0]),
    .word_hold(word_hold[0]),
    .bunch_count(partition_bunch_count[0]),
    .bunch_locked(partition_bunch_locked[0]),
    .clk(clk),
    .ring_clk(ring_clock),
    .rst_n(rst_n),
    .rst_ring_n(rst_ring_n),
    .ring_in(ring_link[0]),
    .ring_load(ring_load),
    .ring_out(ring_link[1]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[2+0*PARTITION_CHAINS +: PARTITION_CHAINS]),
    .scan_out(scan_out[2+0*PARTITION_CHAINS +: PARTITION_CHAINS])
  );

  hb_writer #(
    .PARTITION(0)
  ) u_hb_writer_0 (
    .clk(clk),
    .rst_n(main_rst_n),
    .word_data(word_data[0]),
    .word_valid(word_valid[0]),
    .word_first(word_first[0]),
    .word_hold(word_hold[0]),
    .bunch_number(bunch_number),
    .head_pointer(head_pointer[8:0]),
    .commit_pointer(commit_pointer[8:0]),
    .write_enable(hb_write_enable[0]),
    .write_address(hb_write_address[0]),
    .write_data(hb_write_data[0])
  );

  hit_buffer u_hit_buffer_0 (
    .clk(clk),
    .write_enable(hb_write_enable[0]),
    .write_address(hb_write_address[0]),
    .write_data(hb_write_data[0]),
    .read_enable(hb_read_enable[0]),
    .read_address(hb_read_address[8:0]),
    .read_data(hb_read_data[31:0])
  );

  // Partition 1
  colgroup u_colgroup_1 (
    .col_data(col_data[1151:576]),
    .col_valid(col_valid[23:12]),
    .col_ready(col_ready[23:12]),
    .word_data(word_data[1]),
    .word_valid(word_valid[1]),
    .word_first(word_first[1]),
    .word_hold(word_hold[1]),
    .bunch_count(partition_bunch_count[1]),
    .bunch_locked(partition_bunch_locked[1]),
    .clk(clk),
    .ring_clk(ring_clock),
    .rst_n(rst_n),
    .rst_ring_n(rst_ring_n),
    .ring_in(ring_link[1]),
    .ring_load(ring_load),
    .ring_out(ring_link[2]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[2+1*PARTITION_CHAINS +: PARTITION_CHAINS]),
    .scan_out(scan_out[2+1*PARTITION_CHAINS +: PARTITION_CHAINS])
  );

  hb_writer #(
    .PARTITION(1)
  ) u_hb_writer_1 (
    .clk(clk),
    .rst_n(main_rst_n),
    .word_data(word_data[1]),
    .word_valid(word_valid[1]),
    .word_first(word_first[1]),
    .word_hold(word_hold[1]),
    .bunch_number(bunch_number),
    .head_pointer(head_pointer[17:9]),
    .commit_pointer(commit_pointer[17:9]),
    .write_enable(hb_write_enable[1]),
    .write_address(hb_write_address[1]),
    .write_data(hb_write_data[1])
  );

  hit_buffer u_hit_buffer_1 (
    .clk(clk),
    .write_enable(hb_write_enable[1]),
    .write_address(hb_write_address[1]),
    .write_data(hb_write_data[1]),
    .read_enable(hb_read_enable[1]),
    .read_address(hb_read_address[17:9]),
    .read_data(hb_read_data[63:32])
  );

  // Partition 2
  colgroup u_colgroup_2 (
    .col_data(col_data[1727:1152]),
    .col_valid(col_valid[35:24]),
    .col_ready(col_ready[35:24]),
    .word_data(word_data[2]),
    .word_valid(word_valid[2]),
    .word_first(word_first[2]),
    .word_hold(word_hold[2]),
    .bunch_count(partition_bunch_count[2]),
    .bunch_locked(partition_bunch_locked[2]),
    .clk(clk),
    .ring_clk(ring_clock),
    .rst_n(rst_n),
    .rst_ring_n(rst_ring_n),
    .ring_in(ring_link[2]),
    .ring_load(ring_load),
    .ring_out(ring_link[3]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[2+2*PARTITION_CHAINS +: PARTITION_CHAINS]),
    .scan_out(scan_out[2+2*PARTITION_CHAINS +: PARTITION_CHAINS])
  );

  hb_writer #(
    .PARTITION(2)
  ) u_hb_writer_2 (
    .clk(clk),
    .rst_n(main_rst_n),
    .word_data(word_data[2]),
    .word_valid(word_valid[2]),
    .word_first(word_first[2]),
    .word_hold(word_hold[2]),
    .bunch_number(bunch_number),
    .head_pointer(head_pointer[26:18]),
    .commit_pointer(commit_pointer[26:18]),
    .write_enable(hb_write_enable[2]),
    .write_address(hb_write_address[2]),
    .write_data(hb_write_data[2])
  );

  hit_buffer u_hit_buffer_2 (
    .clk(clk),
    .write_enable(hb_write_enable[2]),
    .write_address(hb_write_address[2]),
    .write_data(hb_write_data[2]),
    .read_enable(hb_read_enable[2]),
    .read_address(hb_read_address[26:18]),
    .read_data(hb_read_data[95:64])
  );

  // Partition 3
  colgroup u_colgroup_3 (
    .col_data(col_data[2303:1728]),
    .col_valid(col_valid[47:36]),
    .col_ready(col_ready[47:36]),
    .word_data(word_data[3]),
    .word_valid(word_valid[3]),
    .word_first(word_first[3]),
    .word_hold(word_hold[3]),
    .bunch_count(partition_bunch_count[3]),
    .bunch_locked(partition_bunch_locked[3]),
    .clk(clk),
    .ring_clk(ring_clock),
    .rst_n(rst_n),
    .rst_ring_n(rst_ring_n),
    .ring_in(ring_link[3]),
    .ring_load(ring_load),
    .ring_out(ring_link[4]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[2+3*PARTITION_CHAINS +: PARTITION_CHAINS]),
    .scan_out(scan_out[2+3*PARTITION_CHAINS +: PARTITION_CHAINS])
  );

  hb_writer #(
    .PARTITION(3)
  ) u_hb_writer_3 (
    .clk(clk),
    .rst_n(main_rst_n),
    .word_data(word_data[3]),
    .word_valid(word_valid[3]),
    .word_first(word_first[3]),
    .word_hold(word_hold[3]),
    .bunch_number(bunch_number),
    .head_pointer(head_pointer[35:27]),
    .commit_pointer(commit_pointer[35:27]),
    .write_enable(hb_write_enable[3]),
    .write_address(hb_write_address[3]),
    .write_data(hb_write_data[3])
  );

  hit_buffer u_hit_buffer_3 (
    .clk(clk),
    .write_enable(hb_write_enable[3]),
    .write_address(hb_write_address[3]),
    .write_data(hb_write_data[3]),
    .read_enable(hb_read_enable[3]),
    .read_address(hb_read_address[35:27]),
    .read_data(hb_read_data[127:96])
  );
  // Merge hit buffers into events
  merge_unit u_merge_unit (
    .clk(clk),
    .rst_n(main_rst_n),
    .bunch_number(bunch_number),
    .bunch_locked(bunch_locked),
    .trigger(trigger),
    .trigger_bunch(trigger_bunch),
    .ecr(ecr),
    .trigger_latency(trigger_latency),
    .closing_delay(closing_delay),
    .commit_pointer(commit_pointer),
    .head_pointer(head_pointer),
    .hb_read_enable(hb_read_enable),
    .hb_read_address(hb_read_address),
    .hb_read_data(hb_read_data),
    .eq_write_enable(eq_write_enable),
    .eq_write_select(eq_write_select),
    .eq_write_address(eq_write_address),
    .eq_write_data(eq_write_data),
    .eq_commit_pointer(eq_commit_pointer),
    .eq_read_pointer(eq_read_pointer),
    .late_count(late_count),
    .lost_trigger_count(lost_trigger_count),
    .event_count(event_count)
  );

  // Hold even and odd event words
  event_queue u_event_queue_0 (
    .clk(clk),
    .write_enable(eq_write_enable && !eq_write_select),
    .write_address(eq_write_address),
    .write_data(eq_write_data),
    .read_enable(eq_read_enable),
    .read_address(eq_read_address),
    .read_data(eq_read_data0)
  );

  event_queue u_event_queue_1 (
    .clk(clk),
    .write_enable(eq_write_enable && eq_write_select),
    .write_address(eq_write_address),
    .write_data(eq_write_data),
    .read_enable(eq_read_enable),
    .read_address(eq_read_address),
    .read_data(eq_read_data1)
  );

  // Frame lanes
  lane_framer u_lane_framer (
    .clk(clk),
    .rst_n(main_rst_n),
    .lane_reset_n(lane_reset_n),
    .test_mode(test_mode),
    .sync_interval(sync_interval),
    .sync_request(sync_request),
    .eq_commit_pointer(eq_commit_pointer),
    .eq_read_pointer(eq_read_pointer),
    .eq_read_enable(eq_read_enable),
    .eq_read_address(eq_read_address),
    .eq_read_data0(eq_read_data0),
    .eq_read_data1(eq_read_data1),
    .lane_data(lane_data)
  );

  // Serialize lanes and generate clock
  eoc_serializer u_serializer (
    .ref_clk(ref_clk),
    .clk_out(serializer_clock),
    .lane_data(lane_data),
    .link_p(link_p),
    .link_n(link_n)
  );

  // Tie top chains until scan insertion
  assign scan_out[1:0] = 2'b00;

endmodule
