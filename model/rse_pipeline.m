-- sizes
const
  ENTRIES: 3;
  VERSIONS: 3;

-- tier responses are numbered: none, host entries, swap reads, swap writes,
-- tag write-throughs, the fill
const
  SWAP_READS: ENTRIES + 1;
  SWAP_WRITES: ENTRIES + 5;
  THROUGHS: ENTRIES + 9;
  FILL_RESPONSE: ENTRIES + 11;
  PENDING: 6;
  MAX_HOLD: false;

-- each switch brings back one fault of the unfixed design
const
  ROW_WRITE_FROM_STALE_COPY: false;
  SWAP_MISSES_SAME_CYCLE: false;

-- a slow tier that stops answering, to see the progress check fail
const
  SLOW_TIER_HANGS: false;

type
  EntryId: 0..ENTRIES-1;
  ResponseId: 0..FILL_RESPONSE;
  EntryRef: -1..ENTRIES-1;

  -- groups 0 and 1 share tag word 0, group 2 stands for tag word 1
  Group: 0..2;
  DataGroup: 0..1;
  Way: 0..1;
  Word: 0..1;

  -- members 0 and 1 of each group, so slot 0 is fast and slot 1 slow
  Member: 0..1;
  Place: 0..1;
  Side: 0..1;
  Version: 0..VERSIONS-1;

  Data: record
    member: Member;
    version: Version;
  end;

  WayState: record
    valid: boolean;
    word: Word;
    tag: array [DataGroup] of Member;
  end;

  Row: record
    way: array [Way] of WayState;
    lru: Way;
  end;

  EntryState: enum { FREE, ALLOCATE, LOOKUP, RESOLVE, READY, ISSUED, BUFFERED, REPLIED, MERGED };

  Entry: record
    state: EntryState;
    write: boolean;
    group: Group;
    member: Member;
    version: Version;
    tag: Member;
    place: Place;
    side: Side;
    matched: boolean;
    data: Data;
    copy: Row;
  end;

  ReadState: enum { READ_WAIT, READ_BACK, READ_GOOD };
  WriteState: enum { WRITE_OPEN, WRITE_WAIT, WRITE_BACK, WRITE_DONE };

  Line: record
    member: Member;
    source: Place;
    target: Place;
    read: ReadState;
    incoming: Data;
    data: Data;
    merged: boolean;
    write: WriteState;
  end;

  Slot: record
    active: boolean;
    line: array [Side] of Line;
    through: WriteState;
    copy: Row;
  end;

  FillState: enum { FILL_NONE, FILL_WAIT, FILL_BACK };

  Pending: record
    count: 0..PENDING;
    owner: array [0..PENDING-1] of ResponseId;
  end;

var
  entry: array [EntryId] of Entry;
  slot: array [DataGroup] of Slot;
  row: Row;
  fill: FillState;
  fillWord: Word;
  fillTag: array [DataGroup] of Member;
  stage1: EntryRef;
  stage2: EntryRef;
  stage3: EntryRef;
  hostGap: boolean;
  memory: array [DataGroup] of array [Place] of Data;
  metaTag: array [DataGroup] of Member;
  pending: array [0..1] of Pending;
  held: array [0..1] of boolean;

function home(member: Member; tag: Member): Place;
begin
  if member = tag then
    return 0;
  endif;
  return 1;
end;

function wordOf(group: Group): Word;
begin
  if group = 2 then
    return 1;
  endif;
  return 0;
end;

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
procedure release(e: EntryId);
begin
  for f: EntryId do
    if f >= e & f + 1 < ENTRIES then
      entry[f] := entry[f + 1];
    endif;
  endfor;
  undefine entry[ENTRIES - 1];
  entry[ENTRIES - 1].state := FREE;
  for p: 0..1 do
    for i: 0..PENDING-1 do
      if i < pending[p].count then
        if pending[p].owner[i] > e + 1 & pending[p].owner[i] < SWAP_READS then
          pending[p].owner[i] := pending[p].owner[i] - 1;
        endif;
      endif;
    endfor;
  endfor;
  if stage1 > e then stage1 := stage1 - 1; endif;
  if stage2 > e then stage2 := stage2 - 1; endif;
  if stage3 > e then stage3 := stage3 - 1; endif;
