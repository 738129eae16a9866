const
  VERTICES: 3;
  JOBS: 3;
  CONTEXTS: 2;
  JOB_CREDITS: 2;
  XREQ_CREDITS: 1;
  XRSP_CREDITS: 1;

type
  Lane: 0..1;
  Vertex: 0..VERTICES - 1;
  Context: 0..CONTEXTS - 1;
  JobId: 0..JOBS - 1;
  JobCount: 0..JOBS;
  Side: 0..1;
  Phase: enum { IDLE, LINK, COMPRESS, FINISHED };
  Operation: enum { READ, CAS };
  Step: enum { FREE, FIND, COMPARE, WALK };

  Find: record
    step: Step;
    job: JobId;
    roots: array[Side] of Vertex;
    side: Side;
    cursor: Vertex;
    vertex: Vertex;
    waiting: boolean;
    operation: Operation;
  end;

  Request: record
    operation: Operation;
    address: Vertex;
    data: Vertex;
    source: Lane;
    tag: Context;
  end;

  -- address and operation are not wires, they let the model check the answer
  Response: record
    destination: Lane;
    tag: Context;
    data: Vertex;
    ok: boolean;
    address: Vertex;
    operation: Operation;
  end;

  Down: record
    command: boolean;
    phase: Phase;
    job: JobId;
  end;

  RequestQueue: record
    items: array[0..XREQ_CREDITS] of Request;
    count: 0..XREQ_CREDITS + 1;
  end;

  ResponseQueue: record
    items: array[0..XRSP_CREDITS] of Response;
    count: 0..XRSP_CREDITS + 1;
  end;

  DownQueue: record
    items: array[0..JOB_CREDITS + 1] of Down;
    count: 0..JOB_CREDITS + 2;
  end;

  JobQueue: record
    items: array[0..JOB_CREDITS] of JobId;
    count: 0..JOB_CREDITS + 1;
  end;

var
  parent: array[Vertex] of Vertex;

  -- sequencer and front end
  sequence_phase: Phase;
  next_job: JobCount;
  sent: array[Lane] of JobCount;
  job_credit: array[Lane] of 0..JOB_CREDITS;
  seen_echo: array[Lane] of Phase;
  seen_retired: array[Lane] of JobCount;

  -- lanes
  down: array[Lane] of DownQueue;
  jobs: array[Lane] of JobQueue;
  job_credit_return: array[Lane] of 0..JOB_CREDITS;
  lane_phase: array[Lane] of Phase;
  echo: array[Lane] of Phase;
  retired: array[Lane] of JobCount;
  walk_next: array[Lane] of 0..VERTICES + 1;
  context: array[Lane] of array[Context] of Find;

  -- request network, lane to crossbar and crossbar to lane
  request_switch: array[Lane] of RequestQueue;
  request_in: array[Lane] of RequestQueue;
  request_out_credit: array[Lane] of 0..XREQ_CREDITS;
  request_in_credit: array[Lane] of 0..XREQ_CREDITS;

  -- response network
  response_switch: array[Lane] of ResponseQueue;
  response_in: array[Lane] of ResponseQueue;
  response_out_credit: array[Lane] of 0..XRSP_CREDITS;
  response_in_credit: array[Lane] of 0..XRSP_CREDITS;

-- jobs (2, 0) and (0, 1) go to lane 0 and (1, 2) to lane 1, so hooks on root 2 collide

function job_u(job: JobId): Vertex;
begin
  switch job
    case 0: return 2;
    case 1: return 1;
    else return 0;
  endswitch;
end;

function job_v(job: JobId): Vertex;
begin
  switch job
    case 0: return 0;
    case 1: return 2;
    else return 1;
  endswitch;
end;

function owner(vertex: Vertex): Lane;
begin
  return vertex % 2;
end;

function larger(a: Vertex; b: Vertex): Vertex;
begin
  return a > b ? a : b;
end;

function smaller(a: Vertex; b: Vertex): Vertex;
begin
  return a < b ? a : b;
end;

-- queues

procedure push_request(var queue: RequestQueue; message: Request);
begin
  if queue.count = XREQ_CREDITS then
    error "request lost: receive buffer full";
  endif;
  queue.items[queue.count] := message;
  queue.count := queue.count + 1;
