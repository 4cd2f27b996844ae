-- ============================================================================
-- pipeline.m  Claim pipeline of one bank, cycle by cycle
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------

const
  WINDOW         : 4;
  TAG_COUNT      : 8;
  SLOTS          : 2;
  LAYOUT         : 1;
  ROWS           : LAYOUT + 1;
  SKID_ENTRIES   : 2;
  BUFFER_RECORDS : 15;
  MARGIN         : 14;
  REQUEST_LIMIT  : 3;
  FILLERS        : false;
  ACCEPT_ORDER   : false;
  MAX_WAIT       : 3;
  FOREIGN_FP     : 3;

  -- cycles from issue to the match, the decision and the commit register
  MATCH_AGE      : 2;
  DECISION_AGE   : 5;
  COMMIT_AGE     : 6;

-- LAYOUT 0 places both tuples in row 0 with different fingerprints. LAYOUT 1
-- places them in rows 0 and 1 with the same fingerprint, so that a compare
-- which forgets the bucket is caught.

-- ----------------------------------------------------------------------------
-- Types
-- ----------------------------------------------------------------------------

type
  lane_t   : 0..1;
  tuple_t  : 1..2;
  fp_t     : 0..FOREIGN_FP;
  slot_t   : 0..SLOTS - 1;
  place_t  : 0..SLOTS;
  row_t    : 0..ROWS - 1;
  tag_t    : 0..TAG_COUNT - 1;
  seq_t    : 0..7;
  wait_t   : 0..MAX_WAIT;
  age_t    : 1..WINDOW;
  count_t  : 0..BUFFER_RECORDS + 4;
  kind_t   : 0..(FILLERS ? 5 : 4);
  op_t     : enum { ALLOCATE, RELEASE, FILLER };
  token_t  : enum { FIRST_LANE0, FIRST_LANE1, FIRST_BOTH };

  row_data_t : array [slot_t] of fp_t;

  front_t : record
    valid : boolean;
    op    : op_t;
    tuple : tuple_t;
    seq   : seq_t;
  end;

  probe_t : record
    valid      : boolean;
    op         : op_t;
    tuple      : tuple_t;
    probed     : boolean;
    inside     : boolean;
    seq        : seq_t;
    claimed    : boolean;
    claim_slot : slot_t;
    free       : boolean;
    free_slot  : slot_t;
  end;

  commit_t : record
    valid  : boolean;
    claim  : boolean;
    inside : boolean;
    slot   : slot_t;
    seq    : seq_t;
    tuple  : tuple_t;
  end;

  tag_entry_t : record
    valid  : boolean;
    inside : boolean;
    tuple  : tuple_t;
    seq    : seq_t;
  end;

  decision_t : record
    valid : boolean;
    claim : boolean;
    tuple : tuple_t;
    slot  : slot_t;
  end;

  record_t : record
    valid : boolean;
    entry : fp_t;
  end;

  chip_t : record
    -- intake and issue
    ready          : array [lane_t] of boolean;
    skid           : array [0..SKID_ENTRIES - 1] of array [lane_t] of front_t;
    skid_count     : array [lane_t] of 0..SKID_ENTRIES;
    hash           : array [lane_t] of front_t;
    hold_turn      : boolean;

    -- probe and result stages
    issued         : array [lane_t] of probe_t;
    input          : array [lane_t] of probe_t;
    matched        : array [lane_t] of probe_t;
    result         : array [lane_t] of probe_t;
    spine_result   : array [lane_t] of probe_t;

    -- winner table, entry 1 youngest
    table          : array [age_t] of array [lane_t] of decision_t;

    -- commit path
    spine_commit   : array [lane_t] of commit_t;
    bank_commit    : array [lane_t] of commit_t;
    tag_table      : array [lane_t] of array [tag_t] of tag_entry_t;

    -- bank storage
    sram           : array [row_t] of row_data_t;
    buffer         : array [row_t] of array [slot_t] of record_t;
    other_records  : count_t;
    other_read     : boolean;
    oldest_row     : row_t;
    drain_busy     : boolean;
    drain_row      : row_t;
    drain_data     : row_data_t;
    bank_full      : boolean;
    spine_full     : boolean;

    -- reference state
    accepted       : 0..REQUEST_LIMIT;
    next_accept    : array [lane_t] of seq_t;
    next_decide    : array [lane_t] of seq_t;
    owner          : array [tuple_t] of place_t;
    foreign        : array [row_t] of place_t;
    head_wait      : array [lane_t] of wait_t;
    order          : array [0..5] of token_t;
    order_length   : 0..6;
  end;

