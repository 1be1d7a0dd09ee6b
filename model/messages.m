-- Queue tracking message model

const
  -- Sizes
  DEPTH: 3;
  CIDS: 2;
  OVERFLOW: 1;
  LOSSES: 2;

  -- Core rules under check
  PHASE_FROM_ENTRY: true;
  LINK_RESET_CLEARS: true;
  CLEAR_EVERY_HIT: true;

type
  slot_t: 0..DEPTH-1;
  cid_t: 0..CIDS-1;
  way_t: 0..1;
  overflow_t: 0..OVERFLOW-1;
  place_t: 0..OVERFLOW+1;
  count_t: 0..OVERFLOW+2;
  loss_t: 0..LOSSES;
  fate_t: enum { SEEN, LOST, TWICE };

  cq_entry_t: record
    phase: boolean;
    cid: cid_t;
    sq_head: slot_t;
  end;

  table_entry_t: record
    valid: boolean;
    cid: cid_t;

    -- Checker only
    stale: boolean;
    before_reset: boolean;
  end;

var
  -- Host
  host_busy: array [cid_t] of boolean;
  host_sq_tail: slot_t;
  host_sq_head: slot_t;
  host_sq_rung: slot_t;
  host_cq_head: slot_t;
  host_cq_phase: boolean;
  host_cq_rung: slot_t;
  sq: array [slot_t] of cid_t;
  cq: array [slot_t] of cq_entry_t;

  -- Device
  device_busy: array [cid_t] of boolean;
  device_sq_tail: slot_t;
  device_sq_head: slot_t;
  device_cq_tail: slot_t;
  device_cq_head: slot_t;
  device_cq_phase: boolean;

  -- Tracer core
  tracing: boolean;
  link_down: boolean;
  expected_tail: slot_t;
  expected_phase: boolean;

  -- Both identifiers fall in one set of each way, as CIDs 0000h and 0101h of
  -- one queue do under the design's hashes
  way_entry: array [way_t] of table_entry_t;
  overflow_entry: array [overflow_t] of table_entry_t;

  -- Checker
  losses: loss_t;
  link_reset_done: boolean;
  cq_missed: boolean;
  replayed: array [cid_t] of boolean;

function next_slot(slot: slot_t): slot_t;
begin
  return (slot + 1) % DEPTH;
end;

-- Places 0 and 1 are the two ways, the rest the overflow store
function entry_at(place: place_t): table_entry_t;
begin
  if place < 2 then
    return way_entry[place];
  else
    return overflow_entry[place - 2];
  end;
end;

procedure clear_at(place: place_t);
begin
  if place < 2 then
    undefine way_entry[place];
    way_entry[place].valid := false;
  else
    undefine overflow_entry[place - 2];
    overflow_entry[place - 2].valid := false;
  end;
end;

function matches(place: place_t; cid: cid_t): boolean;
var
  entry: table_entry_t;
begin
  entry := entry_at(place);
  return entry.valid & entry.cid = cid;
end;

function live_entries(cid: cid_t): count_t;
var
  count: count_t;
  entry: table_entry_t;
begin
  count := 0;
  for place: place_t do
    entry := entry_at(place);
    if entry.valid & entry.cid = cid & !entry.stale & !entry.before_reset then
      count := count + 1;
    end;
  end;
  return count;
end;

-- Lower is younger. Entries from before a link reset carry the larger raw
-- timestamp, because the link timestamp restarts at 0.
function age_rank(entry: table_entry_t): 0..2;
begin
  if entry.before_reset then
    return 0;
  elsif !entry.stale then
    return 1;
  else
    return 2;
  end;
end;

procedure fill(var entry: table_entry_t; cid: cid_t);
begin
  entry.valid := true;
  entry.cid := cid;
  entry.stale := false;
  entry.before_reset := false;
end;

procedure insert(cid: cid_t);
begin
  -- Take way 0, then way 1, then the overflow store
  for way: way_t do
    if !way_entry[way].valid then
      fill(way_entry[way], cid);
      return;
    end;
  end;
  for index: overflow_t do
    if !overflow_entry[index].valid then
      fill(overflow_entry[index], cid);
      return;
    end;
  end;

  -- Count an insert failure
  cover "insert failure" true;
end;

procedure complete(slot: slot_t; phase: boolean; cid: cid_t);
var
  tail_error: boolean;
  phase_error: boolean;
  hits: count_t;
  live: boolean;
  winner: place_t;
  second: place_t;
  found: boolean;
  found_second: boolean;
  entry: table_entry_t;
