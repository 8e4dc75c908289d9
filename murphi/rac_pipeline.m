-- CONSTANTS

const
  QPS: 1;
  SLOTS: 4;                    -- record banks
  POINTER_RANGE: 8;
  TRACKER_ENTRIES: 2;

  -- stages of the two pipelines
  RQ_READ: 1;                  -- request context read issued
  RQ_CHECK: 3;
  RQ_WRITE: 4;                 -- context write-back and record write
  RQ_LAST: 5;
  RS_READ: 1;                  -- response context and completion pointer read
  RS_BANK: 2;                  -- record read issued
  RS_SELECT: 4;                -- tracker entry select
  RS_LOOP: 5;                  -- tracker loop and checks
  RS_WRITE: 6;                 -- write-back and acked-value write
  RS_LAST: 7;

  -- plan variants, 0 is the plan as written
  MERGE_AT_CHECK: 1;           -- 1: a descriptor merges every older write up to its check stage
  PREDICT_COMPLETION: 1;       -- 1: the record read counts older starts in flight as completing
  SELECT_BYPASS_ANY_QP: 1;     -- 1: the tracker select bypass also covers allocations of other QPs
  FORWARD_ACKED: 1;            -- 1: record data takes acked-value writes of older responses
  SETUP_AFTER_ACKS: 1;         -- 1: the setup enters the request pipeline after older acked-value writes

  -- bounds, each asserted
  HELD_WAIT_BOUND: 1;          -- cycles a held write waits after the cycle it lost
  READ_WAIT_BOUND: 1;
  RQ_STALL_BOUND: 1;           -- consecutive cycles with the tap not ready
  RS_STALL_BOUND: 1;
  MAX_IN_FLIGHT: 2;            -- descriptors per pipeline ahead of the output stage, 0 for no limit
  FLAT_OUT: 0;                 -- 1: both taps are offered a descriptor in every cycle they can take one
  SETUP_HOLD_BOUND: 14;        -- the interface allows 16
  WAIT_RANGE: 8;

-- TYPES

type
  qp_t: scalarset(QPS);
  slot_t: 0..SLOTS-1;
  pointer_t: 0..POINTER_RANGE-1;
  entry_t: 0..TRACKER_ENTRIES-1;
  wait_t: 0..WAIT_RANGE;
  hold_t: 0..SETUP_HOLD_BOUND + 1;
  bank_mask_t: array [slot_t] of boolean;

  request_op_t: enum { RQ_ATOMIC, RQ_READ_NEW, RQ_SETUP };
  response_op_t: enum { RS_ACK, RS_FIRST, RS_LAST_SEGMENT, RS_REPLAY, RS_SETUP };
  source_t: enum { FROM_ACK, FROM_REQUEST };

  request_t: record
    valid: boolean;
    op: request_op_t;
    qp: qp_t;
    issue: pointer_t;          -- context value, merged
    completion: pointer_t;     -- completion pointer read at stage 2
    records: boolean;
    newIssue: pointer_t;
    banks: bank_mask_t;        -- record writes still to issue at stage 4
  end;

  response_t: record
    valid: boolean;
    op: response_op_t;
    qp: qp_t;
    expectCompletion: pointer_t;   -- left by every older response
    expectTracked: boolean;
    expectAcked: boolean;          -- replay of the last completed record
    completion: pointer_t;         -- context values, merged
    tracked: boolean;
    slot: slot_t;
    entry: entry_t;                -- tracker select
    entryFound: boolean;
    readWait: wait_t;
  end;

  record_t: record
    valid: boolean;
    tag: pointer_t;            -- issue pointer of the request that wrote it
    acked: boolean;
  end;

  held_t: record
    valid: boolean;
    older: boolean;            -- issued before the other entry of the bank
    qp: qp_t;
    invalidate: boolean;
    tag: pointer_t;
    wait: wait_t;
  end;

  tracker_entry_t: record
    valid: boolean;
    qp: qp_t;
  end;

  queue_pair_t: record         -- reference state in tap order
    issue: pointer_t;
    tag: array [slot_t] of pointer_t;
    completion: pointer_t;
    tracked: boolean;
    atomic: array [slot_t] of boolean;
    committed: array [slot_t] of boolean;
    acked: array [slot_t] of boolean;
  end;

-- STATE