var
  chip : chip_t;

-- ----------------------------------------------------------------------------
-- Tuples
-- ----------------------------------------------------------------------------

function tuple_row(tuple : tuple_t) : row_t;
begin
  if LAYOUT = 0 then
    return 0;
  end;
  return tuple - 1;
end;

function tuple_fp(tuple : tuple_t) : fp_t;
begin
  if LAYOUT = 0 then
    return tuple;
  end;
  return 1;
end;

function kind_op(kind : kind_t) : op_t;
begin
  if kind = 5 then
    return FILLER;
  elsif kind <= 2 then
    return ALLOCATE;
  end;
  return RELEASE;
end;

function kind_tuple(kind : kind_t) : tuple_t;
begin
  if kind = 1 | kind = 3 then
    return 1;
  end;
  return 2;
end;

-- Fillers carry no sequence number
function same_seq(var first : seq_t; var second : seq_t) : boolean;
begin
  if isundefined(first) | isundefined(second) then
    return isundefined(first) & isundefined(second);
  end;
  return first = second;
end;

-- ----------------------------------------------------------------------------
-- Clearing idle fields
-- ----------------------------------------------------------------------------

procedure clear_front(var entry : front_t);
begin
  undefine entry;
  entry.valid := false;
end;

procedure clear_probe(var probe : probe_t);
begin
  undefine probe;
  probe.valid := false;
end;

procedure clear_commit(var commit : commit_t);
begin
  undefine commit;
  commit.valid := false;
end;

procedure clear_tag(var entry : tag_entry_t);
begin
  undefine entry;
  entry.valid := false;
end;

procedure clear_decision(var decision : decision_t);
begin
  undefine decision;
  decision.valid := false;
end;

procedure clear_record(var buffered : record_t);
begin
  undefine buffered;
  buffered.valid := false;
end;

-- ----------------------------------------------------------------------------
-- Bank views
-- ----------------------------------------------------------------------------

-- Commit register record of one lane as the bank sees it in this cycle
function commit_row(var state : chip_t; lane : lane_t) : row_t;
begin
  return tuple_row(state.tag_table[lane][COMMIT_AGE % TAG_COUNT].tuple);
end;

function commit_entry(var state : chip_t; lane : lane_t) : fp_t;
begin
  if !state.bank_commit[lane].claim then
    return 0;
  end;
  return tuple_fp(state.tag_table[lane][COMMIT_AGE % TAG_COUNT].tuple);
end;

function keyed_commit(var state : chip_t; lane : lane_t) : boolean;
begin
  return state.bank_commit[lane].valid & state.bank_commit[lane].inside;
end;

-- Probe view: SRAM row under buffer records under the commit register
function probe_view(var state : chip_t; row : row_t) : row_data_t;
var
  view : row_data_t;
begin
  for slot : slot_t do
    view[slot] := state.sram[row][slot];
    if state.buffer[row][slot].valid then
      view[slot] := state.buffer[row][slot].entry;
    end;
  end;
  for lane : lane_t do
    if keyed_commit(state, lane) then
      if commit_row(state, lane) = row then
        view[state.bank_commit[lane].slot] := commit_entry(state, lane);
      end;
    end;
  end;
  return view;
end;

-- Bank view plus the commits still on their way from the spine
function settled_view(var state : chip_t; row : row_t) : row_data_t;
var
  view : row_data_t;
begin
  view := probe_view(state, row);
  for lane : lane_t do
    if state.spine_commit[lane].valid & state.spine_commit[lane].inside then
      if tuple_row(state.spine_commit[lane].tuple) = row then
        if state.spine_commit[lane].claim then
          view[state.spine_commit[lane].slot] := tuple_fp(state.spine_commit[lane].tuple);
        else
          view[state.spine_commit[lane].slot] := 0;
        end;
      end;
    end;
  end;
  return view;
end;

function reference_view(var state : chip_t; row : row_t) : row_data_t;
var
  view : row_data_t;
