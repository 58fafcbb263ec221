-- Counter cache message model

const
  PAGE_COUNT: 2;
  LINE_COUNT: 2;
  WAY_COUNT: 1;
  ENTRY_COUNT: 2;
  SLOT_COUNT: 2;
  INPUT_DEPTH: 2;
  RETRY_DEPTH: 2;
  PARK_DEPTH: 2;
  RESPONSE_DEPTH: 2;
  OUT_DEPTH: 1;
  TABLE_COUNT: 1;
  MEMORY_DEPTH: 3;
  READ_SLOTS: 2;
  MINOR_MAX: 1;
  WRITE_BUDGET: 3;
  OUTSTANDING_MAX: 2;
  QUEUE_MAX: 3;

type
  Page: 0 .. PAGE_COUNT - 1;
  Line: 0 .. LINE_COUNT - 1;
  Port: 0 .. LINE_COUNT - 1;
  Way: 0 .. WAY_COUNT - 1;
  EntryIndex: 0 .. ENTRY_COUNT - 1;
  TableIndex: 0 .. TABLE_COUNT - 1;
  Major: 0 .. WRITE_BUDGET;
  Minor: 0 .. MINOR_MAX;
  Sequence: 0 .. OUTSTANDING_MAX;
  Count: 0 .. QUEUE_MAX;

  Counter: record
    major: Major;
    minor: Minor;
  end;

  Block: record
    major: Major;
    minor: array [Line] of Minor;
  end;

  -- line l always arrives on port l
  Request: record
    page: Page;
    line: Line;
    write: boolean;
    sequence: Sequence;
    portSequence: Sequence;
  end;

  RequestQueue: record
    count: Count;
    item: array [0 .. QUEUE_MAX - 1] of Request;
  end;

  Response: record
    request: Request;
    counter: Counter;
  end;

  ResponseQueue: record
    count: Count;
    item: array [0 .. QUEUE_MAX - 1] of Response;
  end;

  OutKind: enum { FILL_REQUEST, EVICTION, MESSAGE };

  Outbound: record
    kind: OutKind;
    page: Page;
    entry: EntryIndex;
    line: Line;
    block: Block;
  end;

  OutboundQueue: record
    count: Count;
    item: array [0 .. QUEUE_MAX - 1] of Outbound;
  end;

  EntryState: enum { FREE, FILL, REENC, REPLAY };

  MissEntry: record
    state: EntryState;
    page: Page;
    count: 0 .. SLOT_COUNT;
    slot: array [0 .. SLOT_COUNT - 1] of Request;
  end;

  CacheWay: record
    valid: boolean;
    page: Page;
    dirty: boolean;
    block: Block;
  end;

  Message: record
    valid: boolean;
    page: Page;
    line: Line;
    entry: EntryIndex;
    block: Block;
  end;

  TableEntry: record
    valid: boolean;
    commanded: boolean;
    page: Page;
    line: Line;
    entry: EntryIndex;
    block: Block;
    pending: array [Port] of Count;
  end;

  Command: record
    page: Page;
    line: Line;
    block: Block;
    table: TableIndex;
    done: boolean;
  end;

  ControllerWrite: record
    page: Page;
    counter: Counter;
  end;

  Outcome: enum { STALL, SERVE, MERGE, ALLOCATE, RETRY };

var
  -- controller
  outstanding: 0 .. OUTSTANDING_MAX;
  writesLeft: 0 .. WRITE_BUDGET;
  issued: array [Page] of array [Line] of Sequence;
  answered: array [Page] of array [Line] of Sequence;
  portIssued: array [Port] of Sequence;
  portEntered: array [Port] of Sequence;
  lastWrite: array [Page] of array [Line] of Counter;
  writeCount: array [Port] of Count;
  writeQueue: array [Port] of array [0 .. QUEUE_MAX - 1] of ControllerWrite;
  dram: array [Page] of array [Line] of Counter;

  -- top
  input: RequestQueue;
  park: array [Port] of RequestQueue;
  response: array [Port] of ResponseQueue;
  register: Message;
  table: array [TableIndex] of TableEntry;
  release: array [0 .. TABLE_COUNT - 1] of EntryIndex;
  releaseCount: 0 .. TABLE_COUNT;

  -- slice
  cache: array [Way] of CacheWay;
  entry: array [EntryIndex] of MissEntry;
  retry: RequestQueue;
  out: OutboundQueue;
  message: Message;

  -- memory controller and engine
  memory: array [Page] of Block;
  memoryQueue: OutboundQueue;
  fill: array [EntryIndex] of Block;
  fillValid: array [EntryIndex] of boolean;
  command: array [0 .. TABLE_COUNT - 1] of Command;
  commandCount: 0 .. TABLE_COUNT;

