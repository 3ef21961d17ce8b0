-- Posted-write matcher message model

const
  WAYS: 3;
  LINES: 2;
  WRITES: 3;
  SNOOPS: 1;

  -- Set one of these to break a rule on purpose
  BREAK_PREDECESSOR: false;
  BREAK_RESULT_ORDER: false;
  BREAK_RETRY_SNOOP_WAIT: false;

  -- Set this to check that a wake only ends the backoff of the write that was retried
  CHECK_WAKE_OWNER: false;

type
  Way: scalarset(WAYS);
  Line: 0..LINES-1;
  WriteId: 0..WRITES-1;
  WriteCount: 0..WRITES;
  SnoopId: 0..SNOOPS-1;
  SnoopCount: 0..SNOOPS;
  Attempt: 0..3;
  EntryCount: 0..3;
  AllocationSlot: 0..WAYS-1;
  AllocationCount: 0..WAYS;
  TopSlot: 0..WAYS+SNOOPS-1;
  TopCount: 0..WAYS+SNOOPS;
  Mask: array [Way] of boolean;

  TagState: enum { TAG_FREE, TAG_BLOCKED, TAG_READY, TAG_IN_FLIGHT, TAG_BACKOFF };

  Tag: record
    state: TagState;
    line: Line;
    source: WriteId;
    attempt: Attempt;
    generation: boolean;
    snoopWait: boolean;
    predecessor: Way;
    tail: boolean;
  end;

  Allocation: record
    way: Way;
    line: Line;
    source: WriteId;
  end;

  Answer: record
    way: Way;
    retry: boolean;
  end;

  TopKind: enum { TOP_RESULT, TOP_RELEASE };

  TopMessage: record
    kind: TopKind;
    way: Way;
    source: WriteId;
    snoop: SnoopId;
    mask: Mask;
  end;

  WriteStatus: enum { WRITE_WAITING, WRITE_ACCEPTED, WRITE_ACKNOWLEDGED, WRITE_COMPLETED };

  Write: record
    status: WriteStatus;
    line: Line;
    way: Way;
  end;

  SnoopPhase: enum { SNOOP_IDLE, SNOOP_LOOKUP, SNOOP_RESULT, SNOOP_WAITING, SNOOP_ANSWERED };

  Snoop: record
    phase: SnoopPhase;
    line: Line;
    mask: Mask;
    found: array [Way] of WriteId;
  end;

var
  -- Slice per-tag state and address table
  tags: array [Way] of Tag;

  -- Allocator busy map
  busy: array [Way] of boolean;

  -- Allocator to slice
  allocations: array [AllocationSlot] of Allocation;
  allocationCount: AllocationCount;

  -- Host link and host memory
  hostHeld: array [Way] of WriteId;
  answers: array [AllocationSlot] of Answer;
  answerCount: AllocationCount;
  memory: array [Line] of WriteId;

  -- Backoff scheduler entries by write and generation
  entries: array [WriteId] of array [boolean] of EntryCount;

  -- Slice to snoop and completion units, in order
  top: array [TopSlot] of TopMessage;
  topCount: TopCount;

  -- Fabric and snooper
  writes: array [WriteId] of Write;
  nextWrite: WriteCount;
  snoops: array [SnoopId] of Snoop;
  nextSnoop: SnoopCount;

-- Queue operations

procedure PushAllocation(way: Way; line: Line; source: WriteId);
begin
  assert allocationCount < WAYS "allocation queue overflow";
  allocations[allocationCount].way := way;
  allocations[allocationCount].line := line;
  allocations[allocationCount].source := source;
  allocationCount := allocationCount + 1;
end;

procedure PopAllocation();
begin
  for slot: AllocationSlot do
    if slot + 1 < allocationCount then
      allocations[slot] := allocations[slot + 1];
    end;
  end;
  allocationCount := allocationCount - 1;
  undefine allocations[allocationCount];
end;

procedure PushAnswer(way: Way; retry: boolean);
begin
  assert answerCount < WAYS "answer queue overflow";
  answers[answerCount].way := way;
  answers[answerCount].retry := retry;
  answerCount := answerCount + 1;
end;

procedure PopAnswer();
begin
  for slot: AllocationSlot do
    if slot + 1 < answerCount then
      answers[slot] := answers[slot + 1];
    end;
  end;
  answerCount := answerCount - 1;
  undefine answers[answerCount];
end;

