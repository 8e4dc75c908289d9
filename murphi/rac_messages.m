-- CONSTANTS

const
  SLOTS: 2;                    -- records per QP
  POINTER_RANGE: 4;            -- issue and completion pointers count modulo 2 * SLOTS
  PSN_SPACE: 16;
  HALF: 8;                     -- stands for 2^23
  MTU: 2;                      -- payload units per segment
  SHORT_LENGTH: 1;             -- one-segment read
  LONG_LENGTH: 3;              -- two-segment read, Last carries 1
  VALUE_RANGE: 2;              -- a re-executed atomic returns a different value
  REQUEST_DEPTH: 1;            -- packets on each side of the tap
  RESPONSE_DEPTH: 2;
  MAX_ENTRIES: 2;              -- requester work queue
  MAX_WRITE_RUN: 1;            -- write PSNs between two reads or atomics
  LOSS_BEFORE_TAP: 0;          -- 1: the tap can miss packets, and no fatal NAK
  FAULTS: 2;                   -- losses and early time-outs before the queue pair falls quiet
  START_PSN: 13;               -- start PSN of a reconnection, away from the checker's 0
  NORMALIZE: 1;                -- 1: shift every PSN so that the requester's oldest is 0

  -- checker rules, 0 is the rule as the interface states it
  RETRY_WINDOW: 2;             -- 1: base PSN is the oldest retained record, 2: every PSN behind next PSN
  REPLAY_WHOLE_RANGE: 1;       -- 1: a replayed First or Only may start inside a completed read
  STALE_IS_REPLAY: 1;          -- 1: a start behind E that fits no retained record is a REPLAY
  MISSED_START: 1;             -- 1: a Middle or Last inside the head read with no read in progress,
                               --    or ahead of E during a replay, is INCOMPLETE and continues untracked
  SEQUENCE_NAK_ENDS_SET: 0;    -- 1: a sequence NAK completes every record (rejected in review)
  RESUME_RULE: 1;              -- 0: no resume case and no end of a read at a start (rejected in review)

-- TYPES

type
  psn_t: 0..PSN_SPACE-1;
  pointer_t: 0..POINTER_RANGE-1;
  slot_t: 0..SLOTS-1;
  length_t: 0..4;
  value_t: 0..VALUE_RANGE-1;

  opcode_t: enum {
    READ_REQUEST, ATOMIC_REQUEST, WRITE_REQUEST,
    READ_FIRST, READ_MIDDLE, READ_LAST, READ_ONLY, ATOMIC_ACK,
    ACK, NAK_SEQUENCE, NAK_FATAL
  };

  message_t: record
    opcode: opcode_t;
    psn: psn_t;
    length: length_t;          -- request length or segment payload
    fence: boolean;
    value: value_t;            -- original value of an atomic acknowledge
  end;

  queue_t: record
    count: 0..RESPONSE_DEPTH;
    entry: array [0..RESPONSE_DEPTH-1] of message_t;
  end;

  work_t: enum { SHORT_READ, LONG_READ, ATOMIC, WRITE };

  work_entry_t: record
    work: work_t;
    fence: boolean;
  end;

  requester_t: record
    failed: boolean;
    oldest: psn_t;             -- PSN of entry 0
    count: 0..MAX_ENTRIES;
    entry: array [0..MAX_ENTRIES-1] of work_entry_t;
    sent: 0..MAX_ENTRIES;      -- entries transmitted since the last go-back-N
    received: 0..1;            -- segments of entry 0 already received
    writeRun: 0..MAX_WRITE_RUN;
  end;

  cache_entry_t: record
    valid: boolean;
    psn: psn_t;
    value: value_t;
  end;

  responder_t: record
    failed: boolean;
    expected: psn_t;
    memory: value_t;
    nakSent: boolean;
    cache: array [slot_t] of cache_entry_t;
    cacheNext: slot_t;
  end;

  segment_t: enum { IDLE, TRACKED, UNTRACKED, REPLAYED };

  record_t: record
    valid: boolean;
    psn: psn_t;
    length: length_t;
    atomic: boolean;
    acked: boolean;
    value: value_t;
  end;

  checker_t: record
    nextPsn: psn_t;
    basePsn: psn_t;
    retained: boolean;
    issue: pointer_t;
    completion: pointer_t;
    expectedPsn: psn_t;
    segment: segment_t;
    trackNext: psn_t;          -- tracker entry
    trackLast: psn_t;
    trackPayload: length_t;
    records: array [slot_t] of record_t;
  end;

  class_t: enum {
    OK, RETRY, IGNORED, REPLAY, NAK_SEQ, NAK_FAT, TRACKER_FULL, UNTRACKED_SEGMENT,
    V_FENCE, V_OVERFLOW,
    V_OPCODE, V_LENGTH, V_PSN, V_REPLAY_VALUE, V_UNEXPECTED, V_INCOMPLETE
  };

  mode_t: enum { CLEAN_TAP, LOSSY_TAP };

