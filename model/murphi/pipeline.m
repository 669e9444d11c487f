-- Lookup pipeline, cycle by cycle

const
  PORTS: 2;
  PARTITIONS: 2;
  WAYS: 2;
  PAGES: 2;
  MICRO_ENTRIES: 1;
  REMAPPED_PARTITION: 0;
  REMAPPED_PAGE: 0;
  GENERATIONS: 2;
  NO_HIT: 2;
  WAIT_BOUND: 2;
  MASK_CHANGES: 0;
  REMAPS: 1;
  PARTITION_SCOPE: false;
  HOLDING_PORTS: 1;

  -- rule changes found by this model (false gives the original rule)
  MASK_FILLS_AT_INVAL: true;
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
  WayView: 0..NO_HIT;
  Lane: 0..1;
  LaneAChoice: 0..PORTS;
  LaneBChoice: 0..PORTS+PARTITIONS;
  WalkerChoice: 0..PARTITIONS;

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
    remapped: boolean;
    age: 0..2;
    fault: boolean;
  end;

  PortPhase: enum { PORT_IDLE, PORT_MISS, PORT_LOOKUP, PORT_WAIT, PORT_WALK };
  PortState: record
    phase: PortPhase;
    partition: Partition;
    page: Page;
    write: boolean;
    micro: array[MicroIndex] of MicroEntry;
    remembered_valid: boolean;
    remembered: MicroIndex;
    response: Response;
    release: boolean;
    drain_seen: boolean;
    drain_pending: boolean;
    waiting: boolean;
    passed: 0..WAIT_BOUND;
    eligible: boolean;
  end;

  StageKind: enum { STAGE_EMPTY, STAGE_LOOKUP, STAGE_FILL, STAGE_INVAL };
  FillAction: enum { FILL_WRITE, FILL_CLEAR, FILL_DROP };
  Stage: record
    kind: StageKind;
    port: Port;
    partition: Partition;
    page: Page;
    write: boolean;
    view: array[Way] of WayView;
    written: array[Way] of boolean;
    action: FillAction;
    way: Way;
    generation: Generation;
    command: Command;
  end;

  DecideKind: enum { DECIDE_EMPTY, DECIDE_LOOKUP, DECIDE_INVAL };
  Decide: record
    kind: DecideKind;
    port: Port;
    partition: Partition;
    page: Page;
    write: boolean;
    hit: boolean;
    generation: Generation;
    replace_valid: boolean;
    replace_way: Way;
    sent: boolean;
    command: Command;
  end;

  ResultKind: enum { RESULT_NONE, RESULT_HIT, RESULT_WALK, RESULT_WAIT, RESULT_RETRY, RESULT_INVAL };
  Result: record
    kind: ResultKind;
    port: Port;
    generation: Generation;
    command: Command;
  end;

  Answer: record
    valid: boolean;
    port: Port;
    generation: Generation;
    fault: boolean;
    cacheable: boolean;
  end;

  WalkerPhase: enum { WALKER_IDLE, WALKER_WALK, WALKER_FILL, WALKER_FILL_GRANTED };
  Walker: record
    phase: WalkerPhase;
    port: Port;
    page: Page;
    write: boolean;
    replace_valid: boolean;
    replace_way: Way;
    cancelled: boolean;
    generation: Generation;
  end;

  SequencerPhase: enum { SEQ_IDLE, SEQ_REQUEST, SEQ_BROADCAST, SEQ_WALKS, SEQ_DRAIN };

  TlbSet: array[Way] of TlbWay;
  PortSet: array[Port] of boolean;

