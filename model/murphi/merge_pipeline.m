-- Merge pipeline, cycle by cycle

const
  ENGINES : 2;
  -- A closing acts on the first SETTLED_SLOTS slots from the front, and the
  -- slots above them are slack.
  SLOTS : 2;
  SETTLED_SLOTS : 1;
  WORDS : 5;
  MAX_WORDS : 2;
  HOLD_WORDS : 3;
  BUNCHES : 3;
  RECORDS : 3;
  CLOSING_DELAY : 1;
  LATENCY : 1;
  COUNTER_LAST : BUNCHES + CLOSING_DELAY;
  COPY_ENTRIES : ENGINES * SLOTS;
  ARRIVALS : BUNCHES * MAX_WORDS;

  -- A record arrives at most this many bunches after its own. This still
  -- lets a record arrive after its bunch closed.
  LATE_ARRIVAL : CLOSING_DELAY + 2;

  -- A partition starts a record at most every four cycles, and a record
  -- committed in the last three cycles is recent.
  START_CYCLES : 4;
  RECENT_CYCLES : 4;

  -- Readings of the specification that the model takes. Changing one
  -- gives the other reading, and the check then fails with a trace.
  KEEP_COPIED_LIVE : true;
  COUNT_FROM_FIRST_LIVE : true;
  COUNT_IN_FLIGHT : false;

type
  Engine : 0..ENGINES-1;
  Slot : 0..SLOTS-1;
  Address : 0..WORDS-1;
  Offset : 0..WORDS;
  Bunch : 0..BUNCHES-1;
  WordCount : 1..MAX_WORDS;
  WordIndex : 0..MAX_WORDS-1;
  RecordId : 0..RECORDS-1;

  RecordState : enum { UNUSED, STORED, RELEASED, LATE, COPIED, GONE };
  CopyPhase : enum { HEADER, BODY, TRAILER, PAD };

  RecordInfo : record
    state : RecordState;
    bunch : Bunch;
    words : WordCount;
    seen : boolean;
    copies : 0..2;
  end;

  BufferWord : record
    id : RecordId;
    index : WordIndex;
  end;

  WindowSlot : record
    id : RecordId;
    bunch : Bunch;
    start : Address;
    words : WordCount;
    live : boolean;
  end;

  Writer : record
    id : RecordId;
    index : WordIndex;
  end;

  HeadEngine : record
    buffer : array [Address] of BufferWord;
    head : Address;
    scan : Offset;
    committed : Offset;
    written : Offset;
    fetched : 0..SLOTS;
    window : array [Slot] of WindowSlot;
    reading : Address;
    writer : Writer;
    word_hold : boolean;
    start_wait : 0..START_CYCLES-1;
    recent_wait : 0..RECENT_CYCLES-1;
  end;

  CopyEntry : record
    engine : Engine;
    slot_start : Address;
    words : WordCount;
    id : RecordId;
  end;

var
  counter : 0..COUNTER_LAST;
  phase : 0..1;
  close_pointer : 0..BUNCHES;
  triggered : array [Bunch] of boolean;
  engines : array [Engine] of HeadEngine;
  records : array [RecordId] of RecordInfo;
  used : 0..RECORDS;
  copy_list : array [0..COPY_ENTRIES-1] of CopyEntry;
  copy_count : 0..COPY_ENTRIES;
  copy_bunch : Bunch;
  copy_phase : CopyPhase;
  copy_word : WordIndex;
  copy_odd : boolean;
  next_event : 0..BUNCHES;
  just_closed : boolean;

function address_of(head : Address; offset : Offset) : Address;
begin
  return (head + offset) % WORDS;
end;

-- records from the head to an offset
function records_to(e : Engine; limit : Offset) : 0..WORDS;
var
  offset : Offset;
  count : 0..WORDS;
  word : BufferWord;
begin
  offset := 0;
  count := 0;
  while offset < limit do
    word := engines[e].buffer[address_of(engines[e].head, offset)];
    assert word.index = 0 "record walk lost the header";
    offset := offset + records[word.id].words;
    count := count + 1;
  end;
  return count;
