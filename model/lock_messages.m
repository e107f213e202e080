-- ============================================================================
-- lock_messages.m : lock and replay messages between units
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes and variants
-- ----------------------------------------------------------------------------

const
  NBANK    : 2;
  NBUCKET  : 2;
  NWAY     : 1;
  NCTX     : 2;
  NLOCK    : 2;
  NPATTERN : 2;
  NFLIGHT  : 2;

  -- the specified design is BANK_ORDERED and releases a lock when its write
  -- merges
  BANK_ORDERED     : true;
  RELEASE_AT_ISSUE : false;

type
  Bank     : 0..NBANK-1;
  Bucket   : 0..NBUCKET-1;
  Way      : 0..NWAY-1;
  Ctx      : 0..NCTX-1;
  LockId   : 0..NLOCK-1;
  Pattern  : 0..NPATTERN-1;
  Slot     : 0..NFLIGHT-1;
  Count    : 0..NFLIGHT;
  QCount   : 0..NLOCK;
  Gen      : 0..1;
  Hits     : 0..2;
  Content  : 0..5;

  -- requesters: lookup contexts 0..NCTX-1, then the insert unit and the
  -- scanner; writes are issued from the write queue on behalf of the writer
  Unit     : 0..NCTX+1;

  Key     : enum { K_X, K_W, K_O };
  Fault   : enum { E_NONE, E_SINGLE, E_DOUBLE };
  OpKind  : enum { OP_PROBE, OP_INSREAD, OP_SCANREAD, OP_WRITE };
  Purpose : enum { P_INSERT, P_CONSUME, P_SCAN };
  Message : enum { M_HIT, M_MISS_NEXT, M_MISS, M_REPLAY, M_FULL, M_WRITING, M_DONE, M_CLEAN };

  CtxState  : enum { C_IDLE, C_WANT, C_FLIGHT, C_DONE };
  InsState  : enum { I_IDLE, I_WANT, I_FLIGHT, I_WRITE, I_DONE };
  ScanState : enum { S_TIMER, S_WANT, S_FLIGHT, S_DONE };

  Word : record
    valid   : boolean;
    err     : Fault;
    key     : Key;
    oneshot : boolean;
    expired : boolean;
    gen     : Gen;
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
    kind    : OpKind;
    unit    : Unit;
    key     : Key;
    pattern : Pattern;
    bucket  : Bucket;
    write   : Write;
  end;

  -- a bank's answer: the word it read, or nothing for a write
  Result : record
    kind : OpKind;
    unit : Unit;
    word : Word;
  end;

  Words : array [Bank] of Word;

  Lock : record
    used   : boolean;
    bank   : Bank;
    bucket : Bucket;
  end;

  -- Two messages can be outstanding for a unit: the insert unit hears that its
  -- write is queued and then that it has merged.
  Mailbox : record
    count   : 0..2;
    message : array [0..1] of Message;
  end;

  Context : record
    state   : CtxState;
    pattern : Pattern;
    after   : boolean;
  end;

var
  mem      : array [Bank] of array [Bucket] of array [Way] of Word;
  resgen   : array [Bank] of array [Bucket] of array [Way] of Gen;

  -- issue to banks, banks to merge, and the merge's record of issue order
  cmd      : array [Bank] of array [Slot] of Op;
  ncmd     : array [Bank] of Count;
  res      : array [Bank] of array [Slot] of Result;
  nres     : array [Bank] of Count;
  issued   : array [Slot] of Op;
  nissued  : Count;

  locks    : array [LockId] of Lock;
  queue    : array [LockId] of Write;
  qcount   : QCount;
  mailbox  : array [Unit] of Mailbox;

  ctx      : array [Ctx] of Context;
  ins      : InsState;
  ins_os   : boolean;
  ins_done : boolean;
  ins_full : boolean;
  scan     : ScanState;
  scan_pos : Bucket;
  hits_x   : array [Gen] of Hits;

-- ----------------------------------------------------------------------------
-- Words, hashing and locks
-- ----------------------------------------------------------------------------

procedure set_invalid(var word : Word);
begin
  undefine word;
  word.valid := false;
  word.err := E_NONE;
