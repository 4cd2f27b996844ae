-- ============================================================================
-- protocol.m  Claim messages between two lanes and one bank
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------

const
  SLOTS         : 2;
  TAGS          : 2;
  QUEUE         : 2;
  CHANNEL       : 2;
  TABLE_ENTRIES : 4;
  REQUEST_LIMIT : 4;
  TAG_HOLD      : 1;

-- TAG_HOLD 1 keeps a tag in use until its commit has landed in the bank,
-- TAG_HOLD 0 only until its decision.

-- ----------------------------------------------------------------------------
-- Types
-- ----------------------------------------------------------------------------

type
  lane_t   : 0..1;
  tuple_t  : 1..2;
  fp_t     : 0..2;
  slot_t   : 0..SLOTS - 1;
  place_t  : 0..SLOTS;
  tag_t    : 0..TAGS - 1;
  seq_t    : 0..3;
  op_t     : enum { ALLOCATE, RELEASE };
  status_t : enum { GRANTED, REFUSED, RELEASED, NOT_FOUND };

  row_t : array [slot_t] of fp_t;

  probe_t : record
    valid : boolean;
    op    : op_t;
    tuple : tuple_t;
    tag   : tag_t;
    seq   : seq_t;
  end;

  result_t : record
    valid      : boolean;
    op         : op_t;
    tuple      : tuple_t;
    tag        : tag_t;
    seq        : seq_t;
    claimed    : boolean;
    claim_slot : slot_t;
    free       : boolean;
    free_slot  : slot_t;
  end;

  commit_t : record
    lane  : lane_t;
    tag   : tag_t;
    claim : boolean;
    slot  : slot_t;
    seq   : seq_t;
  end;

  grant_t : record
    seq    : seq_t;
    status : status_t;
  end;

  tag_entry_t : record
    valid : boolean;
    tuple : tuple_t;
    seq   : seq_t;
  end;

  -- hidden: the probe of (lane, tag) was matched before this commit landed
  decision_t : record
    claim  : boolean;
    tuple  : tuple_t;
    slot   : slot_t;
    landed : boolean;
    hidden : array [lane_t] of array [tag_t] of boolean;
  end;

  record_t : record
    valid : boolean;
    entry : fp_t;
  end;

var
  -- lanes
  accepted      : 0..REQUEST_LIMIT;
  next_seq      : array [lane_t] of seq_t;
  expected_seq  : array [lane_t] of seq_t;
  outstanding   : array [lane_t] of 0..QUEUE;
  grants        : array [lane_t] of array [0..QUEUE - 1] of grant_t;
  grant_count   : array [lane_t] of 0..QUEUE;

  -- spine to bank and back
  probes        : array [0..CHANNEL - 1] of array [lane_t] of probe_t;
  probe_count   : 0..CHANNEL;
  results       : array [0..CHANNEL - 1] of array [lane_t] of result_t;
  result_count  : 0..CHANNEL;
  commits       : array [0..REQUEST_LIMIT - 1] of commit_t;
  commit_count  : 0..REQUEST_LIMIT;

  -- spine
  tag_busy      : array [lane_t] of array [tag_t] of boolean;
  table         : array [0..TABLE_ENTRIES - 1] of decision_t;
  table_count   : 0..TABLE_ENTRIES;

  -- bank
  tag_table     : array [lane_t] of array [tag_t] of tag_entry_t;
  sram          : row_t;
  buffer        : array [slot_t] of record_t;
  drain_busy    : boolean;
  drain_data    : row_t;

  -- reference
  owner         : array [tuple_t] of place_t;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

function fingerprint(tuple : tuple_t) : fp_t;
begin
  return tuple;
end;

function reference_row() : row_t;
var
  row : row_t;
begin
  for slot : slot_t do
    row[slot] := 0;
  end;
  for tuple : tuple_t do
    if owner[tuple] != SLOTS then
      row[owner[tuple]] := fingerprint(tuple);
    end;
  end;
  return row;
end;

-- SRAM under the write buffer, as a probe sees it
function bank_row() : row_t;
var
  row : row_t;
begin
  row := sram;
  for slot : slot_t do
    if buffer[slot].valid then
      row[slot] := buffer[slot].entry;
    end;
  end;
  return row;
end;

-- Bank row with the commits still in flight applied in order
function settled_row() : row_t;
var
  row : row_t;
begin
  row := bank_row();
  for index := 0 to REQUEST_LIMIT - 1 do
    if index < commit_count then
      if commits[index].claim then
        row[commits[index].slot] := fingerprint(tag_table[commits[index].lane][commits[index].tag].tuple);
      else
        row[commits[index].slot] := 0;
      end;
    end;
  end;
  return row;