end;

function committed_records(e : Engine) : 0..WORDS;
begin
  return records_to(e, engines[e].committed);
end;

-- records from the head to the front
-- Released records stay in the hit buffer for one cycle after the front has
-- passed them, because the head is registered from the front.
function front_position(e : Engine) : 0..WORDS;
begin
  if engines[e].fetched = 0 then
    return records_to(e, engines[e].scan);
  end;
  return records_to(e, (engines[e].window[0].start + WORDS - engines[e].head) % WORDS);
end;

-- first committed record that is not released
function first_held_position(e : Engine) : 0..WORDS;
var
  offset : Offset;
  position : 0..WORDS;
  word : BufferWord;
begin
  offset := 0;
  position := 0;
  while offset < engines[e].committed do
    word := engines[e].buffer[address_of(engines[e].head, offset)];
    if records[word.id].state = STORED then
      return position;
    end;
    offset := offset + records[word.id].words;
    position := position + 1;
  end;
  return position;
end;

-- committed records that are not recent
function old_records(e : Engine) : 0..WORDS;
begin
  if engines[e].recent_wait > 0 then
    return committed_records(e) - 1;
  end;
  return committed_records(e);
end;

function settled(e : Engine) : boolean;
var
  landed : 0..WORDS + 1;
  from_front : 0..WORDS + 1;
begin
  landed := records_to(e, engines[e].scan);
  from_front := engines[e].fetched;
  if !COUNT_FROM_FIRST_LIVE then
    from_front := landed;
  end;
  if COUNT_IN_FLIGHT & !isundefined(engines[e].reading) then
    landed := landed + 1;
    from_front := from_front + 1;
  end;

  -- landed headers from the front, which is the first live slot
  -- The RTL does not take a header that lands in the same cycle as the first
  -- live slot. That matters only when SETTLED_SLOTS is 1, and there it delays
  -- a closing by a cycle.
  if from_front >= SETTLED_SLOTS then
    return true;
  end;

  -- every record that is not recent has landed
  return old_records(e) <= landed;
end;

function copy_running() : boolean;
begin
  return !isundefined(copy_bunch);
end;

function can_arrive(e : Engine; choice : 0..ARRIVALS) : boolean;
begin
  if choice = 0 then
    return true;
  end;
  return used < RECORDS
         & engines[e].start_wait = 0
         & isundefined(engines[e].writer.id)
         & !engines[e].word_hold
         & (choice - 1) / MAX_WORDS <= counter
         & counter <= (choice - 1) / MAX_WORDS + LATE_ARRIVAL;
end;

-- check the window rule for the closing bunch
-- A record that is not recent and lies within SETTLED_SLOTS records of the
-- first held one must be in the slots that the closing acts on.
procedure check_window_rule(e : Engine; m : Bunch);
var
  offset : Offset;
  position : 0..WORDS;
  first_held : 0..WORDS;
  old_count : 0..WORDS;
  front : 0..WORDS;
  word : BufferWord;
begin
  offset := 0;
  position := 0;
  first_held := WORDS;
  old_count := old_records(e);
  front := front_position(e);
  while position < old_count do
    word := engines[e].buffer[address_of(engines[e].head, offset)];

    if records[word.id].state = STORED & first_held = WORDS then
      first_held := position;
    end;
    if records[word.id].state = STORED & records[word.id].bunch = m then
      if position < front
         | position >= front + engines[e].fetched
         | position >= front + SETTLED_SLOTS then
        assert position - first_held >= SETTLED_SLOTS
          "record of the closing bunch near the first live record is outside the window";
      end;
    end;

    offset := offset + records[word.id].words;
    position := position + 1;
  end;
end;

-- close the bunch at the close pointer
procedure close_bunch();
var
  m : Bunch;
  id : RecordId;
  front : 0..WORDS;
  first_held : 0..WORDS;
