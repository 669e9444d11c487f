-- Messages between ports, lookup core, walkers and sequencer

const
  -- size and cuts
  PORTS: 2;
  PARTITIONS: 2;
  WAYS: 2;
  PAGES: 2;
  MICRO_ENTRIES: 2;
  WRITING_PORT: 0;
  WRITE_ANY_PAGE: true;
  HOLDING_PORTS: 1;
  EAGER_PORTS: true;
  PARTITION_SCOPE: false;
  GENERATIONS: 2;
  MASK_CHANGES: 0;
  REMAPS: 1;
  REMAPPED_PARTITION: 0;
  REMAPPED_PAGE: 0;
  PORT_QUEUE: 3;
  WALKER_QUEUE: 3;

  -- rule changes found by the models (false gives the original rule)
  HOLD_FILLS_AT_INVAL: true;
  HIT_REPLACES_REMEMBERED: true;
  KEEP_RESERVATION: true;
  RETRY_RESERVES: true;

type
  Port: 0..PORTS-1;
  Partition: 0..PARTITIONS-1;
  Way: 0..WAYS-1;
  Page: 0..PAGES-1;
  MicroIndex: 0..MICRO_ENTRIES-1;
  Generation: 0..GENERATIONS-1;
  JoinChoice: 0..PORTS;

  Scope: enum { SCOPE_ALL, SCOPE_PARTITION, SCOPE_PAGE };
  Command: record
    scope: Scope;
    partition: Partition;
    page: Page;
  end;

  TlbWay: record
    valid: boolean;
    owner: Partition;
    page: Page;
    generation: Generation;
  end;

  MicroEntry: record
    valid: boolean;
    partition: Partition;
    page: Page;
    generation: Generation;
  end;

  Response: record
    valid: boolean;
    partition: Partition;
    page: Page;
    generation: Generation;
    fault: boolean;
  end;

  -- messages
  MessageKind: enum {
    MSG_HIT, MSG_WALK, MSG_WAIT, MSG_RETRY, MSG_RELEASE, MSG_INVAL, MSG_DRAIN, MSG_ANSWER,
    MSG_WALK_START, MSG_FILL_DONE, MSG_WALKER_INVAL,
    MSG_FILL_REQUEST, MSG_WALK_END_NOFILL, MSG_INVAL_TAKEN
  };
  Message: record
    kind: MessageKind;
    port: Port;
    page: Page;
    write: boolean;
    generation: Generation;
    fault: boolean;
    cacheable: boolean;
    replace_valid: boolean;
    replace_way: Way;
  end;
  PortQueue: record
    count: 0..PORT_QUEUE;
    slot: array[0..PORT_QUEUE-1] of Message;
  end;
  WalkerQueue: record
    count: 0..WALKER_QUEUE;
    slot: array[0..WALKER_QUEUE-1] of Message;
  end;

  Miss: record
    valid: boolean;
    partition: Partition;
    page: Page;
    write: boolean;
  end;

  PortPhase: enum { PORT_IDLE, PORT_LOOKUP, PORT_WAIT, PORT_WALK };
  PortState: record
    phase: PortPhase;
    partition: Partition;
    page: Page;
    write: boolean;
    micro: array[MicroIndex] of MicroEntry;
    response: Response;
    drain_seen: boolean;
    drain_pending: boolean;
  end;

  WalkerPhase: enum { WALKER_IDLE, WALKER_WALK, WALKER_FILL };
  Walker: record
    phase: WalkerPhase;
    port: Port;
    page: Page;
    write: boolean;
    replace_valid: boolean;
    replace_way: Way;
    cancelled: boolean;
  end;

  SequencerPhase: enum { SEQ_IDLE, SEQ_REQUEST, SEQ_WALKERS, SEQ_WALKS, SEQ_DRAIN };

var
  -- software view
  table: array[Partition] of array[Page] of Generation;
  stale_allowed: array[Partition] of array[Page] of boolean;
  mask: array[Partition] of array[Way] of boolean;
  mask_changes: 0..MASK_CHANGES;
  remaps: 0..REMAPS;

  -- ports and their channels
  ports: array[Port] of PortState;
  miss: array[Port] of Miss;
  to_port: array[Port] of PortQueue;

  -- lookup core
  tlb: array[Way] of TlbWay;
  fill_pointer: array[Partition] of Way;
  busy: array[Partition] of boolean;
  waiting: array[Partition] of array[Port] of boolean;
  reserved_valid: array[Partition] of boolean;
  reserved: array[Partition] of Port;
  pointer: array[Partition] of Port;
  fills_held: array[Partition] of boolean;

  -- walkers and their channels
  walkers: array[Partition] of Walker;
  to_walker: array[Partition] of WalkerQueue;
  to_core: array[Partition] of WalkerQueue;

  -- sequencer
  sequencer: SequencerPhase;
  command: Command;
  untaken: array[Partition] of boolean;
  pending_walks: array[Partition] of boolean;