-- STATE

var
  mode: mode_t;                -- CLEAN_TAP: losses only after the tap, fatal NAKs
  dirty: boolean;              -- the tap has missed a packet and the QP has not settled since
  faults: 0..FAULTS;           -- losses and early time-outs still allowed
  requester: requester_t;
  responder: responder_t;
  checker: checker_t;
  requestBefore: queue_t;      -- requester to tap
  requestAfter: queue_t;       -- tap to responder
  responseBefore: queue_t;     -- responder to tap
  responseAfter: queue_t;      -- tap to requester

-- PSN ARITHMETIC

function Add(p: psn_t; n: 0..PSN_SPACE): psn_t;
begin
  return (p + n) % PSN_SPACE;
end;

function Distance(origin: psn_t; target: psn_t): psn_t;
begin
  return (target + PSN_SPACE - origin) % PSN_SPACE;
end;

function Behind(p: psn_t; x: psn_t): boolean;
begin
  return Distance(p, x) >= 1 & Distance(p, x) <= HALF - 1;
end;

function Span(length: length_t): length_t;
begin
  if length <= MTU then
    return 1;
  end;
  return (length + MTU - 1) / MTU;
end;

-- QUEUES

function Room(q: queue_t; depth: 0..RESPONSE_DEPTH): 0..RESPONSE_DEPTH;
begin
  return depth - q.count;
end;

procedure Push(var q: queue_t; m: message_t);
begin
  q.entry[q.count] := m;
  q.count := q.count + 1;
end;

procedure Pop(var q: queue_t);
begin
  for k := 0 to RESPONSE_DEPTH - 2 do
    if k + 1 < q.count then
      q.entry[k] := q.entry[k + 1];
    end;
  end;
  q.count := q.count - 1;
  undefine q.entry[q.count];
end;

procedure Send(var q: queue_t; opcode: opcode_t; psn: psn_t; length: length_t);
var m: message_t;
begin
  undefine m;
  m.opcode := opcode;
  m.psn := psn;
  if opcode = READ_REQUEST | opcode = READ_FIRST | opcode = READ_MIDDLE
     | opcode = READ_LAST | opcode = READ_ONLY then
    m.length := length;
  end;
  Push(q, m);
end;

-- REQUESTER

function WorkSpan(w: work_t): length_t;
begin
  if w = LONG_READ then
    return Span(LONG_LENGTH);
  end;
  return 1;
end;

function EntryPsn(k: 0..MAX_ENTRIES): psn_t;
var p: psn_t;
begin
  p := requester.oldest;
  for j := 0 to MAX_ENTRIES - 1 do
    if j < k then
      p := Add(p, WorkSpan(requester.entry[j].work));
    end;
  end;
  return p;
end;

function ReadsAndAtomics(): 0..MAX_ENTRIES;
var n: 0..MAX_ENTRIES;
begin
  n := 0;
  for j := 0 to MAX_ENTRIES - 1 do
    if j < requester.count then
      if requester.entry[j].work != WRITE then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

procedure DropEntry();
begin
  requester.oldest := Add(requester.oldest, WorkSpan(requester.entry[0].work));
  for k := 0 to MAX_ENTRIES - 2 do
    if k + 1 < requester.count then
      requester.entry[k] := requester.entry[k + 1];
    end;
  end;
  requester.count := requester.count - 1;
  undefine requester.entry[requester.count];
  requester.received := 0;
  if requester.sent > 0 then
    requester.sent := requester.sent - 1;
  end;
end;

