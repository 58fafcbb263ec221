-- Counter cache slice pipeline model

const
  PAGE_COUNT: 3;
  LINE_COUNT: 2;
  WAY_COUNT: 2;
  ENTRY_COUNT: 2;
  SLOT_COUNT: 2;
  RETRY_DEPTH: 3;
  MINOR_MAX: 1;
  WRITE_BUDGET: 2;
  OUTSTANDING_MAX: 3;

type
  Page: scalarset(PAGE_COUNT);
  Line: 0 .. LINE_COUNT - 1;
  Way: 0 .. WAY_COUNT - 1;
  EntryIndex: 0 .. ENTRY_COUNT - 1;
  SlotCount: 0 .. SLOT_COUNT;
  Major: 0 .. WRITE_BUDGET;
  Minor: 0 .. MINOR_MAX;
  Sequence: 0 .. OUTSTANDING_MAX;

  -- one minor word holds every line of a page
  Word: array [Line] of Minor;

  Block: record
    major: Major;
    word: Word;
  end;

  Request: record
    page: Page;
    line: Line;
    write: boolean;
    sequence: Sequence;
  end;

  Source: enum { NEW, RETRIED, REPLAYED };
  Class: enum { HIT, MERGE, ALLOCATE, RETRY };

  Stage: record
    valid: boolean;
    request: Request;
    source: Source;
    entry: EntryIndex;
    class: Class;
    way: Way;
    major: Major;
    word: Word;
    minor: Minor;
    overflow: boolean;
  end;

  EntryState: enum { FREE, FILL, REENC, REPLAY };

  ListCount: 0 .. 4;
  RequestList: array [0 .. 3] of Request;

  MissEntry: record
    state: EntryState;
    page: Page;
    count: SlotCount;
    issued: SlotCount;
    slot: array [0 .. SLOT_COUNT - 1] of Request;
  end;

var
  -- pipeline
  stage1: Stage;
  stage2: Stage;
  stage3: Stage;
  stage4: Stage;
  stage5: Stage;

  -- tag and data arrays of one set
  tagValid: array [Way] of boolean;
  tagPage: array [Way] of Page;
  dirty: array [Way] of boolean;
  majorMacro: array [Way] of Major;
  minorMacro: array [Way] of Word;

  -- write-back buffer of the minor macro
  bufferValid: boolean;
  bufferWay: Way;
  bufferWord: Word;

  -- miss-status table and retry queue
  entry: array [EntryIndex] of MissEntry;
  retryCount: 0 .. RETRY_DEPTH;
  retry: array [0 .. RETRY_DEPTH - 1] of Request;

  -- re-encryption message towards the top
  messageValid: boolean;
  messageSent: boolean;
  messagePage: Page;
  messageEntry: EntryIndex;

  -- top, memory and engine
  offerValid: boolean;
  offer: Request;
  parked: array [Page] of boolean;
  fillWanted: array [EntryIndex] of boolean;
  fillValid: array [EntryIndex] of boolean;
  fillData: array [EntryIndex] of Block;
  commanded: array [EntryIndex] of boolean;
  releasePending: array [EntryIndex] of boolean;
  memory: array [Page] of Block;

  -- reference
  outstanding: 0 .. OUTSTANDING_MAX;
  writesLeft: 0 .. WRITE_BUDGET;
  issued: array [Page] of array [Line] of Sequence;
  answered: array [Page] of array [Line] of Sequence;
  reference: array [Page] of Block;

-- helpers

procedure ClearStage(var s: Stage);
begin
  undefine s;
  s.valid := false;
end;

function WayOf(page: Page): 0 .. WAY_COUNT;
begin
  for w: Way do
    if tagValid[w] & tagPage[w] = page then
      return w;
    end;
  end;
  return WAY_COUNT;
end;

-- find the entry a lookup merges into, even on a tag hit
function MatchOf(page: Page): 0 .. ENTRY_COUNT;
begin
  for e: EntryIndex do
    if entry[e].state != FREE & entry[e].page = page then
      return e;
    end;
  end;
  return ENTRY_COUNT;
end;

function Locked(w: Way): boolean;
begin
  for e: EntryIndex do
    if (entry[e].state = REENC | entry[e].state = REPLAY) & entry[e].page = tagPage[w] then
      return true;
    end;
  end;
  return false;
