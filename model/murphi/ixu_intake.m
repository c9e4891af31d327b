-- =====================================================================
-- ixu_intake.m
-- Cycle model of the ixu intake, store and cache
-- =====================================================================

const
  LANES: 3;
  FREEZE: false;
  CACHE_TOGGLE: false;
  EXIT_WAIT_BOUND: 2;

  -- rule broken on purpose, 0 for none
  --   1 no exit gap after an entry
  --   2 restores on b+4 only
  --   3 entry behind a miss keeps its first macro read
  --   4 invalidate leaves a received fill response alone
  --   5 hit held by issue pacing not checked again
  --   6 refill held by issue pacing survives an invalidate
  --   7 refill issued without issue pacing
  VARIANT: 0;

  EXITS: true;
  RAYS: 1;
  VALUES: 2;
  SETS: 1;
  INSTANCES: 1;
  PACE: 6 / LANES;
  LINK_OFFSET: (LANES = 1) ? 16 : 15;

type
  Ray: scalarset(RAYS);
  Data: scalarset(VALUES);
  Instance: 0 .. INSTANCES - 1;
  SetIndex: 0 .. SETS - 1;
  Tag: 0 .. (INSTANCES - 1) / SETS;
  Offset: 0 .. 16;
  PaceCount: 0 .. PACE;
  Choice: 0 .. 1;
  FreezeChoice: 0 .. (FREEZE ? 1 : 0);
  ToggleChoice: 0 .. (CACHE_TOGGLE ? 1 : 0);
  WaitCount: 0 .. EXIT_WAIT_BOUND + 1;
  FillState: enum { FillIdle, FillPending, FillOutstanding, FillAnswered };
  Response: enum { NoResponse, Answer, Foreign };

  SaveStage: record
    valid: boolean;
    ray: Ray;
    data: Data;
  end;

  Saved: record
    written: boolean;
    data: Data;
  end;

  ExitStage: record
    valid: boolean;
    ray: Ray;
    expected: Saved;
  end;

  IntakeStage: record
    valid: boolean;
    instance: Instance;
    held: boolean;
    heldTag: Tag;
    heldFresh: boolean;
    delayed: boolean;
  end;

  HitStage: record
    valid: boolean;
    instance: Instance;
    tag: Tag;
    fresh: boolean;
    waiting: boolean;
    firstLookup: boolean;
    delayed: boolean;
    latched: boolean;
    filled: boolean;
  end;

  CacheLine: record
    valid: boolean;
    tag: Tag;
    fresh: boolean;
  end;

  Receive: record
    valid: boolean;
    foreign: boolean;
    stale: boolean;
    fresh: boolean;
  end;

var
  slot: array [Offset] of boolean;
  store: array [Ray] of Saved;
  latest: array [Ray] of Saved;
  save1: SaveStage;
  save2: SaveStage;
  exitRead: ExitStage;
  exitGap: boolean;
  intake: IntakeStage;
  hit: HitStage;
  cache: array [SetIndex] of CacheLine;
  cacheEnable: boolean;
  fill: FillState;
  fillInstance: Instance;
  fillStale: boolean;
  fillFresh: boolean;
  receive: Receive;
  sinceIssue: PaceCount;
  sinceEntry: PaceCount;
  exitPending: boolean;
  exitRay: Ray;
  exitWait: WaitCount;

function SetOf(i: Instance): SetIndex;
begin
  return i % SETS;
end;

function TagOf(i: Instance): Tag;
begin
  return i / SETS;
end;

function Tick(c: PaceCount): PaceCount;
begin
  return (c = PACE) ? PACE : c + 1;
end;

procedure ClearIntake();
begin
  undefine intake;
  intake.valid := false;
end;

procedure ClearHit();
begin
  undefine hit;
  hit.valid := false;
end;

procedure ClearReceive();
begin
  undefine receive;
  receive.valid := false;
end;

-- issue of the direction pass and link claim
procedure Issue(fresh: boolean);
begin
  assert sinceIssue >= PACE "issue pacing";
  assert fresh "entry issued with a stale matrix";
  if EXITS then
    assert !slot[LINK_OFFSET] "entry result on a claimed link cycle";
    slot[LINK_OFFSET] := true;
  end;
  sinceIssue := 0;
  ClearHit();
end;

-- Software changes the matrix in memory before it writes the invalidate, so
-- every copy held anywhere loses its fresh flag here.
procedure Invalidate();
begin
  for s: SetIndex do
    cache[s].valid := false;
    cache[s].fresh := false;
  end;
  if intake.valid & intake.held then
    intake.heldFresh := false;
  end;
  if hit.valid then
    hit.fresh := false;
  end;
  if hit.valid & hit.filled & VARIANT != 6 then
    hit.filled := false;
    hit.waiting := true;
    fill := FillPending;
    fillInstance := hit.instance;
    fillStale := false;
  end;
  if fill = FillOutstanding then
    fillStale := true;
    fillFresh := false;
  end;
  if receive.valid & !receive.foreign then
    receive.fresh := false;
    if VARIANT != 4 then
      receive.stale := true;
    end;
  end;
