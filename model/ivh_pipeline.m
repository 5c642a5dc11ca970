const
  AGENTS: 1;                             -- ingress queues
  QUEUES: 1;                             -- replay queues
  INGRESS_DEPTH: 2;
  LINK_DEPTH: 2;                         -- head and next of the inbound operations
  SRAM_SIZE: 2;                          -- replay SRAM entries, and credits, per queue
  TABLE_SIZE: 1;
  RESPONSE_CREDITS: 1;
  OPS: 3;                                -- operations alive at once
  WINDOW: 1;                             -- PRESP_WINDOW, 8 in the hub
  RETRY_STEP: 2;
  COUNT_MAX: 4;                          -- retry count held here, 15 in the hub
  AGE_STEP: 2;                           -- at least 32 in the hub
  WATCHED: 0;                            -- requester whose wait is bounded
  WAIT_LIMIT: 9;

  -- Rules under check. model.mk also builds copies with one of them false,
  -- each of which must fail.
  CREDIT_AT_GRANT: true;                 -- replay credit held from first grant to done
  REPLAY_BYPASS: true;                   -- retried entry skips an empty SRAM

  -- Requesters are the ingress queues, the replay queues, the link operations
  -- and the link responses (remote completions), in this order.
  REPLAY_BASE: AGENTS;
  LINK_OP: AGENTS + QUEUES;
  LINK_RSP: AGENTS + QUEUES + 1;
  REQUESTERS: AGENTS + QUEUES + 2;
  LINK_SOURCE: AGENTS;

  -- Slot stages, counted in cycles after the grant in A. Stage 2 is on the
  -- snp pins, and the partial responses are on the prsp pins 2 cycles before R.
  STAGE_B: 0;
  STAGE_R: 4 + WINDOW;
  STAGES: 5 + WINDOW;

type
  OpRef: scalarset(OPS);
  Agent: 0..AGENTS-1;
  Queue: 0..QUEUES-1;
  Requester: 0..REQUESTERS-1;
  Level: 0..4;

  Ref: record
    valid: boolean;
    id: OpRef;
  end;

  Operation: record
    live: boolean;
    source: 0..LINK_SOURCE;
    queue: Queue;                        -- line address bits 1:0
    global: boolean;
    count: 0..COUNT_MAX;
    credited: boolean;                   -- holds a replay credit
    exempt: boolean;                     -- an older entry was in the SRAM at its retry
    stalled: boolean;                    -- waited in its queue through an idle bus cycle
  end;

  SlotKind: enum { EMPTY, GRANT, SNOOP, COMPLETION };
  Slot: record
    kind: SlotKind;
    requester: Requester;                -- GRANT: entry read in B
    op: OpRef;                           -- SNOOP
  end;

  IngressQueue: record
    count: 0..INGRESS_DEPTH;
    item: array [0..INGRESS_DEPTH-1] of Ref;
    local: 0..INGRESS_DEPTH;             -- arbiter's copy of the occupancy
    pulse: boolean;                      -- registered enqueue pulse
  end;

  LinkQueue: record
    count: 0..LINK_DEPTH;
    item: array [0..LINK_DEPTH-1] of Ref;
  end;

  ReplayQueue: record
    head: Ref;
    next: Ref;
    reading: Ref;                        -- SRAM read issued last cycle
    count: 0..SRAM_SIZE;
    sram: array [0..SRAM_SIZE-1] of Ref;
    credits: 0..SRAM_SIZE;
  end;

  Age: record
    boost: 0..3;
    cycles: 0..AGE_STEP-1;
  end;

var
  op: array [OpRef] of Operation;
  ingress: array [Agent] of IngressQueue;
  link_ops: LinkQueue;
  replay: array [Queue] of ReplayQueue;
  pipe: array [0..STAGES-1] of Slot;

  table_credits: 0..TABLE_SIZE;
  response_credits: 0..RESPONSE_CREDITS;
  outstanding: 0..TABLE_SIZE;            -- global operations sent, waiting for the remote side
  completions: 0..TABLE_SIZE;            -- remote completions waiting for a slot
  responses: 0..RESPONSE_CREDITS;        -- link responses in the outbound FIFO

  age: array [Requester] of Age;
  pointer: array [0..3] of Requester;    -- rotation start per level
  waited: 0..WAIT_LIMIT + 1;             -- cycles the watched head was eligible and not granted