end;

procedure set_entry(var word : Word; key : Key; oneshot : boolean; expired : boolean; err : Fault; gen : Gen);
begin
  word.valid := true;
  word.err := err;
  word.key := key;
  word.oneshot := oneshot;
  word.expired := expired;
  word.gen := gen;
end;

function same_word(a : Word; b : Word) : boolean;
begin
  if a.valid != b.valid | a.err != b.err then
    return false;
  end;
  if !a.valid then
    return true;
  end;
  return a.key = b.key & a.oneshot = b.oneshot & a.expired = b.expired & a.gen = b.gen;
end;

function bucket_of(key : Key; bank : Bank) : Bucket;
begin
  if key = K_X then
    return bank % NBUCKET;
  else
    return (bank + 1) % NBUCKET;
  end;
end;

function op_bucket(op : Op; bank : Bank) : Bucket;
begin
  if op.kind = OP_SCANREAD then
    return op.bucket;
  else
    return bucket_of(op.key, bank);
  end;
end;

function locked(op : Op) : boolean;
begin
  return exists l : LockId do
    locks[l].used & op_bucket(op, locks[l].bank) = locks[l].bucket
  end;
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

procedure release(l : LockId);
begin
  assert locks[l].used "a lock was released twice";
  undefine locks[l];
  locks[l].used := false;
end;

procedure post(unit : Unit; message : Message);
begin
  if mailbox[unit].count = 2 then
    error "a message was sent to a unit that had two waiting";
  end;
  mailbox[unit].message[mailbox[unit].count] := message;
  mailbox[unit].count := mailbox[unit].count + 1;
end;

function take(unit : Unit) : Message;
var message : Message;
begin
  message := mailbox[unit].message[0];
  if mailbox[unit].count = 2 then
    mailbox[unit].message[0] := mailbox[unit].message[1];
  else
    undefine mailbox[unit].message[0];
  end;
  undefine mailbox[unit].message[1];
  mailbox[unit].count := mailbox[unit].count - 1;
  return message;
end;

procedure push_write(write : Write);
begin
  queue[qcount] := write;
  qcount := qcount + 1;
end;

-- ----------------------------------------------------------------------------
-- Requests
-- ----------------------------------------------------------------------------

ruleset c : Ctx do
rule "lookup accepted"
  ctx[c].state = C_IDLE
==>
begin
  ctx[c].state := C_WANT;
  ctx[c].pattern := 0;
  ctx[c].after := ins_done;
end;
end;

ruleset oneshot : boolean do
rule "insert accepted"
  ins = I_IDLE
==>
begin
  ins := I_WANT;
  ins_os := oneshot;
end;
end;

rule "scanner interval elapsed"
  scan = S_TIMER
==>
begin
  scan := S_WANT;
end;

-- ----------------------------------------------------------------------------
-- Issue
-- ----------------------------------------------------------------------------

function room() : boolean;
begin
  return nissued < NFLIGHT & forall b : Bank do ncmd[b] < NFLIGHT end;
end;

procedure send(op : Op);
begin
  for b : Bank do
    cmd[b][ncmd[b]] := op;
    ncmd[b] := ncmd[b] + 1;
  end;
  issued[nissued] := op;
  nissued := nissued + 1;
end;

-- Writes that hold locks go first, in the order of their locks.
rule "issue write"
  qcount > 0 & room()
==>
var op : Op;
begin
  undefine op;
  op.kind := OP_WRITE;
  op.unit := NCTX;
  op.write := queue[0];
  if RELEASE_AT_ISSUE then
    release(queue[0].lock);
  end;
  for q := 0 to NLOCK - 2 do
    queue[q] := queue[q + 1];
  end;
  undefine queue[NLOCK - 1];
  qcount := qcount - 1;
  send(op);
end;

ruleset unit : Unit do
rule "issue read"
  qcount = 0 & room()
  & ((unit < NCTX & ctx[unit].state = C_WANT)
     | (unit = NCTX & ins = I_WANT)
     | (unit = NCTX + 1 & scan = S_WANT))