end;

procedure Cycle(entry: boolean; entryRay: Ray; entryInstance: Instance;
                entryData: Data; offerExit: boolean; offerRay: Ray;
                requestReady: boolean; response: Response;
                invalidate: boolean; freeze: boolean; toggle: boolean);
var
  portBusy: boolean;
  hitFree: boolean;
  moved: boolean;
  readTag: Tag;
  readFresh: boolean;
  lookup: boolean;
  entryTaken: boolean;
  exitTaken: boolean;
  claim: Offset;
  before: Saved;
  wasPending: boolean;
  requestShown: boolean;
begin
  wasPending := exitPending;
  requestShown := fill = FillPending;
  entryTaken := false;
  exitTaken := false;

  if !freeze then

    -- store port
    if exitRead.valid then
      assert !save2.valid "store read meets a save";
      assert store[exitRead.ray].written = exitRead.expected.written
        "restore empty flag";
      if store[exitRead.ray].written then
        assert store[exitRead.ray].data = exitRead.expected.data
          "restore returns the wrong save";
      end;
    end;
    if save2.valid then
      store[save2.ray].written := true;
      store[save2.ray].data := save2.data;
    end;
    save2 := save1;
    undefine save1;
    save1.valid := false;
    undefine exitRead;
    exitRead.valid := false;

    -- fill response and replay
    portBusy := false;
    hitFree := false;
    if receive.valid then
      if !receive.foreign then
        assert fill = FillAnswered "answer without a request";
        assert hit.valid & hit.waiting "answer without a waiting entry";
        if receive.stale then
          fill := FillPending;
        else
          if cacheEnable then
            cache[SetOf(fillInstance)].valid := true;
            cache[SetOf(fillInstance)].tag := TagOf(fillInstance);
            cache[SetOf(fillInstance)].fresh := receive.fresh;
            portBusy := true;
          end;
          -- one lane paces issue over 6 cycles, longer than a fast refill
          if sinceIssue >= PACE | VARIANT = 7 then
            Issue(receive.fresh);
            hitFree := true;
          else
            hit.waiting := false;
            hit.filled := true;
            hit.fresh := receive.fresh;
            hit.delayed := true;
          end;
          fill := FillIdle;
          undefine fillInstance;
          undefine fillStale;
          undefine fillFresh;
        end;
      end;
      ClearReceive();
    end;

    -- hit check
    if hit.valid & hit.filled & !hitFree then
      if sinceIssue >= PACE then
        Issue(hit.fresh);
        hitFree := true;
      end;
    elsif hit.valid & !hit.waiting & !hitFree then
      lookup := cacheEnable & cache[SetOf(hit.instance)].valid
                & hit.tag = TagOf(hit.instance);
      if VARIANT = 5 & hit.latched then
        lookup := true;
      end;
      if lookup then
        if sinceIssue >= PACE then
          Issue(hit.fresh);
          hitFree := true;
        else
          hit.delayed := true;
          hit.latched := VARIANT = 5;
        end;
      else
        hit.waiting := true;
        hit.firstLookup := false;
        fill := FillPending;
        fillInstance := hit.instance;
        fillStale := false;
      end;
    end;
    if !hit.valid then
      hitFree := true;
    end;

    -- intake and macro read
    moved := false;
    if intake.valid then
      if VARIANT = 3 & intake.held then
        readTag := intake.heldTag;
        readFresh := intake.heldFresh;
        moved := hitFree;
      elsif !portBusy then
        readTag := cache[SetOf(intake.instance)].tag;
        readFresh := cache[SetOf(intake.instance)].fresh;
        moved := hitFree;
        intake.held := true;
        intake.heldTag := readTag;
        intake.heldFresh := readFresh;
      end;
      if moved then
        hit.valid := true;
        hit.instance := intake.instance;
        hit.tag := readTag;
        hit.fresh := readFresh;
        hit.waiting := false;
        hit.firstLookup := true;
        hit.delayed := intake.delayed;
        hit.latched := false;
        hit.filled := false;
        ClearIntake();
      else
        intake.delayed := true;
      end;
    end;

    -- entry intake
    if entry & sinceEntry >= PACE & !intake.valid then
      entryTaken := true;
      intake.valid := true;
      intake.instance := entryInstance;
      intake.held := false;
      intake.delayed := false;
      if EXITS then
        save1.valid := true;
        save1.ray := entryRay;
        save1.data := entryData;
      end;
    end;

    -- exit intake
    if EXITS & exitPending & (VARIANT = 1 | !exitGap)
       & (!slot[4] | (VARIANT != 2 & !slot[5])) then
      exitTaken := true;
      claim := !slot[4] ? 4 : 5;
      slot[claim] := true;
      exitRead.valid := true;
      exitRead.ray := exitRay;
      exitRead.expected := latest[exitRay];
      exitPending := false;
      undefine exitRay;
    end;

    -- same-cycle exit is the older request
    if entryTaken & EXITS then
      latest[entryRay].written := true;
      latest[entryRay].data := entryData;
    end;

    -- link schedule
    for k := 0 to 15 do
      slot[k] := slot[k + 1];
    end;
    slot[16] := false;
    sinceIssue := Tick(sinceIssue);
    sinceEntry := entryTaken ? 1 : Tick(sinceEntry);
    exitGap := entryTaken;

    if toggle then
      cacheEnable := !cacheEnable;
    end;
  end;

  -- fill request and response links, never frozen
  if requestShown & fill = FillPending & requestReady then
    fill := FillOutstanding;
    fillFresh := true;
  end;
  if !receive.valid & response = Answer then
    fill := FillAnswered;
    receive.valid := true;
    receive.foreign := false;
    receive.stale := fillStale;
    receive.fresh := fillFresh;
  end;
  if !receive.valid & response = Foreign then
    receive.valid := true;
    receive.foreign := true;
    undefine receive.stale;
    undefine receive.fresh;
  end;

  if invalidate then
    Invalidate();
  end;

  -- exit offers and waiting time
  if wasPending & !exitTaken & !freeze then
    exitWait := exitWait + 1;
    assert exitWait <= EXIT_WAIT_BOUND "exit refused too long";
  end;
  if exitTaken then
    exitWait := 0;
  end;
  if EXITS & !exitPending & offerExit then
    exitPending := true;
    exitRay := offerRay;
    exitWait := 0;
  end;
