-- Descriptor and write-back messages

const
  QUEUES: 2;
  RING: 4;
  LINE: 2;
  FETCH_SLOTS: 3;
  RESERVED_SLOTS: 1;
  ENTRIES: 4;
  FETCH_CREDITS: 1;
  COMMAND_CREDITS: 1;
  WRITEBACK_CREDITS: 1;
  CREDIT_MAX: 1;
  DRAIN_QUEUE: 0;
  BUSY_QUEUE: 1;

  -- A doorbell that would pass the release position is dropped. As planned,
  -- the check reads the copy of that position that fetch issue writes into
  -- the ring pointer macro. Set false to check against the flops that the
  -- release moves.
  OVERRUN_CHECK_COPY: true;

  -- Set true to let the DMA engine repeat an acknowledgement at any later
  -- time, also after its entry has been reused.
  LATE_REPEATED_ACK: false;

  -- Set true to check progress. The host may then stop all traffic to the
  -- drain queue for good, which parks its staged lines in their slots.
  CHECK_PROGRESS: false;

type
  queue_t: 0..QUEUES-1;
  index_t: 0..RING-1;
  distance_t: 0..RING-1;
  size_t: 1..LINE;
  cached_t: 0..LINE;
  slot_t: scalarset(FETCH_SLOTS);
  slot_count_t: 0..FETCH_SLOTS;
  position_t: 0..ENTRIES-1;
  entry_t: 0..ENTRIES-1;
  used_t: 0..ENTRIES;
  ahead_t: 0..FETCH_SLOTS;
  sequence_t: 0..FETCH_SLOTS-1;
  credit_t: 0..CREDIT_MAX;
  mode_t: enum { ENABLED, DRAINING, DISABLED };
  slot_state_t: enum { SLOT_FREE, SLOT_REQUESTED, SLOT_OUTSTANDING, SLOT_STAGED };
  link_t: enum { FETCH_LINK, COMMAND_LINK, WRITEBACK_LINK };
  doorbell_fields_t: enum { FIELDS_GOOD, WRONG_FUNCTION, UPPER_HALF_SET };

  -- Sequence numbers are kept relative to the queue's fill sequence. The
  -- hardware only compares and subtracts them, so the offset changes
  -- nothing but the number of states.
  slot_r: record
    state: slot_state_t;
    queue: queue_t;
    start: index_t;
    size: size_t;
    sequence: sequence_t;
    stale: boolean;
  end;

  -- released is one past the last descriptor written back, head the next
  -- descriptor in ring order that a frame takes
  queue_r: record
    mode: mode_t;
    tail: index_t;
    fetch: index_t;
    released: index_t;
    released_copy: index_t;
    ahead: ahead_t;
    cached: cached_t;
    next: index_t;
    head: index_t;
  end;

  -- Entries are kept in arrival order, oldest first. The tag of the entry
  -- at position p is (oldest + p) mod ENTRIES.
  entry_r: record
    acked: boolean;
    queue: queue_t;
    index: index_t;
    written: boolean;
    ack_sent: boolean;
    stale: boolean;
  end;

  -- granted counts the pulses that follow reset
  link_r: record
    credits: credit_t;
    buffered: credit_t;
    granted: credit_t;
  end;

var
  walking: boolean;
  quiet: boolean;
  queues: array[queue_t] of queue_r;
  slots: array[slot_t] of slot_r;
  entries: array[position_t] of entry_r;
  oldest: entry_t;
  used: used_t;
  command_deliver: boolean;
  links: array[link_t] of link_r;
  repeat: entry_t;

-- Helpers

function distance(later: index_t; earlier: index_t): distance_t;
begin
  return (later + RING - earlier) % RING;
end;

function link_total(link: link_t): credit_t;
begin
  switch link
    case FETCH_LINK: return FETCH_CREDITS;
    case COMMAND_LINK: return COMMAND_CREDITS;
    else return WRITEBACK_CREDITS;
  end;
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

