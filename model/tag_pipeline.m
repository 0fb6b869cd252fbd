-- SIZE AND SCOPE
-- One set of two ways, three rows of that set, two merge entries and three queue slots. Left
-- out: table number, bag fields, non-resident lookups, codebook writes, resets (the message
-- model covers the link and the reset), set addressing, the miss_valid register and miss_ready
-- stalls, and the admission counters. Their one-cycle return lag is replaced by the exact
-- occupancy, so lookup_ready here is high in every cycle where the RTL has it high. At most one
-- invalidate-all is written per run.
const
  VARIANT : 0;  -- planted fault, 0 for none
  ROWS : 3;
  WAYS : 2;
  ENTRIES : 2;
  QUEUE : 3;

-- A non-zero VARIANT plants a fault, so that the checker can be seen to fail:
--   1  the fill writes its waiting slots and frees its entry at F+4, one cycle early
--   2  an entry stops matching once its fill has claimed it, so a lookup that read the old
--      tag word sends a second miss request for the row
--   3  lookup_ready falls for one edge only after the claim
--   4  the sweep starts without waiting for the fill writer

type
  RowId : 0..ROWS-1;
  WayId : 0..WAYS-1;
  EntryId : 0..ENTRIES-1;
  Epoch : 0..1;  -- memory contents before and after the invalidate-all
  QueueIndex : 0..QUEUE-1;
  QueueCount : 0..QUEUE;
  EntryCount : 0..ENTRIES;
  FillPhase : 0..5;  -- 0 idle, else edges since the fill transfer
  Age : 0..2;
  LookupInput : 0..ROWS;  -- 0 none, else row + 1

  WayEntry : record
    valid : boolean;
    key : RowId;
    epoch : Epoch;
  end;

  TagWord : array [WayId] of WayEntry;

  Slice : record
    valid : boolean;
    key : RowId;
    floor : Epoch;  -- oldest memory contents the lookup may be served, for checking only
  end;

  StageB : record
    valid : boolean;
    key : RowId;
    floor : Epoch;
    word : TagWord;  -- tag and row RAM read data
  end;

  StageC : record
    valid : boolean;
    key : RowId;
    floor : Epoch;
    has_row : boolean;
    row : RowId;
    epoch : Epoch;
    forward : boolean;
    matched : boolean;
    match_entry : EntryId;
  end;

  Slot : record
    ready : boolean;
    entry : EntryId;
    row : RowId;
    epoch : Epoch;
    expected : RowId;  -- the lookup's own row, for checking only
    floor : Epoch;
  end;

  Entry : record
    live : boolean;
    stale : boolean;
    key : RowId;
  end;

  Request : record  -- owed by the memory NoC
    key : RowId;
    epoch : Epoch;
    age : Age;
  end;

var
  tag : TagWord;
  epoch : Epoch;
  invalidates_left : 0..1;

  sweep_pending : boolean;
  sweep_running : boolean;
  sweep_write : boolean;
  invalidate_busy : boolean;

  lookup_ready : boolean;
  slice : Slice;
  b : StageB;
  c : StageC;
  last_entry : EntryId;

  queue : array [QueueIndex] of Slot;
  queue_count : QueueCount;

  merge : array [EntryId] of Entry;
  miss_order : array [EntryId] of EntryId;  -- taken and not yet claimed by a fill
  miss_count : EntryCount;
  noc : array [EntryId] of Request;
  noc_count : EntryCount;

  fill_ready : boolean;
  fill_phase : FillPhase;
  fill_row : RowId;
  fill_epoch : Epoch;
  fill_entry : EntryId;
  writes_cache : boolean;
  fill_word : TagWord;

-- HELPERS
procedure clear_word(var word : TagWord);
begin
  for w : WayId do
    word[w].valid := false;
    undefine word[w].key;
    undefine word[w].epoch;
  end;
end;

procedure clear_slice(var stage : Slice);
begin
  stage.valid := false;
  undefine stage.key;
  undefine stage.floor;
end;

procedure clear_b(var stage : StageB);
begin
  stage.valid := false;
  undefine stage.key;
  undefine stage.floor;
  undefine stage.word;
end;

procedure clear_c(var stage : StageC);
begin
  undefine stage;
  stage.valid := false;
end;

procedure free_entry(e : EntryId);
begin
  merge[e].live := false;
  undefine merge[e].stale;
  undefine merge[e].key;
end;

function live_count() : EntryCount;
var count : EntryCount;
begin
  count := 0;
  for e : EntryId do
    if merge[e].live then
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

