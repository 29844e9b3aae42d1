-- Relocation against lookups

const
  SLICES: 2;
  BUCKETS: 2;
  KEYS: 5;
  VALUES: 2;
  MOVES: 5;
  DEPTH: 2;

  -- Rules under check
  SAME_SLOT_RULE: true;
  FRESH_ROWS: true;

type
  SliceId: 0..SLICES-1;
  Way: 0..1;
  BucketId: 0..BUCKETS-1;
  SlotId: 0..1;
  Key: 1..KEYS;
  Value: 0..VALUES-1;
  Entry: 0..KEYS*VALUES;
  Stored: 0..VALUES;
  Row: array [SlotId] of Entry;
  Table: array [Way] of array [BucketId] of Row;
  Place: record
    way: Way;
    bucket: BucketId;
    slot: SlotId;
  end;
  PathIndex: 0..MOVES;
  Kind: enum { Read, Write };
  Access: record
    kind: Kind;
    way: Way;
    bucket: BucketId;
    row: Row;
  end;
  Queue: record
    count: 0..DEPTH;
    item: array [0..DEPTH-1] of Access;
  end;
  Reply: record
    valid: boolean;
    way: Way;
    bucket: BucketId;
    row: Row;
  end;
  Command: enum { Insert, Delete };
  Phase: enum { Idle, Search, Source, Target, Final, Rows, Drain };
  Outcome: enum { Done, Full, Lost, NotFound };
  Engine: record
    phase: Phase;
    command: Command;
    key: Key;
    value: Value;
    before: Stored;
    outcome: Outcome;
    waiting: boolean;
    path: array [PathIndex] of Place;
    found: array [PathIndex] of Entry;
    last: PathIndex;
    step: PathIndex;
    job: array [Way] of boolean;
    place: Place;
    image: Table;
  end;

var
  table: array [SliceId] of Table;
  queue: array [SliceId] of Queue;
  reply: Reply;
  engine: Engine;
  reference: array [Key] of Stored;

-- Pack an entry

function Make(key: Key; value: Value): Entry;
begin
  return (key - 1) * VALUES + value + 1;
end;

function KeyOf(entry: Entry): Key;
begin
  return (entry - 1) / VALUES + 1;
end;

function ValueOf(entry: Entry): Value;
begin
  return (entry - 1) % VALUES;
end;

-- Hash a key
-- Keys 1 to 4 share both buckets and key 5 leaves by way 1 bucket 1. Five keys
-- are then enough to fill both buckets of a key and to let a path visit one
-- bucket twice.

function Home(key: Key; way: Way): BucketId;
begin
  if key = KEYS & way = 1 then
    return 1;
  end;
  return 0;
end;

-- Look up in slot order

function Lookup(s: SliceId; key: Key): Entry;
begin
  for way: Way do
    for slot: SlotId do
      if table[s][way][Home(key, way)][slot] != 0 & KeyOf(table[s][way][Home(key, way)][slot]) = key then
        return table[s][way][Home(key, way)][slot];
      end;
    end;
  end;
  return 0;
end;

function Copies(s: SliceId; key: Key): 0..4;
var count: 0..4;
begin
  count := 0;
  for way: Way do
    for slot: SlotId do
      if table[s][way][Home(key, way)][slot] != 0 & KeyOf(table[s][way][Home(key, way)][slot]) = key then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

-- Check a lookup

function StableFound(s: SliceId; key: Key): boolean;
var entry: Entry;
begin
  entry := Lookup(s, key);
  if reference[key] = 0 then
    return entry = 0;
  end;
  return entry != 0 & ValueOf(entry) + 1 = reference[key];
end;

function ChangingFound(s: SliceId): boolean;
var entry: Entry;
begin
  entry := Lookup(s, engine.key);
  if entry = 0 then
    return engine.before = 0 | engine.command = Delete;
  end;
  return ValueOf(entry) + 1 = engine.before |
         (engine.command = Insert & ValueOf(entry) = engine.value);
end;

