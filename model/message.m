-- SIZES
-- Two ports of two lines each did not finish in five minutes, so the model
-- is checked at two sizes. Two ports of one line each meet in a set of one
-- way, which they must share. One port with frames of two lines
-- (FRAME_SIZE) uses a set of two ways.
const
  FRAME_SIZE: false;
  HOME_WRITES: true;
  PORTS: FRAME_SIZE ? 1 : 2;
  LINES: FRAME_SIZE ? 2 : 1;  -- line-table entries per port
  FRAME_LINES: LINES;
  SLOTS: LINES + 1;           -- payload slots per port
  WAYS: FRAME_SIZE ? 2 : 1;
  ADDRESSES: WAYS + 1;        -- one version-table set, each address with its own tag
  CREDITS: 1;                 -- announce credits per port
  CHANNEL: LINES + 1;         -- is_ and vw_ messages in flight per port

-- RULE SWITCHES
-- Every switch is false in the checked model. Setting one reproduces a
-- counterexample listed in the Carbon-TXE specification, section Models.
  SPLIT_RESULTS: false;       -- vw_ may overtake is_ on the way to a port
  ALLOCATION_WAITS: false;    -- a new line waits for a free way instead of sharing
  BIND_PER_LINE: false;       -- lines are checked one at a time at the head
  ABORT_SKIPS_RECALL: false;  -- an aborted line does not wait for its recall result
  RECALL_UNFILLED: false;     -- a stale line is recalled before its fill lands
  EARLY_FILL: false;          -- a fill may reach the line table before its is_
  ACK_AT_BANK: false;         -- the snoop is acknowledged before the ports mark

type
  port_t: scalarset(PORTS);
  address_t: scalarset(ADDRESSES);
  slot_t: 0..SLOTS-1;
  way_t: 0..WAYS-1;
  count_t: 0..PORTS*LINES;
  line_index_t: 0..LINES-1;
  line_count_t: 0..LINES;
  queue_index_t: 0..CREDITS-1;
  queue_count_t: 0..CREDITS;
  frame_index_t: 0..FRAME_LINES-1;
  frame_length_t: 1..FRAME_LINES;
  progress_t: 0..FRAME_LINES;
  channel_index_t: 0..CHANNEL-1;
  channel_count_t: 0..CHANNEL;
  descriptor_t: 0..CREDITS+LINES;

  slot_state_t: enum { FREE, HELD, DRAINING };
  message_kind_t: enum { ISSUE_RESULT, RECALL_RESULT, VERSION_WRITE };

  way_entry_t: record
    shared: boolean;
    tag: address_t;
    count: count_t;
  end;

  line_t: record
    address: address_t;
    slot: slot_t;
    last: boolean;
    issued: boolean;
    known: boolean;
    way: way_t;
    filled: boolean;
    stale: boolean;
    recall: boolean;
    commit: boolean;
    descriptor: descriptor_t; -- descriptors ahead of this one
    index: frame_index_t;
  end;

  announce_t: record
    length: frame_length_t;
    address: array [frame_index_t] of address_t;
    split: progress_t;
    commit: boolean;
    descriptor: descriptor_t;
  end;

  message_t: record
    kind: message_kind_t;
    slot: slot_t;
    way: way_t;
    mask: array [way_t] of boolean;
    address: address_t;       -- the snooped line's tag, in a version write
  end;

  -- pending and old describe the data that the slot holds or will hold
  slot_record_t: record
    state: slot_state_t;
    address: address_t;
    reading: boolean;         -- a link read is outstanding on this tag
    pending: boolean;         -- may be older than the snoop in flight
    old: boolean;             -- may be older than an acknowledged snoop
  end;

  port_record_t: record
    credits: queue_count_t;
    queue: array [queue_index_t] of announce_t;
    queued: queue_count_t;
    line: array [line_index_t] of line_t;
    lines: line_count_t;
    slot: array [slot_t] of slot_record_t;
    channel: array [channel_index_t] of message_t;
    messages: channel_count_t;
    descriptors: descriptor_t;
    progress: progress_t;     -- lines of the oldest descriptor gone
    open: boolean;            -- the MAC is inside a frame
  end;

var
  table: array [way_t] of way_entry_t;
  port: array [port_t] of port_record_t;
  snooping: boolean;          -- a snoop is between its bank operation and its acknowledge
  waiting: array [port_t] of boolean;