end;

procedure pop_request(var queue: RequestQueue);
begin
  for index := 1 to XREQ_CREDITS do
    if index < queue.count then
      queue.items[index - 1] := queue.items[index];
    endif;
  endfor;
  undefine queue.items[queue.count - 1];
  queue.count := queue.count - 1;
end;

procedure push_response(var queue: ResponseQueue; message: Response);
begin
  if queue.count = XRSP_CREDITS then
    error "response lost: receive buffer full";
  endif;
  queue.items[queue.count] := message;
  queue.count := queue.count + 1;
end;

procedure pop_response(var queue: ResponseQueue);
begin
  for index := 1 to XRSP_CREDITS do
    if index < queue.count then
      queue.items[index - 1] := queue.items[index];
    endif;
  endfor;
  undefine queue.items[queue.count - 1];
  queue.count := queue.count - 1;
end;

procedure push_down(var queue: DownQueue; message: Down);
begin
  if queue.count = JOB_CREDITS + 1 then
    error "job lost on the way to the lane";
  endif;
  queue.items[queue.count] := message;
  queue.count := queue.count + 1;
end;

procedure pop_down(var queue: DownQueue);
begin
  for index := 1 to JOB_CREDITS + 1 do
    if index < queue.count then
      queue.items[index - 1] := queue.items[index];
    endif;
  endfor;
  undefine queue.items[queue.count - 1];
  queue.count := queue.count - 1;
end;

procedure push_job(var queue: JobQueue; job: JobId);
begin
  if queue.count = JOB_CREDITS then
    error "job lost: job queue full";
  endif;
  queue.items[queue.count] := job;
  queue.count := queue.count + 1;
end;

procedure pop_job(var queue: JobQueue);
begin
  for index := 1 to JOB_CREDITS do
    if index < queue.count then
      queue.items[index - 1] := queue.items[index];
    endif;
  endfor;
  undefine queue.items[queue.count - 1];
  queue.count := queue.count - 1;
end;

-- contexts

procedure release(lane: Lane; slot: Context);
begin
  undefine context[lane][slot];
  context[lane][slot].step := FREE;
  context[lane][slot].waiting := false;
end;

procedure retire(lane: Lane; slot: Context);
begin
  retired[lane] := retired[lane] + 1;
  release(lane, slot);
end;

-- a read of cursor returned value
procedure advance(lane: Lane; slot: Context; value: Vertex);
begin
  alias find: context[lane][slot] do
    if value != find.cursor then
      find.cursor := value;
    elsif find.step = WALK then
      if value != find.vertex then
        parent[find.vertex] := smaller(parent[find.vertex], value);
      endif;
      release(lane, slot);
    else
      find.roots[find.side] := value;
      if isundefined(find.roots[1]) then
        find.side := 1;
        find.cursor := job_v(find.job);
      else
        find.step := COMPARE;
        undefine find.side;
        undefine find.cursor;
      endif;
    endif;
  endalias;
end;

-- a hook on the larger root failed and returned its parent
procedure resume(lane: Lane; slot: Context; value: Vertex);
var
  high: Vertex;
begin
  alias find: context[lane][slot] do
    high := larger(find.roots[0], find.roots[1]);
    find.side := find.roots[0] = high ? 0 : 1;
    undefine find.roots[find.side];
    find.step := FIND;
    find.cursor := high;
  endalias;
  advance(lane, slot, value);
end;

function lowest_free(lane: Lane; slot: Context): boolean;
begin
  return context[lane][slot].step = FREE
       & forall other: Context do other >= slot | context[lane][other].step != FREE endforall;
end;

-- completion

function crossbar_empty(): boolean;
begin
  return forall lane: Lane do
    request_switch[lane].count = 0 & response_switch[lane].count = 0
  endforall;
end;

function quiet(): boolean;
begin
  return crossbar_empty()
       & forall lane: Lane do
           request_in[lane].count = 0 & response_in[lane].count = 0
           & jobs[lane].count = 0
           & (forall index: 0..JOB_CREDITS + 1 do
                index >= down[lane].count | down[lane].items[index].command
              endforall)
           & (forall slot: Context do context[lane][slot].step = FREE endforall)
         endforall;
end;

-- sequencer

