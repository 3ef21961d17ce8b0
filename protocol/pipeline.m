-- Slice pipeline model

const
  WAYS: 3;
  LINES: 2;
  WRITES: 3;
  SNOOPS: 1;

  -- Set one of these to break a rule on purpose
  BREAK_INTAKE_PRE_FREE: false;
  BREAK_SNOOP_PRE_FREE: false;
  BREAK_SLICE_WINDOW: false;
  BREAK_SAME_CYCLE_RELEASE: false;
  BREAK_RETRY_SAME_CYCLE: false;

type
  Way: 0..WAYS-1;
  Line: 0..LINES-1;
  Bit: 0..1;
  WriteId: 0..WRITES-1;
  WriteCount: 0..WRITES;
  SnoopId: 0..SNOOPS-1;
  SnoopCount: 0..SNOOPS;
  EntryCount: 0..3;
  Mask: array [Way] of boolean;
  Found: array [Way] of WriteId;
  Read: array [Way] of Line;

  -- Choices of the fabric, host and scheduler in one cycle, 0 for none
  AllocateChoice: 0..WAYS*LINES;
  AnswerChoice: 0..2*WAYS;
  WakeChoice: 0..2*WAYS;
  GrantChoice: 0..WAYS;
  SnoopChoice: 0..LINES;

  TagState: enum { TAG_FREE, TAG_BLOCKED, TAG_READY, TAG_IN_FLIGHT, TAG_BACKOFF };

  Tag: record
    state: TagState;
    generation: Bit;
    snoopWait: boolean;
    source: WriteId;
    predecessor: Way;
    tail: boolean;
  end;

  Beat: record
    valid: boolean;
    way: Way;
    line: Line;
    source: WriteId;
  end;

  Compare: record
    valid: boolean;
    way: Way;
    line: Line;
    read: Read;
  end;

  SnoopRequest: record
    snoop: SnoopId;
    line: Line;
  end;

  SnoopCompare: record
    valid: boolean;
    snoop: SnoopId;
    line: Line;
    read: Read;
  end;

  SnoopMask: record
    valid: boolean;
    snoop: SnoopId;
    mask: Mask;
    found: Found;
  end;

  Release: record
    valid: boolean;
    way: Way;
    source: WriteId;
  end;

  EntryPhase: enum { ENTRY_FREE, ENTRY_RESERVED, ENTRY_WAITING, ENTRY_DUE };

  Entry: record
    phase: EntryPhase;
    mask: Mask;
    found: Found;
  end;

  WriteStatus: enum { WRITE_WAITING, WRITE_ACCEPTED, WRITE_ACKNOWLEDGED, WRITE_COMPLETED };

  Write: record
    status: WriteStatus;
    line: Line;
    way: Way;
  end;

var
  -- Slice tables
  tags: array [Way] of Tag;
  address: array [Way] of Line;

  -- Slice intake stages
  beat: Beat;
  compare: Compare;

  -- Slice snoop stages
  snoopQueue: array [SnoopId] of SnoopRequest;
  snoopQueueCount: SnoopCount;
  snoopCompare: SnoopCompare;
  snoopUpdate: SnoopMask;

  -- Slice output registers
  result: SnoopMask;
  release: Release;

  -- Allocator busy map, scheduler entries by tag and generation, snoop table
  busy: array [Way] of boolean;
  entries: array [Way] of array [Bit] of EntryCount;
  table: array [SnoopId] of Entry;

  -- Write and snoop offered for the next clock edge
  offerAllocate: AllocateChoice;
  offerSnoop: SnoopChoice;

  -- Fabric, host and snooper
  writes: array [WriteId] of Write;
  nextWrite: WriteCount;
  nextSnoop: SnoopCount;
  memory: array [Line] of WriteId;

-- Property functions

function OlderOutstanding(id: WriteId): boolean;
begin
  return exists older: WriteId do
    older < id
    & writes[older].status = WRITE_ACCEPTED
    & writes[older].line = writes[id].line
  end;
