-- Massasauga-RCE message-level protocol model

const
  PORTS: 2;
  TAGS: 2;
  ADDRESSES: 2;
  ENTRIES: 2;
  SLOTS: 3;
  GENERATIONS: 2;
  RESPONSE_SLOTS: 2;
  READ_SLOTS: 2;
  NETWORK_SLOTS: 2;

  -- timing, in core clock cycles
  MAX_SKEW: 2;
  CREDIT_DELAY: 3;
  LIFETIME: 4;
  QUIET_CYCLES: 4;

  -- rules taken out by the counterexample checks
  FENCE_WAITS_FOR_COUNT: true;
  OUTPUT_DROPS_ON_FENCE: true;

  -- core resets and port fences after power-on
  DISTURBANCES: 2;

type
  Port: scalarset(PORTS);
  Address: scalarset(ADDRESSES);
  Tag: 0..TAGS-1;
  EntryIndex: 0..ENTRIES-1;
  Generation: 0..GENERATIONS-1;
  NetworkSlot: scalarset(NETWORK_SLOTS);

  ReadTag: record
    generation: Generation;
    entry: EntryIndex;
  end;

  -- A read and its response carry the same fields. The stale bit is a
  -- checker field, set on every read in flight at a core reset.
  Message: record
    tag: ReadTag;
    echo: Address;
    stale: boolean;
  end;

  -- The stale bit is a checker field, set when the port is fenced.
  Waiter: record
    port: Port;
    tag: Tag;
    stale: boolean;
  end;

  WaiterList: record
    count: 0..SLOTS;
    item: array[0..SLOTS-1] of Waiter;
  end;

  Entry: record
    valid: boolean;
    generation: Generation;
    address: Address;
    read_sent: boolean;
    waiters: WaiterList;
  end;

  PortState: record
    enable: boolean;
    open: boolean;
    count: 0..SLOTS+1;
  end;

  OutputStage: record
    full: boolean;
    data: Address;
    waiter: Waiter;
  end;

  Engine: record
    reset: boolean;
    quiet: 0..QUIET_CYCLES;
    credit_wait: 0..CREDIT_DELAY;
    credit_owed: 0..RESPONSE_SLOTS;
    read_credit: 0..READ_SLOTS;
    entry: array[EntryIndex] of Entry;
    ingress_count: 0..RESPONSE_SLOTS;
    ingress: array[0..RESPONSE_SLOTS-1] of Message;
    drain_busy: boolean;
    drain_data: Address;
    drain: WaiterList;
    output: array[Port] of OutputStage;
    port: array[Port] of PortState;
  end;

  NetworkItem: record
    used: boolean;
    message: Message;
    age: 0..LIFETIME;
  end;

  Router: record
    reset: boolean;
    credit_wait: 0..CREDIT_DELAY;
    credit_owed: 0..READ_SLOTS;
    response_credit: 0..RESPONSE_SLOTS;
    buffer_count: 0..READ_SLOTS;
    buffer: array[0..READ_SLOTS-1] of Message;
    network: array[NetworkSlot] of NetworkItem;
  end;

  CoreTag: record
    busy: boolean;
    address: Address;
  end;

var
  engine: Engine;
  router: Router;
  core: array[Port] of array[Tag] of CoreTag;
  skew: 0..MAX_SKEW;
  disturbances_left: 0..DISTURBANCES;

-- list helpers

procedure ClearList(var list: WaiterList);
begin
  list.count := 0;
  undefine list.item;
end;

procedure Append(var list: WaiterList; w: Waiter);
begin
  list.item[list.count] := w;
  list.count := list.count + 1;
end;

procedure PopFront(var list: WaiterList);
begin
  for i: 0..SLOTS-1 do
    if i + 1 < list.count then
      list.item[i] := list.item[i + 1];
    end;
  end;
  list.count := list.count - 1;
  undefine list.item[list.count];
