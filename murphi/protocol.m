const
  REMOTE_THREADS: 1;
  TRANSACTIONS: 1;
  HOLDER_TRANSACTIONS: 2;
  PLAIN_ACCESSES: 3;

type
  Core: 0..1;
  Thread: 0..1;
  Line: scalarset(2);
  Stamp: 0..2;
  NackStamp: -1..1;
  AnyStamp: -1..2;

  Mode: enum { Idle, Active };
  Access: enum { Load, Store };
  Permission: enum { Invalid, Shared, Exclusive };
  EntryState: enum { Free, Ready, Issued, Serving, Backoff };
  FillKind: enum { GrantShared, GrantExclusive, Nack };
  HomeState: enum { Open, Granting };

  ThreadState: record
    mode: Mode;
    stamp: Stamp;
    pcycle: boolean;
    outlivedNack: boolean;
    waiting: boolean;
    waitLine: Line;
    waitAccess: Access;
  end;

  Entry: record
    state: EntryState;
    waiter: array [Thread] of boolean;
    store: array [Thread] of boolean;
    tx: array [Thread] of boolean;
    sentStore: boolean;
    sentTx: boolean;
    sentStamp: Stamp;
    fill: FillKind;
    nackStamp: NackStamp;
    nackCore: Core;
    holderStamp: Stamp;
  end;

  CacheLine: record
    permission: Permission;
    speculative: boolean;
    readBit: array [Thread] of boolean;
    writeBit: array [Thread] of boolean;
    readDone: array [Thread] of boolean;
    writeDone: array [Thread] of boolean;
    entry: Entry;
  end;

  HomeLine: record
    state: HomeState;
    requester: Core;
  end;

var
  thread: array [Core] of array [Thread] of ThreadState;
  cache: array [Core] of array [Line] of CacheLine;
  home: array [Line] of HomeLine;

  -- transactions and plain accesses left for this run
  transactionsLeft: array [Core] of array [Thread] of 0..HOLDER_TRANSACTIONS;
  plainLeft: 0..PLAIN_ACCESSES;

function other(c: Core): Core;
begin
  if c = 0 then return 1; else return 0; end;
end;

function present(c: Core; t: Thread): boolean;
begin
  return c = 0 | t < REMOTE_THREADS;
end;

function active(c: Core; t: Thread): boolean;
begin
  return present(c, t) & thread[c][t].mode = Active;
end;

-- (stamp, core) pairs; the model keeps every live stamp inside the 2^30 window
function older(stampA: AnyStamp; coreA: Core; stampB: AnyStamp; coreB: Core): boolean;
begin
  return stampA < stampB | (stampA = stampB & coreA < coreB);
end;

function permits(p: Permission; a: Access): boolean;
begin
  if a = Load then return p != Invalid; else return p = Exclusive; end;
end;

function conflicts(a: Access; readBit: boolean; writeBit: boolean): boolean;
begin
  return writeBit | (a = Store & readBit);
end;

function inUse(c: Core; l: Line): boolean;
begin
  return cache[c][l].entry.state != Free;
end;

-- snoop and local conflict of one thread
function directoryConflict(c: Core; t: Thread; l: Line; a: Access): boolean;
begin
  return active(c, t) & conflicts(a, cache[c][l].readBit[t], cache[c][l].writeBit[t]);
end;

function mshrConflict(c: Core; t: Thread; l: Line; a: Access): boolean;
begin
  return active(c, t) & inUse(c, l) & cache[c][l].entry.tx[t]
         & (a = Store | cache[c][l].entry.store[t]);
end;

-- the other thread's plain miss, ordered ahead of a transactional access to its line
function plainWaiterConflict(c: Core; u: Thread; l: Line; a: Access): boolean;
begin
  return inUse(c, l) & cache[c][l].entry.waiter[u] & !cache[c][l].entry.tx[u]
         & (a = Store | cache[c][l].entry.store[u]);
end;

function snoopConflict(c: Core; t: Thread; l: Line; a: Access): boolean;
begin
  return directoryConflict(c, t, l, a) | mshrConflict(c, t, l, a);
end;

procedure freeEntry(c: Core; l: Line);
begin
  undefine cache[c][l].entry;
  cache[c][l].entry.state := Free;
  for t: Thread do
    cache[c][l].entry.waiter[t] := false;
    cache[c][l].entry.store[t] := false;
    cache[c][l].entry.tx[t] := false;
  end;