==>
var op : Op;
begin
  undefine op;
  op.unit := unit;
  if unit < NCTX then
    op.kind := OP_PROBE;
    op.pattern := ctx[unit].pattern;
    if ctx[unit].pattern = 0 then
      op.key := K_X;
    else
      op.key := K_W;
    end;
    ctx[unit].state := C_FLIGHT;
  elsif unit = NCTX then
    op.kind := OP_INSREAD;
    op.key := K_X;
    ins := I_FLIGHT;
  else
    op.kind := OP_SCANREAD;
    op.bucket := scan_pos;
    scan := S_FLIGHT;
  end;
  send(op);
end;
end;

-- ----------------------------------------------------------------------------
-- Banks
-- ----------------------------------------------------------------------------

-- A bank takes the oldest command. The unordered variant lets it take any.
ruleset b : Bank; pick : Slot do
rule "bank"
  pick < ncmd[b] & nres[b] < NFLIGHT & (BANK_ORDERED -> pick = 0)
==>
var op : Op; result : Result;
begin
  op := cmd[b][pick];
  for s := 0 to NFLIGHT - 2 do
    if s >= pick then
      cmd[b][s] := cmd[b][s + 1];
    end;
  end;
  undefine cmd[b][NFLIGHT - 1];
  ncmd[b] := ncmd[b] - 1;

  undefine result;
  result.kind := op.kind;
  result.unit := op.unit;
  if op.kind = OP_WRITE then
    if op.write.bank = b then
      if !same_word(mem[b][op.write.bucket][op.write.way], op.write.snap) then
        error "a write found its word changed since the read that decided it";
      end;
      mem[b][op.write.bucket][op.write.way] := op.write.word;
    end;
  else
    result.word := mem[b][op_bucket(op, b)][0];
  end;

  res[b][nres[b]] := result;
  nres[b] := nres[b] + 1;
end;
end;

-- ----------------------------------------------------------------------------
-- Merge
-- ----------------------------------------------------------------------------

procedure merge_probe(op : Op; words : Words);
var hit : boolean; hbank : Bank; write : Write; bucket : Bucket; c : Ctx;
begin
  c := op.unit;
  if locked(op) then
    post(op.unit, M_REPLAY);
    return;
  end;

  hit := false;
  for b : Bank do
    if !hit & words[b].valid then
      if words[b].key = op.key then
        hit := true;
        hbank := b;
      end;
    end;
  end;

  -- inserted entry found after ins_done
  if ctx[c].after & !ins_full & op.pattern = 0 & !(ins_os & hits_x[1] > 0) then
    if !hit then
      error "an inserted entry was not found after ins_done";
    elsif words[hbank].gen != 1 then
      error "a lookup after ins_done found an older entry";
    end;
  end;

  if !hit then
    if op.pattern < NPATTERN - 1 then
      post(op.unit, M_MISS_NEXT);
    else
      post(op.unit, M_MISS);
    end;
    return;
  end;

  bucket := bucket_of(op.key, hbank);
  if words[hbank].oneshot then
    if free_locks() = 0 then
      post(op.unit, M_REPLAY);
      return;
    end;
    if hits_x[words[hbank].gen] = 1 then
      error "a one-shot entry was answered as a hit twice";
    end;
    hits_x[words[hbank].gen] := hits_x[words[hbank].gen] + 1;
    write.bank := hbank;
    write.bucket := bucket;
    write.way := 0;
    set_invalid(write.word);
    write.snap := words[hbank];
    write.purpose := P_CONSUME;
    write.lock := take_lock(hbank, bucket);
    push_write(write);
  end;
  if resgen[hbank][bucket][0] != words[hbank].gen then
    error "a hit was answered with the result word of another entry";
  end;
  post(op.unit, M_HIT);
end;