end;

procedure MarkStale(var list: WaiterList; p: Port);
begin
  for i: 0..SLOTS-1 do
    if i < list.count then
      if list.item[i].port = p then
        list.item[i].stale := true;
      end;
    end;
  end;
end;

function CountPort(list: WaiterList; p: Port): 0..SLOTS;
var n: 0..SLOTS;
begin
  n := 0;
  for i: 0..SLOTS-1 do
    if i < list.count then
      if list.item[i].port = p then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

-- engine tables

function WaitersOfPort(p: Port): 0..SLOTS+1;
var n: 0..SLOTS+1;
begin
  n := CountPort(engine.drain, p);
  for e: EntryIndex do
    n := n + CountPort(engine.entry[e].waiters, p);
  end;
  if engine.output[p].full then
    n := n + 1;
  end;
  return n;
end;

function SlotsUsed(): 0..SLOTS;
var n: 0..SLOTS;
begin
  n := engine.drain.count;
  for e: EntryIndex do
    n := n + engine.entry[e].waiters.count;
  end;
  return n;
end;

function HitEntry(a: Address): 0..ENTRIES;
begin
  for e: EntryIndex do
    if engine.entry[e].valid then
      if engine.entry[e].address = a then
        return e;
      end;
    end;
  end;
  return ENTRIES;
end;

function FreeEntry(): 0..ENTRIES;
begin
  for e: EntryIndex do
    if !engine.entry[e].valid then
      return e;
    end;
  end;
  return ENTRIES;
end;

function FreeTag(p: Port): 0..TAGS;
begin
  for t: Tag do
    if !core[p][t].busy then
      return t;
    end;
  end;
  return TAGS;
end;

procedure FreeEntrySlot(e: EntryIndex);
begin
  engine.entry[e].valid := false;
  undefine engine.entry[e].address;
  undefine engine.entry[e].read_sent;
  ClearList(engine.entry[e].waiters);
end;

procedure PortDone(p: Port);
begin
  engine.port[p].count := engine.port[p].count - 1;
  if engine.port[p].count = 0 & engine.port[p].enable then
    engine.port[p].open := true;
  end;
end;

-- credit pulses

procedure ReturnResponseCredit();
begin
  if engine.credit_owed = RESPONSE_SLOTS then
    error "engine returns a response credit it never granted";
  end;
  engine.credit_owed := engine.credit_owed + 1;
end;

procedure RouterTakesResponseCredit();
begin
  if router.reset then
    error "rtr_rsp_credit pulse reaches the router endpoint in reset (credit lost)";
  end;
  if router.response_credit = RESPONSE_SLOTS then
    error "router holds more response credits than the engine has slots";
  end;
  router.response_credit := router.response_credit + 1;
end;

procedure EngineTakesReadCredit();
begin
  if engine.reset then
    error "rtr_req_credit pulse reaches the engine in reset (credit lost)";
  end;
  if engine.read_credit = READ_SLOTS then
    error "engine holds more read credits than the router has slots";
  end;
  engine.read_credit := engine.read_credit + 1;
end;

-- message delivery

procedure RouterTakesRead(m: Message);
begin
  if router.reset then
    error "read reaches the router endpoint in reset";
  end;
  if router.buffer_count = READ_SLOTS then
    error "read reaches the router without a read credit";
  end;
  router.buffer[router.buffer_count] := m;
  router.buffer_count := router.buffer_count + 1;
end;

procedure EngineTakesResponse(m: Message);
begin
  if engine.reset then
    error "response reaches the engine in reset";
  end;
  if engine.quiet > 0 then
    ReturnResponseCredit();
  elsif engine.ingress_count = RESPONSE_SLOTS then
    error "response reaches the engine without a response credit";
  else
    engine.ingress[engine.ingress_count] := m;
    engine.ingress_count := engine.ingress_count + 1;
  end;
end;

