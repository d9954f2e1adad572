-- Ring merge between slices at the message level

const
  SLICES: 2;
  BAND: 2;
  QUEUE_DEPTH: 2;
  ENTRIES: 2;
  SLOTS: 2;

  -- workload
  REQUESTS: 2;
  REQUEST_ROWS: 3;
  STRIPS: 3;
  LINE_COLUMNS: 2 * STRIPS - 1;
  MAX_USES: 16;

  -- variants, all 0 for the design
  UNBANDED: 0;
  PAIR_BY_ADDRESS: 0;
  SENDER_FETCHES: 0;

type
  SliceId: 0..SLICES - 1;
  EntryId: 0..ENTRIES - 1;
  RequestId: 0..REQUESTS - 1;
  LineId: 0..REQUEST_ROWS * LINE_COLUMNS - 1;
  Mask: 0..3;
  Sector: 0..1;
  UseIndex: 0..MAX_USES;
  Kind: enum { plain, mergeIn, mergeOut };

  Use: record
    kind: Kind;
    line: LineId;
    mask: Mask;
    request: RequestId;
    pairRank: UseIndex;
  end;

  Entry: record
    valid: boolean;
    line: LineId;
    needed: Mask;
    returned: Mask;
    uses: 0..SLOTS;
  end;

  -- use is the walk index of the slot's line use, kept for the checks only
  Slot: record
    entry: EntryId;
    mask: Mask;
    merged: boolean;
    use: UseIndex;
  end;

  -- request is kept for the checks only
  RingRecord: record
    sectors: Mask;
    line: LineId;
    request: RequestId;
  end;

  Slice: record
    walk: UseIndex;
    tracker: array [EntryId] of Entry;
    order: array [0..SLOTS - 1] of Slot;
    orderCount: 0..SLOTS;
    inbox: array [0..QUEUE_DEPTH - 1] of RingRecord;
    inboxCount: 0..QUEUE_DEPTH;
  end;

var
  walks: array [SliceId] of array [0..MAX_USES - 1] of Use;
  walkLength: array [SliceId] of UseIndex;
  slices: array [SliceId] of Slice;
  emitted: array [RequestId] of array [LineId] of Mask;
  owner: array [RequestId] of array [LineId] of 0..SLICES;

-- mask operations

function both(a: Mask; b: Mask): Mask;
begin
  return (a + 0) & b;
end;

function either(a: Mask; b: Mask): Mask;
begin
  return (a + 0) | b;
end;

function within(a: Mask; b: Mask): boolean;
begin
  return both(a, b) = a;
end;

function bit(k: Sector): Mask;
begin
  return k + 1;
end;

-- workload
-- Request 0 reads line 2 of row 0 whole. Request 1 starts at an odd sector
-- column, so every band has STRIPS strips whose edges straddle lines, and
-- its first straddling line is the line of request 0.

function firstColumn(r: RequestId): 0..4 * STRIPS;
begin
  if r = 0 then return 4; end;
  return 1;
end;

function lastColumn(r: RequestId): 0..4 * STRIPS;
begin
  if r = 0 then return 5; end;
  return 4 * STRIPS - 3;
end;

function lastRow(r: RequestId): 0..REQUEST_ROWS - 1;
begin
  if r = 0 then return 0; end;
  return REQUEST_ROWS - 1;
end;

function bandHeight(): 1..REQUEST_ROWS + BAND;
begin
  if UNBANDED = 1 then return REQUEST_ROWS; end;
  return BAND;
end;

function neededMask(r: RequestId; line: LineId): Mask;
var
  m: 0..LINE_COLUMNS;
  mask: Mask;
begin
  m := line % LINE_COLUMNS;
  mask := 0;
  if 2 * m >= firstColumn(r) & 2 * m <= lastColumn(r) then
    mask := mask + 1;
  end;
  if 2 * m + 1 >= firstColumn(r) & 2 * m + 1 <= lastColumn(r) then
    mask := mask + 2;
  end;
  return mask;
end;

-- Walk of every slice: its strips in dealing order, line rows top to
-- bottom, lines left to right. Strip n of the unit goes to slice n mod SLICES.
procedure buildWalks();
var
  n: 0..31;
  bandFirst: 0..2 * REQUEST_ROWS + BAND;
  bandLast: 0..2 * REQUEST_ROWS + BAND;
  strips: 0..7;
  low: 0..31;
  high: 0..31;
  odd: boolean;
  s: SliceId;
  u: Use;
  pairs: array [SliceId] of array [Kind] of UseIndex;
