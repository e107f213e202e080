-- ============================================================================
-- lock_pipeline.m : issue to merge pipeline with bucket locks
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes, requesters and variants
-- ----------------------------------------------------------------------------

const
  NBANK       : 2;
  NBUCKET     : 2;
  NWAY        : 1;
  NCTX        : 2;
  NLOCK       : 2;
  NPATTERN    : 2;

  STAGE_C     : 6;
  STAGE_M     : 7;
  STALL_LIMIT : 24;

  -- requesters present in a run
  LOOKUPS     : true;
  INSERTER    : true;
  SCANNER     : false;
  CLEARING    : false;

  -- the specified design is BYPASS, one scanner lock per read, DRAIN and
  -- release when the write loads stage C
  BYPASS        : true;
  SCAN_MULTI    : false;
  DRAIN         : true;
  RELEASE_STAGE : STAGE_C;

type
  Bank     : 0..NBANK-1;
  Bucket   : 0..NBUCKET-1;
  Way      : 0..NWAY-1;
  Ctx      : 0..NCTX-1;
  LockId   : 0..NLOCK-1;
  Pattern  : 0..NPATTERN-1;
  Stage    : 0..STAGE_M;
  Epoch    : 0..1;
  Gen      : 0..1;
  QCount   : 0..NLOCK;
  Hits     : 0..2;
  SweepPos : 0..NBUCKET;
  Content  : 0..5;
  Stall    : 0..STALL_LIMIT;
  Pick     : 0..NCTX+2;
  Event    : 0..NCTX+4;

  Key     : enum { K_X, K_W, K_O };
  Fault   : enum { E_NONE, E_SINGLE, E_DOUBLE };
  OpKind  : enum { OP_NONE, OP_PROBE, OP_INSREAD, OP_SCANREAD, OP_WRITE, OP_CLEAR };
  Purpose : enum { P_INSERT, P_CONSUME, P_SCAN };
  Outcome : enum { IO_UPDATE, IO_NEW, IO_FULL };

  CtxState  : enum { C_IDLE, C_WAIT, C_FLIGHT, C_DONE };
  InsState  : enum { I_IDLE, I_WAIT, I_FLIGHT, I_WRITE, I_DONE };
  ScanState : enum { S_TIMER, S_WAIT, S_FLIGHT, S_DONE };
  Sweep     : enum { SW_NONE, SW_DRAIN, SW_RUN, SW_DONE };

  -- Fields other than valid and err are undefined in an invalid word. A
  -- double error is held as an invalid word, which is how the bank reports it.
  Word : record
    valid   : boolean;
    err     : Fault;
    key     : Key;
    oneshot : boolean;
    expired : boolean;
    gen     : Gen;
    epoch   : Epoch;
  end;

  Lock : record
    used   : boolean;
    bank   : Bank;
    bucket : Bucket;
  end;

  Write : record
    bank    : Bank;
    bucket  : Bucket;
    way     : Way;
    word    : Word;
    snap    : Word;
    purpose : Purpose;
    lock    : LockId;
  end;

  Op : record
    kind     : OpKind;
    ctx      : Ctx;
    pattern  : Pattern;
    key      : Key;
    epoch    : Epoch;
    bucket   : Bucket;
    way      : Way;
    c_locked : boolean;
    hit      : boolean;
    hbank    : Bank;
    hway     : Way;
    hword    : Word;
    outcome  : Outcome;
    need     : array [Bank] of boolean;
    scrub    : array [Bank] of Word;
    snaps    : array [Bank] of Word;
    write    : Write;
  end;

  Context : record
    state   : CtxState;
    pattern : Pattern;
    after   : boolean;
  end;

