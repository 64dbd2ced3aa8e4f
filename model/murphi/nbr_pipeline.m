-- nbr_table scheduling and reorder pipeline, cycle by cycle

-- One rule firing is one clock cycle. The rule set picks this cycle's inputs
-- (each port's offer and the configuration agent's command), and the clock
-- procedure computes every register's next value from the current ones.

const
  PORTS: 2;
  BANKS: 2;
  TAGS: 4;
  SECOND_PORT_TAGS: 2;
  QUEUE_DEPTH: 2;
  INGRESS_DEPTH: 4;
  VALUES: 2;

  -- Bank input and SRAM registers. The read data and corrected registers
  -- are left out. The tag delay line spans the bank stages and the launch
  -- register, and the response select uses the rotation of BANK_STAGES
  -- cycles ago.
  BANK_STAGES: 2;
  LINE_LENGTH: BANK_STAGES + 1;
  LAST_STAGE: BANK_STAGES - 1;

  -- Slots of the requested bank that a configuration request can lose to
  -- lookups which did not join an empty queue.
  CONFIG_LOST_SLOTS_MAX: 1;

  -- Cycles in which every lookup is answered and the configuration request
  -- served once the inputs stop.
  DRAIN_CYCLES_MAX: 12;

  -- The drain check multiplies the run time by about four, so it is made in
  -- a separate run with three tags on port 0.
  CHECK_DRAIN: false;

  -- Nonzero only to show that configuration can wait without bound.
  CONFIG_WAIT_LIMIT: 0;

  -- Rejected rules. Each is set true only to reproduce its counterexample.
  ONE_DISPATCH: false;
  YIELD_WITHOUT_FLAG: false;
  FORCED_SLOT: false;
  LATE_CLEAR: false;
  FLAG_BEFORE_POP: false;

type
  Port: 0..PORTS-1;
  Bank: 0..BANKS-1;
  Tag: 0..TAGS-1;
  TagCount: 0..TAGS;
  Value: 0..VALUES-1;
  QueueIndex: 0..QUEUE_DEPTH-1;
  QueueCount: 0..QUEUE_DEPTH;
  IngressIndex: 0..INGRESS_DEPTH-1;
  IngressCount: 0..INGRESS_DEPTH;
  LineIndex: 0..LINE_LENGTH-1;
  StageIndex: 0..BANK_STAGES-1;

  -- No offer, or a lookup for bank offer - 1
  Offer: 0..BANKS;
  Offers: array[Port] of Offer;

  -- No command, read or write. Requests go to bank 0 only, because swapping
  -- both the port numbers and the bank numbers maps the model onto itself.
  Command: 0..2;

  IngressEntry: record
    bank: Bank;
    tag: Tag;
  end;

  QueueEntry: record
    tag: Tag;
    flag: boolean;
    joined_empty: boolean;
    yielded: boolean;
  end;

  BankQueue: record
    count: QueueCount;
    entry: array[QueueIndex] of QueueEntry;
  end;

  Launch: record
    valid: boolean;
    tag: Tag;
    joined_empty: boolean;
  end;

  LineEntry: record
    valid: boolean;
    tag: Tag;
  end;

  FrontEnd: record
    ready: boolean;
    ingress: array[IngressIndex] of IngressEntry;
    ingress_count: IngressCount;
    queue: array[Bank] of BankQueue;
    launch: Launch;
    line: array[LineIndex] of LineEntry;
    capture: LineEntry;
    rob_ready: array[Tag] of boolean;
    head: Tag;
    outstanding: TagCount;
  end;

  StageKind: enum { STAGE_IDLE, STAGE_LOOKUP, STAGE_CONFIG };

  Stage: record
    kind: StageKind;
    port: Port;
    tag: Tag;
    data: Value;
  end;

  BankState: record
    stage: array[StageIndex] of Stage;
    memory: Value;
    request: boolean;
    taken_last: boolean;
  end;

  Access: enum { CFG_READ, CFG_WRITE };

  Agent: record
    waiting: boolean;
    bank: Bank;
    access: Access;
    value: Value;
    taken: boolean;
    lost: 0..CONFIG_LOST_SLOTS_MAX;
    wait: 0..CONFIG_WAIT_LIMIT;
  end;

  State: record
    rotation: Bank;
    front: array[Port] of FrontEnd;
    bank: array[Bank] of BankState;
    agent: Agent;
    last_written: array[Bank] of Value;
    writes_applied: array[Bank] of 0..2;
  end;

var
  st: State;


-- Helpers

