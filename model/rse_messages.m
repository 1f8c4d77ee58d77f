-- sizes
const
  ENTRIES: 3;
  SLOTS: 2;
  VERSIONS: 3;
  HOST_MEMBERS: 3;
  READ_ERRORS: 1;
  EVICTIONS: 1;

-- each switch brings back one fault of the unfixed design
const
  SWAP_READ_PASSES_OLDER: false;
  WRITE_MERGES_PAST_READ: false;
  SECOND_SWAP_IN_GROUP: false;
  SWAP_ERROR_DROPS_WRITES: false;
  READ_PASSES_WAITING_WRITE: false;
  WRITES_MERGE_OUT_OF_ORDER: false;
  DEFERRED_SWAP_WAITS_FOR_WORD: false;

type
  EntryId: 0..ENTRIES-1;
  SlotId: 0..SLOTS-1;
  SlotRef: -1..SLOTS-1;
  Member: 0..3;
  Version: 0..VERSIONS-1;

  -- 0 is the fast slot, 1 to 3 the slow slots, 4 the metadata line
  Location: 0..4;
  LineLocation: 0..3;

  -- 0 is line A (leaving slow memory), 1 is line B (leaving the fast slot)
  Side: 0..1;

  Data: record
    member: Member;
    version: Version;
  end;

  EntryState: enum { FREE, LOOKUP, READY, ISSUED, BUFFERED, DEFERRED };

  Entry: record
    state: EntryState;
    write: boolean;
    member: Member;
    version: Version;
    location: Location;
    slot: SlotId;
    side: Side;
    defer: boolean;
  end;

  OwnerKind: enum { HOST, SWAP_READ, SWAP_WRITE, FILL };

  Owner: record
    kind: OwnerKind;
    entry: EntryId;
    slot: SlotId;
    side: Side;
  end;

  Command: record
    owner: Owner;
    write: boolean;
    data: Data;
  end;

  Response: record
    owner: Owner;
    failed: boolean;
    data: Data;
    tag: Member;
  end;

  ReadState: enum { READ_WAIT, READ_SENT, READ_GOOD, READ_FAILED };
  WriteState: enum { WRITE_OPEN, WRITE_SENT, WRITE_DONE, WRITE_SKIPPED };
  Stage: enum { IDLE, SWAP, RESTORE, PROMOTE };
  FillState: enum { FILL_NONE, FILL_SENT };

  Line: record
    member: Member;
    source: LineLocation;
    target: LineLocation;
    read: ReadState;
    data: Data;
    merged: boolean;
    write: WriteState;
  end;

  Slot: record
    stage: Stage;
    promote: Member;
    line: array [Side] of Line;
  end;

var
  entry: array [EntryId] of Entry;
  slot: array [SlotId] of Slot;
  cacheValid: boolean;
  cacheTag: Member;
  fill: FillState;
  memory: array [LineLocation] of Data;
  metaTag: Member;
  errorsLeft: 0..READ_ERRORS;
  evictionsLeft: 0..EVICTIONS;
  draining: boolean;

-- placement
function home(member: Member; tag: Member): LineLocation;
begin
  if member = tag then
    return 0;
  endif;
  if member = 0 then
    return tag;
  endif;
  return member;
end;

-- tracker bookkeeping
function liveCount(): 0..ENTRIES;
var count: 0..ENTRIES;
begin
  count := 0;
  for e: EntryId do
    if entry[e].state != FREE then
      count := count + 1;
    endif;
  endfor;
  return count;
end;

-- entries are kept in age order
function older(a: EntryId; b: EntryId): boolean;
begin
  return a < b;
end;

procedure release(e: EntryId);
begin
  for f: EntryId do
    if f >= e & f + 1 < ENTRIES then
      entry[f] := entry[f + 1];
    endif;
  endfor;
  undefine entry[ENTRIES - 1];
  entry[ENTRIES - 1].state := FREE;
end;

