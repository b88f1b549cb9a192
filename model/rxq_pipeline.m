-- Frame pipeline, cycle by cycle

const
  QUEUES: 2;
  RING: 4;
  LINE: 2;
  FETCH_SLOTS: 3;
  RESERVED_SLOTS: 1;
  ENTRIES: 4;
  WINDOW: 2;
  DRAIN_QUEUE: 0;
  BUSY_QUEUE: 1;

  -- Set true to give a fill the line that a reclaim picks at the same edge.
  -- As planned, nothing orders the two.
  FILL_BEATS_RECLAIM: false;

  -- Set true to check progress. The host may then stop all traffic to the
  -- drain queue for good, which parks its staged lines in their slots.
  CHECK_PROGRESS: false;

type
  queue_t: 0..QUEUES-1;
  index_t: 0..RING-1;
  distance_t: 0..RING-1;
  lane_t: 0..LINE-1;
  size_t: 1..LINE;
  cached_t: 0..LINE;
  slot_t: scalarset(FETCH_SLOTS);
  slot_count_t: 0..FETCH_SLOTS;
  position_t: 0..ENTRIES-1;
  used_t: 0..ENTRIES;
  window_t: 0..WINDOW;
  ahead_t: 0..FETCH_SLOTS;
  sequence_t: 0..FETCH_SLOTS-1;
  arrival_t: 0..QUEUES;
  frame_kind_t: enum { NO_FRAME, DISCARD, DELIVER };
  slot_state_t: enum { SLOT_FREE, SLOT_ISSUING, SLOT_OUTSTANDING, SLOT_STAGED, SLOT_FILLING };
  operation_t: enum { NO_OPERATION, FETCH_ISSUE, DOORBELL, RECLAIM };
  port_t: enum { DESCRIPTOR_0, DESCRIPTOR_1, COMPLETION, RING_POINTERS, RING_CONFIG };

  -- frame registers after edges 5 to 7
  frame_r: record
    kind: frame_kind_t;
    queue: queue_t;
    index: index_t;
    position: position_t;
  end;

  -- Sequence numbers are kept relative to the queue's fill sequence.
  slot_r: record
    state: slot_state_t;
    queue: queue_t;
    start: index_t;
    size: size_t;
    sequence: sequence_t;
  end;

  -- Tail and fetch live in the ring pointer macro, the rest in flops.
  -- released is one past the last descriptor written back, head the next
  -- descriptor in ring order that a frame takes.
  queue_r: record
    tail: index_t;
    fetch: index_t;
    released: index_t;
    ahead: ahead_t;
    cached: cached_t;
    head: index_t;
  end;

  -- read-modify-write in flight on the ring pointer macro
  operation_r: record
    kind: operation_t;
    queue: queue_t;
    slot: slot_t;
    value: index_t;
  end;

  entry_r: record
    acked: boolean;
    queue: queue_t;
    index: index_t;
    written: boolean;
    ack_sent: boolean;
  end;

var
  odd: boolean;
  quiet: boolean;
  after_5: frame_r;
  after_6: frame_r;
  after_7: frame_r;
  queues: array[queue_t] of queue_r;
  descriptors: array[lane_t] of array[queue_t] of index_t;
  fill_select: slot_t;
  slots: array[slot_t] of slot_r;
  operation: operation_r;
  entries: array[position_t] of entry_r;
  used: used_t;
  window: window_t;
  port_use: array[port_t] of 0..2;
  turn_ready: array[queue_t] of boolean;

-- Helpers

function distance(later: index_t; earlier: index_t): distance_t;
begin
  return (later + RING - earlier) % RING;
end;

function lane_port(lane: lane_t): port_t;
begin
  if lane = 0 then
    return DESCRIPTOR_0;
  else
    return DESCRIPTOR_1;
  end;
end;

procedure use_port(port: port_t);
begin
  assert port_use[port] = 0 "two accesses to one macro port at one edge";
  port_use[port] := port_use[port] + 1;