end;

-- versions count back from the newest write of each line, which is 0
procedure shiftVersions(group: DataGroup; member: Member; bound: EntryId);
begin
  for p: Place do
    if memory[group][p].member = member then
      memory[group][p].version := (memory[group][p].version + 1) % VERSIONS;
    endif;
  endfor;
  if slot[group].active then
    for x: Side do
      if slot[group].line[x].member = member then
        if !isundefined(slot[group].line[x].data.version) then
          slot[group].line[x].data.version := (slot[group].line[x].data.version + 1) % VERSIONS;
        endif;
        if !isundefined(slot[group].line[x].incoming.version) then
          slot[group].line[x].incoming.version := (slot[group].line[x].incoming.version + 1) % VERSIONS;
        endif;
      endif;
    endfor;
  endif;
  for f: EntryId do
    if f < bound & entry[f].state != FREE then
      if entry[f].group = group & entry[f].member = member then
        entry[f].version := (entry[f].version + 1) % VERSIONS;
        if !isundefined(entry[f].data.version) then
          entry[f].data.version := (entry[f].data.version + 1) % VERSIONS;
        endif;
      endif;
    endif;
  endfor;
end;

procedure checkRead(e: EntryId; data: Data);
begin
  if entry[e].group != 2 then
    assert data.member = entry[e].member "read returned another member's line";
    assert data.version = entry[e].version "read did not return the newest older write";
  endif;
end;

function cachedWay(word: Word): -1..1;
begin
  for v: Way do
    if row.way[v].valid & row.way[v].word = word then
      return v;
    endif;
  endfor;
  return -1;
end;

function swapping(): boolean;
begin
  return slot[0].active | slot[1].active;
end;

function closed(group: DataGroup; x: Side): boolean;
begin
  return slot[group].line[x].write != WRITE_OPEN;
end;

-- tracker match of one entry against the swap of its group
procedure match(e: EntryId);
var group: DataGroup; x: Side;
begin
  if entry[e].group != 2 then
    group := entry[e].group;
    if slot[group].active then
      x := 0;
      if slot[group].line[1].member = entry[e].member then
        x := 1;
      endif;
      entry[e].matched := true;
      entry[e].side := x;
    endif;
  endif;
end;

-- row updates are built from the newest copy, or from the updater's own copy when the hold is off
procedure writeTag(group: DataGroup; tag: Member; copy: Row);
var v: -1..1;
begin
  if ROW_WRITE_FROM_STALE_COPY then
    v := -1;
    for w: Way do
      if copy.way[w].valid & copy.way[w].word = 0 then
        v := w;
      endif;
    endfor;
    assert v >= 0 "swap copy has no tag word";
    row.way[v] := copy.way[v];
    row.way[v].tag[group] := tag;
  else
    v := cachedWay(0);
    assert v >= 0 "swapping group's tag word not pinned";
    row.way[v].tag[group] := tag;
  endif;
end;

procedure startSwap(group: DataGroup; member: Member; tag: Member; copy: Row);
begin
  slot[group].active := true;
  slot[group].through := WRITE_OPEN;
  for x: Side do
    undefine slot[group].line[x];
    slot[group].line[x].read := READ_WAIT;
    slot[group].line[x].merged := false;
    slot[group].line[x].write := WRITE_OPEN;
  endfor;
  slot[group].line[0].member := member;
  slot[group].line[0].source := 1;
  slot[group].line[0].target := 0;
  slot[group].line[1].member := tag;
  slot[group].line[1].source := 0;
  slot[group].line[1].target := 1;
  if ROW_WRITE_FROM_STALE_COPY then
    slot[group].copy := copy;
  endif;

  -- entries still in the pipeline meet the new swap here
  for f: EntryId do
    if entry[f].state = LOOKUP | entry[f].state = RESOLVE then
      match(f);
    endif;
  endfor;
end;

procedure tryFinish(group: DataGroup);
begin
  if slot[group].line[0].write = WRITE_DONE & slot[group].line[1].write = WRITE_DONE
     & slot[group].through = WRITE_DONE then
    undefine slot[group];
    slot[group].active := false;
  endif;
end;