begin
  m := close_pointer;

  for e : Engine do
    check_window_rule(e, m);
  end;

  -- copy, release or count late in the found slots
  for e : Engine do
    front := front_position(e);
    first_held := first_held_position(e);
    for i : Slot do
      if i < engines[e].fetched & i < SETTLED_SLOTS then
        if engines[e].window[i].live then
          id := engines[e].window[i].id;
          if engines[e].window[i].bunch <= m then
            assert front + i < first_held + SETTLED_SLOTS
              "closing acts on a record beyond the found range";
          end;
          if engines[e].window[i].bunch = m then
            records[id].seen := true;
            if triggered[m] then
              copy_list[copy_count].engine := e;
              copy_list[copy_count].slot_start := engines[e].window[i].start;
              copy_list[copy_count].words := engines[e].window[i].words;
              copy_list[copy_count].id := id;
              copy_count := copy_count + 1;
              if !KEEP_COPIED_LIVE then
                engines[e].window[i].live := false;
              end;
            else
              engines[e].window[i].live := false;
              records[id].state := RELEASED;
            end;
          elsif engines[e].window[i].bunch < m then
            engines[e].window[i].live := false;
            records[id].state := LATE;
          end;
        end;
      end;
    end;
  end;

  -- start the event
  if triggered[m] then
    assert m >= next_event "event out of bunch order";
    copy_bunch := m;
    copy_phase := HEADER;
    copy_odd := false;
    triggered[m] := false;
  end;

  close_pointer := close_pointer + 1;
end;

-- write one event word
procedure copy_step();
var
  e : Engine;
  address : Address;
  id : RecordId;
  word : BufferWord;
  found : boolean;
  done : boolean;
begin
  copy_odd := !copy_odd;
  done := false;

  switch copy_phase
  case HEADER:
    if copy_count > 0 then
      copy_phase := BODY;
      copy_word := 0;
    else
      copy_phase := TRAILER;
    end;

  case BODY:
    e := copy_list[0].engine;
    id := copy_list[0].id;
    address := address_of(copy_list[0].slot_start, copy_word);
    if isundefined(engines[e].buffer[address].id) then
      error "copy reads a free hit-buffer address";
    end;
    word := engines[e].buffer[address];
    if word.id != id | word.index != copy_word then
      error "copy reads a word of another record";
    end;
    if records[id].bunch != copy_bunch then
      error "record copied into the event of another bunch";
    end;

    if copy_word + 1 < copy_list[0].words then
      copy_word := copy_word + 1;
    else
      if records[id].copies != 0 then
        error "record copied twice";
      end;
      records[id].copies := 1;
      records[id].state := COPIED;

      -- release the copied slot
      found := false;
      for i : Slot do
        if i < engines[e].fetched then
          if engines[e].window[i].start = copy_list[0].slot_start then
            assert engines[e].window[i].id = id "copied slot holds another record";
            engines[e].window[i].live := false;
            found := true;
          end;
        end;
      end;
      if KEEP_COPIED_LIVE & !found then
        error "copied record left the window during its copy";
      end;

      for k : 0..COPY_ENTRIES-2 do
        copy_list[k] := copy_list[k + 1];
      end;
      undefine copy_list[COPY_ENTRIES - 1];
      copy_count := copy_count - 1;
      undefine copy_word;
      if copy_count > 0 then
        copy_word := 0;
      else
        copy_phase := TRAILER;
      end;
    end;

  case TRAILER:
    if copy_odd then
      copy_phase := PAD;
    else
      done := true;
    end;

  case PAD:
    done := true;
  end;

  -- trailer or pad ends the event
  if done then
    for r : RecordId do
      if records[r].state != UNUSED & records[r].state != GONE then
        if records[r].bunch = copy_bunch & records[r].seen then
          assert records[r].copies = 1 "record found at closing is not copied exactly once";
        end;
      end;
    end;
    next_event := copy_bunch + 1;
    undefine copy_bunch;
    undefine copy_phase;
    undefine copy_odd;
  end;
end;

-- one engine for one edge
procedure engine_edge(e : Engine; old : HeadEngine; choice : 0..ARRIVALS);
var
  shift : Offset;
  released : 0..SLOTS;
  index : Slot;
  word : BufferWord;
  id : RecordId;
  address : Address;
