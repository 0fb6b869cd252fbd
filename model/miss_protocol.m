-- SIZE AND SCOPE
-- Two rows of one table that map to one set, a set of one way so that each fill evicts the
-- other row, two miss_merge entries and three lookup_queue slots. Tag compare, merge and queue
-- insertion are one atomic step, and so is the tag sweep after a reset or an invalidate-all.
-- Their cycle-level hazards are in the pipeline model.
--
-- Rows carry a version. The host may write a newer version into memory and then write
-- CONTROL[0]. A lookup accepted after that write must be served a version at least as new as
-- the one in memory at the write (its floor), and never one that memory has not held.
const
  VARIANT : 0;  -- planted fault, 0 for none
  ROWS : 2;
  ENTRIES : 2;
  QUEUE : 3;
  VERSIONS : 2;
  NOC_SLOTS : 5;  -- two owed fills from before a reset, two after, one codebook write

-- A non-zero VARIANT plants a fault, so that the checker can be seen to fail:
--   1  the miss and fill link is not reset with the core
--   2  invalidate-all leaves live entries matchable (not stale)
--   3  a lookup that holds its row leaves ahead of an older waiting lookup

type
  RowId : 0..ROWS-1;
  EntryId : 0..ENTRIES-1;
  Version : 0..VERSIONS-1;
  QueueIndex : 0..QUEUE-1;
  QueueCount : 0..QUEUE;
  NocIndex : 0..NOC_SLOTS-1;
  NocCount : 0..NOC_SLOTS;
  EntryCount : 0..ENTRIES;
  MessageKind : enum { FILL, CODEBOOK };

  Lookup : record  -- what the requester sent
    key : RowId;
    floor : Version;
  end;

  Slot : record  -- lookup_queue slot
    waiting : boolean;
    entry : EntryId;
    row : RowId;  -- row written into the slot
    version : Version;
  end;

  Entry : record  -- miss_merge entry
    live : boolean;
    stale : boolean;
    key : RowId;
  end;

  Message : record  -- owed by the memory NoC, in fill port order
    kind : MessageKind;
    key : RowId;
    owner : EntryId;  -- entry that issued the miss request, for checking only
    read : boolean;
    version : Version;
  end;

  Way : record
    valid : boolean;
    key : RowId;
    version : Version;
  end;

var
  memory : array [RowId] of Version;
  floor : array [RowId] of Version;
  resets_left : 0..1;

  sent : array [QueueIndex] of Lookup;
  sent_count : QueueCount;

  way : Way;
  merge : array [EntryId] of Entry;
  miss_order : array [EntryId] of EntryId;
  miss_count : EntryCount;
  queue : array [QueueIndex] of Slot;
  queue_count : QueueCount;

  noc : array [NocIndex] of Message;
  noc_count : NocCount;

-- HELPERS
function free_entry_count() : EntryCount;
var count : EntryCount;
begin
  count := 0;
  for e : EntryId do
    if !merge[e].live then
      count := count + 1;
    end;
  end;
  return count;
end;

function fills_owed(e : EntryId) : NocCount;
var count : NocCount;
begin
  count := 0;
  for i : NocIndex do
    if i < noc_count & noc[i].kind = FILL & noc[i].owner = e then
      count := count + 1;
    end;
  end;
  return count;
end;

function in_miss_order(e : EntryId) : EntryCount;
var count : EntryCount;
begin
  count := 0;
  for i : EntryId do
    if i < miss_count & miss_order[i] = e then
      count := count + 1;
    end;
  end;
  return count;
end;

procedure free_entry(e : EntryId);
begin
  merge[e].live := false;
  undefine merge[e].stale;
  undefine merge[e].key;
end;

procedure clear_queue_slot(i : QueueIndex);
begin
  undefine queue[i];
end;

procedure pop_noc();
begin
  for i : NocIndex do
    if i + 1 < noc_count then
      noc[i] := noc[i + 1];
    end;
  end;
  noc_count := noc_count - 1;
  undefine noc[noc_count];
end;

procedure pop_miss_order();
begin
  for i : EntryId do
    if i + 1 < miss_count then
      miss_order[i] := miss_order[i + 1];
    end;
  end;
  miss_count := miss_count - 1;
  undefine miss_order[miss_count];
end;

procedure remove_queue_slot(position : QueueIndex);
begin
  for i : QueueIndex do
    if i >= position & i + 1 < queue_count then
      queue[i] := queue[i + 1];
    end;
  end;
  queue_count := queue_count - 1;
  clear_queue_slot(queue_count);
end;

procedure remove_sent();
begin
  for i : QueueIndex do
    if i + 1 < sent_count then
      sent[i] := sent[i + 1];
    end;
  end;
  sent_count := sent_count - 1;
  undefine sent[sent_count];
end;

procedure invalidate_way();
begin
  way.valid := false;
  undefine way.key;
  undefine way.version;
end;

-- START
startstate "reset"
begin
  for k : RowId do
    memory[k] := 0;
    floor[k] := 0;
  end;
  resets_left := 1;
  undefine sent;
  sent_count := 0;
  invalidate_way();
  for e : EntryId do
    free_entry(e);
  end;
  undefine miss_order;
  miss_count := 0;
  undefine queue;
  queue_count := 0;
  undefine noc;
  noc_count := 0;
end;

