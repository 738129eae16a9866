const
  ROOT: 3;
  REQUESTS: 5;
  STALL_LIMIT: 12;

type
  Value: 0..ROOT;
  RequestId: 0..REQUESTS - 1;
  Operation: enum { READ, CAS, MIN, LOOKUP };
  Source: enum { LOCAL, REMOTE };
  Status: enum { QUEUED, OFFERED, ISSUED, ANSWERED };

  Stage: record
    valid: boolean;
    id: RequestId;
    data: Value;
  end;

  PendingWrite: record
    valid: boolean;
    data: Value;
  end;

var
  memory: Value;
  status: array[RequestId] of Status;
  head: array[Source] of 0..REQUESTS;
  priority: Source;
  read_stage: Stage;
  compare_stage: Stage;
  lookup_stage: Stage;
  pending: PendingWrite;
  held: array[Value] of boolean;
  current: Value;
  hooks: 0..2;
  lowest: Value;
  stalled: 0..STALL_LIMIT;

-- request script

function operation(id: RequestId): Operation;
begin
  switch id
    case 0: return CAS;
    case 1: return CAS;
    case 2: return MIN;
    case 3: return READ;
    else return LOOKUP;
  endswitch;
end;

function operand(id: RequestId): Value;
begin
  switch id
    case 0: return 0;
    case 1: return 2;
    case 2: return 1;
    else return ROOT;
  endswitch;
end;

-- remote requests 0 and 1, local requests 2 and 3, lookup 4
function first(source: Source): RequestId;
begin
  return source = REMOTE ? 0 : 2;
end;

function last(source: Source): RequestId;
begin
  return source = REMOTE ? 1 : 3;
end;

function other(source: Source): Source;
begin
  return source = LOCAL ? REMOTE : LOCAL;
end;

function writes(id: RequestId): boolean;
begin
  return operation(id) = CAS | operation(id) = MIN;
end;

-- interlock

function may_issue(id: RequestId): boolean;
begin
  -- a single pending write register holds at most one write, so a CAS or MIN
  -- waits until no other CAS or MIN is in the pipeline and the register is empty
  if writes(id) then
    return !(read_stage.valid & writes(read_stage.id))
         & !(compare_stage.valid & writes(compare_stage.id))
         & !pending.valid;
  endif;
  return !(read_stage.valid & writes(read_stage.id))
       & !(compare_stage.valid & writes(compare_stage.id));
end;

function forwarded(data: Value): Value;
begin
  return pending.valid ? pending.data : data;
end;

-- a lookup may see the row before or after a racing write, and every other
-- request must see the value left by the last write that compared before it
procedure answer(id: RequestId; data: Value);
begin
  if operation(id) = LOOKUP then
    assert held[data] "a lookup returns a value the row never held";
  else
    assert data = current "a request returns a stale value";
  endif;
  status[id] := ANSWERED;
  stalled := 0;
end;

function busy(): boolean;
begin
  return exists id: RequestId do status[id] != ANSWERED endexists
       | pending.valid;
end;

function waiting(): boolean;
begin
  return exists id: RequestId do status[id] = OFFERED | status[id] = ISSUED endexists
       | pending.valid;
end;

ruleset offer_local: boolean; offer_remote: boolean; offer_lookup: boolean do
  rule "clock"
    busy()
  ==>
  var
    port_used: boolean;
    grant: Source;
    granted: boolean;
    old: Value;
    next_read: Stage;
    next_compare: Stage;
    next_lookup: Stage;
    next_pending: PendingWrite;
    id: RequestId;
  begin
    -- requests offered in this cycle
    if offer_remote & head[REMOTE] <= last(REMOTE) & status[head[REMOTE]] = QUEUED then
      status[head[REMOTE]] := OFFERED;
    endif;
    if offer_local & head[LOCAL] <= last(LOCAL) & status[head[LOCAL]] = QUEUED then
      status[head[LOCAL]] := OFFERED;
    endif;

    -- port arbitration: lookup, then local and remote round robin, then pending write
    undefine next_read;
    next_read.valid := false;
    undefine next_lookup;
    next_lookup.valid := false;
    port_used := false;
    if offer_lookup & status[REQUESTS - 1] = QUEUED then
      status[REQUESTS - 1] := ISSUED;
      next_lookup.valid := true;
      next_lookup.id := REQUESTS - 1;
      next_lookup.data := memory;
      port_used := true;
    endif;
    if !port_used then
      granted := false;
      grant := priority;
      for turn: 0..1 do
        if !granted & head[grant] <= last(grant) then
          if status[head[grant]] = OFFERED & may_issue(head[grant]) then
            granted := true;
          else
            grant := other(grant);
          endif;
        elsif !granted then
          grant := other(grant);
        endif;
      endfor;
      if granted then
        id := head[grant];
        status[id] := ISSUED;
        head[grant] := head[grant] + 1;
        priority := other(grant);
        next_read.valid := true;
        next_read.id := id;
        next_read.data := memory;
        port_used := true;
      endif;
    endif;
    next_pending := pending;
    if !port_used & pending.valid then
      memory := pending.data;
      undefine next_pending;
      next_pending.valid := false;
    endif;

    -- compare stage
    undefine next_compare;
    next_compare.valid := false;
    if compare_stage.valid then
      id := compare_stage.id;
      old := compare_stage.data;
      answer(id, old);
      switch operation(id)
        case CAS:
          if old = ROOT then
            assert !next_pending.valid "pending write overwritten";
            next_pending.valid := true;
            next_pending.data := operand(id);
            held[operand(id)] := true;
            current := operand(id);
            hooks := hooks + 1;
            if operand(id) < lowest then
              lowest := operand(id);
            endif;
          endif;
        case MIN:
          if operand(id) < old then
            assert !next_pending.valid "pending write overwritten";
            next_pending.valid := true;
            next_pending.data := operand(id);
            held[operand(id)] := true;
            current := operand(id);
          endif;
          if operand(id) < lowest then
            lowest := operand(id);
          endif;
      endswitch;
    endif;

    -- read stage moves on with forwarded data
    if read_stage.valid then
      next_compare.valid := true;
      next_compare.id := read_stage.id;
      next_compare.data := forwarded(read_stage.data);
    endif;

    -- lookup answers one cycle after its read, with forwarding
    if lookup_stage.valid then
      answer(lookup_stage.id, forwarded(lookup_stage.data));
    endif;

    read_stage := next_read;
    compare_stage := next_compare;
    lookup_stage := next_lookup;
    pending := next_pending;

    -- watchdog on requests that wait or sit in the pipeline
    if waiting() then
      stalled := stalled + 1;
    endif;
  endrule;
endruleset;

startstate "reset"
begin
  memory := ROOT;
  for id: RequestId do
    status[id] := QUEUED;
  endfor;
  head[REMOTE] := first(REMOTE);
  head[LOCAL] := first(LOCAL);
  priority := LOCAL;
  undefine read_stage;
  read_stage.valid := false;
  undefine compare_stage;
  compare_stage.valid := false;
  undefine lookup_stage;
  lookup_stage.valid := false;
  undefine pending;
  pending.valid := false;
  for value: Value do
    held[value] := value = ROOT;
  endfor;
  current := ROOT;
  hooks := 0;
  lowest := ROOT;
  stalled := 0;
end;

invariant "at most one hook succeeds on a root"
  hooks <= 1;

invariant "the final parent is the lowest value written"
  busy() | memory = lowest;

invariant "every request completes"
  stalled < STALL_LIMIT;