function InPath(place: Place): boolean;
begin
  for index: PathIndex do
    if index <= engine.last & engine.path[index] = place then
      return true;
    end;
  end;
  return false;
end;

function NextPlace(slot: SlotId): Place;
var next: Place;
begin
  next.way := 1 - engine.path[engine.last].way;
  next.bucket := Home(KeyOf(engine.found[engine.last]), next.way);
  next.slot := slot;
  return next;
end;

function QueuesEmpty(): boolean;
begin
  for s: SliceId do
    if queue[s].count != 0 then
      return false;
    end;
  end;
  return !reply.valid;
end;

function QueuesFree(): boolean;
begin
  for s: SliceId do
    if queue[s].count = DEPTH then
      return false;
    end;
  end;
  return true;
end;

-- Broadcast an access

procedure Push(s: SliceId; access: Access);
begin
  queue[s].item[queue[s].count] := access;
  queue[s].count := queue[s].count + 1;
end;

procedure ReadRow(way: Way; bucket: BucketId);
var access: Access;
begin
  access.kind := Read;
  access.way := way;
  access.bucket := bucket;
  undefine access.row;
  Push(0, access);
  engine.waiting := true;
end;

procedure WriteRow(way: Way; bucket: BucketId; row: Row);
var access: Access;
begin
  access.kind := Write;
  access.way := way;
  access.bucket := bucket;
  access.row := row;
  for s: SliceId do
    Push(s, access);
  end;
end;

-- End a command

procedure Finish(outcome: Outcome);
begin
  engine.outcome := outcome;
  engine.phase := Drain;
  undefine engine.path;
  undefine engine.found;
  undefine engine.last;
  undefine engine.step;
  undefine engine.job;
  undefine engine.place;
  undefine engine.image;
end;

procedure EngineIdle();
begin
  undefine engine;
  engine.phase := Idle;
  engine.waiting := false;
end;

procedure StartRows();
begin
  engine.phase := Rows;
  if engine.job[0] then
    engine.place.way := 0;
  else
    engine.place.way := 1;
  end;
end;

startstate
begin
  for s: SliceId do
    for way: Way do
      for bucket: BucketId do
        for slot: SlotId do
          table[s][way][bucket][slot] := 0;
        end;
      end;
    end;
    queue[s].count := 0;
    undefine queue[s].item;
  end;
  reply.valid := false;
  undefine reply.way;
  undefine reply.bucket;
  undefine reply.row;
  for key: Key do
    reference[key] := 0;
  end;
  EngineIdle();
end;

-- Start an insert

ruleset key: Key; value: Value do
  rule "insert"
    engine.phase = Idle & QueuesEmpty()
  ==>
  var free: boolean;
  begin
    engine.command := Insert;
    engine.key := key;
    engine.value := value;
    engine.before := reference[key];
    for way: Way do
      engine.job[way] := false;
      for slot: SlotId do
        if table[0][way][Home(key, way)][slot] != 0 &
           KeyOf(table[0][way][Home(key, way)][slot]) = key then
          engine.job[way] := true;
        end;
      end;
    end;

    if engine.job[0] | engine.job[1] then
      StartRows();
    else
      free := false;
      for way: Way do
        for slot: SlotId do
          if !free & table[0][way][Home(key, way)][slot] = 0 then
            free := true;
            engine.place.way := way;
            engine.place.bucket := Home(key, way);
            engine.place.slot := slot;
          end;
        end;
      end;
      if free then
        engine.job[engine.place.way] := true;
        engine.phase := Rows;
      else
        engine.phase := Search;
        if !FRESH_ROWS then
          engine.image := table[0];
        end;
      end;
    end;
  end;
end;

-- Start a delete

ruleset key: Key do
  rule "delete"
    engine.phase = Idle & QueuesEmpty()
  ==>
  begin
    engine.command := Delete;
    engine.key := key;
    engine.before := reference[key];
    engine.job[0] := true;
    engine.job[1] := true;
    StartRows();
  end;
end;

-- Search a path