procedure PushRelease(way: Way; source: WriteId);
begin
  assert topCount < WAYS + SNOOPS "top queue overflow";
  undefine top[topCount];
  top[topCount].kind := TOP_RELEASE;
  top[topCount].way := way;
  top[topCount].source := source;
  topCount := topCount + 1;
end;

procedure PushResult(snoop: SnoopId; mask: Mask);
begin
  assert topCount < WAYS + SNOOPS "top queue overflow";
  undefine top[topCount];
  top[topCount].kind := TOP_RESULT;
  top[topCount].snoop := snoop;
  top[topCount].mask := mask;
  topCount := topCount + 1;
end;

procedure RemoveTop(index: TopSlot);
begin
  for slot: TopSlot do
    if slot >= index & slot + 1 < topCount then
      top[slot] := top[slot + 1];
    end;
  end;
  topCount := topCount - 1;
  undefine top[topCount];
end;

-- Property functions

function OlderOutstanding(id: WriteId): boolean;
begin
  return exists older: WriteId do
    older < id
    & writes[older].status = WRITE_ACCEPTED
    & writes[older].line = writes[id].line
  end;
end;

function LastWrite(line: Line): WriteCount;
var last: WriteCount;
begin
  last := WRITES;
  for id: WriteId do
    if writes[id].status != WRITE_WAITING & writes[id].line = line then
      last := id;
    end;
  end;
  return last;
end;

function MaskEmpty(mask: Mask): boolean;
begin
  return forall way: Way do !mask[way] end;
end;

function Done(): boolean;
begin
  return nextWrite = WRITES
    & nextSnoop = SNOOPS
    & (forall id: WriteId do writes[id].status = WRITE_COMPLETED end)
    & (forall snoop: SnoopId do snoops[snoop].phase = SNOOP_ANSWERED end);
end;

-- Answer a snoop

procedure AnswerSnoop(snoop: SnoopId);
begin
  for way: Way do
    if !isundefined(snoops[snoop].found[way]) then
      assert writes[snoops[snoop].found[way]].status != WRITE_ACCEPTED "snoop answered before a write that it found was acknowledged";
    end;
  end;
  snoops[snoop].phase := SNOOP_ANSWERED;
  undefine snoops[snoop].line;
  undefine snoops[snoop].mask;
  undefine snoops[snoop].found;
end;

startstate "reset"
begin
  for way: Way do
    tags[way].state := TAG_FREE;
    undefine tags[way].line;
    undefine tags[way].source;
    undefine tags[way].attempt;
    tags[way].generation := false;
    tags[way].snoopWait := false;
    undefine tags[way].predecessor;
    undefine tags[way].tail;
    busy[way] := false;
    undefine hostHeld[way];
  end;
  undefine allocations;
  allocationCount := 0;
  undefine answers;
  answerCount := 0;
  undefine memory;
  for id: WriteId do
    for generation: boolean do
      entries[id][generation] := 0;
    end;
  end;
  undefine top;
  topCount := 0;
  for id: WriteId do
    writes[id].status := WRITE_WAITING;
    undefine writes[id].line;
    undefine writes[id].way;
  end;
  nextWrite := 0;
  for snoop: SnoopId do
    snoops[snoop].phase := SNOOP_IDLE;
    undefine snoops[snoop].line;
    undefine snoops[snoop].mask;
    undefine snoops[snoop].found;
  end;
  nextSnoop := 0;
end;

-- Accept a write and allocate a free tag of its set

ruleset way: Way; line: Line do
  rule "write"
    nextWrite < WRITES & !busy[way]
  ==>
  begin
    busy[way] := true;
    writes[nextWrite].status := WRITE_ACCEPTED;
    writes[nextWrite].line := line;
    writes[nextWrite].way := way;
    PushAllocation(way, line, nextWrite);
    nextWrite := nextWrite + 1;
  end;
end;

-- Store an allocated write and compare it against the other ways

rule "allocate"
  allocationCount > 0
==>
var
  way: Way;
  line: Line;
  predecessor: Way;
begin
  way := allocations[0].way;
  line := allocations[0].line;
  assert tags[way].state = TAG_FREE "allocation of a tag that is not free";

  -- Find the tail of the line
  undefine predecessor;
  for other: Way do
    if other != way & tags[other].state != TAG_FREE & tags[other].line = line & tags[other].tail then
      assert isundefined(predecessor) "two tails on one line";
      predecessor := other;
    end;
  end;

  -- Take the tail over
  tags[way].line := line;
  tags[way].source := allocations[0].source;
  tags[way].attempt := 0;
  tags[way].snoopWait := false;
  tags[way].tail := true;
  if isundefined(predecessor) then
    tags[way].state := TAG_READY;
    undefine tags[way].predecessor;
  else
    tags[way].state := TAG_BLOCKED;
    tags[way].predecessor := predecessor;
    tags[predecessor].tail := false;
  end;
  PopAllocation();