end;

function MaskEmpty(mask: Mask): boolean;
begin
  return forall way: Way do !mask[way] end;
end;

function MaskedWriteCompleted(stage: SnoopMask): boolean;
begin
  return stage.valid
    & exists way: Way do
        stage.mask[way] & writes[stage.found[way]].status = WRITE_COMPLETED
      end;
end;

procedure ClearMask(var stage: SnoopMask);
begin
  stage.valid := false;
  undefine stage.snoop;
  undefine stage.mask;
  undefine stage.found;
end;

-- Clock the slice and the top units around it

procedure Clock(allocate: AllocateChoice; answer: AnswerChoice; wake: WakeChoice; grant: GrantChoice; snoopLine: SnoopChoice);
var
  now: array [Way] of Tag;
  nowAddress: array [Way] of Line;
  freeing: boolean;
  freeWay: Way;
  settingWait: Mask;
  visible: array [Way] of TagState;
  way: Way;
  generation: Bit;
  predecessor: Way;
  id: WriteId;
  oldest: SnoopCount;
begin
  now := tags;
  nowAddress := address;

  -- Answer the oldest due snoop
  oldest := SNOOPS;
  for snoop: SnoopId do
    if table[snoop].phase = ENTRY_DUE & oldest = SNOOPS then
      oldest := snoop;
    end;
  end;
  if oldest < SNOOPS then
    for other: Way do
      if !isundefined(table[oldest].found[other]) then
        assert writes[table[oldest].found[other]].status != WRITE_ACCEPTED "snoop answered before a write that it found was acknowledged";
      end;
    end;
    table[oldest].phase := ENTRY_FREE;
    undefine table[oldest].mask;
    undefine table[oldest].found;
  end;

  -- Clear a released way from every waiting entry and complete the write
  if release.valid then
    assert busy[release.way] "release of a tag that is not busy";
    assert writes[release.source].status = WRITE_ACKNOWLEDGED "completion of a write that is not acknowledged";
    writes[release.source].status := WRITE_COMPLETED;
    busy[release.way] := false;
    for snoop: SnoopId do
      if table[snoop].phase = ENTRY_WAITING then
        table[snoop].mask[release.way] := false;
      end;
    end;
  end;

  -- Enter an arriving result, with a release of the same cycle applied
  if result.valid then
    assert table[result.snoop].phase = ENTRY_RESERVED "result for an entry that is not reserved";
    table[result.snoop].mask := result.mask;
    table[result.snoop].found := result.found;
    if release.valid & !BREAK_SAME_CYCLE_RELEASE then
      table[result.snoop].mask[release.way] := false;
    end;
    table[result.snoop].phase := ENTRY_WAITING;
  end;

  -- Mark entries with an empty mask as due
  for snoop: SnoopId do
    if table[snoop].phase = ENTRY_WAITING then
      if MaskEmpty(table[snoop].mask) then
        table[snoop].phase := ENTRY_DUE;
      end;
    end;
  end;

  -- Decode the acknowledge that frees a tag in this cycle
  freeing := answer >= 1 & answer <= WAYS;
  undefine freeWay;
  if freeing then
    freeWay := answer - 1;
  end;

  -- Build the post-free state that every decision reads
  for other: Way do
    if freeing & other = freeWay then
      visible[other] := TAG_FREE;
    else
      visible[other] := now[other].state;
    end;
  end;

  -- Update the hit ways and load the result register
  -- A way freed in this cycle leaves the mask, so its release never has to find the entry.
  for other: Way do
    settingWait[other] := false;
  end;
  if snoopUpdate.valid then
    result := snoopUpdate;
    for other: Way do
      if snoopUpdate.mask[other] then
        if freeing & other = freeWay & !BREAK_SLICE_WINDOW then
          result.mask[other] := false;
          undefine result.found[other];
        else
          settingWait[other] := true;
          tags[other].snoopWait := true;
          if now[other].state = TAG_BACKOFF then
            tags[other].state := TAG_READY;
          end;
        end;
      end;
    end;
  else
    ClearMask(result);
  end;

  -- Apply a retry
  if answer > WAYS then
    way := answer - WAYS - 1;
    assert now[way].state = TAG_IN_FLIGHT "retry of a tag that is not in flight";
    generation := 1 - now[way].generation;
    tags[way].generation := generation;
    if now[way].snoopWait | (settingWait[way] & !BREAK_RETRY_SAME_CYCLE) then
      tags[way].state := TAG_READY;
    else
      tags[way].state := TAG_BACKOFF;
      assert entries[way][generation] < 3 "backoff entry count overflow";
      entries[way][generation] := entries[way][generation] + 1;
    end;
  end;

  -- Apply a wake, which a stale generation leaves without effect
  if wake > 0 then
    way := (wake - 1) / 2;
    generation := (wake - 1) % 2;
    if now[way].state = TAG_BACKOFF & now[way].generation = generation then
      tags[way].state := TAG_READY;
    end;
    entries[way][generation] := entries[way][generation] - 1;
  end;

  -- Compare a new write against the tail of its line
  if compare.valid then
    undefine predecessor;
    for other: Way do
      if other != compare.way then
        if BREAK_INTAKE_PRE_FREE then
          visible[other] := now[other].state;
        end;
        if visible[other] != TAG_FREE & compare.read[other] = compare.line & now[other].tail then
          assert isundefined(predecessor) "two tails on one line";
          predecessor := other;
        end;
      end;
    end;
    tags[compare.way].tail := true;
    if isundefined(predecessor) then
      tags[compare.way].state := TAG_READY;
    else
      tags[compare.way].state := TAG_BLOCKED;
      tags[compare.way].predecessor := predecessor;
      tags[predecessor].tail := false;
    end;
  end;

  -- Restore the post-free state for the snoop compare
  for other: Way do
    if freeing & other = freeWay then
      visible[other] := TAG_FREE;
    else
      visible[other] := now[other].state;
    end;
    if BREAK_SNOOP_PRE_FREE then
      visible[other] := now[other].state;
    end;
  end;

  -- Compare a snoop against every way
  if snoopCompare.valid then
    snoopUpdate.valid := true;
    snoopUpdate.snoop := snoopCompare.snoop;
    undefine snoopUpdate.found;
    for other: Way do
      snoopUpdate.mask[other] := false;
      if visible[other] != TAG_FREE & snoopCompare.read[other] = snoopCompare.line then
        snoopUpdate.mask[other] := true;
        snoopUpdate.found[other] := now[other].source;
      end;
    end;
  else
    ClearMask(snoopUpdate);
  end;

  -- Read the address memories for the head snoop unless an intake beat 0 uses them
  if snoopQueueCount > 0 & !beat.valid then
    snoopCompare.valid := true;
    snoopCompare.snoop := snoopQueue[0].snoop;
    snoopCompare.line := snoopQueue[0].line;
    snoopCompare.read := nowAddress;
    for slot: SnoopId do
      if slot + 1 < snoopQueueCount then
        snoopQueue[slot] := snoopQueue[slot + 1];
      end;
    end;
    snoopQueueCount := snoopQueueCount - 1;
    undefine snoopQueue[snoopQueueCount];
  else
    snoopCompare.valid := false;
    undefine snoopCompare.snoop;
    undefine snoopCompare.line;
    undefine snoopCompare.read;
  end;

  -- Store beat 0, write its address and read the other ways
  if beat.valid then
    assert now[beat.way].state = TAG_FREE "allocation of a tag that is not free";
    tags[beat.way].snoopWait := false;
    tags[beat.way].source := beat.source;
    address[beat.way] := beat.line;
    compare.valid := true;
    compare.way := beat.way;
    compare.line := beat.line;
    compare.read := nowAddress;
    undefine compare.read[beat.way];
  else
    compare.valid := false;
    undefine compare.way;
    undefine compare.line;
    undefine compare.read;
  end;

  -- Allocate a tag for the next write
  if allocate > 0 then
    way := (allocate - 1) / LINES;
    assert !busy[way] "allocation of a busy tag";
    busy[way] := true;
    writes[nextWrite].status := WRITE_ACCEPTED;
    writes[nextWrite].line := (allocate - 1) % LINES;
    writes[nextWrite].way := way;
    beat.valid := true;
    beat.way := way;
    beat.line := writes[nextWrite].line;
    beat.source := nextWrite;
    nextWrite := nextWrite + 1;
  else
    beat.valid := false;
    undefine beat.way;
    undefine beat.line;
    undefine beat.source;
  end;

  -- Send a ready write
  if grant > 0 then
    way := grant - 1;
    assert now[way].state = TAG_READY "grant of a tag that is not ready";
    assert !OlderOutstanding(now[way].source) "write sent while an older write to its line is outstanding";
    tags[way].state := TAG_IN_FLIGHT;
  end;

  -- Free an acknowledged tag and load the release register
  if freeing then
    id := now[freeWay].source;
    assert !OlderOutstanding(id) "write reached the host ahead of an older write to its line";
    memory[writes[id].line] := id;
    writes[id].status := WRITE_ACKNOWLEDGED;
    for other: Way do
      if now[other].state = TAG_BLOCKED & now[other].predecessor = freeWay then
        tags[other].state := TAG_READY;
        undefine tags[other].predecessor;
      end;
    end;
    tags[freeWay].state := TAG_FREE;
    undefine tags[freeWay].source;
    undefine tags[freeWay].predecessor;
    undefine tags[freeWay].tail;
    undefine address[freeWay];
    release.valid := true;
    release.way := freeWay;
    release.source := id;
  else
    release.valid := false;
    undefine release.way;
    undefine release.source;
  end;

  -- Take a new snoop and reserve its entry
  if snoopLine > 0 then
    assert table[nextSnoop].phase = ENTRY_FREE "snoop table overflow";
    table[nextSnoop].phase := ENTRY_RESERVED;
    snoopQueue[snoopQueueCount].snoop := nextSnoop;
    snoopQueue[snoopQueueCount].line := snoopLine - 1;
    snoopQueueCount := snoopQueueCount + 1;
    nextSnoop := nextSnoop + 1;
  end;
