-- Slice tracker, ring merge, return path and output sequencer, cycle by cycle

const
  ENTRIES: 3;
  SLOTS: 3;
  SECTORS: 4;
  FULL: 15;
  READ_QUEUE: 5;
  INBOX: 2;
  OUT_DEPTH: 4;

  -- stream
  USES: 9;
  RECORDS: 2;
  LINES: 4;

  -- decisions the plan leaves open, 1 for the design
  MERGE_WAITS_FOR_ROOM: 1;

  -- variants, all 0 for the design
  BIT_AT_CAPTURE: 0;
  READ_WHILE_WRITTEN: 0;
  STALE_ENTRY_WRITE: 0;
  UNION_MASK: 0;
  MERGE_BESIDE_LOOKUP: 0;

type
  EntryId: 0..ENTRIES - 1;
  SlotIndex: 0..SLOTS - 1;
  Sector: 0..SECTORS - 1;
  Mask: 0..FULL;
  LineId: 0..LINES - 1;
  UseId: 0..USES;
  RecordId: 0..RECORDS;
  Kind: enum { plain, mergeIn, mergeOut };

  Use: record
    kind: Kind;
    line: LineId;
    mask: Mask;
    emit: Mask;
  end;

  Entry: record
    valid: boolean;
    line: LineId;
    needed: Mask;
    returned: Mask;
    uses: 0..SLOTS;
  end;

  -- use is kept for the checks only
  Slot: record
    entry: EntryId;
    mask: Mask;
    merged: boolean;
    use: UseId;
  end;

  -- line is what the memory will return, kept for the checks only
  Read: record
    entry: EntryId;
    k: Sector;
    line: LineId;
  end;

  Captured: record
    valid: boolean;
    entry: EntryId;
    k: Sector;
    data: LineId;
  end;

  Outstanding: record
    valid: boolean;
    line: LineId;
  end;

  OutSector: record
    use: UseId;
    k: Sector;
    data: LineId;
  end;

var
  stream: array [0..USES - 1] of Use;
  recordSectors: array [0..RECORDS - 1] of Mask;

  next: UseId;
  tracker: array [EntryId] of Entry;
  order: array [SlotIndex] of Slot;
  orderCount: 0..SLOTS;
  inbox: array [0..INBOX - 1] of Mask;
  inboxCount: 0..INBOX;
  readQueue: array [0..READ_QUEUE - 1] of Read;
  readCount: 0..READ_QUEUE;
  rd: Read;
  rdValid: boolean;
  capture: Captured;
  macro: array [Sector] of array [EntryId] of LineId;
  output: array [0..OUT_DEPTH - 1] of OutSector;
  outCount: 0..OUT_DEPTH;

  -- memory and checks
  outstanding: array [EntryId] of array [Sector] of Outstanding;
  recordsIn: RecordId;
  issued: array [EntryId] of Mask;
  consumedUse: UseId;
  consumedMask: Mask;

-- mask operations

function both(a: Mask; b: Mask): Mask;
begin
  return (a + 0) & b;
end;

function either(a: Mask; b: Mask): Mask;
begin
  return (a + 0) | b;
end;

function without(a: Mask; b: Mask): Mask;
begin
  return (a + 0) & (FULL - b);
end;

function within(a: Mask; b: Mask): boolean;
begin
  return both(a, b) = a;
end;

function bit(k: Sector): Mask;
begin
  return 1 << k;
end;

function has(m: Mask; k: Sector): boolean;
begin
  return both(m, bit(k)) != 0;
end;

function lowest(m: Mask): Sector;
begin
  for k: Sector do
    if has(m, k) then return k; end;
  end;
  error "empty mask";
end;

-- stream
-- Sector k covers column k[0] and row half k[1] of its line. Lines 0, 1 and
-- 3 are used twice with one use between, so a lookup can hit an entry in the
-- cycle that releases it or that a record merges into. Line 1 is straddling
-- and then needs the record's sectors itself, line 3 is plain and then
-- straddling, a whole line follows so that a record can merge behind its
-- four reads, and four lines share three entries.

procedure addUse(i: 0..USES - 1; kind: Kind; line: LineId; mask: Mask;
                 emit: Mask);
