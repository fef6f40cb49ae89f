-- Orpine-SF message model

const
  PORTS: 2;
  LINES: 2;
  WAYS: 2;
  CREDITS: 2;
  AGENT_DEPTH: 1;

  -- Let the fabric send non-invalidate snoops too
  READ_SNOOPS: true;

  -- Insert an invalidate into the snoop cache when it is accepted on the
  -- forward channel (true) or when it is queued (false, the original timing)
  INSERT_ON_ACCEPT: true;

  -- Agent ordering rules 3 (a forward acts on a fill presented before
  -- its acceptance) and 4 (accepted forwards first), for the variant runs
  AGENT_RULE_3: true;
  AGENT_RULE_4: true;

type
  port_t: 0..PORTS-1;
  line_t: 0..LINES-1;
  way_t: 0..WAYS-1;
  count_t: 0..CREDITS;
  slot_t: 0..CREDITS-1;
  agent_count_t: 0..AGENT_DEPTH;
  agent_slot_t: 0..AGENT_DEPTH-1;
  set_t: 0..1;
  opcode_t: enum { INVALIDATE, READ };
  l1_state_t: enum { EMPTY, FILLING, READABLE };

  snoop_t: record
    opcode: opcode_t;
    line: line_t;
    must_pass: boolean;
  end;

  queued_t: record
    opcode: opcode_t;
    line: line_t;
  end;

  -- A forward is bound to a fill of its line presented before acceptance
  forward_t: record
    opcode: opcode_t;
    line: line_t;
    bound: boolean;
  end;

  -- Misses marks each L1 way whose fill was presented before the
  -- decision, so its data is older than the invalidate
  response_t: record
    pending: agent_count_t;
    misses: array [way_t] of boolean;
  end;

  l1_way_t: record
    state: l1_state_t;
    line: line_t;
    kill: boolean;
    doomed: boolean;
  end;

var
  -- Fabric
  credits: array [port_t] of count_t;

  -- Slice
  pipe: array [port_t] of array [slot_t] of snoop_t;
  pipe_count: array [port_t] of count_t;
  queue: array [port_t] of array [slot_t] of queued_t;
  queue_count: array [port_t] of count_t;
  cache: array [port_t] of array [line_t] of boolean;
  stream: array [set_t] of array [line_t] of boolean;
  active_set: set_t;
  tracker: array [way_t] of boolean;
  stream_on: boolean;

  -- Agent
  responses: array [port_t] of array [slot_t] of response_t;
  response_count: array [port_t] of count_t;
  accepted: array [agent_slot_t] of forward_t;
  accepted_count: agent_count_t;
  l1: array [way_t] of l1_way_t;

function line_held(x: line_t): boolean;
begin
  return exists w: way_t do l1[w].state != EMPTY & l1[w].line = x end;
end;

function tracker_count(): 0..WAYS;
var n: 0..WAYS;
begin
  n := 0;
  for w: way_t do
    if tracker[w] then n := n + 1; endif;
  end;
  return n;
end;

procedure clear_way(w: way_t);
begin
  l1[w].state := EMPTY;
  undefine l1[w].line;
  l1[w].kill := false;
  l1[w].doomed := false;

  -- Forget stale marks once the way is empty
  for p: port_t do
    for i: slot_t do
      if i < response_count[p] then
        responses[p][i].misses[w] := false;
      endif;
    end;
  end;
end;

procedure release_credit(p: port_t);
begin
  if credits[p] = CREDITS then
    error "credit returned with every credit at the fabric";
  endif;
  credits[p] := credits[p] + 1;
end;

-- Fabric sends a snoop
ruleset p: port_t; x: line_t; op: opcode_t do
  rule "issue snoop"
    credits[p] > 0 & (op = INVALIDATE | READ_SNOOPS)
  ==>
  var n: count_t;
  begin
    if pipe_count[p] = CREDITS then
      error "snoop arrives at a full input pipeline";
    endif;
    n := pipe_count[p];
    pipe[p][n].opcode := op;
    if op = INVALIDATE then
      pipe[p][n].line := x;
    endif;
    pipe[p][n].must_pass := false;
    pipe_count[p] := n + 1;
    credits[p] := credits[p] - 1;
  end;