function MicroUsed(n: Port; i: MicroIndex): boolean;
begin
  return n = 0;
end;

function Writable(generation: Generation): boolean;
begin
  return generation = 1;
end;

function Previous(generation: Generation): Generation;
begin
  return (generation + GENERATIONS - 1) % GENERATIONS;
end;

function AffectsPartition(c: Command; p: Partition): boolean;
begin
  return c.scope = SCOPE_ALL | c.partition = p;
end;

function AffectsPage(c: Command; p: Partition; x: Page): boolean;
begin
  return c.scope = SCOPE_ALL
       | (c.scope = SCOPE_PARTITION & c.partition = p)
       | (c.scope = SCOPE_PAGE & c.partition = p & c.page = x);
end;

procedure Blank(var m: Message; kind: MessageKind);
begin
  undefine m;
  m.kind := kind;
end;

procedure PopPort(n: Port);
begin
  for i: 0..PORT_QUEUE-2 do
    to_port[n].slot[i] := to_port[n].slot[i + 1];
  end;
  undefine to_port[n].slot[PORT_QUEUE - 1];
  to_port[n].count := to_port[n].count - 1;
end;

procedure Send(var q: WalkerQueue; m: Message);
begin
  assert q.count < WALKER_QUEUE "walker queue overflow";
  q.slot[q.count] := m;
  q.count := q.count + 1;
end;

procedure Pop(var q: WalkerQueue);
begin
  for i: 0..WALKER_QUEUE-2 do
    q.slot[i] := q.slot[i + 1];
  end;
  undefine q.slot[WALKER_QUEUE - 1];
  q.count := q.count - 1;
end;

procedure ClearMicro(var e: MicroEntry);
begin
  undefine e;
  e.valid := false;
end;

procedure ClearWay(w: Way);
begin
  undefine tlb[w];
  tlb[w].valid := false;
end;

procedure ClearWalker(p: Partition);
begin
  undefine walkers[p];
  walkers[p].phase := WALKER_IDLE;
end;

procedure ClearMiss(n: Port);
begin
  undefine miss[n];
  miss[n].valid := false;
end;

-- micro-TLB fill at the port
procedure MicroFill(n: Port; generation: Generation; replace: boolean);
var
  slot: MicroIndex;
  found: boolean;
begin
  if !MicroUsed(n, 0) then
    return;
  end;
  alias port: ports[n] do
    found := false;
    for i: MicroIndex do
      if replace & !found & MicroUsed(n, i) & port.micro[i].valid then
        if port.micro[i].partition = port.partition & port.micro[i].page = port.page then
          slot := i;
          found := true;
        end;
      end;
    end;
    for i: MicroIndex do
      if !found & MicroUsed(n, i) & !port.micro[i].valid then
        slot := i;
        found := true;
      end;
    end;
    if !found then
      slot := 0;
    end;
    port.micro[slot].valid := true;
    port.micro[slot].partition := port.partition;
    port.micro[slot].page := port.page;
    port.micro[slot].generation := generation;
  end;
end;

-- port sends its miss in the step that decides it
procedure SendMiss(n: Port);
begin
  assert !miss[n].valid "second miss from one port";
  miss[n].valid := true;
  miss[n].partition := ports[n].partition;
  miss[n].page := ports[n].page;
  miss[n].write := ports[n].write;
  ports[n].phase := PORT_LOOKUP;
end;

-- master takes the response and checks its translation
procedure TakeResponse(n: Port);
begin
  alias r: ports[n].response do
    assert r.generation = table[r.partition][r.page]
         | (stale_allowed[r.partition][r.page] & r.generation = Previous(table[r.partition][r.page]))
         "translation older than a completed invalidation";
  end;
  undefine ports[n].response;
  ports[n].response.valid := false;
  ports[n].drain_pending := false;
end;