procedure GoBack(psn: psn_t);
begin
  for k := 0 to MAX_ENTRIES - 1 do
    if k < requester.count & EntryPsn(k) = psn & k < requester.sent then
      requester.sent := k;
    end;
  end;
end;

procedure RequesterReceive(m: message_t);
var expected: psn_t;
    head: work_t;
begin
  if requester.failed then
    return;
  end;

  -- duplicates and responses for finished work
  if requester.count = 0 then
    assert m.opcode = ACK | Behind(m.psn, requester.oldest) "requester: response ahead of every request";
    return;
  end;
  expected := Add(requester.oldest, requester.received);
  if Behind(m.psn, expected) then
    return;
  end;

  -- writes acknowledged by this response
  while requester.count > 0 & requester.entry[0].work = WRITE
        & (Behind(requester.oldest, m.psn) | (requester.oldest = m.psn & m.opcode = ACK)) do
    DropEntry();
  end;
  if requester.count = 0 then
    assert m.opcode = ACK | m.opcode = NAK_SEQUENCE "requester: response ahead of every request";
    return;
  end;
  head := requester.entry[0].work;
  expected := Add(requester.oldest, requester.received);

  switch m.opcode
  case NAK_FATAL:
    requester.failed := true;
  case NAK_SEQUENCE:
    if m.psn = requester.oldest | m.psn = expected then
      requester.sent := 0;
    else
      GoBack(m.psn);
    end;
  case ACK:
    requester.sent := 0;
  else
    if m.psn = expected & head = SHORT_READ & m.opcode = READ_ONLY then
      DropEntry();
    elsif m.psn = expected & head = LONG_READ & requester.received = 0 & m.opcode = READ_FIRST then
      requester.received := 1;
    elsif m.psn = expected & head = LONG_READ & requester.received = 1
          & (m.opcode = READ_LAST | m.opcode = READ_ONLY) then
      DropEntry();
    elsif m.psn = expected & head = ATOMIC & m.opcode = ATOMIC_ACK then
      DropEntry();
    else
      -- a response is missing in front of this one
      requester.sent := 0;
    end;
  endswitch;
end;

-- RESPONDER

procedure Respond(psn: psn_t; length: length_t);
begin
  if Span(length) = 1 then
    Send(responseBefore, READ_ONLY, psn, length);
  else
    Send(responseBefore, READ_FIRST, psn, MTU);
    Send(responseBefore, READ_LAST, Add(psn, 1), length - MTU);
  end;
end;

procedure AtomicAck(psn: psn_t; value: value_t);
var m: message_t;
begin
  undefine m;
  m.opcode := ATOMIC_ACK;
  m.psn := psn;
  m.value := value;
  Push(responseBefore, m);
end;

procedure ResponderReceive(m: message_t; reject: boolean);
var found: boolean;
begin
  if responder.failed then
    return;
  end;

  -- new request
  if m.psn = responder.expected then
    responder.nakSent := false;
    if reject then
      Send(responseBefore, NAK_FATAL, m.psn, 0);
      responder.failed := true;
      return;
    end;
    switch m.opcode
    case READ_REQUEST:
      Respond(m.psn, m.length);
      responder.expected := Add(m.psn, Span(m.length));
    case ATOMIC_REQUEST:
      AtomicAck(m.psn, responder.memory);
      for k: slot_t do
        if responder.cache[k].valid & responder.cache[k].psn = m.psn then
          responder.cache[k].valid := false;
          undefine responder.cache[k].psn;
          undefine responder.cache[k].value;
        end;
      end;
      responder.cache[responder.cacheNext].valid := true;
      responder.cache[responder.cacheNext].psn := m.psn;
      responder.cache[responder.cacheNext].value := responder.memory;
      responder.cacheNext := (responder.cacheNext + 1) % SLOTS;
      responder.memory := (responder.memory + 1) % VALUE_RANGE;
      responder.expected := Add(m.psn, 1);
    case WRITE_REQUEST:
      Send(responseBefore, ACK, m.psn, 0);
      responder.expected := Add(m.psn, 1);
    endswitch;

  -- duplicate, answered again
  elsif Behind(m.psn, responder.expected) then
    switch m.opcode
    case READ_REQUEST:
      Respond(m.psn, m.length);
    case ATOMIC_REQUEST:
      found := false;
      for k: slot_t do
        if !found & responder.cache[k].valid & responder.cache[k].psn = m.psn then
          AtomicAck(m.psn, responder.cache[k].value);
          found := true;
        end;
      end;
      assert found "responder: duplicate atomic missing from the cache";
    case WRITE_REQUEST:
      Send(responseBefore, ACK, m.psn, 0);
    endswitch;

  -- gap, one NAK until the expected PSN arrives
  elsif !responder.nakSent then
    Send(responseBefore, NAK_SEQUENCE, responder.expected, 0);
    responder.nakSent := true;
  end;