var
  rq: array [0..RQ_LAST] of request_t;
  rs: array [0..RS_LAST] of response_t;
  requestContext: array [qp_t] of pointer_t;
  responseContext: array [qp_t] of boolean;
  completionTable: array [qp_t] of pointer_t;
  banks: array [slot_t] of array [qp_t] of record_t;
  held: array [slot_t] of array [source_t] of held_t;
  tracker: array [entry_t] of tracker_entry_t;
  reference: array [qp_t] of queue_pair_t;
  setupHold: boolean;          -- both taps held for a setup
  setupRequest: boolean;       -- setup waiting to enter the request pipeline
  setupResponse: boolean;
  setupQp: qp_t;
  setupCycles: hold_t;         -- cycles of the current hold
  rqStall: wait_t;             -- consecutive cycles with the tap not ready
  rsStall: wait_t;

-- FUNCTIONS

function Inc(p: pointer_t): pointer_t;
begin
  return (p + 1) % POINTER_RANGE;
end;

function Outstanding(issue: pointer_t; completion: pointer_t): pointer_t;
begin
  return (issue + POINTER_RANGE - completion) % POINTER_RANGE;
end;

function Saturate(w: wait_t): wait_t;
begin
  if w < WAIT_RANGE then
    return w + 1;
  end;
  return w;
end;

function Completes(op: response_op_t): boolean;
begin
  return op = RS_ACK | op = RS_LAST_SEGMENT;
end;

function ReadsOneBank(op: response_op_t): boolean;
begin
  return op = RS_ACK | op = RS_FIRST;
end;

function SetupInFlight(): boolean;
begin
  if setupRequest | setupResponse then
    return true;
  end;
  for s := 0 to RQ_LAST - 1 do
    if rq[s].valid & rq[s].op = RQ_SETUP then
      return true;
    end;
  end;
  for s := 0 to RS_LAST - 1 do
    if rs[s].valid & rs[s].op = RS_SETUP then
      return true;
    end;
  end;
  for b: slot_t do
    if held[b][FROM_REQUEST].valid & held[b][FROM_REQUEST].invalidate then
      return true;
    end;
  end;
  return false;
end;

function AckInFlight(): boolean;
begin
  for s := 0 to RS_WRITE do
    if rs[s].valid & rs[s].op = RS_ACK then
      return true;
    end;
  end;
  for b: slot_t do
    if held[b][FROM_ACK].valid then
      return true;
    end;
  end;
  return false;
end;

-- ENVIRONMENT
-- Responses follow the reference state, so every start matches the head record and the
-- record has been written to its bank before its first response is offered.

function RequestLegal(op: request_op_t; q: qp_t): boolean;
begin
  return op != RQ_SETUP;
end;

function ResponseLegal(op: response_op_t; q: qp_t): boolean;
var head: slot_t;
    last: slot_t;
begin
  head := reference[q].completion % SLOTS;
  last := (reference[q].completion + SLOTS - 1) % SLOTS;
  switch op
  case RS_ACK:
    return Outstanding(reference[q].issue, reference[q].completion) >= 1 & !reference[q].tracked
           & reference[q].committed[head] & reference[q].atomic[head];
  case RS_FIRST:
    return Outstanding(reference[q].issue, reference[q].completion) >= 1 & !reference[q].tracked
           & reference[q].committed[head] & !reference[q].atomic[head];
  case RS_LAST_SEGMENT:
    return reference[q].tracked;
  case RS_REPLAY:
    return Outstanding(reference[q].issue, reference[q].completion) <= SLOTS - 1
           & reference[q].committed[last] & reference[q].atomic[last];
  else
    return false;
  endswitch;
end;

function RequestsInFlight(): 0..RQ_LAST;
var n: 0..RQ_LAST;
begin
  n := 0;
  for s := 0 to RQ_WRITE do
    if rq[s].valid then
      n := n + 1;
    end;
  end;
  return n;
end;

function ResponsesInFlight(): 0..RS_LAST;
var n: 0..RS_LAST;
begin
  n := 0;
  for s := 0 to RS_WRITE do
    if rs[s].valid then
      n := n + 1;
    end;
  end;
  return n;
end;

function AnyResponseLegal(): boolean;
begin
  for q: qp_t do
    if ResponseLegal(RS_ACK, q) | ResponseLegal(RS_FIRST, q) | ResponseLegal(RS_LAST_SEGMENT, q)
       | ResponseLegal(RS_REPLAY, q) then
      return true;
    end;
  end;
  return false;
