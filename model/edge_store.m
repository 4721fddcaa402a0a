-- Edge store hold and join

const
  WORDS: 4;
  DWORDS: 8;
  BEAT_DWORDS: 4;
  SLOTS: 3;
  BOUNDARY_LIMIT: 3;
  SKID_DEPTH: 2;
  POSTED_DEPTH: 2;
  EGRESS_DEPTH: 2;

  -- 1 forwards a read of a held slot from its bank's posted writes
  FORWARD_POSTED: 1;

type
  dword_t: 0..DWORDS-1;
  word_t: 0..WORDS-1;
  length_t: 1..BEAT_DWORDS;
  slot_t: 0..SLOTS-1;
  skid_index_t: 0..SKID_DEPTH-1;
  skid_count_t: 0..SKID_DEPTH;
  posted_index_t: 0..POSTED_DEPTH-1;
  posted_count_t: 0..POSTED_DEPTH;
  egress_index_t: 0..EGRESS_DEPTH-1;
  egress_count_t: 0..EGRESS_DEPTH;
  wait_count_t: 0..DWORDS;

  beat_t: record
    start: dword_t;
    length: length_t;
    last: boolean;
  end;

  held_t: record
    address: dword_t;
    data: dword_t;
  end;

  entry_t: record
    open: boolean;
    residue_valid: boolean;
    residue_address: dword_t;
    residue_data: dword_t;
    held_valid: array[slot_t] of boolean;
  end;

  output_t: record
    word_valid: array[word_t] of boolean;
    low: array[word_t] of dword_t;
    high: array[word_t] of dword_t;
    error_flag: boolean;
    last: boolean;
  end;

var
  -- host
  sent: array[dword_t] of boolean;
  host_done: boolean;

  -- ingress skid
  skid: array[skid_index_t] of beat_t;
  skid_count: skid_count_t;

  -- tracker entry of the command
  entry: entry_t;

  -- edge store banks at {tag, 00} and their posted writes
  bank: array[slot_t] of held_t;
  posted: array[slot_t] of array[posted_index_t] of held_t;
  posted_count: array[slot_t] of posted_count_t;

  -- egress to the buffer manager
  egress: array[egress_index_t] of output_t;
  egress_count: egress_count_t;

  -- buffer manager
  written: array[word_t] of boolean;
  buffer_last: boolean;
  error_seen: boolean;

  -- reference
  arrived: array[dword_t] of boolean;
  waiting_dword: array[dword_t] of boolean;
  reference_residue_valid: boolean;
  reference_residue: dword_t;
  reference_boundaries: wait_count_t;
  reference_words: array[word_t] of boolean;
  error_expected: boolean;
  slice_closed: boolean;

-- common functions

function partner_of(d: dword_t): dword_t;
begin
  if d % 2 = 0 then
    return d + 1;
  else
    return d - 1;
  end;
end;

-- view of a held slot as the slice reads it
function store_view(k: slot_t): held_t;
begin
  if posted_count[k] > 0 then
    return posted[k][posted_count[k] - 1];
  else
    return bank[k];
  end;
end;

function view_address(k: slot_t): dword_t;
var
  held: held_t;
begin
  held := store_view(k);
  return held.address;
end;

function view_data(k: slot_t): dword_t;
var
  held: held_t;
begin
  held := store_view(k);
  return held.data;
end;

function slice_read(k: slot_t): held_t;
begin
  if FORWARD_POSTED = 1 then
    return store_view(k);
  else
    return bank[k];
  end;
end;

function held_count(): wait_count_t;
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

function free_slot(): slot_t;
begin
  for k: slot_t do
    if !entry.held_valid[k] then
      return k;
    end;
  end;
  error "hold with every slot taken";
end;