procedure idle_stage(var s: Stage);
begin
  s.kind := STAGE_IDLE;
  undefine s.port;
  undefine s.tag;
  undefine s.data;
end;

procedure empty_launch(var l: Launch);
begin
  l.valid := false;
  undefine l.tag;
  undefine l.joined_empty;
end;

procedure empty_line(var e: LineEntry);
begin
  e.valid := false;
  undefine e.tag;
end;

procedure pop_queue(var q: BankQueue);
begin
  for i: QueueIndex do
    if i < q.count - 1 then
      q.entry[i] := q.entry[i + 1];
    end;
  end;
  q.count := q.count - 1;
  undefine q.entry[q.count];
end;

procedure agent_idle(var a: Agent);
begin
  a.waiting := false;
  undefine a.bank;
  undefine a.access;
  undefine a.value;
  undefine a.taken;
  undefine a.lost;
  undefine a.wait;
end;

function tags_of(p: Port): TagCount;
begin
  if p = 0 then
    return TAGS;
  end;
  return SECOND_PORT_TAGS;
end;

function port_for_bank(b: Bank; t: Bank): Port;
begin
  return (b + PORTS - t) % PORTS;
end;

function bank_for_port(p: Port; t: Bank): Bank;
begin
  return (p + t) % BANKS;
end;

function idle(var s: State): boolean;
begin
  return !s.agent.waiting & forall p: Port do s.front[p].outstanding = 0 end;
end;


-- One clock cycle

procedure clock(var s: State; offer: Offers; command: Command);
var old_front: array[Port] of FrontEnd;
    old_bank: array[Bank] of BankState;
    t: Bank;
    p: Port;
    b: Bank;
    slot: Bank;
    released: boolean;
    launched: boolean;
    moved: array[IngressIndex] of boolean;
    found: array[Bank] of boolean;
    any_moved: boolean;
    n: IngressCount;
    q: QueueCount;
    left: QueueCount;
    tag: Tag;
    cfg_done: boolean;