procedure merge_insert_read(op : Op; words : Words);
var target : Bank; found : boolean; write : Write;
begin
  if locked(op) then
    post(op.unit, M_REPLAY);
    return;
  end;

  found := false;
  for b : Bank do
    if !found & words[b].valid then
      if words[b].key = K_X then
        found := true;
        target := b;
      end;
    end;
  end;
  for b : Bank do
    if !found & !words[b].valid then
      found := true;
      target := b;
    end;
  end;

  if !found then
    post(op.unit, M_FULL);
  elsif free_locks() = 0 then
    post(op.unit, M_REPLAY);
  else
    write.bank := target;
    write.bucket := bucket_of(K_X, target);
    write.way := 0;
    set_entry(write.word, K_X, ins_os, false, E_NONE, 1);
    write.snap := words[target];
    write.purpose := P_INSERT;
    write.lock := take_lock(target, write.bucket);
    push_write(write);
    post(op.unit, M_WRITING);
  end;
end;

procedure merge_scanner_read(op : Op; words : Words);
var found : boolean; write : Write;
begin
  if locked(op) then
    post(op.unit, M_REPLAY);
    return;
  end;

  found := false;
  for b : Bank do
    if !found & (words[b].err = E_DOUBLE | (words[b].valid & (words[b].expired | words[b].err = E_SINGLE))) then
      found := true;
      write.bank := b;
      write.bucket := op.bucket;
      write.way := 0;
      if words[b].valid & !words[b].expired then
        write.word := words[b];
        write.word.err := E_NONE;
      else
        set_invalid(write.word);
      end;
      write.snap := words[b];
      write.purpose := P_SCAN;
    end;
  end;

  if !found then
    post(op.unit, M_CLEAN);
  elsif free_locks() = 0 then
    post(op.unit, M_REPLAY);
  else
    write.lock := take_lock(write.bank, write.bucket);
    push_write(write);
    post(op.unit, M_WRITING);
  end;
end;

rule "merge"
  forall b : Bank do nres[b] > 0 end
==>
var op : Op; words : Words;
begin
  assert nissued > 0 "a bank answered an operation that was never issued";
  op := issued[0];
  for s := 0 to NFLIGHT - 2 do
    issued[s] := issued[s + 1];
  end;
  undefine issued[NFLIGHT - 1];
  nissued := nissued - 1;

  -- each bank's oldest answer must belong to the oldest operation issued
  for b : Bank do
    if res[b][0].kind != op.kind | res[b][0].unit != op.unit then
      error "a bank answered out of issue order";
    end;
    words[b] := res[b][0].word;
    for s := 0 to NFLIGHT - 2 do
      res[b][s] := res[b][s + 1];
    end;
    undefine res[b][NFLIGHT - 1];
    nres[b] := nres[b] - 1;
  end;

  if op.kind = OP_PROBE then
    merge_probe(op, words);
  elsif op.kind = OP_INSREAD then
    merge_insert_read(op, words);
  elsif op.kind = OP_SCANREAD then
    merge_scanner_read(op, words);
  else
    -- every operation issued before the write has merged
    if !RELEASE_AT_ISSUE then
      release(op.write.lock);
    end;
    if op.write.purpose = P_INSERT then
      resgen[op.write.bank][op.write.bucket][op.write.way] := 1;
      post(NCTX, M_DONE);
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Units taking their messages
-- ----------------------------------------------------------------------------

ruleset c : Ctx do
rule "lookup context"
  mailbox[c].count > 0
==>
var message : Message;
begin
  message := take(c);
  if ctx[c].state != C_FLIGHT then
    error "a lookup context got a message that it did not expect";
  elsif message = M_HIT | message = M_MISS then
    ctx[c].state := C_DONE;
    undefine ctx[c].pattern;
    undefine ctx[c].after;
  elsif message = M_MISS_NEXT then
    ctx[c].pattern := ctx[c].pattern + 1;
    ctx[c].state := C_WANT;
  elsif message = M_REPLAY then
    ctx[c].state := C_WANT;
  else
    error "a lookup context got a message that it did not expect";
  end;
end;
end;

rule "insert unit"
  mailbox[NCTX].count > 0
==>
var message : Message;
begin
  message := take(NCTX);
  if ins = I_FLIGHT & message = M_REPLAY then
    ins := I_WANT;
  elsif ins = I_FLIGHT & message = M_FULL then
    ins := I_DONE;
    ins_done := true;
    ins_full := true;
  elsif ins = I_FLIGHT & message = M_WRITING then
    ins := I_WRITE;
  elsif ins = I_WRITE & message = M_DONE then
    ins := I_DONE;
    ins_done := true;
  else
    error "the insert unit got a message that it did not expect";
  end;