end;

procedure AcceptResponse(op: response_op_t; q: qp_t);
var last: slot_t;
begin
  undefine rs[0];
  rs[0].valid := true;
  rs[0].op := op;
  rs[0].qp := q;
  rs[0].expectCompletion := reference[q].completion;
  rs[0].expectTracked := reference[q].tracked;
  rs[0].readWait := 0;
  switch op
  case RS_ACK:
    reference[q].acked[reference[q].completion % SLOTS] := true;
    reference[q].completion := Inc(reference[q].completion);
  case RS_FIRST:
    reference[q].tracked := true;
  case RS_LAST_SEGMENT:
    reference[q].tracked := false;
    reference[q].completion := Inc(reference[q].completion);
  case RS_REPLAY:
    last := (reference[q].completion + SLOTS - 1) % SLOTS;
    rs[0].expectAcked := reference[q].acked[last];
  case RS_SETUP:
    reference[q].completion := 0;
    reference[q].tracked := false;
  endswitch;
end;

procedure AcceptRequest(op: request_op_t; q: qp_t);
begin
  undefine rq[0];
  rq[0].valid := true;
  rq[0].op := op;
  rq[0].qp := q;
end;

-- BANK ARBITRATION

procedure Perform(b: slot_t; q: qp_t; invalidate: boolean; tag: pointer_t);
begin
  if invalidate then
    banks[b][q].valid := false;
    undefine banks[b][q].tag;
    undefine banks[b][q].acked;
  else
    banks[b][q].valid := true;
    banks[b][q].tag := tag;
    banks[b][q].acked := false;
    if reference[q].tag[b] = tag then
      reference[q].committed[b] := true;
    end;
  end;
end;

procedure PerformAck(b: slot_t; q: qp_t; tag: pointer_t);
begin
  assert banks[b][q].valid & banks[b][q].tag = tag "acked-value write landed on a record it does not own";
  banks[b][q].acked := true;
end;

procedure Hold(b: slot_t; source: source_t; q: qp_t; invalidate: boolean; tag: pointer_t; other: boolean);
begin
  held[b][source].valid := true;
  held[b][source].older := !other;
  held[b][source].qp := q;
  held[b][source].invalidate := invalidate;
  held[b][source].tag := tag;
  held[b][source].wait := 0;
end;

procedure Release(b: slot_t; source: source_t);
var other: source_t;
begin
  if source = FROM_ACK then
    other := FROM_REQUEST;
  else
    other := FROM_ACK;
  end;
  undefine held[b][source];
  held[b][source].valid := false;
  if held[b][other].valid then
    held[b][other].older := true;
  end;
end;

-- FIELDS THAT A STAGE NO LONGER NEEDS

procedure Tidy();
begin
  for s := 0 to RQ_LAST do
    if rq[s].valid & s >= RQ_WRITE + 1 then
      undefine rq[s];
      rq[s].valid := true;
    elsif rq[s].valid & s <= RQ_CHECK then
      undefine rq[s].records;
      undefine rq[s].newIssue;
      undefine rq[s].banks;
    end;
  end;
  for s := 0 to RS_LAST do
    if rs[s].valid then
      if s > RS_BANK then
        undefine rs[s].readWait;
        undefine rs[s].expectAcked;
      end;
      if s > RS_LOOP & s < RS_LAST then
        undefine rs[s].expectTracked;
        undefine rs[s].entry;
        undefine rs[s].entryFound;
        if rs[s].op != RS_ACK then
          undefine rs[s].expectCompletion;
        end;
      end;
      if s = RS_LAST then
        undefine rs[s];
        rs[s].valid := true;
      end;
    end;
  end;
end;

-- CYCLE

procedure Cycle(rqOffer: boolean; rqOp: request_op_t; rqQp: qp_t;
                rsOffer: boolean; rsOp: response_op_t; rsQp: qp_t;
                setup: boolean; setupFor: qp_t);