begin
  old_front := s.front;
  old_bank := s.bank;
  t := s.rotation;

  -- Configuration result returns to the agent
  cfg_done := false;
  for b2: Bank do
    if old_bank[b2].stage[LAST_STAGE].kind = STAGE_CONFIG then
      if !s.agent.waiting | s.agent.bank != b2 then
        error "configuration result while the agent waits for none";
      end;
      if s.agent.access = CFG_WRITE then
        assert s.writes_applied[b2] <= 1 "configuration slot claimed twice";
        assert s.bank[b2].memory = s.agent.value & s.writes_applied[b2] = 1 "configuration write lost";
        s.last_written[b2] := s.agent.value;
      else
        assert old_bank[b2].stage[LAST_STAGE].data = s.last_written[b2] "configuration read returns stale data";
      end;
      cfg_done := true;
    end;
  end;

  -- Bank pipeline behind the input register, SRAM access on entry to stage 1
  for b2: Bank do
    for i: StageIndex do
      if i > 0 then
        s.bank[b2].stage[i] := old_bank[b2].stage[i - 1];
      end;
    end;
    if old_bank[b2].stage[0].kind = STAGE_CONFIG then
      if s.agent.access = CFG_WRITE then
        s.bank[b2].memory := s.agent.value;
        if s.writes_applied[b2] < 2 then
          s.writes_applied[b2] := s.writes_applied[b2] + 1;
        end;
      end;
      s.bank[b2].stage[1].data := s.bank[b2].memory;
    end;
  end;

  -- Bank input register, request crossbar and configuration slot
  for b2: Bank do
    p := port_for_bank(b2, t);
    s.bank[b2].taken_last := false;
    if old_front[p].launch.valid then
      s.bank[b2].stage[0].kind := STAGE_LOOKUP;
      s.bank[b2].stage[0].port := p;
      s.bank[b2].stage[0].tag := old_front[p].launch.tag;
      undefine s.bank[b2].stage[0].data;
      if old_bank[b2].request then
        if FORCED_SLOT then
          error "lookup and configuration access meet in one slot";
        end;
        if !old_front[p].launch.joined_empty then
          if s.agent.lost < CONFIG_LOST_SLOTS_MAX then
            s.agent.lost := s.agent.lost + 1;
          else
            error "configuration request loses too many slots to queued lookups";
          end;
        end;
      end;
    elsif old_bank[b2].request then
      assert !s.agent.taken "configuration request taken twice";
      s.agent.taken := true;
      s.bank[b2].stage[0].kind := STAGE_CONFIG;
      undefine s.bank[b2].stage[0].port;
      undefine s.bank[b2].stage[0].tag;
      undefine s.bank[b2].stage[0].data;
      if LATE_CLEAR then
        s.bank[b2].taken_last := true;
      else
        s.bank[b2].request := false;
      end;
    else
      idle_stage(s.bank[b2].stage[0]);
    end;
    if LATE_CLEAR & old_bank[b2].taken_last then
      s.bank[b2].request := false;
    end;
  end;

  for p2: Port do

    -- Reorder buffer read of the head
    released := false;
    if old_front[p2].rob_ready[old_front[p2].head] then
      s.front[p2].rob_ready[old_front[p2].head] := false;
      s.front[p2].head := (old_front[p2].head + 1) % tags_of(p2);
      s.front[p2].outstanding := old_front[p2].outstanding - 1;
      released := true;
    end;

    -- Reorder buffer write from the capture register
    if old_front[p2].capture.valid then
      tag := old_front[p2].capture.tag;
      if (tag + tags_of(p2) - old_front[p2].head) % tags_of(p2) >= old_front[p2].outstanding then
        error "result for a tag that is not allocated";
      end;
      if old_front[p2].rob_ready[tag] then
        error "result for a tag that is already ready";
      end;
      s.front[p2].rob_ready[tag] := true;
    end;

    -- Response crossbar and capture register
    b := (p2 + t + BANKS * BANK_STAGES - BANK_STAGES) % BANKS;
    if old_front[p2].line[LINE_LENGTH - 1].valid then
      if old_bank[b].stage[LAST_STAGE].kind != STAGE_LOOKUP then
        error "expected result missing at the capture register";
      end;
      if old_bank[b].stage[LAST_STAGE].port != p2
         | old_bank[b].stage[LAST_STAGE].tag != old_front[p2].line[LINE_LENGTH - 1].tag then
        error "capture register takes another request's result";
      end;
    else
      if old_bank[b].stage[LAST_STAGE].kind = STAGE_LOOKUP & old_bank[b].stage[LAST_STAGE].port = p2 then
        error "result arrives with no tag waiting for it";
      end;
    end;
    s.front[p2].capture := old_front[p2].line[LINE_LENGTH - 1];

    -- Tag delay line
    for i: LineIndex do
      if i > 0 then
        s.front[p2].line[i] := old_front[p2].line[i - 1];
      end;
    end;

    -- Slot select and launch register for the next cycle's bank
    slot := bank_for_port(p2, (t + 1) % BANKS);
    launched := false;
    empty_launch(s.front[p2].launch);
    if old_front[p2].queue[slot].count > 0 then
      if old_bank[slot].request & (old_front[p2].queue[slot].entry[0].flag | YIELD_WITHOUT_FLAG) then
        assert !old_front[p2].queue[slot].entry[0].yielded "lookup yields twice";
        assert !old_front[p2].queue[slot].entry[0].joined_empty "lookup that joined an empty queue misses its slot";
        s.front[p2].queue[slot].entry[0].flag := false;
        s.front[p2].queue[slot].entry[0].yielded := true;
      else
        launched := true;
        s.front[p2].launch.valid := true;
        s.front[p2].launch.tag := old_front[p2].queue[slot].entry[0].tag;
        s.front[p2].launch.joined_empty := old_front[p2].queue[slot].entry[0].joined_empty;
        pop_queue(s.front[p2].queue[slot]);
      end;
    end;
    s.front[p2].line[0].valid := launched;
    if launched then
      s.front[p2].line[0].tag := s.front[p2].launch.tag;
    else
      undefine s.front[p2].line[0].tag;
    end;

    -- Ingress buffer to bank queues, oldest first per bank
    for b2: Bank do
      found[b2] := false;
    end;
    any_moved := false;
    for i: IngressIndex do
      moved[i] := false;
      if i < old_front[p2].ingress_count then
        b := old_front[p2].ingress[i].bank;
        q := old_front[p2].queue[b].count;
        if !found[b] & !(ONE_DISPATCH & any_moved) & q < QUEUE_DEPTH then
          moved[i] := true;
          any_moved := true;

          -- Entries left after this edge's pop
          left := q;
          if launched & slot = b then
            left := q - 1;
          end;

          n := s.front[p2].queue[b].count;
          s.front[p2].queue[b].entry[n].tag := old_front[p2].ingress[i].tag;
          s.front[p2].queue[b].entry[n].flag := left > 0 | (FLAG_BEFORE_POP & q > 0);
          s.front[p2].queue[b].entry[n].joined_empty := left = 0;
          s.front[p2].queue[b].entry[n].yielded := false;
          s.front[p2].queue[b].count := n + 1;
        end;
        if !moved[i] & q < QUEUE_DEPTH & !found[b] then
          error "ingress entry held while its queue has room";
        end;
        found[b] := true;
      end;
    end;
    n := 0;
    for i: IngressIndex do
      undefine s.front[p2].ingress[i];
    end;
    for i: IngressIndex do
      if i < old_front[p2].ingress_count & !moved[i] then
        s.front[p2].ingress[n] := old_front[p2].ingress[i];
        n := n + 1;
      end;
    end;

    -- Accept and tag allocation
    if old_front[p2].ready & offer[p2] > 0 then
      assert s.front[p2].outstanding < tags_of(p2) "tag allocated with none free";
      s.front[p2].ingress[n].bank := offer[p2] - 1;
      s.front[p2].ingress[n].tag := (old_front[p2].head + old_front[p2].outstanding) % tags_of(p2);
      n := n + 1;
      s.front[p2].outstanding := s.front[p2].outstanding + 1;
    end;
    s.front[p2].ingress_count := n;

    -- Registered ready
    s.front[p2].ready := n < INGRESS_DEPTH & s.front[p2].outstanding < tags_of(p2);
  end;

  -- Configuration agent
  if cfg_done then
    agent_idle(s.agent);
  elsif CONFIG_WAIT_LIMIT > 0 & s.agent.waiting then
    if s.bank[s.agent.bank].request then
      if s.agent.wait < CONFIG_WAIT_LIMIT then
        s.agent.wait := s.agent.wait + 1;
      else
        error "configuration request waits past the limit";
      end;
    end;
  end;
  if command > 0 & !s.agent.waiting then
    b := 0;
    s.agent.waiting := true;
    s.agent.bank := b;
    s.agent.taken := false;
    s.agent.lost := 0;
    if CONFIG_WAIT_LIMIT > 0 then
      s.agent.wait := 0;
    end;
    s.bank[b].request := true;
    if command = 2 then
      s.agent.access := CFG_WRITE;
      s.agent.value := (s.last_written[b] + 1) % VALUES;
      s.writes_applied[b] := 0;
    else
      s.agent.access := CFG_READ;
    end;
  end;

  s.rotation := (t + 1) % BANKS;
