-- Tracker pipeline and grant loop

const
  SLOT_COUNT: 3;
  BANK_COUNT: 2;
  CHANNEL_COUNT: 2;
  BUFFER_DEPTH: 2;

  -- Seeded faults, selected by the make fragment: 0 is the design as specified.
  -- 1 no grant mask, 2 no head-verdict bypass, 3 request register without its own copy of the key,
  -- 4 retire of a failed frame without its verdict, 5 next request without a low cycle.
  FAULT: 0;

type
  SlotId: 0..SLOT_COUNT-1;
  SlotCount: 0..SLOT_COUNT;
  BankId: 0..BANK_COUNT-1;
  BankCount: 0..BANK_COUNT;
  ChannelId: scalarset(CHANNEL_COUNT);
  BufferIndex: 0..BUFFER_DEPTH-1;
  BufferCount: 0..BUFFER_DEPTH;
  FailureChoice: 0..2;

  -- Ingress events in one cycle
  -- A frame is taken to end with its key, since the beats after it only delay the next start.
  Event: enum { QUIET, START, KEY };

  Phase: enum { FREE, OPEN, WAITING, LOADED, ISSUED, SUPPRESSED };
  CancelState: enum { NO_CANCEL, CANCEL_RAISED, CANCEL_LEFT };
  TopState: enum { ABSENT, IN_CHANNEL, IN_ENGINE };

  -- A key or verdict names the slot and generation of the frame it was built from.
  Key: record
    slot: SlotId;
    frame: boolean;
  end;

  Entry: record
    phase: Phase;
    frame: boolean;
    bank: BankId;
    failed: boolean;
    verdict: boolean;
    cancel: CancelState;
    released: boolean;
  end;

  Bank: record
    busy: boolean;
    content: Key;
  end;

  Response: record
    valid: boolean;
    key: Key;
  end;

  Buffer: record
    count: BufferCount;
    place: array [BufferIndex] of Key;
  end;

  HeadVerdict: record
    valid: boolean;
    frame: boolean;
  end;

  State: record
    -- partition of an east port
    inFrame: boolean;
    frameSlot: SlotCount;
    entry: array [SlotId] of Entry;
    retire: SlotId;
    count: SlotCount;
    released: SlotCount;
    bank: array [BankId] of Bank;
    bankHead: BankId;
    bankCount: BankCount;
    requestSlot: SlotId;
    requestKey: Key;
    cancelValid: boolean;
    cancelSlot: SlotId;
    responseRegister: Response;
    verdictStore: array [SlotId] of boolean;
    headVerdict: HeadVerdict;

    -- request register and the arbiter's view of the port
    requestValid: boolean;
    mask: boolean;
    grant: boolean;
    grantSeen: boolean;
    delayedGrant: boolean;

    -- top and engine
    top: array [SlotId] of TopState;
    topKey: array [SlotId] of Key;
    pins: array [ChannelId] of Response;
    buffer: array [ChannelId] of Buffer;
  end;

var
  s: State;

function slot_after(slot: SlotId; steps: SlotCount): SlotId;
begin
  return (slot + steps) % SLOT_COUNT;
end;

function head_slot(): SlotId;
begin
  return slot_after(s.retire, s.released);
end;

function live(slot: SlotId): boolean;
begin
  return s.entry[slot].phase != FREE;
end;

-- Oldest entry in a phase, or SLOT_COUNT
function oldest_in(o: State; wanted: Phase): SlotCount;
var slot: SlotId;
begin
  for i: 0..SLOT_COUNT-1 do
    slot := slot_after(o.retire, i);
    if i < o.count & o.entry[slot].phase = wanted then
      return slot;
    endif;
  endfor;
  return SLOT_COUNT;
end;

function oldest_cancel(o: State): SlotCount;
var slot: SlotId;
begin
  for i: 0..SLOT_COUNT-1 do
    slot := slot_after(o.retire, i);
    if i < o.count
       & o.entry[slot].phase = ISSUED
       & o.entry[slot].failed
       & !o.entry[slot].verdict
       & o.entry[slot].cancel = NO_CANCEL then
      return slot;
    endif;
  endfor;
  return SLOT_COUNT;
end;

-- Pick a frame generation that differs from every message still in flight for the slot.
-- Generations of free slots are left undefined, which keeps the state space small.
function fresh_frame(slot: SlotId): boolean;
begin
  if s.top[slot] != ABSENT then
    return !s.topKey[slot].frame;
  endif;
  for c: ChannelId do
    if s.pins[c].valid & s.pins[c].key.slot = slot then
      return !s.pins[c].key.frame;
    endif;
    for i: BufferIndex do
      if i < s.buffer[c].count & s.buffer[c].place[i].slot = slot then
        return !s.buffer[c].place[i].frame;
      endif;
    endfor;
  endfor;
  if s.responseRegister.valid & s.responseRegister.key.slot = slot then
    return !s.responseRegister.key.frame;
  endif;
  return false;
