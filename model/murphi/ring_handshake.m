-- Configuration transfer, ring to main

const
  VALUES : 3;
  CLEARED : 0;
  DEFAULT : 1;

  -- Readings of the specification that the model takes. Setting one to
  -- false gives the other reading, and the check then fails with a trace.
  REQUEST_AFTER_RING_RESET : true;
  REQUEST_WAITS_FOR_ACK_LOW : true;

  -- Minimum reset lengths. The synchronizers have an arbitrary delay, so
  -- what a minimum length guarantees is stated as the condition under which
  -- the reset may end. A ring reset outlasts the main side's reaction to
  -- the dropped request (400 ns against a few clk cycles). A main reset
  -- must outlast the ring side's reaction to the cleared acknowledge, which
  -- takes up to three ring_clk cycles.
  RING_RESET_COVERS_MAIN : true;
  MAIN_RESET_COVERS_RING : true;

type
  Value : 0..VALUES-1;

var
  ring_reset : boolean;
  main_reset : boolean;

  shift : Value;
  shadow : Value;
  pending : boolean;
  request : boolean;
  acknowledge_sync : boolean;

  request_sync : boolean;
  acknowledge : boolean;
  config : Value;

  requested : Value;

function ring_busy() : boolean;
begin
  return pending | request | (REQUEST_WAITS_FOR_ACK_LOW & acknowledge_sync);
end;

function main_may_copy() : boolean;
begin
  return !main_reset & request_sync & !acknowledge;
end;

function idle() : boolean;
begin
  return !pending & !request & !acknowledge_sync & !request_sync & !acknowledge;
end;

-- both resets load the defaults
procedure both_resets();
begin
  shadow := DEFAULT;
  config := DEFAULT;
end;

startstate "both resets"
begin
  ring_reset := true;
  main_reset := true;
  shift := CLEARED;
  pending := false;
  request := false;
  acknowledge_sync := false;
  request_sync := false;
  acknowledge := false;
  both_resets();
  undefine requested;
end;

-- ring domain

ruleset value : Value do
  rule "ring shifts"
    !ring_reset & shift != value
  ==>
  begin
    shift := value;
  end;
end;

rule "ring_load"
  !ring_reset
==>
begin
  if ring_busy() then
    -- ignored during a transfer
  else
    if main_may_copy() then
      error "shadow register changes while the main side may copy it";
    end;
    shadow := shift;
    shift := CLEARED;
    pending := true;
  end;
end;

rule "ring raises request"
  !ring_reset & pending & !request
  & (!REQUEST_WAITS_FOR_ACK_LOW | !acknowledge_sync)
==>
begin
  request := true;
  pending := false;
  requested := shadow;
end;

rule "ring drops request"
  !ring_reset & request & acknowledge_sync
==>
begin
  request := false;
end;

rule "acknowledge synchronized"
  !ring_reset & acknowledge_sync != acknowledge
==>
begin
  acknowledge_sync := acknowledge;
  if !acknowledge & !request then
    undefine requested;
  end;
end;

-- main domain

rule "request synchronized"
  !main_reset & request_sync != request
==>
begin
  request_sync := request;
end;

rule "main copies shadow"
  main_may_copy()
==>
begin
  if !isundefined(requested) then
    if shadow != requested then
      error "main side copies a word other than the requested one";
    end;
  end;
  config := shadow;
  acknowledge := true;
end;

rule "main drops acknowledge"
  !main_reset & !request_sync & acknowledge
==>
begin
  acknowledge := false;
end;

-- resets

rule "ring reset asserted"
  !ring_reset
==>
begin
  ring_reset := true;
  shift := CLEARED;
  pending := false;
  request := false;
  acknowledge_sync := false;
  undefine requested;
  if main_reset then
    both_resets();
  end;
end;

rule "ring reset released"
  ring_reset
  & (!RING_RESET_COVERS_MAIN | (!request_sync & !acknowledge))
==>
begin
  ring_reset := false;
  if REQUEST_AFTER_RING_RESET then
    pending := true;
  end;
end;

rule "main reset asserted"
  !main_reset
==>
begin
  main_reset := true;
  request_sync := false;
  acknowledge := false;
  if ring_reset then
    both_resets();
  end;
end;

rule "main reset released"
  main_reset
  & (!MAIN_RESET_COVERS_RING | !acknowledge_sync)
==>
begin
  main_reset := false;
end;

invariant "main configuration equals the shadow register when idle"
  (!ring_reset & !main_reset & idle()) -> config = shadow;

liveness "a transfer can complete"
  !ring_reset & !main_reset & idle();
