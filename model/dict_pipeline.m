-- Dictionary lookup pipeline T, L0, L1, L2, cycle by cycle, against the sequential dictionary.
-- Code lengths are scaled to 1, 2 and 3 units for hit, literal and eviction; a segment holds
-- SEGMENT units and closes when fewer than LONGEST remain. Two ways use one PLRU bit, which is
-- the four-way tree reduced to one pair.

const
  SETS: 2;
  WAYS: 2;
  VALUES: 4;
  SEGMENT: 6;
  LONGEST: 3;

  -- design knobs, changed only by the mutation runs
  BYPASS_DEPTH: 2;
  FORWARD_STATE: 1;
  MASK_FRESH: 1;
  CLEAR_WINS: 1;

type
  set_t: 0..SETS-1;
  way_t: 0..WAYS-1;
  value_t: 0..VALUES-1;
  fill_t: 0..SEGMENT;
  depth_t: 0..4;
  kind_t: enum { HIT, LITERAL, EVICTION };

  flags_t: array [way_t] of boolean;
  row_t: array [way_t] of value_t;

  stage_t: record
    valid: boolean;
    vector: value_t;
    set: set_t;
  end;

  read_t: record
    valid: boolean;
    vector: value_t;
    set: set_t;
    read_data: row_t;
  end;

  decide_t: record
    valid: boolean;
    vector: value_t;
    set: set_t;
    rdata_q: row_t;
    entry_valid: flags_t;
    entry_fresh: flags_t;
    plru: way_t;
    segment_start: boolean;
  end;

  write_t: record
    valid: boolean;
    set: set_t;
    way: way_t;
    data: value_t;
  end;

  code_t: record
    kind: kind_t;
    way: way_t;
    replaced: value_t;
  end;

  table_t: record
    data: array [set_t] of row_t;
    valid: array [set_t] of flags_t;
    fresh: array [set_t] of flags_t;
    plru: array [set_t] of way_t;
  end;

var
  -- DESIGN
  t: stage_t;
  l0: stage_t;
  l1: read_t;
  l2: decide_t;
  bypass: array [1..2] of write_t;
  sram: array [set_t] of row_t;
  state_valid: array [set_t] of flags_t;
  state_fresh: array [set_t] of flags_t;
  state_plru: array [set_t] of way_t;
  fill: fill_t;
  open_pending: boolean;

  -- REFERENCE
  reference: table_t;
  reference_fill: fill_t;
  reference_closed: boolean;
  sent: array [1..4] of value_t;
  sent_count: depth_t;

-- HELPERS

-- Values 0 to 2 collide in set 0; the last value sits alone in set 1.
function hash(v: value_t): set_t;
begin
  if v = VALUES - 1 then
    return 1;
  end;
  return 0;
end;

function code_length(kind: kind_t): fill_t;
begin
  switch kind
    case HIT: return 1;
    case LITERAL: return 2;
    else return 3;
  end;
end;

function victim(valid: flags_t; plru: way_t): way_t;
begin
  for w: way_t do
    if !valid[w] then
      return w;
    end;
  end;
  return plru;
end;

function touch(w: way_t): way_t;
begin
  return WAYS - 1 - w;
end;

procedure clear_stage(var s: stage_t);
begin
  undefine s;
  s.valid := false;
end;

-- SEQUENTIAL DICTIONARY

function reference_code(var table: table_t; v: value_t): code_t;
var
  code: code_t;
  s: set_t;
  w: way_t;
begin
  undefine code;
  s := hash(v);
  for way: way_t do
    if table.valid[s][way] & table.data[s][way] = v then
      code.kind := HIT;
      code.way := way;
    end;
  end;
  if isundefined(code.kind) then
    w := victim(table.valid[s], table.plru[s]);
    code.way := w;
    if table.valid[s][w] & !table.fresh[s][w] then
      code.kind := EVICTION;
      code.replaced := table.data[s][w];
    else
      code.kind := LITERAL;
    end;
    table.data[s][w] := v;
    table.valid[s][w] := true;
    table.fresh[s][w] := true;
  end;
  table.plru[s] := touch(code.way);
  return code;
end;

-- STARTSTATE

startstate "armed"
begin
  clear_stage(t);
  clear_stage(l0);
  undefine l1;
  l1.valid := false;
  undefine l2;
  l2.valid := false;
  for i: 1..2 do
    undefine bypass[i];
    bypass[i].valid := false;
  end;
  undefine sram;
  for s: set_t do
    state_plru[s] := 0;
    for w: way_t do
      state_valid[s][w] := false;
      state_fresh[s][w] := false;
    end;
  end;
  fill := 0;
  open_pending := false;

  undefine reference;
  for s: set_t do
    reference.plru[s] := 0;
    for w: way_t do
      reference.valid[s][w] := false;
      reference.fresh[s][w] := false;
    end;
  end;
  reference_fill := 0;
  reference_closed := false;
  undefine sent;
  sent_count := 0;
end;

-- ONE CORE CYCLE

ruleset input: 0..VALUES do
rule "cycle"
  true
==>
var
  data: row_t;
  entry_valid: flags_t;
  entry_fresh: flags_t;
  hit: boolean;
  code: code_t;
  expected: code_t;
  write: write_t;
  next_valid: flags_t;
  next_fresh: flags_t;
  next_plru: way_t;
  closing: boolean;
  next_fill: fill_t;
  read_data: row_t;
  next_l2: decide_t;
