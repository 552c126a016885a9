const
  WAYS: 2;
  ENTRIES: 2;
  RESERVED: 1;
  PASSED_WINDOW: 2;
  REQUESTS: 2;
  COMMANDS: 3;
  SNOOPS: 1;
  FILLS: 1;

  -- release 1.6 reads a tag macro only where its word can reach the result
  GATED_READ: true;

  -- self-test variants
  ENABLE_FROM_BITS: false;
  STRAY_MARKS: false;

type
  Thread: 0..1;
  Way: 0..WAYS-1;
  Set: 0..0;
  EntryIndex: scalarset(ENTRIES);
  Stamp: 0..2;
  Depth: 0..PASSED_WINDOW-1;

  Line: enum { LineX, LineY };
  Mode: enum { Idle, Active, Doomed };
  Op: enum { BeginOp, EndOp };
  FillKind: enum { Grant, Nack };

  ThreadState: record
    mode: Mode;
    stamp: Stamp;
    pcycle: boolean;
  end;

  DirectoryEntry: record
    tag: Line;
    readBit: array [Thread] of boolean;
    writeBit: array [Thread] of boolean;
  end;

  MshrEntry: record
    valid: boolean;
    line: Line;
    owner: Thread;
    store: array [Thread] of boolean;
    tx: array [Thread] of boolean;
  end;

  Command: record
    valid: boolean;
    thread: Thread;
    op: Op;
    stamp: Stamp;
  end;

  Request: record
    valid: boolean;
    thread: Thread;
    line: Line;
    way: Way;
    store: boolean;
    tx: boolean;
    miss: boolean;
    new: boolean;
  end;

  -- a mark as the directory write port applied it
  Mark: record
    valid: boolean;
    set: Set;
    way: Way;
    line: Line;
    new: boolean;
    written: boolean;
    thread: Thread;
    store: boolean;
    cleared: array [Thread] of boolean;
  end;

  Snoop: record
    valid: boolean;
    line: Line;
    write: boolean;
    plain: boolean;
    stamp: Stamp;
    -- captured at the macro read edge
    read: array [Way] of boolean;
    tag: array [Way] of Line;
    readBit: array [Way] of array [Thread] of boolean;
    writeBit: array [Way] of array [Thread] of boolean;
    -- age compares in S2
    olderThanCurrent: array [Thread] of boolean;
    beginNow: array [Thread] of boolean;
    olderThanBeginNow: array [Thread] of boolean;
    beginNext: array [Thread] of boolean;
    olderThanBeginNext: array [Thread] of boolean;
  end;

  FillInput: record
    valid: boolean;
    entry: EntryIndex;
    kind: FillKind;
    stamp: Stamp;
  end;

  PassedSnoop: record
    valid: boolean;
    line: Line;
    write: boolean;
  end;

  Decision: record
    nack: boolean;
    abort: array [Thread] of boolean;
    pcycle: array [Thread] of boolean;
  end;

var
  thread: array [Thread] of ThreadState;
  directory: array [Set] of array [Way] of DirectoryEntry;
  mshr: array [EntryIndex] of MshrEntry;

  -- command pipeline: effect in this cycle and the next
  commandNow: Command;
  commandNext: Command;

  -- snoop pipeline: S2 captures, S3, S4 decides
  snoopS3: Snoop;
  snoopS4: Snoop;

  -- marks and thread clears after the macro read
  markOld: Mark;
  markLast: Mark;

  passed: array [Depth] of PassedSnoop;

  -- macro output registers
  macroWord: array [Way] of Line;

  -- inputs left for this run
  requestsLeft: 0..REQUESTS;
  commandsLeft: 0..COMMANDS;
  snoopsLeft: 0..SNOOPS;
  fillsLeft: 0..FILLS;

function setOf(l: Line): Set;
begin
  return 0;
end;

-- requester (stamp, higher core id) against a local stamp; the 2^30 window is assumed
function requesterOlder(requester: Stamp; local: Stamp): boolean;
begin
  return requester < local;
end;