end;

procedure dropLine(c: Core; l: Line);
begin
  cache[c][l].permission := Invalid;
  cache[c][l].speculative := false;
end;

-- asynchronous abort
procedure abort(c: Core; t: Thread);
begin
  assert thread[c][t].mode = Active "abort of a thread that is not active";
  for l: Line do
    -- the L1 restores the line it saved before the first transactional store
    if cache[c][l].writeDone[t] then
      cache[c][l].speculative := false;
    end;
    cache[c][l].readBit[t] := false;
    cache[c][l].writeBit[t] := false;
    cache[c][l].readDone[t] := false;
    cache[c][l].writeDone[t] := false;
    cache[c][l].entry.tx[t] := false;
  end;
  -- the core squashes the thread's waiting access when it sees the abort note
  thread[c][t].mode := Idle;
  thread[c][t].pcycle := false;
  thread[c][t].outlivedNack := false;
  thread[c][t].waiting := false;
  undefine thread[c][t].stamp;
  undefine thread[c][t].waitLine;
  undefine thread[c][t].waitAccess;
end;

-- access completes in the L1
procedure complete(c: Core; t: Thread; l: Line; a: Access);
begin
  assert permits(cache[c][l].permission, a) "access completes without permission";
  switch thread[c][t].mode
  case Active:
    if a = Load then
      assert !cache[c][l].speculative | cache[c][l].writeDone[t]
        "load returns the other thread's speculative data";
      cache[c][l].readDone[t] := true;
    else
      assert !cache[c][l].speculative | cache[c][l].writeDone[t]
        "store over the other thread's speculative data";
      cache[c][l].speculative := true;
      cache[c][l].writeDone[t] := true;
    end;
  case Idle:
    assert !cache[c][l].speculative "plain access to speculative data";
    if a = Store then
      for d: Core do
        for u: Thread do
          assert !(active(d, u) & (cache[d][l].readDone[u] | cache[d][l].writeDone[u]))
            "plain store to a line in a live transaction";
        end;
      end;
    end;
  end;
end;

-- local conflict: younger transaction aborts, a plain access aborts the transaction
procedure resolveLocal(c: Core; t: Thread; u: Thread; transactional: boolean);
begin
  if !transactional then
    abort(c, u);
  elsif older(thread[c][t].stamp, t, thread[c][u].stamp, u) then
    abort(c, u);
  else
    abort(c, t);
  end;
end;

procedure request(c: Core; t: Thread; l: Line; a: Access);
var
  u: Thread;
  transactional: boolean;
  squashed: boolean;
  hit: boolean;
begin
  u := 1 - t;
  transactional := thread[c][t].mode = Active;
  hit := permits(cache[c][l].permission, a);

  -- local checks, the directory one also for a miss that upgrades a line held in its way
  if present(c, u) then
    if directoryConflict(c, u, l, a) then
      resolveLocal(c, t, u, transactional);
    elsif !hit & mshrConflict(c, u, l, a) then
      resolveLocal(c, t, u, transactional);
    elsif transactional & plainWaiterConflict(c, u, l, a) then
      abort(c, t);
    end;
  end;

  -- mark
  if transactional & thread[c][t].mode = Active then
    if a = Load then
      cache[c][l].readBit[t] := true;
    else
      cache[c][l].writeBit[t] := true;
    end;
  end;

  -- an access whose transaction aborted here is squashed, but its miss still joins
  squashed := transactional & thread[c][t].mode != Active;

  -- an aborted store of the other thread is undone in the L1 before this access completes
  if permits(cache[c][l].permission, a) then
    if !squashed then
      complete(c, t, l, a);
    end;
    return;
  end;

  -- miss
  alias entry: cache[c][l].entry do
    if entry.state = Free then
      entry.state := Ready;
    end;
    entry.waiter[t] := true;
    if a = Store then
      entry.store[t] := true;
    end;
    if thread[c][t].mode = Active then
      entry.tx[t] := true;
    end;
  end;
  if !squashed then
    thread[c][t].waiting := true;
    thread[c][t].waitLine := l;
    thread[c][t].waitAccess := a;
  end;
end;

-- issue stamp: oldest transactional waiter, read at issue
function nextStamp(c: Core; l: Line): Stamp;
var
  found: boolean;
  stamp: Stamp;
