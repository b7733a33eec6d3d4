-- Capture, configuration and readout protocol as messages between the host and the chip.
-- The ring holds RING vectors and the pipeline from capture to ring holds up to PIPELINE.
-- The drain is reduced to a header, one trace frame with one beat a vector, and an end frame.

const
  PROBE_DEPTH: 2;
  READOUT_DEPTH: 2;
  RING: 4;
  PIPELINE: 2;
  IDS: 2;
  POST_COUNT: 5;
  RESPONSE_FRAMES: 1;
  READS_OUTSTANDING: 2;

  -- design knobs, changed only by the mutation runs
  EARLY_ROOM: PIPELINE;
  FLUSH_WAITS: 1;
  ARM_WAITS: 1;
  READ_WAITS: 0;
  MERGE_BETWEEN_FRAMES: 1;
  PIPELINE_RUNS_ALONE: 1;

type
  id_t: 0..IDS-1;
  slot_t: 0..RING-1;
  ring_count_t: 0..RING;
  pipe_count_t: 0..PIPELINE;
  post_t: 0..POST_COUNT;
  reads_t: 0..READS_OUTSTANDING;
  state_t: enum { IDLE, CAPTURE, POST_TRIGGER, FLUSH, DRAIN };
  message_kind_t: enum { VECTOR, ARM, STOP, READ };
  beat_kind_t: enum { TAG_RESPONSE, TAG_HEADER, TAG_TRACE, TAG_END, RESPONSE_DATA, TRACE_DATA };
  drain_step_t: enum { SEND_HEADER, SEND_TRACE, SEND_DATA, SEND_END, SENT };
  frame_t: enum { NO_FRAME, IN_RESPONSE, IN_TRACE };
  host_phase_t: enum { WAIT_HEADER, WAIT_TRACE, WAIT_END };

  message_t: record
    kind: message_kind_t;
    id: id_t;
    fires: boolean;
  end;

  beat_t: record
    kind: beat_kind_t;
    value: ring_count_t;
  end;

  list_t: record
    count: ring_count_t;
    ids: array [slot_t] of id_t;
  end;

var
  -- CHANNELS
  probe: array [1..PROBE_DEPTH] of message_t;
  probe_count: 0..PROBE_DEPTH;
  readout: array [1..READOUT_DEPTH] of beat_t;
  readout_count: 0..READOUT_DEPTH;

  -- CHIP
  state: state_t;
  pipeline: array [1..PIPELINE] of id_t;
  pipeline_count: pipe_count_t;
  pipeline_trigger: array [1..PIPELINE] of boolean;
  ring: array [slot_t] of id_t;
  ring_head: slot_t;
  ring_count: ring_count_t;
  trigger_slot: slot_t;
  trigger_coded: boolean;
  post_left: post_t;
  arm_pending: boolean;
  responses: 0..RESPONSE_FRAMES;
  read_dropped: boolean;
  drain_step: drain_step_t;
  drain_sent: ring_count_t;
  frame: frame_t;
  end_taken: boolean;

  -- HOST
  next_id: id_t;
  outstanding: reads_t;
  host_frame: frame_t;
  host_phase: host_phase_t;
  host_left: ring_count_t;
  host_received: ring_count_t;

  -- GHOST
  captured: list_t;
  expected: list_t;
  undrained: boolean;

-- HELPERS

procedure append(var list: list_t; id: id_t);
begin
  if list.count = RING then
    for i: 0..RING-2 do
      list.ids[i] := list.ids[i + 1];
    end;
    list.ids[RING - 1] := id;
  else
    list.ids[list.count] := id;
    list.count := list.count + 1;
  end;
end;

procedure clear_list(var list: list_t);
begin
  undefine list.ids;
  list.count := 0;
end;

function oldest_slot(): slot_t;
begin
  return (ring_head + RING - ring_count) % RING;
end;

procedure push_beat(kind: beat_kind_t; value: ring_count_t);
begin
  assert readout_count < READOUT_DEPTH "readout channel overrun";
  readout_count := readout_count + 1;
  readout[readout_count].kind := kind;
  readout[readout_count].value := value;
end;

function f_can_take(): boolean;
begin
  if probe_count = 0 then
    return false;
  end;
  if READ_WAITS = 1 & probe[1].kind = READ & responses = RESPONSE_FRAMES then
    return false;
  end;
  return true;
end;

-- CHIP ACTIONS

procedure arm();
begin
  assert !undrained "arm overwrites undrained data";
  arm_pending := false;
  undefine ring;
  ring_head := 0;
  ring_count := 0;
  undefine trigger_slot;
  trigger_coded := false;
  post_left := 0;
  clear_list(captured);
  state := CAPTURE;
