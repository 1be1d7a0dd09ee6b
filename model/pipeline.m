-- Core pipeline model

const
  -- Sizes
  CIDS: 2;
  DEPTH: 2;
  OVERFLOW: 1;
  COUNT_MAX: 2;

  -- Bypasses, and the valid-bit priority that the clear bypass needs
  TAIL_BYPASS: true;
  INSERT_BYPASS: true;
  CLEAR_BYPASS: true;
  HIST_BYPASS: true;
  INSERT_OVER_CLEAR: true;

type
  cid_t: 0..CIDS-1;
  slot_t: 0..DEPTH-1;
  class_t: 0..1;
  bin_t: 0..1;
  count_t: 0..COUNT_MAX;
  way_t: 0..1;
  place_t: 0..OVERFLOW+1;
  choice_t: 0..OVERFLOW+2;
  source_t: enum { IDLE, SQE, CQE };
  kind_t: enum { SUBMISSION, COMPLETION };

  word_t: record
    cid: cid_t;
    class: class_t;
  end;

  place_mask_t: array [place_t] of boolean;

  event_t: record
    valid: boolean;
    kind: kind_t;
    cid: cid_t;
    class: class_t;
    slot: slot_t;
    phase: boolean;
    bin: bin_t;

    -- Carried between stages
    next_tail: slot_t;
    next_phase: boolean;
    place: choice_t;
    read_data: array [way_t] of word_t;
    completed: boolean;

    -- In-order results
    expect_place: choice_t;
    expect_tail_error: boolean;
    expect_phase_error: boolean;
    expect_hits: place_mask_t;
    expect_class: class_t;
  end;

var
  -- Pipeline registers of cycles 3 to 6
  check_stage: event_t;
  select_stage: event_t;
  record_stage: event_t;
  port_valid: boolean;

  -- Queue context flops
  tail: slot_t;
  phase: boolean;

  -- Command table
  valid: place_mask_t;
  macro: array [way_t] of word_t;
  overflow: array [place_t] of word_t;

  -- Histogram word, read data and pending sum
  histogram: array [bin_t] of count_t;
  read_pending: boolean;
  read_bin: bin_t;
  read_data: array [bin_t] of count_t;
  sum_pending: boolean;
  sum_bin: bin_t;
  sum: count_t;

  -- In-order reference
  reference_tail: slot_t;
  reference_phase: boolean;
  reference_valid: place_mask_t;
  reference_word: array [place_t] of word_t;
  retired_count: array [bin_t] of count_t;

function saturate(count: count_t): count_t;
begin
  if count = COUNT_MAX then
    return COUNT_MAX;
  else
    return count + 1;
  end;
end;

function next_slot(slot: slot_t): slot_t;
begin
  return (slot + 1) % DEPTH;
end;

-- Places 0 and 1 are the ways, the rest the overflow store
function stored_word(place: place_t): word_t;
begin
  if place < 2 then
    return macro[place];
  else
    return overflow[place];
  end;
end;

function table_agrees(): boolean;
var
  word: word_t;
begin
  for place: place_t do
    if valid[place] != reference_valid[place] then
      return false;
    end;
    if valid[place] then
      word := stored_word(place);
      if word.cid != reference_word[place].cid | word.class != reference_word[place].class then
        return false;
      end;
    end;
  end;
  return true;
end;

function first_free(free: place_mask_t): choice_t;
begin
  for place: place_t do
    if free[place] then
      return place;
    end;
  end;
  return OVERFLOW + 2;
end;

-- The overflow store ranks above way 1 and way 1 above way 0. The stand-in for
-- the timestamp compare is enough here, because both sides use it.
function winner(hits: place_mask_t): place_t;
var
  best: place_t;
begin
  best := 0;
  for place: place_t do
    if hits[place] then
      best := place;
    end;
  end;
  return best;
end;

function any_hit(hits: place_mask_t): boolean;
begin
  return exists place: place_t do hits[place] end;
end;

procedure empty(var event: event_t);
begin
  undefine event;
  event.valid := false;
end;

procedure reference_step(var event: event_t);
var
  free: place_mask_t;
  choice: choice_t;
  hits: place_mask_t;