-- versions count back from the newest write of each member, which is 0
procedure shiftVersions(member: Member; step: Version; bound: EntryId);
begin
  for l: LineLocation do
    if memory[l].member = member then
      memory[l].version := (memory[l].version + step) % VERSIONS;
    endif;
  endfor;

  for s: SlotId do
    if slot[s].stage != IDLE then
      for x: Side do
        if !isundefined(slot[s].line[x].data.member) then
          if slot[s].line[x].data.member = member then
            slot[s].line[x].data.version := (slot[s].line[x].data.version + step) % VERSIONS;
          endif;
        endif;
      endfor;
    endif;
  endfor;

  for f: EntryId do
    if f < bound & entry[f].state != FREE & entry[f].state != DEFERRED then
      if entry[f].member = member then
        entry[f].version := (entry[f].version + step) % VERSIONS;
      endif;
    endif;
  endfor;
end;

procedure checkRead(e: EntryId; data: Data);
begin
  assert data.member = entry[e].member "read returned another member's line";
  assert data.version = entry[e].version "read did not return the newest older write";
end;

procedure finish(e: EntryId);
var member: Member; last: EntryId;
begin
  if entry[e].defer then
    member := entry[e].member;
    release(e);
    last := liveCount();
    entry[last].state := DEFERRED;
    entry[last].member := member;
  else
    release(e);
  endif;
end;

-- swap slots
function groupBusy(): boolean;
begin
  for s: SlotId do
    if slot[s].stage != IDLE then
      return true;
    endif;
  endfor;
  return false;
end;

function freeSlot(): SlotRef;
begin
  for s: SlotId do
    if slot[s].stage = IDLE then
      return s;
    endif;
  endfor;
  return -1;
end;

function swapSlotOf(member: Member): SlotRef;
begin
  for s: SlotId do
    if slot[s].stage != IDLE then
      for x: Side do
        if slot[s].line[x].member = member then
          return s;
        endif;
      endfor;
    endif;
  endfor;
  return -1;
end;

function swapSideOf(s: SlotId; member: Member): Side;
begin
  if slot[s].line[0].member = member then
    return 0;
  endif;
  return 1;
end;

function readsDone(s: SlotId): boolean;
begin
  return (slot[s].line[0].read = READ_GOOD | slot[s].line[0].read = READ_FAILED)
       & (slot[s].line[1].read = READ_GOOD | slot[s].line[1].read = READ_FAILED);
end;

function readsGood(s: SlotId): boolean;
begin
  return slot[s].line[0].read = READ_GOOD & slot[s].line[1].read = READ_GOOD;
end;

function destination(s: SlotId; x: Side): LineLocation;
begin
  if readsGood(s) then
    return slot[s].line[x].target;
  endif;
  return slot[s].line[x].source;
end;

procedure openLine(s: SlotId; x: Side; member: Member; source: LineLocation; target: LineLocation);
begin
  slot[s].line[x].member := member;
  slot[s].line[x].source := source;
  slot[s].line[x].target := target;
  slot[s].line[x].read := READ_WAIT;
  undefine slot[s].line[x].data;
  slot[s].line[x].merged := false;
  slot[s].line[x].write := WRITE_OPEN;
end;

-- exchange the member with the fast line, or restore member 0 first
procedure startSwap(s: SlotId; member: Member; tag: Member);
begin
  undefine slot[s];
  if tag = 0 | member = 0 then
    slot[s].stage := SWAP;
    openLine(s, 0, member, home(member, tag), 0);
    openLine(s, 1, tag, 0, home(member, tag));
  else
    slot[s].stage := RESTORE;
    slot[s].promote := member;
    openLine(s, 0, 0, tag, 0);
    openLine(s, 1, tag, 0, tag);
  endif;
end;

procedure tryFinish(s: SlotId);
var member: Member;
begin
  for x: Side do
    if slot[s].line[x].write != WRITE_DONE & slot[s].line[x].write != WRITE_SKIPPED then
      return;
    endif;
  endfor;

  if slot[s].stage = RESTORE & readsGood(s) then
    member := slot[s].promote;
    undefine slot[s];
    slot[s].stage := PROMOTE;
    openLine(s, 0, member, member, 0);
    openLine(s, 1, 0, 0, member);
  else
    undefine slot[s];
    slot[s].stage := IDLE;
  endif;