function idle() : boolean;
begin
  return queue_count = 0 & !slice.valid & !b.valid & !c.valid & fill_phase = 0
         & miss_count = 0 & !sweep_pending & !sweep_running & !sweep_write;
end;

procedure serve(row : RowId; row_epoch : Epoch; expected : RowId; floor : Epoch);
begin
  if row != expected then
    error "lookup served another row";
  end;
  if row_epoch < floor then
    error "lookup accepted after invalidate-all served a row read before it";
  end;
end;

-- START
startstate "after the tag sweep"
begin
  clear_word(tag);
  epoch := 0;
  invalidates_left := 1;
  sweep_pending := false;
  sweep_running := false;
  sweep_write := false;
  invalidate_busy := false;
  lookup_ready := true;
  clear_slice(slice);
  clear_b(b);
  clear_c(c);
  undefine last_entry;
  undefine queue;
  queue_count := 0;
  for e : EntryId do
    free_entry(e);
  end;
  undefine miss_order;
  miss_count := 0;
  undefine noc;
  noc_count := 0;
  fill_ready := true;
  fill_phase := 0;
  undefine fill_row;
  undefine fill_epoch;
  undefine fill_entry;
  undefine writes_cache;
  undefine fill_word;
end;

-- CLOCK EDGE
-- One rule is one clk edge, and every register takes its value from the state before the
-- edge. The schedule is that of the top RTL, for a lookup accepted at edge A and a row fill
-- accepted at edge F:
--   A    lookup_slice registers the request, and its set drives the tag and row RAMs
--   A+1  RAMs read, stage B registered, then compare and merge match in the next cycle
--   A+2  stage C registered with the hit row, the merge match and a forward from the lookup
--        ahead, or a hit leaves for dispatch here when the queue is idle and a credit is held
--   A+3  stage C resolves: tail slot written, merge entry joined or taken
--   F+1  oldest entry claimed, its stale bit latched, lookup_ready low at F+1 and F+2
--   F+3  tag read, then F+4 tag and row write, both skipped for a stale entry
--   F+5  row into every slot waiting on the entry, entry freed, fill_ready high again
-- An invalidate-all at edge I marks stale the entries live at I or taken at I. The sweep
-- starts once no fill holds the tag RAM.
ruleset lookup_input : LookupInput; fill_valid : boolean; credit : boolean;
        invalidate : boolean; lfsr : WayId do
rule "clock"
  (invalidate -> invalidates_left > 0)
==>
var
  old_tag : TagWord;
  old_merge : array [EntryId] of Entry;
  old_slice : Slice;
  old_b : StageB;
  old_c : StageC;
  old_queue_count : QueueCount;
  old_head_ready : boolean;
  old_miss_order : array [EntryId] of EntryId;
  old_miss_count : EntryCount;
  old_noc_count : EntryCount;
  old_fill_phase : FillPhase;
  old_fill_entry : EntryId;
  old_writes_cache : boolean;
  old_sweep_pending : boolean;
  old_sweep_running : boolean;
  old_sweep_write : boolean;
  old_epoch : Epoch;
  old_invalidate_busy : boolean;
  tag_uses : 0..4;
  release_phase : FillPhase;
  macro_busy : boolean;
  sweep_start : boolean;
  hold_off : boolean;
  head_leaves : boolean;
  bypass : boolean;
  fill_taken : boolean;
  found : boolean;
  matches : 0..WAYS;
  victim : WayId;
  chosen : EntryId;
  hit_way : WayId;
  tail : QueueIndex;
