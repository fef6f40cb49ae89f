-- Orpine-SF port pipeline model

const
  LINES: 3;
  ADDRESS_BITS: 2;
  ALL_ONES: 3;
  REGISTERS: 1;
  QUEUE_DEPTH: 2;

  -- Hold the credit until acceptance instead of until the queue is left
  OUTPUT_CREDIT: true;

  -- Affinity by most matching upper bits, threshold at an exact match
  THRESHOLD: 2;

  -- Insert on acceptance at the forward channel (true) or when queued (false)
  INSERT_ON_ACCEPT: true;

  -- Compare S4 with the fill at the pins
  PIN_COMPARE: true;

  -- Check that the snoop cache and the L1 never share a line
  CHECK_CACHE: true;

  -- Proof sources in use
  STREAM_UNIT: true;
  SNOOP_CACHE: true;

  -- Keep the units running while their defeature bit is 1
  UPDATE_WHILE_STREAM_OFF: true;
  REMOVE_WHILE_CACHE_OFF: true;

  -- Check that the stream registers hold every L1 line
  CHECK_STREAM: true;

  -- Update the stream registers from one fill address register, loaded whenever F1 holds a fill,
  -- instead of from the line of the fill in F3
  ONE_FILL_ADDRESS: true;

  -- Read the wrap tracker in F2 and write it in F3, instead of both in F3
  TRACKER_READ_IN_F2: true;

  -- Let the agent present fills in consecutive cycles
  CONSECUTIVE_FILLS: false;

  -- Let the second fill of such a pair go into the way that the first is filling
  OVERRUN_SAME_WAY: false;

  -- Set STATUS.fill_overrun when F1 and F2 both hold a fill, and pass every snoop while it is 1
  OVERRUN_FLAG: true;

  -- Set the flag this many cycles later than the design does
  OVERRUN_DELAY: 0;

type
  line_t: 0..LINES-1;
  line_or_none_t: 0..LINES;
  address_t: 0..ALL_ONES;
  way_t: 0..1;
  set_t: 0..1;
  register_t: 0..REGISTERS-1;
  queue_count_t: 0..QUEUE_DEPTH;
  queue_slot_t: 0..QUEUE_DEPTH-1;
  history_t: 1..3;
  tracker_count_t: 0..1;
  overrun_wait_t: 0..OVERRUN_DELAY;
  score_t: 0..ADDRESS_BITS;
  l1_state_t: enum { EMPTY, FILLING, READABLE };

  -- CTRL defeature bits, held at 0 in a run without their proof source
  stream_off_t: 0..(STREAM_UNIT ? 1 : 0);
  cache_off_t: 0..(SNOOP_CACHE ? 1 : 0);

  -- Snoop-copy lookup result: a hit, or the way an insert would take
  lookup_t: enum { HIT, FREE_0, FREE_1, FULL };

  snoop_stage_t: record
    valid: boolean;
    line: line_t;
    must_pass: boolean;
    lookup: lookup_t;
    stream_proof: boolean;
  end;

  fill_stage_t: record
    valid: boolean;
    line: line_t;
    way: way_t;
    match: array [way_t] of boolean;
  end;

  cache_way_t: record
    valid: boolean;
    tag: line_t;
  end;

  -- Forward entry with what its own lookup read
  forward_t: record
    line: line_t;
    lookup: lookup_t;
  end;

  insert_t: record
    valid: boolean;
    line: line_t;
    lookup: lookup_t;
  end;

  recent_t: record
    valid: boolean;
    line: line_t;
  end;

  stream_register_t: record
    valid: boolean;
    base: address_t;
    mask: address_t;
  end;

  l1_way_t: record
    state: l1_state_t;
    line: line_t;
    kill: boolean;
  end;

