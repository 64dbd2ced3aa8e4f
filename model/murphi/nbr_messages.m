-- nbr_table ordering protocol at message level

-- Every port, bank and the configuration agent steps on its own, so any
-- timing between them is allowed. A bank still takes its slots in rotation
-- order, one slot message from the scheduled port per slot.

const
  PORTS: 2;
  BANKS: 2;
  TAGS: 2;
  QUEUE_DEPTH: 2;
  VALUES: 2;
  RETURN_DEPTH: 2;

  -- Rejected rules. Each is set true only to reproduce its counterexample.
  AGENT_CLEARS_REQUEST: false;
  FORCED_SLOT: false;
  FORCED_SLOT_KEEPS_LOOKUP: false;
  YIELD_KEEPS_FLAG: false;

type
  Port: 0..PORTS-1;
  Bank: 0..BANKS-1;
  Tag: 0..TAGS-1;
  TagCount: 0..TAGS;
  Value: 0..VALUES-1;
  QueueIndex: 0..QUEUE_DEPTH-1;
  QueueCount: 0..QUEUE_DEPTH;
  ReturnIndex: 0..RETURN_DEPTH-1;
  ReturnCount: 0..RETURN_DEPTH;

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

  SlotKind: enum { SLOT_NONE, SLOT_LAUNCH, SLOT_EMPTY };

  SlotMessage: record
    kind: SlotKind;
    tag: Tag;
  end;

  ResultMessage: record
    valid: boolean;
    tag: Tag;
  end;

  RobState: enum { ROB_FREE, ROB_WAITING, ROB_READY };

  RobEntry: record
    state: RobState;
    bank: Bank;
    served: boolean;
  end;

  FrontEnd: record
    queue: array[Bank] of BankQueue;
    next_tag: Tag;
    outstanding: TagCount;
  end;

  BackEnd: record
    rob: array[Tag] of RobEntry;
    head: Tag;
  end;

  Access: enum { CFG_READ, CFG_WRITE };

  ConfigRequest: record
    pending: boolean;
    access: Access;
    value: Value;
  end;

  ConfigResult: record
    bank: Bank;
    access: Access;
    data: Value;
  end;

  AgentState: enum { AGENT_IDLE, AGENT_WAITING };

  Agent: record
    state: AgentState;
    bank: Bank;
    access: Access;
    value: Value;
  end;

var
  front: array[Port] of FrontEnd;
  back: array[Port] of BackEnd;
  link: array[Port] of array[Bank] of SlotMessage;
  result: array[Bank] of array[Port] of ResultMessage;
  slot_port: array[Bank] of Port;
  memory: array[Bank] of Value;
  request: array[Bank] of ConfigRequest;
  agent: Agent;
  return_queue: array[ReturnIndex] of ConfigResult;
  return_count: ReturnCount;
  last_written: array[Bank] of Value;
  writes_applied: array[Bank] of 0..2;


-- Queue helpers

procedure clear_queue_entry(var e: QueueEntry);
begin
  undefine e;
end;

procedure pop_queue(var q: BankQueue);
begin
  for i: QueueIndex do
    if i < q.count - 1 then
      q.entry[i] := q.entry[i + 1];
    end;
  end;
  q.count := q.count - 1;
  clear_queue_entry(q.entry[q.count]);
end;

procedure clear_slot(var s: SlotMessage);
begin
  s.kind := SLOT_NONE;
  undefine s.tag;
end;

procedure send_config_result(b: Bank; a: Access; d: Value);
begin
  assert return_count < RETURN_DEPTH "configuration return queue overflow";
  return_queue[return_count].bank := b;
  return_queue[return_count].access := a;
  return_queue[return_count].data := d;
  return_count := return_count + 1;
end;

procedure config_access(b: Bank);
begin
  if request[b].access = CFG_WRITE then
    memory[b] := request[b].value;
    if writes_applied[b] < 2 then
      writes_applied[b] := writes_applied[b] + 1;
    end;
  end;
  send_config_result(b, request[b].access, memory[b]);
end;

procedure release_request(b: Bank);
begin
  request[b].pending := false;
  undefine request[b].access;
  undefine request[b].value;
end;


startstate
begin
  for p: Port do
    for b: Bank do
      front[p].queue[b].count := 0;
      for i: QueueIndex do
        clear_queue_entry(front[p].queue[b].entry[i]);
      end;
      clear_slot(link[p][b]);
      result[b][p].valid := false;
      undefine result[b][p].tag;
    end;
    front[p].next_tag := 0;
    front[p].outstanding := 0;
    for t: Tag do
      back[p].rob[t].state := ROB_FREE;
      undefine back[p].rob[t].bank;
      undefine back[p].rob[t].served;
    end;
    back[p].head := 0;
  end;
  for b: Bank do
    slot_port[b] := b % PORTS;
    memory[b] := 0;
    last_written[b] := 0;
    writes_applied[b] := 0;
    release_request(b);
  end;
  agent.state := AGENT_IDLE;
  undefine agent.bank;
  undefine agent.access;
  undefine agent.value;
  for i: ReturnIndex do
    undefine return_queue[i];
  end;
  return_count := 0;
end;


-- Lookup accepted by port p for bank b

ruleset p: Port; b: Bank do
  rule "accept lookup"
    front[p].outstanding < TAGS & front[p].queue[b].count < QUEUE_DEPTH
  ==>
  var t: Tag;
      n: QueueCount;
  begin
    t := front[p].next_tag;
    assert back[p].rob[t].state = ROB_FREE "tag allocated twice";
    back[p].rob[t].state := ROB_WAITING;
    back[p].rob[t].bank := b;
    back[p].rob[t].served := false;
    front[p].next_tag := (t + 1) % TAGS;
    front[p].outstanding := front[p].outstanding + 1;

    n := front[p].queue[b].count;
    front[p].queue[b].entry[n].tag := t;
    front[p].queue[b].entry[n].flag := n > 0;
    front[p].queue[b].entry[n].joined_empty := n = 0;
    front[p].queue[b].entry[n].yielded := false;
    front[p].queue[b].count := n + 1;
  end;
