-- Host command entry into the classify and byte pipelines, cycle by cycle

const
  -- The command enters both pipelines in one cycle in which no FIFO has an
  -- entry or an arrival. Set to false to let each pipeline take it in its own
  -- idle cycle, and see the bytes of a frame counted after a clear land
  -- before it.
  JOINT_ENTRY : true;

  FIFO_DEPTH : 2;

  -- Frames of the watched stream at the port or in its two FIFOs. A frame
  -- leaves the model once it is both classified and added.
  FRAMES : 3;

  -- clears the host writes in one run
  CLEARS : 3;

type
  FrameId : 0..FRAMES-1;
  Epoch : 0..CLEARS;
  Slot : 0..FIFO_DEPTH-1;
  Fill : 0..FIFO_DEPTH;

  -- An epoch counts the clears that a pipeline has taken, so the same number
  -- on both sides means the same interval between two clears.
  Frame : record
    used : boolean;
    classified : boolean;
    counted_in : Epoch;
    ended : boolean;
    ended_in : Epoch;
    added : boolean;
    bytes_in : Epoch;
  end;

var
  frames : array [FrameId] of Frame;

  -- the watched port: a frame whose record is out and whose last beat is not
  open_frame : boolean;
  open_id : FrameId;

  record_fifo : array [Slot] of FrameId;
  record_fill : Fill;
  end_fifo : array [Slot] of FrameId;
  end_fill : Fill;

  classify_epoch : Epoch;
  byte_epoch : Epoch;
  classify_pending : boolean;
  byte_pending : boolean;
  clears_written : 0..CLEARS;

function FreeFrame() : FrameId;
begin
  for id : FrameId do
    if !frames[id].used then
      return id;
    endif;
  endfor;
  error "no free frame slot";
  return 0;
end;

function HasFreeFrame() : boolean;
begin
  for id : FrameId do
    if !frames[id].used then
      return true;
    endif;
  endfor;
  return false;
end;

procedure Retire(id : FrameId);
begin
  if frames[id].classified & frames[id].added then
    undefine frames[id];
    frames[id].used := false;
    frames[id].classified := false;
    frames[id].ended := false;
    frames[id].added := false;
  endif;
end;

-- The bytes of a frame must never land before a clear that comes before its
-- count, and a frame whose last beat had arrived when a clear entered must
-- have its bytes before that clear.
procedure CheckSplit(id : FrameId);
begin
  if frames[id].classified & frames[id].added then
    assert frames[id].bytes_in >= frames[id].counted_in
      "bytes of a frame counted after a clear were added before it";
  endif;
  if frames[id].added then
    assert frames[id].bytes_in = frames[id].ended_in
      "bytes of a frame moved across a clear that entered after its last beat";
  endif;
end;

startstate
  for id : FrameId do
    undefine frames[id];
    frames[id].used := false;
    frames[id].classified := false;
    frames[id].ended := false;
    frames[id].added := false;
  endfor;
  open_frame := false;
  undefine open_id;
  undefine record_fifo;
  undefine end_fifo;
  record_fill := 0;
  end_fill := 0;
  classify_epoch := 0;
  byte_epoch := 0;
  classify_pending := false;
  byte_pending := false;
  clears_written := 0;
end;

-- One clock cycle. The other three ports are reduced to whether they offer a
-- record or a frame end in this cycle, and the round robin to a free choice
-- when the watched port competes with them.
ruleset start : boolean; finish : boolean; other_record : boolean; other_end : boolean;
        ours_first_record : boolean; ours_first_end : boolean; write_clear : boolean do
rule "cycle"
  (!start | (!open_frame & HasFreeFrame() & record_fill < FIFO_DEPTH)) &
  (!finish | ((open_frame | start) & end_fill < FIFO_DEPTH)) &
  (!write_clear | (!classify_pending & !byte_pending & clears_written < CLEARS))
==>
var
  id : FrameId;
  classify_idle : boolean;
  byte_idle : boolean;
begin
  -- the watched port: a record, then in this cycle or later the last beat
  if start then
    id := FreeFrame();
    frames[id].used := true;
    record_fifo[record_fill] := id;
    record_fill := record_fill + 1;
    open_id := id;
    open_frame := true;
  endif;
  if finish then
    frames[open_id].ended := true;
    frames[open_id].ended_in := byte_epoch;
    end_fifo[end_fill] := open_id;
    end_fill := end_fill + 1;
    open_frame := false;
    undefine open_id;
  endif;

  classify_idle := record_fill = 0 & !other_record;
  byte_idle := end_fill = 0 & !other_end;

  -- merge arbiter
  if record_fill > 0 & (!other_record | ours_first_record) then
    id := record_fifo[0];
    for slot : Slot do
      if slot + 1 < record_fill then
        record_fifo[slot] := record_fifo[slot + 1];
      endif;
    endfor;
    record_fill := record_fill - 1;
    undefine record_fifo[record_fill];
    frames[id].classified := true;
    frames[id].counted_in := classify_epoch;
    CheckSplit(id);
    Retire(id);
  endif;

  -- byte arbiter
  if end_fill > 0 & (!other_end | ours_first_end) then
    id := end_fifo[0];
    for slot : Slot do
      if slot + 1 < end_fill then
        end_fifo[slot] := end_fifo[slot + 1];
      endif;
    endfor;
    end_fill := end_fill - 1;
    undefine end_fifo[end_fill];
    frames[id].added := true;
    frames[id].bytes_in := byte_epoch;
    CheckSplit(id);
    Retire(id);
  endif;

  -- command entry
  if JOINT_ENTRY then
    if classify_pending & classify_idle & byte_idle then
      classify_epoch := classify_epoch + 1;
      byte_epoch := byte_epoch + 1;
      classify_pending := false;
      byte_pending := false;
    endif;
  else
    if classify_pending & classify_idle then
      classify_epoch := classify_epoch + 1;
      classify_pending := false;
    endif;
    if byte_pending & byte_idle then
      byte_epoch := byte_epoch + 1;
      byte_pending := false;
    endif;
  endif;

  -- host
  if write_clear then
    classify_pending := true;
    byte_pending := true;
    clears_written := clears_written + 1;
  endif;
end;
endruleset;

invariant "both pipelines have taken the same clears once neither waits"
  (classify_pending | byte_pending) | classify_epoch = byte_epoch;
