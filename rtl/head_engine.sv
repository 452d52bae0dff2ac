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
  input  logic        copy_release,
  output logic        settled_next,
  output logic [4:0]  current_count,
  output logic [4:0]  older_count,
  output logic        marked_any,
  output logic [8:0]  marked_start,
  output logic [1:0]  marked_length
);

  // Window size
  // A closing sees the WINDOW_FOUND oldest live records. The live records
  // beyond them are slack, so that a closing that releases up to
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
  logic [WINDOW_SLOTS-1:0] found_range;
  logic [WINDOW_SLOTS-1:0] next_match;
  logic [WINDOW_SLOTS-1:0] shift;
  logic [WINDOW_SLOTS-1:0] pick_bit;
  logic [WINDOW_SLOTS-1:0] release_bit;
  logic [WINDOW_SLOTS-1:0] closing_release;
  logic [WINDOW_SLOTS-1:0] live_kept;
  logic [WINDOW_SLOTS-1:0] marked_kept;
  logic [WINDOW_SLOTS-1:0] older_kept;
  logic [WINDOW_SLOTS-1:0] current_kept;
  logic [WINDOW_SLOTS-1:0] live_next;
  logic [WINDOW_SLOTS-1:0] marked_next;
  logic [WINDOW_SLOTS-1:0] older_next;
  logic [WINDOW_SLOTS-1:0] current_next;
  logic [WINDOW_SLOTS-1:0] found_range_next;
  logic [WINDOW_SLOTS-1:0] released_last;
  logic [6:0]  free_search;
  logic [5:0]  free_slot;
  logic [6:0]  marked_search;
  logic [6:0]  front_search;
  logic [5:0]  marked_slot;
  logic [5:0]  picked_slot;
  logic [5:0]  release_slot;
  logic [5:0]  release_held_slot;
  logic        release_held;
  logic [5:0]  found_start;
  logic [5:0]  found_start_next;
  logic [6:0]  found_excess;
  logic        found_all;
  logic [5:0]  live_count;
  logic [5:0]  live_count_next;
  logic [5:0]  closing_count;
  logic [5:0]  release_count;
  logic [5:0]  closed_count;
  logic [6:0]  landed_count;
  logic [6:0]  landed_spare;
  logic        window_full_next;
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

  // Count set bits
  // Each level adds pairs one bit wider than the level before, so the sum
  // is a tree of narrow adders.
  function automatic logic [5:0] count_ones(input logic [WINDOW_SLOTS-1:0] bits);
    logic [1:0] pairs [20];
    logic [2:0] quads [10];
    logic [3:0] octets [5];
    for (int i = 0; i < 20; i++) begin
      pairs[i] = {1'b0, bits[2 * i]} + {1'b0, bits[2 * i + 1]};
    end
    for (int i = 0; i < 10; i++) begin
      quads[i] = {1'b0, pairs[2 * i]} + {1'b0, pairs[2 * i + 1]};
    end
    for (int i = 0; i < 5; i++) begin
      octets[i] = {1'b0, quads[2 * i]} + {1'b0, quads[2 * i + 1]};
    end
    return ({2'd0, octets[0]} + {2'd0, octets[1]}) + ({2'd0, octets[2]} + {2'd0, octets[3]}) + {2'd0, octets[4]};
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

  // Find the highest set bit
  function automatic logic [6:0] highest_set(input logic [WINDOW_SLOTS-1:0] bits);
    logic [WINDOW_SLOTS-1:0] reversed;
    logic [6:0] search;
    for (int i = 0; i < WINDOW_SLOTS; i++) begin
      reversed[i] = bits[WINDOW_SLOTS - 1 - i];
    end
    search = lowest_set(reversed);
    return {search[6], 6'(WINDOW_SLOTS - 1) - search[5:0]};
  endfunction

  // Mark the slots from an index up
  function automatic logic [WINDOW_SLOTS-1:0] from_slot(input logic [5:0] first);
    logic [WINDOW_SLOTS-1:0] bits;
    for (int i = 0; i < WINDOW_SLOTS; i++) begin
      bits[i] = 6'(i) >= first;
    end
    return bits;
  endfunction

  // Mark one slot
  function automatic logic [WINDOW_SLOTS-1:0] one_slot(input logic enable, input logic [5:0] index);
    logic [WINDOW_SLOTS-1:0] bits;
    for (int i = 0; i < WINDOW_SLOTS; i++) begin
      bits[i] = enable && (6'(i) == index);
    end
    return bits;
  endfunction

  // Move a slot vector up by one below the free slot
  function automatic logic [WINDOW_SLOTS-1:0] push(input logic [WINDOW_SLOTS-1:0] bits,
                                                   input logic [WINDOW_SLOTS-1:0] moves,
                                                   input logic entry);
    logic [WINDOW_SLOTS:0] lower;
    lower = {bits, entry};
    for (int i = 0; i < WINDOW_SLOTS; i++) begin
      push[i] = moves[i] ? lower[i] : bits[i];
    end
  endfunction

  // Compute the next header address
  // The word count of a returning header gives the next address in the
  // same cycle, so one header is fetched every two cycles.
  assign next_address = fetch_ready ? scan_address + {7'd0, header_length} + 9'd1 : scan_address;

  // Issue a header fetch
  // Copies own the read port in the cycles they use it.
  assign room = ({1'b0, live_count} + {6'd0, fetch_ready} + {6'd0, landing}) < 7'(WINDOW_SLOTS);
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

  // Land headers at slot 0
  // Slot 0 takes the newest header, and every slot up to the lowest one
  // without a live record moves up by one. That slot, empty or released,
  // is taken over, so released records never cost room, and the window holds
  // up to WINDOW_SLOTS live records. The order of the records is kept, with
  // the oldest in the highest slot.
  assign free_search = lowest_set(~live);
  assign free_slot = free_search[5:0];

  always_comb begin
    for (int i = 0; i < WINDOW_SLOTS; i++) begin
      shift[i] = landing_take && (6'(i) <= free_slot);
    end
  end

  // Limit a closing to the first live records
  // The found range holds the first WINDOW_FOUND live slots from the front,
  // together with the released slots among them. Only the records that the
  // window rule covers take part, so the outcome never depends on how far the
  // fetch has run ahead into the slack.
  assign closing_release = close ? found_range & (older | (current & {WINDOW_SLOTS{!triggered}})) : '0;

  // Count the records that leave
  assign closing_count = close ? (triggered ? {1'b0, older_count} : closed_count) : 6'd0;
  assign live_count_next = live_count + {5'd0, landing_take} - closing_count - {5'd0, copy_release};

  // Report a settled window for the next cycle
  // The closing decision is registered, so it sees the window as this edge
  // leaves it. Only landed headers count, because a closing cannot see a
  // header in flight. Copy releases are left out, because no closing follows
  // a cycle in which a copy runs. The spare count is taken before the slot
  // counts arrive, so that only one compare follows them.
  assign landed_count = {1'b0, live_count} + {6'd0, landing_take};
  assign landed_spare = landed_count - 7'(WINDOW_FOUND);
  always_comb begin
    if (!close) begin
      window_full_next = !landed_spare[6];
    end else if (triggered) begin
      window_full_next = !landed_spare[6] && (landed_spare >= {2'd0, older_count});
    end else begin
      window_full_next = !landed_spare[6] && (landed_spare >= {1'b0, closed_count});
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

  assign settled_next = window_full_next || (unlanded <= recent) || far_wait_next || newest_ahead;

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

  // Follow the record that a copy reads
  // A pick takes the first marked record as it stands in this cycle, and a
  // record of one word is released in the cycle of its pick. The slot number
  // moves up with the slot.
  assign marked_search = highest_set(marked);
  assign marked_any = marked_search[6];
  assign marked_slot = marked_search[5:0];
  assign release_slot = copy_pick ? marked_slot : picked_slot;
  assign pick_bit = one_slot(copy_pick, marked_slot);
  assign release_bit = one_slot(copy_release, release_slot);

  always_ff @(posedge clk) begin
    picked_slot <= release_slot + {5'd0, shift[release_slot]};
  end

  // Release, mark and fill slots
  // A header that lands at a closing takes its flags against the next
  // close pointer.
  always_comb begin
    live_kept = live & ~closing_release & ~release_bit;
    marked_kept = marked & ~pick_bit;
    if (close) begin
      marked_kept = marked_kept | (found_range & live & current & {WINDOW_SLOTS{triggered}});
    end
    older_kept = close ? (older | current) : older;
    current_kept = close ? next_match : current;
  end

  assign live_next = push(live_kept, shift, 1'b1);
  assign marked_next = push(marked_kept, shift, 1'b0);
  assign older_next = push(older_kept, shift, close ? (landing_older || landing_current) : landing_older);
  assign current_next = push(current_kept, shift, close ? landing_next : landing_current);

  // Extend the found range past the records that leave
  // Every released slot lies in the found range, because closings and copies
  // release only there. The live records below it are therefore the ones
  // that landed last, and each record that leaves brings the highest of them
  // into the range. A landing moves the range up by one slot, because the
  // free slot that it takes over lies in the range or above it. The
  // comparison with the live count is taken before the slot counts arrive.
  assign release_count = close ? closing_count : {5'd0, copy_release};
  assign found_excess = {1'b0, live_count} + {6'd0, landing_take} - {6'd0, copy_release} - 7'(WINDOW_FOUND);
  assign found_all = found_excess[6] || (found_excess <= {1'b0, closing_count});
  assign found_start_next = found_all ? 6'd0 : found_start + {5'd0, landing_take} - release_count;
  assign found_range_next = from_slot(found_start_next);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      live_count <= '0;
      found_start <= '0;
      found_range <= '1;
    end else begin
      live_count <= live_count_next;
      found_start <= found_start_next;
      found_range <= found_range_next;
    end
  end

  // Store and move headers
  always_ff @(posedge clk) begin
    if (shift[0]) begin
      slot_bunch[0] <= landing_bunch[SLOT_BUNCH_BITS-1:0];
      slot_start[0] <= landing_start;
      slot_length[0] <= landing_length;
    end
    for (int i = 1; i < WINDOW_SLOTS; i++) begin
      if (shift[i]) begin
        slot_bunch[i] <= slot_bunch[i - 1];
        slot_start[i] <= slot_start[i - 1];
        slot_length[i] <= slot_length[i - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    older <= older_next;
    current <= current_next;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      live <= '0;
      marked <= '0;
    end else begin
      live <= live_next;
      marked <= marked_next;
    end
  end

  // Hold a copy's release for one cycle
  // The last word of a record is read in the cycle after its release, so
  // its space is given back to the writer one cycle later.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_held <= 1'b0;
    end else begin
      release_held <= copy_release;
    end
  end

  always_ff @(posedge clk) begin
    release_held_slot <= release_slot + {5'd0, shift[release_slot]};
  end

  // Point the head at the oldest live record
  // The buffer is free up to it, or up to the address after the last landed
  // header when no record is live.
  assign released_last = one_slot(release_held, release_held_slot);
  assign front_search = highest_set(live | released_last);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_pointer <= '0;
    end else begin
      head_pointer <= front_search[6] ? slot_start[front_search[5:0]] : landed_address;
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

  // Read the first marked record
  assign marked_start = slot_start[marked_slot];
  assign marked_length = slot_length[marked_slot];

endmodule