end;

startstate "reset"
begin
  for way: Way do
    tags[way].state := TAG_FREE;
    tags[way].generation := 0;
    tags[way].snoopWait := false;
    undefine tags[way].source;
    undefine tags[way].predecessor;
    undefine tags[way].tail;
    undefine address[way];
    busy[way] := false;
    for generation: Bit do
      entries[way][generation] := 0;
    end;
  end;
  beat.valid := false;
  undefine beat.way;
  undefine beat.line;
  undefine beat.source;
  compare.valid := false;
  undefine compare.way;
  undefine compare.line;
  undefine compare.read;
  undefine snoopQueue;
  snoopQueueCount := 0;
  snoopCompare.valid := false;
  undefine snoopCompare.snoop;
  undefine snoopCompare.line;
  undefine snoopCompare.read;
  ClearMask(snoopUpdate);
  ClearMask(result);
  release.valid := false;
  undefine release.way;
  undefine release.source;
  for snoop: SnoopId do
    table[snoop].phase := ENTRY_FREE;
    undefine table[snoop].mask;
    undefine table[snoop].found;
  end;
  for id: WriteId do
    writes[id].status := WRITE_WAITING;
    undefine writes[id].line;
    undefine writes[id].way;
  end;
  offerAllocate := 0;
  offerSnoop := 0;
  nextWrite := 0;
  nextSnoop := 0;
  undefine memory;
