-- Probe pipeline

const
  GROUPS: 2;
  REGIONS: 3;
  WORDS: 2;
  WIDTH: 2;
  SLOTS: 4;
  HASHES: 4;
  THRESHOLD: 3;
  KEEP: 2;
  PROBES: 2;
  QUEUE: 3;
  ITEMS: 4;
  OTHER_ITEMS: 1;
  UNIONS: 1;

type
  Group: 0..GROUPS-1;
  Region: 0..REGIONS-1;
  Word: 0..WORDS-1;
  Position: 0..WIDTH-1;
  SlotIndex: 0..SLOTS-1;
  Hash: 0..HASHES-1;
  Cell: 0..HASHES;
  Theta: 0..HASHES;
  Count: 0..THRESHOLD+PROBES;
  Entry: 0..PROBES-1;
  Grant: 0..PROBES;
  Depth: 0..QUEUE;
  QueueIndex: 0..QUEUE-1;
  Budget: 0..ITEMS;
  UnionBudget: 0..UNIONS;
  Kind: enum { Insert, Lookup, Move };
  Phase: enum { Free, Ready, Issued, Accessed, Loaded, Claimed };
  Mode: enum { Normal, Pending, Parked, Replaying };
  Step: enum { Idle, Claims, Select, Moving, Switching, Replay, Clearing };
  Contents: array [Position] of Cell;

  Probe: record
    phase: Phase;
    cancelled: boolean;
    group: Group;
    kind: Kind;
    hash: Hash;
    region: Region;
    step: SlotIndex;
    word: Contents;
    expect: boolean;
  end;

  Item: record
    group: Group;
    kind: Kind;
    hash: Hash;
    expect: boolean;
    cancelled: boolean;
  end;

  Admission: record
    valid: boolean;
    item: Item;
  end;

  Write: record
    valid: boolean;
    region: Region;
    word: Word;
    data: Contents;
  end;

var
  table: array [Region] of array [Word] of Contents;
  theta: array [Group] of Theta;
  count: array [Group] of Count;
  mode: array [Group] of Mode;
  owner: array [Group] of Region;
  free: Region;
  freeClear: boolean;

  probes: array [Entry] of Probe;
  admit: Admission;
  sramWrite: Write;

  queue: array [QueueIndex] of Item;
  queueDepth: Depth;

  rebuild: Step;
  rebuildGroup: Group;
  oldRegion: Region;
  newTheta: Theta;
  moveCursor: 0..SLOTS;
  moved: Count;

  -- checker state
  offered: array [Group] of array [Hash] of boolean;
  inserted: array [Group] of array [Hash] of boolean;
  items: Budget;
  otherItems: 0..OTHER_ITEMS;
  unions: UnionBudget;

-- Probe sequence

function slotOf(h: Hash; step: SlotIndex): SlotIndex;
var start: SlotIndex;
var stride: SlotIndex;
begin
  start := (h % 2) * 2;
  if h < 2 then stride := 1; else stride := 3; end;
  return (start + step * stride) % SLOTS;
end;

function wordOf(h: Hash; step: SlotIndex): Word;
begin
  return slotOf(h, step) / WIDTH;
end;

function positionOf(h: Hash; step: SlotIndex): Position;
begin
  return slotOf(h, step) % WIDTH;
end;

-- Table queries

function regionHolds(r: Region; h: Hash): boolean;
begin
  return exists w: Word do exists p: Position do table[r][w][p] = h end end;
end;

function regionDistinct(r: Region): Count;
var n: Count;
begin
  n := 0;
  for h: Hash do
    if regionHolds(r, h) then n := n + 1; end;
  end;
  return n;
end;

function holdsLock(e: Entry): boolean;
begin
  return (probes[e].phase = Issued | probes[e].phase = Accessed
          | probes[e].phase = Loaded | probes[e].phase = Claimed)
    & !probes[e].cancelled;
end;

function lockedByOther(e: Entry): boolean;
begin
  return exists f: Entry do
    f != e & holdsLock(f) & probes[f].region = probes[e].region
    & wordOf(probes[f].hash, probes[f].step) = wordOf(probes[e].hash, probes[e].step)
  end;
end;

function requesting(e: Entry): boolean;
begin
  return probes[e].phase = Claimed | (probes[e].phase = Ready & !lockedByOther(e));