-- REFERENCES

procedure vacate(var r: Ref);
begin
  undefine r;
  r.valid := false;
end;

procedure occupy(var r: Ref; m: OpRef);
begin
  r.valid := true;
  r.id := m;
end;

function holds(r: Ref; m: OpRef): boolean;
begin
  return r.valid & r.id = m;
end;

-- LEVELS AND ELIGIBILITY

-- Entry index that a grant in A registers: one on when last cycle's grant to
-- the same requester is being read in B.
function pending_read(r: Requester): 0..1;
begin
  if pipe[STAGE_B].kind = GRANT & pipe[STAGE_B].requester = r then
    return 1;
  end;
  return 0;
end;

function first_grant_allowed(m: OpRef; link: boolean): boolean;
begin
  if CREDIT_AT_GRANT & replay[op[m].queue].credits = 0 then
    return false;
  end;
  if op[m].global & table_credits = 0 then
    return false;
  end;
  if link & response_credits = 0 then
    return false;
  end;
  return true;
end;

-- Ingress queues are seen through the arbiter's local copies, which also
-- hold the replay queue and global flag of each head.
function eligible(r: Requester): boolean;
begin
  if r < AGENTS then
    return ingress[r].local > 0
           & first_grant_allowed(ingress[r].item[pending_read(r)].id, false);
  elsif r < LINK_OP then
    return replay[r - REPLAY_BASE].head.valid;
  elsif r = LINK_OP then
    return link_ops.count > pending_read(r)
           & first_grant_allowed(link_ops.item[pending_read(r)].id, true);
  else
    return completions > 0;
  end;
end;

function level(r: Requester): Level;
var l: 0..7;
begin
  if r = LINK_RSP then
    return 4;
  elsif r >= REPLAY_BASE & r < LINK_OP then
    l := 1 + op[replay[r - REPLAY_BASE].head.id].count / RETRY_STEP;
  else
    l := 0;
  end;
  l := l + age[r].boost;
  return (l > 3 ? 3 : l);
end;

-- REPLAY QUEUE

procedure replay_cycle(q: Queue; granted: boolean; retried: Ref);
var flops: array [0..2] of Ref;
    n: 0..3;
    read: Ref;
    bypass: boolean;
begin
  -- entries that stay in flops, oldest first
  n := 0;
  undefine flops;
  if replay[q].head.valid & !granted then
    flops[n] := replay[q].head;
    n := n + 1;
  end;
  if replay[q].next.valid then
    flops[n] := replay[q].next;
    n := n + 1;
  end;
  if replay[q].reading.valid then
    flops[n] := replay[q].reading;
    n := n + 1;
  end;

  -- a retried entry skips the SRAM when nothing older is in it or being read
  bypass := false;
  if retried.valid then
    op[retried.id].exempt := replay[q].count > 0 | replay[q].reading.valid;
    op[retried.id].stalled := false;
    bypass := REPLAY_BYPASS & !op[retried.id].exempt;
    if bypass then
      if n = 3 then
        error "bypassed entry finds no free flop";
      end;
      flops[n] := retried;
      n := n + 1;
    end;
  end;
  if n = 3 then
    error "SRAM read data finds no free flop";
  end;

  -- read whenever a flop is free at the end of this cycle
  vacate(read);
  if replay[q].count > 0 & n < 2 then
    read := replay[q].sram[0];
    for i: 0..SRAM_SIZE-1 do
      if i < SRAM_SIZE-1 then
        replay[q].sram[i] := replay[q].sram[i+1];
      end;
    end;
    vacate(replay[q].sram[SRAM_SIZE-1]);
    replay[q].count := replay[q].count - 1;
  end;

  if retried.valid & !bypass then
    if replay[q].count = SRAM_SIZE then
      error "replay SRAM overflow";
    end;
    replay[q].sram[replay[q].count] := retried;
    replay[q].count := replay[q].count + 1;
  end;

  vacate(replay[q].head);
  vacate(replay[q].next);
  if n > 0 then
    replay[q].head := flops[0];
  end;
  if n > 1 then
    replay[q].next := flops[1];
  end;
  replay[q].reading := read;