end;

-- Slice decides the oldest snoop of a port
ruleset p: port_t do
  rule "decide snoop"
    pipe_count[p] > 0 & response_count[p] < CREDITS
  ==>
  var head: snoop_t;
      filtered: boolean;
      n: count_t;
  begin
    head := pipe[p][0];
    for i: slot_t do
      if i + 1 < pipe_count[p] then
        pipe[p][i] := pipe[p][i + 1];
      endif;
    end;
    pipe_count[p] := pipe_count[p] - 1;
    undefine pipe[p][pipe_count[p]];

    filtered := head.opcode = INVALIDATE
              & !head.must_pass
              & ((stream_on & !stream[0][head.line] & !stream[1][head.line])
                 | cache[p][head.line]);

    -- Hold a filtered response until the agent may act on it (rule 4)
    if filtered then
      n := response_count[p];
      responses[p][n].pending := accepted_count;
      for w: way_t do
        responses[p][n].misses[w] := l1[w].state != EMPTY & l1[w].line = head.line;
      end;
      response_count[p] := n + 1;
    endif;

    -- Release the credit or queue the forward
    if filtered then
      release_credit(p);
    else
      if queue_count[p] = CREDITS then
        error "passed snoop arrives at a full forward queue";
      endif;
      queue[p][queue_count[p]].opcode := head.opcode;
      if head.opcode = INVALIDATE then
        queue[p][queue_count[p]].line := head.line;
      endif;
      queue_count[p] := queue_count[p] + 1;
      if !INSERT_ON_ACCEPT & head.opcode = INVALIDATE then
        cache[p][head.line] := true;
      endif;
    endif;
  end;
end;

-- Agent accepts the head of one forward queue
ruleset p: port_t do
  rule "accept forward"
    queue_count[p] > 0 & accepted_count < AGENT_DEPTH
  ==>
  var head: queued_t;
  begin
    head := queue[p][0];
    for i: slot_t do
      if i + 1 < queue_count[p] then
        queue[p][i] := queue[p][i + 1];
      endif;
    end;
    queue_count[p] := queue_count[p] - 1;
    undefine queue[p][queue_count[p]];
    release_credit(p);

    accepted[accepted_count].opcode := head.opcode;
    if head.opcode = INVALIDATE then
      accepted[accepted_count].line := head.line;
      accepted[accepted_count].bound := AGENT_RULE_3 & exists w: way_t do
        l1[w].state = FILLING & l1[w].line = head.line end;
    endif;
    accepted_count := accepted_count + 1;

    if INSERT_ON_ACCEPT & head.opcode = INVALIDATE then
      cache[p][head.line] := true;
    endif;
  end;
end;

-- Agent applies the oldest accepted forward at the tag port
rule "apply forward"
  accepted_count > 0
==>
var head: forward_t;
begin
  head := accepted[0];
  for i: agent_slot_t do
    if i + 1 < accepted_count then
      accepted[i] := accepted[i + 1];
    endif;
  end;
  accepted_count := accepted_count - 1;
  undefine accepted[accepted_count];

  -- Count down rule 4 waits
  for p: port_t do
    for i: slot_t do
      if i < response_count[p] then
        if responses[p][i].pending > 0 then
          responses[p][i].pending := responses[p][i].pending - 1;
        endif;
      endif;
    end;
  end;

  switch head.opcode
  case INVALIDATE:
    for w: way_t do
      if l1[w].state = READABLE then
        if l1[w].line = head.line then
          clear_way(w);
        endif;
      elsif l1[w].state = FILLING then
        if l1[w].line = head.line & head.bound then
          l1[w].kill := true;
        endif;
      endif;
    end;
  case READ:
  else
    error "forward with an unknown opcode";
  endswitch;
end;