var
  oldHeld: array [slot_t] of array [source_t] of held_t;
  oldTracker: array [entry_t] of tracker_entry_t;
  needRead: bank_mask_t;
  readWanted: boolean;
  readFeasible: boolean;
  readGranted: boolean;
  readPointer: pointer_t;
  rqWrite: bank_mask_t;
  rqBlocked: boolean;
  ackWrite: boolean;
  ackBank: slot_t;
  ackBlocked: boolean;
  rqAdvance: boolean;
  rsFrontAdvance: boolean;
  rsBackAdvance: boolean;
  granted: boolean;
  source: source_t;
  other: source_t;
  mergedIssue: pointer_t;
  mergedCompletion: pointer_t;
  mergedTracked: boolean;
  contextWrite: boolean;
  contextQp: qp_t;
  contextValue: pointer_t;
  responseWrite: boolean;
  responseQp: qp_t;
  responseCompletion: pointer_t;
  responseTracked: boolean;
  readIssue: pointer_t;
  readCompletion: pointer_t;
  readTracked: boolean;
  readCompletionForRequest: pointer_t;
  last: slot_t;
  acked: boolean;
  free: boolean;
  loopAllocates: boolean;
  loopFrees: boolean;
  loopEntry: entry_t;
  bypass: boolean;