var
  -- software view
  table: array[Partition] of array[Page] of Generation;
  stale_allowed: array[Partition] of array[Page] of boolean;
  mask: array[Partition] of array[Way] of boolean;
  mask_changes: 0..MASK_CHANGES;
  remaps: 0..REMAPS;

  -- ports
  ports: array[Port] of PortState;

  -- lookup core
  tlb: TlbSet;
  fill_pointer: array[Partition] of Way;
  grant_stage: array[Lane] of Stage;
  read_stage: array[Lane] of Stage;
  data_stage: array[Lane] of Stage;
  decide_stage: array[Lane] of Decide;
  result: array[Lane] of Result;
  busy: array[Partition] of boolean;
  waiting: array[Partition] of array[Port] of boolean;
  reserved_valid: array[Partition] of boolean;
  reserved: array[Partition] of Port;
  pointer: array[Partition] of Port;

  -- walk unit
  walkers: array[Partition] of Walker;
  nofill: array[Partition] of boolean;
  lane_w: Answer;

  -- sequencer
  sequencer: SequencerPhase;
  command: Command;
  walker_inval: boolean;
  walker_command: Command;
  pending_walks: array[Partition] of boolean;
  inval_drain: boolean;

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

function InvalMasksFill(p: Partition): boolean;
begin
  if !MASK_FILLS_AT_INVAL then
    return false;
  end;
  return grant_stage[0].kind = STAGE_INVAL
       | (read_stage[0].kind = STAGE_INVAL & AffectsPartition(read_stage[0].command, p));
end;

function PortDrained(n: Port): boolean;
begin
  return ports[n].drain_seen & !ports[n].drain_pending;
end;

procedure ClearStage(var s: Stage);
begin
  undefine s;
  s.kind := STAGE_EMPTY;
end;

procedure ClearDecide(var d: Decide);
begin
  undefine d;
  d.kind := DECIDE_EMPTY;
end;

procedure ClearResult(var r: Result);
begin
  undefine r;
  r.kind := RESULT_NONE;
end;

procedure ClearRequest(n: Port);
begin
  undefine ports[n].partition;
  undefine ports[n].page;
  undefine ports[n].write;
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
    if replace & port.remembered_valid then
      slot := port.remembered;
      found := true;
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

procedure TakeResponse(n: Port);
begin
  alias r: ports[n].response do
    assert r.age = 0 | (r.age = 1 & stale_allowed[REMAPPED_PARTITION][REMAPPED_PAGE])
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
    port.response.remapped := port.partition = REMAPPED_PARTITION & port.page = REMAPPED_PAGE;
    if generation = table[port.partition][port.page] then
      port.response.age := 0;
    elsif generation = Previous(table[port.partition][port.page]) then
      port.response.age := 1;
    else
      port.response.age := 2;
    end;
    port.response.fault := fault;
    port.phase := PORT_IDLE;
    port.remembered_valid := false;
    undefine port.remembered;
    port.waiting := false;
    port.passed := 0;
    ClearRequest(n);
  end;

  -- the masters of the other ports take each response at once
  if n >= HOLDING_PORTS then
    TakeResponse(n);
  end;
end;

-- lookup result at the port
procedure PortResult(r: Result);
begin
  alias port: ports[r.port] do
    assert port.phase = PORT_LOOKUP "lookup result for a port with no lookup";
    switch r.kind
    case RESULT_HIT:
      MicroFill(r.port, r.generation, HIT_REPLACES_REMEMBERED);
      Respond(r.port, r.generation, false);
    case RESULT_WALK:
      port.phase := PORT_WALK;
      port.waiting := false;
      port.passed := 0;
    case RESULT_WAIT:
      port.phase := PORT_WAIT;
      port.waiting := true;
    case RESULT_RETRY:
      port.phase := PORT_MISS;
      port.waiting := true;
    else
      error "unexpected result kind";
    end;
  end;
end;

-- micro-TLB invalidation
procedure PortInval(n: Port; c: Command);
begin
  for i: MicroIndex do
    alias e: ports[n].micro[i] do
      if e.valid then
        if AffectsPage(c, e.partition, e.page) then
          ClearMicro(e);
        end;
      end;
    end;
  end;
end;