begin
  stream[i].kind := kind;
  stream[i].line := line;
  stream[i].mask := mask;
  stream[i].emit := emit;
end;

procedure buildStream();
begin
  addUse(0, plain, 0, 1, 1);
  addUse(1, mergeIn, 1, 10, 15);
  addUse(2, plain, 0, 2, 2);
  addUse(3, plain, 1, 5, 5);
  addUse(4, mergeOut, 2, 5, 0);
  addUse(5, plain, 3, 1, 1);
  addUse(6, plain, 0, 1, 1);
  addUse(7, mergeIn, 3, 8, 12);
  addUse(8, plain, 2, 15, 15);
  recordSectors[0] := 5;
  recordSectors[1] := 4;
end;

-- state

function freeEntry(): boolean;
begin
  return exists e: EntryId do !tracker[e].valid endexists;
end;

function lowestFree(): EntryId;
begin
  for e: EntryId do
    if !tracker[e].valid then return e; end;
  end;
  error "no free entry";
end;

function matching(line: LineId): 0..ENTRIES;
begin
  for e: EntryId do
    if tracker[e].valid then
      if tracker[e].line = line then return e; end;
    end;
  end;
  return ENTRIES;
end;

function oldestUnmerged(): 0..SLOTS;
begin
  for i: SlotIndex do
    if i < orderCount then
      if !order[i].merged then return i; end;
    end;
  end;
  return SLOTS;
end;

function slotReady(i: SlotIndex): boolean;
begin
  return i < orderCount & order[i].merged
    & within(order[i].mask, tracker[order[i].entry].returned);
end;

function readsOf(e: EntryId): boolean;
begin
  return (exists i: 0..READ_QUEUE - 1 do
            i < readCount & readQueue[i].entry = e endexists)
    | (rdValid & rd.entry = e)
    | (exists k: Sector do outstanding[e][k].valid endexists)
    | (capture.valid & capture.entry = e);
end;

function done(): boolean;
begin
  return next = USES & orderCount = 0 & recordsIn = RECORDS
    & inboxCount = 0 & outCount = 0 & consumedUse = USES
    & forall e: EntryId do !tracker[e].valid endforall;
end;

function sending(): boolean;
begin
  if next = USES then return false; end;
  return stream[next].kind = mergeOut;
end;

function nextEmitting(i: UseId): UseId;
begin
  for j: 0..USES - 1 do
    if j >= i & stream[j].kind != mergeOut then return j; end;
  end;
  return USES;
end;

procedure pushRead(e: EntryId; k: Sector; line: LineId);
begin
  assert readCount < READ_QUEUE "read queue overflow";
  assert !has(issued[e], k) "sector read twice for one tracked line";
  issued[e] := either(issued[e], bit(k));
  readQueue[readCount].entry := e;
  readQueue[readCount].k := k;
  readQueue[readCount].line := line;
  readCount := readCount + 1;
end;

procedure popRead();
begin
  for i := 0 to READ_QUEUE - 1 do
    if i + 1 < readCount then readQueue[i] := readQueue[i + 1]; end;
  end;
  readCount := readCount - 1;
  undefine readQueue[readCount];
end;

procedure popSlot();
begin
  for i := 0 to SLOTS - 1 do
    if i + 1 < orderCount then order[i] := order[i + 1]; end;
  end;
  orderCount := orderCount - 1;
  undefine order[orderCount];
end;

procedure popOutput();
begin
  for i := 0 to OUT_DEPTH - 1 do
    if i + 1 < outCount then output[i] := output[i + 1]; end;
  end;
  outCount := outCount - 1;
  undefine output[outCount];
end;

procedure popRecord();
begin
  for i := 0 to INBOX - 1 do
    if i + 1 < inboxCount then inbox[i] := inbox[i + 1]; end;
  end;
  inboxCount := inboxCount - 1;
  undefine inbox[inboxCount];
end;

procedure freeIfUnused(e: EntryId);
begin
  if tracker[e].valid then
    if tracker[e].uses = 0 then
      assert !readsOf(e) "entry freed with reads outstanding";
      tracker[e].valid := false;
      undefine tracker[e].line;
      undefine tracker[e].needed;
      undefine tracker[e].returned;
      undefine tracker[e].uses;
      issued[e] := 0;
    end;
  end;
