-- Slice tracker pipeline

const
  WORDS: 2;
  DWORDS: 4;
  BEAT_DWORDS: 2;
  SLOTS: 3;
  BOUNDARY_LIMIT: 3;
  SKID_DEPTH: 2;
  POSTED_DEPTH: 2;
  STALL_LIMIT: 4;
  PATTERNS: 4;
  PATTERN_BEATS: 4;

  -- 1 keeps a bypass source, 0 removes it
  BYPASS_S4: 1;
  BYPASS_S5: 1;
  BYPASS_HISTORY: 1;

  -- 1 takes posted writes with the read at S1, 0 looks them up at S3
  FORWARD_POSTED_AT_S1: 1;

  -- 1 skips the tracker accesses that the bypass makes useless
  SKIP_ACCESSES: 1;

  -- 1 skips a read for a beat of its tag at S2 to S4, 0 also at S5
  READ_SKIP_TO_S4: 1;

  -- 1 skips a write for a beat of its tag behind at S3, 0 for one ahead at S5
  WRITE_SKIP_BEHIND: 1;

type
  tag_t: scalarset(2);
  dword_t: 0..DWORDS-1;
  word_t: 0..WORDS-1;
  length_t: 1..BEAT_DWORDS;
  slot_t: 0..SLOTS-1;
  skid_index_t: 0..SKID_DEPTH-1;
  skid_count_t: 0..SKID_DEPTH;
  posted_index_t: 0..POSTED_DEPTH-1;
  posted_count_t: 0..POSTED_DEPTH;
  wait_count_t: 0..DWORDS;
  stall_count_t: 0..STALL_LIMIT;
  pattern_t: 0..PATTERNS-1;
  position_t: 0..PATTERN_BEATS-1;

  beat_t: record
    tag: tag_t;
    epoch: boolean;
    start: dword_t;
    length: length_t;
    last: boolean;
  end;

  held_t: record
    address: dword_t;
    data: dword_t;
  end;

  write_t: record
    valid: boolean;
    held: held_t;
  end;

  posted_t: record
    tag: tag_t;
    held: held_t;
  end;

  entry_t: record
    open: boolean;
    residue_valid: boolean;
    residue_address: dword_t;
    residue_data: dword_t;
    held_valid: array[slot_t] of boolean;
  end;

  result_t: record
    entry: entry_t;
    write: array[slot_t] of write_t;
    word_valid: array[word_t] of boolean;
    low: array[word_t] of dword_t;
    high: array[word_t] of dword_t;
    error_flag: boolean;
  end;

  stage_t: record
    valid: boolean;
    beat: beat_t;

    -- reference state at issue, checked at S3
    expect_entry: entry_t;
    expect_slot: array[slot_t] of held_t;
    expect_word: array[word_t] of boolean;

    -- macro outputs, S2 and S3
    read_store: boolean;
    tracker_data: entry_t;
    bank_data: array[slot_t] of held_t;
    posted_data: array[slot_t] of write_t;

    -- S4, S5 and the write-history register
    result: result_t;
  end;

var
  -- hub
  incoming: stage_t;
  in_hold: boolean;
  pattern: array[tag_t] of pattern_t;
  position: array[tag_t] of position_t;
  host_epoch: array[tag_t] of boolean;

  -- slice
  skid: array[skid_index_t] of stage_t;
  skid_count: skid_count_t;
  s1: stage_t;
  s2: stage_t;
  s3: stage_t;
  s4: stage_t;
  s5: stage_t;
  history: stage_t;
  tracker: array[tag_t] of entry_t;
  bank: array[slot_t] of array[tag_t] of held_t;
  posted: array[slot_t] of array[posted_index_t] of posted_t;
  posted_count: array[slot_t] of posted_count_t;
  stall_count: stall_count_t;

  -- reference and buffer manager
  reference: array[tag_t] of entry_t;
  reference_slot: array[tag_t] of array[slot_t] of held_t;
  written: array[tag_t] of array[boolean] of array[word_t] of boolean;

-- common functions

-- piece orders of a 4-dword command, as (start, length) per beat
procedure pattern_beat(choice: pattern_t; index: position_t;
                       var start: dword_t; var length: length_t; var final_beat: position_t);
