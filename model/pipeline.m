-- Classify pipeline edge by edge: state words, counter words and forwarding

const
  STREAMS : 2;

  -- A word holds the number of the op that last wrote it, counted per stream
  -- modulo VERSIONS. Five is enough because a stale word is 1 to 4 ops old.
  -- Numbers are kept relative to the stream's next op, which is always 0, so
  -- the newest op in flight is VERSIONS-1.
  VERSIONS : 5;

  -- A read that meets a write on one address returns COLLISION. Any check
  -- that reads it fails, so it stands for every value the macro could give.
  COLLISION : VERSIONS;
  ZERO : VERSIONS + 1;

  CLASSIFY_READ_EDGE : 3;
  COUNTER_READ_EDGE : 4;
  CLASSIFY_WRITE_EDGE : 7;
  COUNTER_WRITE_EDGE : 8;
  FORWARD_DEPTH : 4;

  OP_EDGE : 2;
  CLASSIFY_RESULT_EDGE : CLASSIFY_WRITE_EDGE - 1;
  COUNTER_RESULT_EDGE : COUNTER_WRITE_EDGE - 1;
  LAST_EDGE : COUNTER_RESULT_EDGE + FORWARD_DEPTH - 1;
  LAST_COMPARED_EDGE : CLASSIFY_RESULT_EDGE + FORWARD_DEPTH - 2;

  -- select code for the zero state that a clear leaves
  ZERO_SOURCE : FORWARD_DEPTH + 1;

type
  Stream : scalarset(STREAMS);
  Version : 0..VERSIONS-1;
  Value : 0..ZERO;
  Edge : OP_EDGE..LAST_EDGE;
  Source : 0..ZERO_SOURCE;
  OpKind : enum { OP_RECORD, OP_CLEAR };

  Stage : record
    valid : boolean;
    kind : OpKind;
    stream : Stream;
    version : Version;
    expected : Value;
    classify : Value;
    counter : Value;
    classify_source : Source;
    counter_source : Source;
  end;

var
  pipe : array [Edge] of Stage;

  -- SRAM contents and the read data on the macro outputs
  classify_words : array [Stream] of Value;
  counter_words : array [Stream] of Value;
  classify_read_data : Value;
  counter_read_data : Value;

  -- sequential model: the state each stream is left in by its newest op
  stream_state : array [Stream] of Value;

function Before(v : Version) : Version;
begin
  return (v + VERSIONS - 1) % VERSIONS;
end;

function Older(v : Value) : Value;
begin
  if v = COLLISION | v = ZERO then
    return v;
  endif;
  return Before(v);
end;

function SameStream(a : Stage; b : Stage) : boolean;
begin
  return a.valid & b.valid & a.stream = b.stream;
end;

-- Stream compares a cycle ahead of the select, newest first. A clear keeps
-- the state it read in its register, so a match on it selects the zero state.
-- The model leaves that register undefined, and reading it is an error.
function Select(op : Stage; base : Edge) : Source;
begin
  for c := 1 to FORWARD_DEPTH do
    if SameStream(op, pipe[base + c]) then
      if pipe[base + c].kind = OP_CLEAR then
        return ZERO_SOURCE;
      endif;
      return c;
    endif;
  endfor;
  return 0;
end;

function Forwarded(source : Source; base : Edge; read : Value; counters : boolean) : Value;
begin
  if source = 0 then
    return read;
  elsif source = ZERO_SOURCE then
    return ZERO;
  elsif counters then
    return pipe[base + source].counter;
  else
    return pipe[base + source].classify;
  endif;
end;

-- read and write of one address at one edge
function ClassifyCollision() : boolean;
begin
  return SameStream(pipe[CLASSIFY_READ_EDGE - 1], pipe[CLASSIFY_RESULT_EDGE]);
end;

function CounterCollision() : boolean;
begin
  return SameStream(pipe[COUNTER_READ_EDGE - 1], pipe[COUNTER_RESULT_EDGE]);
end;

procedure ClearStage(var s : Stage);
begin
  undefine s;
  s.valid := false;