-- HELPERS
procedure shift_lines(p: port_t);
begin
  for i: line_index_t do
    if i < LINES-1 then
      port[p].line[i] := port[p].line[i+1];
    end;
  end;
  undefine port[p].line[LINES-1];
  port[p].lines := port[p].lines - 1;
end;

procedure release(w: way_t);
begin
  if table[w].count = 0 then
    error "release of a free way";
  end;
  table[w].count := table[w].count - 1;
  if table[w].count = 0 then
    table[w].shared := false;
    undefine table[w].tag;
  end;
end;

-- The head line leaves the table, to the MAC or dropped.
procedure leave(p: port_t);
var
  entry: line_t;
begin
  entry := port[p].line[0];
  if entry.descriptor != 0 | entry.index != port[p].progress then
    error "line leaves out of descriptor order";
  end;
  shift_lines(p);
  if entry.last then
    port[p].progress := 0;
    port[p].descriptors := port[p].descriptors - 1;
    for i: line_index_t do
      if i < port[p].lines then
        port[p].line[i].descriptor := port[p].line[i].descriptor - 1;
      end;
    end;
    for q: queue_index_t do
      if q < port[p].queued then
        port[p].queue[q].descriptor := port[p].queue[q].descriptor - 1;
      end;
    end;
  else
    port[p].progress := port[p].progress + 1;
  end;
end;

procedure push_message(p: port_t; m: message_t);
begin
  assert port[p].messages < CHANNEL "result channel overflow";
  port[p].channel[port[p].messages] := m;
  port[p].messages := port[p].messages + 1;
end;

procedure pop_message(p: port_t; k: channel_index_t);
begin
  for i: channel_index_t do
    if i >= k & i < CHANNEL-1 then
      port[p].channel[i] := port[p].channel[i+1];
    end;
  end;
  undefine port[p].channel[CHANNEL-1];
  port[p].messages := port[p].messages - 1;
end;

procedure send_read(p: port_t; s: slot_t);
begin
  if port[p].slot[s].reading then
    error "second read outstanding on one tag";
  end;
  port[p].slot[s].reading := true;
  port[p].slot[s].pending := false;
  port[p].slot[s].old := false;
end;

procedure free_slot(p: port_t; s: slot_t);
begin
  port[p].slot[s].state := FREE;
  if !port[p].slot[s].reading then
    undefine port[p].slot[s].address;
    undefine port[p].slot[s].pending;
    undefine port[p].slot[s].old;
  end;
end;

-- Acknowledge: data still older than the snoop's write becomes old.
procedure acknowledge();
begin
  for p: port_t do
    for s: slot_t do
      if !isundefined(port[p].slot[s].pending) then
        if port[p].slot[s].pending then
          port[p].slot[s].old := true;
          port[p].slot[s].pending := false;
        end;
      end;
    end;
    waiting[p] := false;
  end;
  snooping := false;
end;

-- The frame at the head ends at the first line with last set.
function head_frame_end(p: port_t): line_count_t;
begin
  for i: line_index_t do
    if i < port[p].lines & port[p].line[i].last then
      return i + 1;
    end;
  end;
  return 0;
end;

function line_ready(entry: line_t): boolean;
begin
  return entry.known & entry.filled & !entry.stale & !entry.recall;
end;

function recall_wanted(entry: line_t): boolean;
begin
  return entry.known & entry.stale & !entry.recall & (entry.filled | RECALL_UNFILLED);
end;

-- A fill reaches the line table only after the result of its read.
function result_seen(p: port_t; s: slot_t): boolean;
begin
  if port[p].slot[s].state != HELD then
    return true;
  end;
  for i: line_index_t do
    if i < port[p].lines & port[p].line[i].slot = s then
      return port[p].line[i].known & !port[p].line[i].recall;
    end;
  end;
  return true;
end;

-- START
startstate
begin
  for w: way_t do
    table[w].shared := false;
    undefine table[w].tag;
    table[w].count := 0;
  end;
  for p: port_t do
    port[p].credits := CREDITS;
    undefine port[p].queue;
    port[p].queued := 0;
    undefine port[p].line;
    port[p].lines := 0;
    for s: slot_t do
      port[p].slot[s].state := FREE;
      undefine port[p].slot[s].address;
      port[p].slot[s].reading := false;
      undefine port[p].slot[s].pending;
      undefine port[p].slot[s].old;
    end;
    undefine port[p].channel;
    port[p].messages := 0;
    port[p].descriptors := 0;
    port[p].progress := 0;
    port[p].open := false;
    waiting[p] := false;
  end;
  snooping := false;