begin
  old_tag := tag;
  old_merge := merge;
  old_slice := slice;
  old_b := b;
  old_c := c;
  old_queue_count := queue_count;
  old_head_ready := queue_count > 0 & queue[0].ready;
  old_miss_order := miss_order;
  old_miss_count := miss_count;
  old_noc_count := noc_count;
  old_fill_phase := fill_phase;
  if fill_phase >= 2 then
    old_fill_entry := fill_entry;
    old_writes_cache := writes_cache;
  else
    undefine old_fill_entry;
    old_writes_cache := false;
  end;
  old_sweep_pending := sweep_pending;
  old_sweep_running := sweep_running;
  old_sweep_write := sweep_write;
  old_epoch := epoch;
  old_invalidate_busy := invalidate_busy;
  tag_uses := 0;
  release_phase := (VARIANT = 1) ? 4 : 5;

  -- signals of the cycle before the edge
  macro_busy := old_fill_phase >= 2 & old_fill_phase <= 3 & old_writes_cache;
  if old_fill_phase = 1 & old_miss_count > 0 then
    macro_busy := !old_merge[old_miss_order[0]].stale;
  end;
  sweep_start := old_sweep_pending & (VARIANT = 4 | !macro_busy);
  hold_off := old_fill_phase = 1 | (VARIANT != 3 & old_fill_phase = 2)
              | old_sweep_pending | old_sweep_running;
  head_leaves := credit & old_head_ready;

  -- TAG RAM
  if old_slice.valid then
    tag_uses := tag_uses + 1;
  end;

  if old_fill_phase = 3 & old_writes_cache then
    tag_uses := tag_uses + 1;
    fill_word := old_tag;
  end;

  if old_fill_phase = 4 & old_writes_cache then
    tag_uses := tag_uses + 1;
    found := false;
    for w : WayId do
      if !found & !fill_word[w].valid then
        victim := w;
        found := true;
      end;
    end;
    if !found then
      victim := lfsr;
    end;
    tag := fill_word;
    tag[victim].valid := true;
    tag[victim].key := fill_row;
    tag[victim].epoch := fill_epoch;
  end;

  if old_sweep_write then
    tag_uses := tag_uses + 1;
    clear_word(tag);
  end;

  assert tag_uses <= 1 "tag RAM accessed twice in one cycle";

  -- FILL WRITER
  if old_fill_phase = 1 then
    assert old_miss_count > 0 "fill claimed with no miss outstanding";
    fill_entry := old_miss_order[0];
    assert old_merge[fill_entry].live & old_merge[fill_entry].key = fill_row
      "fill matched to another miss";
    writes_cache := !old_merge[fill_entry].stale;
    for i : EntryId do
      if i + 1 < miss_count then
        miss_order[i] := miss_order[i + 1];
      end;
    end;
    miss_count := miss_count - 1;
    undefine miss_order[miss_count];
  end;

  if old_fill_phase = release_phase then
    for i : QueueIndex do
      if i < old_queue_count & !queue[i].ready & queue[i].entry = old_fill_entry then
        queue[i].ready := true;
        undefine queue[i].entry;
        queue[i].row := fill_row;
        queue[i].epoch := fill_epoch;
      end;
    end;
    free_entry(old_fill_entry);
  end;

  if old_fill_phase = 5 then
    fill_phase := 0;
    undefine fill_row;
    undefine fill_epoch;
    undefine fill_entry;
    undefine writes_cache;
    undefine fill_word;
  elsif old_fill_phase != 0 then
    fill_phase := old_fill_phase + 1;
  end;

  -- QUEUE HEAD TO DISPATCH
  if head_leaves then
    serve(queue[0].row, queue[0].epoch, queue[0].expected, queue[0].floor);
    for i : QueueIndex do
      if i + 1 < queue_count then
        queue[i] := queue[i + 1];
      end;
    end;
    queue_count := queue_count - 1;
    undefine queue[queue_count];
  end;

  -- STAGE C RESOLVE AT A+3
  if old_c.valid then
    assert queue_count < QUEUE "lookup_queue overflow";
    tail := queue_count;
    queue_count := queue_count + 1;
    queue[tail].expected := old_c.key;
    queue[tail].floor := old_c.floor;
    if old_c.has_row then
      queue[tail].ready := true;
      -- Fills and stage C share the slot write bus, and the fill's row wins.
      if old_fill_phase = release_phase then
        queue[tail].row := fill_row;
        queue[tail].epoch := fill_epoch;
      else
        queue[tail].row := old_c.row;
        queue[tail].epoch := old_c.epoch;
      end;
    else
      if old_c.forward then
        chosen := last_entry;
      elsif old_c.matched then
        chosen := old_c.match_entry;
      else
        found := false;
        for e : EntryId do
          if !found & !old_merge[e].live then
            chosen := e;
            found := true;
          end;
        end;
        assert found "miss with no free merge entry";
        merge[chosen].live := true;
        merge[chosen].stale := false;
        merge[chosen].key := old_c.key;
        miss_order[miss_count] := chosen;
        miss_count := miss_count + 1;
        noc[noc_count].key := old_c.key;
        noc[noc_count].epoch := old_epoch;
        noc[noc_count].age := 0;
        noc_count := noc_count + 1;
      end;
      queue[tail].ready := false;
      queue[tail].entry := chosen;
      last_entry := chosen;
    end;
  end;

  -- STAGE B COMPARE, INTO STAGE C AT A+2
  bypass := false;
  if old_b.valid then
    matches := 0;
    for w : WayId do
      if old_b.word[w].valid & old_b.word[w].key = old_b.key then
        matches := matches + 1;
        hit_way := w;
      end;
    end;
    assert matches <= 1 "compare found the row in two ways";

    bypass := matches = 1 & old_queue_count = 0 & !old_c.valid & credit;
    if bypass then
      serve(old_b.word[hit_way].key, old_b.word[hit_way].epoch, old_b.key, old_b.floor);
      clear_c(c);
    else
      clear_c(c);
      c.valid := true;
      c.key := old_b.key;
      c.floor := old_b.floor;
      c.has_row := matches = 1;
      if matches = 1 then
        c.row := old_b.word[hit_way].key;
        c.epoch := old_b.word[hit_way].epoch;
      else
        c.forward := old_c.valid & !old_c.has_row & old_c.key = old_b.key;
        c.matched := false;
        for e : EntryId do
          if old_merge[e].live & !old_merge[e].stale & old_merge[e].key = old_b.key
             & !(VARIANT = 2 & old_fill_phase >= 2 & old_fill_entry = e) then
            c.matched := true;
            c.match_entry := e;
          end;
        end;
      end;
    end;
  else
    clear_c(c);
  end;

  -- RAM READ INTO STAGE B AT A+1
  if old_slice.valid then
    b.valid := true;
    b.key := old_slice.key;
    b.floor := old_slice.floor;
    b.word := old_tag;
  else
    clear_b(b);
  end;

  -- LOOKUP ACCEPTED AT A
  if lookup_ready & lookup_input != 0 then
    slice.valid := true;
    slice.key := lookup_input - 1;
    slice.floor := (old_epoch = 1 & !old_invalidate_busy) ? 1 : 0;
  else
    clear_slice(slice);
  end;

  -- MEMORY NOC
  -- The request register and the transfer take two edges, so a fill comes three edges
  -- after its entry is taken at the earliest.
  fill_taken := fill_ready & fill_valid & old_noc_count > 0 & noc[0].age = 2;
  if fill_taken then
    assert fill_phase = 0 "fill accepted while the fill writer is busy";
    fill_row := noc[0].key;
    fill_epoch := noc[0].epoch;
    fill_phase := 1;
    for i : EntryId do
      if i + 1 < noc_count then
        noc[i] := noc[i + 1];
      end;
    end;
    noc_count := noc_count - 1;
    undefine noc[noc_count];
  end;

  for i : EntryId do
    if i < old_noc_count - (fill_taken ? 1 : 0) & noc[i].age < 2 then
      noc[i].age := noc[i].age + 1;
    end;
  end;

  -- SWEEP
  sweep_write := old_sweep_running;
  if old_sweep_running then
    sweep_running := false;
  elsif sweep_start then
    sweep_running := true;
  end;
  if sweep_start then
    sweep_pending := false;
  elsif invalidate & !old_sweep_running then
    sweep_pending := true;
  end;

  -- INVALIDATE-ALL
  if invalidate then
    epoch := 1;
    invalidates_left := 0;
    invalidate_busy := true;
    for e : EntryId do
      if merge[e].live then
        merge[e].stale := true;
      end;
    end;
  elsif old_sweep_write & !old_sweep_running & !old_sweep_pending then
    invalidate_busy := false;
  end;

  -- READY REGISTERS
  lookup_ready := !hold_off
                  & queue_count + (slice.valid ? 1 : 0) + (b.valid ? 1 : 0) + (c.valid ? 1 : 0) < QUEUE
                  & live_count() + (slice.valid ? 1 : 0) + (b.valid ? 1 : 0) + (c.valid ? 1 : 0) < ENTRIES;
  fill_ready := !old_sweep_pending & !old_sweep_running & !fill_taken
                & !(old_fill_phase >= 1 & old_fill_phase <= 3);
end;
end;

-- CHECKS
invariant "no row in two ways of the set"
  forall v : WayId do
    forall w : WayId do
      (v != w & tag[v].valid & tag[w].valid) -> tag[v].key != tag[w].key
    end
  end;

invariant "a waiting slot waits on a live entry"
  forall i : QueueIndex do
    (i < queue_count & !queue[i].ready) -> merge[queue[i].entry].live
  end;

invariant "every entry in miss order is live, once, with its request owed"
  noc_count + (fill_phase = 1 ? 1 : 0) = miss_count
  & forall e : EntryId do
      in_miss_order(e) <= 1 & (in_miss_order(e) = 1 -> merge[e].live)
    end;

liveness "every lookup is served and every fill written"
  idle();