end;

-- entries move out of a swap line when it closes
procedure closeLine(s: SlotId; x: Side);
var target: LineLocation;
begin
  target := destination(s, x);
  for e: EntryId do
    if entry[e].state = BUFFERED then
      if entry[e].slot = s & entry[e].side = x then
        entry[e].state := READY;
        entry[e].location := target;
        undefine entry[e].slot;
        undefine entry[e].side;
      endif;
    endif;
  endfor;
end;

-- lookup of one request, in order
procedure resolve(e: EntryId);
var member: Member; location: LineLocation; s: SlotRef; x: Side; free: SlotRef;
begin
  member := entry[e].member;
  location := home(member, cacheTag);
  s := swapSlotOf(member);

  if s >= 0 then
    x := swapSideOf(s, member);
    if slot[s].line[x].write = WRITE_OPEN then
      entry[e].state := BUFFERED;
      entry[e].slot := s;
      entry[e].side := x;
    else
      entry[e].state := READY;
      entry[e].location := destination(s, x);
    endif;
  else
    entry[e].state := READY;
    entry[e].location := location;
  endif;

  if !entry[e].write & location != 0 then
    free := freeSlot();
    if (groupBusy() & !SECOND_SWAP_IN_GROUP) | free < 0 then
      entry[e].defer := true;
    else
      startSwap(free, member, cacheTag);
      if slot[free].stage = SWAP then
        entry[e].state := BUFFERED;
        entry[e].slot := free;
        entry[e].side := 0;
        undefine entry[e].location;
      endif;
    endif;
  endif;
end;

procedure receive(r: Response);
var e: EntryId; s: SlotId; x: Side;
begin
  switch r.owner.kind
  case HOST:
    e := r.owner.entry;
    if entry[e].state != ISSUED then
      error "unexpected tier response to a host request";
    endif;
    if entry[e].write then
      assert !r.failed "write failed at the tier";
    elsif !r.failed then
      checkRead(e, r.data);
    endif;
    finish(e);

  case SWAP_READ:
    s := r.owner.slot;
    x := r.owner.side;
    if slot[s].stage = IDLE then
      error "unexpected swap read response";
    endif;
    if slot[s].line[x].read != READ_SENT then
      error "unexpected swap read response";
    endif;
    if r.failed then
      slot[s].line[x].read := READ_FAILED;
    else
      slot[s].line[x].read := READ_GOOD;
      if !slot[s].line[x].merged then
        slot[s].line[x].data := r.data;
      endif;
    endif;
    if readsDone(s) & readsGood(s) then
      assert cacheValid "swapping group's tag word not pinned";
      cacheTag := slot[s].line[0].member;

      -- the tag write-through is accepted and done in this step
      metaTag := cacheTag;
    endif;

  case SWAP_WRITE:
    s := r.owner.slot;
    x := r.owner.side;
    if slot[s].stage = IDLE then
      error "unexpected swap write response";
    endif;
    if slot[s].line[x].write != WRITE_SENT then
      error "unexpected swap write response";
    endif;
    assert !r.failed "write failed at the tier";
    slot[s].line[x].write := WRITE_DONE;
    tryFinish(s);

  case FILL:
    if fill != FILL_SENT then
      error "unexpected fill response";
    endif;
    fill := FILL_NONE;
    if r.failed then
      e := 0;
      while entry[e].state != LOOKUP & e + 1 < ENTRIES do
        e := e + 1;
      endwhile;
      assert entry[e].state = LOOKUP "fill with no waiting request";

      -- a failed write never happened, so the copies older than it become one write newer
      if entry[e].write then
        shiftVersions(entry[e].member, VERSIONS - 1, e);
      endif;
      finish(e);
    else
      cacheValid := true;
      cacheTag := r.tag;
    endif;

  endswitch;
end;