-- queue helpers

procedure PushRequest(var queue: RequestQueue; request: Request);
begin
  queue.item[queue.count] := request;
  queue.count := queue.count + 1;
end;

procedure PopRequest(var queue: RequestQueue);
begin
  for i := 0 to QUEUE_MAX - 1 do
    if i + 1 < queue.count then
      queue.item[i] := queue.item[i + 1];
    end;
  end;
  queue.count := queue.count - 1;
  undefine queue.item[queue.count];
end;

procedure PushOutbound(var queue: OutboundQueue; item: Outbound);
begin
  queue.item[queue.count] := item;
  queue.count := queue.count + 1;
end;

procedure PopOutbound(var queue: OutboundQueue);
begin
  for i := 0 to QUEUE_MAX - 1 do
    if i + 1 < queue.count then
      queue.item[i] := queue.item[i + 1];
    end;
  end;
  queue.count := queue.count - 1;
  undefine queue.item[queue.count];
end;

function Later(a: Counter; b: Counter): boolean;
begin
  return a.major > b.major | (a.major = b.major & a.minor > b.minor);
end;

-- enter a request into the slice's input queue, checking its port's order
procedure Enter(request: Request);
var
  port: Port;
  entered: Request;
begin
  port := request.line;
  if request.portSequence != portEntered[port] then
    error "requests of one port reach the slice out of order";
  end;
  portEntered[port] := (portEntered[port] + 1) % (OUTSTANDING_MAX + 1);
  if portEntered[port] = portIssued[port] then
    portEntered[port] := 0;
    portIssued[port] := 0;
  end;
  entered := request;
  undefine entered.portSequence;
  PushRequest(input, entered);
end;

-- lookups

function Parked(page: Page): boolean;
begin
  if register.valid & register.page = page then
    return true;
  end;
  for t: TableIndex do
    if table[t].valid & table[t].page = page then
      return true;
    end;
  end;
  return false;
end;

function EntryOf(page: Page): 0 .. ENTRY_COUNT;
begin
  for e: EntryIndex do
    if entry[e].state != FREE & entry[e].page = page then
      return e;
    end;
  end;
  return ENTRY_COUNT;
end;

function FreeEntry(): 0 .. ENTRY_COUNT;
begin
  for e: EntryIndex do
    if entry[e].state = FREE then
      return e;
    end;
  end;
  return ENTRY_COUNT;
end;

function WayOf(page: Page): 0 .. WAY_COUNT;
begin
  for w: Way do
    if cache[w].valid & cache[w].page = page then
      return w;
    end;
  end;
  return WAY_COUNT;
end;

function Replaying(): boolean;
begin
  for e: EntryIndex do
    if entry[e].state = REPLAY then
      return true;
    end;
  end;
  return false;
end;

-- decide what the slice does with a request from input or retry
function Decide(request: Request): Outcome;
var
  e: 0 .. ENTRY_COUNT;
  w: 0 .. WAY_COUNT;
begin
  e := EntryOf(request.page);
  if e != ENTRY_COUNT then
    if entry[e].count < SLOT_COUNT then
      return MERGE;
    end;
    return RETRY;
  end;

  w := WayOf(request.page);
  if w != WAY_COUNT then
    if response[request.line].count = RESPONSE_DEPTH then
      return STALL;
    end;
    if request.write & cache[w].block.minor[request.line] = MINOR_MAX then
      if FreeEntry() = ENTRY_COUNT then
        return RETRY;
      end;
      if message.valid then
        return STALL;
      end;
    end;
    return SERVE;
  end;

  if FreeEntry() = ENTRY_COUNT then
    return RETRY;
  end;
  if out.count = OUT_DEPTH then
    return STALL;
  end;
  return ALLOCATE;