end;

procedure Renumber(s : Stream);
begin
  stream_state[s] := Older(stream_state[s]);
  classify_words[s] := Older(classify_words[s]);
  counter_words[s] := Older(counter_words[s]);
  for e : Edge do
    if pipe[e].valid then
      if pipe[e].stream = s then
        if !isundefined(pipe[e].version) then
          pipe[e].version := Before(pipe[e].version);
        endif;
        if !isundefined(pipe[e].expected) then
          pipe[e].expected := Older(pipe[e].expected);
        endif;
        if !isundefined(pipe[e].classify) then
          pipe[e].classify := Older(pipe[e].classify);
        endif;
        if !isundefined(pipe[e].counter) then
          pipe[e].counter := Older(pipe[e].counter);
        endif;
      endif;
    endif;
  endfor;
  if pipe[CLASSIFY_READ_EDGE].valid & !isundefined(classify_read_data) then
    if pipe[CLASSIFY_READ_EDGE].stream = s then
      classify_read_data := Older(classify_read_data);
    endif;
  endif;
  if pipe[COUNTER_READ_EDGE].valid & !isundefined(counter_read_data) then
    if pipe[COUNTER_READ_EDGE].stream = s then
      counter_read_data := Older(counter_read_data);
    endif;
  endif;
end;

procedure Clock(arrival : Stage);
var
  input : Value;
  classify_result : Value;
  counter_result : Value;
  classify_select : Source;
  counter_select : Source;
  classify_read : Value;
  counter_read : Value;