begin
  undefine write;
  write.valid := false;
  closing := false;
  next_fill := fill;

  -- L2 DECISION
  if l2.valid then
    entry_valid := l2.entry_valid;
    for w: way_t do
      entry_fresh[w] := l2.entry_fresh[w] & !(l2.segment_start & MASK_FRESH = 1);
    end;

    undefine data;
    for w: way_t do
      if BYPASS_DEPTH >= 1 & bypass[1].valid & bypass[1].set = l2.set & bypass[1].way = w then
        data[w] := bypass[1].data;
      elsif BYPASS_DEPTH >= 2 & bypass[2].valid & bypass[2].set = l2.set & bypass[2].way = w then
        data[w] := bypass[2].data;
      elsif entry_valid[w] then
        data[w] := l2.rdata_q[w];
      end;
    end;

    undefine code;
    hit := false;
    for w: way_t do
      if entry_valid[w] then
        if data[w] = l2.vector then
          hit := true;
          code.kind := HIT;
          code.way := w;
        end;
      end;
    end;

    next_valid := entry_valid;
    next_fresh := entry_fresh;
    if !hit then
      code.way := victim(entry_valid, l2.plru);
      if entry_valid[code.way] & !entry_fresh[code.way] then
        code.kind := EVICTION;
        code.replaced := data[code.way];
      else
        code.kind := LITERAL;
      end;
      write.valid := true;
      write.set := l2.set;
      write.way := code.way;
      write.data := l2.vector;
      next_valid[code.way] := true;
      next_fresh[code.way] := true;
    end;
    next_plru := touch(code.way);

    if l2.segment_start then
      next_fill := 0;
    end;
    next_fill := next_fill + code_length(code.kind);
    closing := SEGMENT - next_fill < LONGEST;

    -- reference and order
    assert sent_count > 0 "decision without a sent vector";
    assert sent[1] = l2.vector "vector decided out of order";
    for i: 1..3 do
      if i < sent_count then
        sent[i] := sent[i + 1];
      end;
    end;
    undefine sent[sent_count];
    sent_count := sent_count - 1;

    assert l2.segment_start = reference_closed "segment start flag differs";
    if reference_closed then
      reference_fill := 0;
      reference_closed := false;
      for s: set_t do
        for w: way_t do
          reference.fresh[s][w] := false;
        end;
      end;
    end;
    expected := reference_code(reference, l2.vector);
    assert code.kind = expected.kind "code kind differs from the sequential dictionary";
    assert code.way = expected.way "code way differs from the sequential dictionary";
    if code.kind = EVICTION then
      assert code.replaced = expected.replaced "replaced vector differs";
    end;
    reference_fill := reference_fill + code_length(expected.kind);
    reference_closed := SEGMENT - reference_fill < LONGEST;
  end;

  -- SRAM READ OF L0, SAMPLED WITH THIS EDGE'S WRITE
  undefine read_data;
  if l0.valid then
    for w: way_t do
      if write.valid & write.set = l0.set & write.way = w then
        undefine read_data[w];
      elsif !isundefined(sram[l0.set][w]) then
        read_data[w] := sram[l0.set][w];
      end;
    end;
  end;

  -- L1 STATE PRE-READ WITH FORWARD FROM L2
  undefine next_l2;
  next_l2.valid := l1.valid;
  if l1.valid then
    next_l2.vector := l1.vector;
    next_l2.set := l1.set;
    for w: way_t do
      if !isundefined(l1.read_data[w]) then
        next_l2.rdata_q[w] := l1.read_data[w];
      end;
    end;
    if FORWARD_STATE = 1 & l2.valid & l2.set = l1.set then
      next_l2.entry_valid := next_valid;
      next_l2.entry_fresh := next_fresh;
      next_l2.plru := next_plru;
    else
      next_l2.entry_valid := state_valid[l1.set];
      next_l2.entry_fresh := state_fresh[l1.set];
      next_l2.plru := state_plru[l1.set];
    end;
    next_l2.segment_start := closing | open_pending;
  end;

  -- EDGE
  if write.valid then
    sram[write.set][write.way] := write.data;
  end;
  if l2.valid then
    state_valid[l2.set] := next_valid;
    state_fresh[l2.set] := next_fresh;
    state_plru[l2.set] := next_plru;
    fill := next_fill;
  end;
  if closing then
    for s: set_t do
      for w: way_t do
        if CLEAR_WINS = 1 | !(write.valid & s = write.set & w = write.way) then
          state_fresh[s][w] := false;
        end;
      end;
    end;
  end;
  open_pending := (open_pending | closing) & !l1.valid;

  bypass[2] := bypass[1];
  bypass[1] := write;

  l2 := next_l2;

  undefine l1;
  l1.valid := l0.valid;
  if l0.valid then
    l1.vector := l0.vector;
    l1.set := l0.set;
    l1.read_data := read_data;
  end;

  clear_stage(l0);
  if t.valid then
    l0.valid := true;
    l0.vector := t.vector;
    l0.set := hash(t.vector);
  end;

  clear_stage(t);
  if input < VALUES then
    t.valid := true;
    t.vector := input;
    sent_count := sent_count + 1;
    sent[sent_count] := input;
  end;
end;
end;

-- PROPERTIES

invariant "at most four vectors in flight"
  sent_count <= 4;

invariant "tables agree after each decision"
  forall s: set_t do forall w: way_t do
    state_valid[s][w] = reference.valid[s][w]
  end end;