function idle(): boolean;
begin
  return liveCount() = 0 & !swapping() & fill = FILL_NONE & stage1 < 0;
end;

startstate
begin
  for e: EntryId do
    undefine entry[e];
    entry[e].state := FREE;
  endfor;
  for g: DataGroup do
    undefine slot[g];
    slot[g].active := false;
    metaTag[g] := 0;
    for m: Member do
      memory[g][home(m, 0)].member := m;
      memory[g][home(m, 0)].version := 0;
    endfor;
  endfor;
  undefine row;
  for v: Way do
    row.way[v].valid := false;
  endfor;
  row.lru := 0;
  fill := FILL_NONE;
  undefine fillWord;
  undefine fillTag;
  for p: 0..1 do
    undefine pending[p];
    pending[p].count := 0;
    held[p] := false;
  endfor;
  stage1 := -1;
  stage2 := -1;
  stage3 := -1;
  hostGap := false;
end;

-- the tier answers each port in acceptance order, and the two ports independently
procedure expect(port: 0..1; r: ResponseId);
begin
  assert pending[port].count < PENDING "too many commands in flight";
  pending[port].owner[pending[port].count] := r;
  pending[port].count := pending[port].count + 1;
end;

function takeResponse(port: 0..1): ResponseId;
var r: ResponseId;
begin
  r := pending[port].owner[0];
  for i: 0..PENDING-2 do
    if i + 1 < pending[port].count then
      pending[port].owner[i] := pending[port].owner[i + 1];
    endif;
  endfor;
  pending[port].count := pending[port].count - 1;
  undefine pending[port].owner[pending[port].count];
  return r;
end;

procedure deliver(r: ResponseId);
var e: EntryId; group: DataGroup; x: Side; v: Way;
begin
  if r < SWAP_READS then
    e := r - 1;
    assert entry[e].state = ISSUED "unexpected host response";
    if !entry[e].write then
      checkRead(e, entry[e].data);
    endif;
    release(e);
  elsif r < SWAP_WRITES then
    group := (r - SWAP_READS) / 2;
    x := (r - SWAP_READS) % 2;
    assert slot[group].active & slot[group].line[x].read = READ_BACK "unexpected swap read response";
    slot[group].line[x].read := READ_GOOD;
    if !slot[group].line[x].merged then
      slot[group].line[x].data := slot[group].line[x].incoming;
    endif;
    undefine slot[group].line[x].incoming;

    -- both lines read: the tag changes and is written through
    if slot[group].line[0].read = READ_GOOD & slot[group].line[1].read = READ_GOOD then
      writeTag(group, slot[group].line[0].member, slot[group].copy);
      undefine slot[group].copy;
      slot[group].through := WRITE_WAIT;
    endif;
  elsif r < THROUGHS then
    group := (r - SWAP_WRITES) / 2;
    assert slot[group].active & slot[group].line[(r - SWAP_WRITES) % 2].write = WRITE_BACK "unexpected swap write response";
    slot[group].line[(r - SWAP_WRITES) % 2].write := WRITE_DONE;
    tryFinish(group);
  elsif r < FILL_RESPONSE then
    assert slot[r - THROUGHS].active & slot[r - THROUGHS].through = WRITE_BACK "unexpected write-through response";
    slot[r - THROUGHS].through := WRITE_DONE;
    tryFinish(r - THROUGHS);
  else
    assert fill = FILL_BACK "unexpected fill response";

    -- the fill goes to the least recently used way, never to a pinned one
    v := row.lru;
    if swapping() & row.way[v].valid & row.way[v].word = 0 then
      v := 1 - v;
    endif;
    row.way[v].valid := true;
    row.way[v].word := fillWord;
    undefine row.way[v].tag;
    if fillWord = 0 then
      row.way[v].tag := fillTag;
    endif;
    row.lru := 1 - v;
    fill := FILL_NONE;
    undefine fillWord;
    undefine fillTag;
  endif;
end;

