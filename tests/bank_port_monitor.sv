// ----------------------------------------------------------------------------
// bank_port_monitor.sv  Bank port checks bound into every pra_bank copy
// ----------------------------------------------------------------------------
// Bound into every copy of pra_bank rather than named from the bench, so
// that it finds each copy whether the bank is RTL or a netlist, where the
// instance names differ. It sees the bank's own pins only, and samples them
// at the falling edge, when the outputs of the last rising edge and the
// inputs for the next one have settled.
module pra_bank_port_monitor (
  input logic        clk,
  input logic        rst,
  input logic        clear_start,
  input logic        clear_busy,
  input logic        probe_valid_0,
  input logic [9:0]  probe_bucket_0,
  input logic [14:0] probe_fp_0,
  input logic [2:0]  probe_tag_0,
  input logic        probe_valid_1,
  input logic [9:0]  probe_bucket_1,
  input logic [14:0] probe_fp_1,
  input logic [2:0]  probe_tag_1,
  input logic        commit_valid_0,
  input logic        commit_op_0,
  input logic [2:0]  commit_tag_0,
  input logic [2:0]  commit_slot_0,
  input logic        commit_valid_1,
  input logic        commit_op_1,
  input logic [2:0]  commit_tag_1,
  input logic [2:0]  commit_slot_1,
  input logic        result_valid_0,
  input logic        result_claimed_0,
  input logic [2:0]  result_claim_slot_0,
  input logic        result_free_0,
  input logic [2:0]  result_free_slot_0,
  input logic        result_valid_1,
  input logic        result_claimed_1,
  input logic [2:0]  result_claim_slot_1,
  input logic        result_free_1,
  input logic [2:0]  result_free_slot_1,
  input logic        almost_full,
  input logic        idle
);

  localparam int POSITIONS        = 32;
  localparam int ALMOST_FULL_OVER = 14;

  typedef struct packed {
    bit       valid;
    bit       claimed;
    bit [2:0] claim_slot;
    bit       free;
    bit [2:0] free_slot;
  } result_t;

  typedef struct {
    bit        valid;
    bit [9:0]  bucket;
    bit [14:0] fp;
    bit [2:0]  tag;
    longint    captured;
  } probe_t;

  typedef struct {
    bit        valid;
    bit [9:0]  bucket;
    bit [2:0]  slot;
    longint    captured;
  } record_t;

  typedef struct {
    result_t   result;
    bit [9:0]  bucket;
    longint    captured;
  } stage_t;

  string   copy_name;
  longint  edge_count = 0;
  int      reset_edges = 0;
  bit      known = 1'b0;
  bit      fields_known = 1'b0;

  // ---- bank state after the last rising edge -------------------------------
  bit        rst_held = 1'b0;
  bit        clear_start_held = 1'b0;
  probe_t    probe_held [2];
  record_t   commit_held [2];
  record_t   staged [2];
  record_t   stored [POSITIONS];
  int        buffered [4] = '{default: 0};
  int        buffered_total = 0;
  bit        read_pending [4];
  int        read_position [4];
  bit        busy;
  int        row;
  stage_t    stage [2];
  probe_t    tag_table [2][8];
  bit [15:0] bucket_entry [1024][8];

  // ---- outputs expected at the last rising edge ----------------------------
  result_t   expect_result [2];
  stage_t    expect_source [2];
  bit        expect_almost_full;
  bit        expect_idle;
  bit        expect_busy;
  bit        expect_in_reset;
  int        held_records;
  longint    held_commit [2];
  longint    held_staged [2];

  initial begin
    copy_name = $sformatf("%m");
    for (int i = copy_name.len() - 1; i > 0; i--) begin
      if (copy_name[i] == ".") begin
        copy_name = copy_name.substr(0, i - 1);
        break;
      end
    end
  end

  function automatic void fail(string text);
    $display("BENCH FAIL cycle %0d (%0t): bank %s: %s", edge_count, $realtime, copy_name, text);
    $error("BENCH FAIL: bank %s: %s", copy_name, text);
    $finish(0);
  endfunction

  function automatic string lane_commits(string where, longint captured [2]);
    string text = "";
    for (int lane = 0; lane < 2; lane++) begin
      if (captured[lane] >= 0) text = {text, $sformatf(", lane %0d's commit captured at edge %0d in the %s",
                                                       lane, captured[lane], where)};
    end
    return text;
  endfunction

  function automatic string records_text(int records);
    return $sformatf("%0d record%s in the write buffer", records, records == 1 ? "" : "s");
  endfunction

  function automatic string result_text(result_t r);
    return $sformatf("valid %0d claimed %0d slot %0d free %0d slot %0d",
                     r.valid, r.claimed, r.claim_slot, r.free, r.free_slot);
  endfunction

  function automatic result_t read_bucket(bit [9:0] bucket, bit [14:0] fp);
    result_t r = '0;
    r.valid = 1'b1;
    for (int slot = 7; slot >= 0; slot--) begin
      if (bucket_entry[bucket][slot] == {1'b1, fp}) begin
        r.claimed = 1'b1;
        r.claim_slot = 3'(slot);
      end
      if (!bucket_entry[bucket][slot][15]) begin
        r.free = 1'b1;
        r.free_slot = 3'(slot);
      end
    end
    return r;
  endfunction

  function automatic void forget_buckets();
    foreach (bucket_entry[bucket, slot]) bucket_entry[bucket][slot] = 16'h0000;
  endfunction

  // ---- outputs -------------------------------------------------------------
  function automatic void check_outputs();
    result_t seen [2];
    seen[0] = {result_valid_0, result_claimed_0, result_claim_slot_0, result_free_0, result_free_slot_0};
    seen[1] = {result_valid_1, result_claimed_1, result_claim_slot_1, result_free_1, result_free_slot_1};

    for (int lane = 0; lane < 2; lane++) begin
      if (!fields_known) seen[lane] = {seen[lane].valid, expect_result[lane][7:0]};
      if (seen[lane] != expect_result[lane]) begin
        if (expect_source[lane].result.valid)
          fail($sformatf("lane %0d result at edge %0d is %s, expected %s for the probe of bucket %03h captured at edge %0d%s",
                         lane, edge_count, result_text(seen[lane]), result_text(expect_result[lane]),
                         expect_source[lane].bucket, expect_source[lane].captured,
                         expect_in_reset ? " and cut off by the reset" : ""));
        else
          fail($sformatf("lane %0d result at edge %0d is %s, expected all 0 without a probe captured at edge %0d",
                         lane, edge_count, result_text(seen[lane]), edge_count - 2));
      end
    end

    if (clear_busy != expect_busy)
      fail($sformatf("clear_busy is %0d at edge %0d, expected %0d (%s)", clear_busy, edge_count, expect_busy,
                     expect_in_reset ? "the reset acts" : expect_busy ? $sformatf("row %0d is next", row) :
                     "no clear runs"));

    if (idle != expect_idle) begin
      if (expect_idle)
        fail($sformatf("idle is 0 at edge %0d, expected 1: %s", edge_count,
                       expect_in_reset ? "the reset acts" :
                       "the write buffer, commit input and staging registers were empty"));
      else
        fail($sformatf("idle is 1 at edge %0d, expected 0: %s%s%s", edge_count,
                       records_text(held_records), lane_commits("commit input register", held_commit),
                       lane_commits("staging register", held_staged)));
    end

    if (almost_full != expect_almost_full)
      fail($sformatf("almost_full is %0d at edge %0d, expected %0d: %s", almost_full, edge_count,
                     expect_almost_full, expect_in_reset ? "the reset acts" :
                     $sformatf("%s%s%s", records_text(held_records),
                               lane_commits("commit input register", held_commit),
                               lane_commits("staging register", held_staged))));
  endfunction

  // ---- one rising edge -----------------------------------------------------
  // Takes the pins as the next rising edge will capture them and moves the
  // bank state across that edge. Every output comes from the state before
  // the edge, and the drains act before the buffer takes its new records.
  function automatic void advance();
    bit       reset = rst_held;
    bit       flush = clear_start_held;
    longint   next_edge = edge_count + 1;
    probe_t   probe_in [2];
    bit       commit_in [2];
    bit       op_in [2];
    bit [2:0] tag_in [2];
    bit [2:0] slot_in [2];
    int       removed [4] = '{default: -1};
    bit       fresh [2];
    int       records = buffered_total;
    int       commits = 0;
    int       target [2] = '{-1, -1};
    bit       same_key;
    bit       next_busy;
    int       next_row;
    stage_t   next_stage [2];

    // The outputs are known from the first edge at which the reset acts,
    // except the result fields at that edge.
    fields_known = known;
    if (reset) known = 1'b1;

    probe_in[0] = '{probe_valid_0, probe_bucket_0, probe_fp_0, probe_tag_0, next_edge};
    probe_in[1] = '{probe_valid_1, probe_bucket_1, probe_fp_1, probe_tag_1, next_edge};
    commit_in = '{commit_valid_0, commit_valid_1};
    op_in = '{commit_op_0, commit_op_1};
    tag_in = '{commit_tag_0, commit_tag_1};
    slot_in = '{commit_slot_0, commit_slot_1};

    // An empty bank with nothing arriving keeps its state and its outputs.
    if (!reset && !flush && !busy && records == 0 && !probe_in[0].valid && !probe_in[1].valid &&
        !commit_in[0] && !commit_in[1] && !probe_held[0].valid && !probe_held[1].valid &&
        !commit_held[0].valid && !commit_held[1].valid && !staged[0].valid && !staged[1].valid &&
        !stage[0].result.valid && !stage[1].result.valid && !read_pending[0] && !read_pending[1] &&
        !read_pending[2] && !read_pending[3]) begin
      held_records = 0;
      held_commit = '{-1, -1};
      held_staged = '{-1, -1};
      expect_in_reset = 1'b0;
      expect_idle = 1'b1;
      expect_almost_full = 1'b0;
      expect_busy = 1'b0;
      expect_source = stage;
      expect_result = '{'0, '0};
      clear_start_held = clear_start;
      rst_held = rst;
      reset_edges = 0;
      return;
    end

    // flags
    for (int lane = 0; lane < 2; lane++) begin
      held_commit[lane] = commit_held[lane].valid ? commit_held[lane].captured : -1;
      held_staged[lane] = staged[lane].valid ? staged[lane].captured : -1;
      commits += int'(commit_held[lane].valid) + int'(staged[lane].valid);
    end
    held_records = records;
    expect_in_reset = reset;
    expect_idle = reset || (records == 0 && commits == 0);
    expect_almost_full = !reset && (records + commits > ALMOST_FULL_OVER);

    // results
    for (int lane = 0; lane < 2; lane++) begin
      expect_source[lane] = stage[lane];
      expect_result[lane] = stage[lane].result.valid ? stage[lane].result : '0;
      expect_result[lane].valid = !reset && stage[lane].result.valid;
      next_stage[lane] = '{'0, probe_held[lane].bucket, probe_held[lane].captured};
      if (probe_held[lane].valid && !reset) next_stage[lane].result = read_bucket(probe_held[lane].bucket, probe_held[lane].fp);
    end

    // clear sequencer
    next_busy = busy;
    next_row = row;
    if (reset || flush) begin
      next_busy = 1'b1;
      next_row = 0;
    end else if (busy) begin
      next_row = (row + 1) % 256;
      next_busy = row != 255;
    end
    expect_busy = next_busy;

    // drains
    for (int k = 0; k < 4; k++) begin
      bit probed;
      bit start;
      bit write;
      probed = (probe_held[0].valid && probe_held[0].bucket[9:8] == 2'(k)) ||
               (probe_held[1].valid && probe_held[1].bucket[9:8] == 2'(k));
      start = !read_pending[k] && buffered[k] > 0 && !probed && !busy;
      write = read_pending[k] && !probed && !busy;
      if (write) removed[k] = read_position[k];
      if (start) begin
        for (int i = POSITIONS - 1; i >= 0; i--) begin
          if (stored[i].valid && stored[i].bucket[9:8] == 2'(k)) read_position[k] = i;
        end
      end
      read_pending[k] = start && !reset;
    end

    // write buffer
    if (reset || flush) begin
      for (int i = 0; i < POSITIONS; i++) stored[i].valid = 1'b0;
      buffered = '{default: 0};
      buffered_total = 0;
    end else begin
      same_key = staged[0].valid && staged[1].valid && staged[0].bucket == staged[1].bucket &&
                 staged[0].slot == staged[1].slot;
      for (int lane = 0; lane < 2; lane++) begin
        if (!staged[lane].valid || (lane == 0 && same_key)) continue;
        for (int i = 0; i < POSITIONS; i++) begin
          if (stored[i].valid && removed[stored[i].bucket[9:8]] != i && stored[i].bucket == staged[lane].bucket &&
              stored[i].slot == staged[lane].slot) target[lane] = i;
        end
        fresh[lane] = target[lane] < 0;
        if (fresh[lane]) begin
          for (int n = 0; n < POSITIONS; n++) begin
            int i;
            i = lane == 0 ? n : POSITIONS - 1 - n;
            if (!stored[i].valid) begin
              target[lane] = i;
              break;
            end
          end
        end
      end
      if (known && ((staged[0].valid && !same_key && target[0] < 0) || (staged[1].valid && target[1] < 0) ||
                    (target[0] >= 0 && target[0] == target[1])))
        fail($sformatf("write buffer overflow at edge %0d with %0d records", next_edge, records));
      for (int k = 0; k < 4; k++) begin
        if (removed[k] >= 0) begin
          stored[removed[k]].valid = 1'b0;
          buffered[k]--;
          buffered_total--;
        end
      end
      for (int lane = 0; lane < 2; lane++) begin
        if (target[lane] < 0) continue;
        stored[target[lane]] = staged[lane];
        if (fresh[lane]) begin
          buffered[staged[lane].bucket[9:8]]++;
          buffered_total++;
        end
      end
    end

    // staging register
    for (int lane = 0; lane < 2; lane++) begin
      staged[lane] = commit_held[lane];
      if (reset || flush) staged[lane].valid = 1'b0;
    end

    // tag table, written one edge after the probe is captured
    for (int lane = 0; lane < 2; lane++) begin
      if (probe_held[lane].valid) tag_table[lane][probe_held[lane].tag] = probe_held[lane];
    end

    // commit input register and the buckets that later probes read
    if (reset) begin
      if (reset_edges == 0) forget_buckets();
      for (int lane = 0; lane < 2; lane++) commit_held[lane].valid = 1'b0;
    end else begin
      if (flush) forget_buckets();
      for (int lane = 0; lane < 2; lane++) begin
        probe_t named;
        named = tag_table[lane][tag_in[lane]];
        commit_held[lane] = '{commit_in[lane], named.bucket, slot_in[lane], next_edge};
        if (!commit_in[lane]) continue;
        if (known && (!named.valid || named.captured != next_edge - 5))
          fail($sformatf("lane %0d commit captured at edge %0d names tag %0d, whose last probe was captured at edge %0d, not %0d",
                         lane, next_edge, tag_in[lane], named.captured, next_edge - 5));
        if (known && op_in[lane] == 1'b0 && bucket_entry[named.bucket][slot_in[lane]][15])
          fail($sformatf("lane %0d claim captured at edge %0d names slot %0d of bucket %03h, which is taken",
                         lane, next_edge, slot_in[lane], named.bucket));
        if (known && op_in[lane] == 1'b1 && !bucket_entry[named.bucket][slot_in[lane]][15])
          fail($sformatf("lane %0d free captured at edge %0d names slot %0d of bucket %03h, which is free",
                         lane, next_edge, slot_in[lane], named.bucket));
        bucket_entry[named.bucket][slot_in[lane]] = op_in[lane] ? 16'h0000 : {1'b1, named.fp};
      end
    end

    // probe input register
    for (int lane = 0; lane < 2; lane++) begin
      probe_held[lane] = probe_in[lane];
      if (reset) probe_held[lane].valid = 1'b0;
      if (known && probe_held[lane].valid && next_busy)
        fail($sformatf("lane %0d probe captured at edge %0d while the clear runs", lane, next_edge));
    end
    if (known && probe_held[0].valid && probe_held[1].valid &&
        probe_held[0].bucket[9:8] == probe_held[1].bucket[9:8] && probe_held[0].bucket != probe_held[1].bucket)
      fail($sformatf("probes captured at edge %0d read rows %02h and %02h of SRAM %0d", next_edge,
                     probe_held[0].bucket[7:0], probe_held[1].bucket[7:0], probe_held[0].bucket[9:8]));

    clear_start_held = clear_start && !reset;
    rst_held = rst;
    busy = next_busy;
    row = next_row;
    stage = next_stage;

    reset_edges = reset ? reset_edges + 1 : 0;
  endfunction

  always @(negedge clk) begin
    edge_count++;
    if (known) check_outputs();
    advance();
  end

endmodule

bind pra_bank pra_bank_port_monitor port_monitor (.*);
