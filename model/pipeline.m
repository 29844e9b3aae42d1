-- Slice pipeline against update slots

const
  -- Descriptor reads, edges after acceptance
  LIVE_READ: 1;
  LEVEL_ONE_READ: 1;
  SOURCE_READ: 2;
  DESTINATION_READ: 3;
  LEVEL_TWO_READ: 3;
  CLASS_READ: 5;
  CONTRACT_READ: 7;
  LAST_READ: 7;

  -- Update accesses, edges after the acceptance edge of the slot taken
  LIVE_WRITE: 0;
  LEVEL_ONE_WRITE: 0;
  ENDPOINT_WRITE: SOURCE_READ;
  LEVEL_TWO_WRITE: LEVEL_TWO_READ;
  CLASS_WRITE: CLASS_READ;
  CONTRACT_WRITE: CONTRACT_READ;

  -- Edges from the port register of upd_valid to its slot's acceptance edge
  SLOT_EDGE: 2;
  UPDATE_DELAY: 2;
  LAST_STAGE: UPDATE_DELAY + CONTRACT_WRITE;

  -- Rules under check
  SHARED_PHASE: true;
  COPY_AT_ONE_EDGE: true;

type
  Age: 0..LAST_READ;
  Stage: 0..LAST_STAGE;
  Copy: 0..1;
  Target: enum { Endpoint, Contract, LevelOne, LevelTwo, Classes, LiveCopy };
  Issue: enum { Nothing, WriteEndpoint, WriteContract, WriteLevelOne, WriteLevelTwo, WriteClasses, Swap };
  Port: enum { EndpointPort, ContractPort, LevelTwoPort, ClassPort };
  Update: record
    target: Target;
    copy: Copy;
  end;
  Tracked: record
    age: Age;
    copy: Copy;
  end;

var
  upd_slot: boolean;
  slot_q: boolean;
  valid_q: boolean;
  own_slot: boolean;
  desc_ready: boolean;
  lookup: array [Age] of boolean;
  tracked: Tracked;
  update: array [Stage] of Update;
  live: Copy;
  engine_live: Copy;

-- Time each table

function Access(target: Target): Stage;
begin
  switch target
    case Endpoint: return UPDATE_DELAY + ENDPOINT_WRITE;
    case Contract: return UPDATE_DELAY + CONTRACT_WRITE;
    case LevelOne: return UPDATE_DELAY + LEVEL_ONE_WRITE;
    case LevelTwo: return UPDATE_DELAY + LEVEL_TWO_WRITE;
    case Classes: return UPDATE_DELAY + CLASS_WRITE;
    else return UPDATE_DELAY + LIVE_WRITE;
  end;
end;

function Reads(target: Target; age: Age): boolean;
begin
  switch target
    case Endpoint: return age = SOURCE_READ | age = DESTINATION_READ;
    case Contract: return age = CONTRACT_READ;
    case LevelOne: return age = LEVEL_ONE_READ;
    case LevelTwo: return age = LEVEL_TWO_READ;
    case Classes: return age = CLASS_READ;
    else
      if COPY_AT_ONE_EDGE then
        return age = LIVE_READ;
      end;
      return age = LEVEL_ONE_READ | age = LEVEL_TWO_READ | age = CLASS_READ;
  end;
end;

function ReadsLater(target: Target; age: Age): boolean;
begin
  for later: Age do
    if later > age & Reads(target, later) then
      return true;
    end;
  end;
  return false;
end;

function RangeTable(target: Target): boolean;
begin
  return target = LevelOne | target = LevelTwo | target = Classes;
end;

function HasPort(target: Target): boolean;
begin
  return target = Endpoint | target = Contract | target = LevelTwo | target = Classes;
end;

function PortOf(target: Target): Port;
begin
  switch target
    case Endpoint: return EndpointPort;
    case Contract: return ContractPort;
    case LevelTwo: return LevelTwoPort;
    else return ClassPort;
  end;
end;

-- Match the tracked lookup's tables
-- Table contents are left out. One lookup, chosen when it is accepted, is
-- tracked, and every update access is checked against it: the lookup must see
-- each update of an earlier slot and none of a later one.

function SameTable(entry: Update; target: Target): boolean;
begin
  if entry.target != target then
    return false;
  end;
  if !RangeTable(target) then
    return true;
  end;
  if !COPY_AT_ONE_EDGE then
    return entry.copy = live;
  end;
  if isundefined(tracked.copy) then
    return true;
  end;
  return entry.copy = tracked.copy;
end;

-- Start after reset on either slot parity

ruleset phase: boolean do
  startstate
  begin
    upd_slot := true;
    slot_q := false;
    valid_q := false;
    if SHARED_PHASE then
      undefine own_slot;
    else
      own_slot := phase;
    end;
    desc_ready := false;
    for age: Age do
      lookup[age] := false;
    end;
    undefine tracked;
    undefine update;
    live := 0;
    engine_live := 0;
  end;
end;

-- Clock one edge