procedure Respond(n: Port; generation: Generation; fault: boolean);
begin
  alias port: ports[n] do
    assert !port.response.valid "response register already full";
    port.response.valid := true;
    port.response.partition := port.partition;
    port.response.page := port.page;
    port.response.generation := generation;
    port.response.fault := fault;
    port.phase := PORT_IDLE;
    undefine port.partition;
    undefine port.page;
    undefine port.write;
  end;
  if n >= HOLDING_PORTS then
    TakeResponse(n);
  end;
end;

-- port takes one message
procedure PortTake(n: Port; m: Message);
begin
  alias port: ports[n] do
    switch m.kind
    case MSG_HIT:
      assert port.phase = PORT_LOOKUP "HIT for a port with no lookup";
      MicroFill(n, m.generation, HIT_REPLACES_REMEMBERED);
      Respond(n, m.generation, false);
    case MSG_WALK:
      assert port.phase = PORT_LOOKUP "WALK for a port with no lookup";
      port.phase := PORT_WALK;
    case MSG_WAIT:
      assert port.phase = PORT_LOOKUP "WAIT for a port with no lookup";
      port.phase := PORT_WAIT;
    case MSG_RETRY:
      assert port.phase = PORT_LOOKUP "RETRY for a port with no lookup";
      SendMiss(n);
    case MSG_RELEASE:
      assert port.phase = PORT_WAIT "release for a port that is not waiting";
      SendMiss(n);
    case MSG_ANSWER:
      assert port.phase = PORT_WALK "answer for a port that did not walk";
      if m.cacheable & !m.fault then
        MicroFill(n, m.generation, true);
      end;
      Respond(n, m.generation, m.fault);
    case MSG_INVAL:
      for i: MicroIndex do
        if port.micro[i].valid then
          if AffectsPage(command, port.micro[i].partition, port.micro[i].page) then
            ClearMicro(port.micro[i]);
          end;
        end;
      end;
    case MSG_DRAIN:
      assert !port.drain_seen "second drain in one invalidation";
      port.drain_seen := true;
      port.drain_pending := port.response.valid;
    else
      error "message a port does not take";
    end;
  end;
end;

-- A message to a port with an empty queue is taken in the step that sends it,
-- to cut interleavings that add no outcome. A micro-TLB hit that a later INVAL
-- would allow can come before the broadcast instead, and a drain taken at once
-- makes completion wait for at least the same responses.
procedure SendPort(n: Port; m: Message);
begin
  if EAGER_PORTS & to_port[n].count = 0 then
    PortTake(n, m);
    return;
  end;
  assert to_port[n].count < PORT_QUEUE "port queue overflow";
  to_port[n].slot[to_port[n].count] := m;
  to_port[n].count := to_port[n].count + 1;
end;

procedure SendKind(n: Port; kind: MessageKind);
var
  m: Message;
begin
  Blank(m, kind);
  SendPort(n, m);
end;

procedure Release(p: Partition; joiner: JoinChoice);
var
  chosen: boolean;
  candidate: Port;
  released: array[Port] of boolean;
begin
  for n: Port do
    released[n] := waiting[p][n] | (RETRY_RESERVES & joiner = n);
    if waiting[p][n] then
      waiting[p][n] := false;
      SendKind(n, MSG_RELEASE);
    end;
  end;
  if KEEP_RESERVATION & reserved_valid[p] then
    return;
  end;
  chosen := false;
  for k: Port do
    candidate := (pointer[p] + k) % PORTS;
    if !chosen & released[candidate] then
      chosen := true;
      reserved_valid[p] := true;
      reserved[p] := candidate;
      pointer[p] := (candidate + 1) % PORTS;
    end;
  end;
end;

function WouldJoin(n: Port; p: Partition): boolean;
begin
  if !miss[n].valid then
    return false;
  end;
  if miss[n].partition != p then
    return false;
  end;
  return busy[p] | (reserved_valid[p] & reserved[p] != n);
end;

function ReleasesOnTake(p: Partition): boolean;
begin
  return to_core[p].slot[0].kind = MSG_WALK_END_NOFILL
       | (to_core[p].slot[0].kind = MSG_FILL_REQUEST & !fills_held[p]);
end;

-- a miss that meets a release of its partition in the same cycle
procedure Retry(joiner: JoinChoice);
begin
  if joiner != PORTS then
    ClearMiss(joiner);
    SendKind(joiner, MSG_RETRY);
  end;
end;

procedure ApplyFill(p: Partition; m: Message);
var
  found: boolean;
  w: Way;