var
  mem       : array [Bank] of array [Bucket] of array [Way] of Word;
  resgen    : array [Bank] of array [Bucket] of array [Way] of Gen;
  pipe      : array [Stage] of Op;
  locks     : array [LockId] of Lock;
  last_lock : Lock;
  queue     : array [LockId] of Write;
  qcount    : QCount;

  ctx       : array [Ctx] of Context;
  ins       : InsState;
  ins_os    : boolean;
  ins_done  : boolean;
  ins_full  : boolean;
  scan      : ScanState;
  scan_pos  : Bucket;

  epoch     : Epoch;
  sweep     : Sweep;
  sweep_pos : SweepPos;
  gone      : boolean;
  hits_x    : array [Gen] of Hits;
  stall     : Stall;

-- ----------------------------------------------------------------------------
-- Words, hashing and lock compare
-- ----------------------------------------------------------------------------

procedure set_invalid(var word : Word);
begin
  undefine word;
  word.valid := false;
  word.err := E_NONE;
end;

procedure set_entry(var word : Word; key : Key; oneshot : boolean; expired : boolean; err : Fault; gen : Gen; ep : Epoch);
begin
  word.valid := true;
  word.err := err;
  word.key := key;
  word.oneshot := oneshot;
  word.expired := expired;
  word.gen := gen;
  word.epoch := ep;
end;

function same_word(a : Word; b : Word) : boolean;
begin
  if a.valid != b.valid | a.err != b.err then
    return false;
  end;
  if !a.valid then
    return true;
  end;
  return a.key = b.key & a.oneshot = b.oneshot & a.expired = b.expired & a.gen = b.gen & a.epoch = b.epoch;
end;

-- X and W (X under pattern 1) fall in different buckets of the two banks, and
-- the new seeds of a sweep swap them, so one lock meets both keys.
function bucket_of(key : Key; bank : Bank; ep : Epoch) : Bucket;
begin
  if key = K_X then
    return (bank + ep) % NBUCKET;
  else
    return (bank + ep + 1) % NBUCKET;
  end;
end;

function is_read(op : Op) : boolean;
begin
  return op.kind = OP_PROBE | op.kind = OP_INSREAD | op.kind = OP_SCANREAD;
end;

function op_bucket(op : Op; bank : Bank) : Bucket;
begin
  if op.kind = OP_SCANREAD then
    return op.bucket;
  else
    return bucket_of(op.key, bank, op.epoch);
  end;
end;

function meets(op : Op; lock : Lock) : boolean;
begin
  return lock.used & op_bucket(op, lock.bank) = lock.bucket;
end;

function locked_in_table(op : Op) : boolean;
begin
  return exists l : LockId do meets(op, locks[l]) end;
end;

function free_locks() : QCount;
var count : QCount;
begin
  count := 0;
  for l : LockId do
    if !locks[l].used then
      count := count + 1;
    end;
  end;
  return count;
end;

-- ----------------------------------------------------------------------------
-- Reads at the macros
-- ----------------------------------------------------------------------------

-- Every operation reaches the macros a fixed 3 cycles after issue, so reads
-- and writes are applied at issue, which keeps their order exactly.

procedure find_key(var op : Op);
var bucket : Bucket;
begin
  op.hit := false;
  for bank : Bank do
    bucket := bucket_of(op.key, bank, op.epoch);
    for way : Way do
      if !op.hit & mem[bank][bucket][way].valid then
        if mem[bank][bucket][way].key = op.key then
          op.hit := true;
          op.hbank := bank;
          op.hway := way;
          op.hword := mem[bank][bucket][way];
        end;
      end;
    end;
  end;
end;