begin
  found := false;
  for t: Thread do
    if cache[c][l].entry.waiter[t] & cache[c][l].entry.tx[t] & active(c, t) then
      if !found then
        stamp := thread[c][t].stamp;
      elsif thread[c][t].stamp < stamp then
        stamp := thread[c][t].stamp;
      end;
      found := true;
    end;
  end;
  return stamp;
end;

function transactionalWaiter(c: Core; l: Line): boolean;
begin
  return exists t: Thread do
    cache[c][l].entry.waiter[t] & cache[c][l].entry.tx[t] & active(c, t)
  end;
end;

procedure issue(c: Core; l: Line);
begin
  alias entry: cache[c][l].entry do
    entry.sentStore := exists t: Thread do entry.waiter[t] & entry.store[t] end;
    entry.sentTx := transactionalWaiter(c, l);
    if entry.sentTx then
      entry.sentStamp := nextStamp(c, l);
    else
      undefine entry.sentStamp;
    end;
    entry.state := Issued;
  end;
end;

procedure grant(l: Line);
var
  c: Core;
begin
  c := home[l].requester;
  if cache[c][l].entry.sentStore then
    cache[c][l].entry.fill := GrantExclusive;
  else
    cache[c][l].entry.fill := GrantShared;
  end;
  home[l].state := Granting;
end;

-- snoop decision at the other core
procedure snoop(l: Line);
var
  c: Core;
  o: Core;
  a: Access;
  hold: boolean;
  holderStamp: Stamp;
  conflict: array [Thread] of boolean;
begin
  c := home[l].requester;
  o := other(c);
  if cache[c][l].entry.sentStore then a := Store; else a := Load; end;

  hold := false;
  for t: Thread do
    conflict[t] := present(o, t) & snoopConflict(o, t, l, a);
    if conflict[t] & cache[c][l].entry.sentTx then
      if older(thread[o][t].stamp, o, cache[c][l].entry.sentStamp, c) then
        if !hold then
          holderStamp := thread[o][t].stamp;
        elsif thread[o][t].stamp < holderStamp then
          holderStamp := thread[o][t].stamp;
        end;
        hold := true;
      end;
    end;
  end;

  if hold then
    for t: Thread do
      if conflict[t] & !older(thread[o][t].stamp, o, cache[c][l].entry.sentStamp, c) then
        thread[o][t].pcycle := true;
      end;
    end;
    -- the response names no holder, so the slice sends the request's stamp less one
    cache[c][l].entry.fill := Nack;
    cache[c][l].entry.nackStamp := cache[c][l].entry.sentStamp - 1;
    cache[c][l].entry.nackCore := o;
    cache[c][l].entry.holderStamp := holderStamp;
    home[l].state := Open;
    return;
  end;

  for t: Thread do
    if conflict[t] then
      abort(o, t);
    end;
  end;
  if a = Store then
    dropLine(o, l);
  elsif cache[o][l].permission = Exclusive then
    cache[o][l].permission := Shared;
  end;
  grant(l);
end;

procedure accept(c: Core; l: Line);
var
  o: Core;
begin
  cache[c][l].entry.state := Serving;
  home[l].requester := c;
  o := other(c);
  if cache[o][l].permission = Exclusive | (cache[c][l].entry.sentStore & cache[o][l].permission != Invalid) then
    snoop(l);
  else
    grant(l);
  end;
end;

-- transactions

-- the remote stamp is fixed, as the local stamps 0 and 1 already place it oldest, between or youngest.
-- local thread 0's second transaction is the youngest and begins only while thread 1 is open and flagged,
-- so that thread 1 can join its miss late and older than the request.
function mayBegin(c: Core; t: Thread; s: Stamp): boolean;
begin
  if c = 1 then return s = 0; end;
  if t = 0 & transactionsLeft[c][t] < HOLDER_TRANSACTIONS then
    return s = 2 & active(c, 1) & thread[c][1].pcycle;
  end;
  return s <= 1;
end;

ruleset c: Core; t: Thread; s: Stamp do
  rule "begin"
    present(c, t) & thread[c][t].mode = Idle & !thread[c][t].waiting & mayBegin(c, t, s)
    & transactionsLeft[c][t] > 0
  ==>
  begin
    transactionsLeft[c][t] := transactionsLeft[c][t] - 1;
    thread[c][t].mode := Active;
    thread[c][t].stamp := s;
    thread[c][t].pcycle := false;
  end;
end;