end;

procedure code_oldest();
var
  id: id_t;
  fires: boolean;
  room: ring_count_t;
begin
  id := pipeline[1];
  fires := pipeline_trigger[1];
  for i: 1..PIPELINE-1 do
    if i < pipeline_count then
      pipeline[i] := pipeline[i + 1];
      pipeline_trigger[i] := pipeline_trigger[i + 1];
    end;
  end;
  undefine pipeline[pipeline_count];
  undefine pipeline_trigger[pipeline_count];
  pipeline_count := pipeline_count - 1;

  if trigger_coded then
    assert ring_head != trigger_slot "trigger vector overwritten";
  end;
  ring[ring_head] := id;
  if fires then
    trigger_slot := ring_head;
    trigger_coded := true;
  end;
  ring_head := (ring_head + 1) % RING;
  if ring_count < RING then
    ring_count := ring_count + 1;
  end;

  if trigger_coded & state = POST_TRIGGER then
    room := (trigger_slot + RING - ring_head) % RING;
    if room <= EARLY_ROOM then
      state := FLUSH;
    end;
  end;
end;

procedure capture(id: id_t; fires: boolean);
var
  trigger: boolean;
begin
  if pipeline_count = PIPELINE then
    code_oldest();
  end;
  trigger := fires & state = CAPTURE;
  pipeline_count := pipeline_count + 1;
  pipeline[pipeline_count] := id;
  pipeline_trigger[pipeline_count] := trigger;
  append(captured, id);

  if trigger then
    state := POST_TRIGGER;
    post_left := POST_COUNT;
  elsif state = POST_TRIGGER then
    post_left := post_left - 1;
    if post_left = 0 then
      state := FLUSH;
    end;
  end;
end;

-- STARTSTATE

startstate "after reset"
begin
  undefine probe;
  probe_count := 0;
  undefine readout;
  readout_count := 0;

  state := IDLE;
  undefine pipeline;
  undefine pipeline_trigger;
  pipeline_count := 0;
  undefine ring;
  ring_head := 0;
  ring_count := 0;
  undefine trigger_slot;
  trigger_coded := false;
  post_left := 0;
  arm_pending := false;
  responses := 0;
  read_dropped := false;
  drain_step := SENT;
  drain_sent := 0;
  frame := NO_FRAME;
  end_taken := false;

  next_id := 0;
  outstanding := 0;
  host_frame := NO_FRAME;
  host_phase := WAIT_HEADER;
  host_left := 0;
  host_received := 0;

  clear_list(captured);
  clear_list(expected);
  undrained := false;
end;

-- HOST SENDS

ruleset fires: boolean do
rule "host sends a vector"
  probe_count < PROBE_DEPTH
==>
begin
  probe_count := probe_count + 1;
  probe[probe_count].kind := VECTOR;
  probe[probe_count].id := next_id;
  probe[probe_count].fires := fires;
  next_id := (next_id + 1) % IDS;
end;
end;

ruleset kind: message_kind_t do
rule "host sends a command"
  kind != VECTOR & probe_count < PROBE_DEPTH
  & (kind != READ | outstanding < READS_OUTSTANDING)
==>
begin
  probe_count := probe_count + 1;
  probe[probe_count].kind := kind;
  undefine probe[probe_count].id;
  undefine probe[probe_count].fires;
  if kind = READ then
    outstanding := outstanding + 1;
  end;
end;
end;

-- CHIP TAKES A BEAT AT F

rule "F takes a beat"
  f_can_take()
==>
var
  message: message_t;
begin
  message := probe[1];
  for i: 1..PROBE_DEPTH-1 do
    if i < probe_count then
      probe[i] := probe[i + 1];
    end;
  end;
  undefine probe[probe_count];
  probe_count := probe_count - 1;

  switch message.kind
  case VECTOR:
    if state = CAPTURE | state = POST_TRIGGER then
      capture(message.id, message.fires);
    end;
  case ARM:
    if state = IDLE then
      arm();
    elsif state = FLUSH | state = DRAIN then
      if ARM_WAITS = 1 then
        arm_pending := true;
      else
        arm();
      end;
    end;
  case STOP:
    if state = CAPTURE | state = POST_TRIGGER then
      state := FLUSH;
    end;
  case READ:
    if responses < RESPONSE_FRAMES then
      responses := responses + 1;
    else
      read_dropped := true;
      outstanding := outstanding - 1;
    end;
  end;
end;

-- CHIP PIPELINE AND FLUSH