begin
  for slot : slot_t do
    view[slot] := 0;
    if state.foreign[row] = slot then
      view[slot] := FOREIGN_FP;
    end;
  end;
  for tuple : tuple_t do
    if tuple_row(tuple) = row & state.owner[tuple] != SLOTS then
      view[state.owner[tuple]] := tuple_fp(tuple);
    end;
  end;
  return view;
end;

function commit_tagged(var state : chip_t; lane : lane_t) : boolean;
var
  entry : tag_entry_t;
begin
  if !state.bank_commit[lane].valid then
    return true;
  end;
  entry := state.tag_table[lane][COMMIT_AGE % TAG_COUNT];
  if !entry.valid then
    return false;
  end;
  return same_seq(entry.seq, state.bank_commit[lane].seq) & entry.inside = state.bank_commit[lane].inside;
end;

function row_settled(var state : chip_t; row : row_t) : boolean;
var
  settled   : row_data_t;
  reference : row_data_t;
begin
  settled := settled_view(state, row);
  reference := reference_view(state, row);
  return settled = reference;
end;

function buffer_count(var state : chip_t) : count_t;
var
  count : count_t;
begin
  count := state.other_records;
  for row : row_t do
    for slot : slot_t do
      if state.buffer[row][slot].valid then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

function row_buffered(var state : chip_t; row : row_t) : boolean;
begin
  return exists slot : slot_t do state.buffer[row][slot].valid end;
end;

function sram_probed(var state : chip_t) : boolean;
begin
  return exists lane : lane_t do
    state.input[lane].valid & state.input[lane].probed & state.input[lane].inside
  end;
end;

function bank_probed(var state : chip_t) : boolean;
begin
  return exists lane : lane_t do state.input[lane].valid & state.input[lane].probed end;
end;

function in_flight(var state : chip_t) : boolean;
begin
  return exists lane : lane_t do
    state.hash[lane].valid | state.skid_count[lane] != 0 |
    state.issued[lane].valid | state.input[lane].valid | state.matched[lane].valid |
    state.result[lane].valid | state.spine_result[lane].valid
  end;
end;

function tags_idle(var state : chip_t) : boolean;
begin
  return forall lane : lane_t do
    !state.spine_commit[lane].valid & !state.bank_commit[lane].valid &
    forall tag : tag_t do !state.tag_table[lane][tag].valid end
  end;
end;

-- ----------------------------------------------------------------------------
-- Issue stage
-- ----------------------------------------------------------------------------

function issue_open(var state : chip_t) : boolean;
begin
  return !state.spine_full & !state.hold_turn;
end;

function head_row(var state : chip_t; lane : lane_t) : row_t;
begin
  return tuple_row(state.hash[lane].tuple);
end;

procedure make_probe(var probe : probe_t; head : front_t; probed : boolean;
                     inside : boolean);
begin
  clear_probe(probe);
  probe.valid := true;
  probe.op := head.op;
  probe.tuple := head.tuple;
  probe.probed := probed;
  probe.inside := inside;
  if head.op != FILLER then
    probe.seq := head.seq;
  end;
end;

-- Acceptance order of requests that have not issued yet
procedure order_push(var state : chip_t; token : token_t);
begin
  state.order[state.order_length] := token;
  state.order_length := state.order_length + 1;
end;

procedure order_pop(var state : chip_t);
begin
  for index := 0 to 4 do
    if index + 1 < state.order_length then
      state.order[index] := state.order[index + 1];
    end;
  end;
  state.order_length := state.order_length - 1;
  undefine state.order[state.order_length];
end;

procedure order_issue(var state : chip_t; issue0 : boolean; issue1 : boolean);
begin
  if issue0 & issue1 then
    if state.order[0] = FIRST_BOTH then
      order_pop(state);
    elsif state.order[0] = FIRST_LANE0 & state.order_length > 1 & state.order[1] = FIRST_LANE1 then
      order_pop(state);
      order_pop(state);
    else
      error "a younger request is decided before an older one";
    end;
  elsif issue0 then
    if state.order[0] = FIRST_LANE1 then
      error "a younger request is decided before an older one";
    elsif state.order[0] = FIRST_BOTH then
      state.order[0] := FIRST_LANE1;
    else
      order_pop(state);
    end;
  elsif issue1 then
    if state.order[0] != FIRST_LANE1 then
      error "a younger request is decided before an older one";
    end;
    order_pop(state);
  end;