begin
  found := false;
  if m.replace_valid then
    if mask[p][m.replace_way] then
      tlb[m.replace_way].valid := true;
      tlb[m.replace_way].owner := p;
      tlb[m.replace_way].page := m.page;
      tlb[m.replace_way].generation := m.generation;
    else
      ClearWay(m.replace_way);
    end;
    found := true;
  end;
  for v: Way do
    if !found & mask[p][v] & !tlb[v].valid then
      w := v;
      found := true;
      tlb[w].valid := true;
      tlb[w].owner := p;
      tlb[w].page := m.page;
      tlb[w].generation := m.generation;
    end;
  end;
  for k: Way do
    w := (fill_pointer[p] + k) % WAYS;
    if !found & mask[p][w] then
      found := true;
      fill_pointer[p] := (w + 1) % WAYS;
      tlb[w].valid := true;
      tlb[w].owner := p;
      tlb[w].page := m.page;
      tlb[w].generation := m.generation;
    end;
  end;
end;

startstate
begin
  for p: Partition do
    for x: Page do
      table[p][x] := 0;
      stale_allowed[p][x] := false;
    end;
    for w: Way do
      mask[p][w] := w = p;
    end;
    fill_pointer[p] := 0;
    busy[p] := false;
    for n: Port do
      waiting[p][n] := false;
    end;
    reserved_valid[p] := false;
    undefine reserved[p];
    pointer[p] := 0;
    fills_held[p] := false;
    ClearWalker(p);
    undefine to_walker[p];
    to_walker[p].count := 0;
    undefine to_core[p];
    to_core[p].count := 0;
    untaken[p] := false;
    pending_walks[p] := false;
  end;
  mask_changes := 0;
  remaps := 0;
  for n: Port do
    undefine ports[n];
    ports[n].phase := PORT_IDLE;
    for i: MicroIndex do
      ClearMicro(ports[n].micro[i]);
    end;
    ports[n].response.valid := false;
    ports[n].drain_seen := false;
    ports[n].drain_pending := false;
    ClearMiss(n);
    undefine to_port[n];
    to_port[n].count := 0;
  end;
  for w: Way do
    ClearWay(w);
  end;
  sequencer := SEQ_IDLE;
  undefine command;
end;

-- master presents a request, compared in the micro-TLB
ruleset n: Port; p: Partition; x: Page; write: boolean do
  rule "request"
    ports[n].phase = PORT_IDLE & !ports[n].response.valid & (p = 0 | (x = 0 & !write))
    & (!write | (n = WRITING_PORT & (WRITE_ANY_PAGE | x = REMAPPED_PAGE)))
  ==>
  var
    hit: boolean;
  begin
    alias port: ports[n] do
      port.partition := p;
      port.page := x;
      port.write := write;
      hit := false;
      for i: MicroIndex do
        if port.micro[i].valid & !hit then
          if port.micro[i].partition = p & port.micro[i].page = x then
            if !write | Writable(port.micro[i].generation) then
              hit := true;
              Respond(n, port.micro[i].generation, false);
            end;
          end;
        end;
      end;
      if !hit then
        SendMiss(n);
      end;
    end;
  end;
end;

-- master takes the response
ruleset n: Port do
  rule "response taken"
    ports[n].response.valid
  ==>
    TakeResponse(n);
  end;
end;

-- port takes the message at the head of its queue
ruleset n: Port do
  rule "port message"
    to_port[n].count > 0
  ==>
  var
    m: Message;
  begin
    m := to_port[n].slot[0];
    PopPort(n);
    PortTake(n, m);
  end;
end;

-- lookup core takes a miss
ruleset n: Port do
  rule "lookup"
    miss[n].valid
  ==>
  var
    hit: boolean;
    generation: Generation;
    perm_valid: boolean;
    perm_way: Way;
    p: Partition;
    m: Message;
    request: Miss;
  begin
    request := miss[n];
    ClearMiss(n);
    p := request.partition;
    hit := false;
    perm_valid := false;
    for w: Way do
      if tlb[w].valid then
        if tlb[w].owner = p & tlb[w].page = request.page then
          if !request.write | Writable(tlb[w].generation) then
            if !hit then
              hit := true;
              generation := tlb[w].generation;
            end;
          elsif !perm_valid then
            perm_valid := true;
            perm_way := w;
          end;
        end;
      end;
    end;
    if hit then
      Blank(m, MSG_HIT);
      m.generation := generation;
      SendPort(n, m);
      if reserved_valid[p] then
        if reserved[p] = n then
          reserved_valid[p] := false;
          undefine reserved[p];
          Release(p, PORTS);
        end;
      end;
    elsif !busy[p] & (!reserved_valid[p] | reserved[p] = n) then
      busy[p] := true;
      reserved_valid[p] := false;
      undefine reserved[p];
      SendKind(n, MSG_WALK);
      Blank(m, MSG_WALK_START);
      m.port := n;
      m.page := request.page;
      m.write := request.write;
      m.replace_valid := perm_valid;
      if perm_valid then
        m.replace_way := perm_way;
      end;
      Send(to_walker[p], m);
    else
      waiting[p][n] := true;
      SendKind(n, MSG_WAIT);
    end;
  end;
