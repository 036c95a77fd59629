-- Massasauga-RCE bank pipeline model, one rule firing per bank cycle

const
  PORTS: 2;
  ADDRESSES: 2;
  ENTRIES: 2;
  SLOTS: 4;
  QUEUE_DEPTH: 3;
  STORE_DEPTH: 2;

  -- earlier or broken rules, for the counterexample checks
  LINK_WRITE_LATE: false;
  TAIL_WRITE_LATE: false;
  CLOSE_BEFORE_APPEND: false;

type
  Port: scalarset(PORTS);
  Address: scalarset(ADDRESSES);
  EntryIndex: 0..ENTRIES-1;
  SlotIndex: 0..SLOTS-1;
  ReadState: enum { READ_PENDING, READ_SENT };

  -- Address and sequence are checker fields, the request's own address
  -- and its place in its list.
  Waiter: record
    port: Port;
    address: Address;
    sequence: 0..SLOTS-1;
  end;

  Slot: record
    free: boolean;
    waiter: Waiter;
    link: SlotIndex;
  end;

  Entry: record
    valid: boolean;
    address: Address;
    head: SlotIndex;
    tail: SlotIndex;
    read: ReadState;
    length: 1..SLOTS;
  end;

  -- closed list in the drain store
  ClosedList: record
    data: Address;
    cursor: SlotIndex;
    tail: SlotIndex;
    next_sequence: 0..SLOTS-1;
    length: 1..SLOTS;
  end;

  WaiterWrite: record
    valid: boolean;
    slot: SlotIndex;
    waiter: Waiter;
  end;

  LinkWrite: record
    valid: boolean;
    slot: SlotIndex;
    link: SlotIndex;
  end;

  TailWrite: record
    valid: boolean;
    entry: EntryIndex;
    tail: SlotIndex;
  end;

var
  entry: array[EntryIndex] of Entry;
  slot: array[SlotIndex] of Slot;
  store_count: 0..STORE_DEPTH;
  store: array[0..STORE_DEPTH-1] of ClosedList;
  queue: array[Port] of 0..QUEUE_DEPTH;

  -- writes that land at the end of the next cycle
  waiter_write: WaiterWrite;
  link_write: LinkWrite;
  tail_write: TailWrite;

-- table lookups

function HitEntry(a: Address): 0..ENTRIES;
begin
  for e: EntryIndex do
    if entry[e].valid then
      if entry[e].address = a then
        return e;
      end;
    end;
  end;
  return ENTRIES;
end;

function FreeEntry(): 0..ENTRIES;
begin
  for e: EntryIndex do
    if !entry[e].valid then
      return e;
    end;
  end;
  return ENTRIES;
end;

function FreeSlot(): 0..SLOTS;
begin
  for s: SlotIndex do
    if slot[s].free then
      return s;
    end;
  end;
  return SLOTS;
end;

-- link as it will read once the pending write has landed
function LinkOf(s: SlotIndex): SlotIndex;
begin
  if link_write.valid then
    if link_write.slot = s then
      return link_write.link;
    end;
  end;
  return slot[s].link;
end;

function LinkKnown(s: SlotIndex): boolean;
begin
  if link_write.valid then
    if link_write.slot = s then
      return true;
    end;
  end;
  return !isundefined(slot[s].link);
end;

function TailOf(e: EntryIndex): SlotIndex;
begin
  if tail_write.valid then
    if tail_write.entry = e then
      return tail_write.tail;
    end;
  end;
  return entry[e].tail;
end;

-- slots on the list from first to last, or SLOTS + 1 when the list is broken
function ListSize(first: SlotIndex; last: SlotIndex): 0..SLOTS+1;
var s: SlotIndex; n: 0..SLOTS+1;
begin
  s := first;
  n := 0;
  while true do
    if slot[s].free | n = SLOTS then
      return SLOTS + 1;
    end;
    n := n + 1;
    if s = last then
      return n;
    end;
    if !LinkKnown(s) then
      return SLOTS + 1;
    end;
    s := LinkOf(s);
  end;
