const
  LINE_COUNT: 1;
  SLOT_COUNT: 1;                         -- operations one agent may have open
  TABLE_SIZE: 1;
  REPLAY_SIZE: 2;                        -- replay credits of the one queue
  FLIGHT_SIZE: 2;                        -- snoops between bus and combination
  RX_DEPTH: 1;
  RESPONSE_CREDITS: 1;
  FLUSH_SLOTS: 2;                        -- response FIFO slots kept for flush messages
  RSP_FIFO_SIZE: RESPONSE_CREDITS + FLUSH_SLOTS;
  GENERATIONS: 4;                        -- 2 bits in the hub
  EPOCHS: 4;                             -- 2 bits in the hub
  SESSIONS: 4;
  LCLK_RESETS: 1;                        -- resets allowed in one run
  FCLK_RESETS: 0;
  RESET_SOCKET: 2;                       -- socket whose hub may be reset, 2 for either
  START_UP: false;                       -- start with the link up instead of flushing

  -- Agent and hub rules under check. model.mk also builds copies with one of
  -- them undone, each of which must fail.
  HOLD_YOUNGER: 2;                       -- agent holds a younger operation: 0 never, 1 until the
                                         -- older is combined done, 2 until its remote completion
  LOSER_REISSUES: true;                  -- losing socket's agent reissues after answering done
  WINNER_RULE: 2;                        -- winning socket's agent retries a remote operation: 0 never,
                                         -- 1 while its request is open, 2 once it has been placed
  CREDIT_AT_GRANT: true;                 -- replay credit held from first grant to done

  -- Flush rules of the interface note. Each one closes a counterexample of the
  -- first flush exchange, and model.mk shows that counterexample with the rule
  -- false.
  FLUSH_REGISTERS: true;                 -- flush messages bypass the response FIFO
  SESSION_NUMBERS: true;                 -- an acknowledge names the request it answers
  STAMP_AT_ARRIVAL: true;                -- generation taken in port arrival order
  RETRY_WHILE_FLUSHING: true;            -- no link write for a global operation done in a flush
  REQUEST_AGAIN: true;                   -- a flushing hub repeats its request when the remote restarts
  PURGE_ON_FLUSH: true;                  -- operations queued for the link are dropped by a flush
  -- EPOCHS above 2 is also such a rule.

type
  Socket: 0..1;
  Agent: scalarset(2);
  Line: 0..LINE_COUNT-1;
  Slot: 0..SLOT_COUNT-1;
  Entry: 0..TABLE_SIZE-1;
  Generation: 0..GENERATIONS-1;
  SessionNumber: 0..SESSIONS-1;
  Epoch: 0..EPOCHS-1;
  Bit: 0..1;

  OpState: enum { IDLE, QUEUED, ON_BUS, LOCAL_DONE };
  Session: enum { LINK_RESET, FLUSHING, UP };
  EntryState: enum { FREE, SENT, ANSWER };
  Message: enum { COMPLETION, FLUSH_REQUEST, FLUSH_ACK };

  -- AGENTS
  AgentOp: record
    state: OpState;
    line: Line;
    lost: boolean;                       -- answered done to a winning remote operation
    placed: boolean;                     -- seen on the bus since it was issued
    behind: boolean;                     -- issued while an older one was open
  end;

  CacheLine: record
    owner: boolean;
    value: Bit;
  end;

  -- HUB
  Operation: record
    remote: boolean;                     -- source 16
    agent: Agent;                        -- local source
    slot: Slot;                          -- local tag
    line: Line;
    entry: Entry;                        -- remote tag bits 5:0
    epoch: Epoch;                        -- remote tag bits 7:6
    generation: Generation;              -- remote tag bits 9:8
    credited: boolean;                   -- holds a replay credit
  end;

  IngressQueue: record
    count: 0..SLOT_COUNT;
    item: array [0..SLOT_COUNT-1] of Operation;
  end;

  ReplayQueue: record
    count: 0..REPLAY_SIZE;
    item: array [0..REPLAY_SIZE-1] of Operation;
  end;

  Snoop: record
    op: Operation;
    retry: boolean;                      -- some agent answered retry
  end;

  Flight: record
    count: 0..FLIGHT_SIZE;
    item: array [0..FLIGHT_SIZE-1] of Snoop;
  end;

  TableEntry: record
    state: EntryState;
    agent: Agent;
    slot: Slot;
    retry: boolean;
  end;

  -- LINK
  LinkOp: record
    line: Line;
    entry: Entry;
    epoch: Epoch;
    generation: Generation;              -- set on arrival when STAMP_AT_ARRIVAL
  end;

  LinkRsp: record
    message: Message;
    entry: Entry;
    epoch: Epoch;
    retry: boolean;
    counted: boolean;                    -- holds a response credit
    number: SessionNumber;
    restart: boolean;                    -- request sent at the start of a session
  end;

  OpFifo: record
    count: 0..TABLE_SIZE;
    item: array [0..TABLE_SIZE-1] of LinkOp;
  end;

  RspFifo: record
    count: 0..RSP_FIFO_SIZE;
    item: array [0..RSP_FIFO_SIZE - 1] of LinkRsp;
  end;

  Hub: record
    ingress: array [Agent] of IngressQueue;
    replay: ReplayQueue;
    flight: Flight;
    table: array [Entry] of TableEntry;
    replay_credits: 0..REPLAY_SIZE;
    table_credits: 0..TABLE_SIZE;
    response_credits: 0..RESPONSE_CREDITS;
    session: Session;
    number: SessionNumber;               -- kept through both resets
    request_due: boolean;                -- flush request waiting to be sent
    restart: boolean;                    -- the waiting request starts a session
    ack_due: boolean;                    -- flush acknowledge waiting to be sent
    ack_number: SessionNumber;
    epoch: Epoch;
    generation: Generation;
    tx_op: OpFifo;
    rx_op: OpFifo;
    tx_rsp: RspFifo;
    rx_rsp: RspFifo;
  end;