end;

-- Answer a hit. An overflow turns entry e into the page's REENC entry.
procedure Serve(request: Request; w: Way; e: EntryIndex);
var
  answer: Response;
  old: Block;
begin
  answer.request := request;
  answer.counter.major := cache[w].block.major;
  answer.counter.minor := cache[w].block.minor[request.line];

  if request.write then
    if cache[w].block.minor[request.line] = MINOR_MAX then
      old := cache[w].block;
      cache[w].block.major := old.major + 1;
      for l: Line do
        cache[w].block.minor[l] := 0;
      end;
      answer.counter.major := old.major + 1;
      answer.counter.minor := 0;
      entry[e].state := REENC;
      entry[e].page := request.page;
      message.valid := true;
      message.page := request.page;
      message.line := request.line;
      message.entry := e;
      message.block := old;
    else
      cache[w].block.minor[request.line] := cache[w].block.minor[request.line] + 1;
      answer.counter.minor := answer.counter.minor + 1;
    end;
    cache[w].dirty := true;
  end;

  response[request.line].item[response[request.line].count] := answer;
  response[request.line].count := response[request.line].count + 1;
end;

procedure Process(request: Request; outcome: Outcome);
var
  e: 0 .. ENTRY_COUNT;
  item: Outbound;
begin
  switch outcome
  case SERVE:
    -- only an overflow uses the entry, and Decide has found a free one for it
    e := FreeEntry();
    if e = ENTRY_COUNT then
      e := 0;
    end;
    Serve(request, WayOf(request.page), e);
  case MERGE:
    e := EntryOf(request.page);
    entry[e].slot[entry[e].count] := request;
    entry[e].count := entry[e].count + 1;
  case ALLOCATE:
    e := FreeEntry();
    entry[e].state := FILL;
    entry[e].page := request.page;
    entry[e].slot[0] := request;
    entry[e].count := 1;
    item.kind := FILL_REQUEST;
    item.page := request.page;
    item.entry := e;
    undefine item.line;
    undefine item.block;
    PushOutbound(out, item);
  case RETRY:
    PushRequest(retry, request);
  else
    error "stalled request processed";
  end;
end;

-- reset

startstate "initial counters"
  undefine issued;
  undefine answered;
  undefine writeQueue;
  undefine input;
  undefine park;
  undefine response;
  undefine register;
  undefine table;
  undefine release;
  undefine cache;
  undefine entry;
  undefine retry;
  undefine out;
  undefine message;
  undefine memoryQueue;
  undefine fill;
  undefine command;

  outstanding := 0;
  writesLeft := WRITE_BUDGET;
  for p: Page do
    for l: Line do
      issued[p][l] := 0;
      answered[p][l] := 0;
    end;
  end;
  memory[0].major := 0;
  memory[0].minor[0] := 0;
  memory[0].minor[1] := MINOR_MAX;
  memory[1].major := 0;
  memory[1].minor[0] := MINOR_MAX;
  memory[1].minor[1] := 0;
  for p: Page do
    for l: Line do
      dram[p][l].major := 0;
      dram[p][l].minor := memory[p].minor[l];
    end;
  end;
  lastWrite := dram;
  for p: Port do
    portIssued[p] := 0;
    portEntered[p] := 0;
    writeCount[p] := 0;
    park[p].count := 0;
    response[p].count := 0;
  end;

  input.count := 0;
  register.valid := false;
  for t: TableIndex do
    table[t].valid := false;
  end;
  releaseCount := 0;
  for w: Way do
    cache[w].valid := false;
  end;
  for e: EntryIndex do
    entry[e].state := FREE;
    entry[e].count := 0;
    fillValid[e] := false;
  end;
  retry.count := 0;
  out.count := 0;
  message.valid := false;
  memoryQueue.count := 0;
  commandCount := 0;
end;

