-- =====================================================================
-- ixu_messages.m
-- Message model of ixu save, restore, miss and fill
-- =====================================================================

const
  -- rule broken on purpose, 0 for none
  --   1 restore reads overtake older saves
  --   2 fill source keeps its response across core reset
  VARIANT: 0;

  DEPTH: 2;
  OPERATIONS: 4;
  INSTANCES: 2;

type
  Ray: scalarset(2);
  Data: scalarset(2);
  Instance: 0 .. INSTANCES - 1;
  Slot: 0 .. DEPTH - 1;
  Count: 0 .. DEPTH;
  Operation: 0 .. OPERATIONS - 1;
  OperationCount: 0 .. OPERATIONS;
  EntryState: enum { Lookup, Waiting, Issued };
  FillState: enum { FillIdle, FillOutstanding };

  Saved: record
    written: boolean;
    data: Data;
  end;

  Entry: record
    ray: Ray;
    instance: Instance;
    state: EntryState;
    fresh: boolean;
  end;

  Exit: record
    ray: Ray;
    expected: Saved;
    read: boolean;
    result: Saved;
  end;

  StoreOperation: record
    save: boolean;
    ray: Ray;
    data: Data;
  end;

  Line: record
    valid: boolean;
    instance: Instance;
    fresh: boolean;
  end;

var
  entries: array [Slot] of Entry;
  entryCount: Count;
  exits: array [Slot] of Exit;
  exitCount: Count;
  operations: array [Operation] of StoreOperation;
  operationCount: OperationCount;
  store: array [Ray] of Saved;
  latest: array [Ray] of Saved;
  line: Line;
  fill: FillState;
  fillInstance: Instance;
  fillStale: boolean;
  fillFresh: boolean;
  sourceHolds: boolean;
  sourceInstance: Instance;
  sourceFresh: boolean;
  oldHolds: boolean;
  oldInstance: Instance;

procedure ClearFill();
begin
  fill := FillIdle;
  undefine fillInstance;
  undefine fillStale;
  undefine fillFresh;
end;

procedure ClearSource();
begin
  sourceHolds := false;
  undefine sourceInstance;
  undefine sourceFresh;
end;

procedure PopEntry();
begin
  if DEPTH > 1 then
    entries[0] := entries[1];
  end;
  undefine entries[DEPTH - 1];
  entryCount := entryCount - 1;
end;

procedure PopExit();
begin
  if DEPTH > 1 then
    exits[0] := exits[1];
  end;
  undefine exits[DEPTH - 1];
  exitCount := exitCount - 1;
end;

procedure RemoveOperation(k: Operation);
begin
  for j: Operation do
    if j >= k & j < OPERATIONS - 1 then
      operations[j] := operations[j + 1];
    end;
  end;
  undefine operations[OPERATIONS - 1];
  operationCount := operationCount - 1;
end;

procedure StaleEverything();
begin
  line.fresh := false;
  if fill = FillOutstanding then
    fillFresh := false;
  end;
  if sourceHolds then
    sourceFresh := false;
  end;
end;

procedure Issue(fresh: boolean);
begin
  assert fresh "entry result with a stale matrix";
  entries[0].state := Issued;
  entries[0].fresh := true;
end;

function FirstRead(k: Operation): boolean;
begin
  for j: Operation do
    if j < k & !operations[j].save then
      return false;
    end;
  end;
  return !operations[k].save;
end;

-- traversal side
ruleset ray: Ray; instance: Instance; data: Data do
  rule "entry"
    entryCount < DEPTH & operationCount < OPERATIONS
  ==>
  begin
    entries[entryCount].ray := ray;
    entries[entryCount].instance := instance;
    entries[entryCount].state := Lookup;
    undefine entries[entryCount].fresh;
    entryCount := entryCount + 1;
    operations[operationCount].save := true;
    operations[operationCount].ray := ray;
    operations[operationCount].data := data;
    operationCount := operationCount + 1;
    latest[ray].written := true;
    latest[ray].data := data;
  end;
end;

ruleset ray: Ray do
  rule "exit"
    exitCount < DEPTH & operationCount < OPERATIONS
  ==>
  begin
    exits[exitCount].ray := ray;
    exits[exitCount].expected := latest[ray];
    exits[exitCount].read := false;
    undefine exits[exitCount].result;
    exitCount := exitCount + 1;
    operations[operationCount].save := false;
    operations[operationCount].ray := ray;
    undefine operations[operationCount].data;
    operationCount := operationCount + 1;
  end;
end;