var
  hub: array [Socket] of Hub;
  cache: array [Socket] of array [Agent] of array [Line] of CacheLine;
  work: array [Socket] of array [Agent] of array [Slot] of AgentOp;
  memory: array [Line] of Bit;
  written: array [Line] of Bit;          -- last value written by any owner
  lclk_resets: 0..LCLK_RESETS;
  fclk_resets: 0..FCLK_RESETS;

-- AGENT HELPERS

function winner(line: Line): Socket;
begin
  -- line address bit 2
  return line % 2;
end;

function pending_slot(s: Socket; a: Agent; line: Line): 0..SLOT_COUNT;
begin
  for t: Slot do
    if work[s][a][t].state != IDLE & work[s][a][t].line = line then
      return t;
    end;
  end;
  return SLOT_COUNT;
end;

procedure issue(s: Socket; a: Agent; t: Slot);
var n: 0..SLOT_COUNT;
begin
  work[s][a][t].state := QUEUED;
  work[s][a][t].lost := false;
  work[s][a][t].placed := false;

  n := hub[s].ingress[a].count;
  if n = SLOT_COUNT then
    error "ingress queue overflow";
  end;
  undefine hub[s].ingress[a].item[n];
  hub[s].ingress[a].item[n].remote := false;
  hub[s].ingress[a].item[n].agent := a;
  hub[s].ingress[a].item[n].slot := t;
  hub[s].ingress[a].item[n].line := work[s][a][t].line;
  hub[s].ingress[a].count := n + 1;
end;

-- Every new owner writes the line at once, so a stale copy always differs
-- from the latest one.
procedure become_owner(s: Socket; a: Agent; line: Line);
begin
  if memory[line] != written[line] then
    error "new owner reads a stale value";
  end;
  cache[s][a][line].owner := true;
  cache[s][a][line].value := 1 - memory[line];
  written[line] := cache[s][a][line].value;
end;

-- Partial response of agent a to the snoop at flight position i.
procedure answer(s: Socket; a: Agent; i: 0..FLIGHT_SIZE-1);
var op: Operation;
    t: 0..SLOT_COUNT;
    retry: boolean;