end;

-- ONE CYCLE
-- The environment gives the partial responses of the snoop at R, and may
-- return a remote completion and read a response out of the outbound FIFO.

procedure cycle(retry: boolean; remote_returns: boolean; link_reads: boolean);
var g: 0..REQUESTERS;
    best: Level;
    r: Requester;
    m: OpRef;
    x: OpRef;
    retried: array [Queue] of Ref;
    slot: Slot;
    ready: array [Requester] of boolean;
    rank: array [Requester] of Level;
    first: boolean;
begin
  for i: Requester do
    ready[i] := eligible(i);
    rank[i] := (ready[i] ? level(i) : 0);
  end;

  -- A: highest level first, then rotation within the level
  g := REQUESTERS;
  best := 0;
  for i: Requester do
    if ready[i] & (g = REQUESTERS | rank[i] > best) then
      best := rank[i];
      g := i;
    end;
  end;
  if g != REQUESTERS & best < 4 then
    r := pointer[best];
    g := REQUESTERS;
    for k: Requester do
      if g = REQUESTERS & ready[r] & rank[r] = best then
        g := r;
      end;
      r := (r + 1) % REQUESTERS;
    end;
    pointer[best] := (g + 1) % REQUESTERS;
  end;

  undefine slot;
  slot.kind := EMPTY;
  first := false;
  if g = REQUESTERS then
    -- nothing to grant

  elsif g < AGENTS then
    m := ingress[g].item[pending_read(g)].id;
    ingress[g].local := ingress[g].local - 1;
    slot.kind := GRANT;
    slot.requester := g;
    first := true;

  elsif g < LINK_OP then
    x := replay[g - REPLAY_BASE].head.id;
    if op[x].stalled & !op[x].exempt then
      error "retried operation waited while the bus was idle";
    end;
    slot.kind := SNOOP;
    slot.op := x;

  elsif g = LINK_OP then
    m := link_ops.item[pending_read(g)].id;
    slot.kind := GRANT;
    slot.requester := g;
    first := true;

  else
    completions := completions - 1;
    table_credits := table_credits + 1;
    slot.kind := COMPLETION;
  end;

  -- a first grant takes the credits that the operation holds until done
  if first then
    if CREDIT_AT_GRANT then
      replay[op[m].queue].credits := replay[op[m].queue].credits - 1;
      op[m].credited := true;
    end;
    if op[m].global then
      table_credits := table_credits - 1;
    end;
    if g = LINK_OP then
      response_credits := response_credits - 1;
    end;
  end;

  -- ageing of heads that wait
  for i: Requester do
    if i = g then
      age[i].boost := 0;
      age[i].cycles := 0;
    elsif ready[i] & rank[i] < 3 then
      if age[i].cycles = AGE_STEP - 1 then
        age[i].boost := age[i].boost + 1;
        age[i].cycles := 0;
      else
        age[i].cycles := age[i].cycles + 1;
      end;
    end;
  end;

  if WATCHED = g | !ready[WATCHED] then
    waited := 0;
  elsif waited <= WAIT_LIMIT then
    waited := waited + 1;
  end;

  -- an idle bus cycle while retried operations wait in their queues
  if g = REQUESTERS then
    for q: Queue do
      for i: OpRef do
        if holds(replay[q].head, i) | holds(replay[q].next, i) | holds(replay[q].reading, i)
           | exists k: 0..SRAM_SIZE-1 do holds(replay[q].sram[k], i) end then
          op[i].stalled := true;
        end;
      end;
    end;
  end;

  -- R: combined result of the snoop placed STAGE_R cycles ago
  for q: Queue do
    vacate(retried[q]);
  end;
  if pipe[STAGE_R].kind = SNOOP then
    x := pipe[STAGE_R].op;
    if retry then
      if op[x].count < COUNT_MAX then
        op[x].count := op[x].count + 1;
      end;
      if !op[x].credited then
        if replay[op[x].queue].credits = 0 then
          error "retried operation finds no replay credit";
        end;
        replay[op[x].queue].credits := replay[op[x].queue].credits - 1;
        op[x].credited := true;
      end;
      occupy(retried[op[x].queue], x);
    else
      if op[x].credited then
        replay[op[x].queue].credits := replay[op[x].queue].credits + 1;
      end;
      if op[x].global then
        outstanding := outstanding + 1;
      end;
      if op[x].source = LINK_SOURCE then
        responses := responses + 1;
      end;
      undefine op[x];
      op[x].live := false;
    end;
  end;

  -- B: payload read by the index registered in A
  if pipe[STAGE_B].kind = GRANT then
    if pipe[STAGE_B].requester < AGENTS then
      if ingress[pipe[STAGE_B].requester].count = 0 then
        error "payload read from an empty ingress queue";
      end;
      alias iq: ingress[pipe[STAGE_B].requester] do
        m := iq.item[0].id;
        for i: 0..INGRESS_DEPTH-1 do
          if i < INGRESS_DEPTH-1 then
            iq.item[i] := iq.item[i+1];
          end;
        end;
        vacate(iq.item[INGRESS_DEPTH-1]);
        iq.count := iq.count - 1;
      end;
    else
      m := link_ops.item[0].id;
      for i: 0..LINK_DEPTH-1 do
        if i < LINK_DEPTH-1 then
          link_ops.item[i] := link_ops.item[i+1];
        end;
      end;
      vacate(link_ops.item[LINK_DEPTH-1]);
      link_ops.count := link_ops.count - 1;
    end;
    pipe[STAGE_B].kind := SNOOP;
    pipe[STAGE_B].op := m;
    undefine pipe[STAGE_B].requester;
  end;

  -- replay queues
  for q: Queue do
    replay_cycle(q, g = REPLAY_BASE + q, retried[q]);
  end;

  -- slots move one stage
  for k: 0..STAGES-1 do
    if STAGES-1-k > 0 then
      pipe[STAGES-1-k] := pipe[STAGES-2-k];
    end;
  end;
  pipe[0] := slot;

  -- local copies take last cycle's enqueue pulses
  for a: Agent do
    if ingress[a].pulse then
      ingress[a].local := ingress[a].local + 1;
      ingress[a].pulse := false;
    end;
  end;

  -- ENVIRONMENT
  if remote_returns then
    outstanding := outstanding - 1;
    completions := completions + 1;
  end;
  if link_reads then
    responses := responses - 1;
    response_credits := response_credits + 1;
  end;