begin
  if setup then
    setupRequest := true;
    setupResponse := true;
    setupQp := setupFor;
    setupHold := true;
  end;
  oldHeld := held;
  oldTracker := tracker;

  -- memory reads at the start of the cycle
  if rq[RQ_READ].valid then
    readIssue := requestContext[rq[RQ_READ].qp];
  else
    undefine readIssue;
  end;
  if rq[2].valid then
    readCompletionForRequest := completionTable[rq[2].qp];
  else
    undefine readCompletionForRequest;
  end;
  if rs[RS_READ].valid then
    readCompletion := completionTable[rs[RS_READ].qp];
    readTracked := responseContext[rs[RS_READ].qp];
  else
    undefine readCompletion;
    undefine readTracked;
  end;

  -- context writes of the cycle, taken from the write-stage registers
  contextWrite := rq[RQ_WRITE].valid & (rq[RQ_WRITE].records | rq[RQ_WRITE].op = RQ_SETUP);
  if contextWrite then
    contextQp := rq[RQ_WRITE].qp;
    contextValue := rq[RQ_WRITE].newIssue;
  else
    undefine contextQp;
    undefine contextValue;
  end;
  responseWrite := rs[RS_WRITE].valid & rs[RS_WRITE].op != RS_REPLAY;
  if responseWrite then
    responseQp := rs[RS_WRITE].qp;
    responseCompletion := rs[RS_WRITE].completion;
    responseTracked := rs[RS_WRITE].tracked;
  else
    undefine responseQp;
    undefine responseCompletion;
    undefine responseTracked;
  end;

  -- record read at stage 2
  for b: slot_t do
    needRead[b] := false;
  end;
  readWanted := rs[RS_BANK].valid & (ReadsOneBank(rs[RS_BANK].op) | rs[RS_BANK].op = RS_REPLAY);
  if readWanted then
    readPointer := rs[RS_BANK].completion;
    if responseWrite & responseQp = rs[RS_BANK].qp then
      readPointer := responseCompletion;
    end;
    if PREDICT_COMPLETION = 1 then
      for s := RS_BANK + 1 to RS_LOOP do
        if rs[s].valid & rs[s].qp = rs[RS_BANK].qp & Completes(rs[s].op) then
          readPointer := Inc(readPointer);
        end;
      end;
    end;
    if ReadsOneBank(rs[RS_BANK].op) then
      assert readPointer = rs[RS_BANK].expectCompletion "record read uses a stale completion pointer";
      needRead[readPointer % SLOTS] := true;
    else
      for b: slot_t do
        needRead[b] := true;
      end;
    end;
  end;
  readFeasible := true;
  for b: slot_t do
    if needRead[b] & (oldHeld[b][FROM_ACK].valid | oldHeld[b][FROM_REQUEST].valid) then
      readFeasible := false;
    end;
  end;

  -- new writes
  for b: slot_t do
    rqWrite[b] := rq[RQ_WRITE].valid & rq[RQ_WRITE].banks[b];
  end;
  ackWrite := rs[RS_WRITE].valid & rs[RS_WRITE].op = RS_ACK;
  if ackWrite then
    ackBank := rs[RS_WRITE].expectCompletion % SLOTS;
  else
    undefine ackBank;
  end;

  -- per bank: held writes in issue order, the read, the acked-value write, the request write
  rqBlocked := false;
  ackBlocked := false;
  readGranted := readWanted & readFeasible;
  for b: slot_t do
    granted := false;
    for k: source_t do
      if !granted & oldHeld[b][k].valid & (oldHeld[b][k].older | !oldHeld[b][(k = FROM_ACK) ? FROM_REQUEST : FROM_ACK].valid) then
        if k = FROM_ACK then
          other := FROM_REQUEST;
        else
          other := FROM_ACK;
        end;
        assert !(oldHeld[b][other].valid & oldHeld[b][other].older) "two held writes both oldest";
        if k = FROM_ACK then
          PerformAck(b, oldHeld[b][k].qp, oldHeld[b][k].tag);
        else
          Perform(b, oldHeld[b][k].qp, oldHeld[b][k].invalidate, oldHeld[b][k].tag);
        end;
        Release(b, k);
        granted := true;
      end;
    end;
    if readGranted & needRead[b] then
      assert !granted "read granted on a bank that a held write took";
      granted := true;
    end;
    if ackWrite & ackBank = b then
      if !granted then
        assert !(held[b][FROM_REQUEST].valid & held[b][FROM_REQUEST].qp = rs[RS_WRITE].qp) "acked-value write passed an older held write";
        PerformAck(b, rs[RS_WRITE].qp, rs[RS_WRITE].expectCompletion);
        granted := true;
      elsif !oldHeld[b][FROM_ACK].valid then
        Hold(b, FROM_ACK, rs[RS_WRITE].qp, false, rs[RS_WRITE].expectCompletion, held[b][FROM_REQUEST].valid);
      else
        ackBlocked := true;
      end;
    end;
    if rqWrite[b] then
      if !granted then
        assert !(held[b][FROM_ACK].valid & held[b][FROM_ACK].qp = rq[RQ_WRITE].qp) "request write passed an older held write";
        Perform(b, rq[RQ_WRITE].qp, rq[RQ_WRITE].op = RQ_SETUP, rq[RQ_WRITE].issue);
        rq[RQ_WRITE].banks[b] := false;
        granted := true;
      elsif !oldHeld[b][FROM_REQUEST].valid then
        Hold(b, FROM_REQUEST, rq[RQ_WRITE].qp, rq[RQ_WRITE].op = RQ_SETUP, rq[RQ_WRITE].issue, held[b][FROM_ACK].valid);
        rq[RQ_WRITE].banks[b] := false;
      else
        rqBlocked := true;
      end;
    end;
  end;

  -- waits
  for b: slot_t do
    for k: source_t do
      if held[b][k].valid & oldHeld[b][k].valid then
        held[b][k].wait := Saturate(held[b][k].wait);
        assert held[b][k].wait <= HELD_WAIT_BOUND "held write waits too long";
      end;
    end;
  end;

  -- stalls
  rqAdvance := !rqBlocked;
  rsBackAdvance := !ackBlocked;
  rsFrontAdvance := rsBackAdvance & (!readWanted | readGranted);
  if readWanted & !rsFrontAdvance then
    rs[RS_BANK].readWait := Saturate(rs[RS_BANK].readWait);
    assert rs[RS_BANK].readWait <= READ_WAIT_BOUND "record read waits too long";
  end;

  -- record data
  if readGranted & rsFrontAdvance then
    if ReadsOneBank(rs[RS_BANK].op) then
      assert banks[readPointer % SLOTS][rs[RS_BANK].qp].valid
             & banks[readPointer % SLOTS][rs[RS_BANK].qp].tag = rs[RS_BANK].expectCompletion
        "record read returned another request's record";
      rs[RS_BANK].slot := readPointer % SLOTS;
    else
      last := (rs[RS_BANK].expectCompletion + SLOTS - 1) % SLOTS;
      if banks[last][rs[RS_BANK].qp].valid
         & banks[last][rs[RS_BANK].qp].tag = (rs[RS_BANK].expectCompletion + POINTER_RANGE - 1) % POINTER_RANGE then
        acked := banks[last][rs[RS_BANK].qp].acked;
        if FORWARD_ACKED = 1 then
          for s := RS_BANK + 1 to RS_WRITE do
            if rs[s].valid & rs[s].op = RS_ACK & rs[s].qp = rs[RS_BANK].qp & rs[s].expectCompletion % SLOTS = last then
              acked := true;
            end;
          end;
          if held[last][FROM_ACK].valid & held[last][FROM_ACK].qp = rs[RS_BANK].qp then
            acked := true;
          end;
        end;
        assert acked = rs[RS_BANK].expectAcked "replay read misses the acked value of an older acknowledge";
      end;
    end;
  end;

  -- request check at stage 3
  if rqAdvance & rq[RQ_CHECK].valid then
    mergedIssue := rq[RQ_CHECK].issue;
    if MERGE_AT_CHECK = 1 & contextWrite & contextQp = rq[RQ_CHECK].qp then
      mergedIssue := contextValue;
    end;
    assert rq[RQ_CHECK].op = RQ_SETUP | mergedIssue = reference[rq[RQ_CHECK].qp].issue
      "request check sees a stale issue pointer";
    assert rq[RQ_CHECK].op = RQ_SETUP | Outstanding(mergedIssue, rq[RQ_CHECK].completion) <= SLOTS
      "outstanding count outside 0 to 4";
    rq[RQ_CHECK].issue := mergedIssue;
    rq[RQ_CHECK].records := false;
    for b: slot_t do
      rq[RQ_CHECK].banks[b] := false;
    end;
    switch rq[RQ_CHECK].op
    case RQ_SETUP:
      rq[RQ_CHECK].newIssue := 0;
      for b: slot_t do
        rq[RQ_CHECK].banks[b] := true;
        reference[rq[RQ_CHECK].qp].committed[b] := false;
        undefine reference[rq[RQ_CHECK].qp].tag[b];
        undefine reference[rq[RQ_CHECK].qp].atomic[b];
        reference[rq[RQ_CHECK].qp].acked[b] := false;
      end;
      reference[rq[RQ_CHECK].qp].issue := 0;
    case RQ_ATOMIC, RQ_READ_NEW:
      if Outstanding(mergedIssue, rq[RQ_CHECK].completion) < SLOTS then
        rq[RQ_CHECK].records := true;
        rq[RQ_CHECK].newIssue := Inc(mergedIssue);
        rq[RQ_CHECK].banks[mergedIssue % SLOTS] := true;
        reference[rq[RQ_CHECK].qp].issue := Inc(mergedIssue);
        reference[rq[RQ_CHECK].qp].tag[mergedIssue % SLOTS] := mergedIssue;
        reference[rq[RQ_CHECK].qp].committed[mergedIssue % SLOTS] := false;
        reference[rq[RQ_CHECK].qp].atomic[mergedIssue % SLOTS] := rq[RQ_CHECK].op = RQ_ATOMIC;
        reference[rq[RQ_CHECK].qp].acked[mergedIssue % SLOTS] := false;
      end;
    else
    endswitch;
  end;

  -- tracker loop at stage 5
  loopAllocates := false;
  loopFrees := false;
  undefine loopEntry;
  if rsBackAdvance & rs[RS_LOOP].valid then
    mergedCompletion := rs[RS_LOOP].completion;
    mergedTracked := rs[RS_LOOP].tracked;
    if MERGE_AT_CHECK = 1 & responseWrite & responseQp = rs[RS_LOOP].qp then
      mergedCompletion := responseCompletion;
      mergedTracked := responseTracked;
    end;
    if rs[RS_LOOP].op != RS_SETUP then
      assert mergedTracked = rs[RS_LOOP].expectTracked "segment state stale at the tracker loop";
      assert mergedCompletion = rs[RS_LOOP].expectCompletion "completion pointer stale at write-back";
    end;
    rs[RS_LOOP].completion := mergedCompletion;
    rs[RS_LOOP].tracked := mergedTracked;
    switch rs[RS_LOOP].op
    case RS_ACK:
      rs[RS_LOOP].completion := Inc(mergedCompletion);
    case RS_FIRST:
      assert rs[RS_LOOP].entryFound & !tracker[rs[RS_LOOP].entry].valid "First allocates an entry in use";
      tracker[rs[RS_LOOP].entry].valid := true;
      tracker[rs[RS_LOOP].entry].qp := rs[RS_LOOP].qp;
      loopAllocates := true;
      loopEntry := rs[RS_LOOP].entry;
      rs[RS_LOOP].tracked := true;
    case RS_LAST_SEGMENT:
      assert rs[RS_LOOP].entryFound & tracker[rs[RS_LOOP].entry].valid
             & tracker[rs[RS_LOOP].entry].qp = rs[RS_LOOP].qp "Last finds no entry of its QP";
      undefine tracker[rs[RS_LOOP].entry];
      tracker[rs[RS_LOOP].entry].valid := false;
      loopFrees := true;
      loopEntry := rs[RS_LOOP].entry;
      rs[RS_LOOP].completion := Inc(mergedCompletion);
      rs[RS_LOOP].tracked := false;
    case RS_SETUP:
      if rs[RS_LOOP].entryFound then
        assert tracker[rs[RS_LOOP].entry].valid & tracker[rs[RS_LOOP].entry].qp = rs[RS_LOOP].qp
          "setup frees an entry of another QP";
        undefine tracker[rs[RS_LOOP].entry];
        tracker[rs[RS_LOOP].entry].valid := false;
        loopFrees := true;
        loopEntry := rs[RS_LOOP].entry;
      end;
      for e: entry_t do
        assert !(tracker[e].valid & tracker[e].qp = rs[RS_LOOP].qp) "setup leaves an entry of its QP";
      end;
      rs[RS_LOOP].completion := 0;
      rs[RS_LOOP].tracked := false;
    else
    endswitch;
  end;

  -- tracker select at stage 4, with the bypass from the loop
  if rsBackAdvance & rs[RS_SELECT].valid then
    bypass := (loopAllocates | loopFrees)
              & (rs[RS_LOOP].qp = rs[RS_SELECT].qp | SELECT_BYPASS_ANY_QP = 1);
    rs[RS_SELECT].entryFound := false;
    undefine rs[RS_SELECT].entry;
    for e: entry_t do
      if bypass then
        free := !tracker[e].valid;
      else
        free := !oldTracker[e].valid;
      end;
      if !rs[RS_SELECT].entryFound then
        if rs[RS_SELECT].op = RS_FIRST & free then
          rs[RS_SELECT].entryFound := true;
          rs[RS_SELECT].entry := e;
        elsif (rs[RS_SELECT].op = RS_LAST_SEGMENT | rs[RS_SELECT].op = RS_SETUP) & !free
              & ((bypass & tracker[e].qp = rs[RS_SELECT].qp) | (!bypass & oldTracker[e].qp = rs[RS_SELECT].qp)) then
          rs[RS_SELECT].entryFound := true;
          rs[RS_SELECT].entry := e;
        end;
      end;
    end;
  end;

  -- memory writes
  if contextWrite & rqAdvance then
    requestContext[contextQp] := contextValue;
  end;
  if responseWrite & rsBackAdvance then
    completionTable[responseQp] := responseCompletion;
    responseContext[responseQp] := responseTracked;
  end;

  -- merges of the cycle's writes into the descriptors between read and merge stage
  if rq[2].valid & contextWrite & rqAdvance & rq[2].qp = contextQp then
    rq[2].issue := contextValue;
  end;
  for s := RS_BANK to RS_SELECT do
    if rs[s].valid & responseWrite & rsBackAdvance & rs[s].qp = responseQp
       & (s = RS_BANK | MERGE_AT_CHECK = 1) then
      rs[s].completion := responseCompletion;
      rs[s].tracked := responseTracked;
    end;
  end;

  -- request pipeline
  if rqAdvance then
    rq[RQ_LAST] := rq[RQ_WRITE];
    rq[RQ_WRITE] := rq[RQ_CHECK];
    rq[RQ_CHECK] := rq[2];
    if rq[RQ_CHECK].valid then
      rq[RQ_CHECK].completion := readCompletionForRequest;
    end;
    rq[2] := rq[RQ_READ];
    if rq[2].valid then
      rq[2].issue := readIssue;
      if contextWrite & contextQp = rq[2].qp then
        rq[2].issue := contextValue;
      end;
    end;
    rq[RQ_READ] := rq[0];
    undefine rq[0];
    rq[0].valid := false;
    if setupRequest & (SETUP_AFTER_ACKS = 0 | !AckInFlight()) then
      AcceptRequest(RQ_SETUP, setupQp);
      setupRequest := false;
    elsif rqOffer & !setupHold then
      AcceptRequest(rqOp, rqQp);
    end;
  else
    undefine rq[RQ_LAST];
    rq[RQ_LAST].valid := false;
  end;
  if rq[RQ_LAST].valid then
    undefine rq[RQ_LAST];
    rq[RQ_LAST].valid := true;
  end;

  -- response pipeline
  if rsBackAdvance then
    rs[RS_LAST] := rs[RS_WRITE];
    rs[RS_WRITE] := rs[RS_LOOP];
    rs[RS_LOOP] := rs[RS_SELECT];
    rs[RS_SELECT] := rs[3];
  else
    undefine rs[RS_LAST];
    rs[RS_LAST].valid := false;
  end;
  if rsFrontAdvance then
    rs[3] := rs[RS_BANK];
    rs[RS_BANK] := rs[RS_READ];
    if rs[RS_BANK].valid then
      rs[RS_BANK].completion := readCompletion;
      rs[RS_BANK].tracked := readTracked;
      if responseWrite & rsBackAdvance & responseQp = rs[RS_BANK].qp then
        rs[RS_BANK].completion := responseCompletion;
        rs[RS_BANK].tracked := responseTracked;
      end;
    end;
    rs[RS_READ] := rs[0];
    undefine rs[0];
    rs[0].valid := false;
    if setupResponse then
      AcceptResponse(RS_SETUP, setupQp);
      setupResponse := false;
    elsif rsOffer & !setupHold then
      AcceptResponse(rsOp, rsQp);
    end;
  elsif rsBackAdvance then
    undefine rs[3];
    rs[3].valid := false;
  end;
  if rs[RS_LAST].valid then
    undefine rs[RS_LAST];
    rs[RS_LAST].valid := true;
  end;

  -- taps not ready
  if rqAdvance & !setupHold then
    rqStall := 0;
  elsif !setupHold then
    rqStall := Saturate(rqStall);
    assert rqStall <= RQ_STALL_BOUND "request tap not ready too long";
  end;
  if rsFrontAdvance & !setupHold then
    rsStall := 0;
  elsif !setupHold then
    rsStall := Saturate(rsStall);
    assert rsStall <= RS_STALL_BOUND "response tap not ready too long";
  end;

  if setupHold & !SetupInFlight() then
    setupHold := false;
  end;
  if setupHold then
    setupCycles := setupCycles + 1;
    assert setupCycles <= SETUP_HOLD_BOUND "setup holds the taps too long";
  else
    setupCycles := 0;
  end;
  if !setupRequest & !setupResponse then
    undefine setupQp;
  end;
  Tidy();