begin
  op := hub[s].flight.item[i].op;
  t := pending_slot(s, a, op.line);
  retry := false;

  if !op.remote & op.agent = a then
    retry := false;

  elsif t != SLOT_COUNT & op.remote then
    if s = winner(op.line) then
      retry := WINNER_RULE = 1 | (WINNER_RULE = 2 & work[s][a][t].placed);
    elsif LOSER_REISSUES then
      work[s][a][t].lost := true;
    end;

  elsif t != SLOT_COUNT then
    -- retry when ahead in bus order: done locally, or placed before this snoop
    retry := work[s][a][t].state = LOCAL_DONE;
    for j: 0..FLIGHT_SIZE-1 do
      if j < i then
        if !hub[s].flight.item[j].op.remote then
          if hub[s].flight.item[j].op.agent = a & hub[s].flight.item[j].op.slot = t then
            retry := true;
          end;
        end;
      end;
    end;

  elsif cache[s][a][op.line].owner then
    memory[op.line] := cache[s][a][op.line].value;
    cache[s][a][op.line].owner := false;
    undefine cache[s][a][op.line].value;
  end;

  if retry then
    hub[s].flight.item[i].retry := true;
  end;
end;

-- HUB HELPERS

procedure place_snoop(s: Socket; op: Operation);
var n: 0..FLIGHT_SIZE;
begin
  n := hub[s].flight.count;
  hub[s].flight.item[n].op := op;
  hub[s].flight.item[n].retry := false;
  hub[s].flight.count := n + 1;

  -- Agents see the bus in order and answer from their state at that point.
  for a: Agent do
    answer(s, a, n);
  end;
end;

procedure push_replay(s: Socket; op: Operation);
var n: 0..REPLAY_SIZE;
begin
  n := hub[s].replay.count;
  if n = REPLAY_SIZE then
    error "replay queue overflow";
  end;
  hub[s].replay.item[n] := op;
  hub[s].replay.count := n + 1;
end;

procedure send_op(s: Socket; e: Entry; line: Line);
var n: 0..TABLE_SIZE;
begin
  n := hub[s].tx_op.count;
  if n = TABLE_SIZE then
    error "outbound operation FIFO overflow";
  end;
  undefine hub[s].tx_op.item[n];
  hub[s].tx_op.item[n].line := line;
  hub[s].tx_op.item[n].entry := e;
  hub[s].tx_op.item[n].epoch := hub[s].epoch;
  hub[s].tx_op.count := n + 1;
end;

procedure send_rsp(s: Socket; r: LinkRsp);
var n: 0..RSP_FIFO_SIZE;
begin
  n := hub[s].tx_rsp.count;
  if n = RSP_FIFO_SIZE then
    error "outbound response FIFO overflow";
  end;
  hub[s].tx_rsp.item[n] := r;
  hub[s].tx_rsp.count := n + 1;
end;

procedure send_completion(s: Socket; entry: Entry; epoch: Epoch; retry: boolean);
var r: LinkRsp;
begin
  undefine r;
  r.message := COMPLETION;
  r.entry := entry;
  r.epoch := epoch;
  r.retry := retry;
  r.counted := true;
  send_rsp(s, r);
end;

procedure purge_completions(s: Socket);
begin
  for i: 0..RSP_FIFO_SIZE - 1 do
    if i < hub[s].tx_rsp.count then
      if hub[s].tx_rsp.item[i].counted then
        hub[s].response_credits := hub[s].response_credits + 1;
      end;
    end;
  end;
  hub[s].tx_rsp.count := 0;
  undefine hub[s].tx_rsp.item;
end;

procedure send_ack(s: Socket; number: SessionNumber);
var r: LinkRsp;
begin
  if FLUSH_REGISTERS then
    -- The remote drops every completion ahead of the acknowledge, and one
    -- queued here would reach it after the acknowledge, so they are purged.
    purge_completions(s);
    hub[s].ack_due := true;
    if SESSION_NUMBERS then
      hub[s].ack_number := number;
    end;
  else
    undefine r;
    r.message := FLUSH_ACK;
    r.counted := false;
    if SESSION_NUMBERS then
      r.number := number;
    end;
    send_rsp(s, r);
  end;
end;