-- the tier executes a command as it accepts it, which keeps acceptance order
-- per address and lets responses of different addresses come back in any order
procedure execute(location: Location; command: Command; fail: boolean);
var r: Response;
begin
  undefine r;
  r.owner := command.owner;
  r.failed := fail;
  if fail then
    assert !command.write & errorsLeft > 0 "injected error on a write";
    errorsLeft := errorsLeft - 1;
  elsif command.write then
    memory[location] := command.data;
  else
    if location = 4 then
      r.tag := metaTag;
    else
      r.data := memory[location];
    endif;
  endif;
  receive(r);
end;

procedure sendLine(kind: OwnerKind; e: EntryId; s: SlotId; x: Side; location: LineLocation; write: boolean; data: Data; fail: boolean);
var command: Command;
begin
  undefine command;
  command.owner.kind := kind;
  if kind = HOST then
    command.owner.entry := e;
  else
    command.owner.slot := s;
    command.owner.side := x;
  endif;
  command.write := write;
  if write then
    command.data := data;
  endif;
  execute(location, command, fail);
end;

procedure sendFill(fail: boolean);
var command: Command;
begin
  undefine command;
  command.owner.kind := FILL;
  command.write := false;
  execute(4, command, fail);
end;

function idle(): boolean;
begin
  for e: EntryId do
    if entry[e].state != FREE then
      return false;
    endif;
  endfor;
  return !groupBusy() & fill = FILL_NONE;
end;

startstate
begin
  for e: EntryId do
    undefine entry[e];
    entry[e].state := FREE;
  endfor;
  for s: SlotId do
    undefine slot[s];
    slot[s].stage := IDLE;
  endfor;
  cacheValid := false;
  undefine cacheTag;
  fill := FILL_NONE;
  for m: Member do
    memory[home(m, 0)].member := m;
    memory[home(m, 0)].version := 0;
  endfor;
  metaTag := 0;
  errorsLeft := READ_ERRORS;
  evictionsLeft := EVICTIONS;
  draining := false;
end;

-- host
ruleset member: 0..HOST_MEMBERS-1; write: boolean do
  rule "host request"
    !draining & liveCount() < ENTRIES
  ==>
  var e: EntryId;
  begin
    e := liveCount();
    entry[e].state := LOOKUP;
    entry[e].write := write;
    entry[e].member := member;
    entry[e].defer := false;
    if write then
      shiftVersions(member, 1, e);
    endif;
    entry[e].version := 0;

    -- with no lookup waiting, allocation and lookup are one step
    if cacheValid & !exists f: EntryId do entry[f].state = LOOKUP & f != e endexists then
      resolve(e);
    endif;
  end;
end;

-- once the host stops, the engine must reach idle, or the checker reports a deadlock
rule "host stops"
  !draining & !idle()
==>
begin
  draining := true;
end;

rule "host restarts"
  draining & idle()
==>
begin
  draining := false;
end;

-- lookup, in order, with a fill on a miss
ruleset e: EntryId; fail: boolean do
  rule "lookup"
    entry[e].state = LOOKUP
    & !exists f: EntryId do entry[f].state = LOOKUP & older(f, e) endexists
    & (!fail | (!cacheValid & errorsLeft > 0))
  ==>
  begin
    if cacheValid then
      resolve(e);
    else
      fill := FILL_SENT;
      sendFill(fail);
    endif;
  end;
end;

rule "evict tag word"
  cacheValid & !groupBusy() & fill = FILL_NONE & evictionsLeft > 0
==>
begin
  evictionsLeft := evictionsLeft - 1;
  cacheValid := false;
  undefine cacheTag;
end;

-- host commands go out in age order per line
ruleset e: EntryId; fail: boolean do
  rule "send host command"
    entry[e].state = READY
    & (!fail | (errorsLeft > 0 & !entry[e].write))
    & !exists f: EntryId do
        entry[f].state = READY & entry[f].member = entry[e].member & older(f, e)
      endexists
  ==>
  var data: Data; location: Location;
  begin
    data.member := entry[e].member;
    data.version := entry[e].version;
    location := entry[e].location;
    entry[e].state := ISSUED;
    undefine entry[e].location;
    sendLine(HOST, e, 0, 0, location, entry[e].write, data, fail);
  end;