procedure insert_read(var op : Op);
var best : Bank; best_load : 0..NWAY; load : 0..NWAY; bucket : Bucket; found : boolean;
begin
  find_key(op);
  if op.hit then
    op.outcome := IO_UPDATE;
    op.bucket := bucket_of(K_X, op.hbank, op.epoch);
    op.way := op.hway;
    return;
  end;

  best := 0;
  best_load := NWAY;
  for bank : Bank do
    load := 0;
    for way : Way do
      if mem[bank][bucket_of(K_X, bank, op.epoch)][way].valid then
        load := load + 1;
      end;
    end;
    if load < best_load then
      best := bank;
      best_load := load;
    end;
  end;

  if best_load = NWAY then
    op.outcome := IO_FULL;
  else
    op.outcome := IO_NEW;
    op.hbank := best;
    bucket := bucket_of(K_X, best, op.epoch);
    op.bucket := bucket;
    found := false;
    for way : Way do
      if !found & !mem[best][bucket][way].valid then
        found := true;
        op.way := way;
      end;
    end;
    op.hword := mem[best][bucket][op.way];
  end;
end;

procedure scanner_read(var op : Op);
var word : Word;
begin
  for bank : Bank do
    word := mem[bank][op.bucket][op.way];
    op.need[bank] := false;
    if word.err = E_DOUBLE then
      op.need[bank] := true;
      set_invalid(op.scrub[bank]);
      op.snaps[bank] := word;
    elsif word.valid then
      if word.expired then
        op.need[bank] := true;
        set_invalid(op.scrub[bank]);
        op.snaps[bank] := word;
      elsif word.err = E_SINGLE then
        op.need[bank] := true;
        op.scrub[bank] := word;
        op.scrub[bank].err := E_NONE;
        op.snaps[bank] := word;
      end;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Issue
-- ----------------------------------------------------------------------------

procedure issue_write(var op : Op; write : Write);
begin
  if !same_word(mem[write.bank][write.bucket][write.way], write.snap) then
    error "a write found its word changed since the read that decided it";
  end;
  if !(locks[write.lock].used & locks[write.lock].bank = write.bank & locks[write.lock].bucket = write.bucket) then
    error "a write was issued without its lock";
  end;
  mem[write.bank][write.bucket][write.way] := write.word;
  op.kind := OP_WRITE;
  op.write := write;
  undefine op.write.word;
  undefine op.write.snap;
end;

procedure issue_clear(var op : Op; bucket : Bucket);
begin
  for bank : Bank do
    for way : Way do
      set_invalid(mem[bank][bucket][way]);
    end;
  end;
  op.kind := OP_CLEAR;
  op.bucket := bucket;
end;

procedure issue_probe(var op : Op; c : Ctx);
begin
  op.kind := OP_PROBE;
  op.ctx := c;
  op.pattern := ctx[c].pattern;
  if ctx[c].pattern = 0 then
    op.key := K_X;
  else
    op.key := K_W;
  end;
  op.epoch := epoch;
  find_key(op);
  ctx[c].state := C_FLIGHT;
end;

procedure issue_insert_read(var op : Op);
begin
  op.kind := OP_INSREAD;
  op.key := K_X;
  op.epoch := epoch;
  insert_read(op);
  ins := I_FLIGHT;
end;

procedure issue_scanner_read(var op : Op);
begin
  op.kind := OP_SCANREAD;
  op.bucket := scan_pos;
  op.way := 0;
  scanner_read(op);
  scan := S_FLIGHT;
end;

-- ----------------------------------------------------------------------------
-- Merge
-- ----------------------------------------------------------------------------

procedure push_write(write : Write);
begin
  queue[qcount] := write;
  qcount := qcount + 1;
end;

function take_lock(bank : Bank; bucket : Bucket) : LockId;
var found : boolean; chosen : LockId;
begin
  found := false;
  chosen := 0;
  for l : LockId do
    if !found & !locks[l].used then
      found := true;
      chosen := l;
    end;
  end;
  assert found "a lock was taken from a full table";
  locks[chosen].used := true;
  locks[chosen].bank := bank;
  locks[chosen].bucket := bucket;
  return chosen;
end;

-- The bypass register keeps one lock, the first that a merge takes.
procedure note_lock(var taken : Lock; bank : Bank; bucket : Bucket);
begin
  if !taken.used then
    taken.used := true;
    taken.bank := bank;
    taken.bucket := bucket;
  end;