procedure request_flush(s: Socket; restart: boolean);
var r: LinkRsp;
begin
  hub[s].session := FLUSHING;
  if SESSION_NUMBERS then
    hub[s].number := (hub[s].number + 1) % SESSIONS;
  end;
  if FLUSH_REGISTERS then
    -- a repeated request replaces one not yet sent
    if hub[s].request_due then
      hub[s].restart := hub[s].restart | restart;
    else
      hub[s].restart := restart;
    end;
    hub[s].request_due := true;
  else
    undefine r;
    r.message := FLUSH_REQUEST;
    r.counted := false;
    if SESSION_NUMBERS then
      r.number := hub[s].number;
    end;
    r.restart := restart;
    send_rsp(s, r);
  end;
end;

procedure pop_op(var q: OpFifo);
begin
  for i: 0..TABLE_SIZE-1 do
    if i < TABLE_SIZE-1 then
      q.item[i] := q.item[i+1];
    end;
  end;
  undefine q.item[TABLE_SIZE-1];
  q.count := q.count - 1;
end;

procedure pop_rsp(var q: RspFifo);
begin
  for i: 0..RSP_FIFO_SIZE - 1 do
    if i < RSP_FIFO_SIZE - 1 then
      q.item[i] := q.item[i+1];
    end;
  end;
  undefine q.item[RSP_FIFO_SIZE - 1];
  q.count := q.count - 1;
end;

-- Generation that the fclk side will have once it has taken every flush
-- request now waiting in its inbound response FIFO.
function arrival_generation(s: Socket): Generation;
var g: Generation;
begin
  g := hub[s].generation;
  for i: 0..RX_DEPTH-1 do
    if i < hub[s].rx_rsp.count then
      if hub[s].rx_rsp.item[i].message = FLUSH_REQUEST then
        g := (g + 1) % GENERATIONS;
      end;
    end;
  end;
  return g;
end;

procedure answer_table(s: Socket);
begin
  for e: Entry do
    if hub[s].table[e].state = SENT then
      hub[s].table[e].state := ANSWER;
      hub[s].table[e].retry := true;
    end;
  end;
end;

procedure empty_link(s: Socket);
begin
  -- slots of dropped responses return as if the lclk side had read them
  for i: 0..RSP_FIFO_SIZE - 1 do
    if i < hub[s].tx_rsp.count then
      if hub[s].tx_rsp.item[i].counted then
        hub[s].response_credits := hub[s].response_credits + 1;
      end;
    end;
  end;
  hub[s].tx_op.count := 0;
  undefine hub[s].tx_op.item;
  hub[s].rx_op.count := 0;
  undefine hub[s].rx_op.item;
  hub[s].tx_rsp.count := 0;
  undefine hub[s].tx_rsp.item;
  hub[s].rx_rsp.count := 0;
  undefine hub[s].rx_rsp.item;
  hub[s].request_due := false;
  undefine hub[s].restart;
  hub[s].ack_due := false;
  undefine hub[s].ack_number;
end;

procedure clear_hub(s: Socket);
var number: SessionNumber;
begin
  number := hub[s].number;
  undefine hub[s];
  hub[s].number := number;
  for a: Agent do
    hub[s].ingress[a].count := 0;
  end;
  hub[s].replay.count := 0;
  hub[s].flight.count := 0;
  for e: Entry do
    hub[s].table[e].state := FREE;
  end;
  hub[s].replay_credits := REPLAY_SIZE;
  hub[s].table_credits := TABLE_SIZE;
  hub[s].response_credits := RESPONSE_CREDITS;
  hub[s].epoch := 0;
  hub[s].generation := 0;
  hub[s].tx_op.count := 0;
  hub[s].rx_op.count := 0;
  hub[s].tx_rsp.count := 0;
  hub[s].rx_rsp.count := 0;
  hub[s].request_due := false;
  hub[s].ack_due := false;
end;

procedure clear_agents(s: Socket);
begin
  for a: Agent do
    for t: Slot do
      undefine work[s][a][t];
      work[s][a][t].state := IDLE;
    end;
    for l: Line do
      -- data held by an agent that is reset is lost with it
      if cache[s][a][l].owner then
        written[l] := memory[l];
      end;
      cache[s][a][l].owner := false;
      undefine cache[s][a][l].value;
    end;
  end;
end;

-- START