var
  -- Snoop stages S1 to S4
  s1: recent_t;
  s2: snoop_stage_t;
  s3: snoop_stage_t;
  s4: snoop_stage_t;

  -- Fill stages F1 to F4
  fill: array [1..4] of fill_stage_t;

  -- Snoop cache, one set, both copies alike
  cache: array [way_t] of cache_way_t;
  victim: way_t;
  insert_stage: insert_t;
  insert_buffer: insert_t;
  recent: array [history_t] of recent_t;

  -- Forward queue and output register
  queue: array [queue_slot_t] of forward_t;
  queue_count: queue_count_t;
  output: forward_t;
  output_valid: boolean;

  -- Stream unit and wrap tracker
  stream: array [set_t] of array [register_t] of stream_register_t;
  active_set: set_t;
  stream_on: boolean;
  tracker: array [way_t] of boolean;
  tracker_count: tracker_count_t;
  fill_address: line_t;

  -- Tracker read in F2, as it reaches F3
  tracker_write: boolean;
  wrap_complete: boolean;

  -- STATUS.fill_overrun
  fill_overrun: boolean;
  overrun_wait: overrun_wait_t;

  -- L1, one set of two ways
  l1: array [way_t] of l1_way_t;

function bit(value: address_t; position: score_t): 0..1;
var v: address_t;
begin
  v := value;
  for i: score_t do
    if i < position then
      v := v / 2;
    endif;
  end;
  return v % 2;
end;

-- Return (a ^ b) & mask
function difference(a: address_t; b: address_t; mask: address_t): address_t;
var result: address_t;
    weight: 1..ALL_ONES + 1;
begin
  result := 0;
  weight := 1;
  for i: 0..ADDRESS_BITS-1 do
    if bit(a, i) != bit(b, i) & bit(mask, i) = 1 then
      result := result + weight;
    endif;
    if i < ADDRESS_BITS - 1 then
      weight := weight * 2;
    endif;
  end;
  return result;
end;

-- Count zero bits of a value from the top bit down
function leading_zeros(value: address_t): score_t;
var count: score_t;
    running: boolean;
begin
  count := 0;
  running := true;
  for k: 0..ADDRESS_BITS-1 do
    if running & bit(value, ADDRESS_BITS - 1 - k) = 0 then
      count := count + 1;
    else
      running := false;
    endif;
  end;
  return count;
end;

function stream_match(x: line_t): boolean;
begin
  return exists s: set_t do exists r: register_t do
    stream[s][r].valid & difference(x, stream[s][r].base, stream[s][r].mask) = 0
  end end;
end;

function fill_in_flight(x: line_t; last: 1..4): boolean;
begin
  return exists k: 1..4 do k <= last & fill[k].valid & fill[k].line = x end;
end;

procedure clear_stage(var stage: snoop_stage_t);
begin
  undefine stage;
  stage.valid := false;
end;

-- Join the fill to a stream register of the active set
procedure stream_update(x: line_t);
var best: register_t;
    best_score: score_t;
    found: boolean;
    score: score_t;
    free: register_t;
    has_free: boolean;
    keep: address_t;
begin
  found := false;
  best := 0;
  best_score := 0;
  has_free := false;
  free := 0;
  for r: register_t do
    if stream[active_set][r].valid then
      score := leading_zeros(difference(x, stream[active_set][r].base, stream[active_set][r].mask));
      if !found | score > best_score then
        best := r;
        best_score := score;
        found := true;
      endif;
    elsif !has_free then
      free := r;
      has_free := true;
    endif;
  end;

  if !found then
    stream[active_set][0].valid := true;
    stream[active_set][0].base := x;
    stream[active_set][0].mask := ALL_ONES;
  elsif best_score < THRESHOLD & has_free then
    stream[active_set][free].valid := true;
    stream[active_set][free].base := x;
    stream[active_set][free].mask := ALL_ONES;
  else
    -- Clear the mask bits in which the fill differs from the base
    keep := difference(x, stream[active_set][best].base, ALL_ONES);
    stream[active_set][best].mask := difference(stream[active_set][best].mask, keep, stream[active_set][best].mask);
  endif;