-- A demand window or the idle timer can end between any two events, so a
-- queue's demand limit and idle flag are not kept. Any prefetch that some
-- limit allows may be issued, and the newest staged line of any other
-- queue may be reclaimed, as if its limit had just dropped to zero.
function may_fetch(q: queue_t): boolean;
begin
  return !walking
       & links[FETCH_LINK].credits > 0
       & queues[q].mode = ENABLED
       & queues[q].fetch != queues[q].tail;
end;

-- A demand fetch may take any free slot, a prefetch all but the reserved ones.
function kept_slots(q: queue_t): slot_count_t;
begin
  if is_prefetch(q) then
    return RESERVED_SLOTS;
  else
    return 0;
  end;
end;

function reclaimable(s: slot_t; q: queue_t): boolean;
begin
  return slots[s].state = SLOT_STAGED
       & slots[s].queue != q
       & slots[s].sequence + 1 = queues[slots[s].queue].ahead;
end;

function demanding(q: queue_t): boolean;
begin
  return queues[q].mode = ENABLED
       & queues[q].fetch != queues[q].tail
       & queues[q].cached = 0
       & queues[q].ahead = 0;
end;

function holds_two_lines(q: queue_t): boolean;
begin
  return queues[q].ahead >= 2 | (queues[q].cached > 0 & queues[q].ahead >= 1);
end;

function doorbell_accepted(q: queue_t; value: 0..RING; fields: doorbell_fields_t): boolean;
var limit: index_t;
begin
  if fields != FIELDS_GOOD | value >= RING | queues[q].mode != ENABLED then
    return false;
  end;
  if OVERRUN_CHECK_COPY then
    limit := queues[q].released_copy;
  else
    limit := queues[q].released;
  end;
  return distance(value, limit) >= distance(queues[q].tail, limit);
end;

-- The host posts only into slots whose completions it has seen.
function host_may_post(q: queue_t; value: 0..RING; fields: doorbell_fields_t): boolean;
begin
  return queues[q].mode = ENABLED
       & fields = FIELDS_GOOD
       & value < RING
       & distance(value, queues[q].released) > distance(queues[q].tail, queues[q].released);
end;

-- A doorbell that the host may not send must be dropped, and one that it
-- may send must be taken. Checking every doorbell wherever the release
-- position or the tail moves stands in for sending each of them as a message.
procedure check_doorbells(q: queue_t);
begin
  for value: 0..RING do
    for fields: doorbell_fields_t do
      if queues[q].mode != ENABLED | value != queues[q].tail then
        if host_may_post(q, value, fields) then
          assert doorbell_accepted(q, value, fields) "legal doorbell dropped";
        else
          assert !doorbell_accepted(q, value, fields) "bad doorbell accepted";
        end;
      end;
    end;
  end;
end;

-- Behaviour depends on ring indices only through their differences and
-- their place in a line. Rotate a queue's indices back by whole lines so
-- that its release position stays in the first line, to avoid counting
-- rotated copies of one state.
procedure rotate_ring(q: queue_t);
var shift: index_t;
begin
  shift := queues[q].released - queues[q].released % LINE;
  if shift = 0 then
    return;
  end;
  alias queue: queues[q] do
    queue.released := (queue.released + RING - shift) % RING;
    if queue.mode = ENABLED then
      queue.tail := (queue.tail + RING - shift) % RING;
      queue.fetch := (queue.fetch + RING - shift) % RING;
      queue.head := (queue.head + RING - shift) % RING;
      if OVERRUN_CHECK_COPY then
        queue.released_copy := (queue.released_copy + RING - shift) % RING;
      end;
      if queue.cached > 0 then
        queue.next := (queue.next + RING - shift) % RING;
      end;
    end;
  end;
  for s: slot_t do
    if slots[s].state != SLOT_FREE & slots[s].queue = q then
      slots[s].start := (slots[s].start + RING - shift) % RING;
    end;
  end;
  for p: position_t do
    if p < used & entries[p].queue = q then
      entries[p].index := (entries[p].index + RING - shift) % RING;
    end;
  end;
end;