end;

-- START

startstate
begin
  for i: OpRef do
    undefine op[i];
    op[i].live := false;
  end;
  for a: Agent do
    ingress[a].count := 0;
    for i: 0..INGRESS_DEPTH-1 do
      vacate(ingress[a].item[i]);
    end;
    ingress[a].local := 0;
    ingress[a].pulse := false;
  end;
  link_ops.count := 0;
  for i: 0..LINK_DEPTH-1 do
    vacate(link_ops.item[i]);
  end;
  for q: Queue do
    vacate(replay[q].head);
    vacate(replay[q].next);
    vacate(replay[q].reading);
    replay[q].count := 0;
    for i: 0..SRAM_SIZE-1 do
      vacate(replay[q].sram[i]);
    end;
    replay[q].credits := SRAM_SIZE;
  end;
  for k: 0..STAGES-1 do
    undefine pipe[k];
    pipe[k].kind := EMPTY;
  end;
  table_credits := TABLE_SIZE;
  response_credits := RESPONSE_CREDITS;
  outstanding := 0;
  completions := 0;
  responses := 0;
  for i: Requester do
    age[i].boost := 0;
    age[i].cycles := 0;
  end;
  for l: 0..3 do
    pointer[l] := 0;
  end;
  waited := 0;
end;

-- CYCLES

