// Merge head engine

module head_engine (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [8:0]  commit_pointer,
  output logic [8:0]  head_pointer,
  output logic        read_enable,
  output logic [8:0]  read_address,
  input  logic [16:0] header_bunch,
  input  logic [1:0]  header_length,
  input  logic [16:0] close_pointer,
  input  logic [16:0] close_next,
  input  logic        close,
  input  logic        triggered,
  input  logic        copy_read,
  input  logic [8:0]  copy_address,
  input  logic        copy_pick,
  input  logic [5:0]  pick_slot,
  input  logic        copy_release,
  input  logic [5:0]  release_slot,
  output logic        settled_next,
  output logic [4:0]  current_count,
  output logic [4:0]  older_count,
  output logic        marked_any,
  output logic [5:0]  marked_slot,
  output logic [8:0]  marked_start,
  output logic [1:0]  marked_length
);

  // Window size
  // A closing sees the first WINDOW_FOUND live slots from the front. The
  // slots above them are slack, so that a closing that releases up to
  // WINDOW_SLOTS - WINDOW_FOUND records still leaves the engine settled.
  localparam int WINDOW_SLOTS = 40;
  localparam int WINDOW_FOUND = 27;

  // Slot bunch width
  // A slot keeps the low bits of its bunch. A header lands only while its
  // bunch is older than the close pointer or at most 2^SLOT_BUNCH_BITS
  // ahead of it, so a live slot that is not older matches the next bunch
  // in these bits only when its full number does.
  localparam int SLOT_BUNCH_BITS = 9;

  logic [SLOT_BUNCH_BITS-1:0] slot_bunch [WINDOW_SLOTS];
  logic [8:0]  slot_start [WINDOW_SLOTS];
  logic [1:0]  slot_length [WINDOW_SLOTS];
  logic [WINDOW_SLOTS-1:0] live;
  logic [WINDOW_SLOTS-1:0] marked;
  logic [WINDOW_SLOTS-1:0] older;
  logic [WINDOW_SLOTS-1:0] current;
  logic [WINDOW_SLOTS-1:0] next_match;
  logic [WINDOW_SLOTS-1:0] older_next;
  logic [WINDOW_SLOTS-1:0] current_next;
  logic [WINDOW_SLOTS-1:0] found_range;
  logic [WINDOW_SLOTS-1:0] closing_release;
  logic [WINDOW_SLOTS-1:0] live_closing;
  logic [WINDOW_SLOTS-1:0] live_next;
  logic [WINDOW_SLOTS-1:0] held_next;
  logic [5:0]  front;
  logic [5:0]  tail;
  logic        full;
  logic [5:0]  occupied;
  logic [6:0]  occupied_span;
  logic [5:0]  tail_next;
  logic        full_next;
  logic [WINDOW_SLOTS-1:0] found_range_next;
  logic [5:0]  live_count;
  logic [5:0]  live_count_next;
  logic [5:0]  closing_count;
  logic [5:0]  release_count;
  logic [5:0]  range_end;
  logic [5:0]  range_end_next;
  logic [WINDOW_SLOTS-1:0] range_join;
  logic [5:0]  closed_count;
  logic [6:0]  landed_count;
  logic [6:0]  release_trigger;
  logic [6:0]  release_all;
  logic        window_full_next;
  logic        any_live_next;
  logic [5:0]  front_next;
  logic [8:0]  scan_address;
  logic [8:0]  next_address;
  logic        fetch_wait;
  logic        fetch_ready;
  logic        fetch_issue;
  logic        room;
  logic        landing;
  logic [16:0] landing_bunch;
  logic [1:0]  landing_length;
  logic [8:0]  landing_start;
  logic [16:0] landing_age;
  logic [16:0] header_age;
  logic        header_far;
  logic        held_far;
  logic        newest_ahead;
  logic        landing_far;
  logic        landing_take;
  logic        far_wait;
  logic        far_wait_next;
  logic        landing_older;
  logic        landing_current;
  logic        landing_next;
  logic [8:0]  landed_address;
  logic [8:0]  landed_next;
  logic [8:0]  commit_delay [3];
  logic [8:0]  unlanded;
  logic [8:0]  recent;
  logic [WINDOW_SLOTS-1:0] fill_bit;
  logic [WINDOW_SLOTS-1:0] release_bit;
  logic [8:0]  front_start;

  // Count set bits
  // Pairs are added level by level, so the sum is a tree and not a chain.
  function automatic logic [5:0] count_ones(input logic [WINDOW_SLOTS-1:0] bits);
    logic [5:0] sums [7][64];
    for (int i = 0; i < 64; i++) begin
      sums[0][i] = (i < WINDOW_SLOTS) ? {5'd0, bits[i]} : 6'd0;
    end
    for (int level = 1; level < 7; level++) begin
      for (int i = 0; i < 64; i++) begin
        sums[level][i] = (i < (64 >> level)) ? sums[level - 1][2 * i] + sums[level - 1][2 * i + 1] : 6'd0;
      end
    end
    return sums[6][0];
  endfunction

  // Find the lowest set bit
  // Pairs are merged level by level, the lower one winning, so the search is
  // a tree of six levels and not a chain. Bit 6 of the result says whether
  // any bit is set.
  function automatic logic [6:0] lowest_set(input logic [WINDOW_SLOTS-1:0] bits);
    logic       found [7][64];
    logic [5:0] index [7][64];
    for (int i = 0; i < 64; i++) begin
      found[0][i] = (i < WINDOW_SLOTS) ? bits[i] : 1'b0;
      index[0][i] = 6'(i);
    end
    for (int level = 1; level < 7; level++) begin
      for (int i = 0; i < 64; i++) begin
        if (i < (64 >> level)) begin
          found[level][i] = found[level - 1][2 * i] || found[level - 1][2 * i + 1];
          index[level][i] = found[level - 1][2 * i] ? index[level - 1][2 * i] : index[level - 1][2 * i + 1];
        end else begin
          found[level][i] = 1'b0;
          index[level][i] = '0;
        end
      end
    end
    return {found[6][0], index[6][0]};
  endfunction

  // Add two slot indices around the window
  function automatic logic [5:0] wrap_add(input logic [5:0] index, input logic [5:0] step);
    logic [6:0] sum;
    sum = {1'b0, index} + {1'b0, step};
    if (sum >= 7'(WINDOW_SLOTS)) begin
      sum = sum - 7'(WINDOW_SLOTS);
    end
    return sum[5:0];
  endfunction

  // Mark the slots from one index up to the one before another, around the window
  // Equal indices give no slot.
  function automatic logic [WINDOW_SLOTS-1:0] wrap_range(input logic [5:0] first, input logic [5:0] last);
    logic [WINDOW_SLOTS-1:0] from_first;
    logic [WINDOW_SLOTS-1:0] below_last;
    for (int i = 0; i < WINDOW_SLOTS; i++) begin
      from_first[i] = 6'(i) >= first;
      below_last[i] = 6'(i) < last;
    end
    return (first <= last) ? (from_first & below_last) : (from_first | below_last);
  endfunction

  // Find the first set bit from one index on, around the window
  function automatic logic [5:0] first_from(input logic [WINDOW_SLOTS-1:0] bits, input logic [5:0] start);
    logic [WINDOW_SLOTS-1:0] upper;
    logic [6:0] upper_first;
    logic [6:0] any_first;
    for (int i = 0; i < WINDOW_SLOTS; i++) begin
      upper[i] = bits[i] && (6'(i) >= start);
    end
    upper_first = lowest_set(upper);
    any_first = lowest_set(bits);
    return upper_first[6] ? upper_first[5:0] : any_first[5:0];
  endfunction

  // Compute the next header address
  // The word count of a returning header gives the next address in the
  // same cycle, so one header is fetched every two cycles.
  assign next_address = fetch_ready ? scan_address + {7'd0, header_length} + 9'd1 : scan_address;

  // Issue a header fetch
  // Copies own the read port in the cycles they use it.
  assign room = ({1'b0, occupied} + {6'd0, fetch_ready} + {6'd0, landing}) < 7'(WINDOW_SLOTS);
  assign fetch_issue = !fetch_wait && !copy_read && !far_wait && room && (next_address != commit_pointer);
  assign read_enable = copy_read || fetch_issue;
  assign read_address = copy_read ? copy_address : next_address;

  // Track header fetches
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_wait <= 1'b0;
      fetch_ready <= 1'b0;
      landing <= 1'b0;
      scan_address <= '0;
    end else begin
      fetch_wait <= fetch_issue;
      fetch_ready <= fetch_wait;
      landing <= fetch_ready;
      scan_address <= next_address;

      // Read a far header again later
      // The fetch behind it is dropped and the scan goes back to the header.
      if (landing && landing_far) begin
        fetch_wait <= 1'b0;
        fetch_ready <= 1'b0;
        landing <= 1'b0;
        scan_address <= landing_start;
      end
    end
  end

  // Find far headers
  // A header is far when its bunch is more than 2^SLOT_BUNCH_BITS ahead of
  // the close pointer. The flag is registered with the header and compared again
  // each cycle while the fetch waits for it, because the close pointer only
  // moves towards it.
  assign header_age = close_pointer - header_bunch;
  assign header_far = header_age[16] && (header_age[15:SLOT_BUNCH_BITS] != '1);
  assign held_far = landing_age[16] && (landing_age[15:SLOT_BUNCH_BITS] != '1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      landing_far <= 1'b0;
    end else if (fetch_ready && !(landing && landing_far)) begin
      landing_far <= header_far;
    end else begin
      landing_far <= held_far;
    end
  end

  // Register the returning header
  always_ff @(posedge clk) begin
    if (fetch_ready && !(landing && landing_far)) begin
      landing_bunch <= header_bunch;
      landing_length <= header_length;
      landing_start <= scan_address;
    end
  end

  // Locate the window ends
  // The front is the first live slot, or the tail when none is live, except
  // for a slot that a copy released in the cycle before. Front and tail are
  // equal in an empty and in a full window.
  assign occupied_span = {1'b0, tail} - {1'b0, front};
  assign occupied = full ? 6'(WINDOW_SLOTS) : (occupied_span[6] ? occupied_span[5:0] + 6'(WINDOW_SLOTS) : occupied_span[5:0]);
  assign tail_next = wrap_add(tail, {5'd0, landing_take});

  // Limit a closing to the first live records
  // The found range holds the first WINDOW_FOUND live slots from the front,
  // together with the released slots among them. Only the records that the
  // window rule covers take part, so the outcome never depends on how far the
  // fetch has run ahead into the slack.
  assign closing_release = close ? found_range & (older | (current & {WINDOW_SLOTS{!triggered}})) : '0;
  assign live_closing = live & ~closing_release;

  // Count the records that leave
  assign closing_count = close ? (triggered ? {1'b0, older_count} : closed_count) : 6'd0;
  assign live_count_next = live_count + {5'd0, landing_take} - closing_count - {5'd0, copy_release};

  // Report a settled window for the next cycle
  // The closing decision is registered, so it sees the window as this edge
  // leaves it. Only landed headers count, because a closing cannot see a
  // header in flight. Copy releases are left out, because no closing follows
  // a cycle in which a copy runs. The three cases are compared side by side,
  // so that the closing and trigger registers select the result late.
  assign landed_count = {1'b0, live_count} + {6'd0, landing_take};
  assign release_trigger = 7'(WINDOW_FOUND) + {2'd0, older_count};
  assign release_all = 7'(WINDOW_FOUND) + {1'b0, closed_count};
  always_comb begin
    if (!close) begin
      window_full_next = landed_count >= 7'(WINDOW_FOUND);
    end else if (triggered) begin
      window_full_next = landed_count >= release_trigger;
    end else begin
      window_full_next = landed_count >= release_all;
    end
  end

  // Track what has landed and what was committed four cycles ago
  // A header takes three cycles from its fetch to its slot, so every record
  // committed four cycles before a closing is in the window when the engine
  // is free to fetch. Waiting for the newest record too would keep the four
  // engines from being settled together at saturation.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      landed_address <= '0;
      for (int i = 0; i < 3; i++) begin
        commit_delay[i] <= '0;
      end
    end else begin
      landed_address <= landed_next;
      commit_delay[0] <= commit_pointer;
      for (int i = 1; i < 3; i++) begin
        commit_delay[i] <= commit_delay[i - 1];
      end
    end
  end

  // Check the next cycle against the commit four cycles before it
  // The present commit pointer is the reference in place of the next one,
  // because both compared addresses lie behind it.
  assign landed_next = landing_take ? scan_address : landed_address;
  assign unlanded = commit_pointer - landed_next;
  assign recent = commit_pointer - commit_delay[2];
  assign far_wait_next = landing_far && (landing || far_wait);

  // Count as settled behind a header far ahead
  // Within the bounds, a record that follows another in its buffer is at most
  // 34 bunches older, so none behind a header more than 256 bunches ahead of
  // the close pointer can be due. Without this, an engine with few records
  // stopped the closings for the read of each far header once it came near,
  // and the close pointer kept falling behind.
  assign newest_ahead = landing_age[16] && (landing_age[15:8] != '1);

  // Count as settled in a window full of released slots
  // Released slots free their positions only when the front passes them. A
  // window that holds more of them than its slack can take no more headers,
  // and waiting for them would stop the closings for good.
  assign settled_next = window_full_next || (unlanded <= recent) || far_wait_next || newest_ahead || (full && !close);

  // Compare the landing header with the close pointer
  assign landing_age = close_pointer - landing_bunch;
  assign landing_older = (landing_age != 17'd0) && !landing_age[16];
  assign landing_take = landing && !landing_far;
  assign landing_current = landing_bunch == close_pointer;
  assign landing_next = landing_bunch == close_next;

  // Compare every slot with the next bunch
  always_comb begin
    for (int i = 0; i < WINDOW_SLOTS; i++) begin
      next_match[i] = (slot_bunch[i] == close_next[SLOT_BUNCH_BITS-1:0]) && !older[i];
    end
  end

  // Move the front to the first live slot
  // Released slots ahead of it are free at once, and the hit buffer's space
  // up to the first live record with them.
  always_comb begin
    for (int i = 0; i < WINDOW_SLOTS; i++) begin
      fill_bit[i] = landing_take && (6'(i) == tail);
      release_bit[i] = copy_release && (6'(i) == release_slot);
    end
  end

  assign live_next = (live_closing & ~release_bit) | fill_bit;

  // Leave a copy's release to the next cycle's search
  // The release comes late from the copy's word logic. A slot that it frees
  // can only hold the front one cycle longer, and the closing that follows a
  // copy comes at least two cycles after its last release.
  assign held_next = live_closing | fill_bit;
  assign any_live_next = held_next != '0;
  assign front_next = any_live_next ? first_from(held_next, front) : tail_next;
  assign full_next = any_live_next && (front_next == tail_next);

  // Extend the range past the records that leave
  // Every slot released behind a live one lies in the range, because closings
  // and copies release only there. The live records beyond the first
  // WINDOW_FOUND are therefore the ones that landed last, from the range end
  // up to the tail, and each record that leaves brings the oldest of them into
  // the range. A closing never falls in a cycle with a copy's release.
  assign release_count = close ? closing_count : {5'd0, copy_release};
  assign range_end_next = (live_count_next > 6'(WINDOW_FOUND)) ? wrap_add(range_end, release_count) : tail_next;
  assign range_join = wrap_range(range_end, wrap_add(range_end, release_count));

  always_comb begin
    found_range_next = found_range | range_join;
    if (landing_take) begin
      found_range_next[tail] = live_count_next <= 6'(WINDOW_FOUND);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      front <= '0;
      tail <= '0;
      full <= 1'b0;
      live_count <= '0;
      range_end <= '0;
      found_range <= '1;
      head_pointer <= '0;
    end else begin
      front <= front_next;
      tail <= tail_next;
      full <= full_next;
      live_count <= live_count_next;
      range_end <= range_end_next;
      found_range <= found_range_next;
      head_pointer <= (occupied != '0) ? front_start : landed_address;
    end
  end

  assign front_start = slot_start[front];

  // Store landing headers
  always_ff @(posedge clk) begin
    if (landing_take) begin
      slot_bunch[tail] <= landing_bunch[SLOT_BUNCH_BITS-1:0];
      slot_start[tail] <= landing_start;
      slot_length[tail] <= landing_length;
    end
  end

  // Keep slot flags relative to the close pointer
  // A header that lands at a closing takes its flags against the next
  // close pointer.
  always_comb begin
    older_next = close ? (older | current) : older;
    current_next = close ? next_match : current;
    if (landing_take) begin
      older_next[tail] = close ? (landing_older || landing_current) : landing_older;
      current_next[tail] = close ? landing_next : landing_current;
    end
  end

  always_ff @(posedge clk) begin
    older <= older_next;
    current <= current_next;
  end

  // Release, mark and fill slots
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      live <= '0;
      marked <= '0;
    end else begin
      live <= live_next;
      if (close) begin
        marked <= marked | (found_range & live & current & {WINDOW_SLOTS{triggered}});
      end
      if (copy_pick) begin
        marked[pick_slot] <= 1'b0;
      end
      if (landing_take) begin
        marked[tail] <= 1'b0;
      end
    end
  end

  // Track a far header
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      far_wait <= 1'b0;
    end else begin
      far_wait <= far_wait_next;
    end
  end

  // Count slots for the closing
  assign current_count = 5'(count_ones(found_range & live & current));
  assign older_count = 5'(count_ones(found_range & live & older));
  assign closed_count = count_ones(found_range & live & (older | current));

  // Find the first marked slot in buffer order
  assign marked_any = marked != '0;
  assign marked_slot = first_from(marked, front);
  assign marked_start = slot_start[marked_slot];
  assign marked_length = slot_length[marked_slot];

endmodule