-- Both hubs start just after LINK_CTRL.enable rose, with their flush requests
-- written, or with START_UP once that flush is over. Before it the sockets are
-- not coherent with each other.
startstate
begin
  for s: Socket do
    hub[s].number := 0;
    clear_hub(s);
    for a: Agent do
      for l: Line do
        cache[s][a][l].owner := false;
      end;
    end;
    clear_agents(s);
  end;
  for l: Line do
    memory[l] := 0;
    written[l] := 0;
  end;
  lclk_resets := LCLK_RESETS;
  fclk_resets := FCLK_RESETS;
  for s: Socket do
    if START_UP then
      hub[s].session := UP;
    else
      request_flush(s, true);
    end;
  end;
end;

-- AGENTS

ruleset s: Socket; a: Agent; t: Slot; l: Line do
  rule "agent requests a line"
    work[s][a][t].state = IDLE
    & !cache[s][a][l].owner
    & pending_slot(s, a, l) = SLOT_COUNT
    & (HOLD_YOUNGER != 1 | forall u: Slot do work[s][a][u].state != QUEUED & work[s][a][u].state != ON_BUS end)
    & (HOLD_YOUNGER != 2 | forall u: Slot do work[s][a][u].state = IDLE end)
  ==>
  begin
    work[s][a][t].line := l;
    work[s][a][t].behind := exists u: Slot do work[s][a][u].state != IDLE end;
    issue(s, a, t);
  end;
end;

-- ARBITER

ruleset s: Socket; a: Agent do
  rule "grant ingress head"
    hub[s].ingress[a].count > 0
    & hub[s].flight.count < FLIGHT_SIZE
    & hub[s].session = UP
    & (!CREDIT_AT_GRANT | hub[s].replay_credits > 0)
    & hub[s].table_credits > 0
  ==>
  var op: Operation;
  begin
    op := hub[s].ingress[a].item[0];
    for i: 0..SLOT_COUNT-1 do
      if i < SLOT_COUNT-1 then
        hub[s].ingress[a].item[i] := hub[s].ingress[a].item[i+1];
      end;
    end;
    undefine hub[s].ingress[a].item[SLOT_COUNT-1];
    hub[s].ingress[a].count := hub[s].ingress[a].count - 1;
    op.credited := CREDIT_AT_GRANT;
    if CREDIT_AT_GRANT then
      hub[s].replay_credits := hub[s].replay_credits - 1;
    end;
    hub[s].table_credits := hub[s].table_credits - 1;
    work[s][a][op.slot].state := ON_BUS;
    work[s][a][op.slot].placed := true;
    place_snoop(s, op);
  end;
end;

ruleset s: Socket do
  rule "grant replay head"
    hub[s].replay.count > 0
    & hub[s].flight.count < FLIGHT_SIZE
  ==>
  var op: Operation;
  begin
    op := hub[s].replay.item[0];
    for i: 0..REPLAY_SIZE-1 do
      if i < REPLAY_SIZE-1 then
        hub[s].replay.item[i] := hub[s].replay.item[i+1];
      end;
    end;
    undefine hub[s].replay.item[REPLAY_SIZE-1];
    hub[s].replay.count := hub[s].replay.count - 1;
    if !op.remote then
      work[s][op.agent][op.slot].state := ON_BUS;
    end;
    place_snoop(s, op);
  end;

  rule "grant link operation"
    hub[s].rx_op.count > 0
    & hub[s].flight.count < FLIGHT_SIZE
    & hub[s].session != LINK_RESET
    & (!CREDIT_AT_GRANT | hub[s].replay_credits > 0)
    & hub[s].response_credits > 0
  ==>
  var op: Operation;
  begin
    undefine op;
    op.remote := true;
    op.line := hub[s].rx_op.item[0].line;
    op.entry := hub[s].rx_op.item[0].entry;
    op.epoch := hub[s].rx_op.item[0].epoch;
    if STAMP_AT_ARRIVAL then
      op.generation := hub[s].rx_op.item[0].generation;
    else
      op.generation := hub[s].generation;
    end;
    pop_op(hub[s].rx_op);
    op.credited := CREDIT_AT_GRANT;
    if CREDIT_AT_GRANT then
      hub[s].replay_credits := hub[s].replay_credits - 1;
    end;
    hub[s].response_credits := hub[s].response_credits - 1;
    place_snoop(s, op);
  end;
