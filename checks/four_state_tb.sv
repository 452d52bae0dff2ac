// Four-state reset check

`timescale 1ns / 1ps

// Take the queue depth of the checked level
`ifndef QUEUE_DEPTH
`define QUEUE_DEPTH 2
`endif

module four_state_tb;

  localparam real    CLK_PERIOD = 12.475;
  localparam real    RING_PERIOD = 100.0;
  localparam real    RESET_START = 103.0;
  localparam real    RESET_LENGTH = 400.0;
  localparam integer CHECK_DELAY = 4;
  localparam integer IDLE_CYCLES = 20;
  localparam integer TRAFFIC_CYCLES = 200;
  localparam integer TRIGGER_FIRST = 150;
  localparam integer TRIGGER_LAST = 300;
  localparam integer TRIGGER_SPACING = 16;
  localparam integer RING_LOAD_CYCLE = 340;
  localparam integer END_CYCLE = 640;
  localparam integer SIGNALS = 12;
  localparam integer SCAN_CHAINS = 4 * ((`QUEUE_DEPTH > 2) ? 3 : 2) + 2;

  logic [2303:0] col_data;
  logic [47:0]   col_valid;
  wire  [47:0]   col_ready;
  logic          cmd_trigger;
  logic          cmd_valid;
  logic [3:0]    cmd_code;
  logic          ring_clk;
  logic          ring_in;
  logic          ring_load;
  wire           ring_out;
  logic          rst_n;
  logic          rst_ring_n;
  logic          test_clk;
  logic          test_mode;
  logic          scan_en;
  logic [SCAN_CHAINS-1:0] scan_in;
  wire  [SCAN_CHAINS-1:0] scan_out;
  logic          ref_clk;
  wire  [3:0]    link_p;
  wire  [3:0]    link_n;

  quokka_eoc dut (
    .col_data(col_data),
    .col_valid(col_valid),
    .col_ready(col_ready),
    .cmd_trigger(cmd_trigger),
    .cmd_valid(cmd_valid),
    .cmd_code(cmd_code),
    .ring_clk(ring_clk),
    .ring_in(ring_in),
    .ring_load(ring_load),
    .ring_out(ring_out),
    .rst_n(rst_n),
    .rst_ring_n(rst_ring_n),
    .test_clk(test_clk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .ref_clk(ref_clk),
    .link_p(link_p),
    .link_n(link_n)
  );

  integer cycle;
  integer release_cycle;
  integer bcr_cycle;
  integer checking;
  integer powering_up;
  integer samples;
  integer unknown_count [0:SIGNALS-1];
  real    first_unknown [0:SIGNALS-1];
  integer unknown_before [0:SIGNALS-1];
  integer records_offered;
  integer triggers_sent;
  integer frame_counts [0:3];
  logic [63:0] frame;
  integer sample_index;
  integer lane;
  logic [15:0] hit_map;
  logic [15:0] tot_low;
  logic [8:0]  tag;
  logic [6:0]  row;
  integer beat_state [0:47];
  integer seed;
  integer column;
  integer index;
  integer failures;

  // Clocks
  initial begin
    ref_clk = 1'b0;
    forever #(CLK_PERIOD / 2.0) ref_clk = !ref_clk;
  end

  initial begin
    ring_clk = 1'b0;
    #(RING_PERIOD / 4.0);
    forever #(RING_PERIOD / 2.0) ring_clk = !ring_clk;
  end

  initial begin
    cycle = 0;
  end

  always @(posedge ref_clk) begin
    cycle <= cycle + 1;
  end

  // Name each checked signal
  task automatic print_name(input integer number);
    case (number)
      0: $write("col_ready[47:0]");
      1: $write("ring_out");
      2: $write("link_p[3:0]");
      3: $write("link_n[3:0]");
      4: $write("u_colgroup_0 word_valid, word_first");
      5: $write("u_colgroup_1 word_valid, word_first");
      6: $write("u_colgroup_2 word_valid, word_first");
      7: $write("u_colgroup_3 word_valid, word_first");
      8: $write("u_colgroup_0 ring_out");
      9: $write("u_colgroup_1 ring_out");
      10: $write("u_colgroup_2 ring_out");
      11: $write("u_colgroup_3 ring_out");
      default: $write("signal %0d", number);
    endcase
  endtask

  task automatic check_one(input integer number, input logic value);
    if (powering_up) begin
      unknown_before[number] = (value === 1'bx);
    end else if (value === 1'bx) begin
      if (unknown_count[number] == 0) begin
        first_unknown[number] = $realtime;
        $write("four_state: ERROR ");
        print_name(number);
        $display(" unknown at %0.3f ns (cycle %0d, %0d after the reset release)",
                 $realtime, cycle, cycle - release_cycle);
      end
      unknown_count[number] = unknown_count[number] + 1;
    end
  endtask

  task automatic check_all;
    check_one(0, ^col_ready);
    check_one(1, ^ring_out);
    check_one(2, ^link_p);
    check_one(3, ^link_n);
    check_one(4, ^{dut.u_colgroup_0.word_valid, dut.u_colgroup_0.word_first});
    check_one(5, ^{dut.u_colgroup_1.word_valid, dut.u_colgroup_1.word_first});
    check_one(6, ^{dut.u_colgroup_2.word_valid, dut.u_colgroup_2.word_first});
    check_one(7, ^{dut.u_colgroup_3.word_valid, dut.u_colgroup_3.word_first});
    check_one(8, ^dut.u_colgroup_0.ring_out);
    check_one(9, ^dut.u_colgroup_1.ring_out);
    check_one(10, ^dut.u_colgroup_2.ring_out);
    check_one(11, ^dut.u_colgroup_3.ring_out);
    if (!powering_up) begin
      samples = samples + 1;
    end
  endtask

  // Sample sixteen times a cycle
  // The samples fall in the middle of each serial bit of the link, and the
  // last one still lies before the next rising edge.
  always @(posedge ref_clk) begin
    if (checking) begin
      for (sample_index = 0; sample_index < 16; sample_index = sample_index + 1) begin
        #(sample_index == 0 ? CLK_PERIOD / 32.0 : CLK_PERIOD / 16.0);
        check_all();
        for (lane = 0; lane < 4; lane = lane + 1) begin
          frame[16 * lane + 15 - sample_index] = link_p[lane];
        end
      end
      count_frame();
    end
  end

  // Count frames by kind
  task automatic count_frame;
    if (frame === 64'h3C3C_3C3C_3C3C_3C3C) begin
      frame_counts[0] = frame_counts[0] + 1;
    end else if (frame === 64'hA5A3_A5A2_A5A1_A5A0) begin
      frame_counts[1] = frame_counts[1] + 1;
    end else if (frame[63:48] === 16'hB10C) begin
      frame_counts[2] = frame_counts[2] + 1;
    end else begin
      frame_counts[3] = frame_counts[3] + 1;
    end
  endtask

  // Offer records on every fifth column
  // Beat 0 goes out only while col_ready is high, beat 1 follows in the next
  // cycle, and the next beat 0 waits one more cycle.
  always @(negedge ref_clk) begin
    for (column = 0; column < 48; column = column + 5) begin
      if (beat_state[column] == 1) begin
        col_valid[column] = 1'b0;
        col_data[48 * column +: 48] = {$random(seed), $random(seed)};
        beat_state[column] = 2;
      end else if (beat_state[column] == 2) begin
        beat_state[column] = 0;
      end else if (bcr_cycle >= 0 && cycle > bcr_cycle + IDLE_CYCLES && cycle < bcr_cycle + IDLE_CYCLES + TRAFFIC_CYCLES
                   && col_ready[column] === 1'b1 && ($random(seed) & 3) == 0) begin
        hit_map = $random(seed);
        hit_map[column % 16] = 1'b1;
        tot_low = $random(seed);
        row = column;
        tag = (cycle - bcr_cycle) / 2;
        col_valid[column] = 1'b1;
        col_data[48 * column +: 48] = {tot_low, hit_map, row, tag};
        beat_state[column] = 1;
        records_offered = records_offered + 1;
      end
    end
  end

  // Send triggers
  always @(negedge ref_clk) begin
    cmd_trigger = 1'b0;
    if (bcr_cycle >= 0 && cycle >= bcr_cycle + TRIGGER_FIRST && cycle <= bcr_cycle + TRIGGER_LAST
        && (cycle - bcr_cycle) % TRIGGER_SPACING == 0) begin
      cmd_trigger = 1'b1;
      triggers_sent = triggers_sent + 1;
    end
  end

  // Shift random bits through the ring
  always @(negedge ring_clk) begin
    ring_in = $random(seed);
  end

  // Power up, reset, run
  initial begin
    seed = 7;
    col_data = '0;
    col_valid = '0;
    cmd_trigger = 1'b0;
    cmd_valid = 1'b0;
    cmd_code = 4'd0;
    ring_in = 1'b0;
    ring_load = 1'b0;
    rst_n = 1'b1;
    rst_ring_n = 1'b1;
    test_clk = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    checking = 0;
    powering_up = 0;
    samples = 0;
    records_offered = 0;
    triggers_sent = 0;
    for (index = 0; index < 4; index = index + 1) begin
      frame_counts[index] = 0;
    end
    bcr_cycle = -1;
    release_cycle = 0;
    for (index = 0; index < SIGNALS; index = index + 1) begin
      unknown_count[index] = 0;
    end
    for (column = 0; column < 48; column = column + 1) begin
      beat_state[column] = 0;
    end
    $display("four_state: power-up with both resets high, every register unknown");

    // Assert both resets for their shortest length
    #(RESET_START - 1.0);
    powering_up = 1;
    check_all();
    powering_up = 0;
    #1.0;
    rst_n = 1'b0;
    rst_ring_n = 1'b0;
    $display("four_state: rst_n and rst_ring_n low at %0.3f ns", $realtime);
    #(RESET_LENGTH);
    rst_n = 1'b1;
    rst_ring_n = 1'b1;
    release_cycle = cycle;
    $display("four_state: both released at %0.3f ns, after %0.1f ns (%0.1f clk and %0.1f ring_clk cycles)",
             $realtime, RESET_LENGTH, RESET_LENGTH / CLK_PERIOD, RESET_LENGTH / RING_PERIOD);

    // Check from a few edges after the release
    repeat (CHECK_DELAY) @(posedge ref_clk);
    @(negedge ref_clk);
    checking = 1;
    $display("four_state: checking from %0.3f ns, %0d clk edges after the release", $realtime, CHECK_DELAY);

    // Lock the bunch counter
    repeat (IDLE_CYCLES) @(negedge ref_clk);
    cmd_valid = 1'b1;
    cmd_code = 4'd1;
    @(negedge ref_clk);
    bcr_cycle = cycle - 1;
    cmd_valid = 1'b0;
    cmd_code = 4'd0;
    $display("four_state: BCR in cycle %0d, records on columns 0, 5, .. 45 from cycle %0d to %0d",
             bcr_cycle, bcr_cycle + IDLE_CYCLES, bcr_cycle + IDLE_CYCLES + TRAFFIC_CYCLES);

    // Load the ring once, then shift the status words out
    wait (cycle >= bcr_cycle + RING_LOAD_CYCLE);
    @(negedge ring_clk);
    ring_load = 1'b1;
    @(negedge ring_clk);
    ring_load = 1'b0;
    $display("four_state: ring_load for one ring_clk edge at %0.3f ns", $realtime - RING_PERIOD / 2.0);

    wait (cycle >= bcr_cycle + END_CYCLE);
    @(negedge ref_clk);
    checking = 0;
    #(CLK_PERIOD);

    // Report
    $display("four_state: %0d records offered, %0d triggers", records_offered, triggers_sent);
    $display("four_state: link frames %0d idle, %0d sync, %0d block header, %0d other", frame_counts[0],
             frame_counts[1], frame_counts[2], frame_counts[3]);
    $display("four_state: %0d samples of each signal from %0d to %0d clk cycles after the release",
             samples, CHECK_DELAY, cycle - release_cycle - 1);
    failures = 0;
    for (index = 0; index < SIGNALS; index = index + 1) begin
      if (unknown_count[index] == 0) begin
        $write("four_state: pass ");
      end else begin
        $write("four_state: FAIL ");
      end
      print_name(index);
      if (unknown_before[index]) begin
        $write(", unknown before the reset,");
      end else begin
        $write(", known before the reset,");
      end
      if (unknown_count[index] == 0) begin
        $display(" known in every sample");
      end else begin
        $display(" unknown in %0d samples, first at %0.3f ns", unknown_count[index], first_unknown[index]);
        failures = failures + 1;
      end
    end
    if (records_offered == 0 || triggers_sent == 0) begin
      $display("four_state: FAIL no record or no trigger was sent");
      failures = failures + 1;
    end
    if (frame_counts[2] == 0 || frame_counts[3] == 0) begin
      $display("four_state: FAIL no event reached the link");
      failures = failures + 1;
    end
    if (failures == 0) begin
      $display("FOUR STATE PASS");
    end else begin
      $display("FOUR STATE FAIL: %0d failed", failures);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #200000.0;
    $display("FOUR STATE FAIL: watchdog at %0.3f ns", $realtime);
    $finish;
  end

endmodule