end;

-- Offer a write to a free tag for the next edge

ruleset allocate: AllocateChoice do
  rule "offer write"
    allocate > 0
    & offerAllocate = 0
    & !beat.valid
    & nextWrite < WRITES
    & !busy[(allocate - 1) / LINES]
  ==>
  begin
    offerAllocate := allocate;
  end;
end;

-- Offer a snoop for the next edge

ruleset snoopLine: SnoopChoice do
  rule "offer snoop"
    snoopLine > 0 & offerSnoop = 0 & nextSnoop < SNOOPS
  ==>
  begin
    offerSnoop := snoopLine;
  end;
end;

-- Advance one cycle with the offers and one choice of answer, wake and grant
-- The offers are made by separate rules to keep the number of rule instances small.

ruleset answer: AnswerChoice; wake: WakeChoice; grant: GrantChoice do
  rule "cycle"
    (answer = 0 | tags[(answer - 1) % WAYS].state = TAG_IN_FLIGHT)
    & (wake = 0 | entries[(wake - 1) / 2][(wake - 1) % 2] > 0)
    & (grant = 0 | tags[grant - 1].state = TAG_READY)
  ==>
  begin
    Clock(offerAllocate, answer, wake, grant, offerSnoop);
    offerAllocate := 0;
    offerSnoop := 0;
  end;
