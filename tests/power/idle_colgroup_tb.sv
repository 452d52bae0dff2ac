// Partition idle activity

`timescale 1ns / 100fs

// Take the queue depth from the level's design file
`ifndef QUEUE_DEPTH
`define QUEUE_DEPTH 2
`endif

module idle_colgroup_tb;

  localparam real    CLK_PERIOD = 12.475;
  localparam real    RING_PERIOD = 100.0;
  localparam real    RESET_LENGTH = 400.0;
  localparam real    OUTPUT_DELAY = 1.0;
  localparam real    DUMP_OFFSET = 3.0;
  localparam real    SHIFT_PERIOD = 50.0;
  localparam integer FILL_CYCLES = 2500;
  localparam integer LOCK_CYCLE = 40;
  localparam integer SETTLE_CYCLES = 400;
  localparam integer SCAN_CHAINS = (`QUEUE_DEPTH > 2) ? 3 : 2;

  logic [575:0] col_data;
  logic [11:0]  col_valid;
  wire  [11:0]  col_ready;
  wire  [31:0]  word_data;
  wire          word_valid;
  wire          word_first;
  logic         word_hold;
  logic [8:0]   bunch_count;
  logic         bunch_locked;
  wire          clk;
  wire          ring_clk;
  logic         rst_n;
  logic         rst_ring_n;
  logic         ring_in;
  logic         ring_load;
  wire          ring_out;
  logic         test_mode;
  logic         scan_en;
  logic [SCAN_CHAINS-1:0] scan_in;
  wire  [SCAN_CHAINS-1:0] scan_out;

  colgroup dut (
    .col_data(col_data),
    .col_valid(col_valid),
    .col_ready(col_ready),
    .word_data(word_data),
    .word_valid(word_valid),
    .word_first(word_first),
    .word_hold(word_hold),
    .bunch_count(bunch_count),
    .bunch_locked(bunch_locked),
    .clk(clk),
    .ring_clk(ring_clk),
    .rst_n(rst_n),
    .rst_ring_n(rst_ring_n),
    .ring_in(ring_in),
    .ring_load(ring_load),
    .ring_out(ring_out),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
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
  integer failures;
  integer bunch_number;
  logic   top_locked;
  logic   main_clock;
  logic   ring_clock;
  logic   shift_clock;
  logic   filling;
  integer seed;
  realtime dump_start;
  realtime dump_end;

  // Clocks
  // Both clock ports carry the shift clock while the chains are filled, as the
  // top's clock muxes send it.
  initial begin
    main_clock = 1'b0;
    forever #(CLK_PERIOD / 2.0) main_clock = !main_clock;
  end

  initial begin
    ring_clock = 1'b0;
    #(RING_PERIOD / 4.0);
    forever #(RING_PERIOD / 2.0) ring_clock = !ring_clock;
  end

  assign clk = filling ? shift_clock : main_clock;
  assign ring_clk = filling ? shift_clock : ring_clock;

  // Play the top's bunch registers
  // The top's command decoder counts a bunch every two cycles from the BCR,
  // and its per-partition copy reaches the port one edge later. Both change a
  // unit delay after the edge, as the kit's flops do.
  always @(posedge clk) begin
    cycle <= cycle + 1;
    #(OUTPUT_DELAY);
    if (!rst_n) begin
      bunch_count <= '0;
      bunch_locked <= 1'b0;
      word_hold <= 1'b1;
    end else begin
      bunch_count <= bunch_number[8:0];
      bunch_locked <= top_locked;
      word_hold <= 1'b0;
    end
    if (top_locked) begin
      bunch_number <= (cycle - release_cycle - LOCK_CYCLE) / 2;
    end
  end

  // Check the idle stretch
  always @(negedge clk) begin
    if (cycle >= idle_first && cycle < idle_last) begin
      if (col_ready !== 12'hFFF) begin
        if (ready_errors == 0) begin
          $display("idle_colgroup: ERROR col_ready is %b in cycle %0d", col_ready, cycle);
        end
        ready_errors = ready_errors + 1;
      end
      if (word_valid !== 1'b0) begin
        if (word_errors == 0) begin
          $display("idle_colgroup: ERROR word_valid is %b in cycle %0d", word_valid, cycle);
        end
        word_errors = word_errors + 1;
      end
      if ((^{word_first, ring_out}) === 1'bx) begin
        unknown_errors = unknown_errors + 1;
      end
    end
  end

  // Reset, lock, settle, dump
  initial begin
    col_data = '0;
    col_valid = '0;
    word_hold = 1'b1;
    bunch_count = '0;
    bunch_locked = 1'b0;
    ring_in = 1'b0;
    ring_load = 1'b0;
    rst_n = 1'b1;
    rst_ring_n = 1'b1;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    shift_clock = 1'b0;
    filling = 1'b0;
    seed = 11;
    cycle = 0;
    release_cycle = 0;
    bunch_number = 0;
    top_locked = 1'b0;
    ready_errors = 0;
    word_errors = 0;
    unknown_errors = 0;
    idle_first = 1 << 30;
    idle_last = 1 << 30;
    if (!$value$plusargs("vcd=%s", vcd_file)) begin
      $display("idle_colgroup: FAIL no +vcd=FILE given");
      $finish;
    end
    if (!$value$plusargs("idle_cycles=%d", idle_cycles)) begin
      idle_cycles = 2400;
    end

    // Check the scan ports against the netlist
    // Icarus only warns on a port of another width and pads it with zeros, which
    // would leave a chain without random contents.
    if ($bits(dut.scan_in) != SCAN_CHAINS) begin
      $display("idle_colgroup: FAIL the netlist has %0d scan chains, the testbench %0d (QUEUE_DEPTH %0d)",
               $bits(dut.scan_in), SCAN_CHAINS, `QUEUE_DEPTH);
      $finish;
    end

    // Fill every register through the scan chains
    // Registers without a reset would otherwise stay unknown, and logic that
    // mixes them with the bunch count would toggle to and from X. The clock
    // stays low for the first half of each cycle, so the clock gates' latches
    // open on scan_en before the first rising edge.
    filling = 1'b1;
    test_mode = 1'b1;
    scan_en = 1'b1;
    repeat (FILL_CYCLES) begin
      scan_in = $random(seed);
      #(SHIFT_PERIOD / 2.0);
      shift_clock = 1'b1;
      #(SHIFT_PERIOD / 2.0);
      shift_clock = 1'b0;
    end
    scan_en = 1'b0;
    test_mode = 1'b0;
    filling = 1'b0;
    $display("idle_colgroup: %0d random bits shifted into each chain", FILL_CYCLES);

    // Hold both resets together
    #(CLK_PERIOD * 2.25);
    rst_n = 1'b0;
    rst_ring_n = 1'b0;
    #(RESET_LENGTH);
    rst_n = 1'b1;
    rst_ring_n = 1'b1;
    release_cycle = cycle;
    $display("idle_colgroup: both resets released at %0.3f ns", $realtime);

    // Lock the bunch counter
    wait (cycle == release_cycle + LOCK_CYCLE);
    top_locked = 1'b1;
    $display("idle_colgroup: bunch counter locked in cycle %0d", cycle);

    // Settle, then dump the idle stretch
    wait (cycle == release_cycle + LOCK_CYCLE + SETTLE_CYCLES);
    @(posedge clk);
    #(DUMP_OFFSET);
    idle_first = cycle;
    idle_last = cycle + idle_cycles;
    dump_start = $realtime;
    $dumpfile(vcd_file);
    $dumpvars(0, dut);
    $display("idle_colgroup: dumping %0d idle cycles from %0.3f ns into %s", idle_cycles, dump_start, vcd_file);
    repeat (idle_cycles) #(CLK_PERIOD);
    dump_end = $realtime;
    $dumpflush;

    // Report
    $display("idle_colgroup: idle stretch %0.3f to %0.3f ns, %0d clk cycles", dump_start, dump_end, idle_cycles);
    failures = 0;
    if (ready_errors > 0) begin
      $display("idle_colgroup: FAIL col_ready not all high in %0d cycles", ready_errors);
      failures = failures + 1;
    end
    if (word_errors > 0) begin
      $display("idle_colgroup: FAIL word_valid not low in %0d cycles", word_errors);
      failures = failures + 1;
    end
    if (unknown_errors > 0) begin
      $display("idle_colgroup: FAIL outputs unknown in %0d cycles", unknown_errors);
      failures = failures + 1;
    end
    if (failures == 0) begin
      $display("IDLE COLGROUP PASS");
    end else begin
      $display("IDLE COLGROUP FAIL: %0d failed", failures);
    end
    $finish;
  end

endmodule