end;

function Victim(): 0 .. WAY_COUNT;
begin
  for w: Way do
    if !tagValid[w] then
      return w;
    end;
  end;
  for w: Way do
    if !Locked(w) then
      return w;
    end;
  end;
  return WAY_COUNT;
end;

function FillReady(): 0 .. ENTRY_COUNT;
begin
  for e: EntryIndex do
    if entry[e].state = FILL & fillValid[e] then
      return e;
    end;
  end;
  return ENTRY_COUNT;
end;

function FreeCount(): 0 .. ENTRY_COUNT;
var
  count: 0 .. ENTRY_COUNT;
begin
  count := 0;
  for e: EntryIndex do
    if entry[e].state = FREE then
      count := count + 1;
    end;
  end;
  return count;
end;

procedure PopRetry();
begin
  for i := 0 to RETRY_DEPTH - 1 do
    if i + 1 < retryCount then
      retry[i] := retry[i + 1];
    end;
  end;
  retryCount := retryCount - 1;
  undefine retry[retryCount];
end;

-- Classify a request at the match stage. The request one stage ahead (ahead) is taken as
-- already allocated or merged.
procedure Classify(var s: Stage; ahead: Stage);
var
  e: 0 .. ENTRY_COUNT;
  used: SlotCount;
  free: 0 .. ENTRY_COUNT;
begin
  if s.source = REPLAYED then
    if WayOf(s.request.page) = WAY_COUNT then
      s.class := RETRY;
    else
      s.class := HIT;
      s.way := WayOf(s.request.page);
    end;
    return;
  end;

  e := MatchOf(s.request.page);
  used := 0;
  if e != ENTRY_COUNT then
    used := entry[e].count;
  end;
  if ahead.valid & (ahead.class = ALLOCATE | ahead.class = MERGE) & ahead.request.page = s.request.page then
    e := ahead.entry;
    if ahead.class = ALLOCATE then
      used := 1;
    else
      used := used + 1;
    end;
  end;

  if e != ENTRY_COUNT then
    if used < SLOT_COUNT then
      s.class := MERGE;
      s.entry := e;
    else
      s.class := RETRY;
    end;
    return;
  end;

  if WayOf(s.request.page) != WAY_COUNT then
    s.class := HIT;
    s.way := WayOf(s.request.page);
    return;
  end;

  free := ENTRY_COUNT;
  for f: EntryIndex do
    if free = ENTRY_COUNT & entry[f].state = FREE & !(ahead.valid & ahead.class = ALLOCATE & ahead.entry = f) then
      free := f;
    end;
  end;
  if free != ENTRY_COUNT then
    s.class := ALLOCATE;
    s.entry := free;
  else
    s.class := RETRY;
  end;
end;

-- put requests back at the head of the retry queue, oldest first
procedure Requeue(var list: RequestList; var count: ListCount);
begin
  if retryCount + count > RETRY_DEPTH then
    error "retry queue overflows";
  end;
  for i := RETRY_DEPTH - 1 to 0 by -1 do
    if i < retryCount then
      retry[i + count] := retry[i];
    end;
  end;
  for i := 0 to 3 do
    if i < count then
      retry[i] := list[i];
    end;
  end;
  retryCount := retryCount + count;
end;

-- Take a request out of the pipeline. A replay stays in its slot.
procedure Flush(s: Stage; var list: RequestList; var count: ListCount);
begin
  if s.valid then
    if s.source = REPLAYED then
      entry[s.entry].issued := 0;
    else
      list[count] := s.request;
      count := count + 1;
    end;
  end;
end;

procedure RemoveSlot(e: EntryIndex);
begin
  for i := 0 to SLOT_COUNT - 1 do
    if i + 1 < entry[e].count then
      entry[e].slot[i] := entry[e].slot[i + 1];
    end;
  end;
  entry[e].count := entry[e].count - 1;
  undefine entry[e].slot[entry[e].count];
  if entry[e].issued > 0 then
    entry[e].issued := entry[e].issued - 1;
  end;
end;

-- Check a response against the reference, in the order the slice answers.
procedure Answer(s: Stage);
var
  r: Request;