end;


-- Port p fills its launch register for its next bank-b slot

ruleset p: Port; b: Bank do
  rule "load launch register"
    slot_port[b] = p & link[p][b].kind = SLOT_NONE
  ==>
  begin
    if front[p].queue[b].count = 0 then
      link[p][b].kind := SLOT_EMPTY;
    elsif request[b].pending & front[p].queue[b].entry[0].flag then
      assert !front[p].queue[b].entry[0].yielded "lookup yields twice";
      assert !front[p].queue[b].entry[0].joined_empty "lookup that joined an empty queue yields";
      if !YIELD_KEEPS_FLAG then
        front[p].queue[b].entry[0].flag := false;
      end;
      front[p].queue[b].entry[0].yielded := true;
      link[p][b].kind := SLOT_EMPTY;
    else
      link[p][b].kind := SLOT_LAUNCH;
      link[p][b].tag := front[p].queue[b].entry[0].tag;
      pop_queue(front[p].queue[b]);
    end;
  end;
end;


-- Bank b takes its slot from the scheduled port

ruleset b: Bank do
  rule "bank slot"
    link[slot_port[b]][b].kind != SLOT_NONE
    & !result[b][slot_port[b]].valid
    & return_count < RETURN_DEPTH
  ==>
  var p: Port;
      t: Tag;
  begin
    p := slot_port[b];
    if link[p][b].kind = SLOT_LAUNCH then
      t := link[p][b].tag;
      if FORCED_SLOT & request[b].pending & FORCED_SLOT_KEEPS_LOOKUP then
        back[p].rob[t].served := true;
        result[b][p].valid := true;
        result[b][p].tag := t;
        send_config_result(b, request[b].access, memory[b]);
        release_request(b);
      elsif FORCED_SLOT & request[b].pending then
        config_access(b);
        release_request(b);
        result[b][p].valid := true;
        result[b][p].tag := t;
      else
        back[p].rob[t].served := true;
        result[b][p].valid := true;
        result[b][p].tag := t;
      end;
    elsif request[b].pending then
      config_access(b);
      if !AGENT_CLEARS_REQUEST then
        release_request(b);
      end;
    end;
    clear_slot(link[p][b]);
    slot_port[b] := (p + 1) % PORTS;
  end;
end;


-- Reorder buffer receives a bank result

ruleset b: Bank; p: Port do
  rule "result to reorder buffer"
    result[b][p].valid
  ==>
  var t: Tag;
  begin
    t := result[b][p].tag;
    if back[p].rob[t].state != ROB_WAITING then
      error "result for a tag that is not waiting";
    end;
    assert back[p].rob[t].bank = b "result from the wrong bank";
    assert back[p].rob[t].served "result carries data the bank did not read for it";
    back[p].rob[t].state := ROB_READY;
    undefine back[p].rob[t].bank;
    undefine back[p].rob[t].served;
    result[b][p].valid := false;
    undefine result[b][p].tag;
  end;
end;


-- In-order release

ruleset p: Port do
  rule "response"
    back[p].rob[back[p].head].state = ROB_READY
  ==>
  var h: Tag;
  begin
    h := back[p].head;
    assert (h + front[p].outstanding) % TAGS = front[p].next_tag "response out of request order";
    back[p].rob[h].state := ROB_FREE;
    back[p].head := (h + 1) % TAGS;
    front[p].outstanding := front[p].outstanding - 1;
  end;
end;


-- Configuration agent

ruleset b: Bank; a: Access do
  rule "configuration request"
    agent.state = AGENT_IDLE & !request[b].pending
  ==>
  begin
    agent.state := AGENT_WAITING;
    agent.bank := b;
    agent.access := a;
    request[b].pending := true;
    request[b].access := a;
    if a = CFG_WRITE then
      agent.value := (last_written[b] + 1) % VALUES;
      request[b].value := agent.value;
      writes_applied[b] := 0;
    else
      undefine agent.value;
      undefine request[b].value;
    end;
  end;
end;

rule "configuration answer"
  return_count > 0
==>
var r: ConfigResult;
begin
  r := return_queue[0];
  for i: ReturnIndex do
    if i < return_count - 1 then
      return_queue[i] := return_queue[i + 1];
    end;
  end;
  return_count := return_count - 1;
  undefine return_queue[return_count];

  if agent.state != AGENT_WAITING then
    error "configuration answer while the agent waits for none";
  end;
  if r.bank != agent.bank | r.access != agent.access then
    error "configuration answer for another request";
  end;
  if r.access = CFG_WRITE then
    assert writes_applied[r.bank] <= 1 "configuration slot claimed twice";
    assert memory[r.bank] = agent.value & writes_applied[r.bank] = 1 "configuration write lost";
    last_written[r.bank] := agent.value;
  else
    assert r.data = last_written[r.bank] "configuration read returns stale data";
  end;
  if AGENT_CLEARS_REQUEST then
    release_request(r.bank);
  end;
  agent.state := AGENT_IDLE;
  undefine agent.bank;
  undefine agent.access;
  undefine agent.value;
end;


invariant "one configuration request at a time"
  agent.state = AGENT_IDLE -> forall b: Bank do !request[b].pending end;

liveness "every lookup answered and the agent idle"
  agent.state = AGENT_IDLE
  & forall p: Port do front[p].outstanding = 0 end;