end;

-- The sequencer reads sectors in order. A sector waits while its slot is
-- not ready, while its macro is being written, or while the output queue
-- is full, and everything behind it waits too.
procedure planReads(var count: 0..2; var first: Sector; var second: Sector;
                    var secondSlot: SlotIndex);
var
  written: 0..SECTORS;
  rest: Mask;
begin
  count := 0;
  undefine first;
  undefine second;
  undefine secondSlot;
  written := SECTORS;
  if capture.valid & READ_WHILE_WRITTEN = 0 then written := capture.k; end;

  if !slotReady(0) | outCount = OUT_DEPTH then return; end;
  first := lowest(order[0].mask);
  if first = written then return; end;
  count := 1;

  if outCount + 2 > OUT_DEPTH then return; end;
  rest := without(order[0].mask, bit(first));
  if rest != 0 then
    second := lowest(rest);
    secondSlot := 0;
  else
    -- A second slot may start but not finish in this cycle, because the
    -- tracker takes one release per cycle.
    if !slotReady(1) then return; end;
    if without(order[1].mask, bit(lowest(order[1].mask))) = 0 then return; end;
    second := lowest(order[1].mask);
    secondSlot := 1;
  end;
  if second = written | second = first then return; end;
  count := 2;
end;

procedure readSector(i: SlotIndex; k: Sector);
begin
  assert has(stream[order[i].use].emit, k) "use reads a sector it does not own";
  output[outCount].use := order[i].use;
  output[outCount].k := k;
  if isundefined(macro[k][order[i].entry]) then
    undefine output[outCount].data;
  else
    output[outCount].data := macro[k][order[i].entry];
  end;
  outCount := outCount + 1;
  order[i].mask := without(order[i].mask, bit(k));
end;

procedure consume();
var
  u: Use;
begin
  u := stream[consumedUse];
  assert output[0].use = consumedUse
    & output[0].k = lowest(without(u.emit, consumedMask))
    "sector out of order";
  assert !isundefined(output[0].data) "sector read before any write";
  assert output[0].data = u.line "stale sector";

  consumedMask := either(consumedMask, bit(output[0].k));
  if consumedMask = u.emit then
    consumedUse := nextEmitting(consumedUse + 1);
    consumedMask := 0;
  end;
  popOutput();
end;

procedure cycle(rdReady: boolean; ret: 0..ENTRIES * SECTORS; take: boolean;
                arrive: boolean; ringReady: boolean);
var
  snapshot: array [EntryId] of Entry;
  reads: 0..2;
  first: Sector;
  second: Sector;
  secondSlot: SlotIndex;
  release: 0..ENTRIES;
  mergeSlot: 0..SLOTS;
  merge: boolean;
  lookup: boolean;
  e: EntryId;
  u: Use;
  fresh: Mask;
  sectors: Mask;
  rdTaken: boolean;
  writeEntry: EntryId;
  writing: boolean;
  send: boolean;