-- REQUESTER
-- lookup_ready stays low unless a free entry could take the lookup, because
-- ready is a register and cannot wait for the tag compare.
ruleset k : RowId do
  rule "lookup"
    queue_count < QUEUE & free_entry_count() > 0
  ==>
  var joined : boolean;
  begin
    sent[sent_count].key := k;
    sent[sent_count].floor := floor[k];
    sent_count := sent_count + 1;

    if way.valid & way.key = k then
      queue[queue_count].waiting := false;
      queue[queue_count].row := k;
      queue[queue_count].version := way.version;
    else
      joined := false;
      for e : EntryId do
        if !joined & merge[e].live & !merge[e].stale & merge[e].key = k then
          queue[queue_count].waiting := true;
          queue[queue_count].entry := e;
          joined := true;
        end;
      end;
      if !joined then
        for e : EntryId do
          if !joined & !merge[e].live then
            merge[e].live := true;
            merge[e].stale := false;
            merge[e].key := k;
            miss_order[miss_count] := e;
            miss_count := miss_count + 1;
            assert noc_count < NOC_SLOTS "memory NoC overflow";
            noc[noc_count].kind := FILL;
            noc[noc_count].key := k;
            noc[noc_count].owner := e;
            noc[noc_count].read := false;
            noc_count := noc_count + 1;
            queue[queue_count].waiting := true;
            queue[queue_count].entry := e;
            joined := true;
          end;
        end;
      end;
      assert joined "lookup accepted with no entry to wait on";
    end;
    queue_count := queue_count + 1;
  end;
end;

-- POOLED OUTPUT
ruleset position : QueueIndex do
  rule "pool"
    position < queue_count & !queue[position].waiting
    & (position = 0 | (VARIANT = 3 & queue[0].waiting))
  ==>
  begin
    assert sent_count > 0 "pooled output with no lookup outstanding";
    assert queue[position].row = sent[0].key "lookup served another row or out of order";
    assert queue[position].version >= sent[0].floor "lookup served a row older than its invalidate-all";
    assert queue[position].version <= memory[sent[0].key] "lookup served a row memory never held";
    remove_sent();
    remove_queue_slot(position);
  end;
end;

-- MEMORY NOC
ruleset i : NocIndex do
  rule "memory read"
    i < noc_count & noc[i].kind = FILL & !noc[i].read
  ==>
  begin
    noc[i].read := true;
    noc[i].version := memory[noc[i].key];
  end;
end;

rule "codebook write queued"
  noc_count < NOC_SLOTS & noc_count <= ENTRIES
==>
begin
  noc[noc_count].kind := CODEBOOK;
  noc_count := noc_count + 1;
end;

-- FILL PORT
rule "codebook write taken"
  noc_count > 0 & noc[0].kind = CODEBOOK
==>
begin
  pop_noc();
end;

rule "fill"
  noc_count > 0 & noc[0].kind = FILL & noc[0].read
==>
var e : EntryId;
begin
  if miss_count = 0 then
    error "fill with no miss outstanding";
  end;
  e := miss_order[0];
  assert merge[e].live "fill for a free entry";
  assert noc[0].owner = e & noc[0].key = merge[e].key "fill matched to another miss";

  for i : QueueIndex do
    if i < queue_count & queue[i].waiting & queue[i].entry = e then
      queue[i].waiting := false;
      undefine queue[i].entry;
      queue[i].row := noc[0].key;
      queue[i].version := noc[0].version;
    end;
  end;

  if !merge[e].stale then
    way.valid := true;
    way.key := noc[0].key;
    way.version := noc[0].version;
  end;

  free_entry(e);
  pop_miss_order();
  pop_noc();
end;

-- HOST
ruleset k : RowId do
  rule "memory update"
    memory[k] < VERSIONS - 1
  ==>
  begin
    memory[k] := memory[k] + 1;
  end;
end;

rule "invalidate-all"
  true
==>
begin
  for k : RowId do
    floor[k] := memory[k];
  end;
  invalidate_way();
  if VARIANT != 2 then
    for e : EntryId do
      if merge[e].live then
        merge[e].stale := true;
      end;
    end;
  end;
end;

-- Lookups still in the block are lost with the reset, and the requester
-- knows it, so it forgets them too.
rule "core reset"
  resets_left > 0
==>
begin
  resets_left := 0;
  undefine sent;
  sent_count := 0;
  invalidate_way();
  for e : EntryId do
    free_entry(e);
  end;
  undefine miss_order;
  miss_count := 0;
  undefine queue;
  queue_count := 0;
  if VARIANT != 1 then
    undefine noc;
    noc_count := 0;
  end;
end;

-- OWNERSHIP
invariant "every live entry owes exactly one fill, and a free entry none"
  forall e : EntryId do
    (merge[e].live -> fills_owed(e) = 1 & in_miss_order(e) = 1)
    & (!merge[e].live -> fills_owed(e) = 0 & in_miss_order(e) = 0)
  end;

invariant "no two matchable entries hold one row"
  forall e : EntryId do
    forall f : EntryId do
      (e != f & merge[e].live & merge[f].live & !merge[e].stale & !merge[f].stale)
      -> merge[e].key != merge[f].key
    end
  end;

invariant "a waiting slot waits on a live entry"
  forall i : QueueIndex do
    (i < queue_count & queue[i].waiting) -> merge[queue[i].entry].live
  end;

-- DATA
invariant "the cache holds no row older than the last invalidate-all"
  way.valid -> way.version >= floor[way.key];

invariant "queue and requester agree"
  queue_count = sent_count;

-- PROGRESS
-- A reset drains everything, so progress is asked for only after the one
-- reset. Every state before it has a twin after an immediate reset.
liveness "every lookup is served"
  resets_left = 0 & sent_count = 0;