begin
  -- head moves to the front, or past the landed records when none is live
  if old.fetched > 0 then
    shift := (old.window[0].start + WORDS - old.head) % WORDS;
  else
    shift := old.scan;
  end;
  for k : 0..WORDS-1 do
    if k < shift then
      address := address_of(old.head, k);
      if old.buffer[address].index = 0 then
        id := old.buffer[address].id;
        undefine records[id];
        records[id].state := GONE;
      end;
      undefine engines[e].buffer[address];
    end;
  end;
  engines[e].head := address_of(old.head, shift);
  engines[e].scan := engines[e].scan - shift;
  engines[e].committed := engines[e].committed - shift;
  engines[e].written := engines[e].written - shift;

  -- header read data returns
  if !isundefined(old.reading) then
    if old.fetched = SLOTS then
      error "header returns without a free slot";
    end;
    if old.reading != address_of(old.head, old.scan) then
      error "header returns for an address that is not the scan address";
    end;
    if isundefined(old.buffer[old.reading].id) then
      error "header read from a free address";
    end;
    word := old.buffer[old.reading];
    if word.index != 0 then
      error "header read returns a payload word";
    end;

    index := engines[e].fetched;
    engines[e].window[index].id := word.id;
    engines[e].window[index].bunch := records[word.id].bunch;
    engines[e].window[index].start := old.reading;
    engines[e].window[index].words := records[word.id].words;
    engines[e].window[index].live := true;
    engines[e].fetched := engines[e].fetched + 1;
    engines[e].scan := engines[e].scan + records[word.id].words;
    undefine engines[e].reading;
  end;

  -- front moves to the first live slot
  released := 0;
  for i : Slot do
    if i = released & i < engines[e].fetched then
      if !engines[e].window[i].live then
        released := i + 1;
      end;
    end;
  end;
  if released > 0 then
    for i : Slot do
      if i + released < SLOTS then
        engines[e].window[i] := engines[e].window[i + released];
      else
        undefine engines[e].window[i];
      end;
    end;
    engines[e].fetched := engines[e].fetched - released;
  end;

  -- header read issued
  -- The RTL also holds the read back in a cycle in which the copy reads the
  -- same hit buffer, which is left out.
  if isundefined(old.reading)
     & old.fetched < SLOTS
     & old.scan != old.committed then
    engines[e].reading := address_of(old.head, old.scan);
  end;

  -- writer sends the next word
  if !isundefined(old.writer.id) then
    id := old.writer.id;
    address := address_of(old.head, old.written);
    if !isundefined(old.buffer[address].id) then
      error "writer overwrites a held word";
    end;
    engines[e].buffer[address].id := id;
    engines[e].buffer[address].index := old.writer.index;
    engines[e].written := engines[e].written + 1;
    if old.writer.index + 1 = records[id].words then
      engines[e].committed := engines[e].written;
      undefine engines[e].writer;
    else
      engines[e].writer.index := old.writer.index + 1;
    end;
  elsif choice > 0 then
    id := used;
    used := used + 1;
    records[id].state := STORED;
    records[id].bunch := (choice - 1) / MAX_WORDS;
    records[id].words := (choice - 1) % MAX_WORDS + 1;
    records[id].seen := false;
    records[id].copies := 0;

    address := address_of(old.head, old.written);
    if old.written = WORDS then
      error "writer overwrites a held word";
    end;
    if !isundefined(old.buffer[address].id) then
      error "writer overwrites a held word";
    end;
    engines[e].buffer[address].id := id;
    engines[e].buffer[address].index := 0;
    engines[e].written := engines[e].written + 1;
    if records[id].words = 1 then
      engines[e].committed := engines[e].written;
    else
      engines[e].writer.id := id;
      engines[e].writer.index := 1;
    end;
  end;

  -- registered word_hold
  engines[e].word_hold := WORDS - old.written < HOLD_WORDS;

  -- start and commit timers
  if choice > 0 & isundefined(old.writer.id) then
    engines[e].start_wait := START_CYCLES - 1;
  elsif old.start_wait > 0 then
    engines[e].start_wait := old.start_wait - 1;
  end;
  if engines[e].committed > old.committed - shift then
    engines[e].recent_wait := RECENT_CYCLES - 1;
  elsif old.recent_wait > 0 then
    engines[e].recent_wait := old.recent_wait - 1;
  end;