begin
  snapshot := tracker;

  -- decisions on the current state
  planReads(reads, first, second, secondSlot);

  mergeSlot := SLOTS;
  if inboxCount > 0 then mergeSlot := oldestUnmerged(); end;
  merge := mergeSlot < SLOTS
    & (MERGE_WAITS_FOR_ROOM = 0 | readCount + 2 <= READ_QUEUE);

  -- A straddling line that leaves the slice needs neither the update port
  -- nor an entry, and waits only for the ring.
  send := false;
  if next < USES then
    send := stream[next].kind = mergeOut & ringReady;
  end;

  lookup := next < USES & freeEntry() & orderCount < SLOTS
    & readCount + SECTORS <= READ_QUEUE;
  if merge then
    lookup := lookup & MERGE_BESIDE_LOOKUP = 1
      & readCount + SECTORS + 2 <= READ_QUEUE;
  end;
  if lookup then lookup := stream[next].kind != mergeOut; end;

  rdTaken := rdValid & rdReady;

  -- collisions the stream must reach
  cover "record waits for its slot" inboxCount > 0 & oldestUnmerged() = SLOTS;
  cover "merge takes the port from a lookup"
    merge & next < USES & freeEntry() & orderCount < SLOTS
    & readCount + SECTORS <= READ_QUEUE & !sending();
  cover "merge and return write on one entry"
    merge & capture.valid & capture.entry = order[mergeSlot].entry;
  cover "lookup stalls for a free entry" next < USES & !sending() & !freeEntry();
  cover "lookup stalls for the order queue"
    next < USES & !sending() & orderCount = SLOTS;
  cover "lookup stalls for read queue room"
    next < USES & !sending() & readCount + SECTORS > READ_QUEUE;
  cover "ring holds a straddling line" sending() & !ringReady;
  cover "write holds back an output read"
    slotReady(0) & outCount < OUT_DEPTH & capture.valid
    & lowest(order[0].mask) = capture.k;
  cover "two sectors read in one cycle" reads = 2;
  cover "second read starts the next slot" reads = 2 & secondSlot = 1;
  cover "consumer holds a full output queue" outCount = OUT_DEPTH & !take;

  -- consumer
  if take & outCount > 0 then consume(); end;

  -- output sequencer
  release := ENTRIES;
  if reads >= 1 then readSector(0, first); end;
  if reads = 2 then readSector(secondSlot, second); end;
  if reads >= 1 & order[0].mask = 0 then
    release := order[0].entry;
  end;

  -- ring merge
  if merge then
    e := order[mergeSlot].entry;
    sectors := inbox[0];
    fresh := without(sectors, tracker[e].needed);
    order[mergeSlot].mask := either(order[mergeSlot].mask, sectors);
    order[mergeSlot].merged := true;
    tracker[e].needed := either(tracker[e].needed, sectors);
    for k: Sector do
      if has(fresh, k) then pushRead(e, k, tracker[e].line); end;
    end;
    cover "merge needs no new read" fresh = 0;
    cover "merge queues reads" fresh != 0;
    popRecord();
  end;

  -- lookup
  if lookup then
    u := stream[next];
    if matching(u.line) < ENTRIES then
      e := matching(u.line);
      fresh := without(u.mask, snapshot[e].needed);
      cover "lookup hits an entry released this cycle"
        release = e & snapshot[e].uses = 1;
      cover "lookup hits an entry being written" capture.valid & capture.entry = e;
      cover "lookup shares a line with other sectors" fresh != 0;
      tracker[e].uses := tracker[e].uses + 1;
      tracker[e].needed := either(tracker[e].needed, u.mask);
    else
      e := lowestFree();
      fresh := u.mask;
      cover "entry taken over by another line"
        exists k: Sector do
          !isundefined(macro[k][e]) & macro[k][e] != u.line
        endexists;
      tracker[e].valid := true;
      tracker[e].line := u.line;
      tracker[e].needed := u.mask;
      tracker[e].returned := 0;
      tracker[e].uses := 1;
    end;
    for k: Sector do
      if has(fresh, k) then pushRead(e, k, u.line); end;
    end;

    order[orderCount].entry := e;
    order[orderCount].mask := u.mask;
    if UNION_MASK = 1 then order[orderCount].mask := tracker[e].needed; end;
    order[orderCount].merged := u.kind != mergeIn;
    order[orderCount].use := next;
    orderCount := orderCount + 1;
    next := next + 1;
  end;

  if send then
    next := next + 1;
  end;

  -- return write, one cycle after capture
  writing := capture.valid;
  if writing then
    writeEntry := capture.entry;
    assert tracker[writeEntry].valid & tracker[writeEntry].line = capture.data
      "return for a line that is not tracked";
    macro[capture.k][writeEntry] := capture.data;
    if BIT_AT_CAPTURE = 0 then
      tracker[writeEntry].returned :=
        either(tracker[writeEntry].returned, bit(capture.k));
    end;
  end;

  -- A lookup or merge that writes the whole entry from the cycle's start
  -- loses the return written beside it.
  if STALE_ENTRY_WRITE = 1 & writing & (merge | lookup) then
    if tracker[writeEntry].valid & snapshot[writeEntry].valid then
      if tracker[writeEntry].needed != snapshot[writeEntry].needed
         | tracker[writeEntry].uses != snapshot[writeEntry].uses then
        tracker[writeEntry].returned := snapshot[writeEntry].returned;
      end;
    end;
  end;

  -- return capture
  if ret < ENTRIES * SECTORS then
    capture.valid := true;
    capture.entry := ret / SECTORS;
    capture.k := ret % SECTORS;
    capture.data := outstanding[ret / SECTORS][ret % SECTORS].line;
    outstanding[ret / SECTORS][ret % SECTORS].valid := false;
    undefine outstanding[ret / SECTORS][ret % SECTORS].line;
    if BIT_AT_CAPTURE = 1 then
      tracker[capture.entry].returned :=
        either(tracker[capture.entry].returned, bit(capture.k));
    end;
  else
    capture.valid := false;
    undefine capture.entry;
    undefine capture.k;
    undefine capture.data;
  end;

  -- release
  if release < ENTRIES then
    tracker[release].uses := tracker[release].uses - 1;
    popSlot();
  end;
  for i: EntryId do freeIfUnused(i); end;

  -- read port
  if rdTaken then
    assert !outstanding[rd.entry][rd.k].valid "tag reused before its return";
    outstanding[rd.entry][rd.k].valid := true;
    outstanding[rd.entry][rd.k].line := rd.line;
    rdValid := false;
    undefine rd;
  end;
  if !rdValid & readCount > 0 then
    rd := readQueue[0];
    rdValid := true;
    popRead();
  end;

  -- ring input
  if arrive then
    inbox[inboxCount] := recordSectors[recordsIn];
    inboxCount := inboxCount + 1;
    recordsIn := recordsIn + 1;
  end;