-- compare against one fill, written at this lookup's macro read or later
procedure SeeFill(var s: Stage; f: Stage);
begin
  if s.kind = STAGE_LOOKUP & f.kind = STAGE_FILL & f.action = FILL_WRITE then
    if !s.written[f.way] then
      s.view[f.way] := NO_HIT;
    end;
    s.written[f.way] := true;
    if f.partition = s.partition & f.page = s.page then
      s.view[f.way] := f.generation;
    end;
  end;
end;

-- take the valid bits and macro data of the set at A+3
procedure ReadSet(var s: Stage; set: TlbSet);
begin
  for w: Way do
    s.written[w] := false;
    s.view[w] := NO_HIT;
    if set[w].valid then
      if set[w].owner = s.partition & set[w].page = s.page then
        s.view[w] := set[w].generation;
      end;
    end;
  end;
end;

procedure Release(p: Partition; var released: PortSet; retried: PortSet);
var
  chosen: boolean;
  candidate: Port;
begin
  for n: Port do
    if waiting[p][n] then
      released[n] := true;
      waiting[p][n] := false;
    end;
  end;
  if KEEP_RESERVATION & reserved_valid[p] then
    return;
  end;
  chosen := false;
  for k: Port do
    candidate := (pointer[p] + k) % PORTS;
    if !chosen & (released[candidate] | retried[candidate]) then
      chosen := true;
      reserved_valid[p] := true;
      reserved[p] := candidate;
      pointer[p] := (candidate + 1) % PORTS;
    end;
  end;
end;

procedure StartWalk(p: Partition; s: Decide);
begin
  assert walkers[p].phase = WALKER_IDLE "walk start while walker is not idle";
  walkers[p].phase := WALKER_WALK;
  walkers[p].port := s.port;
  walkers[p].page := s.page;
  walkers[p].write := s.write;
  walkers[p].replace_valid := s.replace_valid;
  if s.replace_valid then
    walkers[p].replace_way := s.replace_way;
  end;
  walkers[p].cancelled := false;
  busy[p] := true;
end;

-- count a walk start against every other port still waiting on that walker
procedure PassOver(p: Partition; starter: Port; lookups: array[Lane] of Decide; answers: array[Lane] of ResultKind);
var
  served: boolean;
begin
  for m: Port do
    if m != starter & ports[m].waiting then
      if ports[m].partition = p then
        served := false;
        for l: Lane do
          if lookups[l].kind = DECIDE_LOOKUP then
            if lookups[l].port = m & (answers[l] = RESULT_HIT | answers[l] = RESULT_WALK) then
              served := true;
            end;
          end;
        end;
        if !served then
          assert ports[m].passed < WAIT_BOUND "waiting port passed over too often";
          ports[m].passed := ports[m].passed + 1;
        end;
      end;
    end;
  end;
end;

-- fill unit way choice at grant
procedure ChooseFill(p: Partition; walker: Walker; var f: Stage);
var
  found: boolean;
  w: Way;
begin
  f.kind := STAGE_FILL;
  f.partition := p;
  f.page := walker.page;
  f.generation := walker.generation;
  found := false;
  if walker.replace_valid then
    f.way := walker.replace_way;
    if mask[p][f.way] then
      f.action := FILL_WRITE;
    else
      f.action := FILL_CLEAR;
    end;
    found := true;
  end;
  for v: Way do
    if !found & mask[p][v] & !tlb[v].valid then
      f.way := v;
      f.action := FILL_WRITE;
      found := true;
    end;
  end;
  for k: Way do
    w := (fill_pointer[p] + k) % WAYS;
    if !found & mask[p][w] then
      f.way := w;
      f.action := FILL_WRITE;
      fill_pointer[p] := (w + 1) % WAYS;
      found := true;
    end;
  end;
  if !found then
    f.action := FILL_DROP;
  end;
end;