begin
  -- Check slot and phase
  tail_error := slot != expected_tail;
  phase_error := phase != expected_phase;
  assert cq_missed | !(tail_error | phase_error)
    "completion entry flagged although no event of its queue was missed";
  cover "tail error" tail_error;
  cover "phase error" phase_error;

  -- Advance the expected tail and phase
  if PHASE_FROM_ENTRY then
    expected_phase := phase;
  end;
  if slot = DEPTH - 1 then
    expected_tail := 0;
    expected_phase := !expected_phase;
    cover "phase wrap" true;
  else
    expected_tail := slot + 1;
  end;
  cq_missed := false;

  -- Look up both ways and the overflow store
  hits := 0;
  live := false;
  found := false;
  for place: place_t do
    if matches(place, cid) then
      hits := hits + 1;
      entry := entry_at(place);
      if !entry.stale & !entry.before_reset then
        live := true;
      end;
      if !found then
        winner := place;
        found := true;
      elsif age_rank(entry) < age_rank(entry_at(winner)) then
        winner := place;
      end;
    end;
  end;

  if hits = 0 then
    -- Send an untracked record
    cover "untracked completion" true;
  else
    -- Send the youngest entry
    entry := entry_at(winner);
    assert !entry.before_reset
      "completed record measures its latency across a link reset";
    assert !live | !entry.stale
      "record names an older command than the one completed";
    cover "stale entry named for an untracked command" !live;
    cover "double hit" hits = 2;
    cover "triple hit" hits > 2;

    -- Clear the entries that the rule clears
    if CLEAR_EVERY_HIT then
      for place: place_t do
        if matches(place, cid) then
          clear_at(place);
        end;
      end;
    else
      found_second := false;
      for place: place_t do
        if place != winner & matches(place, cid) then
          if !found_second then
            second := place;
            found_second := true;
          elsif age_rank(entry_at(place)) < age_rank(entry_at(second)) then
            second := place;
          end;
        end;
      end;
      clear_at(winner);
      if found_second then
        clear_at(second);
      end;
    end;
  end;

  -- Check that the completed command owns nothing
  for place: place_t do
    assert !matches(place, cid) "entry of a completed command left in the table";
  end;
end;

-- An event reaches the core unless tracing is off or the link side is in reset
function delivered(): boolean;
begin
  return tracing & !link_down;
end;

procedure deliver_sqe(cid: cid_t; fate: fate_t);
begin
  if delivered() then
    if fate = LOST then
      losses := losses + 1;
    else
      insert(cid);
    end;
    if fate = TWICE then
      losses := losses + 1;
      replayed[cid] := true;
      insert(cid);
    end;
  end;
end;

procedure deliver_cqe(slot: slot_t; phase: boolean; cid: cid_t; fate: fate_t);
begin
  if !delivered() then
    cq_missed := true;
  elsif fate = LOST then
    losses := losses + 1;
    cq_missed := true;
  else
    complete(slot, phase, cid);
    if fate = TWICE then
      losses := losses + 1;
      cq_missed := true;
      cover "completion entry replayed" true;
      complete(slot, phase, cid);
    end;
  end;
end;

procedure clear_table();
begin
  for way: way_t do
    undefine way_entry[way];
    way_entry[way].valid := false;
  end;
  for index: overflow_t do
    undefine overflow_entry[index];
    overflow_entry[index].valid := false;
  end;
end;

startstate "idle queue pair"
begin
  for cid: cid_t do
    host_busy[cid] := false;
    device_busy[cid] := false;
    replayed[cid] := false;
  end;
  host_sq_tail := 0;
  host_sq_head := 0;
  host_sq_rung := 0;
  host_cq_head := 0;
  host_cq_phase := true;
  host_cq_rung := 0;
  undefine sq;
  for slot: slot_t do
    undefine cq[slot];
    cq[slot].phase := false;
  end;

  device_sq_tail := 0;
  device_sq_head := 0;
  device_cq_tail := 0;
  device_cq_head := 0;
  device_cq_phase := true;

  tracing := false;
  link_down := false;
  undefine expected_tail;
  undefine expected_phase;
  clear_table();

  losses := 0;
  link_reset_done := false;
  cq_missed := false;
end;

-- Host