end;

ruleset requestReady: Choice; response: Response; invalidate: Choice;
        freeze: FreezeChoice; toggle: ToggleChoice do

  rule "idle links"
    (fill = FillPending | requestReady = 1)
    & (response != Answer | fill = FillOutstanding)
    & (response = NoResponse | !receive.valid)
  ==>
  var anyRay: Ray; anyData: Data;
  begin
    -- unused arguments are never stored, any value serves
    for r: Ray do anyRay := r; end;
    for d: Data do anyData := d; end;
    Cycle(false, anyRay, 0, anyData, false, anyRay, requestReady = 1,
          response, invalidate = 1, freeze = 1, toggle = 1);
  end;

  ruleset offerRay: Ray do
    rule "exit offered"
      (fill = FillPending | requestReady = 1)
      & (response != Answer | fill = FillOutstanding)
      & (response = NoResponse | !receive.valid)
    ==>
    var anyRay: Ray; anyData: Data;
    begin
      for r: Ray do anyRay := r; end;
      for d: Data do anyData := d; end;
      Cycle(false, anyRay, 0, anyData, true, offerRay, requestReady = 1,
            response, invalidate = 1, freeze = 1, toggle = 1);
    end;
  end;

  ruleset entryRay: Ray; entryInstance: Instance; entryData: Data do
    rule "entry offered"
      (fill = FillPending | requestReady = 1)
      & (response != Answer | fill = FillOutstanding)
      & (response = NoResponse | !receive.valid)
    ==>
    var anyRay: Ray;
    begin
      for r: Ray do anyRay := r; end;
      Cycle(true, entryRay, entryInstance, entryData, false, anyRay,
            requestReady = 1, response, invalidate = 1, freeze = 1,
            toggle = 1);
    end;

    ruleset offerRay: Ray do
      rule "entry and exit offered"
        (fill = FillPending | requestReady = 1)
        & (response != Answer | fill = FillOutstanding)
        & (response = NoResponse | !receive.valid)
      ==>
      begin
        Cycle(true, entryRay, entryInstance, entryData, true, offerRay,
              requestReady = 1, response, invalidate = 1, freeze = 1,
              toggle = 1);
      end;
    end;
  end;
end;

startstate
begin
  for k: Offset do
    slot[k] := false;
  end;
  for r: Ray do
    store[r].written := false;
    undefine store[r].data;
    latest[r].written := false;
    undefine latest[r].data;
  end;
  undefine save1;
  save1.valid := false;
  undefine save2;
  save2.valid := false;
  undefine exitRead;
  exitRead.valid := false;
  exitGap := false;
  ClearIntake();
  ClearHit();
  for s: SetIndex do
    cache[s].valid := false;
    cache[s].tag := 0;
    cache[s].fresh := false;
  end;
  cacheEnable := true;
  fill := FillIdle;
  undefine fillInstance;
  undefine fillStale;
  undefine fillFresh;
  ClearReceive();
  sinceIssue := PACE;
  sinceEntry := PACE;
  exitPending := false;
  undefine exitRay;
  exitWait := 0;
end;

invariant "one fill outstanding"
  (fill = FillIdle) = !(hit.valid & hit.waiting);

invariant "link cycles beyond the horizon are free"
  !slot[16];