function threadOlder(t: Thread; u: Thread): boolean;
begin
  return thread[t].stamp < thread[u].stamp | (thread[t].stamp = thread[u].stamp & t < u);
end;

function active(t: Thread): boolean;
begin
  return thread[t].mode = Active;
end;

function live(s: Set; w: Way): boolean;
begin
  return exists t: Thread do directory[s][w].readBit[t] | directory[s][w].writeBit[t] end;
end;

function wayHolds(l: Line; w: Way): boolean;
begin
  if isundefined(directory[setOf(l)][w].tag) then return false; end;
  return directory[setOf(l)][w].tag = l;
end;

function findEntry(l: Line): EntryIndex;
var
  found: EntryIndex;
begin
  for e: EntryIndex do
    if mshr[e].valid & mshr[e].line = l then found := e; end;
  end;
  return found;
end;

function hasEntry(l: Line): boolean;
begin
  return exists e: EntryIndex do mshr[e].valid & mshr[e].line = l end;
end;

procedure clearMark(var m: Mark);
begin
  undefine m;
  m.valid := false;
  for t: Thread do m.cleared[t] := false; end;
end;

procedure clearCommand(var c: Command);
begin
  undefine c;
  c.valid := false;
end;

procedure clearSnoop(var s: Snoop);
begin
  undefine s;
  s.valid := false;
end;

-- the mark and clears of the current cycle, for the S4 bypass
var
  markNow: Mark;

-- asynchronous abort: bits and tx flags go at the end of the cycle
procedure abortThread(t: Thread);
begin
  if thread[t].mode = Active then
    thread[t].mode := Doomed;
    thread[t].pcycle := false;
    markNow.cleared[t] := true;
  end;
end;

procedure endTransaction(t: Thread);
begin
  thread[t].pcycle := false;
  markNow.cleared[t] := true;
end;

procedure clearThreadState(t: Thread);
begin
  for s: Set do
    for w: Way do
      directory[s][w].readBit[t] := false;
      directory[s][w].writeBit[t] := false;
    end;
  end;
  for e: EntryIndex do
    mshr[e].tx[t] := false;
    mshr[e].store[t] := false;
  end;
  if thread[t].mode != Active then
    undefine thread[t].stamp;
  end;
end;

-- step 1: one core request
procedure request(r: Request);
var
  s: Set;
  u: Thread;
  plain: boolean;
  conflict: boolean;
  e: EntryIndex;
  free: 0..ENTRIES;
  otherOwned: 0..ENTRIES;