begin
  r := s.request;
  if r.sequence != answered[r.page][r.line] then
    error "responses of one line out of order";
  end;
  answered[r.page][r.line] := (answered[r.page][r.line] + 1) % (OUTSTANDING_MAX + 1);
  if answered[r.page][r.line] = issued[r.page][r.line] then
    answered[r.page][r.line] := 0;
    issued[r.page][r.line] := 0;
  end;
  outstanding := outstanding - 1;

  alias ref: reference[r.page] do
    if r.write then
      if ref.word[r.line] = MINOR_MAX then
        ref.major := ref.major + 1;
        for l: Line do
          ref.word[l] := 0;
        end;
      else
        ref.word[r.line] := ref.word[r.line] + 1;
      end;
    end;
    if s.major != ref.major | s.minor != ref.word[r.line] then
      error "counter differs from the reference";
    end;
  end;
end;

-- reset

startstate "empty slice"
  ClearStage(stage1);
  ClearStage(stage2);
  ClearStage(stage3);
  ClearStage(stage4);
  ClearStage(stage5);
  undefine tagPage;
  undefine dirty;
  undefine majorMacro;
  undefine minorMacro;
  for w: Way do
    tagValid[w] := false;
  end;
  bufferValid := false;
  undefine bufferWay;
  undefine bufferWord;
  undefine entry;
  for e: EntryIndex do
    entry[e].state := FREE;
    entry[e].count := 0;
    entry[e].issued := 0;
    fillWanted[e] := false;
    fillValid[e] := false;
    commanded[e] := false;
    releasePending[e] := false;
  end;
  undefine fillData;
  retryCount := 0;
  undefine retry;
  messageValid := false;
  messageSent := false;
  undefine messagePage;
  undefine messageEntry;
  offerValid := false;
  undefine offer;
  -- start line 1 of every page at the largest minor
  for p: Page do
    parked[p] := false;
    memory[p].major := 0;
    memory[p].word[0] := 0;
    memory[p].word[1] := MINOR_MAX;
    for l: Line do
      issued[p][l] := 0;
      answered[p][l] := 0;
    end;
  end;
  reference := memory;
  outstanding := 0;
  writesLeft := WRITE_BUDGET;
end;

-- environment

ruleset p: Page; l: Line; write: boolean do
rule "top offers a request"
  !offerValid
  & !parked[p]
  & outstanding < OUTSTANDING_MAX
  & (!write | writesLeft > 0)
==>
begin
  offerValid := true;
  offer.page := p;
  offer.line := l;
  offer.write := write;
  offer.sequence := issued[p][l];
  issued[p][l] := (issued[p][l] + 1) % (OUTSTANDING_MAX + 1);
  outstanding := outstanding + 1;
  if write then
    writesLeft := writesLeft - 1;
  end;
end;
end;

ruleset e: EntryIndex do
rule "memory returns a fill"
  fillWanted[e]
==>
begin
  if entry[e].state != FILL then
    error "fill for an entry that is not waiting for one";
  end;
  fillWanted[e] := false;
  fillValid[e] := true;
  fillData[e] := memory[entry[e].page];
end;

rule "engine completes a re-encryption"
  commanded[e]
==>
begin
  commanded[e] := false;
  releasePending[e] := true;
  parked[entry[e].page] := false;
end;
end;

rule "top takes the message"
  messageValid & messageSent
==>
begin
  commanded[messageEntry] := true;
  messageValid := false;
  messageSent := false;
  undefine messagePage;
  undefine messageEntry;
end;

-- install a fill after the drain

rule "slice installs a fill"
  FillReady() != ENTRY_COUNT
  & Victim() != WAY_COUNT
  & !stage1.valid & !stage2.valid & !stage3.valid & !stage4.valid
  & !bufferValid
==>
var
  e: EntryIndex;
  w: Way;
begin
  e := FillReady();
  w := Victim();
  if WayOf(entry[e].page) != WAY_COUNT then
    error "page installed while a copy is in the cache";
  end;

  -- evict a dirty victim from the macros
  if tagValid[w] & dirty[w] then
    memory[tagPage[w]].major := majorMacro[w];
    memory[tagPage[w]].word := minorMacro[w];
  end;

  tagValid[w] := true;
  tagPage[w] := entry[e].page;
  dirty[w] := false;
  majorMacro[w] := fillData[e].major;
  minorMacro[w] := fillData[e].word;
  fillValid[e] := false;
  undefine fillData[e];
  entry[e].state := REPLAY;
  entry[e].issued := 0;