rule "sequencer dispatches a job"
  sequence_phase = LINK & next_job < JOBS & job_credit[owner(job_u(next_job))] > 0
==>
var
  lane: Lane;
  message: Down;
begin
  lane := owner(job_u(next_job));
  undefine message;
  message.command := false;
  message.job := next_job;
  push_down(down[lane], message);
  job_credit[lane] := job_credit[lane] - 1;
  sent[lane] := sent[lane] + 1;
  next_job := next_job + 1;
end;

rule "link phase ends"
  sequence_phase = LINK
  & next_job = JOBS
  & crossbar_empty()
  & forall lane: Lane do seen_echo[lane] = LINK & seen_retired[lane] = sent[lane] endforall
==>
var
  message: Down;
begin
  assert next_job = JOBS & quiet() "link phase ends with a job or message in flight";
  sequence_phase := COMPRESS;
  undefine message;
  message.command := true;
  message.phase := COMPRESS;
  for lane: Lane do
    push_down(down[lane], message);
    sent[lane] := 0;
  endfor;
end;

rule "compress phase ends"
  sequence_phase = COMPRESS
  & crossbar_empty()
  & forall lane: Lane do seen_echo[lane] = COMPRESS endforall
==>
begin
  assert quiet() "compress phase ends with a message in flight";
  for vertex: Vertex do
    assert parent[vertex] = 0 "a vertex ends without its component minimum";
  endfor;
  sequence_phase := FINISHED;
end;

rule "job finished"
  sequence_phase = FINISHED
==>
begin
end;