end;

function live(e: Entry): boolean;
begin
  return probes[e].phase != Free & !probes[e].cancelled;
end;

function inFlightInsert(g: Group; h: Hash): boolean;
begin
  return exists e: Entry do
    live(e) & probes[e].kind = Insert & probes[e].group = g & probes[e].hash = h
  end;
end;

function regionBusy(r: Region): boolean;
begin
  return exists e: Entry do live(e) & probes[e].region = r end
    | (sramWrite.valid & sramWrite.region = r);
end;

function groupActive(g: Group): boolean;
begin
  return exists e: Entry do live(e) & probes[e].kind != Move & probes[e].group = g end;
end;

function freeEntry(): boolean;
begin
  return exists e: Entry do probes[e].phase = Free end;
end;

function admitDrains(): boolean;
begin
  return !admit.valid | freeEntry() | inFlightInsert(admit.item.group, admit.item.hash)
    | (rebuild = Claims & mode[rebuildGroup] = Pending & admit.item.group = rebuildGroup);
end;

function queued(g: Group): boolean;
begin
  return exists i: QueueIndex do i < queueDepth & queue[i].group = g end;
end;

-- The slice input takes no item while a group waits for its rebuild or the replay owns the filter.
function inputStalled(): boolean;
begin
  return queueDepth = QUEUE | rebuild = Replay
    | exists g: Group do mode[g] = Pending end;
end;

-- Entry and queue handling

procedure release(e: Entry);
begin
  undefine probes[e];
  probes[e].phase := Free;
end;

procedure push(it: Item);
begin
  if queueDepth = QUEUE then
    error "survivor queue overflow";
  end;
  queue[queueDepth] := it;
  queueDepth := queueDepth + 1;
end;

-- Write a cancelled probe ahead of the head, because it was admitted before
-- every item still waiting in the queue.
procedure pushFront(it: Item);
begin
  if queueDepth = QUEUE then
    error "survivor queue overflow";
  end;
  for i: QueueIndex do
    if QUEUE - 1 - i > 0 & QUEUE - 1 - i <= queueDepth then
      queue[QUEUE - 1 - i] := queue[QUEUE - 2 - i];
    end;
  end;
  queue[0] := it;
  queueDepth := queueDepth + 1;
end;

procedure pop();
begin
  for i: QueueIndex do
    if i + 1 < queueDepth then
      queue[i] := queue[i + 1];
    end;
  end;
  queueDepth := queueDepth - 1;
  undefine queue[queueDepth];
end;

procedure start(e: Entry; it: Item; r: Region);
begin
  probes[e].phase := Ready;
  probes[e].cancelled := false;
  probes[e].group := it.group;
  probes[e].kind := it.kind;
  probes[e].hash := it.hash;
  probes[e].region := r;
  probes[e].step := 0;
  undefine probes[e].word;
  probes[e].expect := it.expect;
end;

function survivor(e: Entry): Item;
var it: Item;
begin
  it.group := probes[e].group;
  it.kind := probes[e].kind;
  it.hash := probes[e].hash;
  it.expect := probes[e].expect;
  it.cancelled := true;
  return it;
end;

-- One clock edge