end;

-- lookup core takes a fill request or walk end, maybe with a join in the same cycle
ruleset p: Partition; joiner: JoinChoice do
  rule "core takes walker message"
    to_core[p].count > 0 & (joiner = PORTS | (ReleasesOnTake(p) & WouldJoin(joiner, p)))
  ==>
  var
    m: Message;
  begin
    m := to_core[p].slot[0];
    Pop(to_core[p]);
    switch m.kind
    case MSG_FILL_REQUEST:
      -- a held fill is dropped here, the walker ends the walk when it takes the command
      if !fills_held[p] then
        assert busy[p] "fill request while walker is not busy";
        ApplyFill(p, m);
        busy[p] := false;
        Retry(joiner);
        Release(p, joiner);
        Blank(m, MSG_FILL_DONE);
        Send(to_walker[p], m);
      end;
    case MSG_WALK_END_NOFILL:
      assert busy[p] "walk end while walker is not busy";
      busy[p] := false;
      Retry(joiner);
      Release(p, joiner);
    case MSG_INVAL_TAKEN:
      assert untaken[p] "command taken twice";
      untaken[p] := false;
      fills_held[p] := false;
    else
      error "message the lookup core does not take";
    end;
  end;
end;

-- walker takes a message
ruleset p: Partition do
  rule "walker message"
    to_walker[p].count > 0
  ==>
  var
    m: Message;
    reply: Message;
  begin
    m := to_walker[p].slot[0];
    Pop(to_walker[p]);
    alias walker: walkers[p] do
      switch m.kind
      case MSG_WALK_START:
        assert walker.phase = WALKER_IDLE "walk start while walker is not idle";
        walker.phase := WALKER_WALK;
        walker.port := m.port;
        walker.page := m.page;
        walker.write := m.write;
        walker.replace_valid := m.replace_valid;
        if m.replace_valid then
          walker.replace_way := m.replace_way;
        end;
        walker.cancelled := false;
      case MSG_FILL_DONE:
        assert walker.phase = WALKER_FILL "fill done without a fill request";
        ClearWalker(p);
      case MSG_WALKER_INVAL:
        if AffectsPartition(command, p) then
          if walker.phase = WALKER_WALK then
            walker.cancelled := true;
          elsif walker.phase = WALKER_FILL then
            ClearWalker(p);
            Blank(reply, MSG_WALK_END_NOFILL);
            Send(to_core[p], reply);
          end;
        end;
        Blank(reply, MSG_INVAL_TAKEN);
        Send(to_core[p], reply);
      else
        error "message a walker does not take";
      end;
    end;
  end;
end;

-- walker reads the final descriptor and answers its port
ruleset p: Partition do
  rule "walk end"
    walkers[p].phase = WALKER_WALK
  ==>
  var
    m: Message;
    g: Generation;
  begin
    alias walker: walkers[p] do
      g := table[p][walker.page];
      Blank(m, MSG_ANSWER);
      m.generation := g;
      m.fault := walker.write & !Writable(g);
      m.cacheable := !walker.cancelled;
      SendPort(walker.port, m);
      if m.fault | walker.cancelled then
        ClearWalker(p);
        Blank(m, MSG_WALK_END_NOFILL);
        Send(to_core[p], m);
      else
        Blank(m, MSG_FILL_REQUEST);
        m.page := walker.page;
        m.generation := g;
        m.replace_valid := walker.replace_valid;
        if walker.replace_valid then
          m.replace_way := walker.replace_way;
        end;
        Send(to_core[p], m);
        walker.phase := WALKER_FILL;
        undefine walker.port;
        undefine walker.page;
        undefine walker.write;
        undefine walker.replace_valid;
        undefine walker.replace_way;
        undefine walker.cancelled;
      end;
    end;
  end;
end;