-- core reset, shared by the engine and the router endpoint

procedure ResetAll();
begin
  engine.reset := true;
  engine.quiet := 0;
  undefine engine.credit_wait;
  engine.credit_owed := 0;
  engine.read_credit := 0;
  for e: EntryIndex do
    FreeEntrySlot(e);
    engine.entry[e].generation := 0;
  end;
  engine.ingress_count := 0;
  undefine engine.ingress;
  engine.drain_busy := false;
  undefine engine.drain_data;
  ClearList(engine.drain);
  for p: Port do
    engine.output[p].full := false;
    undefine engine.output[p].data;
    undefine engine.output[p].waiter;
    engine.port[p].count := 0;
    engine.port[p].open := engine.port[p].enable;
    for t: Tag do
      core[p][t].busy := false;
      undefine core[p][t].address;
    end;
  end;

  router.reset := true;
  undefine router.credit_wait;
  router.credit_owed := 0;
  router.response_credit := 0;
  router.buffer_count := 0;
  undefine router.buffer;
  for n: NetworkSlot do
    if router.network[n].used & !router.network[n].message.stale then
      router.network[n].message.stale := true;
      router.network[n].age := 0;
    end;
  end;

  undefine skew;
end;

startstate
begin
  for p: Port do
    engine.port[p].enable := true;
  end;
  for n: NetworkSlot do
    router.network[n].used := false;
    undefine router.network[n].message;
    undefine router.network[n].age;
  end;
  ResetAll();
  disturbances_left := DISTURBANCES;
end;

-- cores

ruleset p: Port; a: Address do
  rule "core request"
    !engine.reset & engine.quiet = 0 & engine.port[p].open & FreeTag(p) < TAGS &
    SlotsUsed() < SLOTS & (HitEntry(a) < ENTRIES | FreeEntry() < ENTRIES)
  ==>
  var t: Tag; e: EntryIndex; w: Waiter;
  begin
    t := FreeTag(p);
    core[p][t].busy := true;
    core[p][t].address := a;
    if engine.port[p].count = SLOTS + 1 then
      error "port request count overflows";
    end;
    engine.port[p].count := engine.port[p].count + 1;
    w.port := p;
    w.tag := t;
    w.stale := false;

    if HitEntry(a) < ENTRIES then
      e := HitEntry(a);
    else
      e := FreeEntry();
      engine.entry[e].valid := true;
      engine.entry[e].generation := (engine.entry[e].generation + 1) % GENERATIONS;
      engine.entry[e].address := a;
      engine.entry[e].read_sent := false;
    end;
    Append(engine.entry[e].waiters, w);
  end;
end;

ruleset p: Port do
  rule "core takes response"
    engine.output[p].full & (engine.port[p].open | !OUTPUT_DROPS_ON_FENCE)
  ==>
  var w: Waiter;
  begin
    w := engine.output[p].waiter;
    if w.stale then
      error "response delivered for a request from before the port fence";
    end;
    if !core[p][w.tag].busy then
      error "response for a tag that has no request outstanding";
    end;
    if core[p][w.tag].address != engine.output[p].data then
      error "response carries another address's data";
    end;
    core[p][w.tag].busy := false;
    undefine core[p][w.tag].address;
    engine.output[p].full := false;
    undefine engine.output[p].data;
    undefine engine.output[p].waiter;
    PortDone(p);
  end;
end;

-- software port fence

ruleset p: Port do
  rule "port enable cleared"
    engine.port[p].enable & disturbances_left > 0
  ==>
  begin
    disturbances_left := disturbances_left - 1;
    engine.port[p].enable := false;
    engine.port[p].open := false;
    for e: EntryIndex do
      MarkStale(engine.entry[e].waiters, p);
    end;
    MarkStale(engine.drain, p);
    if engine.output[p].full then
      engine.output[p].waiter.stale := true;
    end;

    -- a fenced core abandons its outstanding requests
    for t: Tag do
      core[p][t].busy := false;
      undefine core[p][t].address;
    end;
  end;

  rule "port enable set"
    !engine.port[p].enable
  ==>
  begin
    engine.port[p].enable := true;
    if engine.port[p].count = 0 | !FENCE_WAITS_FOR_COUNT then
      engine.port[p].open := true;
    end;
  end;
