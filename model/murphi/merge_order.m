-- Merge ordering rules

const
  ENGINES : 2;
  -- A closing acts on the first SETTLED_SLOTS slots from the first live
  -- one, and the slots above them are slack.
  SLOTS : 3;
  SETTLED_SLOTS : 2;
  CAPACITY : 3;
  BUNCHES : 2;
  RECORDS : 4;
  CLOSING_DELAY : 1;
  LATENCY : 1;
  COUNTER_LAST : BUNCHES + CLOSING_DELAY;
  COPY_ENTRIES : ENGINES * SLOTS;

  -- Readings of the specification that the model takes. Changing one
  -- gives the other reading, and the check then fails with a trace.
  KEEP_COPIED_LIVE : true;
  COUNT_FROM_FIRST_LIVE : true;
  COUNT_IN_FLIGHT : false;

type
  Engine : 0..ENGINES-1;
  Slot : 0..SLOTS-1;
  Address : 0..CAPACITY-1;
  Bunch : 0..BUNCHES-1;
  RecordId : scalarset(RECORDS);

  RecordState : enum { UNUSED, STORED, RELEASED, LATE, COPIED, GONE };

  RecordInfo : record
    state : RecordState;
    bunch : Bunch;
    seen : boolean;
    missed : boolean;
    after_close : boolean;
    copies : 0..2;
  end;

  WindowSlot : record
    id : RecordId;
    bunch : Bunch;
    live : boolean;
  end;

  HeadEngine : record
    buffer : array [Address] of RecordId;
    head : Address;
    stored : 0..CAPACITY;
    recent : 0..CAPACITY;
    recent_before : 0..CAPACITY;
    fetched : 0..SLOTS;
    window : array [Slot] of WindowSlot;
    reading : Address;
  end;

  CopyEntry : record
    engine : Engine;
    address : Address;
    id : RecordId;
  end;

var
  counter : 0..COUNTER_LAST;
  close_pointer : 0..BUNCHES;
  triggered : array [Bunch] of boolean;
  engines : array [Engine] of HeadEngine;
  records : array [RecordId] of RecordInfo;
  copy_list : array [0..COPY_ENTRIES-1] of CopyEntry;
  copy_count : 0..COPY_ENTRIES;
  copy_bunch : Bunch;
  next_event : 0..BUNCHES;

function address_of(e : Engine; position : 0..CAPACITY) : Address;
begin
  return (engines[e].head + position) % CAPACITY;
end;

-- first live slot, or the fetched count when none is live
function first_live_slot(e : Engine) : 0..SLOTS;
begin
  for i : Slot do
    if i < engines[e].fetched then
      if engines[e].window[i].live then
        return i;
      end;
    end;
  end;
  return engines[e].fetched;
end;

-- first stored record, or the stored count when none is held
function first_held_position(e : Engine) : 0..CAPACITY;
begin
  for p : 0..CAPACITY-1 do
    if p < engines[e].stored then
      if records[engines[e].buffer[address_of(e, p)]].state = STORED then
        return p;
      end;
    end;
  end;
  return engines[e].stored;
end;

function settled(e : Engine) : boolean;
var
  landed : 0..SLOTS + 1;
  first_live : 0..SLOTS;
begin
  landed := engines[e].fetched;
  if COUNT_IN_FLIGHT & !isundefined(engines[e].reading) then
    landed := landed + 1;
  end;

  -- landed headers from the first live slot on
  first_live := SLOTS;
  for i : Slot do
    if i < engines[e].fetched & first_live = SLOTS then
      if engines[e].window[i].live | !COUNT_FROM_FIRST_LIVE then
        first_live := i;
      end;
    end;
  end;
  if first_live < SLOTS then
    if landed - first_live >= SETTLED_SLOTS then
      return true;
    end;
  end;

  -- every record that is not recent has landed
  return engines[e].stored - engines[e].recent - engines[e].recent_before <= landed;
end;

function copy_running() : boolean;
begin
  return !isundefined(copy_bunch);
end;

-- drop what a released record no longer needs
procedure forget(id : RecordId);
begin
  undefine records[id].seen;
  undefine records[id].missed;
  undefine records[id].after_close;
  undefine records[id].copies;
end;

-- check the window rule for the closing bunch
-- A record that is not recent and lies within SETTLED_SLOTS records of the
-- first held one must be in the slots that the closing acts on.
procedure check_window_rule(e : Engine; m : Bunch);
var
  first_held : 0..CAPACITY;
  first_live : 0..SLOTS;
  id : RecordId;