end;

-- Frame checks are final within four cycles of the end beat, so only the two youngest frames can fail.
function failure_slot(k: FailureChoice): SlotCount;
var slot: SlotId;
begin
  if k = 0 | k > s.count then
    return SLOT_COUNT;
  endif;
  slot := slot_after(s.retire, s.count - k);
  if s.entry[slot].phase = SUPPRESSED | s.entry[slot].failed | s.entry[slot].released then
    return SLOT_COUNT;
  endif;
  return slot;
end;

-- A frame to forward waits while the egress still streams its predecessor.
function head_waits_for_egress(): boolean;
var head: SlotId;
begin
  if s.released >= s.count then
    return false;
  endif;
  head := head_slot();
  return s.entry[head].phase = ISSUED & s.headVerdict.valid & !s.entry[head].failed;
end;

function cancel_can_leave(): boolean;
begin
  return s.cancelValid & (s.top[s.cancelSlot] = ABSENT | s.top[s.cancelSlot] = IN_ENGINE);
end;

-- Key banks are taken in turn and freed in frame order, so only the head bank is freed.
procedure free_head_bank();
begin
  assert s.bank[s.bankHead].busy "key bank freed twice";
  s.bank[s.bankHead].busy := false;
  undefine s.bank[s.bankHead].content;
  s.bankHead := (s.bankHead + 1) % BANK_COUNT;
  s.bankCount := s.bankCount - 1;
end;

procedure clear_entry(slot: SlotId);
begin
  s.entry[slot].phase := FREE;
  undefine s.entry[slot].frame;
  undefine s.entry[slot].bank;
  undefine s.entry[slot].failed;
  undefine s.entry[slot].verdict;
  undefine s.entry[slot].cancel;
  undefine s.entry[slot].released;
  undefine s.verdictStore[slot];
end;