begin
  for i: SliceId do
    walkLength[i] := 0;
    for k: Kind do pairs[i][k] := 0; end;
  end;

  n := 0;
  for r: RequestId do
    odd := firstColumn(r) % 2 = 1;
    strips := (lastColumn(r) - firstColumn(r)) / 4 + 1;
    bandFirst := 0;
    while bandFirst <= lastRow(r) do
      bandLast := bandFirst + bandHeight() - 1;
      if bandLast > lastRow(r) then bandLast := lastRow(r); end;

      for j := 0 to strips - 1 do
        s := n % SLICES;
        low := firstColumn(r) + 4 * j;
        high := firstColumn(r) + 4 * j + 3;
        if high > lastColumn(r) then high := lastColumn(r); end;

        for row := bandFirst to bandLast do
          for m := low / 2 to high / 2 do
            u.line := row * LINE_COLUMNS + m;
            u.request := r;
            u.mask := 0;
            if 2 * m >= low then u.mask := u.mask + 1; end;
            if 2 * m + 1 <= high then u.mask := u.mask + 2; end;
            if odd & j > 0 & m = low / 2 then
              u.kind := mergeIn;
            elsif odd & j < strips - 1 & m = high / 2 then
              u.kind := mergeOut;
            else
              u.kind := plain;
            end;

            u.pairRank := pairs[s][u.kind];
            pairs[s][u.kind] := pairs[s][u.kind] + 1;

            walks[s][walkLength[s]] := u;
            walkLength[s] := walkLength[s] + 1;
          end;
        end;
        n := n + 1;
      end;

      bandFirst := bandFirst + bandHeight();
    end;
  end;
end;

function mergeInAt(s: SliceId; k: UseIndex): Use;
begin
  for i := 0 to MAX_USES - 1 do
    if i < walkLength[s] then
      if walks[s][i].kind = mergeIn & walks[s][i].pairRank = k then
        return walks[s][i];
      end;
    end;
  end;
  error "record with no straddling line to pair with";
end;

function nextSlice(s: SliceId): SliceId;
begin
  return (s + 1) % SLICES;
end;

-- slice state

function freeEntry(s: SliceId): boolean;
begin
  return exists e: EntryId do !slices[s].tracker[e].valid endexists;
end;

function lowestFree(s: SliceId): EntryId;
begin
  for e: EntryId do
    if !slices[s].tracker[e].valid then return e; end;
  end;
  error "no free entry";
end;

function done(): boolean;
begin
  return forall s: SliceId do
    slices[s].walk = walkLength[s] & slices[s].orderCount = 0
      & slices[s].inboxCount = 0
  endforall;
end;

-- Whether the entry reads the sectors or already has them, the slice that
-- tracks them for the request owns the line.
procedure fetch(s: SliceId; e: EntryId; sectors: Mask; r: RequestId);
var
  line: LineId;
begin
  line := slices[s].tracker[e].line;
  assert owner[r][line] = SLICES | owner[r][line] = s
    "line tracked by two slices for one request";
  owner[r][line] := s;
  slices[s].tracker[e].needed := either(slices[s].tracker[e].needed, sectors);
end;

procedure popSlot(s: SliceId);
begin
  for i := 0 to SLOTS - 1 do
    if i + 1 < slices[s].orderCount then
      slices[s].order[i] := slices[s].order[i + 1];
    end;
  end;
  slices[s].orderCount := slices[s].orderCount - 1;
  undefine slices[s].order[slices[s].orderCount];
end;

procedure popRecord(s: SliceId);
begin
  for i := 0 to QUEUE_DEPTH - 1 do
    if i + 1 < slices[s].inboxCount then
      slices[s].inbox[i] := slices[s].inbox[i + 1];
    end;
  end;
  slices[s].inboxCount := slices[s].inboxCount - 1;
  undefine slices[s].inbox[slices[s].inboxCount];
end;

-- Oldest slot that the head record pairs with, or SLOTS when it has none yet.
function pairSlot(s: SliceId): 0..SLOTS;
var
  line: LineId;
begin
  line := slices[s].inbox[0].line;
  for i := 0 to SLOTS - 1 do
    if i < slices[s].orderCount then
      if PAIR_BY_ADDRESS = 1 then
        if slices[s].tracker[slices[s].order[i].entry].line = line then
          return i;
        end;
      elsif !slices[s].order[i].merged then
        return i;
      end;
    end;
  end;
  return SLOTS;
end;

function canWalk(s: SliceId): boolean;
var
  u: Use;