rule "pipeline codes a vector"
  pipeline_count > 0 & PIPELINE_RUNS_ALONE = 1
==>
begin
  code_oldest();
end;

rule "flush ends"
  state = FLUSH & (pipeline_count = 0 | FLUSH_WAITS = 0)
==>
begin
  assert captured.count = ring_count "captured and coded counts differ";
  expected.count := ring_count;
  undefine expected.ids;
  for i: 0..RING-1 do
    if i < ring_count then
      expected.ids[i] := ring[(oldest_slot() + i) % RING];
      assert expected.ids[i] = captured.ids[i] "captured vector missing from the ring";
    end;
  end;
  undrained := true;
  state := DRAIN;
  drain_step := SEND_HEADER;
  drain_sent := 0;
end;

-- READOUT MERGE

rule "readout sends a beat"
  readout_count < READOUT_DEPTH
  & (frame != NO_FRAME | responses > 0 | (state = DRAIN & drain_step != SENT))
==>
begin
  if frame = IN_RESPONSE then
    push_beat(RESPONSE_DATA, 0);
    responses := responses - 1;
    frame := NO_FRAME;
  elsif responses > 0 & (frame = NO_FRAME | MERGE_BETWEEN_FRAMES = 0) then
    push_beat(TAG_RESPONSE, 1);
    frame := IN_RESPONSE;
  elsif frame = IN_TRACE | drain_step = SEND_DATA then
    push_beat(TRACE_DATA, ring[(oldest_slot() + drain_sent) % RING]);
    drain_sent := drain_sent + 1;
    if drain_sent = ring_count then
      frame := NO_FRAME;
      drain_step := SEND_END;
    end;
  else
    switch drain_step
    case SEND_HEADER:
      push_beat(TAG_HEADER, 0);
      drain_step := SEND_TRACE;
    case SEND_TRACE:
      push_beat(TAG_TRACE, ring_count);
      if ring_count = 0 then
        drain_step := SEND_END;
      else
        frame := IN_TRACE;
        drain_step := SEND_DATA;
      end;
    case SEND_END:
      push_beat(TAG_END, 0);
      drain_step := SENT;
    end;
  end;
end;

rule "drain end reaches the core"
  end_taken
==>
begin
  end_taken := false;
  undrained := false;
  state := IDLE;
  if arm_pending then
    arm();
  end;
end;

-- HOST TAKES A BEAT

rule "host takes a beat"
  readout_count > 0
==>
var
  beat: beat_t;
begin
  beat := readout[1];
  for i: 1..READOUT_DEPTH-1 do
    if i < readout_count then
      readout[i] := readout[i + 1];
    end;
  end;
  undefine readout[readout_count];
  readout_count := readout_count - 1;

  switch beat.kind
  case TAG_RESPONSE:
    assert host_frame = NO_FRAME "response tag inside a frame";
    assert outstanding > 0 "response without a read";
    host_frame := IN_RESPONSE;
  case RESPONSE_DATA:
    assert host_frame = IN_RESPONSE "response data outside a response frame";
    outstanding := outstanding - 1;
    host_frame := NO_FRAME;
  case TAG_HEADER:
    assert host_frame = NO_FRAME "header inside a frame";
    assert host_phase = WAIT_HEADER "header inside a drain";
    host_phase := WAIT_TRACE;
  case TAG_TRACE:
    assert host_frame = NO_FRAME "trace tag inside a frame";
    assert host_phase = WAIT_TRACE "trace frame out of order";
    assert beat.value = expected.count "trace length differs from the capture";
    host_received := 0;
    host_left := beat.value;
    if host_left > 0 then
      host_frame := IN_TRACE;
    end;
    host_phase := WAIT_END;
  case TRACE_DATA:
    assert host_frame = IN_TRACE "trace data outside a trace frame";
    assert beat.value = expected.ids[host_received] "drained vector differs from the captured one";
    host_received := host_received + 1;
    host_left := host_left - 1;
    if host_left = 0 then
      host_frame := NO_FRAME;
    end;
  case TAG_END:
    assert host_frame = NO_FRAME "end tag inside a frame";
    assert host_phase = WAIT_END "end frame before the trace";
    assert host_received = expected.count "drain ended before every captured vector";
    host_phase := WAIT_HEADER;
    end_taken := true;
  end;
end;

-- PROPERTIES

invariant "the probe path never waits on the readout"
  probe_count > 0 -> f_can_take();

invariant "a captured vector is either coded or in the pipeline"
  state != DRAIN | pipeline_count = 0;

liveness "the chip returns to idle"
  state = IDLE;

liveness "every read is answered or dropped"
  outstanding = 0;