end;

-- CHECKER

function Outstanding(): pointer_t;
begin
  return (checker.issue + POINTER_RANGE - checker.completion) % POINTER_RANGE;
end;

function IsOutstanding(k: slot_t): boolean;
begin
  return (k + SLOTS - (checker.completion % SLOTS)) % SLOTS < Outstanding();
end;

function InWindow(p: psn_t): boolean;
begin
  return Distance(checker.basePsn, p) < Distance(checker.basePsn, checker.nextPsn);
end;

function IsViolation(c: class_t): boolean;
begin
  return c = V_FENCE | c = V_OVERFLOW | c = V_OPCODE | c = V_LENGTH | c = V_PSN
         | c = V_REPLAY_VALUE | c = V_UNEXPECTED | c = V_INCOMPLETE;
end;

procedure Judge(c: class_t);
begin
  if !IsViolation(c) then
    return;
  end;

  -- a clean tap allows no violation
  assert dirty | c != V_FENCE "FENCE on a legal exchange";
  assert dirty | c != V_OVERFLOW "OVERFLOW on a legal exchange";
  assert dirty | c != V_OPCODE "OPCODE on a legal exchange";
  assert dirty | c != V_LENGTH "LENGTH on a legal exchange";
  assert dirty | c != V_PSN "PSN on a legal exchange";
  assert dirty | c != V_REPLAY_VALUE "REPLAY_VALUE on a legal exchange";
  assert dirty | c != V_UNEXPECTED "UNEXPECTED on a legal exchange";
  assert dirty | c != V_INCOMPLETE "INCOMPLETE on a legal exchange";

  -- after a missed packet only the evidence of the loss
  assert c != V_FENCE "FENCE after a loss";
  assert c != V_OVERFLOW "OVERFLOW after a loss";
  assert c != V_LENGTH "LENGTH after a loss";
  assert c != V_REPLAY_VALUE "REPLAY_VALUE after a loss";
end;

procedure CheckRequest(m: message_t);
var slot: slot_t;
    span: length_t;
    found: boolean;
    verdict: class_t;
begin
  if m.opcode = READ_REQUEST then
    span := Span(m.length);
  else
    span := 1;
  end;

  -- retry
  if checker.retained & (InWindow(m.psn) | (RETRY_WINDOW = 2 & Behind(m.psn, checker.nextPsn))) then
    Judge(RETRY);
    return;
  end;

  -- overflow
  if Outstanding() = SLOTS then
    checker.nextPsn := Add(m.psn, span);
    Judge(V_OVERFLOW);
    return;
  end;

  if m.fence & Outstanding() >= 1 then
    verdict := V_FENCE;
  else
    verdict := OK;
  end;

  -- record in slot i mod SLOTS
  slot := checker.issue % SLOTS;
  assert !IsOutstanding(slot) "request side wrote a record that the response side owns";
  checker.records[slot].valid := true;
  checker.records[slot].psn := m.psn;
  checker.records[slot].atomic := m.opcode = ATOMIC_REQUEST;
  checker.records[slot].acked := false;
  undefine checker.records[slot].value;
  if m.opcode = READ_REQUEST then
    checker.records[slot].length := m.length;
  else
    undefine checker.records[slot].length;
  end;

  if RETRY_WINDOW = 0 then
    if !checker.retained | Outstanding() = 0 then
      checker.basePsn := m.psn;
    end;
  elsif RETRY_WINDOW = 1 then
    found := false;
    for j := 1 to SLOTS do
      if !found & checker.records[(slot + j) % SLOTS].valid then
        checker.basePsn := checker.records[(slot + j) % SLOTS].psn;
        found := true;
      end;
    end;
  end;
  checker.issue := (checker.issue + 1) % POINTER_RANGE;
  checker.nextPsn := Add(m.psn, span);
  checker.retained := true;
  if Distance(checker.basePsn, checker.nextPsn) > HALF - 1 then
    checker.basePsn := Add(checker.nextPsn, PSN_SPACE - (HALF - 1));
  end;
  Judge(verdict);