-- Advance every register by one cycle. The arbiter grant and the filter's
-- item are the only free choices, so a run is exactly one schedule.
procedure clock(granted: Grant; haveItem: boolean; it: Item);
var decrements: array [Group] of Count;
var increments: array [Group] of Count;
var before: array [Entry] of Probe;
var wasLive: array [Entry] of boolean;
var wasFree: array [Entry] of boolean;
var matched: boolean;
var cell: Cell;
var e: Entry;
var entering: Item;
var entered: boolean;
var filtered: boolean;
var g: Group;
begin
  for x: Group do
    decrements[x] := 0;
    increments[x] := 0;
  end;
  before := probes;
  for x: Entry do
    wasLive[x] := live(x);
    wasFree[x] := probes[x].phase = Free;
  end;

  -- apply the write held in the SRAM input register
  if sramWrite.valid then
    table[sramWrite.region][sramWrite.word] := sramWrite.data;
    sramWrite.valid := false;
    undefine sramWrite.region;
    undefine sramWrite.word;
    undefine sramWrite.data;
  end;

  -- cycle 4: compare and decide
  for x: Entry do
    if probes[x].phase = Loaded then
      if probes[x].cancelled then
        release(x);
      else
        cell := probes[x].word[positionOf(probes[x].hash, probes[x].step)];
        if cell = probes[x].hash then
          if probes[x].kind = Insert then
            decrements[probes[x].group] := decrements[probes[x].group] + 1;
          elsif probes[x].kind = Move then
            error "move found its hash in the free region";
          end;
          release(x);
        elsif cell = HASHES then
          if probes[x].kind = Lookup then
            if probes[x].expect then
              error "lookup missed an earlier insert";
            end;
            release(x);
          else
            probes[x].word[positionOf(probes[x].hash, probes[x].step)] := probes[x].hash;
            probes[x].phase := Claimed;
          end;
        else
          if probes[x].step = SLOTS - 1 then
            error "probe passed every slot";
          end;
          probes[x].step := probes[x].step + 1;
          undefine probes[x].word;
          probes[x].phase := Ready;
        end;
      end;
    end;
  end;

  -- cycle 3: SRAM output into the output register
  for x: Entry do
    if probes[x].phase = Accessed then
      probes[x].phase := Loaded;
    end;
  end;

  -- cycle 2: SRAM access
  for x: Entry do
    if probes[x].phase = Issued then
      probes[x].word := table[probes[x].region][wordOf(probes[x].hash, probes[x].step)];
      probes[x].phase := Accessed;
    end;
  end;

  -- cycle 1: arbitration into the SRAM input register
  if granted < PROBES then
    e := granted;
    if probes[e].phase = Ready then
      probes[e].phase := Issued;
    else
      for q: Position do
        if q != positionOf(probes[e].hash, probes[e].step)
           & table[probes[e].region][wordOf(probes[e].hash, probes[e].step)][q] != probes[e].word[q] then
          error "write from a stale read";
        end;
      end;
      if table[probes[e].region][wordOf(probes[e].hash, probes[e].step)][positionOf(probes[e].hash, probes[e].step)] != HASHES then
        error "slot claimed twice";
      end;
      sramWrite.valid := true;
      sramWrite.region := probes[e].region;
      sramWrite.word := wordOf(probes[e].hash, probes[e].step);
      sramWrite.data := probes[e].word;
      if probes[e].kind = Move then
        moved := moved + 1;
      end;
      release(e);
    end;
  end;

  -- cancel the rebuilding group's probes that hold no claim
  if rebuild = Claims & mode[rebuildGroup] = Pending then
    if admit.valid & admit.item.group = rebuildGroup then
      entering := admit.item;
      entering.cancelled := true;
      pushFront(entering);
      admit.valid := false;
      undefine admit.item;
    end;
    for x: Entry do
      if wasLive[x] & probes[x].phase != Free & probes[x].phase != Claimed
         & probes[x].kind != Move & probes[x].group = rebuildGroup then
        pushFront(survivor(x));
        if probes[x].phase = Ready then
          release(x);
          wasLive[x] := false;
        else
          probes[x].cancelled := true;
        end;
      end;
    end;
    mode[rebuildGroup] := Parked;
  end;

  -- match the admission against in-flight inserts, or give it an entry
  if admit.valid then
    matched := exists x: Entry do
      wasLive[x] & before[x].kind = Insert
      & before[x].group = admit.item.group & before[x].hash = admit.item.hash end;
    entered := false;
    if matched then
      if admit.item.kind = Insert then
        decrements[admit.item.group] := decrements[admit.item.group] + 1;
      end;
      entered := true;
    elsif exists x: Entry do wasFree[x] end then
      for x: Entry do
        if !entered & wasFree[x] then
          start(x, admit.item, owner[admit.item.group]);
          wasFree[x] := false;
          entered := true;
        end;
      end;
    end;
    if entered then
      admit.valid := false;
      undefine admit.item;
    end;
  end;

  -- issue one move into the free region
  if rebuild = Moving then
    if moveCursor = SLOTS then
      if !regionBusy(free) then
        rebuild := Switching;
      end;
    else
      cell := table[oldRegion][moveCursor / WIDTH][moveCursor % WIDTH];
      if cell = HASHES | cell >= newTheta then
        moveCursor := moveCursor + 1;
      elsif exists x: Entry do wasFree[x] & probes[x].phase = Free end then
        entered := false;
        for x: Entry do
          if !entered & wasFree[x] & probes[x].phase = Free then
            entered := true;
            wasFree[x] := false;
            entering.group := rebuildGroup;
            entering.kind := Move;
            entering.hash := cell;
            entering.expect := false;
            entering.cancelled := false;
            start(x, entering, free);
            moveCursor := moveCursor + 1;
          end;
        end;
      end;
    end;
  end;

  -- filter one item, from the replay first
  filtered := false;
  if haveItem & admit.valid then
    error "input taken while the admission register is full";
  end;
  if !admit.valid then
    if rebuild = Replay & mode[rebuildGroup] = Replaying & queueDepth > 0 then
      entering := queue[0];
      pop();
      filtered := true;
    elsif haveItem then
      entering := it;
      items := items + 1;
      if it.group != 0 then
        otherItems := otherItems + 1;
      end;
      if it.kind = Insert then
        offered[it.group][it.hash] := true;
      end;
      if mode[it.group] = Parked | mode[it.group] = Replaying then
        push(it);
      else
        filtered := true;
      end;
    end;
  end;
  if filtered & entering.hash < theta[entering.group] then
    g := entering.group;
    if entering.kind = Insert then
      inserted[g][entering.hash] := true;
      increments[g] := 1;
    elsif !entering.cancelled then
      entering.expect := inserted[g][entering.hash];
    end;
    admit.valid := true;
    admit.item := entering;
  end;

  -- close the count update
  for x: Group do
    if count[x] + increments[x] < decrements[x] then
      error "decrement of an empty count";
    end;
    count[x] := count[x] + increments[x] - decrements[x];
    if increments[x] = 1 & count[x] >= THRESHOLD then
      mode[x] := Pending;
    end;
  end;