begin
  switch choice
  -- hold, then join the held dword and the moved residue
  case 0:
    final_beat := 2;
    switch index
    case 0: start := 1; length := 2;
    case 1: start := 0; length := 1;
    else start := 3; length := 1;
    end;
  -- residue continued twice
  case 1:
    final_beat := 2;
    switch index
    case 0: start := 0; length := 1;
    case 1: start := 1; length := 2;
    else start := 3; length := 1;
    end;
  -- descending dwords, each slot joined right after its hold
  case 2:
    final_beat := 3;
    start := 3 - index;
    length := 1;
  -- residue moved, a new residue continued, then the moved one joined
  else
    final_beat := 3;
    switch index
    case 0: start := 2; length := 1;
    case 1: start := 0; length := 1;
    case 2: start := 1; length := 1;
    else start := 3; length := 1;
    end;
  end;
end;

procedure idle(var stage: stage_t);
begin
  undefine stage;
  stage.valid := false;
end;

procedure close_entry(var entry: entry_t);
begin
  undefine entry;
  entry.open := false;
  entry.residue_valid := false;
  for k: slot_t do
    entry.held_valid[k] := false;
  end;
end;

function needs_store(beat: beat_t): boolean;
begin
  return beat.start % 2 = 1 | (beat.start + beat.length - 1) % 2 = 0;
end;

function same_entry(a: entry_t; b: entry_t): boolean;
begin
  if a.open != b.open | a.residue_valid != b.residue_valid then
    return false;
  end;
  if a.residue_valid then
    if a.residue_address != b.residue_address | a.residue_data != b.residue_data then
      return false;
    end;
  end;
  for k: slot_t do
    if a.held_valid[k] != b.held_valid[k] then
      return false;
    end;
  end;
  return true;
end;

function holds_tag(stage: stage_t; tag: tag_t): boolean;
begin
  return stage.valid & stage.beat.tag = tag;
end;

function write_matches(stage: stage_t; tag: tag_t; k: slot_t): boolean;
begin
  return stage.valid & stage.beat.tag = tag & stage.result.write[k].valid;
end;

function writes_bank(stage: stage_t; k: slot_t): boolean;
begin
  return stage.valid & stage.result.write[k].valid;
end;

-- write conversion of one beat, shared by the slice and the reference
function held_count(entry: entry_t): wait_count_t;
var
  count: wait_count_t;
begin
  count := 0;
  for k: slot_t do
    if entry.held_valid[k] then
      count := count + 1;
    end;
  end;
  return count;
end;

procedure hold(var entry: entry_t; var result: result_t; address: dword_t; data: dword_t);
var
  free: -1..SLOTS-1;
begin
  free := -1;
  for k: slot_t do
    if free = -1 & !entry.held_valid[k] & !result.write[k].valid then
      free := k;
    end;
  end;
  assert free != -1 "hold with every slot taken";
  result.write[free].valid := true;
  result.write[free].held.address := address;
  result.write[free].held.data := data;
  entry.held_valid[free] := true;
end;

procedure convert(var entry: entry_t; view: array[slot_t] of held_t;
                  beat: beat_t; var result: result_t);
var
  stop: dword_t;
  low_bound: 0..DWORDS;
  high_bound: -1..DWORDS-1;
  read_valid: array[slot_t] of boolean;
  found: boolean;
  hold_residue: boolean;
  hold_lead: boolean;
  residue: held_t;