end;

-- A remote completion has no partial responses, so its agent takes it in the
-- slot where it is placed.
ruleset s: Socket; e: Entry do
  rule "grant remote completion"
    hub[s].table[e].state = ANSWER
  ==>
  var a: Agent;
      t: Slot;
  begin
    a := hub[s].table[e].agent;
    t := hub[s].table[e].slot;
    if work[s][a][t].state != LOCAL_DONE then
      error "remote completion for an operation that is not done locally";
    end;
    if hub[s].table[e].retry | work[s][a][t].lost then
      issue(s, a, t);
    else
      if work[s][a][t].behind then
        error "younger operation completes before the older";
      end;
      become_owner(s, a, work[s][a][t].line);
      undefine work[s][a][t];
      work[s][a][t].state := IDLE;
      for u: Slot do
        if work[s][a][u].state != IDLE then
          work[s][a][u].behind := false;
        end;
      end;
    end;
    undefine hub[s].table[e];
    hub[s].table[e].state := FREE;
    hub[s].table_credits := hub[s].table_credits + 1;
  end;
end;

-- COMBINATION

ruleset s: Socket do
  rule "combine oldest snoop"
    hub[s].flight.count > 0
  ==>
  var op: Operation;
      retry: boolean;
      e: 0..TABLE_SIZE;
  begin
    op := hub[s].flight.item[0].op;
    retry := hub[s].flight.item[0].retry;
    for i: 0..FLIGHT_SIZE-1 do
      if i < FLIGHT_SIZE-1 then
        hub[s].flight.item[i] := hub[s].flight.item[i+1];
      end;
    end;
    undefine hub[s].flight.item[FLIGHT_SIZE-1];
    hub[s].flight.count := hub[s].flight.count - 1;

    if !op.remote then
      if work[s][op.agent][op.slot].state != ON_BUS then
        error "combined response for an operation that is not on the bus";
      end;
    end;

    -- retry
    if retry then
      if !op.credited then
        if hub[s].replay_credits = 0 then
          error "retried operation finds no replay credit";
        end;
        hub[s].replay_credits := hub[s].replay_credits - 1;
        op.credited := true;
      end;
      push_replay(s, op);
      if !op.remote then
        work[s][op.agent][op.slot].state := QUEUED;
      end;

    -- done, remote operation
    elsif op.remote then
      if op.credited then
        hub[s].replay_credits := hub[s].replay_credits + 1;
      end;
      if hub[s].session != LINK_RESET & op.generation = hub[s].generation then
        send_completion(s, op.entry, op.epoch, false);
      else
        hub[s].response_credits := hub[s].response_credits + 1;
      end;

    -- done, local global operation
    else
      if op.credited then
        hub[s].replay_credits := hub[s].replay_credits + 1;
      end;
      work[s][op.agent][op.slot].state := LOCAL_DONE;

      e := 0;
      while e < TABLE_SIZE & hub[s].table[e].state != FREE do
        e := e + 1;
      end;
      if e = TABLE_SIZE then
        error "no free table entry behind a table credit";
      end;
      hub[s].table[e].agent := op.agent;
      hub[s].table[e].slot := op.slot;
      if hub[s].session = LINK_RESET
         | (RETRY_WHILE_FLUSHING & hub[s].session = FLUSHING) then
        hub[s].table[e].state := ANSWER;
        hub[s].table[e].retry := true;
      else
        hub[s].table[e].state := SENT;
        hub[s].table[e].retry := false;
        send_op(s, e, op.line);
      end;
    end;
  end;
end;

-- LINK