procedure Clock(choice_a: LaneAChoice; choice_b: LaneBChoice; ending: WalkerChoice);
var
  old_tlb: TlbSet;
  old_walkers: array[Partition] of Walker;
  old_data: array[Lane] of Stage;
  old_decide: array[Lane] of Decide;
  decided: array[Lane] of ResultKind;
  pending: array[Lane] of boolean;
  was_miss: array[Port] of boolean;
  started: boolean;
  started_partition: Partition;
  old_result: array[Lane] of Result;
  old_lane_w: Answer;
  old_nofill: array[Partition] of boolean;
  old_busy: array[Partition] of boolean;
  old_walker_inval: boolean;
  old_walker_command: Command;
  old_drain: boolean;
  fill: Stage;
  clearing: boolean;
  clear_command: Command;
  releasing: array[Partition] of boolean;
  released: array[Partition] of PortSet;
  retried: array[Partition] of PortSet;
  hit: array[Lane] of boolean;
  hit_generation: array[Lane] of Generation;
  perm_valid: array[Lane] of boolean;
  perm_way: array[Lane] of Way;
  p: Partition;
  g: Generation;
  answered: boolean;
begin
  -- take the registers of the cycle before
  old_tlb := tlb;
  old_walkers := walkers;
  old_data := data_stage;
  old_decide := decide_stage;
  for n: Port do
    was_miss[n] := ports[n].phase = PORT_MISS;
  end;
  old_result := result;
  old_lane_w := lane_w;
  old_nofill := nofill;
  old_busy := busy;
  old_walker_inval := walker_inval;
  old_walker_command := walker_command;
  old_drain := inval_drain;
  for q: Partition do
    nofill[q] := false;
    releasing[q] := false;
    for n: Port do
      released[q][n] := false;
      retried[q][n] := false;
    end;
  end;
  walker_inval := false;
  undefine walker_command;
  undefine lane_w;
  lane_w.valid := false;
  fill := grant_stage[1];
  if fill.kind != STAGE_FILL then
    ClearStage(fill);
  end;
  clearing := grant_stage[0].kind = STAGE_INVAL;
  if clearing then
    clear_command := grant_stage[0].command;
  else
    undefine clear_command;
  end;

  -- ports take release, lanes A and B, lane W
  for n: Port do
    if ports[n].release then
      assert ports[n].phase = PORT_WAIT "release for a port that is not waiting";
      ports[n].phase := PORT_MISS;
      ports[n].release := false;
    end;
  end;
  for l: Lane do
    if old_result[l].kind != RESULT_NONE & old_result[l].kind != RESULT_INVAL then
      PortResult(old_result[l]);
    end;
  end;
  if old_lane_w.valid then
    assert ports[old_lane_w.port].phase = PORT_WALK "answer for a port that did not walk";
    if old_lane_w.cacheable & !old_lane_w.fault then
      MicroFill(old_lane_w.port, old_lane_w.generation, true);
    end;
    Respond(old_lane_w.port, old_lane_w.generation, old_lane_w.fault);
  end;

  -- broadcast applied after the fills of the same cycle
  if old_result[0].kind = RESULT_INVAL then
    for n: Port do
      PortInval(n, old_result[0].command);
    end;
    assert sequencer = SEQ_BROADCAST "broadcast outside an invalidation";
    sequencer := SEQ_WALKS;
  end;

  -- count the response path when drain rises
  for n: Port do
    if old_drain then
      if !ports[n].drain_seen then
        ports[n].drain_seen := true;
        ports[n].drain_pending := ports[n].response.valid;
      end;
    else
      ports[n].drain_seen := false;
      ports[n].drain_pending := false;
    end;
  end;

  -- write or drop the fill granted in the cycle before
  if fill.kind = STAGE_FILL then
    p := fill.partition;
    switch fill.action
    case FILL_WRITE:
      tlb[fill.way].valid := true;
      tlb[fill.way].owner := p;
      tlb[fill.way].page := fill.page;
      tlb[fill.way].generation := fill.generation;
    case FILL_CLEAR:
      ClearWay(fill.way);
    case FILL_DROP:
    end;
    assert walkers[p].phase = WALKER_FILL_GRANTED "fill write without a granted fill";
    ClearWalker(p);
    busy[p] := false;
    releasing[p] := true;
  end;

  -- clear valid bits, bypass entries and waiting sets of the command
  if clearing then
    for w: Way do
      if tlb[w].valid then
        if AffectsPartition(clear_command, tlb[w].owner) then
          ClearWay(w);
        end;
      end;
    end;
    for l: Lane do
      if read_stage[l].kind = STAGE_LOOKUP then
        if AffectsPartition(clear_command, read_stage[l].partition) then
          for w: Way do
            if read_stage[l].written[w] then
              read_stage[l].view[w] := NO_HIT;
            end;
          end;
        end;
      end;
    end;
    for q: Partition do
      if AffectsPartition(clear_command, q) then
        releasing[q] := true;
        pending_walks[q] := walkers[q].phase = WALKER_WALK;
      end;
    end;
    walker_inval := true;
    walker_command := clear_command;
  end;

  -- cancel walks and drop held fills of the command
  if old_walker_inval then
    for q: Partition do
      if AffectsPartition(old_walker_command, q) then
        switch walkers[q].phase
        case WALKER_WALK:
          walkers[q].cancelled := true;
        case WALKER_FILL:
          ClearWalker(q);
          nofill[q] := true;
        else
        end;
      end;
    end;
  end;

  -- end one walk, answer on lane W
  if ending != PARTITIONS then
    alias walker: walkers[ending] do
      g := table[ending][walker.page];
      lane_w.valid := true;
      lane_w.port := walker.port;
      lane_w.generation := g;
      lane_w.fault := walker.write & !Writable(g);
      lane_w.cacheable := !walker.cancelled;
      pending_walks[ending] := false;
      if lane_w.fault | walker.cancelled then
        ClearWalker(ending);
        nofill[ending] := true;
      else
        walker.phase := WALKER_FILL;
        walker.generation := g;
        undefine walker.port;
        undefine walker.write;
        undefine walker.cancelled;
      end;
    end;
  end;

  -- walk_end_nofill of the cycle before
  for q: Partition do
    if old_nofill[q] then
      busy[q] := false;
      releasing[q] := true;
    end;
  end;

  -- compare at A+6, with the fill written in this cycle
  for l: Lane do
    hit[l] := false;
    perm_valid[l] := false;
    undefine hit_generation[l];
    undefine perm_way[l];
    if old_data[l].kind = STAGE_LOOKUP then
      SeeFill(old_data[l], fill);
      for w: Way do
        if old_data[l].view[w] != NO_HIT then
          if !old_data[l].write | Writable(old_data[l].view[w]) then
            if !hit[l] then
              hit[l] := true;
              hit_generation[l] := old_data[l].view[w];
            end;
          elsif !perm_valid[l] then
            perm_valid[l] := true;
            perm_way[l] := w;
          end;
        end;
      end;
      if hit[l] then
        perm_valid[l] := false;
        undefine perm_way[l];
      end;
    end;
  end;

  -- decision at A+7: a fill written in this cycle is checked here, and a
  -- hit of the reserved port ends its reservation and releases the set
  for l: Lane do
    alias d: old_decide[l] do
      pending[l] := d.kind != DECIDE_EMPTY & !d.sent;
      if d.kind = DECIDE_LOOKUP & !d.hit & fill.kind = STAGE_FILL then
        if fill.action = FILL_WRITE & fill.partition = d.partition & fill.page = d.page
           & (!d.write | Writable(fill.generation)) then
          d.hit := true;
          d.generation := fill.generation;
        end;
      end;
      if d.kind = DECIDE_LOOKUP & d.hit then
        p := d.partition;
        if reserved_valid[p] then
          if reserved[p] = d.port then
            reserved_valid[p] := false;
            undefine reserved[p];
            releasing[p] := true;
          end;
        end;
      end;
    end;
  end;

  -- hit, walk, wait or retry; one walk starts a cycle, pipe A first
  started := false;
  undefine started_partition;
  for l: Lane do
    decided[l] := RESULT_NONE;
    alias d: old_decide[l] do
      if d.kind = DECIDE_LOOKUP then
        p := d.partition;
        if d.hit then
          decided[l] := RESULT_HIT;
        elsif !started & !old_busy[p] & !busy[p] & (!reserved_valid[p] | reserved[p] = d.port) then
          StartWalk(p, d);
          reserved_valid[p] := false;
          undefine reserved[p];
          decided[l] := RESULT_WALK;
          started := true;
          started_partition := p;
        elsif releasing[p] then
          decided[l] := RESULT_RETRY;
          retried[p][d.port] := RETRY_RESERVES;
        elsif started & started_partition != p & !old_busy[p]
              & (!reserved_valid[p] | reserved[p] = d.port) then
          decided[l] := RESULT_RETRY;
        else
          waiting[p][d.port] := true;
          decided[l] := RESULT_WAIT;
        end;
      elsif d.kind = DECIDE_INVAL then
        decided[l] := RESULT_INVAL;
      end;
    end;
  end;

  for l: Lane do
    if decided[l] = RESULT_WALK then
      PassOver(old_decide[l].partition, old_decide[l].port, old_decide, decided);
    end;
  end;

  -- a lane takes the decision stage's result, or else a hit of the compare
  for l: Lane do
    ClearResult(result[l]);
    if pending[l] then
      result[l].kind := decided[l];
      if decided[l] = RESULT_INVAL then
        result[l].command := old_decide[l].command;
      else
        result[l].port := old_decide[l].port;
      end;
      if decided[l] = RESULT_HIT then
        result[l].generation := old_decide[l].generation;
      end;
    elsif old_data[l].kind = STAGE_LOOKUP & hit[l] then
      result[l].kind := RESULT_HIT;
      result[l].port := old_data[l].port;
      result[l].generation := hit_generation[l];
    end;
  end;

  -- register the outcome of the compare in the decision stage
  for l: Lane do
    ClearDecide(decide_stage[l]);
    alias s: old_data[l] do
      if s.kind = STAGE_LOOKUP then
        decide_stage[l].kind := DECIDE_LOOKUP;
        decide_stage[l].port := s.port;
        decide_stage[l].partition := s.partition;
        decide_stage[l].page := s.page;
        decide_stage[l].write := s.write;
        decide_stage[l].hit := hit[l];
        if hit[l] then
          decide_stage[l].generation := hit_generation[l];
        end;
        decide_stage[l].replace_valid := perm_valid[l];
        if perm_valid[l] then
          decide_stage[l].replace_way := perm_way[l];
        end;
        decide_stage[l].sent := !pending[l] & hit[l];

        -- a hit needs only its port and partition, for the reservation
        if hit[l] then
          undefine decide_stage[l].page;
          undefine decide_stage[l].write;
          if decide_stage[l].sent then
            undefine decide_stage[l].generation;
          end;
        end;
      elsif s.kind = STAGE_INVAL & l = 0 then
        decide_stage[l].kind := DECIDE_INVAL;
        decide_stage[l].command := s.command;
        decide_stage[l].sent := false;
      end;
    end;
  end;

  -- release waiting sets
  for q: Partition do
    if releasing[q] then
      Release(q, released[q], retried[q]);
    end;
  end;
  for n: Port do
    for q: Partition do
      if released[q][n] then
        ports[n].release := true;
      end;
    end;
  end;

  -- advance the pipes and read the set at A+3
  for l: Lane do
    data_stage[l] := read_stage[l];
    SeeFill(data_stage[l], fill);
    read_stage[l] := grant_stage[l];
    if read_stage[l].kind = STAGE_LOOKUP then
      ReadSet(read_stage[l], old_tlb);
      SeeFill(read_stage[l], fill);
    elsif read_stage[l].kind = STAGE_FILL | (read_stage[l].kind = STAGE_INVAL & l = 1) then
      ClearStage(read_stage[l]);
    end;
  end;

  -- grants of this cycle
  for l: Lane do
    ClearStage(grant_stage[l]);
  end;
  if sequencer = SEQ_REQUEST then
    for l: Lane do
      grant_stage[l].kind := STAGE_INVAL;
      grant_stage[l].command := command;
    end;
    sequencer := SEQ_BROADCAST;
  else
    if choice_a != PORTS then
      grant_stage[0].kind := STAGE_LOOKUP;
      grant_stage[0].port := choice_a;
      grant_stage[0].partition := ports[choice_a].partition;
      grant_stage[0].page := ports[choice_a].page;
      grant_stage[0].write := ports[choice_a].write;
      ports[choice_a].phase := PORT_LOOKUP;
    end;
    if choice_b < PORTS then
      grant_stage[1].kind := STAGE_LOOKUP;
      grant_stage[1].port := choice_b;
      grant_stage[1].partition := ports[choice_b].partition;
      grant_stage[1].page := ports[choice_b].page;
      grant_stage[1].write := ports[choice_b].write;
      ports[choice_b].phase := PORT_LOOKUP;
    elsif choice_b < PORTS + PARTITIONS then
      p := choice_b - PORTS;
      ChooseFill(p, old_walkers[p], grant_stage[1]);
      if walkers[p].phase = WALKER_FILL then
        walkers[p].phase := WALKER_FILL_GRANTED;
        undefine walkers[p].page;
        undefine walkers[p].generation;
        undefine walkers[p].replace_valid;
        undefine walkers[p].replace_way;
      end;
    end;
  end;

  -- miss valid registered next to the arbiter
  for n: Port do
    ports[n].eligible := was_miss[n] & ports[n].phase = PORT_MISS;
  end;

  -- sequencer waits for cancelled walks, then for the drain round
  switch sequencer
  case SEQ_WALKS:
    answered := true;
    for q: Partition do
      if pending_walks[q] then
        answered := false;
      end;
    end;
    if answered then
      inval_drain := true;
      sequencer := SEQ_DRAIN;
    end;
  case SEQ_DRAIN:
    if old_drain & forall n: Port do PortDrained(n) end then
      inval_drain := false;
      for q: Partition do
        for x: Page do
          if AffectsPage(command, q, x) then
            stale_allowed[q][x] := false;
          end;
        end;
      end;
      undefine command;
      sequencer := SEQ_IDLE;
    end;
  else
  end;