-- send controller requests

ruleset p: Page; l: Line; write: boolean do
rule "controller sends a request"
  outstanding < OUTSTANDING_MAX
  & (!write | writesLeft > 0)
  & park[l].count < PARK_DEPTH
  & input.count < INPUT_DEPTH
==>
var
  request: Request;
begin
  request.page := p;
  request.line := l;
  request.write := write;
  request.sequence := issued[p][l];
  request.portSequence := portIssued[l];
  portIssued[l] := (portIssued[l] + 1) % (OUTSTANDING_MAX + 1);
  issued[p][l] := (issued[p][l] + 1) % (OUTSTANDING_MAX + 1);
  outstanding := outstanding + 1;
  if write then
    writesLeft := writesLeft - 1;
  end;

  if park[l].count > 0 | Parked(p) then
    PushRequest(park[l], request);
  else
    Enter(request);
  end;
end;
end;

-- replay parked requests

ruleset port: Port do
rule "top replays a parked request"
  park[port].count > 0
  & input.count < INPUT_DEPTH
  & !Parked(park[port].item[0].page)
==>
begin
  Enter(park[port].item[0]);
  PopRequest(park[port]);
end;
end;

-- slice request paths

rule "slice takes new input"
  input.count > 0
  & !Replaying()
  & retry.count = 0
  & Decide(input.item[0]) != STALL
  & (Decide(input.item[0]) != RETRY | retry.count < RETRY_DEPTH)
==>
var
  request: Request;
begin
  request := input.item[0];
  PopRequest(input);
  Process(request, Decide(request));
end;

rule "slice takes a retried request"
  retry.count > 0
  & !Replaying()
  & Decide(retry.item[0]) != STALL
  & Decide(retry.item[0]) != RETRY
==>
var
  request: Request;
begin
  request := retry.item[0];
  PopRequest(retry);
  Process(request, Decide(request));
end;

ruleset e: EntryIndex do
rule "slice replays a merged request"
  entry[e].state = REPLAY
  & entry[e].count > 0
  & response[entry[e].slot[0].line].count < RESPONSE_DEPTH
  & !(entry[e].slot[0].write & message.valid)
==>
var
  request: Request;
  w: 0 .. WAY_COUNT;
begin
  request := entry[e].slot[0];
  w := WayOf(request.page);
  if w = WAY_COUNT then
    error "replay misses in the tags";
  end;

  -- shift the remaining slots
  for s := 0 to SLOT_COUNT - 1 do
    if s + 1 < entry[e].count then
      entry[e].slot[s] := entry[e].slot[s + 1];
    end;
  end;
  entry[e].count := entry[e].count - 1;
  undefine entry[e].slot[entry[e].count];

  -- an overflow during replay keeps the entry as the REENC entry
  Serve(request, w, e);
  if entry[e].state = REPLAY & entry[e].count = 0 then
    entry[e].state := FREE;
    undefine entry[e].page;
  end;
end;
end;

-- install fills

ruleset e: EntryIndex; w: Way do
rule "slice installs a fill"
  fillValid[e]
  & !Replaying()
  & (!cache[w].valid | !cache[w].dirty | out.count < OUT_DEPTH)
  & (!cache[w].valid | EntryOf(cache[w].page) = ENTRY_COUNT)
==>
var
  item: Outbound;
begin
  if entry[e].state != FILL then
    error "fill data for an entry that is not waiting for a fill";
  end;
  if WayOf(entry[e].page) != WAY_COUNT then
    error "page installed while a copy is in the cache";
  end;

  if cache[w].valid & cache[w].dirty then
    item.kind := EVICTION;
    item.page := cache[w].page;
    item.block := cache[w].block;
    undefine item.entry;
    undefine item.line;
    PushOutbound(out, item);
  end;

  cache[w].valid := true;
  cache[w].page := entry[e].page;
  cache[w].dirty := false;
  cache[w].block := fill[e];
  fillValid[e] := false;
  undefine fill[e];
  entry[e].state := REPLAY;
end;
end;

rule "slice takes a re-encryption release"
  releaseCount > 0
