-- SIZES
-- One bank row of two ways and one line-table entry per port. Each rule
-- firing is one core_clk cycle. Port 0 is checked in full. The line of the
-- other port only takes and releases references, so that both ways fill and
-- both request paths are busy.
const
  PORTS: 2;
  ADDRESSES: 2;               -- both in the modelled row, each with its own tag
  VERSIONS: 2;
  STARVE_LIMIT: 4;

-- TIMING AND RULE SWITCHES
-- Latencies count from the bank write cycle W. Each is one cycle shorter than
-- in the design (3, 4 and 5), which keeps the run inside five minutes. Only
-- their differences decide the ordering rule. The other values are the
-- design. Changing one reproduces a counterexample listed in the Carbon-TXE
-- specification, section Models.
  RESULT_LATENCY: 2;          -- is_ applied to the line table
  WRITE_LATENCY: 3;           -- vw_ compared against the line table
  ACK_LATENCY: 4;             -- lnk_snp_ack at the pin
  VERSION_WRITE_FIRST: true;  -- vw_ compared before an is_ of the same cycle lands
  BYPASS: true;               -- previous cycle's write forwarded to the loop
  MARK_BOUND: false;          -- vw_ marks the line of a bound frame
  STARVATION_RULE: true;      -- a requester that lost STARVE_LIMIT cycles wins

type
  port_t: 0..PORTS-1;
  address_t: scalarset(ADDRESSES);
  way_t: 0..1;
  version_t: 0..VERSIONS-1;
  count_t: 0..2*PORTS;
  lost_t: 0..STARVE_LIMIT+1;
  result_stage_t: 1..RESULT_LATENCY;
  write_stage_t: 1..WRITE_LATENCY;
  countdown_t: 0..ACK_LATENCY;

  operation_t: enum { SNOOP, ISSUE, RECALL, RELEASE };
  phase_t: enum { IDLE, WANT_ISSUE, ISSUING, AWAIT_RESULT, LIVE,
                  WANT_RECALL, RECALLING, AWAIT_RECALL, BOUND };
  choice_t: enum { WAIT, FILL, BIND, SEND, ALLOCATE };
  choices_t: array [port_t] of choice_t;

  entry_t: record
    shared: boolean;
    tag: address_t;
    version: version_t;
    count: count_t;
  end;

  row_t: array [way_t] of entry_t;

  operation_record_t: record
    valid: boolean;
    kind: operation_t;
    port: port_t;
    address: address_t;
    way: way_t;
  end;

  result_t: record
    valid: boolean;
    recall: boolean;
    way: way_t;
    version: version_t;
  end;

  broadcast_t: record
    valid: boolean;
    address: address_t;       -- the snooped line's tag
    mask: array [way_t] of boolean;
    version: array [way_t] of version_t;
  end;

  release_t: record
    valid: boolean;
    way: way_t;
  end;

  -- held, exposure and doomed are checker state, not design state
  line_t: record
    phase: phase_t;
    address: address_t;
    way: way_t;
    version: version_t;
    filled: boolean;
    stale: boolean;
    reading: boolean;
    held: way_t;              -- way referenced since the issue write
    exposure: countdown_t;    -- cycles to the ack of a snoop that may have made the data old
    doomed: boolean;          -- that ack has left the pin
  end;

var
  row: row_t;
  read_stage: operation_record_t;
  write_stage: operation_record_t;
  sampled: row_t;             -- memory output for the write stage
  bypass: boolean;
  result_pipe: array [port_t] of array [result_stage_t] of result_t;
  write_pipe: array [write_stage_t] of broadcast_t;
  issue_lost: lost_t;
  release_lost: lost_t;
  release_queue: array [port_t] of release_t;
  line: array [port_t] of line_t;

-- HELPERS
function checked(p: port_t): boolean;
begin
  return p = 0;
end;

function holding(phase: phase_t): boolean;
begin
  return phase = AWAIT_RESULT | phase = LIVE | phase = WANT_RECALL |
         phase = RECALLING | phase = AWAIT_RECALL | phase = BOUND;
end;

function known(phase: phase_t): boolean;
begin
  return phase = LIVE | phase = WANT_RECALL | phase = RECALLING |
         phase = AWAIT_RECALL | phase = BOUND;
end;

procedure clear_result(var r: result_t);
begin
  undefine r;
  r.valid := false;
end;

procedure clear_broadcast(var b: broadcast_t);
begin
  undefine b;
  b.valid := false;
end;

procedure clear_operation(var o: operation_record_t);
begin
  undefine o;
  o.valid := false;
end;

procedure clear_line(var l: line_t);
begin
  undefine l;
  l.phase := IDLE;
end;