end;

-- One clock cycle with the inputs at the pins
ruleset snoop_line: line_or_none_t; fill_line: line_or_none_t; fill_way: way_t;
        ready: boolean; evict: 0..2; stream_off: stream_off_t; cache_off: cache_off_t do
  rule "clock"
    -- Set CTRL.stream_off and CTRL.cache_off only in a cycle that reads them,
    -- because in any other cycle their value changes nothing
    (stream_off = 0
     | (stream_on & s2.valid)
     | (!UPDATE_WHILE_STREAM_OFF & fill[3].valid))
    & (cache_off = 0
       | (s4.valid & s4.lookup = HIT)
       | (!REMOVE_WHILE_CACHE_OFF & fill[4].valid))
    -- Fabric holds a credit for the snoop
    & (snoop_line = LINES
       | (s1.valid ? 1 : 0) + (s2.valid ? 1 : 0) + (s3.valid ? 1 : 0) + (s4.valid ? 1 : 0)
         + queue_count + (OUTPUT_CREDIT & output_valid ? 1 : 0) < QUEUE_DEPTH)
    -- Fills at most every second cycle, rule 1 for the way and the line
    -- An overrunning agent may also put the second fill of a pair into the way that the first is filling, so that
    -- the first line is never installed.
    & (fill_line = LINES
       | ((CONSECUTIVE_FILLS | !fill[1].valid)
          & (l1[fill_way].state = EMPTY
             | (OVERRUN_SAME_WAY & l1[fill_way].state = FILLING & !fill[2].valid))
          & !exists w: way_t do
               l1[w].state != EMPTY & l1[w].line = fill_line & !(OVERRUN_SAME_WAY & w = fill_way)
             end))
    & (fill_line != LINES | fill_way = 0)
    -- Agent evicts a readable line
    & (evict = 2 | l1[evict].state = READABLE)
  ==>
  var must1: boolean;
      must2: boolean;
      must3: boolean;
      must4: boolean;
      filtered: boolean;
      accepted: boolean;
      head: forward_t;
      next_output: forward_t;
      next_output_valid: boolean;
      next_queue: array [queue_slot_t] of forward_t;
      next_queue_count: queue_count_t;
      next_insert: insert_t;
      next_buffer: insert_t;
      removal: boolean;
      write: insert_t;
      target: way_t;
      next_cache: array [way_t] of cache_way_t;
      next_victim: way_t;
      next_s2: snoop_stage_t;
      next_s3: snoop_stage_t;
      next_s4: snoop_stage_t;
      next_recent: recent_t;
      history: set_t;
      slot_new: boolean;
      complete: boolean;
      next_tracker_write: boolean;
      next_wrap_complete: boolean;
  begin
    -- Compare snoops with fills in flight
    must1 := s1.valid & fill_in_flight(s1.line, 4);
    must2 := s2.valid & fill_in_flight(s2.line, 1);
    must3 := s3.valid & fill_in_flight(s3.line, 1);
    must4 := s4.valid & fill_in_flight(s4.line, 1);
    if PIN_COMPARE & s4.valid & fill_line != LINES then
      if fill_line = s4.line then
        must4 := true;
      endif;
    endif;

    -- Decide S4, passing every snoop after a fill overrun
    filtered := s4.valid & !s4.must_pass & !must4 & !fill_overrun
                & (s4.stream_proof | (s4.lookup = HIT & cache_off = 0));

    -- Accept the forward at the pins
    accepted := output_valid & ready;
    if output_valid then
      head := output;
    endif;
    next_output := output;
    next_output_valid := output_valid & !accepted;
    if !next_output_valid then
      undefine next_output;
    endif;

    -- Move the queue head into a free output register
    undefine next_queue;
    next_queue_count := 0;
    for i: queue_slot_t do
      if i < queue_count then
        if i = 0 & !next_output_valid then
          next_output := queue[0];
          next_output_valid := true;
        else
          next_queue[next_queue_count] := queue[i];
          next_queue_count := next_queue_count + 1;
        endif;
      endif;
    end;

    -- Queue a passed snoop
    if s4.valid & !filtered then
      if next_queue_count = QUEUE_DEPTH then
        error "passed snoop arrives at a full forward queue";
      endif;
      next_queue[next_queue_count].line := s4.line;
      next_queue[next_queue_count].lookup := s4.lookup;
      next_queue_count := next_queue_count + 1;
    endif;

    -- Start an insert on acceptance or when queued
    undefine next_insert;
    next_insert.valid := false;
    undefine next_recent;
    next_recent.valid := false;
    if SNOOP_CACHE & INSERT_ON_ACCEPT & accepted then
      next_recent.valid := true;
      next_recent.line := head.line;
      if head.lookup != HIT & !exists k: history_t do recent[k].valid & recent[k].line = head.line end then
        next_insert.valid := true;
        next_insert.line := head.line;
        next_insert.lookup := head.lookup;
      endif;
    endif;
    if SNOOP_CACHE & !INSERT_ON_ACCEPT & s4.valid & !filtered then
      next_recent.valid := true;
      next_recent.line := s4.line;
      if s4.lookup != HIT & !exists k: history_t do recent[k].valid & recent[k].line = s4.line end then
        next_insert.valid := true;
        next_insert.line := s4.line;
        next_insert.lookup := s4.lookup;
      endif;
    endif;

    -- Drop pending inserts whose line has a fill in F1 to F4
    next_buffer := insert_buffer;
    write := insert_stage;
    if write.valid then
      if fill_in_flight(write.line, 4) then
        undefine write;
        write.valid := false;
      endif;
    endif;
    if next_buffer.valid then
      if fill_in_flight(next_buffer.line, 4) then
        undefine next_buffer;
        next_buffer.valid := false;
      endif;
    endif;

    -- Remove the F4 fill's line, which wins the write port
    next_cache := cache;
    next_victim := victim;
    removal := fill[4].valid & (fill[4].match[0] | fill[4].match[1])
               & (REMOVE_WHILE_CACHE_OFF | cache_off = 0);
    if removal then
      for w: way_t do
        if fill[4].match[w] then
          undefine next_cache[w];
          next_cache[w].valid := false;
        endif;
      end;
      if write.valid then
        next_buffer := write;
      endif;
    else
      -- The newer insert writes first and replaces a buffered one
      if !write.valid then
        write := next_buffer;
      endif;
      undefine next_buffer;
      next_buffer.valid := false;
      if write.valid then
        if write.lookup = FREE_0 then
          target := 0;
        elsif write.lookup = FREE_1 then
          target := 1;
        else
          target := victim;
        endif;
        next_cache[target].valid := true;
        next_cache[target].tag := write.line;
        if target = victim then
          next_victim := 1 - victim;
        endif;
      endif;
    endif;

    -- Advance the snoop stages, reading the snoop copy and the stream state
    clear_stage(next_s2);
    if s1.valid then
      next_s2.valid := true;
      next_s2.line := s1.line;
      next_s2.must_pass := must1;
      if !SNOOP_CACHE then
        next_s2.lookup := FREE_0;
      elsif exists w: way_t do cache[w].valid & cache[w].tag = s1.line end then
        next_s2.lookup := HIT;
      elsif !cache[0].valid then
        next_s2.lookup := FREE_0;
      elsif !cache[1].valid then
        next_s2.lookup := FREE_1;
      else
        next_s2.lookup := FULL;
      endif;
    endif;
    clear_stage(next_s3);
    if s2.valid then
      next_s3 := s2;
      next_s3.must_pass := s2.must_pass | must2;
      next_s3.stream_proof := stream_on & stream_off = 0 & !stream_match(s2.line);
    endif;
    clear_stage(next_s4);
    if s3.valid then
      next_s4 := s3;
      next_s4.must_pass := s3.must_pass | must3;
    endif;

    -- Read the slot bit and the full count in F2
    -- The F3 write lands at the same edge, so a fill in F2 does not see the one ahead of it.
    next_tracker_write := false;
    next_wrap_complete := false;
    if STREAM_UNIT & TRACKER_READ_IN_F2 & fill[2].valid then
      next_tracker_write := !tracker[fill[2].way];
      next_wrap_complete := next_tracker_write & tracker_count = 1;
    endif;

    -- Update the stream registers and the wrap tracker at the end of F3
    if STREAM_UNIT & fill[3].valid & !fill_overrun then
      if UPDATE_WHILE_STREAM_OFF | stream_off = 0 then
        -- After fills in consecutive cycles the register already holds the second line here
        if ONE_FILL_ADDRESS then
          stream_update(fill_address);
        else
          stream_update(fill[3].line);
        endif;
      endif;
      if TRACKER_READ_IN_F2 then
        slot_new := tracker_write;
        complete := wrap_complete;
      else
        slot_new := !tracker[fill[3].way];
        complete := slot_new & tracker_count = 1;
      endif;
      if complete then
        history := 1 - active_set;
        for r: register_t do
          undefine stream[history][r];
          stream[history][r].valid := false;
        end;
        active_set := history;
        for w: way_t do
          tracker[w] := false;
        end;
        tracker_count := 0;
        stream_on := true;
      elsif slot_new then
        tracker[fill[3].way] := true;
        -- Wrap past the full count, as the counter does
        tracker_count := (tracker_count + 1) % 2;
      endif;
    endif;
    tracker_write := next_tracker_write;
    wrap_complete := next_wrap_complete;

    -- Set the overrun flag when F1 and F2 both hold a fill
    if OVERRUN_FLAG then
      if overrun_wait > 0 then
        if overrun_wait = 1 then
          fill_overrun := true;
        endif;
        overrun_wait := overrun_wait - 1;
      elsif fill[1].valid & fill[2].valid & !fill_overrun then
        if OVERRUN_DELAY = 0 then
          fill_overrun := true;
        else
          overrun_wait := OVERRUN_DELAY;
        endif;
      endif;
    endif;

    -- Hold the stream unit and the wrap tracker at reset while the flag is 1
    -- No decision reads them until the next reset, so holding them only spares the search the states that differ
    -- there. The design keeps updating them.
    if fill_overrun then
      for s: set_t do
        for r: register_t do
          undefine stream[s][r];
          stream[s][r].valid := false;
        end;
      end;
      active_set := 0;
      stream_on := false;
      for w: way_t do
        tracker[w] := false;
      end;
      tracker_count := 0;
      tracker_write := false;
      wrap_complete := false;
      undefine fill_address;
    endif;

    -- Load the fill address from F1, and drop it while no fill in F2 or F3 reads it
    if STREAM_UNIT & ONE_FILL_ADDRESS & !fill_overrun then
      if fill[1].valid then
        fill_address := fill[1].line;
      elsif !fill[2].valid then
        undefine fill_address;
      endif;
    endif;

    -- Advance the fill stages, reading the fill copy at the end of F2
    fill[4] := fill[3];
    fill[3] := fill[2];
    if fill[2].valid then
      for w: way_t do
        fill[3].match[w] := cache[w].valid & cache[w].tag = fill[2].line;
      end;
    endif;
    fill[2] := fill[1];
    undefine fill[1];
    fill[1].valid := false;
    if fill_line != LINES then
      fill[1].valid := true;
      fill[1].line := fill_line;
      fill[1].way := fill_way;
    endif;

    -- Apply an accepted forward (rule 3)
    if accepted then
      for w: way_t do
        if l1[w].state != EMPTY then
          if l1[w].line = head.line then
            if l1[w].state = READABLE then
              l1[w].state := EMPTY;
              undefine l1[w].line;
              l1[w].kill := false;
            else
              l1[w].kill := true;
            endif;
          endif;
        endif;
      end;
    endif;

    -- Evict, and install a fill two cycles after it was presented (rule 2)
    if evict != 2 then
      l1[evict].state := EMPTY;
      undefine l1[evict].line;
    endif;
    for w: way_t do
      if l1[w].state = FILLING then
        if l1[w].kill then
          l1[w].state := EMPTY;
          undefine l1[w].line;
          l1[w].kill := false;
        else
          l1[w].state := READABLE;
        endif;
      endif;
    end;
    if fill_line != LINES then
      l1[fill_way].state := FILLING;
      l1[fill_way].line := fill_line;
      l1[fill_way].kill := false;
    endif;

    -- Check the filtered snoop against the L1 after accepted forwards
    if filtered then
      for w: way_t do
        if l1[w].state = READABLE | (l1[w].state = FILLING & !l1[w].kill) then
          if l1[w].line = s4.line then
            error "filtered invalidate of a line that the L1 holds or will hold";
          endif;
        endif;
      end;
    endif;

    -- Commit
    s4 := next_s4;
    s3 := next_s3;
    s2 := next_s2;
    undefine s1;
    s1.valid := false;
    if snoop_line != LINES then
      s1.valid := true;
      s1.line := snoop_line;
    endif;
    cache := next_cache;
    victim := next_victim;
    insert_stage := next_insert;
    insert_buffer := next_buffer;
    recent[3] := recent[2];
    recent[2] := recent[1];
    recent[1] := next_recent;
    queue := next_queue;
    queue_count := next_queue_count;
    output := next_output;
    output_valid := next_output_valid;
  end;