end;

ruleset e: EntryId do

  rule "read from line buffer"
    entry[e].state = BUFFERED & !entry[e].write
    & (slot[entry[e].slot].line[entry[e].side].read = READ_GOOD
       | slot[entry[e].slot].line[entry[e].side].read = READ_FAILED)
    & (READ_PASSES_WAITING_WRITE
       | !exists f: EntryId do
           entry[f].state = BUFFERED & entry[f].write & older(f, e)
           & entry[f].slot = entry[e].slot & entry[f].side = entry[e].side
         endexists)
  ==>
  begin
    if slot[entry[e].slot].line[entry[e].side].read = READ_GOOD then
      checkRead(e, slot[entry[e].slot].line[entry[e].side].data);
    endif;
    finish(e);
  end;

  rule "merge write into line buffer"
    entry[e].state = BUFFERED & entry[e].write
    & (WRITE_MERGES_PAST_READ
       | !exists f: EntryId do
           entry[f].state = BUFFERED & !entry[f].write & older(f, e)
           & entry[f].slot = entry[e].slot & entry[f].side = entry[e].side
         endexists)
    & (WRITES_MERGE_OUT_OF_ORDER
       | !exists f: EntryId do
           entry[f].state = BUFFERED & entry[f].write & older(f, e)
           & entry[f].slot = entry[e].slot & entry[f].side = entry[e].side
         endexists)
  ==>
  var s: SlotId; x: Side;
  begin
    s := entry[e].slot;
    x := entry[e].side;
    slot[s].line[x].data.member := entry[e].member;
    slot[s].line[x].data.version := entry[e].version;
    slot[s].line[x].merged := true;
    finish(e);
  end;

  -- a deferred swap is decided again from the tag once the group is free, and
  -- is dropped if its tag word has been evicted by then
  rule "retry deferred swap"
    entry[e].state = DEFERRED & !groupBusy()
    & (cacheValid | !DEFERRED_SWAP_WAITS_FOR_WORD)
  ==>
  var member: Member;
  begin
    member := entry[e].member;
    release(e);
    if cacheValid then
      if home(member, cacheTag) != 0 then
        startSwap(freeSlot(), member, cacheTag);
      endif;
    endif;
  end;
end;

-- swap slots
ruleset s: SlotId; x: Side; fail: boolean do
  rule "send swap read"
    slot[s].stage != IDLE & slot[s].line[x].read = READ_WAIT
    & (!fail | errorsLeft > 0)
    & (SWAP_READ_PASSES_OLDER
       | !exists e: EntryId do
           entry[e].state = READY
           & (entry[e].location = slot[s].line[0].source | entry[e].location = slot[s].line[1].source)
         endexists)
  ==>
  var data: Data;
  begin
    undefine data;
    slot[s].line[x].read := READ_SENT;
    sendLine(SWAP_READ, 0, s, x, slot[s].line[x].source, false, data, fail);
  end;
end;

ruleset s: SlotId; x: Side do
  rule "close swap line"
    slot[s].stage != IDLE & readsDone(s) & slot[s].line[x].write = WRITE_OPEN
  ==>
  begin
    closeLine(s, x);
    if readsGood(s) | (slot[s].line[x].merged & !SWAP_ERROR_DROPS_WRITES) then
      slot[s].line[x].write := WRITE_SENT;
      sendLine(SWAP_WRITE, 0, s, x, destination(s, x), true, slot[s].line[x].data, false);
    else
      slot[s].line[x].write := WRITE_SKIPPED;
      tryFinish(s);
    endif;
  end;
end;

-- checks
invariant "every member in its own slot once idle"
  idle() -> forall m: Member do
    memory[home(m, metaTag)].member = m & memory[home(m, metaTag)].version = 0
  endforall;

invariant "cached tag equals memory once idle"
  idle() & cacheValid -> cacheTag = metaTag;