procedure free_slot(s: slot_t);
begin
  undefine slots[s];
  slots[s].state := SLOT_FREE;
end;

procedure receive_ack(tag: entry_t);
var p: position_t;
begin
  p := (tag + ENTRIES - oldest) % ENTRIES;
  if p < used & !entries[p].acked then
    entries[p].acked := true;
  end;
end;

procedure send_command(deliver: boolean);
begin
  assert links[COMMAND_LINK].credits > 0 "command sent without a credit";
  command_deliver := deliver;
  links[COMMAND_LINK].credits := links[COMMAND_LINK].credits - 1;
  links[COMMAND_LINK].buffered := links[COMMAND_LINK].buffered + 1;
end;

procedure issue_fetch(q: queue_t; s: slot_t);
var room: size_t;
    posted: distance_t;
    size: size_t;
begin
  assert slots[s].state = SLOT_FREE "fetch slot taken twice";
  assert links[FETCH_LINK].credits > 0 "fetch request sent without a credit";

  -- cover the posted part of the aligned line only
  room := LINE - queues[q].fetch % LINE;
  posted := distance(queues[q].tail, queues[q].fetch);
  if posted < room then
    size := posted;
  else
    size := room;
  end;
  cover "fetch of a line already partly fetched" queues[q].fetch % LINE != 0;

  slots[s].state := SLOT_REQUESTED;
  slots[s].queue := q;
  slots[s].start := queues[q].fetch;
  slots[s].size := size;
  slots[s].sequence := queues[q].ahead;
  slots[s].stale := false;

  -- update pointers in one read-modify-write
  queues[q].fetch := (queues[q].fetch + size) % RING;
  queues[q].ahead := queues[q].ahead + 1;
  if OVERRUN_CHECK_COPY then
    queues[q].released_copy := queues[q].released;
  end;

  links[FETCH_LINK].credits := links[FETCH_LINK].credits - 1;
  links[FETCH_LINK].buffered := links[FETCH_LINK].buffered + 1;
  check_doorbells(q);
end;

startstate "reset"
begin
  walking := true;
  quiet := false;
  undefine repeat;
  undefine command_deliver;

  for q: queue_t do
    undefine queues[q];
    queues[q].mode := ENABLED;
    queues[q].tail := 0;
    queues[q].fetch := 0;
    queues[q].released := 0;
    if OVERRUN_CHECK_COPY then
      queues[q].released_copy := 0;
    end;
    queues[q].ahead := 0;
    queues[q].cached := 0;
    queues[q].head := 0;
  end;

  for s: slot_t do
    free_slot(s);
  end;

  undefine entries;
  oldest := 0;
  used := 0;

  -- The block holds no credits. The receivers grant theirs at once.
  for link: link_t do
    links[link].credits := 0;
    links[link].buffered := 0;
    links[link].granted := link_total(link);
  end;
end;

-- Reset and credits

rule "initialization walk ends"
  walking
==>
begin
  walking := false;
end;

-- Pulses are counted during the walk too.
ruleset link: link_t do
  rule "credit pulse after reset"
    links[link].granted > 0
  ==>
  begin
    links[link].credits := links[link].credits + 1;
    links[link].granted := links[link].granted - 1;
  end;
end;

-- Host doorbells

ruleset q: queue_t; step: 1..LINE do
  rule "doorbell"
    !(quiet & q = DRAIN_QUEUE)
    & queues[q].mode = ENABLED
    & host_may_post(q, (queues[q].tail + step) % RING, FIELDS_GOOD)
  ==>
  begin
    queues[q].tail := (queues[q].tail + step) % RING;
    check_doorbells(q);
  end;
end;

-- Fetch issue and reclaim