end;

-- ----------------------------------------------------------------------------
-- Decision
-- ----------------------------------------------------------------------------

function bucket_pending(var state : chip_t; current : decision_t; lane : lane_t; row : row_t) : boolean;
begin
  if lane = 1 & current.valid then
    if tuple_row(current.tuple) = row then
      return true;
    end;
  end;
  return exists age : age_t do
    exists other : lane_t do
      state.table[age][other].valid & tuple_row(state.table[age][other].tuple) = row
    end
  end;
end;

-- Youngest table entry of a tuple: lane 0 of this cycle, then by age and lane
function youngest(var state : chip_t; current : decision_t; lane : lane_t; tuple : tuple_t) : decision_t;
var
  none : decision_t;
begin
  if lane = 1 & current.valid then
    if current.tuple = tuple then
      return current;
    end;
  end;
  for age : age_t do
    for step : lane_t do
      if state.table[age][1 - step].valid then
        if state.table[age][1 - step].tuple = tuple then
          return state.table[age][1 - step];
        end;
      end;
    end;
  end;
  clear_decision(none);
  return none;
end;

procedure decide(var state : chip_t; var old : chip_t);
var
  request : probe_t;
  current : array [lane_t] of decision_t;
  found   : decision_t;
  entry   : tag_entry_t;
  row     : row_t;
  slot    : slot_t;
  view    : row_data_t;
begin
  for lane : lane_t do
    clear_decision(current[lane]);
    clear_commit(state.spine_commit[lane]);
    request := old.spine_result[lane];

    if request.valid then
      if request.op != FILLER then
        assert request.seq = state.next_decide[lane] "grants of one lane out of request order";
        state.next_decide[lane] := (request.seq + 1) % 8;
      end;

      -- allocation in the modelled SRAM
      if request.op = ALLOCATE & request.probed & request.inside then
        row := tuple_row(request.tuple);
        if request.free & !request.claimed & !bucket_pending(old, current[0], lane, row) then
          slot := request.free_slot;
          assert state.owner[request.tuple] = SLOTS "tuple granted twice";
          view := reference_view(state, row);
          assert view[slot] = 0 "slot granted while occupied";
          state.owner[request.tuple] := slot;
          current[lane].valid := true;
          current[lane].claim := true;
          current[lane].tuple := request.tuple;
          current[lane].slot := slot;
        end;

      -- release
      elsif request.op = RELEASE then
        found := youngest(old, current[0], lane, request.tuple);
        if found.valid then
          if found.claim then
            current[lane].valid := true;
            current[lane].claim := false;
            current[lane].tuple := request.tuple;
            current[lane].slot := found.slot;
          end;
        elsif request.claimed then
          current[lane].valid := true;
          current[lane].claim := false;
          current[lane].tuple := request.tuple;
          current[lane].slot := request.claim_slot;
        end;
        if current[lane].valid then
          assert state.owner[request.tuple] = current[lane].slot "release freed a slot the tuple does not hold";
          state.owner[request.tuple] := SLOTS;
        else
          assert state.owner[request.tuple] = SLOTS "release missed a held tuple";
        end;
      end;

      -- commit registers
      if current[lane].valid then
        state.spine_commit[lane].valid := true;
        state.spine_commit[lane].claim := current[lane].claim;
        state.spine_commit[lane].inside := true;
        state.spine_commit[lane].slot := current[lane].slot;
        state.spine_commit[lane].seq := request.seq;
        state.spine_commit[lane].tuple := request.tuple;
      elsif request.probed & !request.inside then
        state.spine_commit[lane].valid := true;
        state.spine_commit[lane].claim := true;
        state.spine_commit[lane].inside := false;
        if request.op != FILLER then
          state.spine_commit[lane].seq := request.seq;
        end;
      elsif request.probed then
        entry := state.tag_table[lane][DECISION_AGE % TAG_COUNT];
        if entry.valid then
          if entry.seq = request.seq then
            clear_tag(state.tag_table[lane][DECISION_AGE % TAG_COUNT]);
          end;
        end;
      end;
    end;
  end;

  -- winner table
  for age := WINDOW to 2 by -1 do
    state.table[age] := old.table[age - 1];
  end;
  state.table[1] := current;
end;