end;

rule "scanner"
  mailbox[NCTX + 1].count > 0
==>
var message : Message;
begin
  message := take(NCTX + 1);
  if scan = S_FLIGHT & (message = M_REPLAY | message = M_WRITING) then
    scan := S_TIMER;
  elsif scan = S_FLIGHT & message = M_CLEAN then
    scan := S_DONE;
    undefine scan_pos;
  else
    error "the scanner got a message that it did not expect";
  end;
end;

-- ----------------------------------------------------------------------------
-- Start states
-- ----------------------------------------------------------------------------

-- A way starts as 0 empty, 1 X one-shot, 2 X expired, 3 X with a single
-- error, 4 another key expired or 5 a double error. X stands only in its own
-- buckets and only once. The scanner reads one position.

procedure fill(var word : Word; content : Content);
begin
  if content = 0 then
    set_invalid(word);
  elsif content = 1 then
    set_entry(word, K_X, true, false, E_NONE, 0);
  elsif content = 2 then
    set_entry(word, K_X, false, true, E_NONE, 0);
  elsif content = 3 then
    set_entry(word, K_X, false, false, E_SINGLE, 0);
  elsif content = 4 then
    set_entry(word, K_O, false, true, E_NONE, 0);
  else
    set_invalid(word);
    word.err := E_DOUBLE;
  end;
end;

function content_ok(bank : Bank; bucket : Bucket; content : Content; position : Bucket) : boolean;
begin
  if bucket_of(K_X, bank) = bucket then
    return bucket = position | content = 0 | content = 1 | content = 4;
  else
    return content = 0 | (bucket = position & (content = 4 | content = 5));
  end;
end;

ruleset c00 : Content; c01 : Content; c10 : Content; c11 : Content; position : Bucket do
startstate "table"
begin
  assert NBANK = 2 & NBUCKET = 2 & NWAY = 1 "start states are written for 2 banks, 2 buckets and 1 way";
  if content_ok(0, 0, c00, position) & content_ok(0, 1, c01, position)
     & content_ok(1, 0, c10, position) & content_ok(1, 1, c11, position)
     & !(c00 >= 1 & c00 <= 3 & c11 >= 1 & c11 <= 3) then
    fill(mem[0][0][0], c00);
    fill(mem[0][1][0], c01);
    fill(mem[1][0][0], c10);
    fill(mem[1][1][0], c11);
    scan_pos := position;
  else
    -- tables that the rules exclude start empty, which repeats a start state
    for b : Bank do
      for k : Bucket do
        set_invalid(mem[b][k][0]);
      end;
    end;
    scan_pos := 0;
  end;
  for b : Bank do
    for k : Bucket do
      resgen[b][k][0] := 0;
    end;
  end;

  undefine cmd;
  undefine res;
  undefine issued;
  for b : Bank do
    ncmd[b] := 0;
    nres[b] := 0;
  end;
  nissued := 0;
  for l : LockId do
    undefine locks[l];
    locks[l].used := false;
  end;
  undefine queue;
  qcount := 0;
  for u : Unit do
    undefine mailbox[u];
    mailbox[u].count := 0;
  end;

  for c : Ctx do
    undefine ctx[c];
    ctx[c].state := C_IDLE;
  end;
  ins := I_IDLE;
  undefine ins_os;
  ins_done := false;
  ins_full := false;
  scan := S_TIMER;
  for g : Gen do
    hits_x[g] := 0;
  end;
end;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

function finished() : boolean;
begin
  return (forall c : Ctx do ctx[c].state = C_DONE end)
       & ins = I_DONE & scan = S_DONE & qcount = 0 & nissued = 0;
end;

rule "all requests complete"
  finished()
==>
begin
end;

invariant "at most one lock per bucket"
  forall i : LockId do forall j : LockId do
    (i != j & locks[i].used & locks[j].used)
      -> !(locks[i].bank = locks[j].bank & locks[i].bucket = locks[j].bucket)
  end end;

liveness "every lookup, the insert and the scanner complete"
  finished();