-- Agent acts on the oldest filtered response of a port
ruleset p: port_t do
  rule "act on response"
    response_count[p] > 0 & (responses[p][0].pending = 0 | !AGENT_RULE_4)
  ==>
  var head: response_t;
  begin
    head := responses[p][0];
    for w: way_t do
      if head.misses[w] then
        switch l1[w].state
        case READABLE:
          error "filtered invalidate acted on while its line is readable";
        case FILLING:
          if !l1[w].kill then
            l1[w].doomed := true;
          endif;
        else
          error "stale mark on an empty way";
        endswitch;
      endif;
    end;

    for i: slot_t do
      if i + 1 < response_count[p] then
        responses[p][i] := responses[p][i + 1];
      endif;
    end;
    response_count[p] := response_count[p] - 1;
    undefine responses[p][response_count[p]];
  end;
end;

-- Agent presents a fill (rule 1: the way is empty and the line not held)
ruleset w: way_t; x: line_t do
  rule "present fill"
    l1[w].state = EMPTY & !line_held(x)
  ==>
  var history: set_t;
  begin
    -- Remove the line from every snoop cache
    for p: port_t do
      cache[p][x] := false;
    end;

    -- Force snoops in flight to pass
    for p: port_t do
      for i: slot_t do
        if i < pipe_count[p] then
          if pipe[p][i].opcode = INVALIDATE then
            if pipe[p][i].line = x then
              pipe[p][i].must_pass := true;
            endif;
          endif;
        endif;
      end;
    end;

    -- Update the stream set and the wrap tracker
    stream[active_set][x] := true;
    if !tracker[w] then
      if tracker_count() = WAYS - 1 then
        history := 1 - active_set;
        for y: line_t do
          stream[history][y] := false;
        end;
        active_set := history;
        for v: way_t do
          tracker[v] := false;
        end;
        stream_on := true;
      else
        tracker[w] := true;
      endif;
    endif;

    l1[w].state := FILLING;
    l1[w].line := x;
    l1[w].kill := false;
    l1[w].doomed := false;
  end;
end;

-- L1 installs a presented fill
ruleset w: way_t do
  rule "install fill"
    l1[w].state = FILLING
  ==>
  begin
    if l1[w].kill then
      clear_way(w);
    else
      if l1[w].doomed then
        error "line readable with data older than a filtered invalidate";
      endif;
      l1[w].state := READABLE;
    endif;
  end;
end;

-- Agent evicts a line on its own
ruleset w: way_t do
  rule "evict line"
    l1[w].state = READABLE
  ==>
  begin
    clear_way(w);
  end;
end;

-- Slice loses a snoop cache entry (victim, dropped insert, init walk)
ruleset p: port_t; x: line_t do
  rule "drop cache entry"
    cache[p][x]
  ==>
  begin
    cache[p][x] := false;
  end;
end;

-- Start from any L1 contents with the stream filter off
ruleset way0: 0..LINES; way1: 0..LINES do
  startstate "reset"
  begin
    for p: port_t do
      credits[p] := CREDITS;
      pipe_count[p] := 0;
      queue_count[p] := 0;
      response_count[p] := 0;
      for x: line_t do
        cache[p][x] := false;
      end;
    end;

    for s: set_t do
      for x: line_t do
        stream[s][x] := false;
      end;
    end;
    active_set := 0;
    stream_on := false;
    for w: way_t do
      tracker[w] := false;
      l1[w].state := EMPTY;
      l1[w].kill := false;
      l1[w].doomed := false;
    end;
    accepted_count := 0;

    if way0 < LINES then
      l1[0].state := READABLE;
      l1[0].line := way0;
    endif;
    if way1 < LINES & way1 != way0 then
      l1[1].state := READABLE;
      l1[1].line := way1;
    endif;
  end;
end;

invariant "credits are conserved"
  forall p: port_t do
    credits[p] + pipe_count[p] + queue_count[p] = CREDITS
  end;

invariant "stream sets hold every L1 line"
  stream_on ->
    forall w: way_t do
      l1[w].state = EMPTY | stream[0][l1[w].line] | stream[1][l1[w].line]
    end;

liveness "every credit returns"
  forall p: port_t do credits[p] = CREDITS end;