end;

procedure EndRead();
begin
  checker.segment := IDLE;
  undefine checker.trackNext;
  undefine checker.trackLast;
  undefine checker.trackPayload;
end;

procedure CompleteHead(last: psn_t);
begin
  assert Outstanding() >= 1 "completion without an outstanding record";
  checker.completion := (checker.completion + 1) % POINTER_RANGE;
  checker.expectedPsn := Add(last, 1);
end;

procedure StartRead(m: message_t; last: psn_t; length: length_t; full: boolean; var verdict: class_t);
begin
  if m.opcode = READ_ONLY then
    if m.length > MTU | m.length != length then
      verdict := V_LENGTH;
    end;
    CompleteHead(last);
  elsif m.psn = last then
    verdict := V_LENGTH;
    CompleteHead(last);
  else
    if m.length != MTU then
      verdict := V_LENGTH;
    end;
    if full then
      if verdict = OK then
        verdict := TRACKER_FULL;
      end;
      checker.segment := UNTRACKED;
    else
      checker.segment := TRACKED;
      checker.trackNext := Add(m.psn, 1);
      checker.trackLast := last;
      checker.trackPayload := length - MTU * Distance(m.psn, last);
    end;
    checker.expectedPsn := Add(m.psn, 1);
  end;
end;

procedure CheckStart(m: message_t; full: boolean);
var incomplete: boolean;
    head: slot_t;
    last: psn_t;
    found: boolean;
    verdict: class_t;
begin
  verdict := OK;

  -- end the read in progress
  incomplete := false;
  if RESUME_RULE = 1 then
    incomplete := checker.segment = TRACKED | checker.segment = UNTRACKED;
    EndRead();
  end;

  head := checker.completion % SLOTS;
  if Outstanding() >= 1 & !checker.records[head].atomic then
    last := Add(checker.records[head].psn, Span(checker.records[head].length) - 1);
  else
    undefine last;
  end;

  -- head
  if Outstanding() >= 1 & m.psn = checker.records[head].psn then
    if (m.opcode = ATOMIC_ACK) != checker.records[head].atomic then
      verdict := V_OPCODE;
    elsif m.opcode = ATOMIC_ACK then
      checker.records[head].acked := true;
      checker.records[head].value := m.value;
      CompleteHead(m.psn);
    else
      StartRead(m, last, checker.records[head].length, full, verdict);
    end;

  -- resume
  elsif RESUME_RULE = 1 & Outstanding() >= 1 & !checker.records[head].atomic
        & (m.opcode = READ_FIRST | m.opcode = READ_ONLY)
        & Distance(checker.records[head].psn, m.psn) >= 1
        & Distance(checker.records[head].psn, m.psn) <= Distance(checker.records[head].psn, last) then
    StartRead(m, last, checker.records[head].length - MTU * Distance(checker.records[head].psn, m.psn), full, verdict);

  -- replay
  else
    found := false;
    if Behind(m.psn, checker.expectedPsn) then
      for k: slot_t do
        if !found & checker.records[k].valid & !IsOutstanding(k)
           & checker.records[k].atomic = (m.opcode = ATOMIC_ACK)
           & (checker.records[k].psn = m.psn
              | (REPLAY_WHOLE_RANGE = 1 & !checker.records[k].atomic
                 & Distance(checker.records[k].psn, m.psn) < Span(checker.records[k].length))) then
          found := true;
          if m.opcode = ATOMIC_ACK then
            if !checker.records[k].acked | checker.records[k].value = m.value then
              verdict := REPLAY;
            else
              verdict := V_REPLAY_VALUE;
            end;
          else
            verdict := REPLAY;
            if m.opcode = READ_FIRST then
              checker.segment := REPLAYED;
            end;
          end;
        end;
      end;
      if !found & STALE_IS_REPLAY = 1 then
        verdict := REPLAY;
        if m.opcode = READ_FIRST then
          checker.segment := REPLAYED;
        end;
      elsif !found then
        verdict := V_UNEXPECTED;
      end;
    elsif Outstanding() >= 1 then
      verdict := V_PSN;
    else
      verdict := V_UNEXPECTED;
    end;
  end;

  if incomplete & !IsViolation(verdict) then
    verdict := V_INCOMPLETE;
  end;
  Judge(verdict);