end;

procedure answer(c : Ctx; hit : boolean; op : Op);
begin
  assert ctx[c].state = C_FLIGHT "a response for a lookup that is not in flight";

  if hit then
    -- one-shot entries
    if op.hword.key = K_X & op.hword.oneshot then
      if hits_x[op.hword.gen] = 1 then
        error "a one-shot entry was answered as a hit twice";
      end;
      hits_x[op.hword.gen] := hits_x[op.hword.gen] + 1;
    end;

    -- result word of the same entry
    if resgen[op.hbank][bucket_of(op.key, op.hbank, op.epoch)][op.hway] != op.hword.gen then
      error "a hit was answered with the result word of another entry";
    end;
  end;

  ctx[c].state := C_DONE;
  undefine ctx[c].pattern;
  undefine ctx[c].after;
end;

-- An entry that the insert stored must be found by a lookup accepted after
-- ins_done, unless it was consumed or cleared since.
procedure check_found(c : Ctx; op : Op);
begin
  if ctx[c].after & !ins_full & op.pattern = 0 & !gone & !(ins_os & hits_x[1] > 0) then
    if !op.hit then
      error "an inserted entry was not found after ins_done";
    elsif op.hword.gen != 1 then
      error "a lookup after ins_done found an older entry";
    end;
  end;
end;

procedure merge_probe(op : Op; locked : boolean; var taken : Lock; var progress : boolean);
var write : Write; bucket : Bucket;
begin
  if locked then
    ctx[op.ctx].state := C_WAIT;
    return;
  end;

  check_found(op.ctx, op);
  progress := true;
  if op.hit & op.hword.oneshot then
    if free_locks() = 0 then
      ctx[op.ctx].state := C_WAIT;
      progress := false;
    else
      bucket := bucket_of(op.key, op.hbank, op.epoch);
      write.bank := op.hbank;
      write.bucket := bucket;
      write.way := op.hway;
      set_invalid(write.word);
      write.snap := op.hword;
      write.purpose := P_CONSUME;
      write.lock := take_lock(op.hbank, bucket);
      note_lock(taken, op.hbank, bucket);
      push_write(write);
      answer(op.ctx, true, op);
    end;
  elsif op.hit then
    answer(op.ctx, true, op);
  elsif op.pattern < NPATTERN - 1 then
    ctx[op.ctx].pattern := op.pattern + 1;
    ctx[op.ctx].state := C_WAIT;
  else
    answer(op.ctx, false, op);
  end;
end;

procedure merge_insert_read(op : Op; locked : boolean; var taken : Lock; var progress : boolean);
var write : Write;
begin
  assert ins = I_FLIGHT "an insert read merged with no insert in flight";
  if locked then
    ins := I_WAIT;
  elsif op.outcome = IO_FULL then
    ins := I_DONE;
    ins_done := true;
    ins_full := true;
    progress := true;
  elsif free_locks() = 0 then
    ins := I_WAIT;
  else
    write.bank := op.hbank;
    write.bucket := op.bucket;
    write.way := op.way;
    set_entry(write.word, K_X, ins_os, false, E_NONE, 1, op.epoch);
    write.snap := op.hword;
    write.purpose := P_INSERT;
    write.lock := take_lock(op.hbank, op.bucket);
    note_lock(taken, op.hbank, op.bucket);
    push_write(write);
    ins := I_WRITE;
    progress := true;
  end;
end;