end;

startstate
begin
  undefine stream;
  undefine recordSectors;
  buildStream();

  next := 0;
  for e: EntryId do
    undefine tracker[e];
    tracker[e].valid := false;
    issued[e] := 0;
    for k: Sector do
      outstanding[e][k].valid := false;
      undefine outstanding[e][k].line;
    end;
  end;
  undefine order;
  orderCount := 0;
  undefine inbox;
  inboxCount := 0;
  undefine readQueue;
  readCount := 0;
  undefine rd;
  rdValid := false;
  undefine capture;
  capture.valid := false;
  undefine macro;
  undefine output;
  outCount := 0;
  recordsIn := 0;
  consumedUse := nextEmitting(0);
  consumedMask := 0;
end;

-- One rule is one clock cycle. The inputs are the memory's read ready, a
-- return of any outstanding tag, the consumer's ready, an incoming ring
-- record and the ready of the outgoing ring.
ruleset rdReady: boolean; ret: 0..ENTRIES * SECTORS; take: boolean;
        arrive: boolean; ringReady: boolean do
  rule "cycle"
    (!rdReady | rdValid)
    & (ret = ENTRIES * SECTORS
       | outstanding[ret / SECTORS][ret % SECTORS].valid)
    & (!take | outCount > 0)
    & (!arrive | (recordsIn < RECORDS & inboxCount < INBOX))
    & (!ringReady | sending())
  ==>
  begin
    cycle(rdReady, ret, take, arrive, ringReady);
  end;
end;

-- checks

function slotsOf(e: EntryId): 0..SLOTS;
var
  count: 0..SLOTS;
begin
  count := 0;
  for i: SlotIndex do
    if i < orderCount then
      if order[i].entry = e then count := count + 1; end;
    end;
  end;
  return count;
end;

invariant "use count matches the slots"
  forall e: EntryId do
    tracker[e].valid -> tracker[e].uses = slotsOf(e)
  endforall;

invariant "slot entry holds the slot's line"
  forall i: SlotIndex do
    i < orderCount ->
      (tracker[order[i].entry].valid
       & tracker[order[i].entry].line = stream[order[i].use].line)
  endforall;

invariant "every read issued is needed"
  forall e: EntryId do
    tracker[e].valid -> issued[e] = tracker[e].needed
  endforall;

invariant "returned within needed"
  forall e: EntryId do
    tracker[e].valid -> within(tracker[e].returned, tracker[e].needed)
  endforall;

liveness "stream completes"
  done();