end;

function free_slots(): slot_count_t;
var count: slot_count_t;
begin
  count := 0;
  for s: slot_t do
    if slots[s].state = SLOT_FREE then
      count := count + 1;
    end;
  end;
  return count;
end;

function is_prefetch(q: queue_t): boolean;
begin
  return queues[q].cached > 0 | queues[q].ahead > 0;
end;

function kept_slots(q: queue_t): slot_count_t;
begin
  if is_prefetch(q) then
    return RESERVED_SLOTS;
  else
    return 0;
  end;
end;

function wants_fetch(q: queue_t): boolean;
begin
  return queues[q].fetch != queues[q].tail & queues[q].ahead < FETCH_SLOTS;
end;

function reclaimable(s: slot_t; q: queue_t): boolean;
begin
  return slots[s].state = SLOT_STAGED
       & slots[s].queue != q
       & slots[s].sequence + 1 = queues[slots[s].queue].ahead;
end;

function may_reclaim(q: queue_t): boolean;
begin
  return wants_fetch(q)
       & free_slots() <= kept_slots(q)
       & exists s: slot_t do reclaimable(s, q) end;
end;

function frames_in_flight(): 0..2;
var count: 0..2;
begin
  count := 0;
  if after_5.kind != NO_FRAME then
    count := count + 1;
  end;
  if after_6.kind != NO_FRAME then
    count := count + 1;
  end;
  return count;
end;

-- A line that a fill may write now: its queue's next line, cache used up.
function fillable(s: slot_t): boolean;
begin
  return slots[s].state = SLOT_STAGED
       & slots[s].sequence = 0
       & queues[slots[s].queue].cached = 0;
end;

function holds_two_lines(q: queue_t): boolean;
begin
  return queues[q].ahead >= 2 | (queues[q].cached > 0 & queues[q].ahead >= 1);
end;

-- The queue is kept shifted so that the oldest entry is at position 0, so a
-- tag here is a position.
procedure receive_ack(p: position_t);
begin
  if p < used & !entries[p].acked then
    entries[p].acked := true;
  end;
end;

procedure write_line(s: slot_t);
var q: queue_t;
    lane: lane_t;
begin
  q := slots[s].queue;
  for k: lane_t do
    use_port(lane_port(k));
    undefine descriptors[k][q];
  end;
  for k: lane_t do
    if k < slots[s].size then
      lane := (slots[s].start + k) % LINE;
      descriptors[lane][q] := (slots[s].start + k) % RING;
    end;
  end;
  undefine slots[s];
  slots[s].state := SLOT_FREE;
end;

-- Move a queue's fill sequence on by one line.
procedure take_line(s: slot_t);
var q: queue_t;
begin
  q := slots[s].queue;
  assert slots[s].start = queues[q].head "fill out of ring order";
  queues[q].cached := slots[s].size;
  queues[q].ahead := queues[q].ahead - 1;
  for other: slot_t do
    if other != s & slots[other].state != SLOT_FREE & slots[other].queue = q then
      slots[other].sequence := slots[other].sequence - 1;
    end;
  end;
end;

-- Release entries from the front of the completion queue.
procedure release(count: window_t);
var q: queue_t;
begin
  assert odd "write-back line address read on an even edge";
  use_port(RING_CONFIG);
  q := entries[0].queue;
  cover "merged write-back line" count > 1;
  for p: position_t do
    if p < count then
      assert entries[p].written "completion released before its data write";
      assert entries[p].index = queues[q].released "write-back out of ring order";
      queues[q].released := (queues[q].released + 1) % RING;
    end;
  end;
  for p: position_t do
    if p + count < ENTRIES then
      entries[p] := entries[p + count];
    else
      undefine entries[p];
    end;
  end;
  used := used - count;
  window := window - count;
  if after_7.kind = DELIVER then
    after_7.position := after_7.position - count;
  end;
end;