end;

-- Start from any L1 contents with every table empty
ruleset way0: line_or_none_t; way1: line_or_none_t do
  startstate "reset"
  begin
    undefine s1;
    s1.valid := false;
    clear_stage(s2);
    clear_stage(s3);
    clear_stage(s4);
    for k: 1..4 do
      undefine fill[k];
      fill[k].valid := false;
    end;
    for w: way_t do
      undefine cache[w];
      cache[w].valid := false;
      tracker[w] := false;
      l1[w].state := EMPTY;
      undefine l1[w].line;
      l1[w].kill := false;
    end;
    victim := 0;
    undefine insert_stage;
    insert_stage.valid := false;
    undefine insert_buffer;
    insert_buffer.valid := false;
    for k: history_t do
      undefine recent[k];
      recent[k].valid := false;
    end;
    undefine queue;
    queue_count := 0;
    undefine output;
    output_valid := false;
    for s: set_t do
      for r: register_t do
        undefine stream[s][r];
        stream[s][r].valid := false;
      end;
    end;
    active_set := 0;
    stream_on := false;
    tracker_count := 0;
    undefine fill_address;
    tracker_write := false;
    wrap_complete := false;
    fill_overrun := false;
    overrun_wait := 0;

    if way0 != LINES then
      l1[0].state := READABLE;
      l1[0].line := way0;
    endif;
    if way1 != LINES & way1 != way0 then
      l1[1].state := READABLE;
      l1[1].line := way1;
    endif;
  end;
end;

invariant "snoop cache and L1 share no line"
  CHECK_CACHE ->
  forall w: way_t do
    cache[w].valid
    -> (fill_in_flight(cache[w].tag, 4)
        | !exists v: way_t do
             (l1[v].state = READABLE | (l1[v].state = FILLING & !l1[v].kill))
             & l1[v].line = cache[w].tag
           end)
  end;

invariant "stream registers hold every L1 line"
  CHECK_STREAM & stream_on & !fill_overrun ->
  forall w: way_t do
    l1[w].state = EMPTY
    | fill_in_flight(l1[w].line, 3)
    | stream_match(l1[w].line)
  end;