procedure post_hold(k: slot_t; address: dword_t; data: dword_t);
begin
  if posted_count[k] = POSTED_DEPTH then
    error "posted write lost";
  end;
  posted[k][posted_count[k]].address := address;
  posted[k][posted_count[k]].data := data;
  posted_count[k] := posted_count[k] + 1;
  entry.held_valid[k] := true;
end;

procedure add_word(var output: output_t; w: word_t; low: dword_t; high: dword_t);
begin
  if output.word_valid[w] then
    error "word formed twice in one beat";
  end;
  output.word_valid[w] := true;
  output.low[w] := low;
  output.high[w] := high;
end;

procedure clear_entry();
begin
  entry.residue_valid := false;
  undefine entry.residue_address;
  undefine entry.residue_data;
  for k: slot_t do
    entry.held_valid[k] := false;
  end;
end;

procedure reset_all();
begin
  for d: dword_t do
    sent[d] := false;
    arrived[d] := false;
    waiting_dword[d] := false;
  end;
  reference_residue_valid := false;
  undefine reference_residue;
  reference_boundaries := 0;
  host_done := false;
  undefine skid;
  skid_count := 0;
  entry.open := false;
  clear_entry();
  undefine bank;
  undefine posted;
  for k: slot_t do
    posted_count[k] := 0;
  end;
  undefine egress;
  egress_count := 0;
  for w: word_t do
    written[w] := false;
    reference_words[w] := false;
  end;
  buffer_last := false;
  error_seen := false;
  error_expected := false;
  slice_closed := false;
end;

-- reference: waiting dwords as a set, dword by dword in address order
procedure reference_convert(beat: beat_t; var expect_error: boolean;
                            var expect_word: array[word_t] of boolean);
var
  stop: dword_t;
  i: 0..DWORDS;
  partner: dword_t;
begin
  stop := beat.start + beat.length - 1;
  expect_error := false;
  for w: word_t do
    expect_word[w] := false;
  end;

  -- the run's trailing dword counts as a boundary once the run ends
  if reference_residue_valid & beat.start != reference_residue + 1 then
    reference_boundaries := reference_boundaries + 1;
    if reference_boundaries > BOUNDARY_LIMIT then
      waiting_dword[reference_residue] := false;
      reference_boundaries := reference_boundaries - 1;
      expect_error := true;
    end;
    reference_residue_valid := false;
    undefine reference_residue;
  end;

  i := beat.start;
  while i <= stop do
    assert !arrived[i] "dword sent twice";
    arrived[i] := true;
    if i % 2 = 0 & i + 1 <= stop then
      assert !arrived[i + 1] "dword sent twice";
      arrived[i + 1] := true;
      expect_word[i / 2] := true;
      i := i + 2;
    else
      partner := partner_of(i);
      if waiting_dword[partner] then
        waiting_dword[partner] := false;
        if reference_residue_valid & reference_residue = partner then
          reference_residue_valid := false;
          undefine reference_residue;
        else
          reference_boundaries := reference_boundaries - 1;
        end;
        expect_word[i / 2] := true;
      elsif i % 2 = 0 then
        waiting_dword[i] := true;
        reference_residue_valid := true;
        reference_residue := i;
      elsif reference_boundaries < BOUNDARY_LIMIT then
        waiting_dword[i] := true;
        reference_boundaries := reference_boundaries + 1;
      else
        expect_error := true;
      end;
      i := i + 1;
    end;
  end;

  for w: word_t do
    if expect_word[w] then
      reference_words[w] := true;
    end;
  end;

  if beat.last then
    for d: dword_t do
      if waiting_dword[d] then
        expect_error := true;
        waiting_dword[d] := false;
      end;
    end;
    reference_boundaries := 0;
    reference_residue_valid := false;
    undefine reference_residue;
  end;
end;

-- slice conversion of one beat

procedure convert();
var
  beat: beat_t;
  stop: dword_t;
  low_bound: 0..DWORDS;
  high_bound: -1..DWORDS-1;
  view: array[slot_t] of held_t;
  read_valid: array[slot_t] of boolean;
  output: output_t;
  found: boolean;
  hold_residue: boolean;
  hold_lead: boolean;
  residue: held_t;
  expect_error: boolean;
  expect_word: array[word_t] of boolean;
