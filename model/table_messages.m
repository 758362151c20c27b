-- Table messages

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
  Depth: 0..QUEUE;
  QueueIndex: 0..QUEUE-1;
  Budget: 0..ITEMS;
  UnionBudget: 0..UNIONS;
  Kind: enum { Insert, Lookup, Move };
  Phase: enum { Free, Waiting, Reading, Claimed, Flushing };
  Mode: enum { Normal, Pending, Parked, Replaying };
  Step: enum { Idle, Claims, Select, Moving, Replay, Clearing };
  Contents: array [Position] of Cell;

  Probe: record
    phase: Phase;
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

  Cancel: record
    valid: boolean;
    group: Group;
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
  cancel: Cancel;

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

function locked(r: Region; w: Word): boolean;
begin
  return exists e: Entry do
    (probes[e].phase = Reading | probes[e].phase = Claimed)
    & probes[e].region = r & wordOf(probes[e].hash, probes[e].step) = w
  end;
end;

function regionBusy(r: Region): boolean;
begin
  return exists e: Entry do probes[e].phase != Free & probes[e].phase != Flushing & probes[e].region = r end;
end;

function groupActive(g: Group): boolean;
begin
  return exists e: Entry do
    probes[e].phase != Free & probes[e].phase != Flushing & probes[e].kind != Move & probes[e].group = g
  end;
end;

function freeEntry(): boolean;
begin
  return exists e: Entry do probes[e].phase = Free end;
end;

function queued(g: Group): boolean;
begin
  return exists i: QueueIndex do i < queueDepth & queue[i].group = g end;
end;

function inputStalled(): boolean;
begin
  return admit.valid | cancel.valid | queueDepth = QUEUE | rebuild = Replay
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
  probes[e].phase := Waiting;
  probes[e].group := it.group;
  probes[e].kind := it.kind;
  probes[e].hash := it.hash;
  probes[e].region := r;
  probes[e].step := 0;
  undefine probes[e].word;
  probes[e].expect := it.expect;
end;

procedure decrement(g: Group);
begin
  if count[g] = 0 then
    error "decrement of an empty count";
  end;
  count[g] := count[g] - 1;
end;

-- Compare the returned word and end, claim or advance.
procedure decide(e: Entry);
var cell: Cell;
begin
  cell := probes[e].word[positionOf(probes[e].hash, probes[e].step)];
  if cell = probes[e].hash then
    if probes[e].kind = Insert then
      decrement(probes[e].group);
    elsif probes[e].kind = Move then
      error "move found its hash in the free region";
    end;
    release(e);
  elsif cell = HASHES then
    if probes[e].kind = Lookup then
      if probes[e].expect then
        error "lookup missed an earlier insert";
      end;
      release(e);
    else
      probes[e].word[positionOf(probes[e].hash, probes[e].step)] := probes[e].hash;
      probes[e].phase := Claimed;
    end;
  else
    if probes[e].step = SLOTS - 1 then
      error "probe passed every slot";
    end;
    probes[e].step := probes[e].step + 1;
    undefine probes[e].word;
    probes[e].phase := Waiting;
  end;
end;

-- Filter a new or replayed item against theta and send it to the probe engine.
procedure filter(it: Item);
var sent: Item;
begin
  sent := it;
  if it.hash < theta[it.group] then
    if it.kind = Insert then
      inserted[it.group][it.hash] := true;
      count[it.group] := count[it.group] + 1;
      if count[it.group] = THRESHOLD then
        mode[it.group] := Pending;
      end;
    elsif !it.cancelled then
      sent.expect := inserted[it.group][it.hash];
    end;
    admit.valid := true;
    admit.item := sent;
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
  cancel.valid := false;
  undefine cancel.group;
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

-- Slice input