function releasable(count: window_t): boolean;
begin
  if count = 0 | count > window then
    return false;
  end;
  for p: position_t do
    if p < count then
      if !entries[p].acked
         | entries[p].queue != entries[0].queue
         | entries[p].index != entries[0].index + p
         | entries[p].index / LINE != entries[0].index / LINE then
        return false;
      end;
    end;
  end;
  return true;
end;

-- A returned line is filled on every free even edge that has one.
function fill_choice_allowed(q: queue_t): boolean;
begin
  if odd | !isundefined(fill_select) | !(exists s: slot_t do fillable(s) end) then
    return q = 0;
  end;
  return exists s: slot_t do fillable(s) & slots[s].queue = q end;
end;

-- A read-modify-write reads on an even edge and writes on the next one.
function operation_allowed(kind: operation_t; q: queue_t): boolean;
begin
  if odd | operation.kind != NO_OPERATION then
    return kind = NO_OPERATION & q = 0;
  end;
  switch kind
    case NO_OPERATION:
      return q = 0;
    case FETCH_ISSUE:
      return wants_fetch(q) & free_slots() > kept_slots(q);
    case DOORBELL:
      return !(quiet & q = DRAIN_QUEUE)
           & distance(queues[q].tail, queues[q].released) < RING - 1;
    case RECLAIM:
      return may_reclaim(q);
  end;
  return false;
end;

startstate "reset"
begin
  odd := false;
  quiet := false;
  undefine after_5;
  after_5.kind := NO_FRAME;
  undefine after_6;
  after_6.kind := NO_FRAME;
  undefine after_7;
  after_7.kind := NO_FRAME;

  for q: queue_t do
    queues[q].tail := 0;
    queues[q].fetch := 0;
    queues[q].released := 0;
    queues[q].ahead := 0;
    queues[q].cached := 0;
    queues[q].head := 0;
  end;
  undefine descriptors;
  undefine fill_select;
  for s: slot_t do
    undefine slots[s];
    slots[s].state := SLOT_FREE;
  end;
  undefine operation;
  operation.kind := NO_OPERATION;
  undefine entries;
  used := 0;
  window := 0;
  for port: port_t do
    port_use[port] := 0;
  end;
  for q: queue_t do
    turn_ready[q] := false;
  end;
end;

-- Host and DMA engine, between edges

ruleset s: slot_t do
  rule "fetch response"
    slots[s].state = SLOT_OUTSTANDING
  ==>
  begin
    slots[s].state := SLOT_STAGED;
  end;
end;

ruleset p: position_t do
  rule "acknowledgement"
    p < used & entries[p].ack_sent
  ==>
  begin
    entries[p].ack_sent := false;
    receive_ack(p);
  end;
end;

-- An acknowledgement for a free entry or for one already acknowledged,
-- sent for every such tag at once.
rule "stray acknowledgements"
  true
==>
begin
  for p: position_t do
    if p >= used | entries[p].acked then
      receive_ack(p);
    end;
  end;
end;

rule "host stops the drain queue"
  CHECK_PROGRESS & !quiet
==>
begin
  quiet := true;
end;

-- Clock edge