end;

function ClockAllowed(choice_a: LaneAChoice; choice_b: LaneBChoice; ending: WalkerChoice): boolean;
var
  p: Partition;
  misses: 0..PORTS;
  lanes: 0..2;
  granted: 0..2;
begin
  if sequencer = SEQ_REQUEST & (choice_a != PORTS | choice_b != PORTS + PARTITIONS) then
    return false;
  end;
  if choice_a != PORTS then
    if ports[choice_a].phase != PORT_MISS | !ports[choice_a].eligible | grant_stage[0].kind = STAGE_INVAL then
      return false;
    end;
  end;
  if choice_b < PORTS then
    if ports[choice_b].phase != PORT_MISS | !ports[choice_b].eligible | choice_b = choice_a
       | grant_stage[0].kind = STAGE_INVAL then
      return false;
    end;
  elsif choice_b < PORTS + PARTITIONS then
    p := choice_b - PORTS;
    if walkers[p].phase != WALKER_FILL | InvalMasksFill(p) then
      return false;
    end;
  end;
  if ending != PARTITIONS then
    if walkers[ending].phase != WALKER_WALK then
      return false;
    end;
  end;

  -- grant every pending miss while a lane is free
  misses := 0;
  for n: Port do
    if ports[n].phase = PORT_MISS & ports[n].eligible then
      misses := misses + 1;
    end;
  end;
  lanes := 2;
  granted := 0;
  if sequencer = SEQ_REQUEST | grant_stage[0].kind = STAGE_INVAL then
    lanes := 0;
  end;
  if choice_b >= PORTS & choice_b < PORTS + PARTITIONS & lanes > 0 then
    lanes := lanes - 1;
  end;
  if choice_a != PORTS then
    granted := granted + 1;
  end;
  if choice_b < PORTS then
    granted := granted + 1;
  end;
  if choice_a = PORTS & choice_b < PORTS then
    return false;
  end;
  return granted = misses | granted = lanes;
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
    ClearWalker(p);
    nofill[p] := false;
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
    ports[n].remembered_valid := false;
    ports[n].response.valid := false;
    ports[n].release := false;
    ports[n].drain_seen := false;
    ports[n].drain_pending := false;
    ports[n].waiting := false;
    ports[n].passed := 0;
    ports[n].eligible := false;
  end;
  for w: Way do
    ClearWay(w);
  end;
  for l: Lane do
    ClearStage(grant_stage[l]);
    ClearStage(read_stage[l]);
    ClearStage(data_stage[l]);
    ClearDecide(decide_stage[l]);
    ClearResult(result[l]);
  end;
  undefine lane_w;
  lane_w.valid := false;
  sequencer := SEQ_IDLE;
  undefine command;
  walker_inval := false;
  undefine walker_command;
  inval_drain := false;