procedure apply_result(p: port_t; var l: line_t; r: result_t);
begin
  if r.valid & !checked(p) then
    if l.phase != AWAIT_RESULT then
      error "issue result for a line not waiting";
    end;
    l.way := r.way;
    l.phase := LIVE;
  elsif r.valid then
    if r.recall then
      if l.phase != AWAIT_RECALL then
        error "recall result for a line not in recall";
      end;
      l.version := r.version;
      l.stale := false;
      l.filled := false;
      l.phase := LIVE;
    else
      if l.phase != AWAIT_RESULT then
        error "issue result for a line not waiting";
      end;
      l.way := r.way;
      l.version := r.version;
      l.filled := false;
      l.stale := false;
      l.phase := LIVE;
    end;
  end;
end;

procedure apply_write(p: port_t; var l: line_t; b: broadcast_t);
begin
  if b.valid & checked(p) & known(l.phase) & (l.phase != BOUND | MARK_BOUND) then
    if b.mask[l.way] then
      if l.address != b.address then
        l.version := b.version[l.way];
      elsif l.version != b.version[l.way] then
        l.stale := true;
      end;
    end;
  end;
end;

-- START
startstate
begin
  for w: way_t do
    row[w].shared := false;
    undefine row[w].tag;
    row[w].version := 0;
    row[w].count := 0;
  end;
  clear_operation(read_stage);
  clear_operation(write_stage);
  undefine sampled;
  undefine bypass;
  for p: port_t do
    for i: result_stage_t do
      clear_result(result_pipe[p][i]);
    end;
    release_queue[p].valid := false;
    undefine release_queue[p].way;
    clear_line(line[p]);
  end;
  for i: write_stage_t do
    clear_broadcast(write_pipe[i]);
  end;
  issue_lost := 0;
  release_lost := 0;
end;

-- ONE CYCLE
-- A snoop may wait at the head of the snoop queue in any cycle, so the queue
-- itself is not modelled.
procedure cycle(snooping: boolean; snooped: address_t; choice: choices_t; allocated: address_t);
var
  next: array [port_t] of line_t;
  result_new: array [port_t] of result_t;
  broadcast_new: broadcast_t;
  exposed_now: array [port_t] of boolean;
  released_new: array [port_t] of release_t;
  source: row_t;
  updated: row_t;
  w: way_t;
  chosen: boolean;
  changed: boolean;
  grant: operation_record_t;
  issue_request: boolean;
  release_request: boolean;
  found: boolean;