begin
  -- Insert in the first free place
  if event.kind = SUBMISSION then
    for place: place_t do
      free[place] := !reference_valid[place];
    end;
    choice := first_free(free);
    event.expect_place := choice;
    if choice <= OVERFLOW + 1 then
      reference_valid[choice] := true;
      reference_word[choice].cid := event.cid;
      reference_word[choice].class := event.class;
    end;
    return;
  end;

  -- Check and advance the tail and phase
  event.expect_tail_error := event.slot != reference_tail;
  event.expect_phase_error := event.phase != reference_phase;
  reference_tail := next_slot(event.slot);
  if reference_tail = 0 then
    reference_phase := !reference_phase;
  end;

  -- Look up and clear every hit
  for place: place_t do
    hits[place] := reference_valid[place] & reference_word[place].cid = event.cid;
  end;
  event.expect_hits := hits;
  if any_hit(hits) then
    event.expect_class := reference_word[winner(hits)].class;
  end;
  for place: place_t do
    if hits[place] then
      reference_valid[place] := false;
      undefine reference_word[place];
    end;
  end;
end;

startstate "after core reset"
begin
  empty(check_stage);
  empty(select_stage);
  empty(record_stage);
  port_valid := false;

  tail := 0;
  phase := true;
  undefine macro;
  undefine overflow;
  for place: place_t do
    valid[place] := false;
  end;

  for bin: bin_t do
    histogram[bin] := 0;
    retired_count[bin] := 0;
  end;
  read_pending := false;
  undefine read_bin;
  undefine read_data;
  sum_pending := false;
  undefine sum_bin;
  undefine sum;

  reference_tail := 0;
  reference_phase := true;
  reference_valid := valid;
  undefine reference_word;
end;