begin
  s := setOf(r.line);
  u := 1 - r.thread;
  plain := !(r.tx & active(r.thread));

  -- capacity, also for a plain request that replaces a live way
  if r.new & live(s, r.way) then
    for t: Thread do
      if directory[s][r.way].readBit[t] | directory[s][r.way].writeBit[t] then
        abortThread(t);
      end;
    end;
  end;

  -- local conflict on the entry, for every request that does not replace the way
  if !r.new & active(u) then
    conflict := directory[s][r.way].writeBit[u] | (r.store & directory[s][r.way].readBit[u]);
    if conflict then
      if plain | threadOlder(r.thread, u) then abortThread(u); else abortThread(r.thread); end;
    end;
  end;

  -- local conflict in the MSHR
  if hasEntry(r.line) then
    e := findEntry(r.line);
    if r.miss & active(u) & mshr[e].tx[u] & (r.store | mshr[e].store[u]) then
      if plain | threadOlder(r.thread, u) then abortThread(u); else abortThread(r.thread); end;
    end;
  end;

  -- passed snoop
  if !plain & !r.miss & active(r.thread) then
    for d: Depth do
      if passed[d].valid & passed[d].line = r.line & (passed[d].write | r.store) then
        abortThread(r.thread);
      end;
    end;
  end;

  -- mark
  markNow.valid := true;
  markNow.set := s;
  markNow.way := r.way;
  markNow.line := r.line;
  markNow.new := r.new;
  markNow.thread := r.thread;
  markNow.store := r.store;
  markNow.written := r.tx & active(r.thread);
  if markNow.new then
    directory[s][r.way].tag := r.line;
    for t: Thread do
      directory[s][r.way].readBit[t] := false;
      directory[s][r.way].writeBit[t] := false;
    end;
  end;
  if markNow.written then
    -- the gated read takes the hit of an unread way from the line of this mark
    if !r.new then
      assert wayHolds(r.line, r.way) "mark without a tag write for a line that its way does not hold";
    end;
    if r.store then
      directory[s][r.way].writeBit[r.thread] := true;
    else
      directory[s][r.way].readBit[r.thread] := true;
    end;
  end;

  -- miss
  if r.miss then
    if hasEntry(r.line) then
      e := findEntry(r.line);
    else
      free := 0;
      otherOwned := 0;
      for f: EntryIndex do
        if !mshr[f].valid then
          free := free + 1;
          e := f;
        elsif mshr[f].owner = u then
          otherOwned := otherOwned + 1;
        end;
      end;
      if otherOwned >= RESERVED then
        if free < 1 then
          assert exists f: EntryIndex do mshr[f].valid & mshr[f].owner = r.thread end
            "a thread without entries is refused";
          return;
        end;
      elsif free - (RESERVED - otherOwned) < 1 then
        assert exists f: EntryIndex do mshr[f].valid & mshr[f].owner = r.thread end
          "a thread without entries is refused";
        return;
      end;
      mshr[e].valid := true;
      mshr[e].line := r.line;
      mshr[e].owner := r.thread;
      for t: Thread do
        mshr[e].store[t] := false;
        mshr[e].tx[t] := false;
      end;
    end;

    -- waiter bits and plain store bits change no decision here, so only transactional waiters are kept
    if r.tx & active(r.thread) then
      mshr[e].tx[r.thread] := true;
      if r.store then mshr[e].store[r.thread] := true; end;
    end;
  end;
end;

-- atomic reference: the state after step 1 of this cycle
function referenceConflict(l: Line; write: boolean; t: Thread): boolean;
var
  s: Set;
  e: EntryIndex;
begin
  if !active(t) then return false; end;
  s := setOf(l);
  for w: Way do
    if !isundefined(directory[s][w].tag) then
      if directory[s][w].tag = l
         & (directory[s][w].writeBit[t] | (write & directory[s][w].readBit[t])) then
        return true;
      end;
    end;
  end;
  if hasEntry(l) then
    e := findEntry(l);
    return mshr[e].tx[t] & (write | mshr[e].store[t]);
  end;
  return false;
end;

function mshrConflict(l: Line; write: boolean; t: Thread): boolean;
var
  e: EntryIndex;
begin
  if !active(t) | !hasEntry(l) then return false; end;
  e := findEntry(l);
  return mshr[e].tx[t] & (write | mshr[e].store[t]);
end;

procedure decide(var d: Decision; plain: boolean; conflict: array [Thread] of boolean;
                 requesterIsOlder: array [Thread] of boolean);
var
  hold: boolean;
begin
  d.nack := false;
  hold := false;
  for t: Thread do
    d.abort[t] := false;
    d.pcycle[t] := false;
    if conflict[t] & !plain & !requesterIsOlder[t] then hold := true; end;
  end;
  if hold then
    d.nack := true;
    for t: Thread do
      if conflict[t] & requesterIsOlder[t] then d.pcycle[t] := true; end;
    end;
  else
    for t: Thread do
      if conflict[t] then d.abort[t] := true; end;
    end;
  end;
end;

-- replay the marks and clears written after the macro read onto the captured set
procedure bypass(var p: Snoop; m: Mark);
begin
  if m.valid & m.set = setOf(p.line) then
    if m.new then
      p.tag[m.way] := m.line;
      for t: Thread do
        p.readBit[m.way][t] := false;
        p.writeBit[m.way][t] := false;
      end;
    end;
    if m.written then
      if m.store then
        p.writeBit[m.way][m.thread] := true;
      else
        p.readBit[m.way][m.thread] := true;
      end;
    end;
  end;

  -- a transaction that ended in the window takes its captured bits along
  for t: Thread do
    if m.cleared[t] then
      for w: Way do
        p.readBit[w][t] := false;
        p.writeBit[w][t] := false;
      end;
    end;
  end;