==>
var
  e: EntryIndex;
begin
  e := release[0];
  for i := 0 to TABLE_COUNT - 1 do
    if i + 1 < releaseCount then
      release[i] := release[i + 1];
    end;
  end;
  releaseCount := releaseCount - 1;
  undefine release[releaseCount];

  if entry[e].state != REENC then
    error "release for an entry that is not in REENC";
  end;
  if entry[e].count = 0 then
    entry[e].state := FREE;
    undefine entry[e].page;
  else
    entry[e].state := REPLAY;
  end;
end;

-- the message leaves only after the overflowing response has left the slice
rule "slice sends the re-encryption message"
  message.valid & out.count < OUT_DEPTH
==>
var
  item: Outbound;
begin
  item.kind := MESSAGE;
  item.page := message.page;
  item.entry := message.entry;
  item.line := message.line;
  item.block := message.block;
  PushOutbound(out, item);
  message.valid := false;
  undefine message.page;
  undefine message.line;
  undefine message.entry;
  undefine message.block;
end;

-- memory path

rule "top routes the outbound channel"
  out.count > 0
  & (out.item[0].kind = MESSAGE -> !register.valid)
  & (out.item[0].kind != MESSAGE -> memoryQueue.count < MEMORY_DEPTH)
==>
begin
  if out.item[0].kind = MESSAGE then
    register.valid := true;
    register.page := out.item[0].page;
    register.line := out.item[0].line;
    register.entry := out.item[0].entry;
    register.block := out.item[0].block;
  else
    PushOutbound(memoryQueue, out.item[0]);
  end;
  PopOutbound(out);
end;

function FillsHeld(): 0 .. ENTRY_COUNT;
var
  held: 0 .. ENTRY_COUNT;
begin
  held := 0;
  for e: EntryIndex do
    if fillValid[e] then
      held := held + 1;
    end;
  end;
  return held;
end;

-- the memory controller orders an eviction ahead of a later fill of the page
-- and holds a read slot until its fill data is taken
rule "memory serves its queue head"
  memoryQueue.count > 0
  & (memoryQueue.item[0].kind = EVICTION | FillsHeld() < READ_SLOTS)
==>
var
  item: Outbound;
begin
  item := memoryQueue.item[0];
  PopOutbound(memoryQueue);
  if item.kind = EVICTION then
    memory[item.page] := item.block;
  else
    if fillValid[item.entry] then
      error "second fill for one entry";
    end;
    fill[item.entry] := memory[item.page];
    fillValid[item.entry] := true;
  end;
end;

-- re-encryption sequencer

ruleset t: TableIndex do
rule "top moves the message into the table"
  register.valid & !table[t].valid
==>
begin
  table[t].valid := true;
  table[t].commanded := false;
  table[t].page := register.page;
  table[t].line := register.line;
  table[t].entry := register.entry;
  table[t].block := register.block;
  for port: Port do
    table[t].pending[port] := response[port].count;
  end;
  register.valid := false;
  undefine register.page;
  undefine register.line;
  undefine register.entry;
  undefine register.block;
end;

-- reenc_valid waits for every response that was queued when the message arrived
rule "top sends the re-encryption command"
  table[t].valid
  & !table[t].commanded
  & table[t].pending[0] = 0
  & table[t].pending[1] = 0
  & commandCount < TABLE_COUNT
==>
begin
  command[commandCount].page := table[t].page;
  command[commandCount].line := table[t].line;
  command[commandCount].block := table[t].block;
  command[commandCount].table := t;
  command[commandCount].done := false;
  commandCount := commandCount + 1;
  table[t].commanded := true;
end;
end;

ruleset port: Port do
rule "top sends a response to the controller"
  response[port].count > 0
==>
var
  answer: Response;
  expected: Counter;
  key: Request;