-- ----------------------------------------------------------------------------
-- Start
-- ----------------------------------------------------------------------------

-- pending: records of the other SRAMs left in the write buffer, which can
-- hold the almost-full stop from the first cycle
ruleset first_held : boolean; second_held : boolean; foreign_held : boolean;
        pending : 0..2 do
  startstate "idle bank with claims"
  begin
    undefine chip;

    for lane : lane_t do
      chip.ready[lane] := true;
      chip.skid_count[lane] := 0;
      clear_front(chip.hash[lane]);
      for index := 0 to SKID_ENTRIES - 1 do
        clear_front(chip.skid[index][lane]);
      end;
      clear_probe(chip.issued[lane]);
      clear_probe(chip.input[lane]);
      clear_probe(chip.matched[lane]);
      clear_probe(chip.result[lane]);
      clear_probe(chip.spine_result[lane]);
      clear_commit(chip.spine_commit[lane]);
      clear_commit(chip.bank_commit[lane]);
      for tag : tag_t do
        clear_tag(chip.tag_table[lane][tag]);
      end;
      for age : age_t do
        clear_decision(chip.table[age][lane]);
      end;
      chip.next_accept[lane] := 0;
      chip.next_decide[lane] := 0;
      chip.head_wait[lane] := 0;
    end;
    chip.hold_turn := false;
    chip.accepted := 0;
    chip.order_length := 0;

    -- storage: an optional foreign claim in slot 0 of row 0, then each held
    -- tuple in the lowest free slot of its row
    for row : row_t do
      for slot : slot_t do
        chip.sram[row][slot] := 0;
        clear_record(chip.buffer[row][slot]);
      end;
      chip.foreign[row] := SLOTS;
    end;
    if foreign_held then
      chip.foreign[0] := 0;
      chip.sram[0][0] := FOREIGN_FP;
    end;
    for tuple : tuple_t do
      chip.owner[tuple] := SLOTS;
      if (tuple = 1 & first_held) | (tuple = 2 & second_held) then
        for slot := SLOTS - 1 to 0 by -1 do
          if chip.sram[tuple_row(tuple)][slot] = 0 then
            chip.owner[tuple] := slot;
          end;
        end;
        if chip.owner[tuple] != SLOTS then
          chip.sram[tuple_row(tuple)][chip.owner[tuple]] := tuple_fp(tuple);
        end;
      end;
    end;

    chip.other_records := pending;
    chip.other_read := false;
    chip.drain_busy := false;
    chip.bank_full := BUFFER_RECORDS - pending < MARGIN;
    chip.spine_full := chip.bank_full;
  end;
end;

-- ----------------------------------------------------------------------------
-- Clock edge
-- ----------------------------------------------------------------------------

