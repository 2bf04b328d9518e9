const
  UPDATE_LIMIT: 8;
  FIFO_DEPTH: 4;
  QUEUE_DEPTH: 2;
  CREDITS: 4;

type
  half_row: 0..1;
  count: 0..UPDATE_LIMIT;
  fifo_index: 0..FIFO_DEPTH - 1;
  queue_index: 0..QUEUE_DEPTH - 1;

  -- data is the bank word at stage 5 and the fused result from stage 6 on
  update: record
    row: half_row;
    seq: count;
    data: count;
  end;

var
  credits: 0..CREDITS;
  dispatch: update;
  credit_out: boolean;
  credit_in: boolean;

  fifo: array [fifo_index] of update;
  fifo_count: 0..FIFO_DEPTH;

  stage4: update;
  stage5: update;
  stage6: update;
  stage7: update;
  stage8: update;

  queue: array [queue_index] of update;
  queue_count: 0..QUEUE_DEPTH;
  bank: array [half_row] of count;

  op_valid: boolean;
  op_row: half_row;

  -- checker state
  remaining: count;
  sent: array [half_row] of count;
  issued: array [half_row] of count;
  written: array [half_row] of count;

function busy(u: update): boolean;
begin
  return !isundefined(u.row);
end;

function pipeline_empty(): boolean;
begin
  return !busy(stage4) & !busy(stage5) & !busy(stage6) & !busy(stage7) & !busy(stage8);
end;

function quiet(): boolean;
begin
  return !busy(dispatch) & fifo_count = 0 & pipeline_empty() & queue_count = 0 & !op_valid;
end;

procedure write_bank(u: update);
begin
  assert u.seq = written[u.row] + 1 "bank write out of order";
  assert u.data = u.seq "bank write from stale data";
  bank[u.row] := u.data;
  written[u.row] := u.seq;
end;

startstate "reset"
begin
  credits := CREDITS;
  undefine dispatch;
  credit_out := false;
  credit_in := false;
  for i: fifo_index do
    undefine fifo[i];
  end;
  fifo_count := 0;

  undefine stage4;
  undefine stage5;
  undefine stage6;
  undefine stage7;
  undefine stage8;

  for i: queue_index do
    undefine queue[i];
  end;
  queue_count := 0;
  for r: half_row do
    bank[r] := 0;
    sent[r] := 0;
    issued[r] := 0;
    written[r] := 0;
  end;

  op_valid := false;
  undefine op_row;
  remaining := UPDATE_LIMIT;
end;

-- send and op: 0 is idle, 1 and 2 name half-row 0 or 1
ruleset send: 0..2; op: 0..2 do
  rule "cycle"
    (send = 0 | (credits > 0 & remaining > 0))
    & (op = 0 | !op_valid | (pipeline_empty() & queue_count = 0))
  ==>
  var
    take_op: boolean;
    advance: boolean;
    load: boolean;
    queued: 0..QUEUE_DEPTH;
    old: count;
    next6: update;
    next5: update;
  begin
    queued := queue_count;

    -- op port
    take_op := op_valid & pipeline_empty() & queue_count = 0;
    cover take_op & fifo_count > 0 "op taken with updates held in the fifo";

    -- hazard stage
    advance := busy(stage4) & queue_count < QUEUE_DEPTH
               & !(busy(stage5) & stage5.row = stage4.row);
    load := (!busy(stage4) | advance) & fifo_count > 0 & !op_valid;
    cover busy(stage4) & busy(stage5) & stage5.row = stage4.row "back-to-back wait";
    cover busy(stage4) & queue_count = QUEUE_DEPTH "full write queue holds stage 4";

    -- forwarding select, newest source last
    undefine next6;
    if busy(stage5) then
      old := stage5.data;
      for i: queue_index do
        if i < queue_count then
          if queue[i].row = stage5.row then
            old := queue[i].data;
            cover true "forward from the write queue";
          end;
        end;
      end;
      if busy(stage8) & stage8.row = stage5.row then
        old := stage8.data;
        cover true "forward from stage 8";
      end;
      if busy(stage7) & stage7.row = stage5.row then
        old := stage7.data;
        cover true "forward from stage 7";
      end;
      assert old < UPDATE_LIMIT "counter range";
      next6 := stage5;
      next6.data := old + 1;
    end;

    -- bank read at the end of stage 4
    undefine next5;
    if advance then
      next5 := stage4;
      next5.data := bank[stage4.row];
    end;

    -- bank write, a read has priority
    if !advance & queue_count > 0 then
      write_bank(queue[0]);
      for i: queue_index do
        if i + 1 < QUEUE_DEPTH then
          queue[i] := queue[i + 1];
        end;
      end;
      undefine queue[QUEUE_DEPTH - 1];
      queue_count := queue_count - 1;
    end;
    if busy(stage8) then
      if !advance & queued = 0 then
        write_bank(stage8);
      else
        cover !advance "stage 8 queued behind an older write";
        assert queue_count < QUEUE_DEPTH "write queue overflow";
        queue[queue_count] := stage8;
        queue_count := queue_count + 1;
      end;
    end;

    -- op beat
    if take_op then
      assert bank[op_row] = issued[op_row] "op reads before an update is written";
      op_valid := false;
      undefine op_row;
    end;

    -- pipeline
    stage8 := stage7;
    stage7 := stage6;
    stage6 := next6;
    stage5 := next5;
    if load then
      stage4 := fifo[0];
      issued[stage4.row] := stage4.seq;
      for i: fifo_index do
        if i + 1 < FIFO_DEPTH then
          fifo[i] := fifo[i + 1];
        end;
      end;
      undefine fifo[FIFO_DEPTH - 1];
      fifo_count := fifo_count - 1;
    elsif advance then
      undefine stage4;
    end;

    -- input fifo
    if busy(dispatch) then
      assert fifo_count < FIFO_DEPTH "input fifo overflow";
      fifo[fifo_count] := dispatch;
      fifo_count := fifo_count + 1;
      cover fifo_count = FIFO_DEPTH "input fifo full";
    end;

    -- credit return through the slice and top registers
    if credit_in then
      credits := credits + 1;
    end;
    credit_in := credit_out;
    credit_out := load;

    -- crossbar output register
    undefine dispatch;
    if send > 0 then
      dispatch.row := send - 1;
      sent[send - 1] := sent[send - 1] + 1;
      dispatch.seq := sent[send - 1];
      credits := credits - 1;
      remaining := remaining - 1;
    end;

    if op > 0 then
      op_valid := true;
      op_row := op - 1;
    end;
  end;
end;

invariant "every update counted once"
  (remaining = 0 & quiet()) -> (bank[0] = sent[0] & bank[1] = sent[1]);

liveness "pipeline drains" quiet();