begin
  -- ACK AT THE PIN
  for p: port_t do
    if !isundefined(line[p].exposure) then
      if line[p].exposure = 0 then
        line[p].doomed := true;
        undefine line[p].exposure;
      end;
    end;
  end;

  -- LINE TABLE
  -- Fill, binding and send act on the registered entry. is_ and vw_ at the
  -- partition input registers update it for the next cycle.
  for p: port_t do
    next[p] := line[p];
    released_new[p] := release_queue[p];
    exposed_now[p] := false;

    switch choice[p]
    case FILL:
      next[p].filled := true;
      next[p].reading := false;
    case BIND:
      if line[p].doomed then
        error "line bound after the acknowledge of a snoop that it missed";
      end;
      next[p].phase := BOUND;
    case SEND:
      released_new[p].valid := true;
      released_new[p].way := line[p].held;
      clear_line(next[p]);
    case ALLOCATE:
      clear_line(next[p]);
      next[p].phase := WANT_ISSUE;
      next[p].address := allocated;
      if checked(p) then
        next[p].filled := false;
        next[p].stale := false;
        next[p].reading := false;
        next[p].doomed := false;
      end;
    end;

    if VERSION_WRITE_FIRST then
      apply_write(p, next[p], write_pipe[WRITE_LATENCY]);
      apply_result(p, next[p], result_pipe[p][RESULT_LATENCY]);
    else
      apply_result(p, next[p], result_pipe[p][RESULT_LATENCY]);
      apply_write(p, next[p], write_pipe[WRITE_LATENCY]);
    end;

    if checked(p) & next[p].phase = LIVE then
      if next[p].stale & next[p].filled then
        next[p].phase := WANT_RECALL;
      end;
    end;
    if checked(p) & next[p].phase = BOUND then
      if next[p].stale then
        error "line of a bound frame sent to recall";
      end;
    end;
  end;

  -- BANK WRITE STAGE
  for p: port_t do
    clear_result(result_new[p]);
  end;
  clear_broadcast(broadcast_new);
  if write_stage.valid then
    if BYPASS & bypass then
      source := row;
    else
      source := sampled;
    end;
    updated := source;

    switch write_stage.kind
    case SNOOP:
      changed := false;
      for v: way_t do
        broadcast_new.mask[v] := false;
        if source[v].count != 0 then
          if source[v].shared | source[v].tag = write_stage.address then
            updated[v].version := (source[v].version + 1) % VERSIONS;
            broadcast_new.mask[v] := true;
            broadcast_new.version[v] := updated[v].version;
            changed := true;
          end;
        end;
      end;
      broadcast_new.valid := changed;
      broadcast_new.address := write_stage.address;
      if !changed then
        clear_broadcast(broadcast_new);
      end;

      -- lines whose read went out before this write may hold the old data
      for p: port_t do
        if checked(p) & holding(line[p].phase) & line[p].phase != BOUND & !line[p].doomed then
          if line[p].address = write_stage.address & isundefined(line[p].exposure) then
            exposed_now[p] := true;
          end;
        end;
      end;

    case ISSUE:
      chosen := false;
      for v: way_t do
        if !chosen & source[v].count != 0 & !source[v].shared then
          if source[v].tag = write_stage.address then
            w := v;
            chosen := true;
            updated[v].count := source[v].count + 1;
          end;
        end;
      end;
      for v: way_t do
        if !chosen & source[v].count = 0 then
          w := v;
          chosen := true;
          updated[v].shared := false;
          updated[v].tag := write_stage.address;
          updated[v].count := 1;
        end;
      end;
      for v: way_t do
        if !chosen & source[v].shared then
          w := v;
          chosen := true;
          updated[v].count := source[v].count + 1;
        end;
      end;
      if !chosen then
        w := 0;
        updated[0].shared := true;
        updated[0].count := source[0].count + 1;
      end;

      result_new[write_stage.port].valid := true;
      result_new[write_stage.port].recall := false;
      result_new[write_stage.port].way := w;
      result_new[write_stage.port].version := updated[w].version;
      next[write_stage.port].phase := AWAIT_RESULT;
      next[write_stage.port].held := w;
      if checked(write_stage.port) then
        next[write_stage.port].reading := true;
        undefine next[write_stage.port].exposure;
        next[write_stage.port].doomed := false;
      else
        undefine result_new[write_stage.port].version;
      end;

    case RECALL:
      result_new[write_stage.port].valid := true;
      result_new[write_stage.port].recall := true;
      undefine result_new[write_stage.port].way;
      result_new[write_stage.port].version := source[write_stage.way].version;
      next[write_stage.port].phase := AWAIT_RECALL;
      next[write_stage.port].reading := true;
      undefine next[write_stage.port].exposure;
      next[write_stage.port].doomed := false;

    case RELEASE:
      w := write_stage.way;
      if source[w].count = 0 then
        error "release of a free way";
      end;
      updated[w].count := source[w].count - 1;
      if updated[w].count = 0 then
        updated[w].shared := false;
        undefine updated[w].tag;
      end;
    end;
  end;

  -- BANK READ STAGE
  -- The read and the previous operation's write share a clock edge, so the
  -- read returns the row from before that write.
  if read_stage.valid then
    sampled := row;
    bypass := write_stage.valid & write_stage.kind != RECALL;
  else
    undefine sampled;
    undefine bypass;
  end;
  if write_stage.valid & write_stage.kind != RECALL then
    row := updated;
  end;
  write_stage := read_stage;

  -- ARBITRATION
  -- Snoops first. A requester that has lost STARVE_LIMIT cycles in a row
  -- wins, issue before release.
  issue_request := false;
  for p: port_t do
    if line[p].phase = WANT_ISSUE | line[p].phase = WANT_RECALL then
      issue_request := true;
    end;
  end;
  release_request := exists p: port_t do release_queue[p].valid end;
  clear_operation(grant);

  if issue_request & ((STARVATION_RULE & issue_lost >= STARVE_LIMIT) |
                      (!snooping & !(STARVATION_RULE & release_request & release_lost >= STARVE_LIMIT))) then
    found := false;
    for p: port_t do
      if !found & line[p].phase = WANT_RECALL then
        grant.valid := true;
        grant.kind := RECALL;
        grant.port := p;
        grant.address := line[p].address;
        grant.way := line[p].way;
        next[p].phase := RECALLING;
        found := true;
      end;
    end;
    for p: port_t do
      if !found & line[p].phase = WANT_ISSUE then
        grant.valid := true;
        grant.kind := ISSUE;
        grant.port := p;
        grant.address := line[p].address;
        next[p].phase := ISSUING;
        found := true;
      end;
    end;
  elsif release_request & ((STARVATION_RULE & release_lost >= STARVE_LIMIT) | !snooping) then
    found := false;
    for p: port_t do
      if !found & release_queue[p].valid then
        grant.valid := true;
        grant.kind := RELEASE;
        grant.port := p;
        grant.way := release_queue[p].way;
        released_new[p].valid := false;
        undefine released_new[p].way;
        found := true;
      end;
    end;
  elsif snooping then
    grant.valid := true;
    grant.kind := SNOOP;
    grant.address := snooped;
  end;

  if issue_request & !(grant.valid & (grant.kind = ISSUE | grant.kind = RECALL)) then
    issue_lost := issue_lost + 1;
  else
    issue_lost := 0;
  end;
  if release_request & !(grant.valid & grant.kind = RELEASE) then
    release_lost := release_lost + 1;
  else
    release_lost := 0;
  end;
  read_stage := grant;

  -- RESULT AND BROADCAST REGISTERS
  -- Stage k holds what the bank wrote in cycle W during cycle W + k.
  for p: port_t do
    for i: result_stage_t do
      if i < RESULT_LATENCY then
        result_pipe[p][RESULT_LATENCY+1-i] := result_pipe[p][RESULT_LATENCY-i];
      end;
    end;
    result_pipe[p][1] := result_new[p];
  end;
  for i: write_stage_t do
    if i < WRITE_LATENCY then
      write_pipe[WRITE_LATENCY+1-i] := write_pipe[WRITE_LATENCY-i];
    end;
  end;
  write_pipe[1] := broadcast_new;

  -- LINES AND ACK COUNTDOWN
  for p: port_t do
    if !isundefined(next[p].exposure) then
      next[p].exposure := next[p].exposure - 1;
    end;
    if exposed_now[p] & next[p].phase != IDLE & isundefined(next[p].exposure) then
      next[p].exposure := ACK_LATENCY - 1;
    end;
    line[p] := next[p];
    release_queue[p] := released_new[p];
  end;