begin
  stop := beat.start + beat.length - 1;
  for k: slot_t do
    result.write[k].valid := false;
    undefine result.write[k].held;
  end;
  for w: word_t do
    result.word_valid[w] := false;
    undefine result.low[w];
    undefine result.high[w];
  end;
  result.error_flag := false;

  -- open the command
  if !entry.open then
    close_entry(entry);
    entry.open := true;
  end;
  for k: slot_t do
    read_valid[k] := entry.held_valid[k];
  end;
  low_bound := beat.start;
  high_bound := stop;
  hold_residue := false;
  hold_lead := false;
  undefine residue;

  -- a residue that this beat does not continue becomes a boundary
  if entry.residue_valid & beat.start != entry.residue_address + 1 then
    if held_count(entry) >= BOUNDARY_LIMIT then
      result.error_flag := true;
    else
      hold_residue := true;
      residue.address := entry.residue_address;
      residue.data := entry.residue_data;
    end;
    entry.residue_valid := false;
    undefine entry.residue_address;
    undefine entry.residue_data;
  end;

  -- leading high half
  if beat.start % 2 = 1 then
    if entry.residue_valid then
      result.word_valid[beat.start / 2] := true;
      result.low[beat.start / 2] := entry.residue_data;
      result.high[beat.start / 2] := beat.start;
      entry.residue_valid := false;
      undefine entry.residue_address;
      undefine entry.residue_data;
    else
      found := false;
      for k: slot_t do
        if !found & read_valid[k] & entry.held_valid[k] then
          if view[k].address = beat.start - 1 then
            result.word_valid[beat.start / 2] := true;
            result.low[beat.start / 2] := view[k].data;
            result.high[beat.start / 2] := beat.start;
            entry.held_valid[k] := false;
            found := true;
          end;
        end;
      end;
      if !found then
        if held_count(entry) + (hold_residue ? 1 : 0) >= BOUNDARY_LIMIT then
          result.error_flag := true;
        else
          hold_lead := true;
        end;
      end;
    end;
    low_bound := beat.start + 1;
  end;

  -- trailing low half
  if stop % 2 = 0 & stop >= low_bound then
    found := false;
    for k: slot_t do
      if !found & read_valid[k] & entry.held_valid[k] then
        if view[k].address = stop + 1 then
          result.word_valid[stop / 2] := true;
          result.low[stop / 2] := stop;
          result.high[stop / 2] := view[k].data;
          entry.held_valid[k] := false;
          found := true;
        end;
      end;
    end;
    if !found then
      entry.residue_valid := true;
      entry.residue_address := stop;
      entry.residue_data := stop;
    end;
    high_bound := stop - 1;
  end;

  -- middle words
  for w: word_t do
    if 2 * w >= low_bound & 2 * w + 1 <= high_bound then
      result.word_valid[w] := true;
      result.low[w] := 2 * w;
      result.high[w] := 2 * w + 1;
    end;
  end;

  -- take slots after the joins, so a slot freed by this beat can be reused
  if hold_residue then
    hold(entry, result, residue.address, residue.data);
  end;
  if hold_lead then
    hold(entry, result, beat.start, beat.start);
  end;

  -- close on last
  if beat.last then
    if entry.residue_valid | held_count(entry) > 0 then
      result.error_flag := true;
    end;
    close_entry(entry);
  end;
end;

-- S3: newest tracker entry and held slots, then the conversion
procedure stage3(var result: result_t);
var
  entry: entry_t;
  view: array[slot_t] of held_t;
  tag: tag_t;
  youngest: -1..POSTED_DEPTH-1;
begin
  tag := s3.beat.tag;

  -- select the tracker entry, youngest first
  if BYPASS_S4 = 1 & s4.valid & s4.beat.tag = tag then
    cover true "tracker bypass from S4";
    entry := s4.result.entry;
  elsif BYPASS_S5 = 1 & s5.valid & s5.beat.tag = tag then
    cover true "tracker bypass from S5";
    entry := s5.result.entry;
  elsif BYPASS_HISTORY = 1 & history.valid & history.beat.tag = tag then
    cover true "tracker bypass from the write-history register";
    entry := history.result.entry;
  else
    cover s3.tracker_data.open "open tracker entry from the macro";
    entry := s3.tracker_data;
  end;
  assert same_entry(entry, s3.expect_entry) "beat sees a stale tracker entry";

  -- select each held slot, youngest first
  for k: slot_t do
    undefine view[k];
    if entry.held_valid[k] & needs_store(s3.beat) then
      if BYPASS_S4 = 1 & write_matches(s4, tag, k) then
        cover true "edge store bypass from S4";
        view[k] := s4.result.write[k].held;
      elsif BYPASS_S5 = 1 & write_matches(s5, tag, k) then
        cover true "edge store bypass from S5";
        view[k] := s5.result.write[k].held;
      elsif BYPASS_HISTORY = 1 & write_matches(history, tag, k) then
        cover true "edge store bypass from the write-history register";
        view[k] := history.result.write[k].held;
      elsif FORWARD_POSTED_AT_S1 = 1 & s3.posted_data[k].valid then
        cover true "edge store read from a posted write";
        view[k] := s3.posted_data[k].held;
      else
        youngest := -1;
        if FORWARD_POSTED_AT_S1 = 0 then
          for i: posted_index_t do
            if i < posted_count[k] then
              if posted[k][i].tag = tag then
                youngest := i;
              end;
            end;
          end;
        end;
        if youngest != -1 then
          view[k] := posted[k][youngest].held;
        else
          view[k] := s3.bank_data[k];
        end;
      end;
      assert view[k].address = s3.expect_slot[k].address &
             view[k].data = s3.expect_slot[k].data "beat sees a stale held slot";
    end;
  end;

  convert(entry, view, s3.beat, result);
  result.entry := entry;
end;

-- S5: out_* as the buffer manager sees them
procedure stage5();
var
  tag: tag_t;
  epoch: boolean;