begin
  first_held := first_held_position(e);
  first_live := first_live_slot(e);

  for p : 0..CAPACITY-1 do
    if p < engines[e].stored - engines[e].recent - engines[e].recent_before then
      id := engines[e].buffer[address_of(e, p)];
      if records[id].state = STORED & records[id].bunch = m then
        if p < first_live
           | p >= engines[e].fetched
           | p >= first_live + SETTLED_SLOTS then
          assert p - first_held >= SETTLED_SLOTS
            "record of the closing bunch near the first live record is outside the window";
        end;
      end;
    end;
  end;
end;

startstate "reset"
begin
  counter := 0;
  close_pointer := 0;
  next_event := 0;
  copy_count := 0;
  undefine copy_bunch;
  undefine copy_list;

  for b : Bunch do
    triggered[b] := false;
  end;

  for e : Engine do
    undefine engines[e];
    engines[e].head := 0;
    engines[e].stored := 0;
    engines[e].recent := 0;
    engines[e].recent_before := 0;
    engines[e].fetched := 0;
  end;

  for r : RecordId do
    undefine records[r];
    records[r].state := UNUSED;
  end;
end;

-- bunch counter and triggers
ruleset trigger : boolean do
  rule "bunch counter moves on"
    counter < COUNTER_LAST
    & (!trigger | counter + 1 >= LATENCY)
  ==>
  var
    selected : 0..COUNTER_LAST;
  begin
    counter := counter + 1;

    -- records older than two bunches are no longer recent
    for e : Engine do
      engines[e].recent_before := engines[e].recent;
      engines[e].recent := 0;
    end;

    if trigger then
      selected := counter - LATENCY;
      if selected < BUNCHES then
        if selected < close_pointer then
          error "trigger for a bunch that is already closed";
        end;
        triggered[selected] := true;
      end;
    end;
  end;
end;

-- record written into a hit buffer
ruleset e : Engine; b : Bunch; r : RecordId do
  rule "record arrives"
    records[r].state = UNUSED
    & counter >= b
    & engines[e].stored < CAPACITY
  ==>
  begin
    engines[e].buffer[address_of(e, engines[e].stored)] := r;
    engines[e].stored := engines[e].stored + 1;
    engines[e].recent := engines[e].recent + 1;

    records[r].state := STORED;
    records[r].bunch := b;
    records[r].seen := false;
    records[r].missed := false;
    records[r].after_close := b < close_pointer;
    records[r].copies := 0;
  end;
end;

-- header fetch request
ruleset e : Engine do
  rule "header read issued"
    isundefined(engines[e].reading)
    & engines[e].fetched < SLOTS
    & engines[e].fetched < engines[e].stored
  ==>
  begin
    engines[e].reading := address_of(e, engines[e].fetched);
  end;
end;

-- header fetch response
ruleset e : Engine do
  rule "header read returns"
    !isundefined(engines[e].reading)
  ==>
  var
    id : RecordId;
    index : Slot;
  begin
    if engines[e].fetched = SLOTS then
      error "header returns without a free slot";
    end;
    if engines[e].reading != address_of(e, engines[e].fetched) then
      error "header returns for an address that is not the scan address";
    end;
    if isundefined(engines[e].buffer[engines[e].reading]) then
      error "header read from a free address";
    end;

    id := engines[e].buffer[engines[e].reading];
    index := engines[e].fetched;
    engines[e].window[index].id := id;
    engines[e].window[index].bunch := records[id].bunch;
    engines[e].window[index].live := true;
    engines[e].fetched := engines[e].fetched + 1;
    undefine engines[e].reading;
  end;
end;

-- head passes a released slot
-- The RTL frees every released slot ahead of the first live one in the same
-- cycle. Here they go one at a time in any interleaving, and a closing acts
-- from the first live slot wherever the head is.
ruleset e : Engine do
  rule "head advances"
    engines[e].fetched > 0
    & !engines[e].window[0].live
  ==>
  var
    id : RecordId;
  begin
    id := engines[e].window[0].id;
    undefine records[id];
    records[id].state := GONE;

    undefine engines[e].buffer[engines[e].head];
    engines[e].head := address_of(e, 1);
    engines[e].stored := engines[e].stored - 1;
    if engines[e].recent + engines[e].recent_before > engines[e].stored then
      if engines[e].recent > engines[e].stored then
        engines[e].recent := engines[e].stored;
      end;
      engines[e].recent_before := engines[e].stored - engines[e].recent;
    end;
    engines[e].fetched := engines[e].fetched - 1;

    for i : 0..SLOTS-2 do
      engines[e].window[i] := engines[e].window[i + 1];
    end;
    undefine engines[e].window[SLOTS - 1];
  end;