end;

-- Rebuild unit, one step a cycle ahead of the clock

procedure rebuildStep();
var below: Count;
var rank: Count;
var g: Group;
begin
  if rebuild = Idle then
    if freeClear then
      for x: Group do
        if rebuild = Idle & mode[x] = Pending & (queueDepth = 0 | queue[0].group = x) then
          rebuild := Claims;
          rebuildGroup := x;
          oldRegion := owner[x];
        end;
      end;
    end;
  elsif rebuild = Claims then
    if mode[rebuildGroup] = Parked & !groupActive(rebuildGroup) then
      rebuild := Select;
    end;
  elsif rebuild = Select then
    if regionBusy(oldRegion) then
      error "select with a probe in the old region";
    end;
    below := 0;
    for h: Hash do
      if h < theta[rebuildGroup] & regionHolds(oldRegion, h) then
        below := below + 1;
      end;
    end;
    newTheta := theta[rebuildGroup];
    if below > KEEP then
      rank := 0;
      for h: Hash do
        if h < theta[rebuildGroup] & regionHolds(oldRegion, h) then
          rank := rank + 1;
          if rank = KEEP + 1 then
            newTheta := h;
          end;
        end;
      end;
    end;
    moveCursor := 0;
    moved := 0;
    rebuild := Moving;
  elsif rebuild = Switching then
    g := rebuildGroup;
    if newTheta < theta[g] then
      theta[g] := newTheta;
    end;
    count[g] := moved;
    owner[g] := free;
    free := oldRegion;
    freeClear := false;
    mode[g] := Replaying;
    undefine newTheta;
    undefine moveCursor;
    undefine moved;
    rebuild := Replay;
  elsif rebuild = Replay then
    if mode[rebuildGroup] = Pending then
      rebuild := Clearing;
    elsif queueDepth = 0 & !admit.valid then
      mode[rebuildGroup] := Normal;
      rebuild := Clearing;
    end;
  elsif rebuild = Clearing then
    if regionBusy(free) then
      error "clear with a probe in the old region";
    end;
    for w: Word do
      for p: Position do
        table[free][w][p] := HASHES;
      end;
    end;
    freeClear := true;
    undefine rebuildGroup;
    undefine oldRegion;
    rebuild := Idle;
  end;
end;

-- Initial state