end;

function rows_agree() : boolean;
var
  settled   : row_t;
  reference : row_t;
begin
  settled := settled_row();
  reference := reference_row();
  return settled = reference;
end;

function commits_tagged() : boolean;
begin
  return forall index : 0..REQUEST_LIMIT - 1 do
    index >= commit_count |
    (tag_table[commits[index].lane][commits[index].tag].valid &
     tag_table[commits[index].lane][commits[index].tag].seq = commits[index].seq)
  end;
end;

procedure clear_probe(var probe : probe_t);
begin
  undefine probe;
  probe.valid := false;
end;

procedure clear_result(var result : result_t);
begin
  undefine result;
  result.valid := false;
end;

procedure clear_tag(var entry : tag_entry_t);
begin
  undefine entry;
  entry.valid := false;
end;

procedure clear_record(var buffered : record_t);
begin
  undefine buffered;
  buffered.valid := false;
end;

-- Landed entries that no undecided probe missed are of no further use
procedure retire_decisions();
var
  kept : 0..TABLE_ENTRIES;
begin
  kept := 0;
  for index := 0 to TABLE_ENTRIES - 1 do
    if index < table_count then
      if !table[index].landed |
         exists lane : lane_t do exists tag : tag_t do table[index].hidden[lane][tag] end end then
        table[kept] := table[index];
        kept := kept + 1;
      end;
    end;
  end;
  for index := 0 to TABLE_ENTRIES - 1 do
    if index >= kept then
      undefine table[index];
    end;
  end;
  table_count := kept;
end;

procedure append_decision(claim : boolean; tuple : tuple_t; slot : slot_t);
begin
  -- a full table forgets its oldest entry, as a table of fixed depth would
  if table_count = TABLE_ENTRIES then
    for index := 0 to TABLE_ENTRIES - 2 do
      table[index] := table[index + 1];
    end;
    table_count := table_count - 1;
  end;
  table[table_count].claim := claim;
  table[table_count].tuple := tuple;
  table[table_count].slot := slot;
  table[table_count].landed := false;
  for lane : lane_t do
    for tag : tag_t do
      table[table_count].hidden[lane][tag] := false;
    end;
  end;
  -- every probe already matched and not yet decided missed this commit
  for index := 0 to CHANNEL - 1 do
    if index < result_count then
      for lane : lane_t do
        if results[index][lane].valid then
          table[table_count].hidden[lane][results[index][lane].tag] := true;
        end;
      end;
    end;
  end;
  table_count := table_count + 1;
end;

function bucket_pending(lane : lane_t; tag : tag_t) : boolean;
begin
  return exists index : 0..TABLE_ENTRIES - 1 do
    index < table_count & table[index].hidden[lane][tag]
  end;
end;

-- ----------------------------------------------------------------------------
-- Start
-- ----------------------------------------------------------------------------

ruleset first_slot : place_t; second_slot : place_t do
  startstate "bank with claims"
  begin
    undefine grants;
    undefine probes;
    undefine results;
    undefine commits;
    undefine table;
    undefine drain_data;
    accepted := 0;
    probe_count := 0;
    result_count := 0;
    commit_count := 0;
    table_count := 0;
    drain_busy := false;
    for lane : lane_t do
      next_seq[lane] := 0;
      expected_seq[lane] := 0;
      outstanding[lane] := 0;
      grant_count[lane] := 0;
      for tag : tag_t do
        tag_busy[lane][tag] := false;
        clear_tag(tag_table[lane][tag]);
      end;
    end;
    for slot : slot_t do
      sram[slot] := 0;
      clear_record(buffer[slot]);
    end;
    owner[1] := first_slot;
    owner[2] := second_slot;
    if first_slot != SLOTS & first_slot = second_slot then
      owner[2] := SLOTS;
    end;
    for tuple : tuple_t do
      if owner[tuple] != SLOTS then
        sram[owner[tuple]] := fingerprint(tuple);
      end;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Spine issues a pair of probes
-- ----------------------------------------------------------------------------