ruleset lane: Lane do

  -- echo and retired count are registered together and reach the sequencer late
  rule "status reaches the sequencer"
    seen_echo[lane] != echo[lane] | seen_retired[lane] != retired[lane]
  ==>
  begin
    seen_echo[lane] := echo[lane];
    seen_retired[lane] := retired[lane];
  end;

  rule "job credit reaches the sequencer"
    job_credit_return[lane] > 0
  ==>
  begin
    assert job_credit[lane] < JOB_CREDITS "duplicate job credit";
    job_credit_return[lane] := job_credit_return[lane] - 1;
    job_credit[lane] := job_credit[lane] + 1;
  end;

  rule "lane takes a command or a job"
    down[lane].count > 0
  ==>
  var
    message: Down;
  begin
    message := down[lane].items[0];
    pop_down(down[lane]);
    if message.command then
      lane_phase[lane] := message.phase;
      retired[lane] := 0;
      if message.phase = LINK then
        echo[lane] := LINK;
      else
        walk_next[lane] := lane;
      endif;
    else
      if lane_phase[lane] != LINK then
        error "job reaches a lane outside a link phase";
      endif;
      push_job(jobs[lane], message.job);
    endif;
  end;

  rule "walker finishes"
    lane_phase[lane] = COMPRESS & echo[lane] != COMPRESS & walk_next[lane] >= VERTICES
    & forall slot: Context do context[lane][slot].step = FREE endforall
  ==>
  begin
    echo[lane] := COMPRESS;
    undefine walk_next[lane];
  end;

  ruleset slot: Context do

    rule "context takes a job"
      lane_phase[lane] = LINK & jobs[lane].count > 0 & lowest_free(lane, slot)
    ==>
    begin
      alias find: context[lane][slot] do
        find.step := FIND;
        find.job := jobs[lane].items[0];
        find.side := 0;
        find.cursor := job_u(find.job);
      endalias;
      pop_job(jobs[lane]);
      job_credit_return[lane] := job_credit_return[lane] + 1;
    end;

    rule "walker starts a vertex"
      lane_phase[lane] = COMPRESS & echo[lane] != COMPRESS & walk_next[lane] < VERTICES
      & lowest_free(lane, slot)
    ==>
    begin
      alias find: context[lane][slot] do
        find.step := WALK;
        find.vertex := walk_next[lane];
        find.cursor := walk_next[lane];
      endalias;
      walk_next[lane] := walk_next[lane] + 2;
    end;

    rule "context reads a parent"
      (context[lane][slot].step = FIND | context[lane][slot].step = WALK)
      & !context[lane][slot].waiting
      & (owner(context[lane][slot].cursor) = lane | request_out_credit[lane] > 0)
    ==>
    var
      message: Request;
    begin
      alias find: context[lane][slot] do
        if owner(find.cursor) = lane then
          advance(lane, slot, parent[find.cursor]);
        else
          undefine message;
          message.operation := READ;
          message.address := find.cursor;
          message.source := lane;
          message.tag := slot;
          push_request(request_switch[lane], message);
          request_out_credit[lane] := request_out_credit[lane] - 1;
          find.waiting := true;
          find.operation := READ;
        endif;
      endalias;
    end;

    rule "context compares its roots"
      context[lane][slot].step = COMPARE
      & !context[lane][slot].waiting
      & (context[lane][slot].roots[0] = context[lane][slot].roots[1]
         | owner(larger(context[lane][slot].roots[0], context[lane][slot].roots[1])) = lane
         | request_out_credit[lane] > 0)
    ==>
    var
      high: Vertex;
      low: Vertex;
      message: Request;
    begin
      alias find: context[lane][slot] do
        high := larger(find.roots[0], find.roots[1]);
        low := smaller(find.roots[0], find.roots[1]);
        if high = low then
          retire(lane, slot);
        elsif owner(high) = lane then
          if parent[high] = high then
            parent[high] := low;
            retire(lane, slot);
          else
            resume(lane, slot, parent[high]);
          endif;
        else
          undefine message;
          message.operation := CAS;
          message.address := high;
          message.data := low;
          message.source := lane;
          message.tag := slot;
          push_request(request_switch[lane], message);
          request_out_credit[lane] := request_out_credit[lane] - 1;
          find.waiting := true;
          find.operation := CAS;
        endif;
      endalias;
    end;

  endruleset;

  rule "lane serves a remote request"
    request_in[lane].count > 0 & response_out_credit[lane] > 0
  ==>
  var
    request: Request;
    response: Response;
  begin
    request := request_in[lane].items[0];
    pop_request(request_in[lane]);
    request_in_credit[lane] := request_in_credit[lane] + 1;
    assert owner(request.address) = lane "request reaches the wrong lane";
    undefine response;
    response.destination := request.source;
    response.tag := request.tag;
    response.address := request.address;
    response.operation := request.operation;
    response.data := parent[request.address];
    if request.operation = CAS then
      response.ok := parent[request.address] = request.address;
      if response.ok then
        parent[request.address] := request.data;
      endif;
    endif;
    push_response(response_switch[lane], response);
    response_out_credit[lane] := response_out_credit[lane] - 1;
  end;

  rule "lane takes a response"
    response_in[lane].count > 0
  ==>
  var
    response: Response;
    expected: Vertex;
  begin
    response := response_in[lane].items[0];
    pop_response(response_in[lane]);
    response_in_credit[lane] := response_in_credit[lane] + 1;
    alias find: context[lane][response.tag] do
      if find.step = FREE | !find.waiting then
        error "response reaches a context that is not waiting";
      endif;
      expected := find.step = COMPARE ? larger(find.roots[0], find.roots[1]) : find.cursor;
      assert response.address = expected & response.operation = find.operation
        "response does not answer the request of its context";
      find.waiting := false;
      undefine find.operation;
      if response.operation = READ then
        advance(lane, response.tag, response.data);
      elsif response.ok then
        retire(lane, response.tag);
      else
        resume(lane, response.tag, response.data);
      endif;
    endalias;
  end;

  -- crossbar, request side

  rule "request switch forwards"
    request_switch[lane].count > 0
    & request_in_credit[owner(request_switch[lane].items[0].address)] > 0
  ==>
  var
    target: Lane;
  begin
    target := owner(request_switch[lane].items[0].address);
    push_request(request_in[target], request_switch[lane].items[0]);
    pop_request(request_switch[lane]);
    request_in_credit[target] := request_in_credit[target] - 1;
    request_out_credit[lane] := request_out_credit[lane] + 1;
  end;

  -- crossbar, response side

  rule "response switch forwards"
    response_switch[lane].count > 0
    & response_in_credit[response_switch[lane].items[0].destination] > 0
  ==>
  var
    target: Lane;
  begin
    target := response_switch[lane].items[0].destination;
    push_response(response_in[target], response_switch[lane].items[0]);
    pop_response(response_switch[lane]);
    response_in_credit[target] := response_in_credit[target] - 1;
    response_out_credit[lane] := response_out_credit[lane] + 1;
  end;