startstate "reset"
begin
  for r: Region do
    for w: Word do
      for p: Position do
        table[r][w][p] := HASHES;
      end;
    end;
  end;
  for g: Group do
    theta[g] := HASHES;
    count[g] := 0;
    mode[g] := Normal;
    owner[g] := g;
    for h: Hash do
      offered[g][h] := false;
      inserted[g][h] := false;
    end;
  end;
  free := REGIONS - 1;
  freeClear := true;
  for e: Entry do
    release(e);
  end;
  admit.valid := false;
  undefine admit.item;
  sramWrite.valid := false;
  undefine sramWrite.region;
  undefine sramWrite.word;
  undefine sramWrite.data;
  undefine queue;
  queueDepth := 0;
  rebuild := Idle;
  undefine rebuildGroup;
  undefine oldRegion;
  undefine newTheta;
  undefine moveCursor;
  undefine moved;
  items := 0;
  otherItems := 0;
  unions := 0;
end;

-- Clock rules

ruleset a: Grant do
  rule "clock"
    (a < PROBES & requesting(a))
    | (a = PROBES & !exists x: Entry do requesting(x) end)
  ==>
  var it: Item;
  begin
    undefine it;
    rebuildStep();
    clock(a, false, it);
  end;
end;

-- Group 1 takes one insert only, to keep the run under five minutes.
ruleset a: Grant; g: Group; h: Hash; k: Kind do
  rule "clock with item"
    k != Move & (g = 0 | (k = Insert & otherItems < OTHER_ITEMS))
    & items < ITEMS & !inputStalled() & admitDrains()
    & ((a < PROBES & requesting(a))
       | (a = PROBES & !exists x: Entry do requesting(x) end))
  ==>
  var it: Item;
  begin
    it.group := g;
    it.kind := k;
    it.hash := h;
    it.expect := false;
    it.cancelled := false;
    rebuildStep();
    clock(a, true, it);
  end;
end;

ruleset t: 2..2 do
  rule "union lowers theta"
    unions < UNIONS & t < theta[0]
  ==>
  begin
    unions := unions + 1;
    theta[0] := t;
  end;
end;

-- Hold the idle slice, so that a stuck state is one that is not idle.
rule "slice idle"
 rebuild = Idle & queueDepth = 0 & !admit.valid & !sramWrite.valid
   & forall e: Entry do probes[e].phase = Free end
   & forall g: Group do mode[g] = Normal end
==>
begin
end;

-- Properties

invariant "word lock held by one probe"
  forall e: Entry do forall f: Entry do
    e = f | !holdsLock(e) | !holdsLock(f)
    | probes[e].region != probes[f].region
    | wordOf(probes[e].hash, probes[e].step) != wordOf(probes[f].hash, probes[f].step)
  end end;

invariant "no hash twice in a region"
  forall r: Region do forall w: Word do forall p: Position do
    forall v: Word do forall q: Position do
      (w = v & p = q) | table[r][w][p] = HASHES | table[r][w][p] != table[r][v][q]
    end end
  end end end;

invariant "queue holds one group"
  forall i: QueueIndex do
    i >= queueDepth | queue[i].group = queue[0].group
  end;

invariant "no hash lost"
  forall g: Group do forall h: Hash do
    h >= theta[g] | !offered[g][h]
    | regionHolds(owner[g], h)
    | (rebuild != Idle & rebuildGroup = g & (regionHolds(free, h) | regionHolds(oldRegion, h)))
    | (sramWrite.valid & exists p: Position do sramWrite.data[p] = h end
       & (sramWrite.region = owner[g] | (rebuild != Idle & rebuildGroup = g & sramWrite.region = free)))
    | (admit.valid & admit.item.group = g & admit.item.kind = Insert & admit.item.hash = h)
    | (exists i: QueueIndex do i < queueDepth & queue[i].group = g & queue[i].kind = Insert & queue[i].hash = h end)
    | (exists e: Entry do live(e) & probes[e].kind != Lookup & probes[e].group = g & probes[e].hash = h end)
  end end;

invariant "no hash invented"
  forall g: Group do forall h: Hash do
    offered[g][h] | !regionHolds(owner[g], h)
  end end;

invariant "count of an idle group"
  forall g: Group do
    groupActive(g) | queued(g) | mode[g] != Normal | (admit.valid & admit.item.group = g)
    | (rebuild != Idle & rebuildGroup = g) | sramWrite.valid
    | count[g] = regionDistinct(owner[g])
  end;