-- kind: 0 none, 1 and 2 allocate tuple 1 or 2, 3 and 4 release tuple 1 or 2.
-- Two allocations issued together use opposite halves of the port space, so
-- at most one of them can reach this bucket.
ruleset kind0 : 0..4; kind1 : 0..4 do
  rule "issue"
    (kind0 != 0 | kind1 != 0) &
    !(kind0 >= 1 & kind0 <= 2 & kind1 >= 1 & kind1 <= 2) &
    accepted + (kind0 != 0 ? 1 : 0) + (kind1 != 0 ? 1 : 0) <= REQUEST_LIMIT &
    probe_count < CHANNEL &
    (kind0 = 0 | (outstanding[0] < QUEUE & exists tag : tag_t do !tag_busy[0][tag] end)) &
    (kind1 = 0 | (outstanding[1] < QUEUE & exists tag : tag_t do !tag_busy[1][tag] end))
  ==>
  var
    kind : array [lane_t] of 0..4;
    free : tag_t;
  begin
    kind[0] := kind0;
    kind[1] := kind1;
    for lane : lane_t do
      clear_probe(probes[probe_count][lane]);
      if kind[lane] != 0 then
        for tag := TAGS - 1 to 0 by -1 do
          if !tag_busy[lane][tag] then
            free := tag;
          end;
        end;
        tag_busy[lane][free] := true;
        probes[probe_count][lane].valid := true;
        probes[probe_count][lane].op := (kind[lane] <= 2 ? ALLOCATE : RELEASE);
        probes[probe_count][lane].tuple := (kind[lane] = 1 | kind[lane] = 3 ? 1 : 2);
        probes[probe_count][lane].tag := free;
        probes[probe_count][lane].seq := next_seq[lane];
        next_seq[lane] := (next_seq[lane] + 1) % 4;
        outstanding[lane] := outstanding[lane] + 1;
        accepted := accepted + 1;
      end;
    end;
    probe_count := probe_count + 1;
  end;
end;

-- ----------------------------------------------------------------------------
-- Bank serves the oldest probe pair with one read
-- ----------------------------------------------------------------------------

rule "probe"
  probe_count > 0 & result_count < CHANNEL
==>
var
  row   : row_t;
  probe : probe_t;
begin
  row := bank_row();
  for lane : lane_t do
    probe := probes[0][lane];
    clear_result(results[result_count][lane]);
    if probe.valid then
      tag_table[lane][probe.tag].valid := true;
      tag_table[lane][probe.tag].tuple := probe.tuple;
      tag_table[lane][probe.tag].seq := probe.seq;

      results[result_count][lane].valid := true;
      results[result_count][lane].op := probe.op;
      results[result_count][lane].tuple := probe.tuple;
      results[result_count][lane].tag := probe.tag;
      results[result_count][lane].seq := probe.seq;
      results[result_count][lane].claimed := false;
      results[result_count][lane].free := false;
      for slot := SLOTS - 1 to 0 by -1 do
        if row[slot] = fingerprint(probe.tuple) then
          results[result_count][lane].claimed := true;
          results[result_count][lane].claim_slot := slot;
        end;
        if row[slot] = 0 then
          results[result_count][lane].free := true;
          results[result_count][lane].free_slot := slot;
        end;
      end;

      -- every commit not yet in the bank is missed by this probe
      for index := 0 to TABLE_ENTRIES - 1 do
        if index < table_count then
          if !table[index].landed then
            table[index].hidden[lane][probe.tag] := true;
          end;
        end;
      end;
    end;
  end;
  result_count := result_count + 1;

  for index := 0 to CHANNEL - 2 do
    probes[index] := probes[index + 1];
  end;
  probe_count := probe_count - 1;
  for lane : lane_t do
    clear_probe(probes[probe_count][lane]);
  end;
end;

-- ----------------------------------------------------------------------------
-- Spine decides the oldest result pair, lane 0 first
-- ----------------------------------------------------------------------------

rule "decide"
  result_count > 0 &
  (forall lane : lane_t do !results[0][lane].valid | grant_count[lane] < QUEUE end)
==>
var
  result : result_t;
  status : status_t;
  commit : boolean;
  claim  : boolean;
  slot   : slot_t;
  found  : boolean;
  row    : row_t;