ruleset s: Socket do
  rule "link carries an operation"
    hub[s].tx_op.count > 0
    & hub[1-s].rx_op.count < RX_DEPTH
    & hub[s].session != LINK_RESET
    & hub[1-s].session != LINK_RESET
  ==>
  var n: 0..RX_DEPTH;
  begin
    n := hub[1-s].rx_op.count;
    hub[1-s].rx_op.item[n] := hub[s].tx_op.item[0];
    if STAMP_AT_ARRIVAL then
      hub[1-s].rx_op.item[n].generation := arrival_generation(1-s);
    end;
    hub[1-s].rx_op.count := n + 1;
    pop_op(hub[s].tx_op);
  end;

  rule "link carries a response"
    hub[s].tx_rsp.count > 0
    & !hub[s].ack_due
    & hub[1-s].rx_rsp.count < RX_DEPTH
    & hub[s].session != LINK_RESET
    & hub[1-s].session != LINK_RESET
  ==>
  var n: 0..RX_DEPTH;
  begin
    if hub[s].tx_rsp.item[0].counted then
      hub[s].response_credits := hub[s].response_credits + 1;
    end;
    n := hub[1-s].rx_rsp.count;
    hub[1-s].rx_rsp.item[n] := hub[s].tx_rsp.item[0];
    hub[1-s].rx_rsp.item[n].counted := false;
    hub[1-s].rx_rsp.count := n + 1;
    pop_rsp(hub[s].tx_rsp);
  end;

  rule "link carries a flush request"
    hub[s].request_due
    & hub[1-s].rx_rsp.count < RX_DEPTH
    & hub[s].session != LINK_RESET
    & hub[1-s].session != LINK_RESET
  ==>
  var n: 0..RX_DEPTH;
  begin
    n := hub[1-s].rx_rsp.count;
    undefine hub[1-s].rx_rsp.item[n];
    hub[1-s].rx_rsp.item[n].message := FLUSH_REQUEST;
    hub[1-s].rx_rsp.item[n].counted := false;
    if SESSION_NUMBERS then
      hub[1-s].rx_rsp.item[n].number := hub[s].number;
    end;
    hub[1-s].rx_rsp.item[n].restart := hub[s].restart;
    hub[1-s].rx_rsp.count := n + 1;
    hub[s].request_due := false;
    undefine hub[s].restart;
  end;

  rule "link carries a flush acknowledge"
    hub[s].ack_due
    & hub[1-s].rx_rsp.count < RX_DEPTH
    & hub[s].session != LINK_RESET
    & hub[1-s].session != LINK_RESET
  ==>
  var n: 0..RX_DEPTH;
  begin
    n := hub[1-s].rx_rsp.count;
    undefine hub[1-s].rx_rsp.item[n];
    hub[1-s].rx_rsp.item[n].message := FLUSH_ACK;
    hub[1-s].rx_rsp.item[n].counted := false;
    if SESSION_NUMBERS then
      hub[1-s].rx_rsp.item[n].number := hub[s].ack_number;
    end;
    hub[1-s].rx_rsp.count := n + 1;
    hub[s].ack_due := false;
    undefine hub[s].ack_number;
  end;

  rule "link unit takes a response"
    hub[s].rx_rsp.count > 0
    & hub[s].session != LINK_RESET
  ==>
  var r: LinkRsp;
  begin
    r := hub[s].rx_rsp.item[0];
    pop_rsp(hub[s].rx_rsp);
    switch r.message
    case FLUSH_REQUEST:
      -- every queued operation belongs to an entry that is answered here
      if PURGE_ON_FLUSH then
        hub[s].tx_op.count := 0;
        undefine hub[s].tx_op.item;
      end;
      answer_table(s);
      hub[s].epoch := (hub[s].epoch + 1) % EPOCHS;
      hub[s].generation := (hub[s].generation + 1) % GENERATIONS;
      send_ack(s, r.number);
      -- An acknowledge that this hub was owed may have been lost in the
      -- remote's reset, so the request goes out again.
      if REQUEST_AGAIN & hub[s].session = FLUSHING & r.restart then
        request_flush(s, false);
      end;
    case FLUSH_ACK:
      if SESSION_NUMBERS & r.number != hub[s].number then
        -- answers an earlier request
      elsif hub[s].session != FLUSHING then
        error "flush acknowledge outside a flush";
      else
        hub[s].session := UP;
      end;
    case COMPLETION:
      if hub[s].session = UP
         & hub[s].table[r.entry].state = SENT
         & r.epoch = hub[s].epoch then
        hub[s].table[r.entry].state := ANSWER;
        hub[s].table[r.entry].retry := r.retry;
      end;
    end;
  end;