ruleset way: Way; slot: SlotId do
  rule "search first slot"
    engine.phase = Search & isundefined(engine.last)
  ==>
  begin
    engine.last := 0;
    engine.path[0].way := way;
    engine.path[0].bucket := Home(engine.key, way);
    engine.path[0].slot := slot;
    engine.found[0] := table[0][way][Home(engine.key, way)][slot];
  end;
end;

ruleset slot: SlotId do
  rule "search next slot"
    engine.phase = Search & !isundefined(engine.last) & engine.last < MOVES &
    !(SAME_SLOT_RULE & InPath(NextPlace(slot)))
  ==>
  var next: Place;
  begin
    next := NextPlace(slot);
    engine.last := engine.last + 1;
    engine.path[engine.last] := next;
    engine.found[engine.last] := table[0][next.way][next.bucket][next.slot];
    if engine.found[engine.last] = 0 then
      engine.phase := Source;
      engine.step := engine.last - 1;
    end;
  end;
end;

rule "search gives up"
  engine.phase = Search & !isundefined(engine.last)
==>
begin
  Finish(Full);
end;

-- Execute the path from its free end

rule "read old slot"
  engine.phase = Source & !engine.waiting & QueuesFree()
==>
begin
  ReadRow(engine.path[engine.step].way, engine.path[engine.step].bucket);
end;

rule "read new row"
  engine.phase = Target & !engine.waiting & QueuesFree()
==>
var place: Place;
var row: Row;
begin
  place := engine.path[engine.step + 1];
  if FRESH_ROWS then
    ReadRow(place.way, place.bucket);
  else
    row := engine.image[place.way][place.bucket];
    row[place.slot] := engine.found[engine.step];
    WriteRow(place.way, place.bucket, row);
    if engine.step = 0 then
      engine.phase := Final;
    else
      engine.step := engine.step - 1;
      engine.phase := Source;
    end;
  end;
end;

rule "read first row"
  engine.phase = Final & !engine.waiting & QueuesFree()
==>
var place: Place;
var row: Row;
begin
  place := engine.path[0];
  if FRESH_ROWS then
    ReadRow(place.way, place.bucket);
  else
    row := engine.image[place.way][place.bucket];
    row[place.slot] := Make(engine.key, engine.value);
    WriteRow(place.way, place.bucket, row);
    Finish(Done);
  end;
end;

-- Rewrite the key's rows

rule "read command row"
  engine.phase = Rows & !engine.waiting & QueuesFree()
==>
begin
  ReadRow(engine.place.way, Home(engine.key, engine.place.way));
end;

-- Take read data

rule "take read data"
  reply.valid & QueuesFree()
==>
var row: Row;
var place: Place;
var entry: Entry;
var next: Place;
begin
  if !engine.waiting then
    error "read data that the engine does not expect";
  end;
  row := reply.row;

  switch engine.phase
    case Source:
      place := engine.path[engine.step];
      next := engine.path[engine.step + 1];
      assert (reply.way = place.way & reply.bucket = place.bucket) "read data for another row";
      entry := row[place.slot];
      if entry = 0 | Home(KeyOf(entry), next.way) != next.bucket then
        assert !SAME_SLOT_RULE "path lost with the same-slot rule";
        Finish(Lost);
      else
        assert (!SAME_SLOT_RULE | entry = engine.found[engine.step]) "moved entry changed since the search";
        engine.phase := Target;
      end;

    -- Move the entry that the search found. With the same-slot rule it is
    -- the entry just read at the old slot.
    case Target:
      place := engine.path[engine.step + 1];
      assert (reply.way = place.way & reply.bucket = place.bucket) "read data for another row";
      row[place.slot] := engine.found[engine.step];
      WriteRow(place.way, place.bucket, row);
      if engine.step = 0 then
        engine.phase := Final;
      else
        engine.step := engine.step - 1;
        engine.phase := Source;
      end;

    case Final:
      place := engine.path[0];
      assert (reply.way = place.way & reply.bucket = place.bucket) "read data for another row";
      row[place.slot] := Make(engine.key, engine.value);
      WriteRow(place.way, place.bucket, row);
      Finish(Done);

    case Rows:
      assert (reply.way = engine.place.way & reply.bucket = Home(engine.key, engine.place.way)) "read data for another row";
      for slot: SlotId do
        if engine.command = Delete then
          if row[slot] != 0 & KeyOf(row[slot]) = engine.key then
            row[slot] := 0;
          end;
        elsif isundefined(engine.place.slot) then
          if row[slot] != 0 & KeyOf(row[slot]) = engine.key then
            row[slot] := Make(engine.key, engine.value);
          end;
        elsif slot = engine.place.slot then
          row[slot] := Make(engine.key, engine.value);
        end;
      end;
      if row != reply.row then
        WriteRow(reply.way, reply.bucket, row);
      end;
      engine.job[engine.place.way] := false;
      if engine.place.way = 0 & engine.job[1] then
        engine.place.way := 1;
      elsif engine.command = Delete & engine.before = 0 then
        Finish(NotFound);
      else
        Finish(Done);
      end;

  else
    error "read data in a phase that does not expect it";
  end;

  engine.waiting := false;
  reply.valid := false;
  undefine reply.way;
  undefine reply.bucket;
  undefine reply.row;
