-- Classification of one stream, with the host clear and both resets

const
  WINDOW : 4;
  RANGE : 16;
  HALF : 8;
  LIMIT : 20;
  BUDGET : 6;

  -- The core withholds the acknowledge of a command whose request fell while
  -- it ran. Set to false to see a late acknowledge answer a newer command.
  WITHHOLD_STALE_ACKNOWLEDGE : true;

type
  Sequence : 0..RANGE-1;
  Absolute : 0..LIMIT-1;
  Next : 0..LIMIT;
  Position : 0..WINDOW-1;
  Fill : 0..WINDOW;
  Count : 0..BUDGET;
  LossCount : 0..LIMIT;
  Class : enum { IN_ORDER, FIRST, DUPLICATE, REORDERED, LATE };
  OpKind : enum { OP_RECORD, OP_CLEAR };
  HostState : enum { HOST_IDLE, HOST_WAITING };
  EngineState : enum { ENGINE_IDLE, ENGINE_RUNNING, ENGINE_DONE };

var
  -- stream words, as the pipeline keeps them
  seen : boolean;
  expected : Sequence;
  fill : Fill;
  window : array [Position] of boolean;

  -- counters
  in_order : Count;
  duplicate : Count;
  reordered : Count;
  late : Count;
  loss : LossCount;

  -- arbiter output
  op_valid : boolean;
  op_kind : OpKind;
  op_sequence : Absolute;

  -- verdict to the capture block
  verdict_valid : boolean;
  verdict_class : Class;
  verdict_predicted : Class;

  -- command handshake
  request : boolean;
  acknowledge : boolean;
  host : HostState;
  engine : EngineState;
  abandoned : boolean;

  -- reference, on absolute sequence numbers
  reference_started : boolean;
  reference_first : Absolute;
  reference_next : Next;
  reference_accepted : array [Absolute] of boolean;
  reference_lost : LossCount;
  reference_clean : boolean;
  records : Count;
  arrived : Count;
  delivered : Count;

  -- command ownership
  request_taken : boolean;
  commands_owed : 0..2;
  executed_for_host : boolean;

-- stream and reference after a sweep or a clear

procedure ClearStream();
begin
  seen := false;
  expected := 0;
  fill := 0;
  for i : Position do
    window[i] := false;
  endfor;
  in_order := 0;
  duplicate := 0;
  reordered := 0;
  late := 0;
  loss := 0;

  reference_started := false;
  undefine reference_first;
  reference_next := 0;
  for s : Absolute do
    reference_accepted[s] := false;
  endfor;
  reference_lost := 0;
  reference_clean := true;
  records := 0;
  arrived := 0;
  delivered := 0;
end;

-- the rule of the specification, modulo RANGE

procedure Classify(sequence : Sequence; var result : Class; var lost : LossCount);
var
  ahead : 0..RANGE-1;
  behind : 0..RANGE-1;
  shift : 1..HALF;
  shifted : array [Position] of boolean;
begin
  lost := 0;

  if !seen then
    seen := true;
    expected := (sequence + 1) % RANGE;
    fill := 1;
    for i : Position do
      window[i] := (i = 0);
    endfor;
    result := FIRST;
    return;
  endif;

  ahead := (sequence - expected + RANGE) % RANGE;
  if ahead < HALF then
    shift := ahead + 1;
    for i : Position do
      if i < fill & i + shift >= WINDOW & !window[i] then
        lost := lost + 1;
      endif;
    endfor;
    if shift > WINDOW then
      lost := lost + shift - WINDOW;
    endif;

    for i : Position do
      if i = 0 then
        shifted[i] := true;
      elsif i < shift then
        shifted[i] := false;
      else
        shifted[i] := window[i - shift];
      endif;
    endfor;
    window := shifted;
    if fill + shift > WINDOW then
      fill := WINDOW;
    else
      fill := fill + shift;
    endif;
    expected := (sequence + 1) % RANGE;
    result := IN_ORDER;
    return;
  endif;

  behind := (expected - 1 - sequence + 2 * RANGE) % RANGE;
  if behind >= WINDOW then
    result := LATE;
  elsif window[behind] then
    result := DUPLICATE;
  else
    window[behind] := true;
    result := REORDERED;
  endif;
end;

-- the same rule on absolute numbers, with the set of accepted sequences

procedure Reference(sequence : Absolute; var result : Class);
var
  old_next : Next;
begin
  if !reference_started then
    reference_started := true;
    reference_first := sequence;
    reference_next := sequence + 1;
    reference_accepted[sequence] := true;
    result := FIRST;
    return;
  endif;

  if sequence >= reference_next & sequence - reference_next < HALF then
    old_next := reference_next;
    reference_next := sequence + 1;
    reference_accepted[sequence] := true;

    -- count what leaves the window unseen, then forget it
    for s : Absolute do
      if s + WINDOW < reference_next then
        if s + WINDOW >= old_next & !reference_accepted[s] &
           (isundefined(reference_first) | s >= reference_first) then
          reference_lost := reference_lost + 1;
        endif;
        reference_accepted[s] := false;
      endif;
    endfor;

    -- Everything that leaves from now on is due, so the first frame's
    -- number no longer matters and is dropped to merge states that differ
    -- only in it.
    if !isundefined(reference_first) then
      if reference_first + WINDOW <= reference_next then
        undefine reference_first;
      endif;
    endif;
    result := IN_ORDER;
  elsif sequence < reference_next & reference_next - sequence <= WINDOW then
    if reference_accepted[sequence] then
      result := DUPLICATE;
    else
      reference_accepted[sequence] := true;
      result := REORDERED;
    endif;
  else
    result := LATE;
  endif;