begin
  tag := s5.beat.tag;
  epoch := s5.beat.epoch;
  assert !s5.result.error_flag "error on a legal command";
  for w: word_t do
    assert s5.result.word_valid[w] = s5.expect_word[w] "word leaves at the wrong beat";
    if s5.result.word_valid[w] then
      assert !written[tag][epoch][w] "word written twice";
      assert s5.result.low[w] = 2 * w & s5.result.high[w] = 2 * w + 1 "word holds the wrong dwords";
      written[tag][epoch][w] := true;
    end;
  end;
  if s5.beat.last then
    for w: word_t do
      assert written[tag][epoch][w] "word missing at last";
      written[tag][epoch][w] := false;
    end;
  end;
end;

-- one clock edge, with the hub's choice for the next cycle
procedure clock(issue: boolean; beat: beat_t);
var
  result: result_t;
  next_s2: stage_t;
  candidate: stage_t;
  from_skid: boolean;
  admit: boolean;
  reading: boolean;
  next_count: posted_count_t;
  reference_view: array[slot_t] of held_t;
  reference_result: result_t;
  expect_entry: entry_t;
  youngest: -1..POSTED_DEPTH-1;
  tag: tag_t;
begin
  -- outputs and S3 work of this cycle
  if s5.valid then
    stage5();
  end;
  undefine result;
  if s3.valid then
    stage3(result);
  end;

  -- Read the tracker at S1. A skipped read holds the last read data, and a
  -- read on the edge that writes its entry may return either contents, so
  -- both are left undefined here.
  next_s2 := s1;
  if s1.valid then
    tag := s1.beat.tag;
    if SKIP_ACCESSES = 1 & (holds_tag(s2, tag) | holds_tag(s3, tag) | holds_tag(s4, tag) |
                            (READ_SKIP_TO_S4 = 0 & holds_tag(s5, tag))) then
      cover true "tracker read skipped";
      undefine next_s2.tracker_data;
    else
      if SKIP_ACCESSES = 1 then
        assert same_entry(tracker[tag], s1.expect_entry) "tracker read finds a stale entry";
      end;
      next_s2.tracker_data := tracker[tag];
      if holds_tag(s4, tag) then
        undefine next_s2.tracker_data;
      end;
    end;
  end;

  -- A skipped write leaves the older entry in the macro. Undefine it instead,
  -- so that any use before the rewrite fails.
  if s4.valid then
    tag := s4.beat.tag;
    if SKIP_ACCESSES = 1 & ((WRITE_SKIP_BEHIND = 1 & holds_tag(s3, tag)) |
                            (WRITE_SKIP_BEHIND = 0 & holds_tag(s5, tag))) then
      cover true "tracker write skipped";
      undefine tracker[tag];
    else
      tracker[tag] := s4.result.entry;
    end;
  end;

  -- edge store banks: one access each, posted writes on a conflict
  reading := s1.valid & needs_store(s1.beat);
  next_s2.read_store := reading;
  for k: slot_t do
    if reading then
      next_s2.bank_data[k] := bank[k][s1.beat.tag];
      youngest := -1;
      for i: posted_index_t do
        if i < posted_count[k] then
          if posted[k][i].tag = s1.beat.tag then
            youngest := i;
          end;
        end;
      end;
      next_s2.posted_data[k].valid := youngest != -1;
      if youngest != -1 then
        next_s2.posted_data[k].held := posted[k][youngest].held;
      end;
      if writes_bank(s4, k) then
        cover true "posted write";
        assert posted_count[k] < POSTED_DEPTH "posted write lost";
        posted[k][posted_count[k]].tag := s4.beat.tag;
        posted[k][posted_count[k]].held := s4.result.write[k].held;
        posted_count[k] := posted_count[k] + 1;
      end;
    elsif posted_count[k] > 0 then
      bank[k][posted[k][0].tag] := posted[k][0].held;
      for i: posted_index_t do
        if i < POSTED_DEPTH - 1 then
          posted[k][i] := posted[k][i + 1];
        end;
      end;
      undefine posted[k][POSTED_DEPTH - 1];
      posted_count[k] := posted_count[k] - 1;
      if writes_bank(s4, k) then
        posted[k][posted_count[k]].tag := s4.beat.tag;
        posted[k][posted_count[k]].held := s4.result.write[k].held;
        posted_count[k] := posted_count[k] + 1;
      end;
    elsif writes_bank(s4, k) then
      bank[k][s4.beat.tag] := s4.result.write[k].held;
    end;
  end;

  -- ingress: skid first, then the hub's beat
  from_skid := skid_count > 0;
  if from_skid then
    candidate := skid[0];
  else
    candidate := incoming;
  end;
  admit := candidate.valid;
  if candidate.valid & needs_store(candidate.beat) then
    for k: slot_t do
      if posted_count[k] >= POSTED_DEPTH then
        admit := false;
      end;
    end;
  end;
  if candidate.valid & !admit then
    cover true "beat held back for posted writes";
    assert stall_count < STALL_LIMIT "beat held back too long";
    stall_count := stall_count + 1;
  else
    stall_count := 0;
  end;

  -- reference updated at issue
  if admit then
    for k: slot_t do
      reference_view[k] := reference_slot[candidate.beat.tag][k];
    end;
    expect_entry := reference[candidate.beat.tag];
    candidate.expect_entry := expect_entry;
    for k: slot_t do
      undefine candidate.expect_slot[k];
      if expect_entry.held_valid[k] then
        candidate.expect_slot[k] := reference_view[k];
      end;
    end;
    convert(reference[candidate.beat.tag], reference_view, candidate.beat, reference_result);
    for k: slot_t do
      if reference_result.write[k].valid then
        reference_slot[candidate.beat.tag][k] := reference_result.write[k].held;
      elsif !reference[candidate.beat.tag].held_valid[k] then
        undefine reference_slot[candidate.beat.tag][k];
      end;
    end;
    for w: word_t do
      candidate.expect_word[w] := reference_result.word_valid[w];
    end;
  end;

  -- advance the pipeline, history keeps only what S5 wrote
  history := s5;
  if history.valid then
    undefine history.beat.epoch;
    undefine history.beat.start;
    undefine history.beat.length;
    undefine history.beat.last;
    undefine history.expect_word;
    undefine history.result.word_valid;
    undefine history.result.low;
    undefine history.result.high;
    undefine history.result.error_flag;
  end;
  s5 := s4;
  s4 := s3;
  if s3.valid then
    s4.result := result;
    undefine s4.tracker_data;
    undefine s4.bank_data;
    undefine s4.posted_data;
    undefine s4.expect_entry;
    undefine s4.expect_slot;
  end;
  s3 := s2;
  s2 := next_s2;
  if admit then
    s1 := candidate;
  else
    idle(s1);
  end;

  -- skid pop and push
  if from_skid & admit then
    for i: skid_index_t do
      if i < SKID_DEPTH - 1 then
        skid[i] := skid[i + 1];
      end;
    end;
    idle(skid[SKID_DEPTH - 1]);
    skid_count := skid_count - 1;
  end;
  if incoming.valid & (from_skid | !admit) then
    assert skid_count < SKID_DEPTH "skid overflow";
    cover skid_count = SKID_DEPTH - 1 "skid full";
    skid[skid_count] := incoming;
    skid_count := skid_count + 1;
  end;

  -- hub beat for the next cycle
  idle(incoming);
  if issue then
    assert !in_hold "beat issued during in_hold";
    incoming.valid := true;
    incoming.beat := beat;
    incoming.beat.epoch := host_epoch[beat.tag];
    if incoming.beat.last then
      undefine pattern[beat.tag];
      position[beat.tag] := 0;
      host_epoch[beat.tag] := !host_epoch[beat.tag];
    else
      position[beat.tag] := position[beat.tag] + 1;
    end;
  end;
  in_hold := skid_count > 0;