end;

-- Apply accesses in order

ruleset s: SliceId do
  rule "slice takes access"
    queue[s].count > 0
  ==>
  var access: Access;
  begin
    access := queue[s].item[0];
    for index: 0..DEPTH-2 do
      queue[s].item[index] := queue[s].item[index + 1];
    end;
    undefine queue[s].item[DEPTH-1];
    queue[s].count := queue[s].count - 1;

    if access.kind = Write then
      table[s][access.way][access.bucket] := access.row;
    elsif s != 0 then
      error "read sent to a slice other than slice 0";
    elsif reply.valid then
      error "second read outstanding";
    else
      reply.valid := true;
      reply.way := access.way;
      reply.bucket := access.bucket;
      reply.row := table[0][access.way][access.bucket];
    end;
  end;
end;

-- Check the tables after a command

rule "command ends"
  engine.phase = Drain & QueuesEmpty()
==>
begin
  if engine.outcome = Done then
    if engine.command = Insert then
      reference[engine.key] := engine.value + 1;
    else
      reference[engine.key] := 0;
    end;
  end;

  for s: SliceId do
    assert table[s] = table[0] "slices differ after a command";
    for key: Key do
      if reference[key] = 0 then
        assert Copies(s, key) = 0 "key left behind";
      elsif engine.outcome = Lost then
        assert Copies(s, key) >= 1 "key lost after path lost";
      else
        assert Copies(s, key) = 1 "key not held exactly once";
      end;
    end;
  end;
  EngineIdle();
end;

-- Check every state

invariant "slices identical between writes"
  QueuesEmpty() -> forall s: SliceId do table[s] = table[0] end;

invariant "every entry in its own bucket"
  forall s: SliceId do forall way: Way do forall bucket: BucketId do forall slot: SlotId do
    table[s][way][bucket][slot] = 0 |
    Home(KeyOf(table[s][way][bucket][slot]), way) = bucket
  end end end end;

invariant "lookup finds every present key with its value"
  forall s: SliceId do forall key: Key do
    (engine.phase = Idle | key != engine.key) -> StableFound(s, key)
  end end;

invariant "lookup of the command key sees the old or the new value"
  engine.phase != Idle -> forall s: SliceId do ChangingFound(s) end;

-- Show the cases reached

cover "path visits one bucket twice"
  (engine.phase = Source | engine.phase = Target | engine.phase = Final) &
  exists i: PathIndex do exists j: PathIndex do
    i < j & j <= engine.last &
    engine.path[i].way = engine.path[j].way & engine.path[i].bucket = engine.path[j].bucket
  end end;

cover "lookup while a moved key is held twice"
  (engine.phase = Source | engine.phase = Target | engine.phase = Final) &
  exists key: Key do Copies(1, key) = 2 end;

cover "slices differ between writes"
  table[1] != table[0];

cover "longest path"
  engine.phase = Final & engine.last = 4;