ruleset desc_valid: boolean; issue: Issue; copy: Copy; track: boolean do
  rule "clock"
    (issue = Nothing | upd_slot) &
    (copy = 0 | issue = WriteLevelOne | issue = WriteLevelTwo | issue = WriteClasses) &
    (!track | (desc_valid & desc_ready & isundefined(tracked.age)))
  ==>
  var uses: array [Port] of 0..LAST_READ + LAST_STAGE + 2;
  var entry: Update;
  begin
    -- Shift the lookups
    for age: Age do
      if age < LAST_READ then
        lookup[LAST_READ - age] := lookup[LAST_READ - age - 1];
      end;
    end;
    lookup[0] := desc_valid & desc_ready;

    if !isundefined(tracked.age) then
      if tracked.age = LAST_READ then
        undefine tracked;
      else
        tracked.age := tracked.age + 1;
        if COPY_AT_ONE_EDGE & tracked.age = LIVE_READ then
          tracked.copy := live;
        end;
      end;
    end;
    if track then
      tracked.age := 0;
    end;

    -- Shift the updates and capture a new one
    for stage: Stage do
      if stage < LAST_STAGE then
        update[LAST_STAGE - stage] := update[LAST_STAGE - stage - 1];
      end;
    end;
    undefine update[0];
    switch issue
      case WriteEndpoint: update[0].target := Endpoint;
      case WriteContract: update[0].target := Contract;
      case WriteLevelOne: update[0].target := LevelOne;
      case WriteLevelTwo: update[0].target := LevelTwo;
      case WriteClasses: update[0].target := Classes;
      case Swap: update[0].target := LiveCopy;
    else
    end;
    if issue = Swap then
      engine_live := 1 - engine_live;
      update[0].copy := engine_live;
    elsif issue != Nothing & RangeTable(update[0].target) then
      update[0].copy := copy;
    end;

    -- Count accesses to each macro
    for port: Port do
      uses[port] := 0;
    end;
    for age: Age do
      if lookup[age] then
        for target: Target do
          if HasPort(target) & Reads(target, age) then
            uses[PortOf(target)] := uses[PortOf(target)] + 1;
          end;
        end;
      end;
    end;
    for stage: Stage do
      if !isundefined(update[stage].target) then
        if stage = Access(update[stage].target) & HasPort(update[stage].target) then
          uses[PortOf(update[stage].target)] := uses[PortOf(update[stage].target)] + 1;
        end;
      end;
    end;
    for port: Port do
      if uses[port] > 1 then
        error "single-port collision";
      end;
    end;

    -- Order the tracked lookup against each update
    if !isundefined(tracked.age) then
      for stage: Stage do
        if !isundefined(update[stage].target) then
          entry := update[stage];
          if tracked.age + SLOT_EDGE = stage then
            error "lookup and update in one slot";
          end;

          -- Lookup accepted after the update's slot
          if tracked.age + SLOT_EDGE < stage then
            for target: Target do
              if Reads(target, tracked.age) & SameTable(entry, target) & Access(entry.target) >= stage then
                error "lookup misses an update of an earlier slot";
              end;
            end;
          end;

          -- Lookup accepted before the update's slot
          if tracked.age + SLOT_EDGE > stage & Access(entry.target) = stage then
            if SameTable(entry, entry.target) & ReadsLater(entry.target, tracked.age) then
              error "lookup sees an update of a later slot";
            end;
          end;
        end;
      end;
    end;

    -- Write the live copy and retire accesses
    for stage: Stage do
      if !isundefined(update[stage].target) then
        if stage = Access(update[stage].target) then
          if update[stage].target = LiveCopy then
            live := update[stage].copy;
          end;
          undefine update[stage];
        end;
      end;
    end;

    -- Register the ports and offer the next slot
    if SHARED_PHASE then
      desc_ready := slot_q & !valid_q;
    else
      desc_ready := own_slot & !valid_q;
      own_slot := !own_slot;
    end;
    slot_q := upd_slot;
    valid_q := issue != Nothing;
    upd_slot := !upd_slot;
  end;
end;

-- Show the cases reached

cover "copy swap with a lookup in flight"
  !isundefined(tracked.copy) & tracked.copy != live;

cover "write to the copy of a lookup in flight after a swap"
  !isundefined(tracked.copy) & tracked.copy != engine_live &
  exists stage: Stage do
    !isundefined(update[stage].target) & RangeTable(update[stage].target) &
    update[stage].copy = tracked.copy
  end;

cover "endpoint write between two lookups"
  !isundefined(update[Access(Endpoint) - 1].target) &
  update[Access(Endpoint) - 1].target = Endpoint &
  lookup[UPDATE_DELAY + ENDPOINT_WRITE - SLOT_EDGE + 1] & desc_ready;

cover "updates in back-to-back slots"
  exists stage: Stage do
    stage + 2 <= LAST_STAGE & !isundefined(update[stage].target) &
    !isundefined(update[stage + 2].target)
  end;