begin
  for lane : lane_t do
    result := results[0][lane];
    if result.valid then
      commit := false;

      if result.op = ALLOCATE then
        status := REFUSED;
        if result.free & !result.claimed & !bucket_pending(lane, result.tag) then
          slot := result.free_slot;
          assert owner[result.tuple] = SLOTS "tuple granted twice";
          row := reference_row();
          assert row[slot] = 0 "slot granted while occupied";
          owner[result.tuple] := slot;
          status := GRANTED;
          commit := true;
          claim := true;
        end;
      else
        -- youngest missed decision on this tuple overrides the probe
        found := false;
        for index := 0 to TABLE_ENTRIES - 1 do
          if index < table_count then
            if table[index].hidden[lane][result.tag] & table[index].tuple = result.tuple then
              found := true;
              commit := table[index].claim;
              slot := table[index].slot;
            end;
          end;
        end;
        if !found & result.claimed then
          commit := true;
          slot := result.claim_slot;
        end;
        claim := false;
        if commit then
          assert owner[result.tuple] = slot "release freed a slot the tuple does not hold";
          owner[result.tuple] := SLOTS;
          status := RELEASED;
        else
          assert owner[result.tuple] = SLOTS "release missed a held tuple";
          status := NOT_FOUND;
        end;
      end;

      if commit then
        commits[commit_count].lane := lane;
        commits[commit_count].tag := result.tag;
        commits[commit_count].claim := claim;
        commits[commit_count].slot := slot;
        commits[commit_count].seq := result.seq;
        commit_count := commit_count + 1;
      else
        if TAG_HOLD = 1 then
          tag_busy[lane][result.tag] := false;
        end;
      end;
      if TAG_HOLD = 0 then
        tag_busy[lane][result.tag] := false;
      end;

      grants[lane][grant_count[lane]].seq := result.seq;
      grants[lane][grant_count[lane]].status := status;
      grant_count[lane] := grant_count[lane] + 1;

      -- lane 1 of this pair was matched before this commit could land
      clear_result(results[0][lane]);
      if commit then
        append_decision(claim, result.tuple, slot);
      end;
      for index := 0 to TABLE_ENTRIES - 1 do
        if index < table_count then
          table[index].hidden[lane][result.tag] := false;
        end;
      end;
    end;
  end;

  for index := 0 to CHANNEL - 2 do
    results[index] := results[index + 1];
  end;
  result_count := result_count - 1;
  for lane : lane_t do
    clear_result(results[result_count][lane]);
  end;
  retire_decisions();
end;

-- ----------------------------------------------------------------------------
-- Bank takes the oldest commit into the write buffer
-- ----------------------------------------------------------------------------

rule "land"
  commit_count > 0
==>
var
  commit : commit_t;
  entry  : tag_entry_t;
  marked : boolean;
begin
  commit := commits[0];
  entry := tag_table[commit.lane][commit.tag];
  if !entry.valid then
    error "commit for a tag with no probe";
  end;
  if entry.seq != commit.seq then
    error "commit for a tag now held by another probe";
  end;

  buffer[commit.slot].valid := true;
  buffer[commit.slot].entry := (commit.claim ? fingerprint(entry.tuple) : 0);
  clear_tag(tag_table[commit.lane][commit.tag]);
  if TAG_HOLD = 1 then
    tag_busy[commit.lane][commit.tag] := false;
  end;

  marked := false;
  for index := 0 to TABLE_ENTRIES - 1 do
    if !marked & index < table_count then
      if !table[index].landed then
        table[index].landed := true;
        marked := true;
      end;
    end;
  end;

  for index := 0 to REQUEST_LIMIT - 2 do
    commits[index] := commits[index + 1];
  end;
  commit_count := commit_count - 1;
  undefine commits[commit_count];
  retire_decisions();
end;

-- ----------------------------------------------------------------------------
-- Drain, read then merge and write
-- ----------------------------------------------------------------------------

rule "drain read"
  !drain_busy & exists slot : slot_t do buffer[slot].valid end
==>
begin
  drain_busy := true;
  drain_data := sram;
end;

rule "drain write"
  drain_busy
==>
begin
  for slot : slot_t do
    if buffer[slot].valid then
      drain_data[slot] := buffer[slot].entry;
    end;
    clear_record(buffer[slot]);
  end;
  sram := drain_data;
  drain_busy := false;
  undefine drain_data;
end;

-- ----------------------------------------------------------------------------
-- Lanes take their grants
-- ----------------------------------------------------------------------------

ruleset lane : lane_t do
  rule "grant"
    grant_count[lane] > 0
  ==>
  begin
    if grants[lane][0].seq != expected_seq[lane] then
      error "grant out of request order";
    end;
    expected_seq[lane] := (expected_seq[lane] + 1) % 4;
    outstanding[lane] := outstanding[lane] - 1;
    for index := 0 to QUEUE - 2 do
      grants[lane][index] := grants[lane][index + 1];
    end;
    grant_count[lane] := grant_count[lane] - 1;
    undefine grants[lane][grant_count[lane]];
  end;
end;

-- ----------------------------------------------------------------------------
-- End of the run
-- ----------------------------------------------------------------------------

-- Every rule above uses up a request or a message, so each run ends. The
-- verifier flags a state with no rule enabled, and this rule is enabled only
-- once every request has its grant and the bank is idle.
rule "finished"
  accepted = REQUEST_LIMIT &
  outstanding[0] = 0 & outstanding[1] = 0 &
  probe_count = 0 & result_count = 0 & commit_count = 0 &
  !drain_busy & !exists slot : slot_t do buffer[slot].valid end
==>
begin
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "every commit in flight names its own probe"
  commits_tagged();

invariant "stored claims match the grants"
  rows_agree();