endruleset;

startstate "reset"
var
  command: Down;
begin
  for vertex: Vertex do
    parent[vertex] := vertex;
  endfor;
  sequence_phase := LINK;
  next_job := 0;
  undefine command;
  command.command := true;
  command.phase := LINK;
  for lane: Lane do
    sent[lane] := 0;
    job_credit[lane] := JOB_CREDITS;
    seen_echo[lane] := IDLE;
    seen_retired[lane] := 0;
    undefine down[lane];
    down[lane].count := 0;
    push_down(down[lane], command);
    undefine jobs[lane];
    jobs[lane].count := 0;
    job_credit_return[lane] := 0;
    lane_phase[lane] := IDLE;
    echo[lane] := IDLE;
    retired[lane] := 0;
    undefine walk_next[lane];
    for slot: Context do
      release(lane, slot);
    endfor;
    undefine request_switch[lane];
    request_switch[lane].count := 0;
    undefine request_in[lane];
    request_in[lane].count := 0;
    request_out_credit[lane] := XREQ_CREDITS;
    request_in_credit[lane] := XREQ_CREDITS;
    undefine response_switch[lane];
    response_switch[lane].count := 0;
    undefine response_in[lane];
    response_in[lane].count := 0;
    response_out_credit[lane] := XRSP_CREDITS;
    response_in_credit[lane] := XRSP_CREDITS;
  endfor;
end;

-- invariants

invariant "every parent is at most its vertex"
  forall vertex: Vertex do parent[vertex] <= vertex endforall;

invariant "request credits are conserved"
  forall lane: Lane do
    request_out_credit[lane] + request_switch[lane].count = XREQ_CREDITS
    & request_in_credit[lane] + request_in[lane].count
      = XREQ_CREDITS
  endforall;

invariant "response credits are conserved"
  forall lane: Lane do
    response_out_credit[lane] + response_switch[lane].count = XRSP_CREDITS
    & response_in_credit[lane] + response_in[lane].count
      = XRSP_CREDITS
  endforall;

function jobs_down(lane: Lane): 0..JOB_CREDITS + 2;
var
  count: 0..JOB_CREDITS + 2;
begin
  count := 0;
  for index: 0..JOB_CREDITS + 1 do
    if index < down[lane].count then
      if !down[lane].items[index].command then
        count := count + 1;
      endif;
    endif;
  endfor;
  return count;
end;

invariant "job credits are conserved"
  forall lane: Lane do
    job_credit[lane] + jobs_down(lane) + jobs[lane].count + job_credit_return[lane] = JOB_CREDITS
  endforall;

function requests_of(lane: Lane; slot: Context; queue: RequestQueue): 0..XREQ_CREDITS + 1;
var
  count: 0..XREQ_CREDITS + 1;
begin
  count := 0;
  for index: 0..XREQ_CREDITS do
    if index < queue.count then
      if queue.items[index].source = lane & queue.items[index].tag = slot then
        count := count + 1;
      endif;
    endif;
  endfor;
  return count;
end;

function responses_of(lane: Lane; slot: Context; queue: ResponseQueue): 0..XRSP_CREDITS + 1;
var
  count: 0..XRSP_CREDITS + 1;
begin
  count := 0;
  for index: 0..XRSP_CREDITS do
    if index < queue.count then
      if queue.items[index].destination = lane & queue.items[index].tag = slot then
        count := count + 1;
      endif;
    endif;
  endfor;
  return count;
end;

function messages_of(lane: Lane; slot: Context): 0..32;
var
  count: 0..32;
begin
  count := 0;
  for other: Lane do
    count := count + requests_of(lane, slot, request_switch[other])
                   + requests_of(lane, slot, request_in[other])
                   + responses_of(lane, slot, response_switch[other])
                   + responses_of(lane, slot, response_in[other]);
  endfor;
  return count;
end;

invariant "a waiting context owns exactly one message"
  forall lane: Lane do
    forall slot: Context do
      messages_of(lane, slot) = (context[lane][slot].waiting ? 1 : 0)
    endforall
  endforall;