end;

startstate "reset"
begin
  counter := 0;
  phase := 0;
  close_pointer := 0;
  next_event := 0;
  used := 0;
  just_closed := false;
  copy_count := 0;
  undefine copy_bunch;
  undefine copy_phase;
  undefine copy_word;
  undefine copy_odd;
  undefine copy_list;

  for b : Bunch do
    triggered[b] := false;
  end;

  for e : Engine do
    undefine engines[e];
    engines[e].head := 0;
    engines[e].scan := 0;
    engines[e].committed := 0;
    engines[e].written := 0;
    engines[e].fetched := 0;
    engines[e].word_hold := false;
    engines[e].start_wait := 0;
    engines[e].recent_wait := 0;
  end;

  undefine records;
  for r : RecordId do
    records[r].state := UNUSED;
  end;
end;

-- one clock edge
ruleset arrive0 : 0..ARRIVALS; arrive1 : 0..ARRIVALS; ready : boolean; trigger : boolean do
  rule "clock edge"
    can_arrive(0, arrive0)
    & can_arrive(1, arrive1)
    & (arrive0 = 0 | arrive1 = 0 | used + 1 < RECORDS)
    & (ready | copy_running())
    & (!trigger | (phase = 1 & counter < COUNTER_LAST
                   & counter + 1 >= LATENCY & counter + 1 - LATENCY < BUNCHES))
  ==>
  var
    old : array [Engine] of HeadEngine;
    closing : boolean;
    selected : Bunch;
  begin
    old := engines;
    just_closed := false;
    closing := close_pointer < BUNCHES
               & counter - close_pointer > CLOSING_DELAY
               & !copy_running()
               & (forall e : Engine do settled(e) end);

    -- closing control
    if closing then
      close_bunch();
      just_closed := true;
    elsif copy_running() & ready then
      copy_step();
    end;

    -- head engines and writers
    engine_edge(0, old[0], arrive0);
    engine_edge(1, old[1], arrive1);

    -- bunch counter and triggers
    if phase = 1 then
      if counter < COUNTER_LAST then
        counter := counter + 1;
        if trigger then
          selected := counter - LATENCY;
          if selected < close_pointer then
            error "trigger for a bunch that is already closed";
          end;
          triggered[selected] := true;
        end;
      end;
    end;
    phase := 1 - phase;
  end;
end;

-- right header in each slot
invariant "window holds consecutive records from the first live one"
  forall e : Engine do
    forall i : Slot do
      (i < engines[e].fetched
        -> !isundefined(engines[e].buffer[engines[e].window[i].start].id)
           & engines[e].buffer[engines[e].window[i].start].id = engines[e].window[i].id
           & engines[e].buffer[engines[e].window[i].start].index = 0
           & engines[e].window[i].bunch = records[engines[e].window[i].id].bunch
           & engines[e].window[i].words = records[engines[e].window[i].id].words
           & (i = 0 -> engines[e].window[i].live)
           & (i > 0 -> engines[e].window[i].start
                       = address_of(engines[e].window[i - 1].start, engines[e].window[i - 1].words))
           & (i + 1 = engines[e].fetched
              -> address_of(engines[e].window[i].start, engines[e].window[i].words)
                 = address_of(engines[e].head, engines[e].scan)))
      & (i >= engines[e].fetched -> isundefined(engines[e].window[i].id))
    end
  end;

invariant "pointers in order"
  forall e : Engine do
    engines[e].scan <= engines[e].committed
    & engines[e].committed <= engines[e].written
  end;

invariant "no record is copied twice"
  forall r : RecordId do
    records[r].state != UNUSED & records[r].state != GONE -> records[r].copies <= 1
  end;

liveness "the close pointer can move on"
  just_closed | (close_pointer = BUNCHES & !copy_running());