end;

-- RESETS

ruleset s: Socket do
  rule "lclk reset asserted"
    lclk_resets > 0
    & (RESET_SOCKET = 2 | s = RESET_SOCKET)
    & hub[s].session != LINK_RESET
  ==>
  begin
    lclk_resets := lclk_resets - 1;
    empty_link(s);
    answer_table(s);
    hub[s].session := LINK_RESET;
  end;

  rule "lclk reset released"
    hub[s].session = LINK_RESET
  ==>
  begin
    request_flush(s, true);
  end;

  -- The hub and its agents share fclk and its reset.
  rule "fclk reset"
    fclk_resets > 0
    & (RESET_SOCKET = 2 | s = RESET_SOCKET)
    & hub[s].session != LINK_RESET
  ==>
  begin
    fclk_resets := fclk_resets - 1;
    clear_hub(s);
    clear_agents(s);
    request_flush(s, true);
  end;
end;

-- COUNTS

function table_holders(s: Socket): 0..TABLE_SIZE + REPLAY_SIZE + FLIGHT_SIZE;
var n: 0..TABLE_SIZE + REPLAY_SIZE + FLIGHT_SIZE;
begin
  n := 0;
  for e: Entry do
    if hub[s].table[e].state != FREE then
      n := n + 1;
    end;
  end;
  for i: 0..REPLAY_SIZE-1 do
    if i < hub[s].replay.count then
      if !hub[s].replay.item[i].remote then
        n := n + 1;
      end;
    end;
  end;
  for i: 0..FLIGHT_SIZE-1 do
    if i < hub[s].flight.count then
      if !hub[s].flight.item[i].op.remote then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function response_holders(s: Socket): 0..REPLAY_SIZE + FLIGHT_SIZE + RSP_FIFO_SIZE;
var n: 0..REPLAY_SIZE + FLIGHT_SIZE + RSP_FIFO_SIZE;
begin
  n := 0;
  for i: 0..REPLAY_SIZE-1 do
    if i < hub[s].replay.count then
      if hub[s].replay.item[i].remote then
        n := n + 1;
      end;
    end;
  end;
  for i: 0..FLIGHT_SIZE-1 do
    if i < hub[s].flight.count then
      if hub[s].flight.item[i].op.remote then
        n := n + 1;
      end;
    end;
  end;
  for i: 0..RSP_FIFO_SIZE - 1 do
    if i < hub[s].tx_rsp.count then
      if hub[s].tx_rsp.item[i].counted then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function credited_in_flight(s: Socket): 0..REPLAY_SIZE + FLIGHT_SIZE;
var n: 0..REPLAY_SIZE + FLIGHT_SIZE;
begin
  n := 0;
  for i: 0..REPLAY_SIZE-1 do
    if i < hub[s].replay.count then
      if hub[s].replay.item[i].credited then
        n := n + 1;
      end;
    end;
  end;
  for i: 0..FLIGHT_SIZE-1 do
    if i < hub[s].flight.count then
      if hub[s].flight.item[i].op.credited then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

-- PROPERTIES

invariant "one owner per line"
  forall l: Line do
    forall s1: Socket do forall a1: Agent do
      forall s2: Socket do forall a2: Agent do
        (cache[s1][a1][l].owner & cache[s2][a2][l].owner) -> (s1 = s2 & a1 = a2)
      end end
    end end
  end;

invariant "owner holds the last written value"
  forall l: Line do
    forall s: Socket do forall a: Agent do
      cache[s][a][l].owner -> cache[s][a][l].value = written[l]
    end end
  end;

invariant "replay credits balance"
  forall s: Socket do
    hub[s].replay_credits
    + credited_in_flight(s) = REPLAY_SIZE
  end;

invariant "table credits balance"
  forall s: Socket do
    hub[s].table_credits + table_holders(s) = TABLE_SIZE
  end;

invariant "response credits balance"
  forall s: Socket do
    hub[s].response_credits + response_holders(s) = RESPONSE_CREDITS
  end;

liveness "every operation can finish"
  forall s: Socket do forall a: Agent do forall t: Slot do
    work[s][a][t].state = IDLE
  end end end;
