-- Lookup protocol messages

const
  PORT_COUNT: 2;
  WEST_PORT_COUNT: 1;
  SLOT_COUNT: 3;
  CHANNEL_COUNT: 2;
  SKID_DEPTH: 1;
  RESPONSE_DEPTH: 2;

  -- Port with all its slots; the other port uses slot 0 only.
  FULL_PORT: 0;

  -- Seeded faults, selected by the make fragment: 0 is the design as specified.
  -- 1 cancel merge does not hold, 2 retire before the cancel left,
  -- 3 arbiter grants without a free channel place, 4 no grant mask,
  -- 5 retire of a cancelled frame without its response.
  FAULT: 0;

type
  PortId: 0..PORT_COUNT-1;
  SlotId: 0..SLOT_COUNT-1;
  ChannelId: scalarset(CHANNEL_COUNT);
  PlaceIndex: 0..SKID_DEPTH;
  PlaceCount: 0..SKID_DEPTH+1;
  ResponseIndex: 0..RESPONSE_DEPTH-1;
  ResponseCount: 0..RESPONSE_DEPTH;
  EntryCount: 0..SLOT_COUNT;

  Tag: record
    port: PortId;
    slot: SlotId;
  end;

  -- Key and verdict both carry the frame generation of the slot.
  Message: record
    tag: Tag;
    frame: boolean;
  end;

  Phase: enum { FREE, OPEN, REQUESTED, ISSUED, DONE };
  CancelState: enum { NO_CANCEL, CANCEL_DUE, CANCEL_RAISED, CANCEL_LEFT };
  EngineState: enum { IDLE, OUTSTANDING };

  Entry: record
    phase: Phase;
    frame: boolean;
    cancel: CancelState;
    requestLeft: boolean;
  end;

  Partition: record
    entry: array [SlotId] of Entry;
    retire: SlotId;
    count: EntryCount;
    requestValid: boolean;
    requestSlot: SlotId;
    grantPending: boolean;
    cancelValid: boolean;
    cancelSlot: SlotId;
    cancelFrame: boolean;
  end;

  -- Lane register for west ports, delayed grant for east ports
  LaneStage: record
    valid: boolean;
    delayed: boolean;
    message: Message;
  end;

  -- Channel output register and skid buffer, oldest first
  ChannelOut: record
    count: PlaceCount;
    place: array [PlaceIndex] of Message;
  end;

  ResponseBuffer: record
    count: ResponseCount;
    place: array [ResponseIndex] of Message;
  end;

  EngineTag: record
    state: EngineState;
    frame: boolean;
  end;

var
  partition: array [PortId] of Partition;
  mask: array [PortId] of boolean;
  stage: array [ChannelId] of LaneStage;
  output: array [ChannelId] of ChannelOut;
  response: array [ChannelId] of ResponseBuffer;
  engine: array [PortId] of array [SlotId] of EngineTag;

function slot_limit(p: PortId): EntryCount;
begin
  if p = FULL_PORT then
    return SLOT_COUNT;
  else
    return 1;
  endif;
end;

function next_slot(p: PortId; slot: SlotId): SlotId;
begin
  return (slot + 1) % slot_limit(p);
end;

function same_tag(a: Tag; p: PortId; s: SlotId): boolean;
begin
  return a.port = p & a.slot = s;
end;

-- Count copies of a request in the lane stages and channel registers
function request_copies(p: PortId; s: SlotId): 0..16;
var copies: 0..16;
begin
  copies := 0;
  for c: ChannelId do
    if stage[c].valid & same_tag(stage[c].message.tag, p, s) then
      copies := copies + 1;
    endif;
    for i: PlaceIndex do
      if i < output[c].count & same_tag(output[c].place[i].tag, p, s) then
        copies := copies + 1;
      endif;
    endfor;
  endfor;
  return copies;
end;

function response_copies(p: PortId; s: SlotId): 0..16;
var copies: 0..16;
begin
  copies := 0;
  for c: ChannelId do
    for i: ResponseIndex do
      if i < response[c].count & same_tag(response[c].place[i].tag, p, s) then
        copies := copies + 1;
      endif;
    endfor;
  endfor;
  return copies;
end;