ruleset arrival: arrival_t; kind: operation_t; operation_queue: queue_t;
        release_count: window_t; fill_queue: queue_t do
  rule "clock edge"
    (arrival = QUEUES
     | (odd & used + frames_in_flight() < ENTRIES & !(quiet & arrival = DRAIN_QUEUE)))
    & operation_allowed(kind, operation_queue)
    & (release_count = 0 | (odd & releasable(release_count)))
    & fill_choice_allowed(fill_queue)
  ==>
  var q: queue_t;
      chosen: slot_t;
      filled: slot_t;
      victim: slot_t;
      entry_written: boolean;
      new_5: frame_r;
      new_6: frame_r;
      new_7: frame_r;
  begin
    for port: port_t do
      port_use[port] := 0;
    end;
    undefine filled;
    undefine victim;

    -- pick the reclaim victim from the state before the edge
    if kind = RECLAIM then
      for s: slot_t do
        if reclaimable(s, operation_queue) then
          victim := s;
        end;
      end;
    end;

    -- edge 8: command seen by the DMA engine
    if after_7.kind = DELIVER then
      entries[after_7.position].written := true;
      entries[after_7.position].ack_sent := true;
    end;

    -- edge 7: completion entry written
    new_7 := after_6;
    entry_written := after_6.kind = DELIVER;
    if entry_written then
      assert odd "completion entry written on an even edge";
      use_port(COMPLETION);
      entries[used].acked := false;
      entries[used].queue := after_6.queue;
      entries[used].index := after_6.index;
      entries[used].written := false;
      entries[used].ack_sent := false;
      new_7.position := used;
      used := used + 1;
    end;

    -- edge 6: the fill decided at edge 5
    new_6 := after_5;
    if !isundefined(fill_select) then
      assert !odd "line fill on an odd edge";
      filled := fill_select;
      write_line(fill_select);
      undefine fill_select;

    -- free even edge: fill a returned line
    elsif !odd & exists s: slot_t do fillable(s) end then
      undefine chosen;
      for s: slot_t do
        if fillable(s) & slots[s].queue = fill_queue then
          chosen := s;
        end;
      end;
      filled := chosen;
      take_line(chosen);
      write_line(chosen);
    end;

    -- edge 5: per-queue state read and updated
    undefine new_5;
    new_5.kind := NO_FRAME;
    if arrival < QUEUES then
      assert odd "frame state read on an even edge";
      q := arrival;

      -- A frame that takes the last descriptor while the next line is
      -- staged must leave the next frame a full cache.
      assert queues[q].cached > 0 | !turn_ready[q] "frame lost at the turn of a line";
      turn_ready[q] := queues[q].cached = 1
        & exists s: slot_t do
            slots[s].state = SLOT_STAGED & slots[s].queue = q & slots[s].sequence = 0
          end;

      if queues[q].cached > 0 then
        new_5.kind := DELIVER;
        new_5.queue := q;
        use_port(lane_port(queues[q].head % LINE));
        new_5.index := descriptors[queues[q].head % LINE][q];
        assert new_5.index = queues[q].head "descriptor out of ring order";
        undefine descriptors[queues[q].head % LINE][q];
        queues[q].head := (queues[q].head + 1) % RING;
        queues[q].cached := queues[q].cached - 1;

        -- decide the fill when the last descriptor goes
        if queues[q].cached = 0 then
          undefine chosen;
          for s: slot_t do
            if slots[s].state = SLOT_STAGED & slots[s].queue = q & slots[s].sequence = 0 then
              chosen := s;
            end;
          end;
          if !isundefined(chosen) then
            cover "fill decided at edge 5" true;
            filled := chosen;
            take_line(chosen);
            slots[chosen].state := SLOT_FILLING;
            fill_select := chosen;
          end;
        end;
      else
        cover "frame discarded while its next line waits for an even edge"
          exists s: slot_t do slots[s].state = SLOT_STAGED & slots[s].queue = q & slots[s].sequence = 0 end;
        new_5.kind := DISCARD;
      end;
      cover "line turn at two-cycle spacing"
        after_6.kind = DELIVER & after_6.queue = q & new_5.kind = DELIVER
        & new_5.index % LINE = 0 & after_6.index % LINE = LINE - 1;
    end;

    -- ring pointer macro: finish the read-modify-write in flight
    if operation.kind != NO_OPERATION then
      assert odd "ring pointer write on an even edge";
      use_port(RING_POINTERS);
      alias queue: queues[operation.queue] do
        switch operation.kind
          case FETCH_ISSUE:
            queue.fetch := operation.value;
            slots[operation.slot].state := SLOT_OUTSTANDING;
          case DOORBELL:
            queue.tail := operation.value;
          case RECLAIM:
            queue.fetch := operation.value;
        end;
      end;
      undefine operation;
      operation.kind := NO_OPERATION;

    -- or start the next one
    elsif kind != NO_OPERATION then
      assert !odd "ring pointer read on an odd edge";
      use_port(RING_POINTERS);
      operation.kind := kind;
      operation.queue := operation_queue;
      alias queue: queues[operation_queue] do
        switch kind
          case FETCH_ISSUE:
            use_port(RING_CONFIG);
            undefine chosen;
            for s: slot_t do
              if slots[s].state = SLOT_FREE then
                chosen := s;
              end;
            end;
            slots[chosen].state := SLOT_ISSUING;
            slots[chosen].queue := operation_queue;
            slots[chosen].start := queue.fetch;
            if distance(queue.tail, queue.fetch) < LINE - queue.fetch % LINE then
              slots[chosen].size := distance(queue.tail, queue.fetch);
            else
              slots[chosen].size := LINE - queue.fetch % LINE;
            end;
            slots[chosen].sequence := queue.ahead;
            queue.ahead := queue.ahead + 1;
            operation.slot := chosen;
            operation.value := (queue.fetch + slots[chosen].size) % RING;
          case DOORBELL:
            operation.value := (queue.tail + 1) % RING;
          case RECLAIM:
            if !FILL_BEATS_RECLAIM | isundefined(filled) | filled != victim then
              assert isundefined(filled) | filled != victim "line reclaimed and filled at one edge";
              operation.queue := slots[victim].queue;
              operation.value := slots[victim].start;
              queues[slots[victim].queue].ahead := queues[slots[victim].queue].ahead - 1;
              undefine slots[victim];
              slots[victim].state := SLOT_FREE;
            else
              undefine operation;
              operation.kind := NO_OPERATION;
            end;
        end;
      end;
    end;

    -- write-back line from the window as it stood before the edge
    after_5 := new_5;
    after_6 := new_6;
    after_7 := new_7;
    if release_count > 0 then
      release(release_count);
    end;

    -- completion read-ahead on edges without an entry write
    if !entry_written & window < used & window < WINDOW then
      use_port(COMPLETION);
      window := window + 1;
    end;

    odd := !odd;
    for port: port_t do
      port_use[port] := 0;
    end;
  end;