end;

-- engine read side

ruleset e: EntryIndex do
  rule "engine sends read"
    !engine.reset & engine.read_credit > 0 &
    engine.entry[e].valid & !engine.entry[e].read_sent
  ==>
  var m: Message;
  begin
    engine.read_credit := engine.read_credit - 1;
    engine.entry[e].read_sent := true;
    m.tag.generation := engine.entry[e].generation;
    m.tag.entry := e;
    m.echo := engine.entry[e].address;
    m.stale := false;
    RouterTakesRead(m);
  end;
end;

-- router endpoint and network

ruleset n: NetworkSlot do
  rule "router forwards read"
    !router.reset & router.buffer_count > 0 & !router.network[n].used
  ==>
  begin
    router.network[n].used := true;
    router.network[n].message := router.buffer[0];
    for i: 0..READ_SLOTS-1 do
      if i + 1 < router.buffer_count then
        router.buffer[i] := router.buffer[i + 1];
      end;
    end;
    router.buffer_count := router.buffer_count - 1;
    undefine router.buffer[router.buffer_count];
    if router.credit_owed = READ_SLOTS then
      error "router returns a read credit it never granted";
    end;
    router.credit_owed := router.credit_owed + 1;
  end;

  rule "router sends response"
    !router.reset & router.response_credit > 0 & router.network[n].used
  ==>
  var m: Message;
  begin
    m := router.network[n].message;
    router.network[n].used := false;
    undefine router.network[n].message;
    undefine router.network[n].age;
    router.response_credit := router.response_credit - 1;
    EngineTakesResponse(m);
  end;
end;

-- engine response side

rule "ingress dispatches response"
  !engine.reset & engine.ingress_count > 0 & !engine.drain_busy
==>
var m: Message; e: EntryIndex;
begin
  m := engine.ingress[0];
  for i: 0..RESPONSE_SLOTS-1 do
    if i + 1 < engine.ingress_count then
      engine.ingress[i] := engine.ingress[i + 1];
    end;
  end;
  engine.ingress_count := engine.ingress_count - 1;
  undefine engine.ingress[engine.ingress_count];
  ReturnResponseCredit();

  e := m.tag.entry;
  if engine.entry[e].valid &
     engine.entry[e].generation = m.tag.generation &
     engine.entry[e].address = m.echo then
    if m.stale then
      error "entry closed by the response to a read from before the core reset";
    end;
    if !engine.entry[e].read_sent then
      error "entry closed before its read was sent";
    end;
    engine.drain_busy := true;
    engine.drain_data := m.echo;
    engine.drain := engine.entry[e].waiters;
    FreeEntrySlot(e);
  end;
end;

rule "walk discards fenced waiter"
  !engine.reset & engine.drain_busy &
  !engine.port[engine.drain.item[0].port].open
==>
begin
  PortDone(engine.drain.item[0].port);
  PopFront(engine.drain);
  if engine.drain.count = 0 then
    engine.drain_busy := false;
    undefine engine.drain_data;
  end;
end;

rule "walk pushes waiter"
  !engine.reset & engine.drain_busy &
  engine.port[engine.drain.item[0].port].open &
  !engine.output[engine.drain.item[0].port].full
==>
var p: Port;
begin
  p := engine.drain.item[0].port;
  engine.output[p].full := true;
  engine.output[p].data := engine.drain_data;
  engine.output[p].waiter := engine.drain.item[0];
  PopFront(engine.drain);
  if engine.drain.count = 0 then
    engine.drain_busy := false;
    undefine engine.drain_data;
  end;