-- Group 1 takes one insert only, to keep the run under five minutes.
ruleset g: Group; h: Hash; k: Kind do
  rule "item arrives"
    k != Move & (g = 0 | (k = Insert & otherItems < OTHER_ITEMS))
    & items < ITEMS & !inputStalled()
  ==>
  var it: Item;
  begin
    items := items + 1;
    if g != 0 then
      otherItems := otherItems + 1;
    end;
    it.group := g;
    it.kind := k;
    it.hash := h;
    it.expect := false;
    it.cancelled := false;
    if k = Insert then
      offered[g][h] := true;
    end;
    if mode[g] = Parked | mode[g] = Replaying then
      push(it);
    else
      filter(it);
    end;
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

-- Probe engine

-- Take the admission, matching it against in-flight inserts of its group first.
rule "engine takes admission"
  admit.valid
  & (freeEntry() | exists e: Entry do
       probes[e].phase != Free & probes[e].phase != Flushing & probes[e].kind = Insert
       & probes[e].group = admit.item.group & probes[e].hash = admit.item.hash end)
==>
var it: Item;
var matched: boolean;
var placed: boolean;
begin
  it := admit.item;
  if mode[it.group] = Parked then
    error "admission for a parked group";
  end;
  matched := exists e: Entry do
    probes[e].phase != Free & probes[e].phase != Flushing & probes[e].kind = Insert
    & probes[e].group = it.group & probes[e].hash = it.hash end;
  if matched then
    if it.kind = Insert then
      decrement(it.group);
    end;
  else
    placed := false;
    for e: Entry do
      if !placed & probes[e].phase = Free then
        start(e, it, owner[it.group]);
        placed := true;
      end;
    end;
  end;
  admit.valid := false;
  undefine admit.item;
end;

ruleset e: Entry do
  rule "probe reads word"
    probes[e].phase = Waiting
    & !locked(probes[e].region, wordOf(probes[e].hash, probes[e].step))
  ==>
  begin
    probes[e].phase := Reading;
  end;

  rule "table returns word"
    probes[e].phase = Reading | probes[e].phase = Flushing
  ==>
  begin
    if probes[e].phase = Flushing then
      release(e);
    else
      probes[e].word := table[probes[e].region][wordOf(probes[e].hash, probes[e].step)];
      decide(e);
    end;
  end;

  rule "table takes write"
    probes[e].phase = Claimed
  ==>
  var w: Word;
  var p: Position;
  begin
    w := wordOf(probes[e].hash, probes[e].step);
    p := positionOf(probes[e].hash, probes[e].step);
    for q: Position do
      if q != p & table[probes[e].region][w][q] != probes[e].word[q] then
        error "write from a stale read";
      end;
    end;
    if table[probes[e].region][w][p] != HASHES then
      error "slot claimed twice";
    end;
    table[probes[e].region][w] := probes[e].word;
    if probes[e].kind = Move then
      moved := moved + 1;
    end;
    release(e);
  end;
end;

-- Cancel the group's probes that hold no claim, in entry order.
rule "engine takes cancel"
  cancel.valid
  & !(admit.valid & admit.item.group = cancel.group)
==>
var g: Group;
var it: Item;
begin
  g := cancel.group;
  if mode[g] != Pending | rebuild != Claims | rebuildGroup != g then
    error "cancel not expected";
  end;
  for e: Entry do
    if probes[e].phase != Free & probes[e].phase != Flushing & probes[e].phase != Claimed
       & probes[e].kind != Move & probes[e].group = g then
      it.group := g;
      it.kind := probes[e].kind;
      it.hash := probes[e].hash;
      it.expect := probes[e].expect;
      it.cancelled := true;
      pushFront(it);
      if probes[e].phase = Reading then
        probes[e].phase := Flushing;
      else
        release(e);
      end;
    end;
  end;
  mode[g] := Parked;
  cancel.valid := false;
  undefine cancel.group;
end;

-- Rebuild unit

ruleset g: Group do
  rule "rebuild starts"
    rebuild = Idle & freeClear & mode[g] = Pending & !cancel.valid
    & (queueDepth = 0 | queue[0].group = g)
  ==>
  begin
    rebuild := Claims;
    rebuildGroup := g;
    oldRegion := owner[g];
    cancel.valid := true;
    cancel.group := g;
  end;