end;


-- Cycles until every lookup is answered and the agent idle, with no input
function drain_cycles(var s: State): 0..DRAIN_CYCLES_MAX + 1;
var d: State;
    quiet: Offers;
    cycles: 0..DRAIN_CYCLES_MAX + 1;
begin
  d := s;
  for p: Port do
    quiet[p] := 0;
  end;
  cycles := 0;
  while !idle(d) & cycles <= DRAIN_CYCLES_MAX do
    clock(d, quiet, 0);
    cycles := cycles + 1;
  end;
  return cycles;
end;


startstate
begin
  st.rotation := 0;
  for p: Port do
    st.front[p].ready := true;
    for i: IngressIndex do
      undefine st.front[p].ingress[i];
    end;
    st.front[p].ingress_count := 0;
    for b: Bank do
      st.front[p].queue[b].count := 0;
      for i: QueueIndex do
        undefine st.front[p].queue[b].entry[i];
      end;
    end;
    empty_launch(st.front[p].launch);
    for i: LineIndex do
      empty_line(st.front[p].line[i]);
    end;
    empty_line(st.front[p].capture);
    for t: Tag do
      st.front[p].rob_ready[t] := false;
    end;
    st.front[p].head := 0;
    st.front[p].outstanding := 0;
  end;
  for b: Bank do
    for i: StageIndex do
      idle_stage(st.bank[b].stage[i]);
    end;
    st.bank[b].memory := 0;
    st.bank[b].request := false;
    st.bank[b].taken_last := false;
    st.last_written[b] := 0;
    st.writes_applied[b] := 0;
  end;
  agent_idle(st.agent);
end;


ruleset offer0: Offer; offer1: Offer; command: Command do
  rule "clock"
    (command = 0 | !st.agent.waiting)
    & (offer0 = 0 | st.front[0].ready)
    & (offer1 = 0 | st.front[1].ready)
  ==>
  var offer: Offers;
  begin
    offer[0] := offer0;
    offer[1] := offer1;
    clock(st, offer, command);
  end;
end;


invariant "one configuration request at a time"
  forall b: Bank do st.bank[b].request -> (st.agent.waiting & st.agent.bank = b) end;

invariant "every lookup answered and the request served once the inputs stop"
  CHECK_DRAIN -> drain_cycles(st) <= DRAIN_CYCLES_MAX;