ruleset source: source_t; cid: cid_t; value: 0..1; ready: boolean do
  rule "core clock"
    source != IDLE | (cid = 0 & value = 0)
  ==>
  var
    advance: boolean;
    incoming: event_t;
    hits: place_mask_t;
    cleared: place_mask_t;
    filled: place_mask_t;
    free: place_mask_t;
    choice: choice_t;
    word: word_t;
    base: count_t;
    write_count: count_t;
    next_read_pending: boolean;
    next_read_bin: bin_t;
    next_read_data: array [bin_t] of count_t;
  begin
    advance := !port_valid | ready;
    cover "trace port stalled" !advance & record_stage.valid;
    for place: place_t do
      cleared[place] := false;
      filled[place] := false;
    end;

    -- Add one to the bin read last cycle, which never stalls
    if read_pending then
      base := read_data[read_bin];
      if HIST_BYPASS & sum_pending & sum_bin = read_bin then
        base := sum;
        cover "pending sum forwarded to a repeated bin" true;
      end;
      write_count := saturate(base);
      assert write_count = retired_count[read_bin] "histogram bin lost an update";
    end;

    -- Read the bin of a completed record leaving the pipeline
    next_read_pending := advance & record_stage.valid & record_stage.completed;
    if next_read_pending then
      next_read_bin := record_stage.bin;
      next_read_data := histogram;
      retired_count[record_stage.bin] := saturate(retired_count[record_stage.bin]);
    end;

    -- Write the histogram and keep the sum for one cycle
    if read_pending then
      histogram[read_bin] := write_count;
      sum_pending := true;
      sum_bin := read_bin;
      sum := write_count;
    else
      sum_pending := false;
      undefine sum_bin;
      undefine sum;
    end;
    read_pending := next_read_pending;
    if next_read_pending then
      read_bin := next_read_bin;
      read_data := next_read_data;
    else
      undefine read_bin;
      undefine read_data;
    end;

    if advance then
      -- Compare the keys of a completion and pick the winner
      if select_stage.valid & select_stage.kind = COMPLETION then
        for place: place_t do
          if place < 2 then
            hits[place] := valid[place]
              & !isundefined(select_stage.read_data[place].cid)
              & select_stage.read_data[place].cid = select_stage.cid;
          else
            hits[place] := valid[place] & overflow[place].cid = select_stage.cid;
          end;
        end;
        assert hits = select_stage.expect_hits "lookup differs from the in-order result";
        cover "double hit" exists place: place_t do
            exists other: place_t do place < other & hits[place] & hits[other] end
          end;
        select_stage.completed := any_hit(hits);
        if select_stage.completed then
          if winner(hits) < 2 then
            word := select_stage.read_data[winner(hits)];
          else
            word := overflow[winner(hits)];
          end;
          assert word.class = select_stage.expect_class "record names another entry than in order";
        end;
        cleared := hits;
      end;

      -- Check the tail and phase of a completion and read both ways
      if check_stage.valid & check_stage.kind = COMPLETION then
        assert (check_stage.slot != tail) = check_stage.expect_tail_error
          & (check_stage.phase != phase) = check_stage.expect_phase_error
          "tail or phase check differs from the in-order result";
        cover "back-to-back completions of one queue"
          select_stage.valid & select_stage.kind = COMPLETION;
        check_stage.next_tail := next_slot(check_stage.slot);
        check_stage.next_phase := phase;
        if check_stage.next_tail = 0 then
          check_stage.next_phase := !phase;
        end;
        check_stage.read_data := macro;
      end;

      -- Pick the way of an insert
      if check_stage.valid & check_stage.kind = SUBMISSION then
        for place: place_t do
          free[place] := !valid[place] | (CLEAR_BYPASS & cleared[place]);
        end;
        choice := first_free(free);
        assert choice = check_stage.expect_place "insert place differs from the in-order result";
        cover "freed entry taken by the next insert"
          choice <= OVERFLOW + 1 & cleared[choice];
        cover "insert failure" choice > OVERFLOW + 1;
        cover "insert looked up in the next cycle"
          choice <= OVERFLOW + 1 & source = CQE & cid = check_stage.cid;
        check_stage.place := choice;
      end;

      -- Write the queue context flops
      if TAIL_BYPASS & check_stage.valid & check_stage.kind = COMPLETION then
        tail := check_stage.next_tail;
        phase := check_stage.next_phase;
      end;
      if !TAIL_BYPASS & select_stage.valid & select_stage.kind = COMPLETION then
        tail := select_stage.next_tail;
        phase := select_stage.next_phase;
      end;

      -- Write the table
      if check_stage.valid & check_stage.kind = SUBMISSION
         & check_stage.place <= OVERFLOW + 1 then
        word.cid := check_stage.cid;
        word.class := check_stage.class;
        if check_stage.place >= 2 then
          overflow[check_stage.place] := word;
        elsif INSERT_BYPASS then
          macro[check_stage.place] := word;
        end;
        filled[check_stage.place] := true;
      end;

      -- Without the bypass the way select is registered and the macro is
      -- written one cycle later, in the cycle that the next lookup reads it.
      if !INSERT_BYPASS & select_stage.valid & select_stage.kind = SUBMISSION
         & select_stage.place < 2 then
        word.cid := select_stage.cid;
        word.class := select_stage.class;
        macro[select_stage.place] := word;
      end;

      for place: place_t do
        if INSERT_OVER_CLEAR then
          valid[place] := (valid[place] & !cleared[place]) | filled[place];
        else
          valid[place] := !cleared[place] & (valid[place] | filled[place]);
        end;
        if !valid[place] then
          if place < 2 then
            undefine macro[place];
          else
            undefine overflow[place];
          end;
        end;
      end;

      -- Move every stage on
      port_valid := record_stage.valid & record_stage.kind = COMPLETION;

      record_stage := select_stage;
      if record_stage.valid & record_stage.kind = COMPLETION then
        if !record_stage.completed then
          undefine record_stage.bin;
        end;
        undefine record_stage.cid;
        undefine record_stage.next_tail;
        undefine record_stage.next_phase;
        undefine record_stage.read_data;
        undefine record_stage.expect_hits;
        undefine record_stage.expect_class;
      else
        empty(record_stage);
      end;

      select_stage := check_stage;
      if select_stage.valid then
        undefine select_stage.slot;
        undefine select_stage.phase;
        undefine select_stage.expect_tail_error;
        undefine select_stage.expect_phase_error;
        undefine select_stage.expect_place;
        if select_stage.kind = COMPLETION & TAIL_BYPASS then
          undefine select_stage.next_tail;
          undefine select_stage.next_phase;
        end;
        if select_stage.kind = SUBMISSION & (INSERT_BYPASS | select_stage.place >= 2) then
          empty(select_stage);
        end;
      end;

      -- Take the next decoded event
      undefine incoming;
      incoming.valid := source != IDLE;
      if source = SQE then
        incoming.kind := SUBMISSION;
        incoming.cid := cid;
        incoming.class := value;
        reference_step(incoming);
      elsif source = CQE then
        incoming.kind := COMPLETION;
        incoming.cid := cid;
        incoming.bin := value;
        incoming.slot := reference_tail;
        incoming.phase := reference_phase;
        reference_step(incoming);
      end;
      check_stage := incoming;
    end;
  end;
end;

invariant "the table matches the in-order table when the pipeline is empty"
  check_stage.valid | select_stage.valid | table_agrees();