-- line buffer work of one cycle, oldest entry first
procedure bufferWork();
var group: DataGroup; x: Side; older: boolean;
begin
  for e: EntryId do
    if entry[e].state = BUFFERED then
      group := entry[e].group;
      x := entry[e].side;
      older := false;
      for f: EntryId do
        if f < e & entry[f].state = BUFFERED then
          if entry[f].group = group & entry[f].side = x then
            older := true;
          endif;
        endif;
      endfor;
      if !older & !closed(group, x) then
        if entry[e].write then
          slot[group].line[x].data.member := entry[e].member;
          slot[group].line[x].data.version := entry[e].version;
          slot[group].line[x].merged := true;
          entry[e].state := MERGED;
        elsif slot[group].line[x].read = READ_GOOD then
          checkRead(e, slot[group].line[x].data);
          entry[e].state := REPLIED;
        endif;
      endif;
    endif;
  endfor;

  for e: EntryId do
    if entry[ENTRIES - 1 - e].state = REPLIED | entry[ENTRIES - 1 - e].state = MERGED then
      release(ENTRIES - 1 - e);
    endif;
  endfor;
end;

-- one command a port a cycle: swap write-out, swap read, fill and write-through, then host
procedure issue(port: 0..1);
var done: boolean; group: DataGroup;
begin
  done := false;

  for g: DataGroup do
    for s: Side do
      if !done & slot[g].active then
        if slot[g].line[s].read = READ_GOOD & slot[g].line[1 - s].read = READ_GOOD
           & slot[g].line[s].write = WRITE_OPEN & (slot[g].line[s].target = 0) = (port = 0) then
          done := true;
          memory[g][slot[g].line[s].target] := slot[g].line[s].data;
          slot[g].line[s].write := WRITE_BACK;
          expect(port, SWAP_WRITES + 2 * g + s);
          for e: EntryId do
            if entry[e].state = BUFFERED then
              if entry[e].group = g & entry[e].side = s then
                entry[e].state := READY;
                entry[e].place := slot[g].line[s].target;
              endif;
            endif;
          endfor;
        endif;
      endif;
    endfor;
  endfor;

  -- a swap read waits for every older host command to its slots
  for g: DataGroup do
    for s: Side do
      if !done & slot[g].active then
        if slot[g].line[s].read = READ_WAIT & (slot[g].line[s].source = 0) = (port = 0)
           & !exists e: EntryId do
               entry[e].state = READY & entry[e].group = g
             endexists then
          done := true;
          slot[g].line[s].incoming := memory[g][slot[g].line[s].source];
          slot[g].line[s].read := READ_BACK;
          expect(port, SWAP_READS + 2 * g + s);
        endif;
      endif;
    endfor;
  endfor;

  if !done & port = 0 then
    if fill = FILL_WAIT then
      done := true;
      if fillWord = 0 then
        fillTag := metaTag;
      endif;
      fill := FILL_BACK;
      expect(0, FILL_RESPONSE);
    endif;
  endif;
  if !done & port = 0 then
    for g: DataGroup do
      if !done & slot[g].active then
        if slot[g].through = WRITE_WAIT then
          done := true;
          metaTag := row.way[cachedWay(0)].tag;
          slot[g].through := WRITE_BACK;
          expect(0, THROUGHS + g);
        endif;
      endif;
    endfor;
  endif;

  for e: EntryId do
    if !done & entry[e].state = READY & (entry[e].place = 0) = (port = 0) then
      done := true;
      entry[e].state := ISSUED;
      expect(port, e + 1);
      if entry[e].group != 2 then
        group := entry[e].group;
        if entry[e].write then
          memory[group][entry[e].place].member := entry[e].member;
          memory[group][entry[e].place].version := entry[e].version;
        else
          entry[e].data := memory[group][entry[e].place];
        endif;
      endif;
      undefine entry[e].place;
    endif;
  endfor;
end;

-- cycle 3: location and hazards resolved, a swap may start
procedure resolve(e: EntryId);
var group: DataGroup; place: Place;
begin
  if entry[e].group = 2 then
    entry[e].state := READY;
    entry[e].place := 0;
    return;
  endif;

  group := entry[e].group;
  place := home(entry[e].member, entry[e].tag);

  -- a swap that ended after the match leaves the request to the tag it read in cycle 2
  if entry[e].matched & !slot[group].active then
    entry[e].matched := false;
    undefine entry[e].side;
  endif;

  if entry[e].matched then
    if closed(group, entry[e].side) then
      entry[e].state := READY;
      entry[e].place := slot[group].line[entry[e].side].target;
    else
      entry[e].state := BUFFERED;
    endif;
  else
    entry[e].state := READY;
    entry[e].place := place;
    if !entry[e].write & place = 1 & !slot[group].active then
      startSwap(group, entry[e].member, entry[e].tag, entry[e].copy);
      entry[e].state := BUFFERED;
      entry[e].side := 0;
      entry[e].matched := true;
      undefine entry[e].place;
    endif;
  endif;
  undefine entry[e].tag;
  undefine entry[e].copy;