procedure merge_scanner_read(op : Op; locked : boolean; var taken : Lock; var progress : boolean);
var write : Write; wanted : QCount;
begin
  assert scan = S_FLIGHT "a scanner read merged with no scanner read in flight";
  wanted := 0;
  for bank : Bank do
    if op.need[bank] & (SCAN_MULTI | wanted = 0) then
      wanted := wanted + 1;
    end;
  end;

  if locked | free_locks() < wanted then
    scan := S_TIMER;
  elsif wanted = 0 then
    scan := S_DONE;
    undefine scan_pos;
    progress := true;
  else
    wanted := 0;
    for bank : Bank do
      if op.need[bank] & (SCAN_MULTI | wanted = 0) then
        wanted := wanted + 1;
        write.bank := bank;
        write.bucket := op.bucket;
        write.way := op.way;
        write.word := op.scrub[bank];
        write.snap := op.snaps[bank];
        write.purpose := P_SCAN;
        write.lock := take_lock(bank, op.bucket);
        note_lock(taken, bank, op.bucket);
        push_write(write);
      end;
    end;
    scan := S_TIMER;
    progress := true;
  end;
end;

procedure merge(op : Op; var taken : Lock; var progress : boolean);
var locked : boolean;
begin
  locked := false;
  if is_read(op) then
    locked := op.c_locked | (BYPASS & meets(op, last_lock));
  end;

  if op.kind = OP_PROBE then
    merge_probe(op, locked, taken, progress);
  elsif op.kind = OP_INSREAD then
    merge_insert_read(op, locked, taken, progress);
  elsif op.kind = OP_SCANREAD then
    merge_scanner_read(op, locked, taken, progress);

  -- the insert write carries the result word and ins_done in its merge slot
  elsif op.kind = OP_WRITE then
    progress := true;
    if op.write.purpose = P_INSERT then
      resgen[op.write.bank][op.write.bucket][op.write.way] := 1;
      ins := I_DONE;
      ins_done := true;
    end;

  elsif op.kind = OP_CLEAR then
    progress := true;
    if op.bucket = NBUCKET - 1 then
      sweep := SW_DONE;
      gone := ins_done & !ins_full;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Requesters, arbitration and the drain
-- ----------------------------------------------------------------------------

function readies_up() : boolean;
begin
  return sweep = SW_NONE | sweep = SW_DONE;
end;

function pipeline_empty() : boolean;
begin
  return forall s : Stage do pipe[s].kind = OP_NONE end;
end;

function drained() : boolean;
begin
  return (forall c : Ctx do ctx[c].state = C_IDLE | ctx[c].state = C_DONE end)
       & (ins = I_IDLE | ins = I_DONE)
       & qcount = 0
       & (forall l : LockId do !locks[l].used end)
       & pipeline_empty();
end;

function busy() : boolean;
begin
  return (exists c : Ctx do ctx[c].state = C_WAIT | ctx[c].state = C_FLIGHT end)
       | ins = I_WAIT | ins = I_FLIGHT | ins = I_WRITE
       | scan = S_WAIT | scan = S_FLIGHT
       | sweep = SW_DRAIN | sweep = SW_RUN
       | qcount > 0
       | !pipeline_empty();
end;

-- The arbiter never leaves a slot empty while a read waits. Gaps between
-- reads come from request timing alone, and the scanner interval is a timer
-- event of its own.

function waiting(pick : Pick) : boolean;
begin
  if pick < NCTX then
    return ctx[pick].state = C_WAIT;
  elsif pick = NCTX then
    return ins = I_WAIT;
  elsif pick = NCTX + 1 then
    return scan = S_WAIT & readies_up();
  else
    return false;
  end;
end;

function can_pick(pick : Pick) : boolean;
begin
  if qcount > 0 | (sweep = SW_RUN & sweep_pos < NBUCKET) then
    return pick = NCTX + 2;
  elsif pick = NCTX + 2 then
    return !(exists p : Pick do waiting(p) end);
  else
    return waiting(pick);
  end;
end;

function can_accept(event : Event) : boolean;
begin
  if event < NCTX then
    return readies_up() & ctx[event].state = C_IDLE;
  elsif event < NCTX + 2 then
    return INSERTER & readies_up() & ins = I_IDLE;
  elsif event = NCTX + 2 then
    return scan = S_TIMER & readies_up();
  elsif event = NCTX + 3 then
    return CLEARING & sweep = SW_NONE;
  else
    return true;
  end;