end;

startstate
begin
  idle(incoming);
  in_hold := false;
  for t: tag_t do
    undefine pattern[t];
    position[t] := 0;
    host_epoch[t] := false;
    close_entry(tracker[t]);
    close_entry(reference[t]);
    for k: slot_t do
      undefine reference_slot[t][k];
    end;
    for e: boolean do
      for w: word_t do
        written[t][e][w] := false;
      end;
    end;
  end;
  for i: skid_index_t do
    idle(skid[i]);
  end;
  skid_count := 0;
  idle(s1);
  idle(s2);
  idle(s3);
  idle(s4);
  idle(s5);
  idle(history);
  undefine bank;
  undefine posted;
  for k: slot_t do
    posted_count[k] := 0;
  end;
  stall_count := 0;
end;

-- hub sends a bubble or the next beat of one command
rule "bubble"
  true
==>
var
  beat: beat_t;
begin
  undefine beat;
  clock(false, beat);
end;

ruleset tag: tag_t; choice: pattern_t do
  rule "beat"
    !in_hold & (position[tag] = 0 | choice = pattern[tag])
  ==>
  var
    beat: beat_t;
    start: dword_t;
    length: length_t;
    final_beat: position_t;
  begin
    pattern[tag] := choice;
    pattern_beat(choice, position[tag], start, length, final_beat);
    undefine beat;
    beat.tag := tag;
    beat.start := start;
    beat.length := length;
    beat.last := position[tag] = final_beat;
    clock(true, beat);
  end;
end;