end;

-- Checks

-- Every queue's slots carry the sequences 0 to lines ahead - 1, each once.
function slot_table_matches(): boolean;
var count: array[queue_t] of slot_count_t;
    seen: array[queue_t] of array[sequence_t] of boolean;
    q: queue_t;
begin
  for queue: queue_t do
    count[queue] := 0;
    for n: sequence_t do
      seen[queue][n] := false;
    end;
  end;
  for s: slot_t do
    if slots[s].state != SLOT_FREE & slots[s].state != SLOT_FILLING then
      q := slots[s].queue;
      if slots[s].sequence >= queues[q].ahead | seen[q][slots[s].sequence] then
        return false;
      end;
      seen[q][slots[s].sequence] := true;
      count[q] := count[q] + 1;
    end;
  end;
  for queue: queue_t do
    if count[queue] != queues[queue].ahead then
      return false;
    end;
  end;
  return true;
end;

invariant "slots of a queue match its lines ahead"
  slot_table_matches();

invariant "ring pointers in order"
  forall q: queue_t do
    distance(queues[q].head, queues[q].released) <= distance(queues[q].fetch, queues[q].released)
    & distance(queues[q].fetch, queues[q].released) <= distance(queues[q].tail, queues[q].released)
  end;

liveness "busy queue's demand fetch gets a slot"
  !CHECK_PROGRESS
  | !quiet
  | queues[BUSY_QUEUE].fetch = queues[BUSY_QUEUE].tail
  | is_prefetch(BUSY_QUEUE);

liveness "busy queue prefetches past parked lines"
  !CHECK_PROGRESS | !quiet | holds_two_lines(BUSY_QUEUE);