ruleset retry: boolean; remote_returns: boolean; link_reads: boolean do
  rule "fclk cycle"
    (pipe[STAGE_R].kind = SNOOP | !retry)
    & (outstanding > 0 | !remote_returns)
    & (responses > 0 | !link_reads)
  ==>
  begin
    cycle(retry, remote_returns, link_reads);
  end;

  -- A new operation is written at the end of the cycle, and the local copy
  -- of an ingress queue sees it one cycle later.
  ruleset m: OpRef; source: 0..LINK_SOURCE; queue: Queue; global: boolean do
    rule "fclk cycle with an arrival"
      (pipe[STAGE_R].kind = SNOOP | !retry)
      & (outstanding > 0 | !remote_returns)
      & (responses > 0 | !link_reads)
      & !op[m].live
      & (source != LINK_SOURCE | !global)
      & (source = LINK_SOURCE | ingress[source].count < INGRESS_DEPTH)
      & (source != LINK_SOURCE | link_ops.count < LINK_DEPTH)
    ==>
    begin
      cycle(retry, remote_returns, link_reads);
      if source = LINK_SOURCE then
        occupy(link_ops.item[link_ops.count], m);
        link_ops.count := link_ops.count + 1;
      else
        occupy(ingress[source].item[ingress[source].count], m);
        ingress[source].count := ingress[source].count + 1;
        ingress[source].pulse := true;
      end;
      op[m].live := true;
      op[m].source := source;
      op[m].queue := queue;
      op[m].global := global;
      op[m].count := 0;
      op[m].credited := false;
      op[m].exempt := false;
      op[m].stalled := false;
    end;
  end;
end;

-- PROPERTIES

function places(m: OpRef): 0..2 * OPS + 8;
var k: 0..2 * OPS + 8;
begin
  k := 0;
  for a: Agent do
    for i: 0..INGRESS_DEPTH-1 do
      if holds(ingress[a].item[i], m) then
        k := k + 1;
      end;
    end;
  end;
  for i: 0..LINK_DEPTH-1 do
    if holds(link_ops.item[i], m) then
      k := k + 1;
    end;
  end;
  for q: Queue do
    if holds(replay[q].head, m) then k := k + 1; end;
    if holds(replay[q].next, m) then k := k + 1; end;
    if holds(replay[q].reading, m) then k := k + 1; end;
    for i: 0..SRAM_SIZE-1 do
      if holds(replay[q].sram[i], m) then
        k := k + 1;
      end;
    end;
  end;
  for s: 0..STAGES-1 do
    if pipe[s].kind = SNOOP then
      if pipe[s].op = m then
        k := k + 1;
      end;
    end;
  end;
  return k;
end;

function holders(q: Queue): 0..OPS;
var k: 0..OPS;
begin
  k := 0;
  for i: OpRef do
    if op[i].live then
      if op[i].queue = q & op[i].credited then
        k := k + 1;
      end;
    end;
  end;
  return k;
end;

invariant "every live operation is in exactly one place"
  forall m: OpRef do
    op[m].live -> places(m) = 1
  end;

invariant "no finished operation is anywhere"
  forall m: OpRef do
    !op[m].live -> places(m) = 0
  end;

invariant "replay credits balance"
  forall q: Queue do
    replay[q].credits + holders(q) = SRAM_SIZE
  end;

invariant "local copy of each ingress queue is exact"
  forall a: Agent do
    ingress[a].local + pending_read(a) + (ingress[a].pulse ? 1 : 0) = ingress[a].count
  end;

invariant "replay head is filled while its queue holds entries"
  forall q: Queue do
    (replay[q].count > 0 | replay[q].next.valid) -> (replay[q].head.valid | replay[q].reading.valid)
  end;

invariant "the watched head is served in time"
  waited <= WAIT_LIMIT;