begin
  answer := response[port].item[0];
  for i := 0 to QUEUE_MAX - 1 do
    if i + 1 < response[port].count then
      response[port].item[i] := response[port].item[i + 1];
    end;
  end;
  response[port].count := response[port].count - 1;
  undefine response[port].item[response[port].count];
  for t: TableIndex do
    if table[t].valid & table[t].pending[port] > 0 then
      table[t].pending[port] := table[t].pending[port] - 1;
    end;
  end;

  -- check per-line order
  key := answer.request;
  if key.sequence != answered[key.page][key.line] then
    error "responses of one line out of order";
  end;
  answered[key.page][key.line] := (answered[key.page][key.line] + 1) % (OUTSTANDING_MAX + 1);

  -- renumber an idle line from zero to keep the state space small
  if answered[key.page][key.line] = issued[key.page][key.line] then
    answered[key.page][key.line] := 0;
    issued[key.page][key.line] := 0;
  end;
  outstanding := outstanding - 1;

  if key.write then
    if !Later(answer.counter, lastWrite[key.page][key.line]) then
      error "write counter issued twice for a line";
    end;
    lastWrite[key.page][key.line] := answer.counter;
    writeQueue[port][writeCount[port]].page := key.page;
    writeQueue[port][writeCount[port]].counter := answer.counter;
    writeCount[port] := writeCount[port] + 1;
  else
    -- the controller decrypts with the counter it got, forwarding its own queued writes
    expected := dram[key.page][key.line];
    for i := 0 to QUEUE_MAX - 1 do
      if i < writeCount[port] then
        if writeQueue[port][i].page = key.page then
          expected := writeQueue[port][i].counter;
        end;
      end;
    end;
    if answer.counter != expected then
      error "read answered with a counter that does not match the line's data";
    end;
  end;
end;

rule "controller writes a line to DRAM"
  writeCount[port] > 0
==>
begin
  dram[writeQueue[port][0].page][port] := writeQueue[port][0].counter;
  for i := 0 to QUEUE_MAX - 1 do
    if i + 1 < writeCount[port] then
      writeQueue[port][i] := writeQueue[port][i + 1];
    end;
  end;
  writeCount[port] := writeCount[port] - 1;
  undefine writeQueue[port][writeCount[port]];
end;
end;

-- re-encryption engine

function WritePending(page: Page): boolean;
begin
  for port: Port do
    for i := 0 to QUEUE_MAX - 1 do
      if i < writeCount[port] then
        if writeQueue[port][i].page = page then
          return true;
        end;
      end;
    end;
  end;
  return false;
end;

-- the engine waits for DRAM writes under counters issued before the command
rule "engine re-encrypts the page"
  commandCount > 0
  & !command[0].done
  & !WritePending(command[0].page)
==>
begin
  alias c: command[0] do
    for l: Line do
      if l != c.line then
        if dram[c.page][l].major != c.block.major | dram[c.page][l].minor != c.block.minor[l] then
          error "engine decrypts a line under a stale counter";
        end;
        dram[c.page][l].major := c.block.major + 1;
        dram[c.page][l].minor := 0;
      end;
    end;
    c.done := true;
  end;
end;

rule "engine pulses done"
  commandCount > 0
  & command[0].done
  & releaseCount < TABLE_COUNT
==>
var
  t: TableIndex;
begin
  t := command[0].table;
  if !table[t].valid | !table[t].commanded then
    error "done without a command in the table";
  end;
  release[releaseCount] := table[t].entry;
  releaseCount := releaseCount + 1;
  table[t].valid := false;
  undefine table[t];
  table[t].valid := false;

  for i := 0 to TABLE_COUNT - 1 do
    if i + 1 < commandCount then
      command[i] := command[i + 1];
    end;
  end;
  commandCount := commandCount - 1;
  undefine command[commandCount];
end;

-- properties

invariant "one copy of a page in the cache"
  forall v: Way do forall w: Way do
    (v != w & cache[v].valid & cache[w].valid) -> cache[v].page != cache[w].page
  end end;

invariant "one miss-status entry per page"
  forall d: EntryIndex do forall e: EntryIndex do
    (d != e & entry[d].state != FREE & entry[e].state != FREE) -> entry[d].page != entry[e].page
  end end;

invariant "retry queue within its depth"
  retry.count <= RETRY_DEPTH;

liveness "every request is answered"
  outstanding = 0 & commandCount = 0 & !register.valid;