-- kind: 0 idle, 1 and 2 allocate tuple 1 or 2, 3 and 4 release tuple 1 or 2,
-- 5 filler allocation in another SRAM of the bank. placed: 1 + the lane whose
-- allocation head takes its candidate from the modelled SRAM, or 0.
ruleset kind0 : kind_t; kind1 : kind_t; placed : 0..2 do
  rule "clock"
    (kind0 = 0 | chip.ready[0]) & (kind1 = 0 | chip.ready[1]) &
    chip.accepted + (kind0 >= 1 & kind0 <= 4 ? 1 : 0) + (kind1 >= 1 & kind1 <= 4 ? 1 : 0)
      <= REQUEST_LIMIT &
    (!FILLERS | kind0 = kind1) &
    (placed = 0 | (issue_open(chip) & chip.hash[placed - 1].valid &
                   chip.hash[placed - 1].op = ALLOCATE))
  ==>
  var
    old      : chip_t;
    issue    : array [lane_t] of boolean;
    probed   : array [lane_t] of boolean;
    inside   : array [lane_t] of boolean;
    merged   : array [lane_t] of boolean;
    kind     : array [lane_t] of kind_t;
    view     : row_data_t;
    row      : row_t;
    entry    : tag_entry_t;
    occupied : count_t;
  begin
    old := chip;
    kind[0] := kind0;
    kind[1] := kind1;

    -- The tag is the issue cycle modulo TAG_COUNT. The table is rotated every
    -- edge so that a probe's entry sits at its age since issue, which keeps
    -- the cycle count out of the state.
    for lane : lane_t do
      for tag : tag_t do
        chip.tag_table[lane][tag] := old.tag_table[lane][(tag + TAG_COUNT - 1) % TAG_COUNT];
      end;
    end;

    -- drain of the modelled SRAM
    for lane : lane_t do
      merged[lane] := false;
    end;
    if !sram_probed(old) then
      if !old.drain_busy then
        if exists any : row_t do row_buffered(old, any) end then
          row := old.oldest_row;
          chip.drain_busy := true;
          chip.drain_row := row;
          chip.drain_data := old.sram[row];
        end;
      else
        row := old.drain_row;
        view := old.drain_data;
        for slot : slot_t do
          if old.buffer[row][slot].valid then
            view[slot] := old.buffer[row][slot].entry;
          end;
          clear_record(chip.buffer[row][slot]);
        end;
        for lane : lane_t do
          if keyed_commit(old, lane) then
            if commit_row(old, lane) = row then
              view[old.bank_commit[lane].slot] := commit_entry(old, lane);
              merged[lane] := true;
            end;
          end;
        end;
        chip.sram[row] := view;
        chip.drain_busy := false;
        undefine chip.drain_row;
        undefine chip.drain_data;
      end;
    end;

    -- drain of the other SRAMs, only in cycles with no probe in the bank
    if !bank_probed(old) then
      if old.other_read then
        chip.other_records := old.other_records - 1;
        chip.other_read := false;
      elsif old.other_records > 0 then
        chip.other_read := true;
      end;
    end;

    -- commit register into the write buffer, lane 1 last
    for lane : lane_t do
      if old.bank_commit[lane].valid then
        if !old.bank_commit[lane].inside then
          chip.other_records := chip.other_records + 1;
        elsif !merged[lane] then
          chip.buffer[commit_row(old, lane)][old.bank_commit[lane].slot].valid := true;
          chip.buffer[commit_row(old, lane)][old.bank_commit[lane].slot].entry := commit_entry(old, lane);
        end;
        entry := chip.tag_table[lane][(COMMIT_AGE + 1) % TAG_COUNT];
        if entry.valid then
          if same_seq(entry.seq, old.bank_commit[lane].seq) then
            clear_tag(chip.tag_table[lane][(COMMIT_AGE + 1) % TAG_COUNT]);
          end;
        end;
      end;
      chip.bank_commit[lane] := old.spine_commit[lane];
    end;
    assert buffer_count(chip) <= BUFFER_RECORDS "write buffer overflow";

    -- row of the oldest record, for the next drain read
    undefine chip.oldest_row;
    for row := ROWS - 1 to 0 by -1 do
      if row_buffered(chip, row) then
        if isundefined(chip.oldest_row) | row_buffered(old, row) then
          chip.oldest_row := row;
        end;
      end;
    end;
    if !isundefined(old.oldest_row) then
      if row_buffered(chip, old.oldest_row) then
        chip.oldest_row := old.oldest_row;
      end;
    end;

    -- almost full, registered in the bank and then in the spine
    occupied := buffer_count(chip);
    for lane : lane_t do
      if chip.bank_commit[lane].valid then
        occupied := occupied + 1;
      end;
    end;
    chip.bank_full := BUFFER_RECORDS - occupied < MARGIN;
    chip.spine_full := old.bank_full;

    -- decision, cycle 7
    decide(chip, old);

    -- result stages
    chip.spine_result := old.result;
    chip.result := old.matched;

    -- match and tag table write, cycle 4
    for lane : lane_t do
      chip.matched[lane] := old.input[lane];
      if old.input[lane].valid & old.input[lane].probed then
        clear_tag(chip.tag_table[lane][MATCH_AGE]);
        chip.tag_table[lane][MATCH_AGE].valid := true;
        chip.tag_table[lane][MATCH_AGE].inside := old.input[lane].inside;
        if old.input[lane].op != FILLER then
          chip.tag_table[lane][MATCH_AGE].seq := old.input[lane].seq;
        end;
        if old.input[lane].inside then
          chip.tag_table[lane][MATCH_AGE].tuple := old.input[lane].tuple;
          view := probe_view(old, tuple_row(old.input[lane].tuple));
          chip.matched[lane].claimed := false;
          chip.matched[lane].free := false;
          for slot := SLOTS - 1 to 0 by -1 do
            if view[slot] = tuple_fp(old.input[lane].tuple) then
              chip.matched[lane].claimed := true;
              chip.matched[lane].claim_slot := slot;
            end;
            if view[slot] = 0 then
              chip.matched[lane].free := true;
              chip.matched[lane].free_slot := slot;
            end;
          end;
        end;
      end;
    end;
    chip.input := old.issued;

    -- issue, cycle 2
    for lane : lane_t do
      issue[lane] := false;
      probed[lane] := true;
      inside[lane] := false;
    end;
    if placed != 0 then
      inside[placed - 1] := true;
    end;
    if !old.spine_full then
      if old.hold_turn then
        assert old.hash[1].valid & old.hash[1].op = RELEASE "held release lost";
        issue[1] := true;
        inside[1] := true;
        chip.hold_turn := false;
      else
        for lane : lane_t do
          issue[lane] := old.hash[lane].valid;
          if issue[lane] & old.hash[lane].op = RELEASE then
            inside[lane] := true;
          end;
        end;
        if issue[0] & issue[1] & inside[0] & inside[1] then
          if head_row(old, 0) != head_row(old, 1) then
            if old.hash[0].op = RELEASE & old.hash[1].op = RELEASE then
              issue[1] := false;
              chip.hold_turn := true;
            elsif old.hash[0].op = RELEASE then
              probed[1] := false;
              inside[1] := false;
            else
              probed[0] := false;
              inside[0] := false;
            end;
          end;
        end;
      end;
    end;
    if ACCEPT_ORDER then
      order_issue(chip, issue[0], issue[1]);
    end;
    for lane : lane_t do
      clear_probe(chip.issued[lane]);
      if issue[lane] then
        make_probe(chip.issued[lane], old.hash[lane], probed[lane], inside[lane]);
        chip.head_wait[lane] := 0;
      elsif old.hash[lane].valid then
        assert old.head_wait[lane] < MAX_WAIT "request waits too long at the issue stage";
        chip.head_wait[lane] := old.head_wait[lane] + 1;
      end;
    end;

    -- skid and hash stage, cycle 1
    for lane : lane_t do
      if issue[lane] | !old.hash[lane].valid then
        if old.skid_count[lane] > 0 then
          chip.hash[lane] := old.skid[0][lane];
          for index := 0 to SKID_ENTRIES - 2 do
            chip.skid[index][lane] := old.skid[index + 1][lane];
          end;
          clear_front(chip.skid[SKID_ENTRIES - 1][lane]);
          chip.skid_count[lane] := old.skid_count[lane] - 1;
        else
          clear_front(chip.hash[lane]);
        end;
      end;
    end;

    -- request transfer, edge 0
    for lane : lane_t do
      if kind[lane] != 0 then
        assert chip.skid_count[lane] < SKID_ENTRIES "skid overflow";
        chip.skid[chip.skid_count[lane]][lane].valid := true;
        chip.skid[chip.skid_count[lane]][lane].op := kind_op(kind[lane]);
        chip.skid[chip.skid_count[lane]][lane].tuple := kind_tuple(kind[lane]);
        chip.skid_count[lane] := chip.skid_count[lane] + 1;
        if kind[lane] != 5 then
          chip.skid[chip.skid_count[lane] - 1][lane].seq := old.next_accept[lane];
          chip.next_accept[lane] := (old.next_accept[lane] + 1) % 8;
          chip.accepted := chip.accepted + 1;
        end;
      end;
      chip.ready[lane] := chip.skid_count[lane] < SKID_ENTRIES;
    end;
    if ACCEPT_ORDER then
      if kind0 != 0 & kind1 != 0 then
        order_push(chip, FIRST_BOTH);
      elsif kind0 != 0 then
        order_push(chip, FIRST_LANE0);
      elsif kind1 != 0 then
        order_push(chip, FIRST_LANE1);
      end;
    end;

    -- sequence numbers restart once nothing refers to them
    if !in_flight(chip) & tags_idle(chip) then
      for lane : lane_t do
        chip.next_accept[lane] := 0;
        chip.next_decide[lane] := 0;
      end;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "every commit finds the tag table entry of its probe"
  forall lane : lane_t do commit_tagged(chip, lane) end;

invariant "stored claims match the grants"
  forall row : row_t do row_settled(chip, row) end;