end;

function SlotsAccounted(): 0..4*SLOTS;
var n: 0..4*SLOTS;
begin
  n := 0;
  for s: SlotIndex do
    if slot[s].free then
      n := n + 1;
    end;
  end;
  for e: EntryIndex do
    if entry[e].valid then
      n := n + ListSize(entry[e].head, TailOf(e));
    end;
  end;
  for i: 0..STORE_DEPTH-1 do
    if i < store_count then
      n := n + ListSize(store[i].cursor, store[i].tail);
    end;
  end;
  return n;
end;

startstate
begin
  for e: EntryIndex do
    entry[e].valid := false;
    undefine entry[e].address;
    undefine entry[e].head;
    undefine entry[e].tail;
    undefine entry[e].read;
    undefine entry[e].length;
  end;
  for s: SlotIndex do
    slot[s].free := true;
    undefine slot[s].waiter;
    undefine slot[s].link;
  end;
  store_count := 0;
  undefine store;
  for p: Port do
    queue[p] := 0;
  end;
  waiter_write.valid := false;
  undefine waiter_write.slot;
  undefine waiter_write.waiter;
  link_write.valid := false;
  undefine link_write.slot;
  undefine link_write.link;
  tail_write.valid := false;
  undefine tail_write.entry;
  undefine tail_write.tail;
end;

-- The top grants a request only when the bank has a slot and, for a miss,
-- a free entry (the headroom reserve covers the flag delay).
function CanRequest(address: Address): boolean;
begin
  return FreeSlot() < SLOTS & (HitEntry(address) < ENTRIES | FreeEntry() < ENTRIES);
end;

function CanClose(close: 0..ENTRIES): boolean;
begin
  return close = ENTRIES |
    (entry[close].valid & entry[close].read = READ_SENT & store_count < STORE_DEPTH);
end;

procedure BankCycle(request: boolean; port: Port; address: Address; close: 0..ENTRIES);
var
  walk: boolean;
  walk_slot: SlotIndex;
  walk_waiter: Waiter;
  walk_next: SlotIndex;
  walk_last: boolean;
  hit: 0..ENTRIES;
  e: EntryIndex;
  s: SlotIndex;
  old_tail: SlotIndex;
  w: Waiter;
  closed: ClosedList;
  landed_waiter: WaiterWrite;
  landed_link: LinkWrite;
  landed_tail: TailWrite;