end;

-- one clk_mc cycle, with the host request at the pins and the tier responses
ruleset request: 0..9; fastHold: boolean; slowHold: boolean do
  rule "cycle"
    (!fastHold | (pending[0].count > 0 & !held[0] & MAX_HOLD))
    & (!slowHold | (pending[1].count > 0 & !held[1] & MAX_HOLD))
    & (request = 0 | (!hostGap & stage1 < 0 & liveCount() < ENTRIES))
  ==>
  var e: EntryRef; v: -1..1; started: -1..1;
  begin
    -- each port answers its oldest command in every cycle, or holds it for one cycle
    held[0] := fastHold;
    held[1] := slowHold;
    if pending[0].count > 0 & !fastHold then
      deliver(takeResponse(0));
    endif;
    if pending[1].count > 0 & !slowHold & !SLOW_TIER_HANGS then
      deliver(takeResponse(1));
    endif;
    bufferWork();
    issue(0);
    issue(1);

    -- cycle 3
    started := -1;
    if stage3 >= 0 then
      e := stage3;
      if entry[e].group != 2 then
        if !slot[entry[e].group].active then
          started := entry[e].group;
        endif;
      endif;
      resolve(e);
      if started >= 0 then
        if !slot[started].active then
          started := -1;
        endif;
      endif;
      stage3 := -1;
    endif;

    -- cycle 2: a miss holds this stage and cycle 1 until its fill is written
    if stage2 >= 0 then
      e := stage2;
      v := cachedWay(wordOf(entry[e].group));
      if v >= 0 then
        if entry[e].group != 2 then
          entry[e].tag := row.way[v].tag[entry[e].group];
        endif;
        if ROW_WRITE_FROM_STALE_COPY then
          entry[e].copy := row;
        endif;
        row.lru := 1 - v;
        entry[e].state := RESOLVE;
        stage3 := e;
        stage2 := -1;
      elsif fill = FILL_NONE then
        fill := FILL_WAIT;
        fillWord := wordOf(entry[e].group);
      endif;
    endif;

    -- cycle 1: tracker match and allocation
    if stage1 >= 0 & stage2 < 0 then
      e := stage1;
      entry[e].state := LOOKUP;

      -- a swap that starts in this cycle is compared with this request too
      if !(SWAP_MISSES_SAME_CYCLE & entry[e].group = started) then
        match(e);
      endif;
      stage2 := e;
      stage1 := -1;
    endif;

    -- cycle 0: handshake at the host pins
    hostGap := false;
    if request > 0 then
      e := liveCount();
      entry[e].state := ALLOCATE;
      entry[e].matched := false;
      if request = 9 then
        entry[e].write := false;
        entry[e].group := 2;
        entry[e].member := 0;
        entry[e].version := 0;
      else
        entry[e].write := (request - 1) >= 4;
        entry[e].group := ((request - 1) / 2) % 2;
        entry[e].member := (request - 1) % 2;
        if entry[e].write then
          shiftVersions(entry[e].group, entry[e].member, e);
        endif;
        entry[e].version := 0;
      endif;
      stage1 := e;
      hostGap := true;
    endif;
  end;
end;

invariant "every line in its own slot once idle"
  idle() -> forall g: DataGroup do forall m: Member do
    memory[g][home(m, metaTag[g])].member = m & memory[g][home(m, metaTag[g])].version = 0
  endforall endforall;

invariant "cached tags equal memory once idle"
  idle() & cachedWay(0) >= 0 -> forall g: DataGroup do
    row.way[cachedWay(0)].tag[g] = metaTag[g]
  endforall;

-- the host may stop in any state, so idle must stay reachable from every state
liveness "engine drains" idle();