begin
  -- take the beat from the skid
  beat := skid[0];
  for i: skid_index_t do
    if i < SKID_DEPTH - 1 then
      skid[i] := skid[i + 1];
    end;
  end;
  undefine skid[SKID_DEPTH - 1];
  skid_count := skid_count - 1;
  stop := beat.start + beat.length - 1;

  -- open the command
  if !entry.open then
    entry.open := true;
    clear_entry();
  end;

  -- read the held slots if an edge falls inside a word
  for j: slot_t do
    undefine view[j];
    read_valid[j] := entry.held_valid[j] & (beat.start % 2 = 1 | stop % 2 = 0);
    if read_valid[j] then
      cover posted_count[j] > 0 "held slot read from a posted write";
      view[j] := slice_read(j);
    end;
  end;

  for w: word_t do
    output.word_valid[w] := false;
    undefine output.low[w];
    undefine output.high[w];
  end;
  output.error_flag := false;
  output.last := beat.last;
  low_bound := beat.start;
  high_bound := stop;
  hold_residue := false;
  hold_lead := false;
  undefine residue;

  -- a residue that this beat does not continue becomes a boundary
  if entry.residue_valid & beat.start != entry.residue_address + 1 then
    if held_count() >= BOUNDARY_LIMIT then
      cover true "residue discarded as a fourth boundary";
      output.error_flag := true;
    else
      cover true "residue moved to a slot";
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
      add_word(output, beat.start / 2, entry.residue_data, beat.start);
      entry.residue_valid := false;
      undefine entry.residue_address;
      undefine entry.residue_data;
    else
      found := false;
      for j: slot_t do
        if !found & read_valid[j] & entry.held_valid[j] then
          if view[j].address = beat.start - 1 then
            add_word(output, beat.start / 2, view[j].data, beat.start);
            entry.held_valid[j] := false;
            found := true;
          end;
        end;
      end;
      if !found then
        if held_count() + (hold_residue ? 1 : 0) >= BOUNDARY_LIMIT then
          cover true "leading dword discarded as a fourth boundary";
          output.error_flag := true;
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
    -- only slots read at S1, since a hold of this beat is never the partner
    for j: slot_t do
      if !found & read_valid[j] & entry.held_valid[j] then
        if view[j].address = stop + 1 then
          add_word(output, stop / 2, stop, view[j].data);
          entry.held_valid[j] := false;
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
      add_word(output, w, 2 * w, 2 * w + 1);
    end;
  end;

  -- take slots after the joins, so a slot freed by this beat can be reused
  if hold_residue then
    post_hold(free_slot(), residue.address, residue.data);
  end;
  if hold_lead then
    post_hold(free_slot(), beat.start, beat.start);
  end;

  -- close on last
  if beat.last then
    if entry.residue_valid | held_count() > 0 then
      cover true "dwords waiting at last";
      output.error_flag := true;
    end;
    clear_entry();
    entry.open := false;
    slice_closed := true;
  end;

  -- compare with the reference
  reference_convert(beat, expect_error, expect_word);
  error_expected := error_expected | expect_error;
  assert output.error_flag = expect_error "error flag differs from the reference";
  for w: word_t do
    assert output.word_valid[w] = expect_word[w] "word emitted at the wrong beat";
  end;

  -- send to the egress
  if output.error_flag | output.last | exists w: word_t do output.word_valid[w] end then
    egress[egress_count] := output;
    egress_count := egress_count + 1;
  end;
end;

startstate
begin
  reset_all();
end;