ruleset c: Core; t: Thread do
  rule "commit"
    active(c, t) & !thread[c][t].waiting
  ==>
  begin
    for l: Line do
      if cache[c][l].writeDone[t] then
        assert cache[c][l].speculative & cache[c][l].permission = Exclusive
          "commit of a store that lost its line";
        cache[c][l].speculative := false;
      end;
      cache[c][l].readBit[t] := false;
      cache[c][l].writeBit[t] := false;
      cache[c][l].readDone[t] := false;
      cache[c][l].writeDone[t] := false;
      cache[c][l].entry.tx[t] := false;
    end;
    thread[c][t].mode := Idle;
    thread[c][t].pcycle := false;
    thread[c][t].outlivedNack := false;
    undefine thread[c][t].stamp;
  end;
end;

-- plain accesses come from local thread 1 only: they meet the other local thread and make the
-- remote plain snoops, and a plain snoop aborts every conflicting thread without an age check
ruleset c: Core; t: Thread; l: Line; a: Access do
  rule "request"
    present(c, t) & !thread[c][t].waiting
    & (thread[c][t].mode = Active | (c = 0 & t = 1 & plainLeft > 0))
  ==>
  begin
    if thread[c][t].mode != Active then
      plainLeft := plainLeft - 1;
    end;
    request(c, t, l, a);
  end;
end;

-- misses

ruleset c: Core; l: Line do
  -- a request that finds its line open at the L2 slice is taken at once
  rule "issue"
    cache[c][l].entry.state = Ready | cache[c][l].entry.state = Backoff
  ==>
  begin
    issue(c, l);
    if home[l].state = Open then
      accept(c, l);
    end;
  end;

  rule "fill"
    cache[c][l].entry.state = Serving & !isundefined(cache[c][l].entry.fill)
  ==>
  var
    keep: boolean;
  begin
    alias entry: cache[c][l].entry do
      switch entry.fill
      case Nack:
        for t: Thread do
          if entry.waiter[t] & entry.tx[t] & active(c, t) then
            -- a waiter that the stamp represents is judged as against the holder itself
            if thread[c][t].stamp >= entry.sentStamp then
              assert older(entry.nackStamp, entry.nackCore, thread[c][t].stamp, c)
                     = older(entry.holderStamp, entry.nackCore, thread[c][t].stamp, c)
                "nack stamp judges a represented waiter unlike the holder";
            end;
            if thread[c][t].pcycle & older(entry.nackStamp, entry.nackCore, thread[c][t].stamp, c) then
              cover "late joiner aborts at the nack of the issue with its stamp"
                thread[c][t].outlivedNack & thread[c][t].stamp = entry.sentStamp;
              abort(c, t);
            elsif thread[c][t].pcycle & older(entry.holderStamp, entry.nackCore, thread[c][t].stamp, c) then
              -- only a late joiner older than the request gets here
              thread[c][t].outlivedNack := true;
            end;
          end;
        end;
        undefine entry.fill;
        undefine entry.nackStamp;
        undefine entry.nackCore;
        undefine entry.holderStamp;
        undefine entry.sentStore;
        undefine entry.sentTx;
        undefine entry.sentStamp;
        entry.state := Backoff;

      case GrantExclusive:
        assert cache[c][l].permission != Exclusive "exclusive grant to an exclusive line";
        cache[c][l].permission := Exclusive;
        home[l].state := Open;
        undefine home[l].requester;
        for t: Thread do
          if entry.waiter[t] & thread[c][t].waiting & thread[c][t].waitLine = l then
            thread[c][t].waiting := false;
            complete(c, t, l, thread[c][t].waitAccess);
            undefine thread[c][t].waitLine;
            undefine thread[c][t].waitAccess;
          end;
        end;
        freeEntry(c, l);

      case GrantShared:
        assert cache[c][l].permission != Exclusive "shared grant to an exclusive line";
        if cache[c][l].permission = Invalid then
          cache[c][l].permission := Shared;
        end;
        home[l].state := Open;
        undefine home[l].requester;
        keep := false;
        for t: Thread do
          if entry.waiter[t] & entry.store[t] then
            keep := true;
          elsif entry.waiter[t] then
            entry.waiter[t] := false;
            entry.tx[t] := false;
            if thread[c][t].waiting & thread[c][t].waitLine = l then
              thread[c][t].waiting := false;
              complete(c, t, l, thread[c][t].waitAccess);
              undefine thread[c][t].waitLine;
              undefine thread[c][t].waitAccess;
            end;
          end;
        end;
        if keep then
          -- a store that joined a load miss is reissued for write permission
          undefine entry.fill;
          undefine entry.sentStore;
          undefine entry.sentTx;
          undefine entry.sentStamp;
          entry.state := Ready;
        else
          freeEntry(c, l);
        end;
      end;
    end;
  end;