end;

-- advance the slice by one core_clk edge

rule "clock edge"
  true
==>
var
  old1: Stage;
  old2: Stage;
  old3: Stage;
  old4: Stage;
  old5: Stage;
  new1: Stage;
  new2: Stage;
  new3: Stage;
  new4: Stage;
  new5: Stage;
  hold: boolean;
  flush: boolean;
  moved4: boolean;
  writeBack: boolean;
  writeWay: Way;
  writeWord: Word;
  macroRead: boolean;
  word: Word;
  e: 0 .. ENTRY_COUNT;
  draining: boolean;
  stall: boolean;
  retryBefore: 0 .. RETRY_DEPTH;
  takeInput: boolean;
  list: RequestList;
  listCount: ListCount;
begin
  old1 := stage1;
  old2 := stage2;
  old3 := stage3;
  old4 := stage4;
  old5 := stage5;
  ClearStage(new1);
  ClearStage(new2);
  ClearStage(new3);
  ClearStage(new4);
  ClearStage(new5);
  hold := false;
  stall := false;
  flush := false;
  moved4 := false;
  writeBack := false;
  macroRead := false;
  undefine writeWay;
  undefine writeWord;
  undefine list;
  listCount := 0;
  retryBefore := retryCount;
  takeInput := true;

  -- classify stage 1 against the table as it stands before the edge
  if old1.valid then
    new2 := old1;
    Classify(new2, old2);
  end;

  -- send the response, and the message behind its overflowing write
  if old5.valid then
    Answer(old5);
    if old5.overflow then
      messageSent := true;
      parked[messagePage] := true;
    end;
  end;

  -- answer stage 4 or handle its overflow
  if old4.valid then
    if old4.overflow & messageValid then
      -- an earlier message still waits for the top's register
      hold := true;
    elsif old4.overflow & old4.source != REPLAYED & FreeCount() = 0 then
      list[0] := old4.request;
      listCount := 1;
      flush := true;
    elsif old4.overflow then
      if old4.source = REPLAYED then
        e := old4.entry;
        RemoveSlot(e);
      else
        e := ENTRY_COUNT;
        for f: EntryIndex do
          if e = ENTRY_COUNT & entry[f].state = FREE then
            e := f;
          end;
        end;
        entry[e].count := 0;
        entry[e].issued := 0;
      end;
      entry[e].state := REENC;
      entry[e].page := old4.request.page;
      messageValid := true;
      messageSent := false;
      messagePage := old4.request.page;
      messageEntry := e;
      majorMacro[old4.way] := old4.major;
      new5 := old4;
      moved4 := true;
      flush := true;
      undefine new5.word;
      undefine new5.way;
      undefine new5.entry;
      undefine new5.source;
    else
      if old4.source = REPLAYED then
        RemoveSlot(old4.entry);
      end;
      new5 := old4;
      moved4 := true;
      undefine new5.word;
      undefine new5.way;
      undefine new5.entry;
      undefine new5.source;
    end;
  end;
  if moved4 & old4.request.write then
    writeBack := true;
    writeWay := old4.way;
    writeWord := old4.word;
    dirty[old4.way] := true;
  end;

  -- flush the younger requests, oldest first
  if flush then
    Flush(old3, list, listCount);
    Flush(old2, list, listCount);
    Flush(old1, list, listCount);
    takeInput := false;
  end;

  if hold then
    new4 := old4;
    new3 := old3;
    new2 := old2;
    new1 := old1;
  elsif !flush then
    -- select, forward and increment the minor
    if old3.valid then
      word := old3.word;
      if bufferValid & bufferWay = old3.way then
        word := bufferWord;
      end;
      if writeBack & writeWay = old3.way then
        word := writeWord;
      end;
      new4 := old3;
      new4.minor := word[old3.request.line];
      new4.overflow := false;
      if old3.request.write then
        if word[old3.request.line] = MINOR_MAX then
          new4.overflow := true;
          new4.major := old3.major + 1;
          new4.minor := 0;
          for l: Line do
            word[l] := 0;
          end;
        else
          word[old3.request.line] := word[old3.request.line] + 1;
          new4.minor := word[old3.request.line];
        end;
      end;
      new4.word := word;
    end;

    -- hold stages 1 and 2 when the buffer must give its word to the macro in a read cycle
    stall := writeBack & bufferValid & bufferWay != writeWay & old2.valid & old2.class = HIT;
    if stall then
      new2 := old2;
      new1 := old1;
    elsif old2.valid then
      if old2.source = REPLAYED & old2.class != HIT then
        error "replay does not hit";
      end;
      switch old2.class
      case HIT:
        new3 := old2;
        undefine new3.class;
        new3.major := majorMacro[old2.way];
        new3.word := minorMacro[old2.way];
        macroRead := true;
      case MERGE:
        alias m: entry[old2.entry] do
          if m.state = FREE | m.page != old2.request.page | m.count = SLOT_COUNT then
            error "merge into a wrong or full entry";
          end;
          m.slot[m.count] := old2.request;
          m.count := m.count + 1;
        end;
      case ALLOCATE:
        alias m: entry[old2.entry] do
          if m.state != FREE then
            error "allocation of a busy entry";
          end;
          m.state := FILL;
          m.page := old2.request.page;
          m.slot[0] := old2.request;
          m.count := 1;
          m.issued := 0;
        end;
        fillWanted[old2.entry] := true;
      case RETRY:
        Flush(old2, list, listCount);
        if old1.valid & old1.source != REPLAYED then
          Flush(old1, list, listCount);
          ClearStage(new2);
        end;
        takeInput := false;
      end;
    end;
  else
    ClearStage(new2);
  end;

  -- write the buffer into the macro on an idle cycle
  if writeBack then
    if bufferValid & bufferWay != writeWay then
      if macroRead then
        error "write-back buffer word lost";
      end;
      minorMacro[bufferWay] := bufferWord;
    end;
    bufferValid := true;
    bufferWay := writeWay;
    bufferWord := writeWord;
  elsif bufferValid & !macroRead then
    minorMacro[bufferWay] := bufferWord;
    bufferValid := false;
    undefine bufferWay;
    undefine bufferWord;
  end;

  if listCount > 0 then
    Requeue(list, listCount);
  end;

  -- fill stage 1 from a replay, the retry queue or new input
  draining := FillReady() != ENTRY_COUNT & Victim() != WAY_COUNT;
  if !hold & !stall & !draining then
    e := ENTRY_COUNT;
    for f: EntryIndex do
      if e = ENTRY_COUNT & entry[f].state = REPLAY & entry[f].issued < entry[f].count then
        e := f;
      end;
    end;
    if e != ENTRY_COUNT then
      new1.valid := true;
      new1.request := entry[e].slot[entry[e].issued];
      new1.source := REPLAYED;
      new1.entry := e;
      entry[e].issued := entry[e].issued + 1;
    elsif retryBefore > 0 & listCount = 0 then
      new1.valid := true;
      new1.request := retry[0];
      new1.source := RETRIED;
      PopRetry();
    elsif retryCount = 0 & takeInput & offerValid then
      new1.valid := true;
      new1.request := offer;
      new1.source := NEW;
      offerValid := false;
      undefine offer;
    end;
  end;

  -- take a release from the top
  for f: EntryIndex do
    if releasePending[f] then
      if entry[f].state != REENC then
        error "release for an entry that is not in REENC";
      end;
      releasePending[f] := false;
      entry[f].state := REPLAY;
      entry[f].issued := 0;
    end;
  end;

  -- free an entry after its last replay unless a merge into it is on its way
  for f: EntryIndex do
    if entry[f].state = REPLAY & entry[f].count = 0 & !(new2.valid & new2.class = MERGE & new2.entry = f) then
      entry[f].state := FREE;
      undefine entry[f].page;
      entry[f].issued := 0;
    end;
  end;

  stage1 := new1;
  stage2 := new2;
  stage3 := new3;
  stage4 := new4;
  stage5 := new5;
end;

-- properties

invariant "one copy of a page in the cache"
  forall v: Way do forall w: Way do
    (v != w & tagValid[v] & tagValid[w]) -> tagPage[v] != tagPage[w]
  end end;

invariant "one miss-status entry per page"
  forall d: EntryIndex do forall e: EntryIndex do
    (d != e & entry[d].state != FREE & entry[e].state != FREE) -> entry[d].page != entry[e].page
  end end;

liveness "every request is answered"
  outstanding = 0;