ruleset q: queue_t do
  rule "fetch issue"
    may_fetch(q) & free_slots() > kept_slots(q)
  ==>
  var chosen: slot_t;
  begin
    -- Free slots are interchangeable, so any one of them stands for all.
    for s: slot_t do
      if slots[s].state = SLOT_FREE then
        chosen := s;
      end;
    end;
    issue_fetch(q, chosen);
  end;

  rule "fetch issue with reclaim"
    may_fetch(q)
    & free_slots() <= kept_slots(q)
    & exists s: slot_t do reclaimable(s, q) end
  ==>
  var victim: queue_t;
      chosen: slot_t;
  begin
    for s: slot_t do
      if reclaimable(s, q) then
        chosen := s;
      end;
    end;
    victim := slots[chosen].queue;
    cover "line reclaimed for a demand fetch" !is_prefetch(q);
    cover "line reclaimed for a prefetch" is_prefetch(q);

    -- drop the line and move the fetch index back
    queues[victim].ahead := queues[victim].ahead - 1;
    queues[victim].fetch := slots[chosen].start;
    free_slot(chosen);
    check_doorbells(victim);

    issue_fetch(q, chosen);
  end;
end;

-- DMA engine fetch side

ruleset s: slot_t do
  rule "fetch request taken"
    slots[s].state = SLOT_REQUESTED
  ==>
  begin
    slots[s].state := SLOT_OUTSTANDING;
    links[FETCH_LINK].buffered := links[FETCH_LINK].buffered - 1;
    links[FETCH_LINK].credits := links[FETCH_LINK].credits + 1;
  end;

  rule "fetch response"
    slots[s].state = SLOT_OUTSTANDING
  ==>
  var q: queue_t;
  begin
    q := slots[s].queue;
    assert queues[q].mode != DISABLED "fetch response for a disabled queue";

    if queues[q].mode = DRAINING then
      cover "fetch returned to a draining queue" true;
      free_slot(s);
    else
      assert !slots[s].stale "fetch from before a disable returned to the new queue";
      assert distance(slots[s].start, queues[q].released) + slots[s].size
             <= distance(queues[q].tail, queues[q].released) "fetch of an unposted descriptor";
      slots[s].state := SLOT_STAGED;
    end;
  end;
end;

-- Fill

ruleset q: queue_t do
  rule "fill"
    queues[q].mode = ENABLED
    & queues[q].cached = 0
    & exists s: slot_t do
        slots[s].state = SLOT_STAGED & slots[s].queue = q & slots[s].sequence = 0
      end
  ==>
  var chosen: slot_t;
  begin
    for s: slot_t do
      if slots[s].state = SLOT_STAGED & slots[s].queue = q & slots[s].sequence = 0 then
        chosen := s;
      end;
    end;
    assert slots[chosen].start = queues[q].head "fill out of ring order";
    assert !slots[chosen].stale "fill from before a disable";

    queues[q].cached := slots[chosen].size;
    queues[q].next := slots[chosen].start;
    free_slot(chosen);

    -- advance the fill sequence
    queues[q].ahead := queues[q].ahead - 1;
    for other: slot_t do
      if slots[other].state != SLOT_FREE & slots[other].queue = q then
        slots[other].sequence := slots[other].sequence - 1;
      end;
    end;
  end;
end;

-- Frames and commands

ruleset q: queue_t do
  rule "frame"
    !walking
    & links[COMMAND_LINK].credits > 0
    & used < ENTRIES
    & !(quiet & q = DRAIN_QUEUE)
  ==>
  begin
    if queues[q].mode = ENABLED & queues[q].cached > 0 then
      -- check the descriptor against the host ring
      assert queues[q].next = queues[q].head "descriptor out of ring order";
      assert distance(queues[q].next, queues[q].released)
             < distance(queues[q].tail, queues[q].released) "unposted descriptor delivered";

      -- take the next completion entry
      alias entry: entries[used] do
        assert isundefined(entry.queue) "completion entry given to two commands";
        entry.acked := false;
        entry.queue := q;
        entry.index := queues[q].next;
        entry.written := false;
        entry.ack_sent := false;
        entry.stale := false;
      end;
      used := used + 1;
      send_command(true);

      -- take the descriptor
      queues[q].cached := queues[q].cached - 1;
      if queues[q].cached = 0 then
        undefine queues[q].next;
      else
        queues[q].next := queues[q].next + 1;
      end;
      queues[q].head := (queues[q].head + 1) % RING;
    else
      send_command(false);
    end;
  end;