end;

-- an unread way compares the line of the request in S4
procedure ownLine(var p: Snoop; l: Line);
begin
  for w: Way do
    if !p.read[w] then p.tag[w] := l; end;
  end;
end;

-- pipeline decision
procedure lookup(var d: Decision; captured: Snoop);
var
  p: Snoop;
  conflict: array [Thread] of boolean;
  older: array [Thread] of boolean;
begin
  p := captured;
  bypass(p, markOld);
  bypass(p, markLast);
  bypass(p, markNow);
  for t: Thread do
    conflict[t] := mshrConflict(p.line, p.write, t);
    if active(t) then
      for w: Way do
        if !isundefined(p.tag[w]) then
          if p.tag[w] = p.line & (p.writeBit[w][t] | (p.write & p.readBit[w][t])) then
            conflict[t] := true;
          end;
        end;
      end;
    end;
    if p.beginNext[t] then
      older[t] := p.olderThanBeginNext[t];
    elsif p.beginNow[t] then
      older[t] := p.olderThanBeginNow[t];
    else
      older[t] := p.olderThanCurrent[t];
    end;
  end;
  decide(d, p.plain, conflict, older);
end;

-- step 2: the snoop in S4
procedure snoop(var acked: boolean);
var
  p: Snoop;
  q: Snoop;
  conflict: array [Thread] of boolean;
  older: array [Thread] of boolean;
  expected: Decision;
  actual: Decision;
begin
  p := snoopS4;

  -- reference
  for t: Thread do
    conflict[t] := referenceConflict(p.line, p.write, t);
    if active(t) then
      older[t] := requesterOlder(p.stamp, thread[t].stamp);
    else
      older[t] := false;
    end;
  end;
  decide(expected, p.plain, conflict, older);

  -- pipeline
  -- The port register loads from the pins in every cycle, so with no request
  -- in S4 an unread way is compared with any line.
  for l: Line do
    if !markNow.valid | l = markNow.line then
      q := p;
      ownLine(q, l);
      lookup(actual, q);
      assert actual.nack = expected.nack "snoop response differs from the reference";
      for t: Thread do
        assert actual.abort[t] = expected.abort[t] "snoop abort differs from the reference";
        assert actual.pcycle[t] = expected.pcycle[t] "possible-cycle flag differs from the reference";
      end;
    end;
  end;

  for t: Thread do
    if expected.abort[t] then
      abortThread(t);
    elsif expected.pcycle[t] & active(t) then
      thread[t].pcycle := true;
    end;
  end;

  acked := !expected.nack;
end;

-- step 3: command of this cycle
procedure command(c: Command);
var
  t: Thread;
begin
  t := c.thread;
  switch c.op
  case BeginOp:
    if thread[t].mode = Active then
      endTransaction(t);
    end;
    thread[t].mode := Active;
    thread[t].stamp := c.stamp;
    thread[t].pcycle := false;
    markNow.cleared[t] := true;
  case EndOp:
    if thread[t].mode != Idle then
      endTransaction(t);
    end;
    thread[t].mode := Idle;
  end;
end;

-- step 4: fill or nack for an entry
procedure fill(e: EntryIndex; kind: FillKind; stamp: Stamp);
begin
  switch kind
  case Grant:
    undefine mshr[e];
    mshr[e].valid := false;
  case Nack:
    for t: Thread do
      if mshr[e].tx[t] & active(t) & thread[t].pcycle
         & requesterOlder(stamp, thread[t].stamp) then
        abortThread(t);
      end;
    end;
  end;
end;

function capture(l: Line; write: boolean; plain: boolean; stamp: Stamp): Snoop;
var
  p: Snoop;
  s: Set;