end;

startstate "after reset"
  ClearStream();
  undefine op_kind;
  undefine op_sequence;
  op_valid := false;
  verdict_valid := false;
  undefine verdict_class;
  undefine verdict_predicted;
  request := false;
  acknowledge := false;
  host := HOST_IDLE;
  engine := ENGINE_IDLE;
  abandoned := false;
  request_taken := false;
  commands_owed := 0;
  executed_for_host := false;
endstartstate;

-- records from the ports, in any order

ruleset sequence : Absolute do
  rule "record arrives"
    !op_valid & arrived < BUDGET &
    (!reference_started |
     (sequence + HALF >= reference_next & sequence <= reference_next + HALF))
  ==>
  begin
    op_valid := true;
    op_kind := OP_RECORD;
    op_sequence := sequence;
    arrived := arrived + 1;
  endrule;
endruleset;

-- host side of the handshake

rule "host writes a clear"
  host = HOST_IDLE & !request & !acknowledge
==>
begin
  request := true;
  host := HOST_WAITING;
  request_taken := false;
  commands_owed := commands_owed + 1;
  executed_for_host := false;
endrule;

rule "host sees the acknowledge"
  acknowledge & request
==>
begin
  assert host = HOST_WAITING "acknowledge without a request";
  assert executed_for_host "acknowledge for a command that did not run";
  request := false;
  host := HOST_IDLE;
  executed_for_host := false;
endrule;

-- core side of the handshake

rule "engine takes the request"
  request & !acknowledge & engine = ENGINE_IDLE & !op_valid
==>
begin
  op_valid := true;
  op_kind := OP_CLEAR;
  undefine op_sequence;
  engine := ENGINE_RUNNING;
  request_taken := true;
endrule;

rule "engine drops the acknowledge"
  !request & acknowledge
==>
begin
  assert engine = ENGINE_DONE "acknowledge high with no command";
  acknowledge := false;
  engine := ENGINE_IDLE;
endrule;

-- classify pipeline, one op at a time

rule "classify"
  op_valid & !verdict_valid
==>
var
  result : Class;
  predicted : Class;
  lost : LossCount;
  was_next : Next;
begin
  if op_kind = OP_RECORD then
    if !reference_started then
      assert !seen "stream state survived a clear";
    endif;
    was_next := reference_next;
    Reference(op_sequence, predicted);
    Classify(op_sequence % RANGE, result, lost);
    if predicted = FIRST then
      assert result = FIRST "first record after a clear is not FIRST";
    endif;

    switch result
      case IN_ORDER, FIRST: in_order := in_order + 1;
      case DUPLICATE: duplicate := duplicate + 1;
      case REORDERED: reordered := reordered + 1;
      case LATE: late := late + 1;
    endswitch;
    loss := loss + lost;

    if predicted != FIRST & op_sequence != was_next then
      reference_clean := false;
    endif;
    records := records + 1;

    verdict_valid := true;
    verdict_class := result;
    verdict_predicted := predicted;
  else
    if engine != ENGINE_RUNNING then
      error "clear with no command taken";
    endif;
    assert commands_owed > 0 "clear that nobody requested";
    commands_owed := commands_owed - 1;

    ClearStream();

    if abandoned & WITHHOLD_STALE_ACKNOWLEDGE then
      engine := ENGINE_IDLE;
    else
      if host = HOST_WAITING & request_taken then
        executed_for_host := true;
      endif;
      acknowledge := true;
      engine := ENGINE_DONE;
    endif;
    abandoned := false;
  endif;

  op_valid := false;
  undefine op_kind;
  undefine op_sequence;
endrule;

rule "capture samples the verdict"
  verdict_valid
==>
begin
  assert verdict_class = verdict_predicted "verdict differs from the reference";
  delivered := delivered + 1;
  verdict_valid := false;
  undefine verdict_class;
  undefine verdict_predicted;
endrule;

-- resets of one domain alone

rule "AXI reset"
  true
==>
begin
  -- The request stays low for two axi_clk cycles after the reset, so the
  -- core always sees it fall.
  if engine = ENGINE_RUNNING then
    abandoned := true;
  endif;
  if request & !request_taken then
    commands_owed := commands_owed - 1;
  endif;
  request_taken := false;
  request := false;
  host := HOST_IDLE;
  executed_for_host := false;
endrule;

rule "core reset and sweep"
  true
==>
begin
  ClearStream();
  op_valid := false;
  undefine op_kind;
  undefine op_sequence;
  verdict_valid := false;
  undefine verdict_class;
  undefine verdict_predicted;
  acknowledge := false;
  engine := ENGINE_IDLE;
  abandoned := false;
  request_taken := false;
  commands_owed := (request ? 1 : 0);
endrule;

-- properties

invariant "expected sequence agrees with the reference"
  reference_started -> (seen & expected = reference_next % RANGE);

invariant "loss counts only due sequences that left the window unseen"
  loss = reference_lost;

invariant "a clean stream counts no loss"
  reference_clean -> loss = 0;

invariant "counters add up to the records since the clear"
  in_order + duplicate + reordered + late = records;

invariant "every record is classified exactly once"
  arrived = records + (op_valid ? (op_kind = OP_RECORD ? 1 : 0) : 0);

invariant "every classified record leaves one verdict"
  records = delivered + (verdict_valid ? 1 : 0);

invariant "fill count covers the first frame"
  seen -> fill >= 1;