begin
  -- walk read, waiter and link together
  walk := false;
  if store_count > 0 then
    walk_slot := store[0].cursor;
    if slot[walk_slot].free then
      error "walk reads a free slot";
    end;
    if isundefined(slot[walk_slot].waiter.port) then
      error "walk reads a waiter before it is written";
    end;
    walk_waiter := slot[walk_slot].waiter;
    walk_last := walk_slot = store[0].tail;
    if !walk_last then
      if isundefined(slot[walk_slot].link) then
        error "walk reads a link before it is written";
      end;
      walk_next := slot[walk_slot].link;
    end;
    walk := queue[walk_waiter.port] < QUEUE_DEPTH;
  end;

  -- lookup
  if request then
    hit := HitEntry(address);
    s := FreeSlot();
    w.port := port;
    w.address := address;
    if hit < ENTRIES then
      e := hit;
      old_tail := entry[e].tail;
      w.sequence := entry[e].length;
    else
      e := FreeEntry();
      w.sequence := 0;
    end;
  end;

  -- close capture, tail after this cycle's append
  if close < ENTRIES then
    closed.data := entry[close].address;
    closed.cursor := entry[close].head;
    closed.next_sequence := 0;
    if request & hit = close & !CLOSE_BEFORE_APPEND then
      closed.tail := s;
      closed.length := entry[close].length + 1;
    else
      closed.tail := entry[close].tail;
      closed.length := entry[close].length;
    end;
  end;

  -- delayed writes land
  landed_waiter := waiter_write;
  landed_link := link_write;
  landed_tail := tail_write;
  waiter_write.valid := false;
  undefine waiter_write.slot;
  undefine waiter_write.waiter;
  link_write.valid := false;
  undefine link_write.slot;
  undefine link_write.link;
  tail_write.valid := false;
  undefine tail_write.entry;
  undefine tail_write.tail;
  if landed_waiter.valid then
    slot[landed_waiter.slot].waiter := landed_waiter.waiter;
  end;
  if landed_link.valid then
    slot[landed_link.slot].link := landed_link.link;
  end;
  if landed_tail.valid then
    entry[landed_tail.entry].tail := landed_tail.tail;
  end;

  -- walk push
  if walk then
    if walk_waiter.address != store[0].data then
      error "waiter gets the data of another address";
    end;
    if walk_waiter.sequence != store[0].next_sequence then
      error "waiters of one list leave out of append order";
    end;
    queue[walk_waiter.port] := queue[walk_waiter.port] + 1;
    slot[walk_slot].free := true;
    undefine slot[walk_slot].waiter;
    undefine slot[walk_slot].link;
    if walk_last then
      if store[0].next_sequence + 1 != store[0].length then
        error "walk ends before the last waiter of its list";
      end;
      for i: 0..STORE_DEPTH-1 do
        if i + 1 < store_count then
          store[i] := store[i + 1];
        end;
      end;
      store_count := store_count - 1;
      undefine store[store_count];
    else
      store[0].cursor := walk_next;
      store[0].next_sequence := store[0].next_sequence + 1;
    end;
  end;

  -- insert
  if request then
    if !slot[s].free then
      error "slot taken twice";
    end;
    slot[s].free := false;
    waiter_write.valid := true;
    waiter_write.slot := s;
    waiter_write.waiter := w;
    if hit < ENTRIES then
      if LINK_WRITE_LATE then
        link_write.valid := true;
        link_write.slot := old_tail;
        link_write.link := s;
      else
        slot[old_tail].link := s;
      end;
      if TAIL_WRITE_LATE then
        tail_write.valid := true;
        tail_write.entry := e;
        tail_write.tail := s;
      else
        entry[e].tail := s;
      end;
      entry[e].length := entry[e].length + 1;
    else
      entry[e].valid := true;
      entry[e].address := address;
      entry[e].head := s;
      entry[e].tail := s;
      entry[e].read := READ_PENDING;
      entry[e].length := 1;
    end;
  end;

  -- close
  if close < ENTRIES then
    store[store_count] := closed;
    store_count := store_count + 1;
    entry[close].valid := false;
    undefine entry[close].address;
    undefine entry[close].head;
    undefine entry[close].tail;
    undefine entry[close].read;
    undefine entry[close].length;
  end;
end;

ruleset port: Port; address: Address; close: 0..ENTRIES do
  rule "bank cycle with request"
    CanRequest(address) & CanClose(close)
  ==>
  begin
    BankCycle(true, port, address, close);
  end;
end;

ruleset close: 0..ENTRIES do
  rule "bank cycle"
    CanClose(close)
  ==>
  var no_port: Port; no_address: Address;
  begin
    undefine no_port;
    undefine no_address;
    BankCycle(false, no_port, no_address, close);
  end;
end;

-- The read select and the port grants fire between bank cycles, so the bank
-- sees their effect from the next cycle on.

ruleset e: EntryIndex do
  rule "read sent"
    entry[e].valid & entry[e].read = READ_PENDING
  ==>
  begin
    entry[e].read := READ_SENT;
  end;
end;

ruleset p: Port do
  rule "port queue granted"
    queue[p] > 0
  ==>
  begin
    queue[p] := queue[p] - 1;
  end;
end;

-- properties

invariant "every slot is free or on exactly one list"
  SlotsAccounted() = SLOTS;

liveness "every waiter is delivered"
  store_count = 0 &
  (forall e: EntryIndex do !entry[e].valid end) &
  (forall p: Port do queue[p] = 0 end);