begin
  -- classify stage
  undefine classify_result;
  alias op : pipe[CLASSIFY_RESULT_EDGE - 1] do
    if op.valid & op.kind = OP_RECORD then
      input := Forwarded(op.classify_source, CLASSIFY_RESULT_EDGE - 1, op.classify, false);
      assert input != COLLISION "classify stage used a read that met a write";
      assert input = op.expected "classify stage read a stale state word";
      classify_result := op.version;
    endif;
  endalias;

  -- counter stage
  undefine counter_result;
  alias op : pipe[COUNTER_RESULT_EDGE - 1] do
    if op.valid & op.kind = OP_RECORD then
      input := Forwarded(op.counter_source, COUNTER_RESULT_EDGE - 1, op.counter, true);
      assert input != COLLISION "counter stage used a read that met a write";
      assert input = op.expected "counter stage read a stale counter word";
      counter_result := op.version;
    endif;
  endalias;

  -- selects: the classify one a cycle ahead, the counter one a cycle after it
  undefine classify_select;
  if pipe[CLASSIFY_RESULT_EDGE - 2].valid then
    classify_select := Select(pipe[CLASSIFY_RESULT_EDGE - 2], CLASSIFY_RESULT_EDGE - 2);
  endif;
  undefine counter_select;
  if pipe[COUNTER_RESULT_EDGE - 2].valid then
    counter_select := pipe[COUNTER_RESULT_EDGE - 2].classify_source;
  endif;

  -- macro reads, sampled before the write of the same edge lands
  undefine classify_read;
  alias op : pipe[CLASSIFY_READ_EDGE - 1] do
    if op.valid then
      if ClassifyCollision() then
        classify_read := COLLISION;
      else
        classify_read := classify_words[op.stream];
      endif;
    endif;
  endalias;

  undefine counter_read;
  alias op : pipe[COUNTER_READ_EDGE - 1] do
    if op.valid then
      if CounterCollision() then
        counter_read := COLLISION;
      else
        counter_read := counter_words[op.stream];
      endif;
    endif;
  endalias;

  -- port B writes, a clear writing zero
  alias op : pipe[CLASSIFY_RESULT_EDGE] do
    if op.valid then
      assert classify_words[op.stream] = op.expected "state words written out of order";
      if op.kind = OP_CLEAR then
        classify_words[op.stream] := ZERO;
      else
        classify_words[op.stream] := op.classify;
      endif;
    endif;
  endalias;

  alias op : pipe[COUNTER_RESULT_EDGE] do
    if op.valid then
      assert counter_words[op.stream] = op.expected "counter words written out of order";
      if op.kind = OP_CLEAR then
        counter_words[op.stream] := ZERO;
      else
        counter_words[op.stream] := op.counter;
      endif;
    endif;
  endalias;

  -- every op moves one stage, its data with it
  for e := LAST_EDGE to OP_EDGE + 1 by -1 do
    pipe[e] := pipe[e - 1];
    if pipe[e].valid then
      if e = CLASSIFY_READ_EDGE + 1 then
        pipe[e].classify := classify_read_data;
      elsif e = CLASSIFY_RESULT_EDGE then
        undefine pipe[e].classify;
        if !isundefined(classify_result) then
          pipe[e].classify := classify_result;
        endif;
      elsif e >= CLASSIFY_RESULT_EDGE + FORWARD_DEPTH then
        undefine pipe[e].classify;
      endif;

      if e = COUNTER_READ_EDGE + 1 then
        pipe[e].counter := counter_read_data;
      elsif e = COUNTER_RESULT_EDGE then
        undefine pipe[e].counter;
        if !isundefined(counter_result) then
          pipe[e].counter := counter_result;
        endif;
      elsif e >= COUNTER_RESULT_EDGE + FORWARD_DEPTH then
        undefine pipe[e].counter;
      endif;

      if e = CLASSIFY_RESULT_EDGE - 1 then
        pipe[e].classify_source := classify_select;
      else
        undefine pipe[e].classify_source;
      endif;
      if e = COUNTER_RESULT_EDGE - 1 then
        pipe[e].counter_source := counter_select;
      else
        undefine pipe[e].counter_source;
      endif;

      if e > COUNTER_RESULT_EDGE then
        undefine pipe[e].version;
        undefine pipe[e].expected;
      endif;
      if e > LAST_COMPARED_EDGE then
        undefine pipe[e].kind;
      endif;
    endif;
  endfor;

  undefine classify_read_data;
  if !isundefined(classify_read) then
    classify_read_data := classify_read;
  endif;
  undefine counter_read_data;
  if !isundefined(counter_read) then
    counter_read_data := counter_read;
  endif;

  -- sequential model: number the new op and note the state it leaves
  pipe[OP_EDGE] := arrival;
  if arrival.valid then
    Renumber(arrival.stream);
    pipe[OP_EDGE].version := VERSIONS - 1;
    pipe[OP_EDGE].expected := stream_state[arrival.stream];
    if arrival.kind = OP_CLEAR then
      stream_state[arrival.stream] := ZERO;
    else
      stream_state[arrival.stream] := VERSIONS - 1;
    endif;
  endif;
end;

startstate "after the sweep"
  for e : Edge do
    ClearStage(pipe[e]);
  endfor;
  for s : Stream do
    classify_words[s] := ZERO;
    counter_words[s] := ZERO;
    stream_state[s] := ZERO;
  endfor;
  undefine classify_read_data;
  undefine counter_read_data;
endstartstate;

-- one edge per rule

ruleset kind : OpKind; stream : Stream do
  rule "op enters"
    true
  ==>
  var
    arrival : Stage;
  begin
    undefine arrival;
    arrival.valid := true;
    arrival.kind := kind;
    arrival.stream := stream;
    Clock(arrival);
  endrule;
endruleset;

rule "bubble"
  true
==>
var
  arrival : Stage;
begin
  ClearStage(arrival);
  Clock(arrival);
endrule;

-- ops in flight, numbered in order with none lost or repeated

function NumberedInOrder() : boolean;
var
  number : Version;
begin
  for s : Stream do
    number := VERSIONS - 1;
    for e : Edge do
      if pipe[e].valid & e <= COUNTER_RESULT_EDGE then
        if pipe[e].stream = s then
          if pipe[e].version != number then
            return false;
          endif;
          number := Before(number);
        endif;
      endif;
    endfor;
  endfor;
  return true;
end;

invariant "ops of a stream are numbered in pipeline order"
  NumberedInOrder();