end;

procedure CheckContinue(m: message_t);
var verdict: class_t;
    head: slot_t;
begin
  verdict := OK;

  -- a segment ahead of E cannot belong to a replay
  if MISSED_START = 1 & checker.segment = REPLAYED & !Behind(m.psn, checker.expectedPsn) then
    checker.segment := IDLE;
  end;

  switch checker.segment
  case IDLE:
    head := checker.completion % SLOTS;
    if MISSED_START = 1 & Outstanding() >= 1 & !checker.records[head].atomic
       & Distance(checker.records[head].psn, m.psn) >= 1
       & Distance(checker.records[head].psn, m.psn)
         < Span(checker.records[head].length) then
      verdict := V_INCOMPLETE;
      if m.opcode = READ_LAST then
        CompleteHead(m.psn);
      else
        checker.segment := UNTRACKED;
      end;
    else
      verdict := V_OPCODE;
    end;
  case UNTRACKED:
    verdict := UNTRACKED_SEGMENT;
    if m.opcode = READ_LAST then
      CompleteHead(m.psn);
      EndRead();
    end;
  case REPLAYED:
    verdict := REPLAY;
    if m.opcode = READ_LAST then
      EndRead();
    end;
  case TRACKED:
    if m.psn != checker.trackNext then
      verdict := V_PSN;
    elsif m.opcode = READ_MIDDLE & m.psn = checker.trackLast then
      verdict := V_OPCODE;
    elsif m.opcode = READ_MIDDLE then
      if m.length != MTU then
        verdict := V_LENGTH;
      end;
      checker.trackNext := Add(m.psn, 1);
      checker.expectedPsn := Add(m.psn, 1);
    else
      if m.psn != checker.trackLast | m.length != checker.trackPayload then
        verdict := V_LENGTH;
      end;
      EndRead();
      CompleteHead(m.psn);
    end;
  endswitch;
  Judge(verdict);
end;

procedure CheckResponse(m: message_t; full: boolean);
begin
  switch m.opcode
  case ACK:
    Judge(IGNORED);
  case NAK_SEQUENCE:
    if SEQUENCE_NAK_ENDS_SET = 1 then
      checker.completion := checker.issue;
    end;
    checker.expectedPsn := m.psn;
    EndRead();
    Judge(NAK_SEQ);
  case NAK_FATAL:
    checker.completion := checker.issue;
    checker.expectedPsn := m.psn;
    EndRead();
    Judge(NAK_FAT);
  case READ_MIDDLE, READ_LAST:
    CheckContinue(m);
  else
    CheckStart(m, full);
  endswitch;
end;

-- SETUP

procedure Connect(start: psn_t);
begin
  undefine requester;
  requester.failed := false;
  requester.oldest := start;
  requester.count := 0;
  requester.sent := 0;
  requester.received := 0;
  requester.writeRun := 0;

  undefine responder;
  responder.failed := false;
  responder.expected := start;
  responder.memory := 0;
  responder.nakSent := false;
  for k: slot_t do
    responder.cache[k].valid := false;
  end;
  responder.cacheNext := 0;

  -- QP setup of the checker
  undefine checker;
  checker.nextPsn := 0;
  checker.basePsn := 0;
  checker.retained := false;
  checker.issue := 0;
  checker.completion := 0;
  checker.expectedPsn := 0;
  checker.segment := IDLE;
  for k: slot_t do
    checker.records[k].valid := false;
  end;

  dirty := false;
  faults := FAULTS;
end;

-- SHIFT OF EVERY PSN
-- Every rule is invariant under a shift of all PSNs modulo PSN_SPACE, so states that differ
-- only by such a shift are merged. Counterexample traces are easier to read with NORMALIZE 0.

procedure ShiftPsn(var p: psn_t; d: psn_t);
begin
  if !isundefined(p) then
    p := Distance(d, p);
  end;
end;