end;

-- close the bunch at the close pointer
rule "bunch closes"
  close_pointer < BUNCHES
  & counter - close_pointer > CLOSING_DELAY
  & !copy_running()
  & (forall e : Engine do settled(e) end)
==>
var
  m : Bunch;
  id : RecordId;
  first_live : 0..SLOTS;
  first_held : 0..CAPACITY;
begin
  m := close_pointer;

  for e : Engine do
    check_window_rule(e, m);
  end;

  -- mark records outside the window
  for r : RecordId do
    if records[r].state = STORED then
      if records[r].bunch = m then
        records[r].missed := true;
      end;
    end;
  end;

  -- copy, release or count late in the found slots
  for e : Engine do
    first_live := first_live_slot(e);
    first_held := first_held_position(e);
    for i : Slot do
      if i < engines[e].fetched & i >= first_live & i < first_live + SETTLED_SLOTS then
        if engines[e].window[i].live then
          id := engines[e].window[i].id;
          if engines[e].window[i].bunch <= m then
            assert i < first_held + SETTLED_SLOTS
              "closing acts on a record beyond the found range";
          end;
          if engines[e].window[i].bunch = m then
            records[id].seen := true;
            records[id].missed := false;
            if triggered[m] then
              copy_list[copy_count].engine := e;
              copy_list[copy_count].address := address_of(e, i);
              copy_list[copy_count].id := id;
              copy_count := copy_count + 1;
              if !KEEP_COPIED_LIVE then
                engines[e].window[i].live := false;
              end;
            else
              engines[e].window[i].live := false;
              records[id].state := RELEASED;
              forget(id);
            end;
          elsif engines[e].window[i].bunch < m then
            assert !records[id].seen "record released late after it was found at its closing";
            assert records[id].after_close | records[id].missed
              "record released late although it was in the window at its closing";
            engines[e].window[i].live := false;
            records[id].state := LATE;
            forget(id);
          end;
        end;
      end;
    end;
  end;

  -- start the event
  if triggered[m] then
    assert m >= next_event "event out of bunch order";
    copy_bunch := m;
    triggered[m] := false;
  end;

  close_pointer := close_pointer + 1;
end;

-- copy one matched record into the event
rule "record copied"
  copy_running() & copy_count > 0
==>
var
  e : Engine;
  address : Address;
  id : RecordId;
  found : boolean;
begin
  e := copy_list[0].engine;
  address := copy_list[0].address;
  id := copy_list[0].id;

  if isundefined(engines[e].buffer[address]) then
    error "copy reads a free hit-buffer address";
  end;
  if engines[e].buffer[address] != id then
    error "copy reads a record that was overwritten";
  end;
  if records[id].bunch != copy_bunch then
    error "record copied into the event of another bunch";
  end;
  if records[id].copies != 0 then
    error "record copied twice";
  end;
  records[id].copies := 1;
  records[id].state := COPIED;
  undefine records[id].missed;
  undefine records[id].after_close;

  -- release the copied slot
  found := false;
  for i : Slot do
    if i < engines[e].fetched then
      if address_of(e, i) = address then
        if engines[e].window[i].id != id then
          error "copied slot holds another record";
        end;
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
end;

-- trailer ends the event
rule "event ends"
  copy_running() & copy_count = 0
==>
begin
  for r : RecordId do
    if records[r].state = STORED | records[r].state = COPIED then
      if records[r].bunch = copy_bunch & records[r].seen then
        assert records[r].copies = 1 "record found at closing is not copied exactly once";
      end;
    end;
  end;

  next_event := copy_bunch + 1;
  undefine copy_bunch;
end;

-- every bunch closed
rule "all closed"
  close_pointer = BUNCHES & counter = COUNTER_LAST & !copy_running()
==>
begin
end;

-- right header in each slot
invariant "window holds the records from the head"
  forall e : Engine do
    forall i : Slot do
      (i < engines[e].fetched
        -> !isundefined(engines[e].buffer[address_of(e, i)])
           & engines[e].window[i].id = engines[e].buffer[address_of(e, i)])
      & (i >= engines[e].fetched -> isundefined(engines[e].window[i].id))
    end
  end;

invariant "no record is copied twice"
  forall r : RecordId do
    (records[r].state = STORED | records[r].state = COPIED) -> records[r].copies <= 1
  end;

invariant "only a triggered bunch's record is copied"
  forall r : RecordId do
    records[r].state = COPIED -> records[r].seen
  end;

liveness "every bunch can close"
  close_pointer = BUNCHES & !copy_running();