-- One clock edge
ruleset event: Event; laneFree: boolean; pick: ChannelId;
        failure: FailureChoice; egressReady: boolean; cancelLeaves: boolean do
  rule "clock"
    -- ingress events that the framing allows
    (event = QUIET | (event = START & !s.inFrame) | (event = KEY & s.inFrame))
    -- a lane taken by other ports delays the grant
    & (laneFree -> s.requestValid)
    & ((exists c: ChannelId do s.buffer[c].count > 0 end) -> s.buffer[pick].count > 0)
    & (failure != 0 -> failure_slot(failure) != SLOT_COUNT)
    & (!egressReady -> head_waits_for_egress())
    & (cancelLeaves -> cancel_can_leave())
  ==>
  var
    o: State;
    winner: boolean;
    head: SlotId;
    release: boolean;
    address: SlotId;
    slot: SlotId;
    key: Key;
    bank: BankId;
    owner: SlotId;
    ready: boolean;
  begin
    -- inputs that arrive during the cycle: a failed check, a cancel sent by the merge
    if failure != 0 then
      s.entry[failure_slot(failure)].failed := true;
    endif;
    if cancelLeaves then
      assert s.entry[s.cancelSlot].cancel = CANCEL_RAISED "cancel register names a frame without a cancel";
      s.entry[s.cancelSlot].cancel := CANCEL_LEFT;
      s.cancelValid := false;
      undefine s.cancelSlot;
    endif;
    o := s;

    -- route one verdict to the partition, then take the responses on the pins
    -- With both buffer heads for this port, either may pass first.
    s.responseRegister.valid := false;
    undefine s.responseRegister.key;
    if o.buffer[pick].count > 0 then
      s.responseRegister.valid := true;
      s.responseRegister.key := o.buffer[pick].place[0];
      for i: BufferIndex do
        if i < BUFFER_DEPTH - 1 then
          s.buffer[pick].place[i] := s.buffer[pick].place[i + 1];
        endif;
      endfor;
      undefine s.buffer[pick].place[BUFFER_DEPTH - 1];
      s.buffer[pick].count := s.buffer[pick].count - 1;
    endif;
    for c: ChannelId do
      if o.pins[c].valid then
        assert s.buffer[c].count < BUFFER_DEPTH "response taken into a full buffer";
        s.buffer[c].place[s.buffer[c].count] := o.pins[c].key;
        s.buffer[c].count := s.buffer[c].count + 1;
      endif;
      s.pins[c].valid := false;
      undefine s.pins[c].key;
    endfor;

    -- write the verdict into the tracker and the verdict store
    if o.responseRegister.valid then
      slot := o.responseRegister.key.slot;
      assert o.entry[slot].phase = ISSUED & !o.entry[slot].verdict "verdict for a slot that is not waiting for one";
      assert o.responseRegister.key.frame = o.entry[slot].frame "verdict from another frame";
      s.entry[slot].verdict := true;
      s.verdictStore[slot] := o.responseRegister.key.frame;
    endif;

    -- release decision at the head
    release := false;
    if o.released < o.count then
      head := slot_after(o.retire, o.released);
      alias e: o.entry[head] do
        if e.phase = SUPPRESSED then
          release := true;
        elsif e.failed & (e.phase = LOADED | e.phase = ISSUED) then
          release := true;
        elsif e.phase = ISSUED & o.headVerdict.valid then
          assert e.verdict "head verdict without a verdict";
          assert !isundefined(o.headVerdict.frame) "verdict store word read in the cycle it was written";
          assert o.headVerdict.frame = e.frame "frame released with another frame's verdict";
          release := egressReady;
        endif;
      end;
      if release then
        s.entry[head].released := true;
        s.released := s.released + 1;
      endif;
    endif;

    -- head verdict for the next head, bypassing a verdict written in this cycle
    -- The verdict store is never read at the word it writes, so the write data is taken instead.
    address := slot_after(o.retire, s.released);
    s.headVerdict.valid := false;
    undefine s.headVerdict.frame;
    if s.released < o.count then
      if o.responseRegister.valid & o.responseRegister.key.slot = address then
        s.headVerdict.valid := true;
        if FAULT != 2 then
          s.headVerdict.frame := o.responseRegister.key.frame;
        endif;
      elsif o.entry[address].verdict then
        s.headVerdict.valid := true;
        s.headVerdict.frame := o.verdictStore[address];
      endif;
    endif;

    -- retire the oldest slot
    if o.count > 0 then
      alias e: o.entry[o.retire] do
        if e.released
           & (e.phase = SUPPRESSED
              | (e.phase = ISSUED & e.verdict)
              | (FAULT = 4 & e.failed))
           & e.cancel != CANCEL_RAISED then
          clear_entry(o.retire);
          s.retire := slot_after(o.retire, 1);
          s.count := s.count - 1;
          s.released := s.released - 1;
        endif;
      end;
    endif;

    -- request valid falls the edge after the grant is seen
    if o.grantSeen then
      assert o.requestValid "grant seen without a request";
      assert o.entry[o.requestSlot].phase = LOADED "grant for a slot that is not requesting";
      s.entry[o.requestSlot].phase := ISSUED;
      undefine s.entry[o.requestSlot].bank;
      s.requestValid := false;
      undefine s.requestSlot;
      undefine s.requestKey;
    endif;

    -- ingress: frame start takes a slot and a key bank, or the frame is dropped whole
    if event = START then
      s.inFrame := true;
      s.frameSlot := SLOT_COUNT;
      if o.count < SLOT_COUNT & o.bankCount < BANK_COUNT then
        slot := slot_after(o.retire, o.count);
        bank := (o.bankHead + o.bankCount) % BANK_COUNT;
        assert o.entry[slot].phase = FREE "slot allocated twice";
        assert !o.bank[bank].busy "key bank allocated twice";
        s.frameSlot := slot;
        s.entry[slot].phase := OPEN;
        s.entry[slot].frame := fresh_frame(slot);
        s.entry[slot].bank := bank;
        s.entry[slot].failed := false;
        s.entry[slot].verdict := false;
        s.entry[slot].cancel := NO_CANCEL;
        s.entry[slot].released := false;
        s.count := s.count + 1;
        s.bank[bank].busy := true;
        s.bank[bank].content.slot := slot;
        s.bank[bank].content.frame := s.entry[slot].frame;
        s.bankCount := s.bankCount + 1;
      endif;
    endif;

    -- key completion
    if event = KEY & o.frameSlot != SLOT_COUNT then
      assert o.entry[o.frameSlot].phase = OPEN "key completed for a slot that is not capturing";
      s.entry[o.frameSlot].phase := WAITING;
    endif;
    if event = KEY then
      s.inFrame := false;
      undefine s.frameSlot;
    endif;

    -- head key bank: skip a failed frame, or load the request register once it has been low for a cycle
    -- An error known in the loading cycle wins, so the request never rises.
    if o.bank[o.bankHead].busy then
      owner := o.bank[o.bankHead].content.slot;
      ready := o.entry[owner].phase = WAITING | (event = KEY & o.frameSlot = owner);
      if ready & o.entry[owner].failed then
        s.entry[owner].phase := SUPPRESSED;
        undefine s.entry[owner].bank;
        free_head_bank();
      elsif ready & (!o.requestValid | (FAULT = 5 & o.grantSeen)) then
        s.entry[owner].phase := LOADED;
        s.requestValid := true;
        s.requestSlot := owner;
        s.requestKey := o.bank[o.bankHead].content;
        if FAULT != 3 then
          undefine s.entry[owner].bank;
        endif;
        free_head_bank();
      endif;
    endif;

    -- arbiter grants an unmasked request when a lane is free
    -- The mask is set from the grant until valid has been seen low, so mask with valid means already granted.
    winner := o.requestValid & (FAULT = 1 | !o.mask) & laneFree;
    if winner then
      assert !(o.mask & o.requestValid) "request granted twice";
    endif;
    s.grant := winner;
    s.mask := winner | (o.mask & o.requestValid);
    s.grantSeen := o.grant;

    -- delayed grant reads the east key from the partition a cycle after the grant
    s.delayedGrant := o.grant;
    if o.delayedGrant then
      assert o.requestValid "east request gone before the delayed grant read it";
      slot := o.requestSlot;
      if FAULT = 3 then
        assert o.bank[o.entry[slot].bank].busy "east key read from a free bank";
        key := o.bank[o.entry[slot].bank].content;
      else
        key := o.requestKey;
      endif;
      assert key.slot = slot & key.frame = o.entry[slot].frame "east key read from another frame's bank";
      assert o.top[slot] = ABSENT "second request for an outstanding tag";
      s.top[slot] := IN_CHANNEL;
      s.topKey[slot] := key;
    endif;

    -- cancel register takes the oldest failed frame whose grant has been seen
    if !o.cancelValid & oldest_cancel(o) != SLOT_COUNT then
      slot := oldest_cancel(o);
      s.cancelValid := true;
      s.cancelSlot := slot;
      s.entry[slot].cancel := CANCEL_RAISED;
    endif;

    -- engine takes the request from the channel register; it answers a cycle later at the earliest
    for i: SlotId do
      if o.top[i] = IN_CHANNEL then
        s.top[i] := IN_ENGINE;
      endif;
    endfor;
  end;