begin
  undefine p;
  p.valid := true;
  p.line := l;
  p.write := write;
  p.plain := plain;
  p.stamp := stamp;
  s := setOf(l);
  for w: Way do
    if !isundefined(directory[s][w].tag) then
      p.tag[w] := directory[s][w].tag;
    end;
    for t: Thread do
      p.readBit[w][t] := directory[s][w].readBit[t];
      p.writeBit[w][t] := directory[s][w].writeBit[t];
    end;
    p.read[w] := !GATED_READ | live(s, w);
  end;
  for t: Thread do
    p.olderThanCurrent[t] := active(t) & requesterOlder(stamp, thread[t].stamp);
    p.beginNow[t] := commandNow.valid & commandNow.thread = t & commandNow.op = BeginOp;
    p.olderThanBeginNow[t] := p.beginNow[t] & requesterOlder(stamp, commandNow.stamp);
    p.beginNext[t] := commandNext.valid & commandNext.thread = t & commandNext.op = BeginOp;
    p.olderThanBeginNext[t] := p.beginNext[t] & requesterOlder(stamp, commandNext.stamp);
  end;
  return p;
end;

-- The request resolving while the snoop is in S3 sat in the stage ahead of
-- resolve at the read edge, so the read enable is completed here.
procedure macroRead(var p: Snoop; r: Request);
begin
  for w: Way do
    if GATED_READ & !ENABLE_FROM_BITS
       & r.valid & r.tx & !r.new & r.way = w & setOf(r.line) = setOf(p.line) then
      p.read[w] := true;
    end;
    if p.read[w] then
      if isundefined(p.tag[w]) then undefine macroWord[w]; else macroWord[w] := p.tag[w]; end;
    else
      if isundefined(macroWord[w]) then undefine p.tag[w]; else p.tag[w] := macroWord[w]; end;
    end;
  end;
end;

-- one resolve cycle
procedure cycle(r: Request; incoming: Snoop; next: Command; f: FillInput);
var
  captured: Snoop;
  acked: boolean;
begin
  -- S2 reads the state at the start of the cycle
  captured := incoming;

  clearMark(markNow);
  if r.valid then request(r); end;
  if snoopS3.valid then macroRead(snoopS3, r); end;

  acked := false;
  if snoopS4.valid then snoop(acked); end;
  for i: Depth do
    if i < PASSED_WINDOW - 1 then
      passed[PASSED_WINDOW - 1 - i] := passed[PASSED_WINDOW - 2 - i];
    end;
  end;
  undefine passed[0];
  passed[0].valid := acked;
  if acked then
    passed[0].line := snoopS4.line;
    passed[0].write := snoopS4.write;
  end;

  if commandNow.valid then command(commandNow); end;
  if f.valid then fill(f.entry, f.kind, f.stamp); end;

  -- bits and tx flags of threads that ended or aborted go at the end of the cycle
  for t: Thread do
    if markNow.cleared[t] then clearThreadState(t); end;
  end;

  -- advance; the bypass history is kept only while a snoop needs it
  markOld := markLast;
  markLast := markNow;
  clearMark(markNow);
  snoopS4 := snoopS3;
  snoopS3 := captured;
  commandNow := commandNext;
  commandNext := next;
  if !snoopS4.valid then
    clearMark(markOld);
    if !snoopS3.valid then
      clearMark(markLast);
    end;
  end;
  -- the output registers are dropped once no snoop is left to read them
  if snoopsLeft = 0 & !snoopS3.valid then
    undefine macroWord;
  end;
end;

-- environment: one new input per cycle

procedure idleRequest(var r: Request);
begin
  undefine r;
  r.valid := false;
end;

rule "idle cycle"
  true
==>
var
  r: Request;
  incoming: Snoop;
  next: Command;
  noFill: FillInput;
begin
  undefine noFill;
  noFill.valid := false;
  idleRequest(r);
  clearSnoop(incoming);
  clearCommand(next);
  cycle(r, incoming, next, noFill);
end;