procedure ShiftQueue(var q: queue_t; d: psn_t);
begin
  for k := 0 to RESPONSE_DEPTH - 1 do
    if k < q.count then
      ShiftPsn(q.entry[k].psn, d);
    end;
  end;
end;

function RequestInFlight(p: psn_t): boolean;
begin
  for k := 0 to RESPONSE_DEPTH - 1 do
    if (k < requestBefore.count & requestBefore.entry[k].psn = p)
       | (k < requestAfter.count & requestAfter.entry[k].psn = p) then
      return true;
    end;
  end;
  return false;
end;

-- Drop cached atomic results that no request can ask for again.
procedure CollectCache();
begin
  for k: slot_t do
    if responder.cache[k].valid then
      if Behind(responder.cache[k].psn, requester.oldest) & !RequestInFlight(responder.cache[k].psn) then
        responder.cache[k].valid := false;
        undefine responder.cache[k].psn;
        undefine responder.cache[k].value;
      end;
    end;
  end;
end;

procedure Normalize();
var d: psn_t;
begin
  CollectCache();
  if NORMALIZE = 0 then
    return;
  end;
  d := requester.oldest;
  ShiftPsn(requester.oldest, d);
  ShiftPsn(responder.expected, d);
  for k: slot_t do
    ShiftPsn(responder.cache[k].psn, d);
    ShiftPsn(checker.records[k].psn, d);
  end;
  ShiftPsn(checker.nextPsn, d);
  ShiftPsn(checker.basePsn, d);
  ShiftPsn(checker.expectedPsn, d);
  ShiftPsn(checker.trackNext, d);
  ShiftPsn(checker.trackLast, d);
  ShiftQueue(requestBefore, d);
  ShiftQueue(requestAfter, d);
  ShiftQueue(responseBefore, d);
  ShiftQueue(responseAfter, d);
end;

function Quiet(): boolean;
begin
  return requester.count = 0 & requestBefore.count = 0 & requestAfter.count = 0
         & responseBefore.count = 0 & responseAfter.count = 0;
end;

procedure Settle();
begin
  if Quiet() & Outstanding() = 0 & (checker.segment = IDLE | checker.segment = REPLAYED) then
    dirty := false;
    faults := FAULTS;
  end;
  Normalize();
end;

function InFlight(): boolean;
begin
  return requestBefore.count > 0 | requestAfter.count > 0
         | responseBefore.count > 0 | responseAfter.count > 0;
end;

startstate "connected"
begin
  if LOSS_BEFORE_TAP = 1 then
    mode := LOSSY_TAP;
  else
    mode := CLEAN_TAP;
  end;
  undefine requestBefore.entry;
  undefine requestAfter.entry;
  undefine responseBefore.entry;
  undefine responseAfter.entry;
  requestBefore.count := 0;
  requestAfter.count := 0;
  responseBefore.count := 0;
  responseAfter.count := 0;
  Connect(0);
end;

-- REQUESTER RULES

ruleset w: work_t; fence: boolean do
  rule "requester posts"
    !requester.failed & requester.count < MAX_ENTRIES
    & (w = WRITE -> !fence & requester.writeRun < MAX_WRITE_RUN)
    & (w != WRITE -> ReadsAndAtomics() < SLOTS & (fence -> ReadsAndAtomics() = 0))
    & Distance(requester.oldest, Add(EntryPsn(requester.count), WorkSpan(w))) <= HALF - 1
  ==>
  begin
    requester.entry[requester.count].work := w;
    requester.entry[requester.count].fence := fence;
    requester.count := requester.count + 1;
    if w = WRITE then
      requester.writeRun := requester.writeRun + 1;
    else
      requester.writeRun := 0;
    end;
    Settle();
  end;
end;

ruleset partial: boolean do
  rule "requester sends"
    !requester.failed & requester.sent < requester.count
    & Room(requestBefore, REQUEST_DEPTH) > 0
    & (partial -> (requester.sent = 0 & requester.received = 1))
  ==>
  var m: message_t;
      e: work_entry_t;
  begin
    e := requester.entry[requester.sent];
    undefine m;
    m.psn := EntryPsn(requester.sent);
    m.fence := e.fence;
    switch e.work
    case SHORT_READ:
      m.opcode := READ_REQUEST;
      m.length := SHORT_LENGTH;
    case LONG_READ:
      m.opcode := READ_REQUEST;
      m.length := LONG_LENGTH;
      if partial then
        m.psn := Add(m.psn, 1);
        m.length := LONG_LENGTH - MTU;
      end;
    case ATOMIC:
      m.opcode := ATOMIC_REQUEST;
    case WRITE:
      m.opcode := WRITE_REQUEST;
    endswitch;
    Push(requestBefore, m);
    requester.sent := requester.sent + 1;
    Settle();
  end;