end;

-- START

startstate "after the sweep"
begin
  for s := 0 to RQ_LAST do
    undefine rq[s];
    rq[s].valid := false;
  end;
  for s := 0 to RS_LAST do
    undefine rs[s];
    rs[s].valid := false;
  end;
  for q: qp_t do
    requestContext[q] := 0;
    responseContext[q] := false;
    completionTable[q] := 0;
    for b: slot_t do
      undefine banks[b][q];
      banks[b][q].valid := false;
    end;
    undefine reference[q];
    reference[q].issue := 0;
    reference[q].completion := 0;
    reference[q].tracked := false;
    for b: slot_t do
      reference[q].committed[b] := false;
      reference[q].acked[b] := false;
    end;
  end;
  for b: slot_t do
    for k: source_t do
      undefine held[b][k];
      held[b][k].valid := false;
    end;
  end;
  for e: entry_t do
    undefine tracker[e];
    tracker[e].valid := false;
  end;
  setupHold := false;
  setupRequest := false;
  setupResponse := false;
  undefine setupQp;
  setupCycles := 0;
  rqStall := 0;
  rsStall := 0;
end;

-- CYCLES

ruleset rqOffer: boolean; rqOp: request_op_t; rqQp: qp_t;
        rsOffer: boolean; rsOp: response_op_t; rsQp: qp_t do
  rule "clock"
    (rqOffer -> RequestLegal(rqOp, rqQp)) & (rsOffer -> ResponseLegal(rsOp, rsQp))
    & (!rqOffer -> rqOp = RQ_ATOMIC) & (!rsOffer -> rsOp = RS_ACK)
    & (FLAT_OUT = 1 -> (rqOffer & (!rsOffer -> !AnyResponseLegal())))
    & (rqOffer & MAX_IN_FLIGHT > 0 -> RequestsInFlight() < MAX_IN_FLIGHT)
    & (rsOffer & MAX_IN_FLIGHT > 0 -> ResponsesInFlight() < MAX_IN_FLIGHT)
  ==>
  begin
    Cycle(rqOffer, rqOp, rqQp, rsOffer, rsOp, rsQp, false, rqQp);
  end;
end;

ruleset q: qp_t do
  rule "clock with a QP setup"
    !setupHold & !SetupInFlight()
  ==>
  begin
    Cycle(false, RQ_ATOMIC, q, false, RS_ACK, q, true, q);
  end;
end;

