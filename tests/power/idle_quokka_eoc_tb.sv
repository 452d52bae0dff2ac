// Top idle activity

`timescale 1ns / 100fs

// Take the queue depth from the level's design file
`ifndef QUEUE_DEPTH
`define QUEUE_DEPTH 2
`endif

module idle_quokka_eoc_tb;

  localparam real    CLK_PERIOD = 12.475;
  localparam real    RING_PERIOD = 100.0;
  localparam real    RESET_LENGTH = 400.0;
  localparam real    DUMP_OFFSET = 3.0;
  localparam real    SHIFT_PERIOD = 50.0;
  localparam integer FILL_CYCLES = 2500;
  localparam integer BCR_CYCLE = 40;
  localparam integer SETTLE_CYCLES = 400;
  localparam logic [63:0] IDLE_FRAME = 64'h3C3C_3C3C_3C3C_3C3C;
  localparam logic [63:0] SYNC_FRAME = 64'hA5A3_A5A2_A5A1_A5A0;
  localparam integer PARTITION_CHAINS = (`QUEUE_DEPTH > 2) ? 3 : 2;
  localparam integer SCAN_CHAINS = 4 * PARTITION_CHAINS + 2;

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

  string  vcd_file;
  integer idle_cycles;
  integer cycle;
  integer release_cycle;
  integer idle_first;
  integer idle_last;
  integer ready_errors;
  integer word_errors;
  integer unknown_errors;
  integer frame_errors;
  integer idle_frames;
  integer sync_frames;
  integer failures;
  logic [63:0] frame;
  integer seed;
  realtime dump_start;
  realtime dump_end;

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

  always @(posedge ref_clk) begin
    cycle <= cycle + 1;
  end

  // Check the idle stretch
  // The frame is the one that the serializer model captured at the last edge.
  always @(negedge ref_clk) begin
    if (cycle >= idle_first && cycle < idle_last) begin
      if (col_ready !== '1) begin
        if (ready_errors == 0) begin
          $display("idle_quokka_eoc: ERROR col_ready is %h in cycle %0d", col_ready, cycle);
        end
        ready_errors = ready_errors + 1;
      end
      if ({dut.u_colgroup_0.word_valid, dut.u_colgroup_1.word_valid,
           dut.u_colgroup_2.word_valid, dut.u_colgroup_3.word_valid} !== 4'b0000) begin
        word_errors = word_errors + 1;
      end
      if ((^{ring_out, link_p, link_n}) === 1'bx) begin
        unknown_errors = unknown_errors + 1;
      end
      frame = dut.u_serializer.captured_frame;
      if (frame === IDLE_FRAME) begin
        idle_frames = idle_frames + 1;
      end else if (frame === SYNC_FRAME) begin
        sync_frames = sync_frames + 1;
      end else begin
        if (frame_errors == 0) begin
          $display("idle_quokka_eoc: ERROR frame %h in cycle %0d", frame, cycle);
        end
        frame_errors = frame_errors + 1;
      end
    end
  end

  // Reset, lock, settle, dump
  initial begin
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
    seed = 11;
    cycle = 0;
    release_cycle = 0;
    ready_errors = 0;
    word_errors = 0;
    unknown_errors = 0;
    frame_errors = 0;
    idle_frames = 0;
    sync_frames = 0;
    idle_first = 1 << 30;
    idle_last = 1 << 30;
    if (!$value$plusargs("vcd=%s", vcd_file)) begin
      $display("idle_quokka_eoc: FAIL no +vcd=FILE given");
      $finish;
    end
    if (!$value$plusargs("idle_cycles=%d", idle_cycles)) begin
      idle_cycles = 2400;
    end

    // Check the scan ports against the netlist
    // Icarus only warns on a port of another width and pads it with zeros, which
    // would leave a chain without random contents.
    if ($bits(dut.scan_in) != SCAN_CHAINS) begin
      $display("idle_quokka_eoc: FAIL the netlist has %0d scan chains, the testbench %0d (QUEUE_DEPTH %0d)",
               $bits(dut.scan_in), SCAN_CHAINS, `QUEUE_DEPTH);
      $finish;
    end

    // Fill every register through the scan chains
    // Registers without a reset would otherwise stay unknown, and logic that
    // mixes them with the bunch number would toggle to and from X. The clock
    // stays low for the first half of each cycle, so the clock gates' latches
    // open on scan_en before the first rising edge.
    test_mode = 1'b1;
    scan_en = 1'b1;
    repeat (FILL_CYCLES) begin
      scan_in = $random(seed);
      #(SHIFT_PERIOD / 2.0);
      test_clk = 1'b1;
      #(SHIFT_PERIOD / 2.0);
      test_clk = 1'b0;
    end

    // Leave shift mode while both clocks are low
    // The clock muxes then switch without an edge. The lanes follow test_mode
    // at once, so the serializer model reports their change, which comes
    // before the resets and is expected there.
    @(negedge ref_clk);
    #1.0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    $display("idle_quokka_eoc: %0d random bits shifted into each chain", FILL_CYCLES);

    // Hold both resets together
    // Shift mode leaves no state behind, so both resets follow it.
    #(CLK_PERIOD * 2.25);
    rst_n = 1'b0;
    rst_ring_n = 1'b0;
    #(RESET_LENGTH);
    rst_n = 1'b1;
    rst_ring_n = 1'b1;
    release_cycle = cycle;
    $display("idle_quokka_eoc: both resets released at %0.3f ns", $realtime);

    // Lock the bunch counter
    // The configuration keeps its reset defaults, so no ring transfer is needed.
    wait (cycle == release_cycle + BCR_CYCLE);
    @(negedge ref_clk);
    cmd_valid = 1'b1;
    cmd_code = 4'd1;
    @(negedge ref_clk);
    cmd_valid = 1'b0;
    cmd_code = 4'd0;
    $display("idle_quokka_eoc: BCR in cycle %0d", cycle - 1);

    // Settle, then dump the idle stretch
    wait (cycle == release_cycle + BCR_CYCLE + SETTLE_CYCLES);
    @(posedge ref_clk);
    #(DUMP_OFFSET);
    idle_first = cycle;
    idle_last = cycle + idle_cycles;
    dump_start = $realtime;
    $dumpfile(vcd_file);
    $dumpvars(0, dut);
    $display("idle_quokka_eoc: dumping %0d idle cycles from %0.3f ns into %s", idle_cycles, dump_start, vcd_file);
    repeat (idle_cycles) #(CLK_PERIOD);
    dump_end = $realtime;
    $dumpflush;

    // Report
    $display("idle_quokka_eoc: idle stretch %0.3f to %0.3f ns, %0d clk cycles", dump_start, dump_end, idle_cycles);
    $display("idle_quokka_eoc: link frames %0d idle, %0d sync, %0d other", idle_frames, sync_frames, frame_errors);
    failures = 0;
    if (ready_errors > 0) begin
      $display("idle_quokka_eoc: FAIL col_ready not all high in %0d cycles", ready_errors);
      failures = failures + 1;
    end
    if (word_errors > 0) begin
      $display("idle_quokka_eoc: FAIL a partition sent words in %0d cycles", word_errors);
      failures = failures + 1;
    end
    if (unknown_errors > 0) begin
      $display("idle_quokka_eoc: FAIL ring_out or link unknown in %0d cycles", unknown_errors);
      failures = failures + 1;
    end
    if (frame_errors > 0 || sync_frames == 0) begin
      $display("idle_quokka_eoc: FAIL the link sent other than idle and sync frames, or no sync frame");
      failures = failures + 1;
    end
    if (failures == 0) begin
      $display("IDLE QUOKKA_EOC PASS");
    end else begin
      $display("IDLE QUOKKA_EOC FAIL: %0d failed", failures);
    end
    $finish;
  end

endmodule