end;

-- one clock edge, with the arbiter's grants and at most one walk ending
ruleset a: LaneAChoice; b: LaneBChoice; e: WalkerChoice do
  rule "clock"
    ClockAllowed(a, b, e)
  ==>
    Clock(a, b, e);
  end;
end;

-- a master presents a request, compared in the micro-TLB
ruleset n: Port; p: Partition; x: Page; write: boolean do
  rule "request"
    ports[n].phase = PORT_IDLE & !ports[n].response.valid & (p = 0 | (x = 0 & !write))
  ==>
  var
    hit: boolean;
  begin
    alias port: ports[n] do
      port.partition := p;
      port.page := x;
      port.write := write;
      port.phase := PORT_MISS;
      hit := false;
      for i: MicroIndex do
        if port.micro[i].valid & !hit then
          if port.micro[i].partition = p & port.micro[i].page = x then
            if !write | Writable(port.micro[i].generation) then
              hit := true;
              Respond(n, port.micro[i].generation, false);
            else
              port.remembered_valid := true;
              port.remembered := i;
            end;
          end;
        end;
      end;
    end;
  end;
end;

-- the master takes the response
ruleset n: Port do
  rule "response taken"
    ports[n].response.valid
  ==>
    TakeResponse(n);
  end;
end;

-- software changes one mapping and invalidates it
ruleset p: Partition; x: Page; s: Scope do
  rule "remap and invalidate"
    remaps < REMAPS & sequencer = SEQ_IDLE & p = REMAPPED_PARTITION & x = REMAPPED_PAGE
    & (PARTITION_SCOPE | s != SCOPE_PARTITION)
  ==>
    table[p][x] := (table[p][x] + 1) % GENERATIONS;
    stale_allowed[p][x] := true;
    remaps := remaps + 1;
    for n: Port do
      if ports[n].response.valid then
        if ports[n].response.remapped & ports[n].response.age < 2 then
          ports[n].response.age := ports[n].response.age + 1;
        end;
      end;
    end;
    command.scope := s;
    if s != SCOPE_ALL then
      command.partition := p;
    end;
    if s = SCOPE_PAGE then
      command.page := x;
    end;
    sequencer := SEQ_REQUEST;
  end;
end;

-- software rewrites a way mask
ruleset p: Partition; first: boolean; second: boolean do
  rule "way mask write"
    mask_changes < MASK_CHANGES & p = REMAPPED_PARTITION
  ==>
    mask[p][0] := first;
    mask[p][1] := second;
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