begin
  if slices[s].walk >= walkLength[s] then return false; end;
  u := walks[s][slices[s].walk];
  if u.kind = mergeOut then
    if slices[nextSlice(s)].inboxCount = QUEUE_DEPTH then return false; end;
    if SENDER_FETCHES = 0 then return true; end;
  end;
  return freeEntry(s) & slices[s].orderCount < SLOTS;
end;

function headReady(s: SliceId): boolean;
var
  e: EntryId;
begin
  if slices[s].orderCount = 0 then return false; end;
  e := slices[s].order[0].entry;
  return slices[s].order[0].merged
    & within(slices[s].order[0].mask, slices[s].tracker[e].returned);
end;

startstate
begin
  undefine walks;
  buildWalks();
  for s: SliceId do
    slices[s].walk := 0;
    for e: EntryId do
      slices[s].tracker[e].valid := false;
      undefine slices[s].tracker[e].line;
      undefine slices[s].tracker[e].needed;
      undefine slices[s].tracker[e].returned;
      undefine slices[s].tracker[e].uses;
    end;
    undefine slices[s].order;
    slices[s].orderCount := 0;
    undefine slices[s].inbox;
    slices[s].inboxCount := 0;
  end;
  for r: RequestId do
    for l: LineId do
      emitted[r][l] := 0;
      owner[r][l] := SLICES;
    end;
  end;
end;

ruleset s: SliceId do

  -- walk one line use
  rule "walk"
    canWalk(s)
  ==>
  var
    u: Use;
    receiver: SliceId;
    e: EntryId;
    hit: boolean;
    expected: Use;
  begin
    u := walks[s][slices[s].walk];

    if u.kind = mergeOut then
      -- The receiver pairs records with its straddling lines by count, so
      -- the k-th record must belong to its k-th straddling line.
      receiver := nextSlice(s);
      expected := mergeInAt(receiver, u.pairRank);
      assert expected.line = u.line & expected.request = u.request
        "record sent to a slice that does not expect it";

      slices[receiver].inbox[slices[receiver].inboxCount].sectors := u.mask;
      slices[receiver].inbox[slices[receiver].inboxCount].line := u.line;
      slices[receiver].inbox[slices[receiver].inboxCount].request := u.request;
      slices[receiver].inboxCount := slices[receiver].inboxCount + 1;
    end;

    if u.kind != mergeOut | SENDER_FETCHES = 1 then
      hit := false;
      for i: EntryId do
        if slices[s].tracker[i].valid then
          if slices[s].tracker[i].line = u.line then
            hit := true;
            e := i;
          end;
        end;
      end;

      if hit then
        cover "lookup shares an entry" true;
        slices[s].tracker[e].uses := slices[s].tracker[e].uses + 1;
      else
        e := lowestFree(s);
        slices[s].tracker[e].valid := true;
        slices[s].tracker[e].line := u.line;
        slices[s].tracker[e].needed := 0;
        slices[s].tracker[e].returned := 0;
        slices[s].tracker[e].uses := 1;
      end;
      fetch(s, e, u.mask, u.request);

      slices[s].order[slices[s].orderCount].entry := e;
      slices[s].order[slices[s].orderCount].mask := u.mask;
      slices[s].order[slices[s].orderCount].merged := u.kind != mergeIn;
      slices[s].order[slices[s].orderCount].use := slices[s].walk;
      slices[s].orderCount := slices[s].orderCount + 1;
    end;

    slices[s].walk := slices[s].walk + 1;
  end;

  -- merge the head record
  rule "merge"
    slices[s].inboxCount > 0 & pairSlot(s) < SLOTS
  ==>
  var
    i: 0..SLOTS - 1;
    e: EntryId;
    u: Use;
  begin
    i := pairSlot(s);
    e := slices[s].order[i].entry;
    u := walks[s][slices[s].order[i].use];
    assert u.kind = mergeIn & !slices[s].order[i].merged
      "record merged into a slot that is not waiting for one";
    assert slices[s].tracker[e].line = slices[s].inbox[0].line
      & u.request = slices[s].inbox[0].request
      "record merged into another line or request";

    cover "merge needs no new read"
      within(slices[s].inbox[0].sectors, slices[s].tracker[e].needed);
    slices[s].order[i].mask := either(slices[s].order[i].mask,
                                      slices[s].inbox[0].sectors);
    slices[s].order[i].merged := true;
    fetch(s, e, slices[s].inbox[0].sectors, slices[s].inbox[0].request);
    popRecord(s);
  end;

  -- emit the head slot when the consumer takes it
  rule "emit"
    headReady(s)
  ==>
  var
    e: EntryId;
    u: Use;
    line: LineId;
  begin
    e := slices[s].order[0].entry;
    u := walks[s][slices[s].order[0].use];
    line := slices[s].tracker[e].line;

    assert u.line = line "slot emits another line";
    assert slices[s].order[0].mask = neededMask(u.request, line)
      "use emits other than its own sectors";
    assert both(emitted[u.request][line], slices[s].order[0].mask) = 0
      "sector emitted twice";

    emitted[u.request][line] := either(emitted[u.request][line],
                                       slices[s].order[0].mask);

    slices[s].tracker[e].uses := slices[s].tracker[e].uses - 1;
    if slices[s].tracker[e].uses = 0 then
      slices[s].tracker[e].valid := false;
      undefine slices[s].tracker[e].line;
      undefine slices[s].tracker[e].needed;
      undefine slices[s].tracker[e].returned;
      undefine slices[s].tracker[e].uses;
    end;
    popSlot(s);
  end;

  -- memory returns in any order
  ruleset e: EntryId; k: Sector do
    rule "return"
      slices[s].tracker[e].valid
      & both(slices[s].tracker[e].needed, bit(k)) != 0
      & both(slices[s].tracker[e].returned, bit(k)) = 0
    ==>
    begin
      slices[s].tracker[e].returned :=
        either(slices[s].tracker[e].returned, bit(k));
    end;
  end;