end;

-- Send a ready write on the link

ruleset way: Way do
  rule "transmit"
    tags[way].state = TAG_READY
  ==>
  var id: WriteId;
  begin
    id := tags[way].source;
    assert isundefined(hostHeld[way]) "host already holds the tag";
    assert !OlderOutstanding(id) "write sent while an older write to its line is outstanding";
    tags[way].state := TAG_IN_FLIGHT;
    hostHeld[way] := id;
  end;
end;

-- Accept a write into host memory

ruleset way: Way do
  rule "acknowledge"
    !isundefined(hostHeld[way])
  ==>
  var id: WriteId;
  begin
    id := hostHeld[way];
    assert writes[id].status = WRITE_ACCEPTED "acknowledge of a write that is not outstanding";
    assert !OlderOutstanding(id) "write reached the host ahead of an older write to its line";
    memory[writes[id].line] := id;
    writes[id].status := WRITE_ACKNOWLEDGED;
    undefine hostHeld[way];
    PushAnswer(way, false);
  end;
end;

-- Refuse a write at the host for now

ruleset way: Way do
  rule "retry"
    !isundefined(hostHeld[way])
  ==>
  begin
    undefine hostHeld[way];
    PushAnswer(way, true);
  end;
end;

-- Apply an answer in the slice

rule "answer"
  answerCount > 0
==>
var
  way: Way;
  id: WriteId;
begin
  way := answers[0].way;
  assert tags[way].state = TAG_IN_FLIGHT "answer for a tag that is not in flight";
  id := tags[way].source;

  if answers[0].retry then

    -- Flip the generation and count the retry
    tags[way].generation := !tags[way].generation;
    if tags[way].attempt < 3 then
      tags[way].attempt := tags[way].attempt + 1;
    end;

    -- Reissue at once while a snoop waits
    if tags[way].snoopWait & !BREAK_RETRY_SNOOP_WAIT then
      tags[way].state := TAG_READY;
    else
      tags[way].state := TAG_BACKOFF;
      assert entries[id][tags[way].generation] < 3 "backoff entry count overflow";
      entries[id][tags[way].generation] := entries[id][tags[way].generation] + 1;
    end;

  else

    -- Release the write that waits for this one
    for other: Way do
      if tags[other].state = TAG_BLOCKED then
        if BREAK_PREDECESSOR then
          if tags[other].line = tags[way].line then
            tags[other].state := TAG_READY;
            undefine tags[other].predecessor;
          end;
        elsif tags[other].predecessor = way then
          tags[other].state := TAG_READY;
          undefine tags[other].predecessor;
        end;
      end;
    end;

    -- Free the tag
    tags[way].state := TAG_FREE;
    undefine tags[way].line;
    undefine tags[way].source;
    undefine tags[way].attempt;
    undefine tags[way].predecessor;
    undefine tags[way].tail;
    PushRelease(way, id);

  end;
  PopAnswer();
end;

-- Deliver a wake from the backoff scheduler

ruleset id: WriteId; generation: boolean do
  rule "wake"
    entries[id][generation] > 0
  ==>
  var way: Way;
  begin
    way := writes[id].way;
    if tags[way].state = TAG_BACKOFF & tags[way].generation = generation then
      if CHECK_WAKE_OWNER then
        assert tags[way].source = id "stale wake ended the backoff of a later write";
      end;
      tags[way].state := TAG_READY;
    end;
    entries[id][generation] := entries[id][generation] - 1;
  end;
end;

-- Send a snoop from the host

ruleset line: Line do
  rule "snoop"
    nextSnoop < SNOOPS
  ==>
  begin
    snoops[nextSnoop].phase := SNOOP_LOOKUP;
    snoops[nextSnoop].line := line;
    nextSnoop := nextSnoop + 1;
  end;
end;

-- Look a snoop up in the slice