end;

rule "claimed probes done"
  rebuild = Claims & mode[rebuildGroup] = Parked & !groupActive(rebuildGroup)
==>
begin
  rebuild := Select;
end;

-- Rank the hashes below the current theta only.
rule "select"
  rebuild = Select
==>
var below: Count;
var rank: Count;
begin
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
end;

rule "move hash"
  rebuild = Moving & moveCursor < SLOTS & freeEntry()
==>
var cell: Cell;
var it: Item;
var placed: boolean;
begin
  cell := table[oldRegion][moveCursor / WIDTH][moveCursor % WIDTH];
  if cell != HASHES & cell < newTheta then
    it.group := rebuildGroup;
    it.kind := Move;
    it.hash := cell;
    it.expect := false;
    it.cancelled := false;
    placed := false;
    for e: Entry do
      if !placed & probes[e].phase = Free then
        start(e, it, free);
        placed := true;
      end;
    end;
  end;
  moveCursor := moveCursor + 1;
end;

rule "switch region"
  rebuild = Moving & moveCursor = SLOTS & !regionBusy(free)
==>
var g: Group;
begin
  g := rebuildGroup;
  if newTheta < theta[g] then
    theta[g] := newTheta;
  end;
  count[g] := moved;
  owner[g] := free;
  free := oldRegion;
  mode[g] := Replaying;
  freeClear := false;
  undefine newTheta;
  undefine moveCursor;
  undefine moved;
  rebuild := Replay;
end;

-- Replay stops when the group reaches the threshold again, to avoid feeding its own queue.
rule "replay survivor"
  rebuild = Replay & queueDepth > 0 & !admit.valid & mode[rebuildGroup] = Replaying
==>
var it: Item;
begin
  it := queue[0];
  if it.group != rebuildGroup then
    error "survivor of another group";
  end;
  pop();
  filter(it);
end;

rule "replay done"
  rebuild = Replay & (queueDepth = 0 | mode[rebuildGroup] = Pending)
==>
begin
  if mode[rebuildGroup] = Replaying then
    mode[rebuildGroup] := Normal;
  end;
  rebuild := Clearing;
end;

rule "clear old region"
  rebuild = Clearing
==>
begin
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

-- Hold the idle slice, so that a stuck state is one that is not idle.
rule "slice idle"
 rebuild = Idle & queueDepth = 0 & !admit.valid & !cancel.valid
   & forall e: Entry do probes[e].phase = Free end
   & forall g: Group do mode[g] = Normal end
==>
begin
end;

-- Properties

invariant "word lock held by one probe"
  forall e: Entry do forall f: Entry do
    e = f
    | !(probes[e].phase = Reading | probes[e].phase = Claimed)
    | !(probes[f].phase = Reading | probes[f].phase = Claimed)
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

-- Every distinct admitted hash below theta is held exactly once somewhere.
invariant "no hash lost"
  forall g: Group do forall h: Hash do
    h >= theta[g] | !offered[g][h]
    | regionHolds(owner[g], h)
    | (rebuild != Idle & rebuildGroup = g & (regionHolds(free, h) | regionHolds(oldRegion, h)))
    | (admit.valid & admit.item.group = g & admit.item.kind = Insert & admit.item.hash = h)
    | (exists i: QueueIndex do i < queueDepth & queue[i].group = g & queue[i].kind = Insert & queue[i].hash = h end)
    | (exists e: Entry do probes[e].phase != Free & probes[e].phase != Flushing
         & probes[e].kind != Lookup & probes[e].group = g & probes[e].hash = h end)
  end end;

invariant "no hash invented"
  forall g: Group do forall h: Hash do
    offered[g][h] | !regionHolds(owner[g], h)
  end end;

invariant "count of an idle group"
  forall g: Group do
    groupActive(g) | queued(g) | mode[g] != Normal | (admit.valid & admit.item.group = g)
    | (rebuild != Idle & rebuildGroup = g)
    | count[g] = regionDistinct(owner[g])
  end;