end;

function finished() : boolean;
begin
  return (forall c : Ctx do ctx[c].state = C_DONE end)
       & (ins = I_DONE | !INSERTER)
       & scan = S_DONE
       & readies_up()
       & qcount = 0
       & pipeline_empty();
end;

-- ----------------------------------------------------------------------------
-- One clock cycle
-- ----------------------------------------------------------------------------

ruleset pick : Pick; event : Event do
rule "cycle"
  !finished() & can_pick(pick) & can_accept(event)
==>
var taken : Lock; next : Op; l : LockId; progress : boolean;
begin

  -- requests accepted in this cycle
  if event < NCTX then
    ctx[event].state := C_WAIT;
    ctx[event].pattern := 0;
    ctx[event].after := ins_done;
  elsif event < NCTX + 2 then
    ins := I_WAIT;
    ins_os := event = NCTX + 1;
  elsif event = NCTX + 2 then
    scan := S_WAIT;
  elsif event = NCTX + 3 then
    sweep := SW_DRAIN;
  end;

  -- lock compare against the table at stage C
  if is_read(pipe[STAGE_C]) then
    pipe[STAGE_C].c_locked := locked_in_table(pipe[STAGE_C]);
  end;

  -- merge at stage M; its lock is in the table from the next edge
  undefine taken;
  taken.used := false;
  progress := false;
  if pipe[STAGE_M].kind != OP_NONE then
    merge(pipe[STAGE_M], taken, progress);
  end;
  last_lock := taken;

  -- release by the write that loads the release stage
  if pipe[RELEASE_STAGE - 1].kind = OP_WRITE then
    l := pipe[RELEASE_STAGE - 1].write.lock;
    undefine locks[l];
    locks[l].used := false;
  end;

  -- advance the pipeline
  for s := STAGE_M to 1 by -1 do
    pipe[s] := pipe[s - 1];
  end;
  undefine pipe[0];
  pipe[0].kind := OP_NONE;

  -- the sweep starts once drained
  if sweep = SW_DRAIN & (!DRAIN | drained()) then
    sweep := SW_RUN;
    sweep_pos := 0;
    epoch := 1;
  end;

  -- issue slot
  undefine next;
  next.kind := OP_NONE;
  if sweep = SW_RUN & sweep_pos < NBUCKET then
    issue_clear(next, sweep_pos);
    sweep_pos := sweep_pos + 1;
  elsif qcount > 0 then
    issue_write(next, queue[0]);
    for q := 0 to NLOCK - 2 do
      queue[q] := queue[q + 1];
    end;
    undefine queue[NLOCK - 1];
    qcount := qcount - 1;
  elsif pick < NCTX then
    issue_probe(next, pick);
  elsif pick = NCTX then
    issue_insert_read(next);
  elsif pick = NCTX + 1 then
    issue_scanner_read(next);
  end;
  pipe[0] := next;

  -- Progress watchdog. Cycles with no work pending only hold the count, so a
  -- read that replays between scanner timer events is still caught.
  if progress then
    stall := 0;
  elsif busy() then
    if stall = STALL_LIMIT - 1 then
      error "no request made progress for STALL_LIMIT cycles";
    end;
    stall := stall + 1;
  end;
end;
end;

-- ----------------------------------------------------------------------------
-- Start states
-- ----------------------------------------------------------------------------

-- A way starts as 0 empty, 1 X one-shot, 2 X expired, 3 X with a single
-- error, 4 another key expired or 5 a double error. X stands only in its own
-- buckets and only once. The age counter does not move in the model, so the
-- entry that the insert writes never expires.
--
-- Contents that only the scanner tells apart are used only where it reads:
-- the way at its position in each bank. Elsewhere an expired or faulty X is
-- plain X to lookups and the insert, and a double error is a free way.

