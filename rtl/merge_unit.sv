// Merge unit

module merge_unit (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [16:0]  bunch_number,
  input  logic         bunch_locked,
  input  logic         trigger,
  input  logic [16:0]  trigger_bunch,
  input  logic         ecr,
  input  logic [7:0]   trigger_latency,
  input  logic [7:0]   closing_delay,
  input  logic [35:0]  commit_pointer,
  output logic [35:0]  head_pointer,
  output logic [3:0]   hb_read_enable,
  output logic [35:0]  hb_read_address,
  input  logic [127:0] hb_read_data,
  output logic         eq_write_enable,
  output logic         eq_write_select,
  output logic [8:0]   eq_write_address,
  output logic [31:0]  eq_write_data,
  output logic [9:0]   eq_commit_pointer,
  input  logic [9:0]   eq_read_pointer,
  output logic [15:0]  late_count,
  output logic [7:0]   lost_trigger_count,
  output logic [7:0]   event_count
);

  typedef enum logic [1:0] {
    COPY_IDLE,
    COPY_HEADER,
    COPY_RECORDS,
    COPY_PAD
  } copy_state_t;

  logic        active;
  logic [16:0] close_pointer;
  logic [16:0] close_next;
  logic        bunch_parity;
  logic        bunch_step;
  logic [16:0] age;
  logic [16:0] age_stepped;
  logic [16:0] age_next;
  logic        due_next;
  logic        idle_next;
  logic        close_ahead;
  logic        close;
  logic        triggered;

  logic [16:0] trigger_target;
  logic [16:0] trigger_distance;
  logic        trigger_valid;
  logic        trigger_accepted;
  logic        trigger_set;
  logic        trigger_lost;

  logic [3:0]  settled_next;
  logic [3:0]  marked_any;
  logic [8:0]  marked_start [4];
  logic [1:0]  marked_length [4];
  logic [4:0]  current_count [4];
  logic [4:0]  older_count [4];
  logic [3:0]  copy_read;
  logic [3:0]  copy_pick;
  logic [3:0]  copy_release;
  logic [3:0]  marked_any_held;
  logic [8:0]  marked_start_held [4];
  logic [1:0]  marked_length_held [4];

  logic [4:0]  record_count [4];
  logic [4:0]  late_engine_count [4];
  logic        late_pending;
  logic [6:0]  late_sum;
  logic [16:0] late_total;
  logic [6:0]  record_sum;
  logic        late_flag;
  logic        overflow_flag;
  logic [7:0]  event_counter;
  logic [7:0]  event_number;
  logic [16:0] event_bunch;
  logic [11:0] event_words;

  copy_state_t copy_state;
  copy_state_t copy_state_next;
  logic [1:0]  record_left;
  logic [1:0]  record_engine;
  logic [8:0]  record_address;
  logic        pick_any;
  logic [1:0]  pick_engine;
  logic        pick;
  logic        picked;

  logic [9:0]  emit_pair;
  logic        emit_select;
  logic        space;
  logic        emit;
  logic        emit_record;
  logic        emit_last;
  logic        emit_trailer;
  logic [1:0]  emit_engine;
  logic [8:0]  emit_address;
  logic [31:0] emit_value;
  logic        release_record;
  logic [1:0]  release_engine;

  logic        stage1_valid;
  logic        stage1_record;
  logic        stage1_last;
  logic        stage1_select;
  logic [1:0]  stage1_engine;
  logic [9:0]  stage1_pair;
  logic [8:0]  stage1_address;
  logic [31:0] stage1_value;
  logic        stage2_valid;
  logic        stage2_record;
  logic        stage2_last;
  logic        stage2_select;
  logic [1:0]  stage2_engine;
  logic [9:0]  stage2_pair;
  logic [31:0] stage2_value;
  logic        stage3_valid;
  logic        stage3_record;
  logic        stage3_last;
  logic        stage3_select;
  logic [1:0]  stage3_engine;
  logic [9:0]  stage3_pair;
  logic [31:0] stage3_value;
  logic        output_last;
  logic [9:0]  output_pair;

  // Follow the bunch counter lock
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
    end else begin
      active <= bunch_locked;
    end
  end

  // Advance the close pointer
  assign close_next = close_pointer + 17'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      close_pointer <= '0;
    end else if (bunch_locked && !active) begin
      close_pointer <= bunch_number;
    end else if (close) begin
      close_pointer <= close_next;
    end
  end

  // Track the age of the oldest open bunch
  // The age follows the counter one cycle late. That cycle lets a trigger
  // from the command decoder's register reach the store before its own
  // bunch closes.
  assign bunch_step = bunch_number[0] != bunch_parity;
  assign age_stepped = age + {16'd0, bunch_step};

  always_comb begin
    age_next = age_stepped;
    if (bunch_locked && !active) begin
      age_next = '0;
    end else if (close) begin
      age_next = age_stepped - 17'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bunch_parity <= 1'b0;
      age <= '0;
    end else begin
      bunch_parity <= bunch_number[0];
      age <= age_next;
    end
  end

  // Decide the closing one cycle ahead
  // The decision is registered, so the trigger store and the windows act on
  // a flop. It is taken from the age, copy state and windows that the coming
  // edge loads, so a bunch still closes in the cycle in which it is due and
  // settled. A new closing delay counts from the cycle after it is loaded.
  assign due_next = age_next > {9'd0, closing_delay};
  assign idle_next = (copy_state_next == COPY_IDLE) && !(close && triggered);
  assign close_ahead = bunch_locked && due_next && idle_next && (&settled_next);

  // Close a bunch
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      close <= 1'b0;
    end else begin
      close <= close_ahead;
    end
  end

  // Check triggers against the close pointer
  assign trigger_target = trigger_bunch - {9'd0, trigger_latency};
  assign trigger_distance = trigger_target - close_pointer;
  assign trigger_valid = active && trigger;
  assign trigger_accepted = (trigger_distance[16:9] == 8'd0) && !(close && (trigger_distance == 17'd0));
  assign trigger_set = trigger_valid && trigger_accepted;
  assign trigger_lost = trigger_valid && !trigger_accepted;

  trigger_store u_trigger_store (
    .clk(clk),
    .rst_n(rst_n),
    .set_enable(trigger_set),
    .set_index(trigger_target[8:0]),
    .advance(close),
    .current_index(close_pointer[8:0]),
    .next_index(close_next[8:0]),
    .current_bit(triggered)
  );

  // Connect the head engines
  for (genvar engine = 0; engine < 4; engine++) begin : g_engine
    head_engine u_head_engine (
      .clk(clk),
      .rst_n(rst_n),
      .commit_pointer(commit_pointer[9 * engine +: 9]),
      .head_pointer(head_pointer[9 * engine +: 9]),
      .read_enable(hb_read_enable[engine]),
      .read_address(hb_read_address[9 * engine +: 9]),
      .header_bunch({hb_read_data[32 * engine + 24 +: 8], hb_read_data[32 * engine +: 9]}),
      .header_length(hb_read_data[32 * engine + 22 +: 2]),
      .close_pointer(close_pointer),
      .close_next(close_next),
      .close(close),
      .triggered(triggered),
      .copy_read(copy_read[engine]),
      .copy_address(stage1_address),
      .copy_pick(copy_pick[engine]),
      .copy_release(copy_release[engine]),
      .settled_next(settled_next[engine]),
      .current_count(current_count[engine]),
      .older_count(older_count[engine]),
      .marked_any(marked_any[engine]),
      .marked_start(marked_start[engine]),
      .marked_length(marked_length[engine])
    );

    assign copy_read[engine] = stage1_valid && stage1_record && (stage1_engine == 2'(engine));
    assign copy_pick[engine] = pick && (pick_engine == 2'(engine));
    assign copy_release[engine] = release_record && (release_engine == 2'(engine));
  end

  // Register counts at closing
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      late_pending <= 1'b0;
      for (int engine = 0; engine < 4; engine++) begin
        record_count[engine] <= '0;
        late_engine_count[engine] <= '0;
      end
    end else begin
      late_pending <= close;
      if (close) begin
        for (int engine = 0; engine < 4; engine++) begin
          record_count[engine] <= current_count[engine];
          late_engine_count[engine] <= older_count[engine];
        end
      end
    end
  end

  assign late_sum = 7'(late_engine_count[0]) + 7'(late_engine_count[1]) + 7'(late_engine_count[2]) + 7'(late_engine_count[3]);
  assign record_sum = 7'(record_count[0]) + 7'(record_count[1]) + 7'(record_count[2]) + 7'(record_count[3]);
  assign late_total = {1'b0, late_count} + {10'd0, late_sum};

  // Count late records and lost triggers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      late_count <= '0;
      lost_trigger_count <= '0;
      late_flag <= 1'b0;
      overflow_flag <= 1'b0;
    end else begin
      if (late_pending) begin
        late_count <= late_total[16] ? 16'hFFFF : late_total[15:0];
      end
      if (trigger_lost && (lost_trigger_count != 8'hFF)) begin
        lost_trigger_count <= lost_trigger_count + 8'd1;
      end
      late_flag <= (late_pending && (late_sum != 7'd0)) || (late_flag && !emit_trailer);
      overflow_flag <= trigger_lost || (overflow_flag && !emit_trailer);
    end
  end

  // Number events
  // An ECR in the cycle of a closing counts before that event.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_counter <= '0;
      event_number <= '0;
      event_bunch <= '0;
    end else if (close && triggered) begin
      event_number <= ecr ? 8'd0 : event_counter;
      event_counter <= ecr ? 8'd1 : event_counter + 8'd1;
      event_bunch <= close_pointer;
    end else if (ecr) begin
      event_counter <= '0;
    end
  end

  assign event_count = event_counter;

  // Hold the first marked record of each engine
  // A record's mark is cleared when its first word goes out, and the held
  // pick sees that one cycle later. Records of one word therefore wait a
  // cycle before the next pick.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      marked_any_held <= '0;
    end else begin
      marked_any_held <= marked_any;
    end
  end

  always_ff @(posedge clk) begin
    for (int engine = 0; engine < 4; engine++) begin
      marked_start_held[engine] <= marked_start[engine];
      marked_length_held[engine] <= marked_length[engine];
    end
  end

  // Pick the next record to copy
  always_comb begin
    pick_engine = '0;
    for (int engine = 3; engine >= 0; engine--) begin
      if (marked_any_held[engine]) begin
        pick_engine = 2'(engine);
      end
    end
  end

  assign pick_any = marked_any_held != 4'd0;

  // Check event queue space
  assign space = (emit_pair - eq_read_pointer) < 10'd512;

  // Emit one event word per cycle
  always_comb begin
    copy_state_next = copy_state;
    emit = 1'b0;
    emit_record = 1'b0;
    emit_last = 1'b0;
    emit_trailer = 1'b0;
    emit_engine = record_engine;
    emit_address = record_address;
    emit_value = '0;
    release_record = 1'b0;
    release_engine = record_engine;
    pick = 1'b0;
    case (copy_state)
      COPY_HEADER: begin
        if (space) begin
          emit = 1'b1;
          emit_value = {event_number, record_sum, event_bunch};
          copy_state_next = COPY_RECORDS;
        end
      end
      COPY_RECORDS: begin
        if (space && (record_left != 2'd0)) begin
          emit = 1'b1;
          emit_record = 1'b1;
          release_record = record_left == 2'd1;
        end else if (space && !picked && pick_any) begin
          emit = 1'b1;
          emit_record = 1'b1;
          pick = 1'b1;
          emit_engine = pick_engine;
          emit_address = marked_start_held[pick_engine];
          release_record = marked_length_held[pick_engine] == 2'd0;
          release_engine = pick_engine;
        end else if (space && !picked) begin
          emit = 1'b1;
          emit_trailer = 1'b1;
          emit_value = {8'hEE, 10'd0, overflow_flag, late_flag, event_words + 12'd1};
          emit_last = emit_select;
          copy_state_next = COPY_PAD;
          if (emit_select) begin
            copy_state_next = COPY_IDLE;
          end
        end
      end
      COPY_PAD: begin
        if (space) begin
          emit = 1'b1;
          emit_last = 1'b1;
          copy_state_next = COPY_IDLE;
        end
      end
      default: begin
        copy_state_next = COPY_IDLE;
      end
    endcase
  end

  // Step through the event
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      copy_state <= COPY_IDLE;
      event_words <= '0;
      record_left <= '0;
      record_engine <= '0;
      record_address <= '0;
      emit_pair <= '0;
      emit_select <= 1'b0;
      picked <= 1'b0;
    end else begin
      picked <= pick;
      copy_state <= copy_state_next;
      if (close && triggered) begin
        copy_state <= COPY_HEADER;
        event_words <= '0;
      end
      if (emit) begin
        emit_select <= !emit_select;
        if (emit_select) begin
          emit_pair <= emit_pair + 10'd1;
        end
      end
      if (emit && !emit_trailer && (copy_state != COPY_PAD)) begin
        event_words <= event_words + 12'd1;
      end
      if (emit_record && (record_left != 2'd0)) begin
        record_left <= record_left - 2'd1;
        record_address <= record_address + 9'd1;
      end
      if (pick) begin
        record_left <= marked_length_held[pick_engine];
        record_address <= marked_start_held[pick_engine] + 9'd1;
        record_engine <= pick_engine;
      end
    end
  end

  // Carry words to the event queues
  // Record words are read from the hit buffer in stage 1 and come back
  // from its capture register in stage 3.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
    end else begin
      stage1_valid <= emit;
      stage2_valid <= stage1_valid;
      stage3_valid <= stage2_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage1_record <= emit_record;
    stage1_last <= emit_last;
    stage1_select <= emit_select;
    stage1_engine <= emit_engine;
    stage1_pair <= emit_pair;
    stage1_address <= emit_address;
    stage1_value <= emit_value;
    stage2_record <= stage1_record;
    stage2_last <= stage1_last;
    stage2_select <= stage1_select;
    stage2_engine <= stage1_engine;
    stage2_pair <= stage1_pair;
    stage2_value <= stage1_value;
    stage3_record <= stage2_record;
    stage3_last <= stage2_last;
    stage3_select <= stage2_select;
    stage3_engine <= stage2_engine;
    stage3_pair <= stage2_pair;
    stage3_value <= stage2_value;
  end

  // Write the event queues
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      eq_write_enable <= 1'b0;
      eq_write_select <= 1'b0;
      eq_write_address <= '0;
      eq_write_data <= '0;
      output_last <= 1'b0;
      output_pair <= '0;
    end else begin
      eq_write_enable <= stage3_valid;
      output_last <= stage3_valid && stage3_last;
      if (stage3_valid) begin
        eq_write_select <= stage3_select;
        eq_write_address <= stage3_pair[8:0];
        eq_write_data <= stage3_record ? hb_read_data[32 * stage3_engine +: 32] : stage3_value;
        output_pair <= stage3_pair;
      end
    end
  end

  // Commit whole events
  // The pointer moves at the SRAM write edge of the last pair, so the framer
  // never reads a pair before it is written.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      eq_commit_pointer <= '0;
    end else if (output_last) begin
      eq_commit_pointer <= output_pair + 10'd1;
    end
  end

endmodule