-- Pick a frame generation that differs from every message still in flight for the tag.
-- Generations of free slots are left undefined, which keeps the state space small.
function fresh_frame(p: PortId; s: SlotId): boolean;
begin
  for c: ChannelId do
    if stage[c].valid & same_tag(stage[c].message.tag, p, s) & !stage[c].delayed then
      return !stage[c].message.frame;
    endif;
    for i: PlaceIndex do
      if i < output[c].count & same_tag(output[c].place[i].tag, p, s) then
        return !output[c].place[i].frame;
      endif;
    endfor;
    for i: ResponseIndex do
      if i < response[c].count & same_tag(response[c].place[i].tag, p, s) then
        return !response[c].place[i].frame;
      endif;
    endfor;
  endfor;
  if engine[p][s].state = OUTSTANDING then
    return !engine[p][s].frame;
  endif;
  if partition[p].cancelValid & partition[p].cancelSlot = s then
    return !partition[p].cancelFrame;
  endif;
  return false;
end;

function in_top(p: PortId; s: SlotId): boolean;
begin
  return request_copies(p, s) > 0;
end;

function delayed_stage_for(p: PortId): boolean;
begin
  return exists c: ChannelId do
    stage[c].valid & stage[c].delayed & stage[c].message.tag.port = p
  end;
end;

-- Oldest entry in a given phase, or SLOT_COUNT if none
function oldest_in(p: PortId; wanted: Phase): 0..SLOT_COUNT;
var slot: SlotId;
begin
  slot := partition[p].retire;
  for i: 0..SLOT_COUNT-1 do
    if i < partition[p].count & partition[p].entry[slot].phase = wanted then
      return slot;
    endif;
    slot := next_slot(p, slot);
  endfor;
  return SLOT_COUNT;
end;

function oldest_cancel_due(p: PortId): 0..SLOT_COUNT;
var slot: SlotId;
begin
  slot := partition[p].retire;
  for i: 0..SLOT_COUNT-1 do
    if i < partition[p].count
       & partition[p].entry[slot].phase = ISSUED
       & partition[p].entry[slot].cancel = CANCEL_DUE then
      return slot;
    endif;
    slot := next_slot(p, slot);
  endfor;
  return SLOT_COUNT;
end;

function lane_places(c: ChannelId): 0..SKID_DEPTH+2;
begin
  if stage[c].valid then
    return output[c].count + 1;
  else
    return output[c].count;
  endif;
end;

-- Raise one cancel at a time, oldest first
procedure raise_cancel(p: PortId);
var slot: 0..SLOT_COUNT;
begin
  slot := oldest_cancel_due(p);
  if !partition[p].cancelValid & slot != SLOT_COUNT then
    partition[p].entry[slot].cancel := CANCEL_RAISED;
    partition[p].cancelValid := true;
    partition[p].cancelSlot := slot;
    partition[p].cancelFrame := partition[p].entry[slot].frame;
  endif;
end;

-- Retire every eligible slot in frame order
procedure retire_slots(p: PortId);
var eligible: boolean;
begin
  for i: 0..SLOT_COUNT-1 do
    eligible := false;
    if partition[p].count > 0 then
      alias e: partition[p].entry[partition[p].retire] do
        if e.phase = DONE then
          eligible := FAULT = 2 | e.cancel = NO_CANCEL | e.cancel = CANCEL_LEFT;
        elsif e.phase = ISSUED then
          eligible := FAULT = 5 & e.cancel = CANCEL_LEFT;
        endif;
        if eligible then
          e.phase := FREE;
          undefine e.frame;
          undefine e.cancel;
          undefine e.requestLeft;
        endif;
      end;
    endif;
    if eligible then
      partition[p].retire := next_slot(p, partition[p].retire);
      partition[p].count := partition[p].count - 1;
    endif;
  endfor;
end;

procedure clear_stage(c: ChannelId);
begin
  stage[c].valid := false;
  undefine stage[c].delayed;
  undefine stage[c].message;
end;

procedure pop_output(c: ChannelId);
begin
  for i: PlaceIndex do
    if i < SKID_DEPTH then
      output[c].place[i] := output[c].place[i + 1];
    endif;
  endfor;
  undefine output[c].place[SKID_DEPTH];
  output[c].count := output[c].count - 1;
end;

procedure pop_response(c: ChannelId);
begin
  for i: ResponseIndex do
    if i < RESPONSE_DEPTH - 1 then
      response[c].place[i] := response[c].place[i + 1];
    endif;
  endfor;
  undefine response[c].place[RESPONSE_DEPTH - 1];
  response[c].count := response[c].count - 1;
end;