-- a transactional request of a thread that is not active acts as a plain one, so tx follows the thread
ruleset t: Thread; l: Line; w: Way; store: boolean; miss: boolean; new: boolean do
  -- the core names the way that holds the line, and places a line in one way only
  rule "request"
    requestsLeft > 0
    & (new -> !exists v: Way do v != w & wayHolds(l, v) end)
    & (!new -> (wayHolds(l, w) | STRAY_MARKS))
  ==>
  var
    r: Request;
    incoming: Snoop;
    next: Command;
    noFill: FillInput;
    f: FillInput;
  begin
    undefine noFill;
    noFill.valid := false;
    requestsLeft := requestsLeft - 1;
    r.valid := true;
    r.thread := t;
    r.line := l;
    r.way := w;
    r.store := store;
    r.tx := active(t);
    r.miss := miss;
    r.new := new;
    clearSnoop(incoming);
    clearCommand(next);
    cycle(r, incoming, next, noFill);
  end;
end;

ruleset l: Line; write: boolean; plain: boolean; stamp: Stamp do
  -- one snoop in the lookup at a time
  rule "snoop"
    snoopsLeft > 0 & (plain -> stamp = 0) & !snoopS3.valid & !snoopS4.valid
  ==>
  var
    r: Request;
    incoming: Snoop;
    next: Command;
    noFill: FillInput;
    f: FillInput;
  begin
    undefine noFill;
    noFill.valid := false;
    idleRequest(r);
    snoopsLeft := snoopsLeft - 1;
    incoming := capture(l, write, plain, stamp);
    clearCommand(next);
    cycle(r, incoming, next, noFill);
  end;
end;

-- commit and abort clear the same state, so one end command stands for both
ruleset t: Thread; op: Op; stamp: Stamp do
  -- thread 0 begins at stamp 1 only, as thread 1 at 1 or 2 already gives both orders up to renaming
  rule "command"
    commandsLeft > 0
    & (op = BeginOp -> (stamp = 1 | (t = 1 & stamp = 2))) & (op != BeginOp -> stamp = 0)
  ==>
  var
    r: Request;
    incoming: Snoop;
    next: Command;
    noFill: FillInput;
    f: FillInput;
  begin
    undefine noFill;
    noFill.valid := false;
    idleRequest(r);
    clearSnoop(incoming);
    commandsLeft := commandsLeft - 1;
    next.valid := true;
    next.thread := t;
    next.op := op;
    next.stamp := stamp;
    cycle(r, incoming, next, noFill);
  end;
end;

ruleset e: EntryIndex; kind: FillKind; stamp: Stamp do
  rule "fill"
    fillsLeft > 0 & mshr[e].valid & stamp = 0
  ==>
  var
    r: Request;
    incoming: Snoop;
    next: Command;
    noFill: FillInput;
    f: FillInput;
  begin
    undefine noFill;
    noFill.valid := false;
    idleRequest(r);
    clearSnoop(incoming);
    clearCommand(next);
    fillsLeft := fillsLeft - 1;
    f.valid := true;
    f.entry := e;
    f.kind := kind;
    f.stamp := stamp;
    cycle(r, incoming, next, f);
  end;
end;

startstate
begin
  for t: Thread do
    undefine thread[t];
    thread[t].mode := Idle;
    thread[t].pcycle := false;
  end;
  for s: Set do
    for w: Way do
      undefine directory[s][w];
      for t: Thread do
        directory[s][w].readBit[t] := false;
        directory[s][w].writeBit[t] := false;
      end;
    end;
  end;
  for e: EntryIndex do
    undefine mshr[e];
    mshr[e].valid := false;
  end;
  clearCommand(commandNow);
  clearCommand(commandNext);
  clearSnoop(snoopS3);
  clearSnoop(snoopS4);
  clearMark(markOld);
  clearMark(markLast);
  clearMark(markNow);
  undefine macroWord;
  for d: Depth do
    undefine passed[d];
    passed[d].valid := false;
  end;
  requestsLeft := REQUESTS;
  commandsLeft := COMMANDS;
  snoopsLeft := SNOOPS;
  fillsLeft := FILLS;
end;

invariant "bits only for active threads"
  forall s: Set do forall w: Way do forall t: Thread do
    (directory[s][w].readBit[t] | directory[s][w].writeBit[t]) -> thread[t].mode = Active
  end end end;

invariant "tx flags only for active threads"
  forall e: EntryIndex do forall t: Thread do
    (mshr[e].valid & mshr[e].tx[t]) -> thread[t].mode = Active
  end end;