end;

-- With one command credit, a buffered deliver command always belongs to
-- the newest entry.
rule "command taken"
  links[COMMAND_LINK].buffered > 0
==>
begin
  if command_deliver then
    assert used > 0 "deliver command without an entry";
    entries[used - 1].written := true;
    entries[used - 1].ack_sent := true;
  end;
  undefine command_deliver;
  links[COMMAND_LINK].buffered := links[COMMAND_LINK].buffered - 1;
  links[COMMAND_LINK].credits := links[COMMAND_LINK].credits + 1;
end;

-- Acknowledgements

ruleset p: position_t do
  rule "acknowledgement"
    p < used & entries[p].ack_sent
  ==>
  begin
    entries[p].ack_sent := false;
    receive_ack((oldest + p) % ENTRIES);
  end;

  rule "acknowledgement sent twice"
    LATE_REPEATED_ACK & p < used & entries[p].ack_sent & isundefined(repeat)
  ==>
  begin
    entries[p].ack_sent := false;
    receive_ack((oldest + p) % ENTRIES);
    repeat := (oldest + p) % ENTRIES;
  end;
end;

rule "repeated acknowledgement"
  !isundefined(repeat)
==>
begin
  receive_ack(repeat);
  undefine repeat;
end;

-- An acknowledgement for a free entry or for one already acknowledged,
-- sent for every such tag at once.
rule "stray acknowledgements"
  true
==>
var p: position_t;
begin
  for tag: entry_t do
    p := (tag + ENTRIES - oldest) % ENTRIES;
    if p >= used | entries[p].acked then
      cover "acknowledgement of an acknowledged entry" p < used;
      receive_ack(tag);
    end;
  end;
end;

-- Release and merge

ruleset count: 1..LINE do
  rule "write-back line"
    links[WRITEBACK_LINK].credits > 0
    & used >= count
    & forall p: position_t do
        p >= count
        | (entries[p].acked
           & entries[p].queue = entries[0].queue
           & entries[p].index = entries[0].index + p
           & entries[p].index / LINE = entries[0].index / LINE)
      end
  ==>
  var q: queue_t;
  begin
    q := entries[0].queue;
    cover "merged write-back line" count > 1;

    for p: position_t do
      if p < count then
        assert entries[p].written "completion released before its data write";
        assert !entries[p].stale | queues[q].mode = DRAINING "completion written into a reused ring";
        assert entries[p].index = queues[q].released "write-back out of ring order";
        queues[q].released := (queues[q].released + 1) % RING;
      end;
    end;

    -- shift the queue up
    for p: position_t do
      if p + count < ENTRIES then
        entries[p] := entries[p + count];
      else
        undefine entries[p];
      end;
    end;
    used := used - count;
    if LATE_REPEATED_ACK then
      oldest := (oldest + count) % ENTRIES;
    end;

    links[WRITEBACK_LINK].credits := links[WRITEBACK_LINK].credits - 1;
    links[WRITEBACK_LINK].buffered := links[WRITEBACK_LINK].buffered + 1;
    check_doorbells(q);
    rotate_ring(q);
  end;
end;

rule "write-back taken"
  links[WRITEBACK_LINK].buffered > 0
==>
begin
  links[WRITEBACK_LINK].buffered := links[WRITEBACK_LINK].buffered - 1;
  links[WRITEBACK_LINK].credits := links[WRITEBACK_LINK].credits + 1;
end;

-- Queue disable and enable

rule "queue disable"
  queues[DRAIN_QUEUE].mode = ENABLED & !quiet