end;

rule "requester times out"
  !requester.failed & requester.count > 0 & requester.sent > 0
  & (InFlight() -> faults > 0)
==>
begin
  if InFlight() then
    faults := faults - 1;
  end;
  requester.sent := 0;
  Settle();
end;

rule "requester takes response"
  responseAfter.count > 0
==>
var m: message_t;
begin
  m := responseAfter.entry[0];
  Pop(responseAfter);
  RequesterReceive(m);
  Settle();
end;

-- RESPONDER RULES

ruleset reject: boolean do
  rule "responder takes request"
    requestAfter.count > 0 & Room(responseBefore, RESPONSE_DEPTH) >= 2
    & (reject -> (mode = CLEAN_TAP & requestAfter.entry[0].opcode != WRITE_REQUEST
                  & requestAfter.entry[0].psn = responder.expected & !responder.failed))
  ==>
  var m: message_t;
  begin
    m := requestAfter.entry[0];
    Pop(requestAfter);
    ResponderReceive(m, reject);
    Settle();
  end;
end;

-- TAP RULES

rule "tap passes request"
  requestBefore.count > 0 & Room(requestAfter, REQUEST_DEPTH) > 0
==>
var m: message_t;
begin
  m := requestBefore.entry[0];
  Pop(requestBefore);
  Push(requestAfter, m);
  if m.opcode = WRITE_REQUEST then
    Judge(IGNORED);
  else
    CheckRequest(m);
  end;
  Settle();
end;

ruleset full: boolean do
  rule "tap passes response"
    responseBefore.count > 0 & Room(responseAfter, RESPONSE_DEPTH) > 0
    & (full -> responseBefore.entry[0].opcode = READ_FIRST)
  ==>
  var m: message_t;
  begin
    m := responseBefore.entry[0];
    Pop(responseBefore);
    Push(responseAfter, m);
    CheckResponse(m, full);
    Settle();
  end;
end;

-- LOSSES

rule "request lost before the tap"
  mode = LOSSY_TAP & requestBefore.count > 0
  & faults > 0
==>
begin
  faults := faults - 1;
  if requestBefore.entry[0].opcode != WRITE_REQUEST then
    dirty := true;
  end;
  Pop(requestBefore);
  Settle();
end;

rule "request lost after the tap"
  requestAfter.count > 0
  & faults > 0
==>
begin
  faults := faults - 1;
  Pop(requestAfter);
  Settle();
end;

rule "response lost before the tap"
  mode = LOSSY_TAP & responseBefore.count > 0
  & faults > 0
==>
begin
  faults := faults - 1;
  if responseBefore.entry[0].opcode != ACK then
    dirty := true;
  end;
  Pop(responseBefore);
  Settle();
end;

rule "response lost after the tap"
  responseAfter.count > 0
  & faults > 0
==>
begin
  faults := faults - 1;
  Pop(responseAfter);
  Settle();
end;

-- RECONNECT AFTER A FATAL NAK

ruleset first: boolean do
  rule "queue pair set up again"
    (requester.failed | responder.failed) & requestBefore.count = 0 & requestAfter.count = 0
    & responseBefore.count = 0 & responseAfter.count = 0
  ==>
  begin
    if first then
      Connect(0);
    else
      Connect(START_PSN);
    end;
    Settle();
  end;
end;

-- PROPERTIES

invariant "outstanding within the slots"
  Outstanding() <= SLOTS;

invariant "a read in progress belongs to the head record"
  (checker.segment = TRACKED | checker.segment = UNTRACKED) -> Outstanding() >= 1;

invariant "checker in step with a quiet queue pair"
  (Quiet() & !requester.failed & !responder.failed)
  -> (Outstanding() = 0 & (checker.segment = IDLE | checker.segment = REPLAYED));