ruleset snoop: SnoopId do
  rule "lookup"
    snoops[snoop].phase = SNOOP_LOOKUP
  ==>
  var mask: Mask;
  begin
    for way: Way do
      mask[way] := false;
      if tags[way].state != TAG_FREE & tags[way].line = snoops[snoop].line then
        mask[way] := true;
        snoops[snoop].found[way] := tags[way].source;
        tags[way].snoopWait := true;
        if tags[way].state = TAG_BACKOFF then
          tags[way].state := TAG_READY;
        end;
      end;
    end;
    snoops[snoop].phase := SNOOP_RESULT;
    PushResult(snoop, mask);
  end;
end;

-- Take a result or a release in the top
-- Only the head may be taken, unless results and releases are broken into separate queues.

ruleset index: TopSlot do
  rule "top"
    index < topCount
    & (index = 0 | (BREAK_RESULT_ORDER & forall before: TopSlot do before >= index | top[before].kind != top[index].kind end))
  ==>
  var
    snoop: SnoopId;
    way: Way;
    id: WriteId;
  begin
    if top[index].kind = TOP_RESULT then

      -- Enter the result in its table entry
      snoop := top[index].snoop;
      assert snoops[snoop].phase = SNOOP_RESULT "result for a snoop that is not looked up";
      snoops[snoop].mask := top[index].mask;
      if MaskEmpty(snoops[snoop].mask) then
        AnswerSnoop(snoop);
      else
        snoops[snoop].phase := SNOOP_WAITING;
      end;

    else

      -- Complete the write and clear the busy bit
      way := top[index].way;
      id := top[index].source;
      assert busy[way] "release of a tag that is not busy";
      assert writes[id].status = WRITE_ACKNOWLEDGED "completion of a write that is not acknowledged";
      assert writes[id].way = way "completion source does not match its tag";
      writes[id].status := WRITE_COMPLETED;
      busy[way] := false;

      -- Clear the way from waiting snoops
      for other: SnoopId do
        if snoops[other].phase = SNOOP_WAITING then
          snoops[other].mask[way] := false;
        end;
      end;

    end;
    RemoveTop(index);
  end;
end;

-- Answer a snoop whose writes are all released

ruleset snoop: SnoopId do
  rule "snoop answer"
    snoops[snoop].phase = SNOOP_WAITING & MaskEmpty(snoops[snoop].mask)
  ==>
  begin
    AnswerSnoop(snoop);
  end;
end;

-- Stay put once everything is complete

rule "quiescent"
  Done()
==>
begin
end;

-- Ownership

invariant "a tag holds at most one write"
  forall id: WriteId do
    forall other: WriteId do
      (id != other & writes[id].status != WRITE_WAITING & writes[id].status != WRITE_COMPLETED
        & writes[other].status != WRITE_WAITING & writes[other].status != WRITE_COMPLETED)
      -> writes[id].way != writes[other].way
    end
  end;

invariant "busy map covers every live tag"
  forall way: Way do
    tags[way].state != TAG_FREE -> busy[way]
  end;

invariant "a blocked write waits for a live write of its line"
  forall way: Way do
    tags[way].state = TAG_BLOCKED
    -> (tags[tags[way].predecessor].state != TAG_FREE & tags[tags[way].predecessor].line = tags[way].line)
  end;

invariant "every line with live writes has one tail"
  forall way: Way do
    tags[way].state != TAG_FREE
    -> exists tail: Way do
         tags[tail].state != TAG_FREE & tags[tail].line = tags[way].line & tags[tail].tail
       end
  end;

-- Snoops

invariant "a write that a snoop waits for is never in backoff"
  forall way: Way do
    tags[way].state = TAG_BACKOFF -> !tags[way].snoopWait
  end;

invariant "a snoop waits only for writes not yet released"
  forall snoop: SnoopId do
    snoops[snoop].phase = SNOOP_WAITING
    -> forall way: Way do
         snoops[snoop].mask[way] -> writes[snoops[snoop].found[way]].status != WRITE_COMPLETED
       end
  end;

-- Data

invariant "host memory holds the last write of each line"
  Done()
  -> forall line: Line do
       (isundefined(memory[line]) & LastWrite(line) = WRITES)
       | (!isundefined(memory[line]) & memory[line] = LastWrite(line))
     end;

-- Progress

liveness "every snoop is answered"
  forall snoop: SnoopId do
    snoops[snoop].phase = SNOOP_IDLE | snoops[snoop].phase = SNOOP_ANSWERED
  end;

liveness "every write completes"
  forall id: WriteId do
    writes[id].status = WRITE_WAITING | writes[id].status = WRITE_COMPLETED
  end;