end;

-- Ownership

invariant "a tag holds at most one write"
  forall id: WriteId do
    forall other: WriteId do
      (id != other
        & (writes[id].status = WRITE_ACCEPTED | writes[id].status = WRITE_ACKNOWLEDGED)
        & (writes[other].status = WRITE_ACCEPTED | writes[other].status = WRITE_ACKNOWLEDGED))
      -> writes[id].way != writes[other].way
    end
  end;

invariant "a live tag is busy and holds an unacknowledged write"
  forall way: Way do
    tags[way].state != TAG_FREE
    -> (busy[way] & writes[tags[way].source].status = WRITE_ACCEPTED & writes[tags[way].source].way = way)
  end;

invariant "a blocked write waits for a live write of its line"
  forall way: Way do
    tags[way].state = TAG_BLOCKED
    -> (tags[tags[way].predecessor].state != TAG_FREE
        & writes[tags[tags[way].predecessor].source].line = writes[tags[way].source].line)
  end;

invariant "every line with live writes has one tail"
  forall way: Way do
    tags[way].state != TAG_FREE
    -> exists tail: Way do
         tags[tail].state != TAG_FREE & tags[tail].tail
         & writes[tags[tail].source].line = writes[tags[way].source].line
       end
  end;

-- Snoops

invariant "a write that a snoop waits for is never in backoff"
  forall way: Way do
    tags[way].state = TAG_BACKOFF -> !tags[way].snoopWait
  end;

invariant "a snoop waits only for writes not yet released"
  !MaskedWriteCompleted(snoopUpdate)
  & !MaskedWriteCompleted(result)
  & forall snoop: SnoopId do
      table[snoop].phase = ENTRY_WAITING
      -> forall way: Way do
           table[snoop].mask[way] -> writes[table[snoop].found[way]].status != WRITE_COMPLETED
         end
    end;

-- Data

invariant "host memory holds the last write of each line"
  (nextWrite = WRITES & forall id: WriteId do writes[id].status = WRITE_COMPLETED end)
  -> forall line: Line do
       forall id: WriteId do
         writes[id].line = line
         -> (!isundefined(memory[line])
             & memory[line] >= id)
       end
     end;

-- Progress

liveness "every snoop is answered"
  forall snoop: SnoopId do
    table[snoop].phase = ENTRY_FREE
  end;

liveness "every write completes"
  forall id: WriteId do
    writes[id].status = WRITE_WAITING | writes[id].status = WRITE_COMPLETED
  end;