end;

-- Engine answers in any order, on either channel
ruleset i: SlotId; c: ChannelId do
  rule "engine answers"
    s.top[i] = IN_ENGINE & !s.pins[c].valid & s.buffer[c].count < BUFFER_DEPTH
  ==>
  begin
    s.pins[c].valid := true;
    s.pins[c].key := s.topKey[i];
    s.top[i] := ABSENT;
    undefine s.topKey[i];
  end;
end;

startstate "reset"
begin
  undefine s;
  s.inFrame := false;
  for i: SlotId do
    clear_entry(i);
    s.top[i] := ABSENT;
  endfor;
  s.retire := 0;
  s.count := 0;
  s.released := 0;
  for b: BankId do
    s.bank[b].busy := false;
  endfor;
  s.bankHead := 0;
  s.bankCount := 0;
  s.cancelValid := false;
  s.responseRegister.valid := false;
  s.headVerdict.valid := false;
  s.requestValid := false;
  s.mask := false;
  s.grant := false;
  s.grantSeen := false;
  s.delayedGrant := false;
  for c: ChannelId do
    s.pins[c].valid := false;
    s.buffer[c].count := 0;
  endfor;
end;

-- Checks

invariant "slots between the retire pointer and the allocation pointer are live, the rest free"
  forall i: 0..SLOT_COUNT-1 do
    (i < s.count) = live(slot_after(s.retire, i))
  end;

invariant "frames are released in frame order"
  forall i: 0..SLOT_COUNT-1 do
    i < s.count -> (s.entry[slot_after(s.retire, i)].released = (i < s.released))
  end;

invariant "every busy key bank holds the key of the one frame that owns it"
  forall b: BankId do
    s.bank[b].busy ->
      (s.entry[s.bank[b].content.slot].phase != FREE
       & s.entry[s.bank[b].content.slot].bank = b
       & s.entry[s.bank[b].content.slot].frame = s.bank[b].content.frame)
  end;

invariant "every capturing or waiting frame owns a busy key bank"
  forall i: SlotId do
    (s.entry[i].phase = OPEN | s.entry[i].phase = WAITING)
    -> (s.bank[s.entry[i].bank].busy & s.bank[s.entry[i].bank].content.slot = i)
  end;

invariant "key banks are busy from the head on, in frame order"
  forall b: 0..BANK_COUNT-1 do
    s.bank[(s.bankHead + b) % BANK_COUNT].busy = (b < s.bankCount)
  end;

invariant "a request in the top or engine belongs to the slot's current frame"
  forall i: SlotId do
    s.top[i] != ABSENT -> (s.entry[i].phase = ISSUED & s.topKey[i].frame = s.entry[i].frame)
  end;

liveness "the partition can drain"
  s.count = 0 & !s.requestValid & !s.mask;