-- store port, in acceptance order
ruleset k: Operation do
  rule "store access"
    k < operationCount & (k = 0 | (VARIANT = 1 & FirstRead(k)))
  ==>
  var e: Count;
  begin
    if operations[k].save then
      store[operations[k].ray].written := true;
      store[operations[k].ray].data := operations[k].data;
    else
      e := 0;
      while e < exitCount & exits[e].read do
        e := e + 1;
      end;
      assert e < exitCount "store read without an exit";
      assert exits[e].ray = operations[k].ray "read of the wrong slot";
      exits[e].read := true;
      exits[e].result := store[operations[k].ray];
    end;
    RemoveOperation(k);
  end;
end;

-- lookup of the oldest entry
rule "lookup"
  entryCount > 0 & entries[0].state = Lookup
==>
begin
  if line.valid & line.instance = entries[0].instance then
    Issue(line.fresh);
  else
    entries[0].state := Waiting;
    assert fill = FillIdle "second fill request";
    fill := FillOutstanding;
    fillInstance := entries[0].instance;
    fillStale := false;
    fillFresh := true;
    assert !sourceHolds "fill source busy at a new request";
    sourceHolds := true;
    sourceInstance := entries[0].instance;
    sourceFresh := true;
  end;
end;

-- fill source answers its request
rule "fill response"
  sourceHolds
==>
var match: boolean;
begin
  match := fill = FillOutstanding & fillInstance = sourceInstance & !fillStale;
  if match then
    assert entryCount > 0 & entries[0].state = Waiting
      "fill response without a waiting entry";
    line.valid := true;
    line.instance := sourceInstance;
    line.fresh := sourceFresh;
    Issue(sourceFresh);
    ClearFill();
    ClearSource();
  elsif fill = FillOutstanding & fillInstance = sourceInstance then
    -- stale answer to the outstanding request: drop and ask again
    fillStale := false;
    fillFresh := true;
    sourceFresh := true;
  else
    ClearSource();
  end;
end;

rule "fill response from before a core reset"
  oldHolds
==>
begin
  if fill = FillOutstanding & fillInstance = oldInstance & !fillStale then
    line.valid := true;
    line.instance := oldInstance;
    line.fresh := false;
    Issue(false);
    ClearFill();
  end;
  oldHolds := false;
  undefine oldInstance;
end;

ruleset instance: Instance do
  rule "foreign fill response"
    fill = FillIdle | fillInstance != instance
  ==>
  begin
    -- dropped and counted, no state change in the block
  end;
end;

rule "invalidate"
  true
==>
begin
  line.valid := false;
  if fill = FillOutstanding then
    fillStale := true;
  end;
  StaleEverything();
end;

-- results to the traversal side
rule "entry result"
  entryCount > 0 & entries[0].state = Issued
==>
begin
  PopEntry();
end;

rule "restore result"
  exitCount > 0 & exits[0].read
==>
begin
  assert exits[0].result.written = exits[0].expected.written
    "restore empty flag";
  if exits[0].result.written then
    assert exits[0].result.data = exits[0].expected.data
      "restore returns the wrong save";
  end;
  PopExit();
end;

rule "core reset"
  true
==>
begin
  for i: Slot do
    undefine entries[i];
    undefine exits[i];
  end;
  entryCount := 0;
  exitCount := 0;
  for k: Operation do
    undefine operations[k];
  end;
  operationCount := 0;
  for r: Ray do
    store[r].written := false;
    undefine store[r].data;
    latest[r].written := false;
    undefine latest[r].data;
  end;
  line.valid := false;
  line.fresh := false;
  undefine line.instance;
  ClearFill();
  if VARIANT = 2 & sourceHolds then
    oldHolds := true;
    oldInstance := sourceInstance;
  end;
  ClearSource();
end;

startstate
begin
  undefine entries;
  undefine exits;
  entryCount := 0;
  exitCount := 0;
  undefine operations;
  operationCount := 0;
  for r: Ray do
    store[r].written := false;
    undefine store[r].data;
    latest[r].written := false;
    undefine latest[r].data;
  end;
  line.valid := false;
  line.fresh := false;
  undefine line.instance;
  ClearFill();
  ClearSource();
  oldHolds := false;
  undefine oldInstance;
end;

invariant "one fill outstanding"
  (fill = FillOutstanding) = (entryCount > 0 & entries[0].state = Waiting);

invariant "request always answered"
  fill = FillIdle | sourceHolds;

liveness "every accepted request answered"
  entryCount = 0 & exitCount = 0;