end;

-- L2 slice

ruleset l: Line; c: Core do
  rule "home accepts"
    home[l].state = Open & cache[c][l].entry.state = Issued
  ==>
  begin
    accept(c, l);
  end;
end;

startstate
begin
  for c: Core do
    for t: Thread do
      undefine thread[c][t];
      thread[c][t].mode := Idle;
      thread[c][t].pcycle := false;
      thread[c][t].outlivedNack := false;
      thread[c][t].waiting := false;
    end;
    for l: Line do
      undefine cache[c][l];
      cache[c][l].permission := Invalid;
      cache[c][l].speculative := false;
      for t: Thread do
        cache[c][l].readBit[t] := false;
        cache[c][l].writeBit[t] := false;
        cache[c][l].readDone[t] := false;
        cache[c][l].writeDone[t] := false;
      end;
      freeEntry(c, l);
    end;
  end;
  for c: Core do
    for t: Thread do
      transactionsLeft[c][t] := TRANSACTIONS;
    end;
  end;
  transactionsLeft[0][0] := HOLDER_TRANSACTIONS;
  plainLeft := PLAIN_ACCESSES;
  for l: Line do
    undefine home[l];
    home[l].state := Open;
  end;
end;

-- ownership

invariant "single writer"
  forall l: Line do
    forall c: Core do
      cache[c][l].permission = Exclusive -> cache[other(c)][l].permission = Invalid
    end
  end;

function isolated(l: Line): boolean;
var
  writers: 0..4;
  readers: 0..4;
begin
  writers := 0;
  readers := 0;
  for c: Core do
    for t: Thread do
      if active(c, t) then
        if cache[c][l].writeDone[t] then
          writers := writers + 1;
        elsif cache[c][l].readDone[t] then
          readers := readers + 1;
        end;
      end;
    end;
  end;
  return writers = 0 | (writers = 1 & readers = 0);
end;

invariant "no conflicting accesses in two live transactions"
  forall l: Line do isolated(l) end;

invariant "live accesses keep their line"
  forall l: Line do forall c: Core do forall t: Thread do
    active(c, t) ->
      ((cache[c][l].readDone[t] -> cache[c][l].permission != Invalid)
       & (cache[c][l].writeDone[t] -> cache[c][l].permission = Exclusive & cache[c][l].speculative))
  end end end;

-- data

invariant "speculative data has one live writer"
  forall l: Line do forall c: Core do
    cache[c][l].speculative ->
      (cache[c][l].permission = Exclusive
       & exists t: Thread do active(c, t) & cache[c][l].writeDone[t] end)
  end end;

-- deadlock

-- t waits on u when t's entry backs off and u holds the line against its next issue
function waitsOn(c: Core; t: Thread; l: Line; u: Thread): boolean;
var
  a: Access;
  o: Core;
begin
  alias entry: cache[c][l].entry do
    if !(active(c, t) & entry.state = Backoff & entry.waiter[t] & entry.tx[t]) then return false; end;
    a := Load;
    for v: Thread do
      if entry.waiter[v] & entry.store[v] then a := Store; end;
    end;
    o := other(c);
    return present(o, u) & snoopConflict(o, u, l, a)
           & older(thread[o][u].stamp, o, nextStamp(c, l), c);
  end;
end;

function cycleFlagged(): boolean;
begin
  if !exists l: Line do cache[0][l].entry.state = Backoff end
     | !exists l: Line do cache[1][l].entry.state = Backoff end then
    return true;
  end;
  for t: Thread do for u: Thread do for x: Line do for y: Line do
    if waitsOn(0, t, x, u) & waitsOn(1, u, y, t) then
      if !(thread[0][t].pcycle | thread[1][u].pcycle) then
        return false;
      end;
    end;
  end; end; end; end;
  return true;
end;

invariant "no wait cycle without a possible-cycle flag"
  cycleFlagged();

liveness "every transaction ends"
  forall c: Core do forall t: Thread do
    !active(c, t)
  end end;

liveness "every miss completes"
  forall c: Core do forall l: Line do
    cache[c][l].entry.state = Free
  end end;