end;

-- INPUTS
-- A choice that does not apply to the line's registered state is not offered.
function offered(p: port_t; c: choice_t): boolean;
begin
  switch c
  case WAIT:
    return true;
  case FILL:
    return checked(p) & line[p].phase = LIVE & line[p].reading;
  case BIND:
    return checked(p) & line[p].phase = LIVE & line[p].filled & !line[p].stale;
  case SEND:
    return (line[p].phase = BOUND | (!checked(p) & line[p].phase = LIVE)) & !release_queue[p].valid;
  case ALLOCATE:
    return line[p].phase = IDLE;
  end;
  return false;
end;

function offered_all(first: choice_t; second: choice_t): boolean;
begin
  return forall p: port_t do offered(p, p = 0 ? first : second) end &
         (PORTS > 1 | second = WAIT);
end;

ruleset first: choice_t; second: choice_t; allocated: address_t do
  rule "cycle without snoop"
    offered_all(first, second)
  ==>
  var
    choice: choices_t;
  begin
    for p: port_t do
      choice[p] := p = 0 ? first : second;
    end;
    cycle(false, allocated, choice, allocated);
  end;

  ruleset snooped: address_t do
    rule "cycle with snoop"
      offered_all(first, second)
    ==>
    var
      choice: choices_t;
    begin
      for p: port_t do
        choice[p] := p = 0 ? first : second;
      end;
      cycle(true, snooped, choice, allocated);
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
    if holding(line[p].phase) & line[p].held = w then
      n := n + 1;
    end;
    if release_queue[p].valid & release_queue[p].way = w then
      n := n + 1;
    end;
  end;
  if read_stage.valid & read_stage.kind = RELEASE & read_stage.way = w then
    n := n + 1;
  end;
  if write_stage.valid & write_stage.kind = RELEASE & write_stage.way = w then
    n := n + 1;
  end;
  return n;
end;

invariant "reference count"
  forall w: way_t do row[w].count = references(w) end;

invariant "every referenced way covers its line"
  forall p: port_t do
    !holding(line[p].phase) |
    (row[line[p].held].count != 0 &
     (row[line[p].held].shared | row[line[p].held].tag = line[p].address))
  end;

invariant "recorded way is the referenced way"
  forall p: port_t do
    !known(line[p].phase) | line[p].way = line[p].held
  end;

invariant "no requester waits past its limit"
  issue_lost <= STARVE_LIMIT & release_lost <= STARVE_LIMIT + 1;

cover "the loop forwards the previous write"
  write_stage.valid & bypass;

cover "a request wins by the starvation rule"
  issue_lost = STARVE_LIMIT | release_lost = STARVE_LIMIT;

cover "a line waits for its recall result"
  line[0].phase = AWAIT_RECALL;

cover "a bound line sees a version write"
  line[0].phase = BOUND & write_pipe[WRITE_LATENCY].valid;