-- Frame start
ruleset p: PortId do
  rule "frame starts and takes a slot"
    partition[p].count < slot_limit(p)
  ==>
  var slot: SlotId;
  begin
    slot := (partition[p].retire + partition[p].count) % slot_limit(p);
    alias e: partition[p].entry[slot] do
      assert e.phase = FREE "slot allocated twice";
      e.phase := OPEN;
      e.frame := fresh_frame(p, slot);
      e.cancel := NO_CANCEL;
      e.requestLeft := false;
    end;
    partition[p].count := partition[p].count + 1;
  end;
end;

-- Key completion into the request register
ruleset p: PortId do
  rule "key completes and request valid rises"
    !partition[p].requestValid & !mask[p] & oldest_in(p, OPEN) != SLOT_COUNT
  ==>
  var slot: SlotId;
  begin
    slot := oldest_in(p, OPEN);
    partition[p].entry[slot].phase := REQUESTED;
    partition[p].requestValid := true;
    partition[p].requestSlot := slot;
  end;
end;

-- Error before request valid rises
ruleset p: PortId; s: SlotId do
  rule "early error suppresses the request"
    partition[p].entry[s].phase = OPEN
  ==>
  begin
    partition[p].entry[s].phase := DONE;
    retire_slots(p);
  end;
end;

-- Error after request valid rose and before the verdict
ruleset p: PortId; s: SlotId do
  rule "late error"
    (partition[p].entry[s].phase = REQUESTED | partition[p].entry[s].phase = ISSUED)
    & partition[p].entry[s].cancel = NO_CANCEL
  ==>
  begin
    partition[p].entry[s].cancel := CANCEL_DUE;
    raise_cancel(p);
  end;
end;

-- Arbiter grant onto a lane
ruleset p: PortId; c: ChannelId do
  rule "arbiter grants"
    partition[p].requestValid
    & (FAULT = 4 | !mask[p])
    & !stage[c].valid
    & (FAULT = 3 | lane_places(c) <= SKID_DEPTH)
  ==>
  begin
    mask[p] := true;
    partition[p].grantPending := true;
    stage[c].valid := true;
    stage[c].message.tag.port := p;
    stage[c].message.tag.slot := partition[p].requestSlot;
    if p < WEST_PORT_COUNT then
      stage[c].delayed := false;
      stage[c].message.frame := partition[p].entry[partition[p].requestSlot].frame;
    else
      stage[c].delayed := true;
    endif;
  end;
end;

-- Lane stage into the channel output register or skid buffer
-- An east port's key is read here, from the partition's request register.
ruleset c: ChannelId do
  rule "lane stage moves to the channel"
    stage[c].valid & output[c].count <= SKID_DEPTH
  ==>
  var message: Message;
  begin
    message := stage[c].message;
    if stage[c].delayed then
      alias q: partition[message.tag.port] do
        assert q.requestValid & q.requestSlot = message.tag.slot "east key gone before the delayed grant read it";
        message.frame := q.entry[message.tag.slot].frame;
      end;
    endif;
    output[c].place[output[c].count] := message;
    output[c].count := output[c].count + 1;
    clear_stage(c);
  end;
end;

-- Partition sees its grant and request valid falls
-- The grant reaches the partition one cycle after the arbiter, when an east port's delayed grant has read the key.
-- Valid stays low for a cycle, so the arbiter clears its mask before the next request.
ruleset p: PortId do
  rule "partition sees the grant"
    partition[p].grantPending & !delayed_stage_for(p)
  ==>
  begin
    assert partition[p].requestValid "grant without a request";
    alias e: partition[p].entry[partition[p].requestSlot] do
      assert e.phase = REQUESTED "grant for a slot that is not requesting";
      e.phase := ISSUED;
    end;
    partition[p].requestValid := false;
    undefine partition[p].requestSlot;
    partition[p].grantPending := false;
    mask[p] := false;
    raise_cancel(p);
  end;
end;

-- Engine takes a request
-- The partition has seen the grant two cycles before the request can reach the pins.
ruleset c: ChannelId do
  rule "engine accepts a request"
    output[c].count > 0
    & partition[output[c].place[0].tag.port].entry[output[c].place[0].tag.slot].phase != REQUESTED
  ==>
  var message: Message;
  begin
    message := output[c].place[0];
    alias e: partition[message.tag.port].entry[message.tag.slot] do
    alias t: engine[message.tag.port][message.tag.slot] do
      assert t.state != OUTSTANDING "second request for an outstanding tag";
      assert e.phase = ISSUED & message.frame = e.frame "request key from another frame";
      t.state := OUTSTANDING;
      t.frame := message.frame;
      e.requestLeft := true;
    end;
    end;
    pop_output(c);
  end;