-- sequencer clears valid bits and waiting sets, and sends the command to the walkers
ruleset joiner: JoinChoice do
  rule "invalidation clear"
    sequencer = SEQ_REQUEST
    & (joiner = PORTS | (miss[joiner].valid & AffectsPartition(command, miss[joiner].partition)
                         & WouldJoin(joiner, miss[joiner].partition)))
  ==>
  var
    m: Message;
    miss_partition: Partition;
  begin
    for w: Way do
      if tlb[w].valid then
        if AffectsPartition(command, tlb[w].owner) then
          ClearWay(w);
        end;
      end;
    end;
    if joiner != PORTS then
      miss_partition := miss[joiner].partition;
    end;
    Retry(joiner);
    for p: Partition do
      if AffectsPartition(command, p) then
        if joiner != PORTS then
          if miss_partition = p then
            Release(p, joiner);
          else
            Release(p, PORTS);
          end;
        else
          Release(p, PORTS);
        end;
        untaken[p] := true;
        fills_held[p] := HOLD_FILLS_AT_INVAL;
        pending_walks[p] := walkers[p].phase = WALKER_WALK;
        Blank(m, MSG_WALKER_INVAL);
        Send(to_walker[p], m);
      end;
    end;
    sequencer := SEQ_WALKERS;
  end;
end;

-- broadcast once the walkers have the command
rule "invalidation broadcast"
  sequencer = SEQ_WALKERS & forall p: Partition do !untaken[p] end
==>
var
  m: Message;
begin
  Blank(m, MSG_INVAL);
  for n: Port do
    SendPort(n, m);
  end;
  sequencer := SEQ_WALKS;
end;

-- drain round once no cancelled walk is in flight
rule "invalidation drain"
  sequencer = SEQ_WALKS
  & forall p: Partition do !pending_walks[p] | walkers[p].phase != WALKER_WALK end
==>
begin
  for p: Partition do
    pending_walks[p] := false;
  end;
  for n: Port do
    SendKind(n, MSG_DRAIN);
  end;
  sequencer := SEQ_DRAIN;
end;

rule "invalidation complete"
  sequencer = SEQ_DRAIN
  & forall n: Port do ports[n].drain_seen & !ports[n].drain_pending end
==>
begin
  for p: Partition do
    for x: Page do
      if AffectsPage(command, p, x) then
        stale_allowed[p][x] := false;
      end;
    end;
  end;
  for n: Port do
    ports[n].drain_seen := false;
    ports[n].drain_pending := false;
  end;
  undefine command;
  sequencer := SEQ_IDLE;
end;

-- software changes one mapping and invalidates it
ruleset s: Scope do
  rule "remap and invalidate"
    sequencer = SEQ_IDLE & remaps < REMAPS & (PARTITION_SCOPE | s != SCOPE_PARTITION)
  ==>
    table[REMAPPED_PARTITION][REMAPPED_PAGE] := (table[REMAPPED_PARTITION][REMAPPED_PAGE] + 1) % GENERATIONS;
    stale_allowed[REMAPPED_PARTITION][REMAPPED_PAGE] := true;
    remaps := remaps + 1;
    command.scope := s;
    if s != SCOPE_ALL then
      command.partition := REMAPPED_PARTITION;
    end;
    if s = SCOPE_PAGE then
      command.page := REMAPPED_PAGE;
    end;
    sequencer := SEQ_REQUEST;
  end;
end;

-- software rewrites a way mask
ruleset first: boolean; second: boolean do
  rule "way mask write"
    mask_changes < MASK_CHANGES
  ==>
    mask[REMAPPED_PARTITION][0] := first;
    mask[REMAPPED_PARTITION][1] := second;
    mask_changes := mask_changes + 1;
  end;
end;

invariant "no page twice in the main TLB"
  forall v: Way do
    forall w: Way do
      v >= w | !tlb[v].valid | !tlb[w].valid
      | tlb[v].owner != tlb[w].owner | tlb[v].page != tlb[w].page
    end
  end;

invariant "no page twice in a micro-TLB"
  forall n: Port do
    forall i: MicroIndex do
      forall j: MicroIndex do
        i >= j | !ports[n].micro[i].valid | !ports[n].micro[j].valid
        | ports[n].micro[i].partition != ports[n].micro[j].partition
        | ports[n].micro[i].page != ports[n].micro[j].page
      end
    end
  end;

invariant "one walk per walker"
  forall p: Partition do
    walkers[p].phase != WALKER_WALK | busy[p]
  end;