end;

-- SCHEDULER
-- The decision travels with its announce here. Decision bits are therefore
-- not modelled; only a port reset can disturb their pairing.
procedure announce(p: port_t; length: frame_length_t; first: address_t; second: address_t; commit: boolean);
var
  entry: announce_t;
begin
  port[p].credits := port[p].credits - 1;
  if port[p].queued = CREDITS then
    error "announce without a free descriptor entry";
  end;

  undefine entry;
  entry.length := length;
  entry.address[0] := first;
  if length > 1 then
    entry.address[1] := second;
  end;
  entry.split := 0;
  entry.commit := commit;
  entry.descriptor := port[p].descriptors;
  port[p].descriptors := port[p].descriptors + 1;
  port[p].queue[port[p].queued] := entry;
  port[p].queued := port[p].queued + 1;
end;

ruleset p: port_t; a: address_t; commit: boolean do
  rule "announce one line"
    port[p].credits > 0
  ==>
  begin
    announce(p, 1, a, a, commit);
  end;
end;

ruleset p: port_t; a: address_t; b: address_t; commit: boolean do
  rule "announce two lines"
    FRAME_LINES > 1 & port[p].credits > 0 & a != b
  ==>
  begin
    announce(p, 2, a, b, commit);
  end;
end;

-- PARTITION
ruleset p: port_t do
  rule "split"
    port[p].queued > 0 & port[p].lines < LINES &
    exists s: slot_t do port[p].slot[s].state = FREE end
  ==>
  var
    s: slot_t;
    found: boolean;
    k: progress_t;
    entry: line_t;
  begin
    found := false;
    for t: slot_t do
      if !found & port[p].slot[t].state = FREE then
        s := t;
        found := true;
      end;
    end;

    k := port[p].queue[0].split;
    undefine entry;
    entry.address := port[p].queue[0].address[k];
    entry.slot := s;
    entry.last := k = port[p].queue[0].length - 1;
    entry.issued := false;
    entry.known := false;
    entry.filled := false;
    entry.stale := false;
    entry.recall := false;
    entry.commit := port[p].queue[0].commit;
    entry.descriptor := port[p].queue[0].descriptor;
    entry.index := k;
    port[p].line[port[p].lines] := entry;
    port[p].lines := port[p].lines + 1;

    port[p].slot[s].state := HELD;
    port[p].slot[s].address := entry.address;
    port[p].slot[s].pending := false;
    port[p].slot[s].old := false;

    -- dcr_pulse once the whole announce is in the line table
    port[p].queue[0].split := k + 1;
    if k + 1 = port[p].queue[0].length then
      for q: queue_index_t do
        if q < CREDITS-1 then
          port[p].queue[q] := port[p].queue[q+1];
        end;
      end;
      undefine port[p].queue[CREDITS-1];
      port[p].queued := port[p].queued - 1;
      port[p].credits := port[p].credits + 1;
    end;
  end;

  -- is_ and vw_ share one ordered path per port
  ruleset k: channel_index_t do
    rule "apply result"
      k < port[p].messages &
      (k = 0 |
       (SPLIT_RESULTS &
        forall j: channel_index_t do
          j >= k | ((port[p].channel[j].kind = VERSION_WRITE) != (port[p].channel[k].kind = VERSION_WRITE))
        end))
    ==>
    var
      m: message_t;
      found: boolean;
      open_frame: boolean;
      hit: boolean;
    begin
      m := port[p].channel[k];
      pop_message(p, k);
      found := false;

      switch m.kind
      case ISSUE_RESULT:
        for i: line_index_t do
          if !found & i < port[p].lines & port[p].line[i].slot = m.slot &
             port[p].line[i].issued & !port[p].line[i].known then
            port[p].line[i].known := true;
            port[p].line[i].way := m.way;
            found := true;
          end;
        end;
        if !found then
          error "issue result for no line waiting";
        end;

      case RECALL_RESULT:
        for i: line_index_t do
          if !found & i < port[p].lines & port[p].line[i].slot = m.slot & port[p].line[i].recall then
            port[p].line[i].stale := false;
            port[p].line[i].filled := false;
            port[p].line[i].recall := false;
            found := true;
          end;
        end;
        if !found then
          error "recall result for no line in recall";
        end;

      case VERSION_WRITE:
        open_frame := port[p].open;
        for i: line_index_t do
          if i < port[p].lines then
            hit := port[p].line[i].known;
            if hit then
              hit := m.mask[port[p].line[i].way] & port[p].line[i].address = m.address;
            end;
            if hit & open_frame & BIND_PER_LINE then
              error "line of a frame already on the MAC made stale";
            end;
            if hit then
              port[p].line[i].stale := true;
            end;
            if port[p].line[i].last then
              open_frame := false;
            end;
          end;
        end;

        if !ACK_AT_BANK then
          if !snooping | !waiting[p] then
            error "version write for no snoop";
          end;
          waiting[p] := false;
          if forall q: port_t do !waiting[q] end then
            acknowledge();
          end;
        end;
      end;
    end;
  end;

  -- The binding point and the send of the whole frame are one step here.
  -- Snoops after the binding point are therefore not seen by the frame.
  rule "send head frame"
    !BIND_PER_LINE & port[p].lines > 0 & port[p].line[0].commit &
    head_frame_end(p) > 0 &
    forall i: line_index_t do
      i >= head_frame_end(p) | line_ready(port[p].line[i])
    end
  ==>
  var
    entry: line_t;
    length: line_count_t;
  begin
    length := head_frame_end(p);
    for i: line_index_t do
      if i < length then
        entry := port[p].line[0];
        if port[p].slot[entry.slot].old then
          error "line sent with data older than an acknowledged snoop";
        end;
        if port[p].slot[entry.slot].reading then
          error "line sent with a read outstanding";
        end;
        release(entry.way);
        free_slot(p, entry.slot);
        leave(p);
      end;
    end;
  end;

  rule "send head line"
    BIND_PER_LINE & port[p].lines > 0 & port[p].line[0].commit &
    line_ready(port[p].line[0])
  ==>
  var
    entry: line_t;
  begin
    entry := port[p].line[0];
    if port[p].slot[entry.slot].old then
      error "line sent with data older than an acknowledged snoop";
    end;
    port[p].open := !entry.last;
    release(entry.way);
    free_slot(p, entry.slot);
    leave(p);
  end;

  rule "abort head line"
    port[p].lines > 0 & !port[p].line[0].commit &
    !(port[p].line[0].issued & !port[p].line[0].known) &
    !(port[p].line[0].recall & !ABORT_SKIPS_RECALL)
  ==>
  var
    entry: line_t;
  begin
    entry := port[p].line[0];
    if entry.known then
      release(entry.way);
    end;
    if entry.filled | !entry.issued then
      free_slot(p, entry.slot);
    else
      port[p].slot[entry.slot].state := DRAINING;
      undefine port[p].slot[entry.slot].address;
      undefine port[p].slot[entry.slot].pending;
      undefine port[p].slot[entry.slot].old;
    end;
    leave(p);
  end;