end;

-- Engine answers an outstanding tag on either channel
ruleset p: PortId; s: SlotId; c: ChannelId do
  rule "engine answers"
    engine[p][s].state = OUTSTANDING & response[c].count < RESPONSE_DEPTH
  ==>
  begin
    response[c].place[response[c].count].tag.port := p;
    response[c].place[response[c].count].tag.slot := s;
    response[c].place[response[c].count].frame := engine[p][s].frame;
    response[c].count := response[c].count + 1;
    engine[p][s].state := IDLE;
    undefine engine[p][s].frame;
  end;
end;

-- Response router delivers a verdict to its partition
ruleset c: ChannelId do
  rule "verdict reaches the tracker"
    response[c].count > 0
  ==>
  var message: Message;
  begin
    message := response[c].place[0];
    alias e: partition[message.tag.port].entry[message.tag.slot] do
      assert e.phase = ISSUED "verdict for a slot that is not waiting for one";
      assert message.frame = e.frame "verdict from another frame";
      e.phase := DONE;
      if e.cancel = CANCEL_DUE then
        e.cancel := NO_CANCEL;
      endif;
    end;
    pop_response(c);
    retire_slots(message.tag.port);
  end;
end;

-- Cancel merge sends a cancel once its request has left the top
ruleset p: PortId do
  rule "cancel leaves the block"
    partition[p].cancelValid
    & (FAULT = 1 | !in_top(p, partition[p].cancelSlot))
  ==>
  var slot: SlotId;
  begin
    slot := partition[p].cancelSlot;
    alias t: engine[p][slot] do
      if t.state = OUTSTANDING then
        assert t.frame = partition[p].cancelFrame "cancel reached a later frame's request";
      endif;
    end;
    alias e: partition[p].entry[slot] do
      if e.phase != FREE & e.frame = partition[p].cancelFrame then
        assert e.requestLeft "cancel left before its request";
        e.cancel := CANCEL_LEFT;
      endif;
    end;
    partition[p].cancelValid := false;
    undefine partition[p].cancelSlot;
    undefine partition[p].cancelFrame;
    retire_slots(p);
    raise_cancel(p);
  end;
end;

startstate "reset"
begin
  for p: PortId do
    for s: SlotId do
      partition[p].entry[s].phase := FREE;
      undefine partition[p].entry[s].frame;
      undefine partition[p].entry[s].cancel;
      undefine partition[p].entry[s].requestLeft;
      engine[p][s].state := IDLE;
      undefine engine[p][s].frame;
    endfor;
    partition[p].retire := 0;
    partition[p].count := 0;
    partition[p].requestValid := false;
    undefine partition[p].requestSlot;
    partition[p].grantPending := false;
    partition[p].cancelValid := false;
    undefine partition[p].cancelSlot;
    undefine partition[p].cancelFrame;
    mask[p] := false;
  endfor;
  for c: ChannelId do
    clear_stage(c);
    output[c].count := 0;
    undefine output[c].place;
    response[c].count := 0;
    undefine response[c].place;
  endfor;
end;

-- Checks

invariant "one request per tag outstanding"
  forall p: PortId do forall s: SlotId do
    request_copies(p, s)
    + (engine[p][s].state = OUTSTANDING ? 1 : 0)
    + response_copies(p, s) <= 1
  end end;

invariant "messages in flight belong to the slot's current frame"
  forall p: PortId do forall s: SlotId do
    (request_copies(p, s) + response_copies(p, s) > 0 | engine[p][s].state = OUTSTANDING)
    -> (partition[p].entry[s].phase = REQUESTED | partition[p].entry[s].phase = ISSUED)
  end end;

invariant "a raised cancel belongs to a live frame"
  forall p: PortId do
    partition[p].cancelValid
    -> (partition[p].entry[partition[p].cancelSlot].phase != FREE
        & partition[p].entry[partition[p].cancelSlot].frame = partition[p].cancelFrame
        & partition[p].entry[partition[p].cancelSlot].cancel = CANCEL_RAISED)
  end;

invariant "lane stage never stalls"
  forall c: ChannelId do
    stage[c].valid -> output[c].count <= SKID_DEPTH
  end;

liveness "every port can drain"
  forall p: PortId do
    partition[p].count = 0 & !partition[p].requestValid & !mask[p]
  end;