-- host sends any run of unsent dwords, last on its final beat
ruleset start: dword_t; length: length_t; last: boolean do
  rule "host beat"
    !host_done & skid_count < SKID_DEPTH & start + length <= DWORDS &
    (forall d: dword_t do (d >= start & d < start + length) -> !sent[d] end) &
    (last | exists d: dword_t do !sent[d] & (d < start | d >= start + length) end)
  ==>
  begin
    for d: dword_t do
      if d >= start & d < start + length then
        sent[d] := true;
      end;
    end;
    skid[skid_count].start := start;
    skid[skid_count].length := length;
    skid[skid_count].last := last;
    skid_count := skid_count + 1;
    host_done := last;
  end;
end;

rule "slice converts a beat"
  skid_count > 0 & egress_count < EGRESS_DEPTH &
  (forall k: slot_t do posted_count[k] < POSTED_DEPTH end)
==>
begin
  if slice_closed then
    error "beat after last";
  end;
  convert();
end;

-- bank drains its oldest posted write
ruleset k: slot_t do
  rule "bank drains a posted write"
    posted_count[k] > 0
  ==>
  begin
    -- keep only the current hold, so idle contents stay undefined
    if posted_count[k] = 1 & entry.held_valid[k] then
      bank[k] := posted[k][0];
    else
      undefine bank[k];
    end;
    for i: posted_index_t do
      if i < POSTED_DEPTH - 1 then
        posted[k][i] := posted[k][i + 1];
      end;
    end;
    undefine posted[k][POSTED_DEPTH - 1];
    posted_count[k] := posted_count[k] - 1;
  end;
end;

rule "buffer takes an output beat"
  egress_count > 0
==>
var
  output: output_t;
begin
  output := egress[0];
  for i: egress_index_t do
    if i < EGRESS_DEPTH - 1 then
      egress[i] := egress[i + 1];
    end;
  end;
  undefine egress[EGRESS_DEPTH - 1];
  egress_count := egress_count - 1;

  if buffer_last then
    error "output beat after last";
  end;
  for w: word_t do
    if output.word_valid[w] then
      if written[w] then
        error "word written twice";
      end;
      if output.low[w] != 2 * w | output.high[w] != 2 * w + 1 then
        error "word holds the wrong dwords";
      end;
      written[w] := true;
    end;
  end;
  if output.error_flag then
    error_seen := true;
  end;
  if output.last then
    buffer_last := true;
  end;
end;

rule "command ends"
  host_done & buffer_last & skid_count = 0 & egress_count = 0 &
  (forall k: slot_t do posted_count[k] = 0 end)
==>
begin
  for w: word_t do
    assert written[w] = reference_words[w] "word missing at the end";
  end;
  assert error_seen = error_expected "error seen differs from the reference";
  reset_all();
end;

-- ownership and data of waiting dwords

invariant "each dword waits in one place"
  forall j: slot_t do
    entry.held_valid[j] ->
      ((!entry.residue_valid | view_address(j) != entry.residue_address) &
       (forall i: slot_t do
          (i != j & entry.held_valid[i]) -> view_address(i) != view_address(j)
        end))
  end;

invariant "held data matches its address"
  (forall j: slot_t do
     entry.held_valid[j] -> view_data(j) = view_address(j)
   end) &
  (entry.residue_valid -> entry.residue_data = entry.residue_address);

invariant "waiting dwords match the reference"
  forall d: dword_t do
    ((entry.residue_valid & entry.residue_address = d) |
     (exists j: slot_t do entry.held_valid[j] & view_address(j) = d end))
    = waiting_dword[d]
  end;

invariant "residue matches the reference"
  entry.residue_valid = reference_residue_valid &
  (entry.residue_valid -> entry.residue_address = reference_residue);

invariant "waiting dwords have not been emitted"
  forall d: dword_t do
    waiting_dword[d] -> !written[d / 2]
  end;

cover "three slots held"
  forall j: slot_t do entry.held_valid[j] end;

cover "three slots held and a residue"
  entry.residue_valid & forall j: slot_t do entry.held_valid[j] end;