ruleset cid: cid_t do
  rule "host writes a submission entry"
    !host_busy[cid] & next_slot(host_sq_tail) != host_sq_head
  ==>
  begin
    host_busy[cid] := true;
    sq[host_sq_tail] := cid;
    host_sq_tail := next_slot(host_sq_tail);

    -- Mark older entries of this identifier stale
    for way: way_t do
      if way_entry[way].valid & way_entry[way].cid = cid then
        way_entry[way].stale := true;
      end;
    end;
    for index: overflow_t do
      if overflow_entry[index].valid & overflow_entry[index].cid = cid then
        overflow_entry[index].stale := true;
      end;
    end;
    replayed[cid] := false;
  end;
end;

rule "host rings the submission tail doorbell"
  host_sq_rung != host_sq_tail
==>
begin
  host_sq_rung := host_sq_tail;
  device_sq_tail := host_sq_tail;
end;

rule "host takes a completion entry"
  cq[host_cq_head].phase = host_cq_phase
==>
var
  cid: cid_t;
begin
  cid := cq[host_cq_head].cid;
  assert host_busy[cid] "completion for a command that the host did not issue";
  host_busy[cid] := false;
  host_sq_head := cq[host_cq_head].sq_head;
  undefine cq[host_cq_head].cid;
  undefine cq[host_cq_head].sq_head;
  host_cq_head := next_slot(host_cq_head);
  if host_cq_head = 0 then
    host_cq_phase := !host_cq_phase;
  end;
end;

rule "host rings the completion head doorbell"
  host_cq_rung != host_cq_head
==>
begin
  host_cq_rung := host_cq_head;
  device_cq_head := host_cq_head;
end;

-- Device

ruleset fate: fate_t do
  rule "device fetches a submission entry"
    device_sq_head != device_sq_tail
    & (fate = SEEN | (delivered() & losses < LOSSES))
  ==>
  var
    cid: cid_t;
  begin
    assert !isundefined(sq[device_sq_head]) "fetch of an empty submission slot";
    cid := sq[device_sq_head];
    assert !device_busy[cid] "command identifier reused while its command is active";
    device_busy[cid] := true;
    undefine sq[device_sq_head];
    device_sq_head := next_slot(device_sq_head);
    deliver_sqe(cid, fate);
  end;
end;

ruleset cid: cid_t; fate: fate_t do
  rule "device writes a completion entry"
    device_busy[cid] & next_slot(device_cq_tail) != device_cq_head
    & (fate = SEEN | (delivered() & losses < LOSSES))
  ==>
  var
    slot: slot_t;
    phase: boolean;
  begin
    slot := device_cq_tail;
    phase := device_cq_phase;
    device_busy[cid] := false;
    cq[slot].phase := phase;
    cq[slot].cid := cid;
    cq[slot].sq_head := device_sq_head;
    device_cq_tail := next_slot(slot);
    if device_cq_tail = 0 then
      device_cq_phase := !device_cq_phase;
    end;
    deliver_cqe(slot, phase, cid, fate);
  end;
end;

-- Tracer

rule "tracing starts"
  !tracing
==>
begin
  tracing := true;
  expected_tail := 0;
  expected_phase := true;
  cq_missed := device_cq_tail != 0 | !device_cq_phase;
end;

rule "link side enters reset"
  tracing & !link_down & !link_reset_done
==>
begin
  link_down := true;
  link_reset_done := true;
end;

rule "link side leaves reset"
  link_down
==>
begin
  link_down := false;

  -- Take the gap event
  if LINK_RESET_CLEARS then
    clear_table();
  else
    for way: way_t do
      if way_entry[way].valid then
        way_entry[way].before_reset := true;
      end;
    end;
    for index: overflow_t do
      if overflow_entry[index].valid then
        overflow_entry[index].before_reset := true;
      end;
    end;
  end;
  cover "link reset gap" true;
end;

-- Properties

invariant "a command is tracked once unless its fetch was replayed"
  forall cid: cid_t do
    replayed[cid] | live_entries(cid) <= 1
  end;

liveness "the tracer falls back in step with the device"
  tracing & !link_down & expected_tail = device_cq_tail & expected_phase = device_cq_phase;

liveness "the table can empty"
  forall way: way_t do !way_entry[way].valid end
  & forall index: overflow_t do !overflow_entry[index].valid end;

liveness "the host can go idle"
  forall cid: cid_t do !host_busy[cid] end;