end;

-- VERSION TABLE AND ISSUE
-- The partition's request and its bank operation are one step here, so the
-- issue, recall and release queues at the top are not modelled.
ruleset p: port_t do
  rule "issue operation"
    port[p].messages < CHANNEL &
    exists i: line_index_t do
      i < port[p].lines & !port[p].line[i].issued &
      (forall j: line_index_t do j >= i | port[p].line[j].issued end) &
      (!ALLOCATION_WAITS |
       exists w: way_t do
         table[w].count = 0 | (!table[w].shared & table[w].tag = port[p].line[i].address)
       end)
    end
  ==>
  var
    i: line_index_t;
    found: boolean;
    a: address_t;
    w: way_t;
    chosen: boolean;
    m: message_t;
  begin
    found := false;
    for j: line_index_t do
      if !found & j < port[p].lines & !port[p].line[j].issued then
        i := j;
        found := true;
      end;
    end;
    port[p].line[i].issued := true;
    a := port[p].line[i].address;

    -- way choice: own tag, free, shared, then share way 0
    chosen := false;
    for v: way_t do
      if !chosen & table[v].count != 0 & !table[v].shared & table[v].tag = a then
        w := v;
        chosen := true;
        table[v].count := table[v].count + 1;
      end;
    end;
    for v: way_t do
      if !chosen & table[v].count = 0 then
        w := v;
        chosen := true;
        table[v].shared := false;
        table[v].tag := a;
        table[v].count := 1;
      end;
    end;
    for v: way_t do
      if !chosen & table[v].shared then
        w := v;
        chosen := true;
        table[v].count := table[v].count + 1;
      end;
    end;
    if !chosen then
      w := 0;
      table[0].shared := true;
      table[0].count := table[0].count + 1;
    end;

    undefine m;
    m.kind := ISSUE_RESULT;
    m.slot := port[p].line[i].slot;
    m.way := w;
    push_message(p, m);
    send_read(p, port[p].line[i].slot);
  end;

  rule "recall operation"
    port[p].messages < CHANNEL &
    exists i: line_index_t do i < port[p].lines & recall_wanted(port[p].line[i]) end
  ==>
  var
    i: line_index_t;
    found: boolean;
    m: message_t;
  begin
    found := false;
    for j: line_index_t do
      if !found & j < port[p].lines & recall_wanted(port[p].line[j]) then
        i := j;
        found := true;
      end;
    end;
    port[p].line[i].recall := true;
    if table[port[p].line[i].way].count = 0 then
      error "recall of a free way";
    end;

    undefine m;
    m.kind := RECALL_RESULT;
    m.slot := port[p].line[i].slot;
    push_message(p, m);
    send_read(p, port[p].line[i].slot);
  end;