end;

rule "idle"
  done()
==>
begin
end;

-- checks

function slotsOf(s: SliceId; e: EntryId): 0..SLOTS;
var
  count: 0..SLOTS;
begin
  count := 0;
  for i := 0 to SLOTS - 1 do
    if i < slices[s].orderCount then
      if slices[s].order[i].entry = e then count := count + 1; end;
    end;
  end;
  return count;
end;

invariant "use count matches the slots"
  forall s: SliceId do forall e: EntryId do
    slices[s].tracker[e].valid -> slices[s].tracker[e].uses = slotsOf(s, e)
  endforall endforall;

invariant "slot entry holds the slot's line"
  forall s: SliceId do forall i: 0..SLOTS - 1 do
    i < slices[s].orderCount ->
      (slices[s].tracker[slices[s].order[i].entry].valid
       & slices[s].tracker[slices[s].order[i].entry].line
         = walks[s][slices[s].order[i].use].line)
  endforall endforall;

invariant "returned within needed"
  forall s: SliceId do forall e: EntryId do
    slices[s].tracker[e].valid ->
      within(slices[s].tracker[e].returned, slices[s].tracker[e].needed)
  endforall endforall;

invariant "slot mask within needed"
  forall s: SliceId do forall i: 0..SLOTS - 1 do
    i < slices[s].orderCount ->
      within(slices[s].order[i].mask,
             slices[s].tracker[slices[s].order[i].entry].needed)
  endforall endforall;

invariant "every needed sector emitted"
  done() ->
    forall r: RequestId do forall l: LineId do
      emitted[r][l] = (l / LINE_COLUMNS <= lastRow(r) ? neededMask(r, l) : 0)
    endforall endforall;

function waitingUse(s: SliceId): boolean;
begin
  if slices[s].walk >= walkLength[s] then return false; end;
  return walks[s][slices[s].walk].kind != mergeOut;
end;

function sendingUse(s: SliceId): boolean;
begin
  if slices[s].walk >= walkLength[s] then return false; end;
  return walks[s][slices[s].walk].kind = mergeOut;
end;

cover "sender waits on a full receive queue"
  exists s: SliceId do
    sendingUse(s) & slices[nextSlice(s)].inboxCount = QUEUE_DEPTH
  endexists;

cover "record waits for its slot"
  exists s: SliceId do
    slices[s].inboxCount > 0
    & forall i: 0..SLOTS - 1 do
        i < slices[s].orderCount -> slices[s].order[i].merged
      endforall
  endexists;

cover "slot waits for its record"
  exists s: SliceId do
    slices[s].orderCount > 0 & !slices[s].order[0].merged
    & slices[s].inboxCount = 0
  endexists;

cover "record meets an earlier use of its line"
  exists s: SliceId do exists i: 0..SLOTS - 1 do exists j: 0..QUEUE_DEPTH - 1 do
    i < slices[s].orderCount & j < slices[s].inboxCount
    & slices[s].order[i].merged
    & slices[s].tracker[slices[s].order[i].entry].line
      = slices[s].inbox[j].line
  endexists endexists endexists;

cover "lookup waits for an entry"
  exists s: SliceId do waitingUse(s) & !freeEntry(s) endexists;

cover "lookup waits for the order queue"
  exists s: SliceId do waitingUse(s) & slices[s].orderCount = SLOTS endexists;

liveness "work completes"
  done();