==>
begin
  cover "queue disabled with a fetch outstanding"
    exists s: slot_t do
      (slots[s].state = SLOT_REQUESTED | slots[s].state = SLOT_OUTSTANDING)
      & slots[s].queue = DRAIN_QUEUE
    end;

  -- drop staged lines and mark the rest stale
  for s: slot_t do
    if slots[s].state != SLOT_FREE & slots[s].queue = DRAIN_QUEUE then
      if slots[s].state = SLOT_STAGED then
        free_slot(s);
      else
        slots[s].stale := true;
      end;
    end;
  end;
  for p: position_t do
    if p < used & entries[p].queue = DRAIN_QUEUE then
      entries[p].stale := true;
    end;
  end;

  alias queue: queues[DRAIN_QUEUE] do
    queue.mode := DRAINING;
    queue.cached := 0;
    undefine queue.next;
    undefine queue.tail;
    undefine queue.fetch;
    undefine queue.released_copy;
    undefine queue.ahead;
    undefine queue.head;
  end;
end;

rule "disable response"
  queues[DRAIN_QUEUE].mode = DRAINING
  & !(exists p: position_t do p < used & entries[p].queue = DRAIN_QUEUE end)
  & !(exists s: slot_t do slots[s].state != SLOT_FREE & slots[s].queue = DRAIN_QUEUE end)
==>
begin
  queues[DRAIN_QUEUE].mode := DISABLED;
  undefine queues[DRAIN_QUEUE].released;
end;

rule "queue enable"
  queues[DRAIN_QUEUE].mode = DISABLED & !quiet
==>
begin
  alias queue: queues[DRAIN_QUEUE] do
    queue.mode := ENABLED;
    queue.tail := 0;
    queue.fetch := 0;
    queue.released := 0;
    if OVERRUN_CHECK_COPY then
      queue.released_copy := 0;
    end;
    queue.ahead := 0;
    queue.head := 0;
  end;
  check_doorbells(DRAIN_QUEUE);
end;

rule "queue goes quiet"
  CHECK_PROGRESS & !quiet
==>
begin
  quiet := true;
end;

-- Ownership and order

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
    if slots[s].state != SLOT_FREE then
      q := slots[s].queue;
      if queues[q].mode = ENABLED then
        if slots[s].sequence >= queues[q].ahead | seen[q][slots[s].sequence] then
          return false;
        end;
        seen[q][slots[s].sequence] := true;
      elsif slots[s].state = SLOT_STAGED then
        return false;
      end;
      count[q] := count[q] + 1;
    end;
  end;
  for queue: queue_t do
    if queues[queue].mode = ENABLED & count[queue] != queues[queue].ahead then
      return false;
    end;
  end;
  return true;
end;

invariant "slots of a queue match its lines ahead"
  slot_table_matches();

invariant "credits never over-used"
  forall link: link_t do
    links[link].credits + links[link].buffered + links[link].granted = link_total(link)
  end;

invariant "ring pointers in order"
  forall q: queue_t do
    queues[q].mode != ENABLED
    | (distance(queues[q].head, queues[q].released) <= distance(queues[q].fetch, queues[q].released)
       & distance(queues[q].fetch, queues[q].released) <= distance(queues[q].tail, queues[q].released)
       & (queues[q].cached = 0 | queues[q].next = queues[q].head))
  end;

-- Progress

liveness "busy queue's demand fetch gets a slot"
  !CHECK_PROGRESS | !(quiet & demanding(BUSY_QUEUE));

-- Without reclaim the parked lines would leave the busy queue only the
-- reserved slot, which serves demand fetches and never a prefetch.
liveness "busy queue prefetches past parked lines"
  !CHECK_PROGRESS | !quiet | holds_two_lines(BUSY_QUEUE);

liveness "posted descriptors are delivered"
  !CHECK_PROGRESS | queues[BUSY_QUEUE].head = queues[BUSY_QUEUE].tail;

liveness "in-flight work drains"
  !CHECK_PROGRESS
  | (used = 0
     & links[COMMAND_LINK].buffered = 0
     & forall link: link_t do links[link].credits = link_total(link) end
     & forall s: slot_t do
         slots[s].state = SLOT_FREE
         | (quiet & slots[s].state = SLOT_STAGED & slots[s].queue = DRAIN_QUEUE)
       end);