end;

-- HOME AND LINK
-- A home write and the bank operation of its snoop are one step. Every copy
-- of the line that is read or outstanding may now hold the old data.
ruleset a: address_t do
  rule "home write and snoop"
    HOME_WRITES & !snooping &
    forall p: port_t do port[p].messages < CHANNEL end
  ==>
  var
    m: message_t;
    changed: boolean;
  begin
    for p: port_t do
      for s: slot_t do
        if !isundefined(port[p].slot[s].address) then
          if port[p].slot[s].address = a then
            port[p].slot[s].pending := true;
          end;
        end;
      end;
    end;

    undefine m;
    m.kind := VERSION_WRITE;
    m.address := a;
    changed := false;
    for w: way_t do
      m.mask[w] := table[w].count != 0 & (table[w].shared | table[w].tag = a);
      changed := changed | m.mask[w];
    end;

    snooping := true;
    for p: port_t do
      if changed then
        push_message(p, m);
        waiting[p] := !ACK_AT_BANK;
      end;
    end;
    if !changed | ACK_AT_BANK then
      acknowledge();
    end;
  end;
end;

ruleset p: port_t; s: slot_t do
  rule "fill"
    port[p].slot[s].reading & (EARLY_FILL | result_seen(p, s))
  ==>
  var
    found: boolean;
  begin
    port[p].slot[s].reading := false;
    switch port[p].slot[s].state
    case FREE:
      error "fill for a free slot";
    case DRAINING:
      free_slot(p, s);
    case HELD:
      found := false;
      for i: line_index_t do
        if !found & i < port[p].lines & port[p].line[i].slot = s then
          if port[p].line[i].recall then
            error "fill for a line still waiting for its recall result";
          end;
          port[p].line[i].filled := true;
          found := true;
        end;
      end;
    end;
  end;
end;

-- PROPERTIES
function references(w: way_t): count_t;
var
  n: count_t;
begin
  n := 0;
  for p: port_t do
    for i: line_index_t do
      if i < port[p].lines & port[p].line[i].known & port[p].line[i].way = w then
        n := n + 1;
      end;
    end;
    for k: channel_index_t do
      if k < port[p].messages & port[p].channel[k].kind = ISSUE_RESULT & port[p].channel[k].way = w then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function covers(w: way_t; a: address_t): boolean;
begin
  return table[w].count != 0 & (table[w].shared | table[w].tag = a);
end;

invariant "reference count"
  forall w: way_t do table[w].count = references(w) end;

invariant "every referenced way covers its line"
  forall p: port_t do
    forall i: line_index_t do
      i >= port[p].lines | !port[p].line[i].known |
      covers(port[p].line[i].way, port[p].line[i].address)
    end
  end;

liveness "every port drains"
  !snooping &
  forall p: port_t do
    port[p].lines = 0 & port[p].queued = 0 &
    port[p].messages = 0 &
    forall s: slot_t do port[p].slot[s].state = FREE & !port[p].slot[s].reading end
  end;

cover "a way is shared"
  FRAME_SIZE | exists w: way_t do table[w].shared end;

cover "two lines hold one way"
  exists w: way_t do table[w].count >= 2 & !table[w].shared end;

cover "a slot drains"
  exists p: port_t do exists s: slot_t do port[p].slot[s].state = DRAINING end end;

cover "a line waits for its recall"
  exists p: port_t do exists i: line_index_t do i < port[p].lines & port[p].line[i].recall end end;