end;

-- The output register drops its waiter, and core_rsp_valid falls, as soon
-- as the port is fenced, because a halted core would never take it.
ruleset p: Port do
  rule "output discards fenced waiter"
    engine.output[p].full & !engine.port[p].open & OUTPUT_DROPS_ON_FENCE
  ==>
  begin
    engine.output[p].full := false;
    undefine engine.output[p].data;
    undefine engine.output[p].waiter;
    PortDone(p);
  end;
end;

-- reset

rule "core reset asserted"
  !(engine.reset & router.reset) & disturbances_left > 0
==>
begin
  disturbances_left := disturbances_left - 1;
  ResetAll();
end;

-- One rule per clock edge. Credit pulses are sampled in the cycle they are
-- driven. A side released at this edge has this cycle as its last reset cycle.
ruleset release_engine: boolean; release_router: boolean do
  rule "clock"
    (release_engine -> engine.reset) &
    (release_router -> router.reset) &
    (engine.reset & router.reset & (release_engine != release_router) -> MAX_SKEW > 0) &
    (engine.reset & !router.reset & !release_engine -> skew + 1 < MAX_SKEW) &
    (router.reset & !engine.reset & !release_router -> skew + 1 < MAX_SKEW)
  ==>
  var one_in_reset: boolean;
  begin
    -- credit pulses
    if !engine.reset then
      if engine.credit_wait = 0 then
        if engine.credit_owed > 0 then
          engine.credit_owed := engine.credit_owed - 1;
          RouterTakesResponseCredit();
        end;
      else
        engine.credit_wait := engine.credit_wait - 1;
      end;
    end;
    if !router.reset then
      if router.credit_wait = 0 then
        if router.credit_owed > 0 then
          router.credit_owed := router.credit_owed - 1;
          EngineTakesReadCredit();
        end;
      else
        router.credit_wait := router.credit_wait - 1;
      end;
    end;

    -- quiet period
    if !engine.reset & engine.quiet > 0 then
      engine.quiet := engine.quiet - 1;
    end;

    -- The router drops a response to a reset endpoint once it has
    -- lived LIFETIME cycles past the reset.
    for n: NetworkSlot do
      if router.network[n].used & router.network[n].message.stale then
        if router.network[n].age = LIFETIME then
          router.network[n].used := false;
          undefine router.network[n].message;
          undefine router.network[n].age;
        else
          router.network[n].age := router.network[n].age + 1;
        end;
      end;
    end;

    -- release skew
    one_in_reset := engine.reset != router.reset;
    if one_in_reset then
      skew := skew + 1;
    end;

    if release_engine then
      engine.reset := false;
      engine.credit_wait := CREDIT_DELAY - 1;
      engine.credit_owed := RESPONSE_SLOTS;
      engine.quiet := QUIET_CYCLES;
    end;
    if release_router then
      router.reset := false;
      router.credit_wait := CREDIT_DELAY - 1;
      router.credit_owed := READ_SLOTS;
    end;

    if engine.reset != router.reset then
      if !one_in_reset then
        skew := 0;
      end;
    else
      undefine skew;
    end;
  end;
end;

-- properties

invariant "response credits conserved"
  !engine.reset & !router.reset ->
  router.response_credit + engine.ingress_count + engine.credit_owed = RESPONSE_SLOTS;

invariant "read credits conserved"
  !engine.reset & !router.reset ->
  engine.read_credit + router.buffer_count + router.credit_owed = READ_SLOTS;

invariant "port count matches its waiters"
  forall p: Port do
    engine.port[p].count = WaitersOfPort(p)
  end;

liveness "every request is answered"
  forall p: Port do
    forall t: Tag do
      !core[p][t].busy
    end
  end;

liveness "every waiter leaves the engine"
  forall p: Port do
    engine.port[p].count = 0
  end;