function content_ok(bank : Bank; bucket : Bucket; content : Content; position : Bucket) : boolean;
var x_bucket : boolean; scanned : boolean;
begin
  x_bucket := bucket_of(K_X, bank, 0) = bucket;
  scanned := SCANNER & bucket = position;
  if content >= 1 & content <= 3 & !x_bucket then
    return false;
  elsif !x_bucket & !scanned then
    return content = 0;
  elsif !scanned then
    return content != 3 & (content != 5 | !SCANNER);
  else
    return true;
  end;
end;

function table_ok(c00 : Content; c01 : Content; c10 : Content; c11 : Content; position : Bucket) : boolean;
begin
  return content_ok(0, 0, c00, position) & content_ok(0, 1, c01, position)
       & content_ok(1, 0, c10, position) & content_ok(1, 1, c11, position)
       & !(c00 >= 1 & c00 <= 3 & c11 >= 1 & c11 <= 3)
       & (SCANNER | position = 0);
end;

procedure fill(var word : Word; content : Content);
begin
  if content = 0 then
    set_invalid(word);
  elsif content = 1 then
    set_entry(word, K_X, true, false, E_NONE, 0, 0);
  elsif content = 2 then
    set_entry(word, K_X, false, true, E_NONE, 0, 0);
  elsif content = 3 then
    set_entry(word, K_X, false, false, E_SINGLE, 0, 0);
  elsif content = 4 then
    set_entry(word, K_O, false, true, E_NONE, 0, 0);
  else
    set_invalid(word);
    word.err := E_DOUBLE;
  end;
end;

ruleset c00 : Content; c01 : Content; c10 : Content; c11 : Content; position : Bucket do
startstate "table"
begin
  assert NBANK = 2 & NBUCKET = 2 & NWAY = 1 "start states are written for 2 banks, 2 buckets and 1 way";

  -- tables that the rules exclude start empty, which repeats a start state
  if table_ok(c00, c01, c10, c11, position) then
    fill(mem[0][0][0], c00);
    fill(mem[0][1][0], c01);
    fill(mem[1][0][0], c10);
    fill(mem[1][1][0], c11);
    scan_pos := position;
  else
    for bank : Bank do
      for bucket : Bucket do
        set_invalid(mem[bank][bucket][0]);
      end;
    end;
    scan_pos := 0;
  end;
  for bank : Bank do
    for bucket : Bucket do
      for way : Way do
        resgen[bank][bucket][way] := 0;
      end;
    end;
  end;

  for s : Stage do
    undefine pipe[s];
    pipe[s].kind := OP_NONE;
  end;
  for l : LockId do
    undefine locks[l];
    locks[l].used := false;
  end;
  undefine last_lock;
  last_lock.used := false;
  undefine queue;
  qcount := 0;

  for c : Ctx do
    undefine ctx[c];
    if LOOKUPS then
      ctx[c].state := C_IDLE;
    else
      ctx[c].state := C_DONE;
    end;
  end;
  ins := I_IDLE;
  undefine ins_os;
  ins_done := false;
  ins_full := false;
  if SCANNER then
    scan := S_TIMER;
  else
    scan := S_DONE;
    undefine scan_pos;
  end;

  epoch := 0;
  sweep := SW_NONE;
  undefine sweep_pos;
  gone := false;
  for g : Gen do
    hits_x[g] := 0;
  end;
  stall := 0;
end;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "at most one lock per bucket"
  forall i : LockId do forall j : LockId do
    (i != j & locks[i].used & locks[j].used)
      -> !(locks[i].bank = locks[j].bank & locks[i].bucket = locks[j].bucket)
  end end;

invariant "no entry of the old seeds after the sweep"
  sweep = SW_DONE ->
    forall b : Bank do forall k : Bucket do forall w : Way do
      mem[b][k][w].valid -> mem[b][k][w].epoch = epoch
    end end end;
