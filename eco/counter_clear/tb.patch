--- a/tb/pra_top_tb.sv
+++ b/tb/pra_top_tb.sv
@@ -1762,7 +1762,8 @@
       expect_write(unknown[i], 32'hDEAD_BEEF, RING_NO_REG);
     end
     for (int addr = REG_GRANTS; addr < REG_OCCUPANCY + NUM_BANKS; addr++)
-      if (regs.exists(8'(addr))) expect_write(8'(addr), 32'h0000_0055, RING_REFUSED);
+      if (regs.exists(8'(addr)))
+        expect_write(8'(addr), 32'h0000_0055, regs.write_status(8'(addr), 32'h0000_0055, 1'b0));
     expect_write(REG_PORT_BASE, 32'd200, RING_REFUSED);
     expect_write(REG_PORT_BLOCKS, 32'd100, RING_REFUSED);
     expect_write(REG_KEY_LO, 32'h1111_2222, RING_REFUSED);
@@ -3036,6 +3037,1026 @@
   endtask
 
   // ==========================================================================
+  // Run: counter clear
+  // ==========================================================================
+  // Each event counter keeps a log of the events that the scoreboard counted
+  // since the counter's value was last known exactly, with the edges at
+  // which each request and its grant transferred. A clear or a read takes
+  // effect at one edge of its frame's window, so every value read is judged
+  // against all the cuts that this window allows.
+  localparam longint EDGE_NEVER = 64'sh1000_0000_0000_0000;
+
+  localparam int STREAM_OFF       = 0;
+  localparam int STREAM_GRANTS    = 1;
+  localparam int STREAM_LANE0     = 2;
+  localparam int STREAM_REFUSALS  = 3;
+  localparam int STREAM_RELEASES  = 4;
+  localparam int STREAM_NOT_FOUND = 5;
+  localparam int STREAM_REJECTS   = 6;
+  localparam int STREAM_HOLDS     = 7;
+
+  // Events delivered at or before early_edge lie before the cut, and
+  // events of requests taken after late_edge lie after it
+  typedef struct {
+    longint early_edge;
+    longint late_edge;
+    real    phase;
+  } cut_t;
+
+  typedef struct {
+    cut_t   clear;
+    cut_t   read;
+    longint value;
+  } clear_sample_t;
+
+  class counter_log;
+    longint acc [$];
+    longint del [$];
+    int     lo [$];
+    int     hi [$];
+    int     sum_lo [$];
+    longint latency;
+
+    function new();
+      restart();
+    endfunction
+
+    function void restart();
+      acc.delete();
+      del.delete();
+      lo.delete();
+      hi.delete();
+      sum_lo.delete();
+      latency = 0;
+    endfunction
+
+    function void add(longint accepted, longint delivered, int weight_lo, int weight_hi);
+      int n = del.size();
+      acc.push_back(accepted);
+      del.push_back(delivered);
+      lo.push_back(weight_lo);
+      hi.push_back(weight_hi);
+      sum_lo.push_back(((n > 0) ? sum_lo[n - 1] : 0) + weight_lo);
+      if (delivered - accepted > latency) latency = delivered - accepted;
+    endfunction
+
+    // Number of events delivered at or before the edge
+    function int upto(longint last_edge);
+      int low = 0;
+      int high = del.size();
+      while (low < high) begin
+        int middle = (low + high) / 2;
+        if (del[middle] <= last_edge) low = middle + 1;
+        else high = middle;
+      end
+      return low;
+    endfunction
+
+    function int sum_of_first(int n);
+      return (n == 0) ? 0 : sum_lo[n - 1];
+    endfunction
+
+    // Fewest and most events counted between two cuts
+    function void between(cut_t first, cut_t second, output int lo_sum, output int hi_sum);
+      lo_sum = 0;
+      hi_sum = 0;
+      for (int i = upto(first.early_edge); i < del.size(); i++) begin
+        if (del[i] > second.late_edge + latency) break;
+        if (acc[i] > first.late_edge && del[i] <= second.early_edge) lo_sum += lo[i];
+        if (acc[i] <= second.late_edge) hi_sum += hi[i];
+      end
+    endfunction
+
+    // Events before the cut for each edge at which it may fall, with the
+    // events of one delivery edge never split
+    function void cut_values(cut_t c, output int values [$]);
+      longint limit = EDGE_NEVER;
+      int     i;
+      for (i = upto(c.late_edge); i < del.size(); i++) begin
+        if (acc[i] > c.late_edge) begin
+          limit = del[i];
+          break;
+        end
+      end
+      values.delete();
+      i = upto(c.early_edge);
+      values.push_back(sum_of_first(i));
+      while (i < del.size() && del[i] < limit) begin
+        longint group_edge = del[i];
+        while (i < del.size() && del[i] == group_edge) i++;
+        values.push_back(sum_of_first(i));
+      end
+    endfunction
+
+    function bit explains(cut_t first, cut_t second, longint value);
+      int early [$];
+      int late [$];
+      cut_values(first, early);
+      cut_values(second, late);
+      foreach (early[i])
+        foreach (late[j])
+          if (longint'(late[j] - early[i]) == value) return 1'b1;
+      return 1'b0;
+    endfunction
+  endclass
+
+  counter_log    clear_logs [bit [7:0]];
+  realtime       edge_time [longint];
+  realtime       edge_rise = 0.0;
+  longint        log_resets = 0;
+  longint        log_holds_lo = 0;
+  longint        log_holds_hi = 0;
+  int            stream_kind = STREAM_OFF;
+  realtime       clear_lead = 30.0;
+  request_t      stream_copy;
+  claim_t        stream_left [$];
+  claim_t        stream_right [$];
+  bit [7:0]      event_counters [6] = '{REG_GRANTS, REG_REFUSALS, REG_RELEASES, REG_NOT_FOUND, REG_HOLDS, REG_REJECTS};
+
+  function automatic string counter_name(bit [7:0] addr);
+    case (addr)
+      REG_GRANTS:    return "GRANTS";
+      REG_REFUSALS:  return "REFUSALS";
+      REG_RELEASES:  return "RELEASES";
+      REG_NOT_FOUND: return "RELEASES_NOT_FOUND";
+      REG_HOLDS:     return "HOLDS";
+      default:       return "REJECTS";
+    endcase
+  endfunction
+
+  function automatic bit [7:0] status_counter(bit [2:0] status);
+    case (status)
+      ST_GRANTED:   return REG_GRANTS;
+      ST_REFUSED:   return REG_REFUSALS;
+      ST_RELEASED:  return REG_RELEASES;
+      ST_NOT_FOUND: return REG_NOT_FOUND;
+      default:      return REG_REJECTS;
+    endcase
+  endfunction
+
+  // A hold is logged with the lane 1 release that it held, as the
+  // scoreboard counts it, with the scoreboard's doubt as its weights.
+  function automatic void log_edge();
+    longint delta_lo, delta_hi;
+    edge_time[cycle] = edge_rise;
+    if (log_resets != core_resets) begin
+      log_resets = core_resets;
+      foreach (clear_logs[addr]) clear_logs[addr].restart();
+      log_holds_lo = sb.holds_lo;
+      log_holds_hi = sb.holds_hi;
+    end
+    delta_lo = sb.holds_lo - log_holds_lo;
+    delta_hi = sb.holds_hi - log_holds_hi;
+    log_holds_lo = sb.holds_lo;
+    log_holds_hi = sb.holds_hi;
+    for (int i = sb.history.size() - 1; i >= 0; i--) begin
+      request_record r = sb.history[i];
+      if (r.del != cycle) break;
+      clear_logs[status_counter(r.gnt.status)].add(r.acc, r.del, 1, 1);
+      if (r.lane == 1 && delta_hi != 0) begin
+        clear_logs[REG_HOLDS].add(r.acc, r.del, int'(delta_lo), int'(delta_hi));
+        delta_lo = 0;
+        delta_hi = 0;
+      end
+    end
+    if (delta_lo != 0 || delta_hi != 0) fail("hold counted without a lane 1 grant at its edge");
+  endfunction
+
+  task automatic counter_log_loop();
+    fork
+      forever begin
+        @(posedge clk);
+        edge_rise = $realtime;
+      end
+    join_none
+    forever begin
+      @(negedge clk);
+      log_edge();
+    end
+  endtask
+
+  function automatic longint edge_at(realtime t);
+    longint e = cycle;
+    while (e > 0 && (!edge_time.exists(e) || edge_time[e] > t)) e--;
+    return e;
+  endfunction
+
+  function automatic cut_t frame_cut(int id);
+    ring_frame f = ring.frames[id];
+    longint    e5 = edge_at(f.capture_time[5]);
+    cut_t      c;
+    c.early_edge = e5 - 8;
+    c.late_edge = edge_at(f.capture_time[14]);
+    c.phase = -1.0;
+    if (edge_time.exists(e5) && edge_time.exists(e5 + 1))
+      c.phase = (f.capture_time[5] - edge_time[e5]) / (edge_time[e5 + 1] - edge_time[e5]);
+    return c;
+  endfunction
+
+  // The cut at which the log starts, or the one after every event
+  function automatic cut_t open_cut(bit last);
+    cut_t c;
+    c.early_edge = last ? EDGE_NEVER : -EDGE_NEVER;
+    c.late_edge = c.early_edge;
+    c.phase = -1.0;
+    return c;
+  endfunction
+
+  function automatic void judge_between(bit [7:0] addr, cut_t first, cut_t second, longint offset, longint value,
+                                        bit grouped, string what);
+    int lo_sum, hi_sum;
+    clear_logs[addr].between(first, second, lo_sum, hi_sum);
+    if (value < offset + lo_sum || value > offset + hi_sum)
+      fail($sformatf("%s: %s reads %0d, the frames' windows allow %0d to %0d", what, counter_name(addr), value,
+                     offset + lo_sum, offset + hi_sum));
+    if (grouped && !clear_logs[addr].explains(first, second, value - offset))
+      fail($sformatf("%s: %s reads %0d, which no pair of effect edges gives without splitting one cycle's events",
+                     what, counter_name(addr), value));
+  endfunction
+
+  function automatic void counter_set(bit [7:0] addr, longint value);
+    case (addr)
+      REG_GRANTS:    sb.grants = value;
+      REG_REFUSALS:  sb.refusals = value;
+      REG_RELEASES:  sb.releases = value;
+      REG_NOT_FOUND: sb.not_found = value;
+      REG_REJECTS:   sb.rejects = value;
+      default: begin
+        sb.holds_lo = value;
+        sb.holds_hi = value;
+        log_holds_lo = value;
+        log_holds_hi = value;
+      end
+    endcase
+    clear_logs[addr].restart();
+  endfunction
+
+  function automatic bit counter_allows(bit [7:0] addr, longint value);
+    if (addr == REG_HOLDS) return value >= sb.holds_lo && value <= sb.holds_hi;
+    return value == longint'(counter_value(addr));
+  endfunction
+
+  task automatic read_counter(bit [7:0] addr, output longint value);
+    bit [7:0]  status;
+    bit [31:0] rdata;
+    reg_read(addr, status, rdata);
+    if (status != RING_DONE) fail($sformatf("read of %s gave status %02h", counter_name(addr), status));
+    value = longint'(rdata);
+  endtask
+
+  // With the lanes quiet: the value read becomes the model's, and the log
+  // starts from it
+  task automatic counter_sync(bit [7:0] addr, output longint value);
+    require(lanes_quiet() && sb.outstanding_total() == 0, "counter synchronised with traffic running");
+    read_counter(addr, value);
+    if (!counter_allows(addr, value))
+      fail($sformatf("%s reads %0d, model has %0d (holds %0d to %0d)", counter_name(addr), value,
+                     counter_value(addr), sb.holds_lo, sb.holds_hi));
+    counter_set(addr, value);
+  endtask
+
+  task automatic check_event_counters();
+    longint value;
+    foreach (event_counters[i]) counter_sync(event_counters[i], value);
+  endtask
+
+  function automatic int enqueue_clear(bit [7:0] addr);
+    return ring_enqueue(slice_id, 1'b1, addr, 32'(rng.next()));
+  endfunction
+
+  // A performed clear answers done with read data 0
+  function automatic void judge_clear(int id, bit [7:0] other_status = RING_DONE);
+    ring_frame f = ring.frames[id];
+    bit [7:0]  expected = regs.write_status(f.addr, f.wdata, slice_busy());
+    if (f.aborted) fail($sformatf("clear of %s cut short", counter_name(f.addr)));
+    if (f.status != expected && f.status != other_status)
+      fail($sformatf("clearing write of %08h to %s gave status %02h, expected %02h", f.wdata, counter_name(f.addr),
+                     f.status, expected));
+    if (f.rdata != 32'd0)
+      fail($sformatf("clearing write to %s returned data %08h with status %02h", counter_name(f.addr), f.rdata,
+                     f.status));
+  endfunction
+
+  task automatic clear_counter(bit [7:0] addr, output cut_t cut);
+    int id = enqueue_clear(addr);
+    ring_wait(id);
+    judge_clear(id);
+    cut = frame_cut(id);
+  endtask
+
+  // With the lanes quiet a clear leaves exactly 0
+  task automatic clear_quiet(bit [7:0] addr);
+    cut_t   cut;
+    longint value;
+    clear_counter(addr, cut);
+    read_counter(addr, value);
+    if (value != 0) fail($sformatf("%s reads %0d after a clear with the lanes quiet", counter_name(addr), value));
+    counter_set(addr, 0);
+  endtask
+
+  task automatic clear_then_read(bit [7:0] addr, output clear_sample_t sample);
+    realtime sent = $realtime;
+    int      clear_id = enqueue_clear(addr);
+    int      read_id = ring_enqueue(slice_id, 1'b0, addr, 32'd0);
+    ring_wait(read_id);
+    clear_lead = ring.frames[clear_id].capture_time[5] - sent;
+    judge_clear(clear_id);
+    if (ring.frames[read_id].status != RING_DONE)
+      fail($sformatf("read of %s after its clear gave status %02h", counter_name(addr), ring.frames[read_id].status));
+    sample.clear = frame_cut(clear_id);
+    sample.read = frame_cut(read_id);
+    sample.value = longint'(ring.frames[read_id].rdata);
+  endtask
+
+  // Both lanes take a pair of requests of one kind in every cycle, each
+  // pair counted by one counter in one cycle
+  function automatic bit stream_pair(output request_t first, output request_t second, output bit both);
+    both = 1'b1;
+    case (stream_kind)
+      STREAM_GRANTS: begin
+        first = fresh_allocate();
+        second = fresh_allocate();
+      end
+      STREAM_LANE0: begin
+        first = fresh_allocate();
+        both = 1'b0;
+      end
+      STREAM_REFUSALS: begin
+        first = stream_copy;
+        first.tag = next_tag();
+        second = stream_copy;
+        second.tag = next_tag();
+      end
+      STREAM_RELEASES: begin
+        claim_t left, right;
+        if (pool.size() < 16) return 1'b0;
+        left = pool_take(1'b1);
+        do right = pool_take(1'b0); while (right.port[2:0] == left.port[2:0]);
+        pool_remove(right);
+        first = release_of(left);
+        second = release_of(right);
+      end
+      STREAM_NOT_FOUND: begin
+        first = fresh_allocate();
+        first = make_release(first.addr_index, first.dst_addr, first.dst_port, 16'(rng.below(1024)), first.protocol);
+        second = fresh_allocate();
+        second = make_release(second.addr_index, second.dst_addr, second.dst_port, 16'(rng.below(1024)),
+                              second.protocol);
+      end
+      STREAM_REJECTS: begin
+        first = fresh_allocate();
+        first.opcode = rng.chance(50) ? 2'd2 : 2'd3;
+        second = fresh_allocate();
+        second.opcode = rng.chance(50) ? 2'd2 : 2'd3;
+      end
+      STREAM_HOLDS: begin
+        claim_t left, right;
+        if (stream_left.size() == 0) return 1'b0;
+        left = stream_left.pop_front();
+        right = stream_right.pop_front();
+        pool_remove(left);
+        pool_remove(right);
+        first = release_of(left);
+        second = release_of(right);
+      end
+      default: return 1'b0;
+    endcase
+    return 1'b1;
+  endfunction
+
+  task automatic stream_loop();
+    forever begin
+      @(posedge clk);
+      while (stream_kind != STREAM_OFF && lane_queue[0].size() < 4 && lane_queue[1].size() < 4) begin
+        request_t first, second;
+        bit       both;
+        if (!stream_pair(first, second, both)) begin
+          stream_kind = STREAM_OFF;
+          break;
+        end
+        send(0, first);
+        if (both) send(1, second);
+      end
+    end
+  endtask
+
+  // Pairs of claims in one SRAM of one bank at different rows, one pair
+  // from every SRAM in turn, so that each pair holds lane 1 for a cycle
+  // and no write buffer fills
+  task automatic colliding_pairs(int wanted);
+    claim_t   group [int][$];
+    bit [7:0] rows [int][$];
+    stream_left.delete();
+    stream_right.delete();
+    foreach (pool[i]) begin
+      request_record p;
+      int            sram_id;
+      if (i >= 1200) break;
+      p = sb.preview(release_of(pool[i]));
+      sram_id = int'(p.rel.bank) * 4 + int'(p.rel.bucket[9:8]);
+      group[sram_id].push_back(pool[i]);
+      rows[sram_id].push_back(p.rel.bucket[7:0]);
+    end
+    for (bit progress = 1'b1; progress && stream_left.size() < wanted; ) begin
+      progress = 1'b0;
+      foreach (group[sram_id]) begin
+        int match = -1;
+        if (group[sram_id].size() < 2 || stream_left.size() >= wanted) continue;
+        for (int j = 1; j < group[sram_id].size(); j++)
+          if (rows[sram_id][j] != rows[sram_id][0]) begin
+            match = j;
+            break;
+          end
+        if (match < 0) continue;
+        stream_left.push_back(group[sram_id][0]);
+        stream_right.push_back(group[sram_id][match]);
+        group[sram_id].delete(match);
+        rows[sram_id].delete(match);
+        void'(group[sram_id].pop_front());
+        void'(rows[sram_id].pop_front());
+        progress = 1'b1;
+      end
+    end
+    require(stream_left.size() == wanted, $sformatf("only %0d colliding release pairs found", stream_left.size()));
+  endtask
+
+  // Waits for a ring edge from which symbol 5 of a frame sent at once
+  // reaches the input register in the given eighth of the core period
+  task automatic wait_phase(int eighth);
+    for (int tries = 0; tries < 24; tries++) begin
+      realtime period = (edge_time[cycle - 1] - edge_time[cycle - 101]) / 100.0;
+      real     phase;
+      @(posedge ring_clk);
+      phase = ($realtime + clear_lead - edge_time[cycle - 1]) / period;
+      if (int'($floor((phase - $floor(phase)) * 8.0)) == eighth) return;
+    end
+  endtask
+
+  // Clears of one counter while a stream runs, each read back in the next
+  // frame, then the counter's value once the stream has drained. A sweep
+  // steps symbol 5 of the clears through the eighths of the core period.
+  // Under full intake neither lane may drop ready.
+  task automatic clear_in_stream(int kind, bit [7:0] addr, int clears, bit grouped, bit full_intake, bit sweep,
+                                 output clear_sample_t samples [$]);
+    longint stalled_before;
+    longint value;
+    samples.delete();
+    counter_sync(addr, value);
+    stream_kind = kind;
+    wait_cycles(40);
+    stalled_before = not_ready_cycles[0] + not_ready_cycles[1];
+    for (int k = 0; k < clears; k++) begin
+      clear_sample_t sample;
+      if (sweep) wait_phase(k % 8);
+      else wait_ring_cycles(rng.below(4));
+      clear_then_read(addr, sample);
+      samples.push_back(sample);
+      if (k < 8 && kind == STREAM_GRANTS)
+        expect_write(8'(REG_OCCUPANCY + k), 32'(rng.next()), RING_REFUSED);
+    end
+    if (stream_kind != kind) fail($sformatf("%s stream ran out during its clears", counter_name(addr)));
+    if (full_intake && not_ready_cycles[0] + not_ready_cycles[1] != stalled_before)
+      fail($sformatf("lanes not ready in %0d cycles of the %s stream and its clears", not_ready_cycles[0] +
+                     not_ready_cycles[1] - stalled_before, counter_name(addr)));
+    stream_kind = STREAM_OFF;
+    drain();
+    read_counter(addr, value);
+    foreach (samples[k])
+      judge_between(addr, samples[k].clear, samples[k].read, 0, samples[k].value, grouped,
+                    $sformatf("read after clear %0d in the %s stream", k, counter_name(addr)));
+    judge_between(addr, samples[clears - 1].clear, open_cut(1'b1), 0, value, grouped,
+                  $sformatf("read after the %s stream", counter_name(addr)));
+    counter_set(addr, value);
+    $display("%s stream: %0d clears, last read %0d", counter_name(addr), clears, value);
+    check_event_counters();
+  endtask
+
+  task automatic clear_idle_counters();
+    bit [7:0] unused [5] = '{8'h05, 8'h06, 8'h07, 8'h0E, 8'h0F};
+    bit [31:0] patterns [3] = '{32'h0000_0000, 32'hFFFF_FFFF, 32'h0000_0055};
+    bit [7:0] order [$];
+    request_t saturated;
+    longint   value;
+    int       ids [$];
+
+    note("events of every kind on both lanes");
+    gen_kind[0] = GEN_MIX;
+    gen_kind[1] = GEN_MIX;
+    gen_idle_pct[0] = 10;
+    gen_idle_pct[1] = 10;
+    wait_cycles(300);
+    stop_generators();
+    drain();
+    saturated = make_allocate(8'h5C, 32'h0B0B_0B0B, 16'd53, 16'h4321, 8'd17);
+    for (int i = 0; i < 18; i++) begin
+      request_t copy = saturated;
+      copy.tag = next_tag();
+      send_at(i % 2, copy, cycle + 3);
+    end
+    drain();
+    colliding_pairs(12);
+    stream_kind = STREAM_HOLDS;
+    while (stream_kind != STREAM_OFF) @(posedge clk);
+    drain();
+    foreach (event_counters[i]) begin
+      counter_sync(event_counters[i], value);
+      if (value == 0) fail($sformatf("%s still 0 before the clears", counter_name(event_counters[i])));
+    end
+
+    note("writes to unused addresses and to OCCUPANCY_b change no counter");
+    foreach (unused[i]) expect_write(unused[i], patterns[i % 3], RING_NO_REG);
+    for (int b = 0; b < NUM_BANKS; b++) expect_write(8'(REG_OCCUPANCY + b), patterns[b % 3], RING_REFUSED);
+    check_counters();
+
+    note("clearing writes to another slice pass unchanged");
+    foreach (event_counters[i]) ids.push_back(ring_enqueue(slice_id ^ 4'h5, 1'b1, event_counters[i], 32'hFFFF_FFFF));
+    ring_wait(ids[ids.size() - 1]);
+    check_event_counters();
+
+    note("a clear of each counter with the lanes quiet");
+    foreach (event_counters[i]) order.push_back(event_counters[i]);
+    order.shuffle();
+    foreach (order[i]) begin
+      clear_quiet(order[i]);
+      if (i == 2) check_counters();
+    end
+    check_counters();
+    expect_ctrl(1'b0);
+  endtask
+
+  // Every clear of GRANTS lands in a cycle with two grants; the phase of
+  // symbol 5 against the core clock must cover each eighth of a period
+  task automatic clear_grant_sweep(int clears);
+    clear_sample_t samples [$];
+    int            eighths [8];
+    foreach (eighths[i]) eighths[i] = 0;
+    note($sformatf("%0d clears of GRANTS with both lanes granted in every cycle", clears));
+    clear_in_stream(STREAM_GRANTS, REG_GRANTS, clears, 1'b1, 1'b0, 1'b1, samples);
+    foreach (samples[k]) begin
+      if (samples[k].clear.phase < 0.0) fail("no phase for a clear");
+      eighths[int'($floor(samples[k].clear.phase * 8.0)) % 8]++;
+    end
+    foreach (eighths[i])
+      if (eighths[i] == 0) fail($sformatf("no clear with symbol 5 in eighth %0d of the core period", i));
+    $display("symbol 5 phase of the clears, by eighth of the core period: %0d %0d %0d %0d %0d %0d %0d %0d",
+             eighths[0], eighths[1], eighths[2], eighths[3], eighths[4], eighths[5], eighths[6], eighths[7]);
+    check_counters();
+  endtask
+
+  // Reserved opcodes take no probe, so no hold applies, and the lanes must
+  // stay ready through a clear of every counter
+  task automatic clear_with_full_intake();
+    longint stalled_before;
+    longint value;
+    cut_t   cuts [6];
+
+    note("a clear of every counter with both lanes taking a reserved opcode in every cycle");
+    check_event_counters();
+    stream_kind = STREAM_REJECTS;
+    wait_cycles(40);
+    stalled_before = not_ready_cycles[0] + not_ready_cycles[1];
+    foreach (event_counters[i]) clear_counter(event_counters[i], cuts[i]);
+    if (stream_kind != STREAM_REJECTS) fail("reserved opcode stream ran out during its clears");
+    if (not_ready_cycles[0] + not_ready_cycles[1] != stalled_before)
+      fail($sformatf("lanes not ready in %0d cycles of clears under full intake",
+                     not_ready_cycles[0] + not_ready_cycles[1] - stalled_before));
+    stream_kind = STREAM_OFF;
+    drain();
+    foreach (event_counters[i]) begin
+      read_counter(event_counters[i], value);
+      judge_between(event_counters[i], cuts[i], open_cut(1'b1), 0, value, 1'b1,
+                    $sformatf("read after the clear of %s under full intake", counter_name(event_counters[i])));
+      counter_set(event_counters[i], value);
+    end
+  endtask
+
+  task automatic clear_each_stream();
+    clear_sample_t samples [$];
+
+    note("clears of GRANTS with lane 0 alone granted in every cycle");
+    clear_in_stream(STREAM_LANE0, REG_GRANTS, 6, 1'b1, 1'b0, 1'b0, samples);
+
+    note("clears of REFUSALS with both lanes refused in every cycle");
+    stream_copy = make_allocate(8'h3A, 32'h0A0A_0A0A, 16'd5060, 16'h2468, 8'd6);
+    for (int i = 0; i < 18; i++) begin
+      request_t copy = stream_copy;
+      copy.tag = next_tag();
+      send_at(i % 2, copy, cycle + 3);
+    end
+    drain();
+    require(sb.predict_port(stream_copy, 1'b0) < 0 && sb.predict_port(stream_copy, 1'b1) < 0,
+            "tuple for the refusal stream not saturated");
+    clear_in_stream(STREAM_REFUSALS, REG_REFUSALS, 4, 1'b1, 1'b1, 1'b0, samples);
+
+    note("clears of RELEASES_NOT_FOUND with both lanes releasing ports outside the range");
+    clear_in_stream(STREAM_NOT_FOUND, REG_NOT_FOUND, 4, 1'b1, 1'b1, 1'b0, samples);
+
+    note("clears of REJECTS with reserved opcodes on both lanes");
+    clear_in_stream(STREAM_REJECTS, REG_REJECTS, 4, 1'b1, 1'b1, 1'b0, samples);
+    clear_with_full_intake();
+
+    note("clears of RELEASES with both lanes releasing claims of two banks");
+    clear_in_stream(STREAM_RELEASES, REG_RELEASES, 4, 1'b1, 1'b0, 1'b0, samples);
+
+    note("clears of HOLDS with a colliding release pair every other cycle");
+    colliding_pairs(320);
+    clear_in_stream(STREAM_HOLDS, REG_HOLDS, 2, 1'b0, 1'b0, 1'b0, samples);
+    stream_left.delete();
+    stream_right.delete();
+    check_counters();
+  endtask
+
+  // A counter clear is not a write of the key or range, so the enable
+  // after it keeps every claim
+  task automatic clear_while_disabled();
+    clear_sample_t samples [$];
+    claim_t        kept [$];
+    request_t      held [$];
+
+    note("clears while disabled, both lanes rejected in every cycle");
+    disable_slice();
+    clear_in_stream(STREAM_GRANTS, REG_REJECTS, 3, 1'b1, 1'b1, 1'b0, samples);
+    clear_quiet(REG_GRANTS);
+    clear_quiet(REG_RELEASES);
+    expect_ctrl(1'b0);
+    require(!regs.config_changed, "model marks the configuration changed after counter clears");
+
+    note("enable after the clears keeps every claim");
+    for (int i = 0; i < 12; i++) kept.push_back(pool_take(1'b1));
+    enable_slice();
+    foreach (kept[i]) begin
+      request_t rel = release_of(kept[i]);
+      held.push_back(rel);
+      send(i % 2, rel);
+    end
+    drain();
+    foreach (held[i])
+      require(by_tag[int'(held[i].tag)].gnt.status == ST_RELEASED, "claim lost by an enable after counter clears");
+    check_counters();
+  endtask
+
+  task automatic clear_in_enable();
+    longint reference;
+    longint value;
+    cut_t   cuts [6];
+    cut_t   cut;
+
+    note("clears during the SRAM clear of an enable sequence: same BUSY length");
+    disable_slice();
+    expect_write(REG_KEY_HI, regs.key[63:32], RING_DONE);
+    start_enable();
+    wait_ready(4000);
+    reference = enable_done_edge - enable_access_edge;
+    pool_clear();
+    expect_ctrl(1'b0);
+    for (int i = 0; i < 20; i++) send(i % 2, fresh_allocate());
+    drain();
+    disable_slice();
+    expect_write(REG_KEY_HI, regs.key[63:32], RING_DONE);
+    start_enable();
+    clear_counter(REG_GRANTS, cut);
+    require(enable_wait && cut.late_edge < enable_access_edge + CLEAR_CYCLES,
+            "clear not placed in the SRAM clear of the enable sequence");
+    expect_ctrl(1'b1);
+    wait_ready(4000);
+    if (enable_done_edge - enable_access_edge > reference + 2 || enable_done_edge - enable_access_edge < reference - 2)
+      fail($sformatf("enable sequence with a counter clear took %0d cycles, without one %0d",
+                     enable_done_edge - enable_access_edge, reference));
+    $display("enable sequence: %0d cycles with a counter clear, %0d without", enable_done_edge - enable_access_edge,
+             reference);
+    read_counter(REG_GRANTS, value);
+    if (value != 0) fail($sformatf("GRANTS reads %0d after its clear in the enable sequence", value));
+    counter_set(REG_GRANTS, 0);
+    pool_clear();
+    check_counters();
+    expect_ctrl(1'b0);
+
+    note("clears of every counter in the drain of an enable sequence, grants queued behind stalled links");
+    links(LINK_STALLED);
+    gen_kind[0] = GEN_MIX;
+    gen_kind[1] = GEN_MIX;
+    gen_idle_pct[0] = 0;
+    gen_idle_pct[1] = 0;
+    wait_cycles(60);
+    stop_generators();
+    wait_cycles(30);
+    require(sb.outstanding_total() > 0, "no grants queued behind the stalled links");
+    disable_slice();
+    expect_write(REG_KEY_LO, regs.key[31:0], RING_DONE);
+    start_enable();
+    foreach (event_counters[i]) clear_counter(event_counters[i], cuts[i]);
+    require(enable_wait && req_ready === 2'b00, "clears not placed in the drain of the enable sequence");
+    expect_ctrl(1'b1);
+    links(LINK_READY);
+    wait_ready(4000);
+    drain();
+    foreach (event_counters[i]) begin
+      bit [7:0] addr = event_counters[i];
+      read_counter(addr, value);
+      judge_between(addr, cuts[i], open_cut(1'b1), 0, value, 1'b0,
+                    $sformatf("read after the clear of %s in the drain", counter_name(addr)));
+      counter_set(addr, value);
+    end
+    pool_clear();
+    check_counters();
+  endtask
+
+  // A clear during the clear after a core reset, and at each core cycle
+  // around the end of the reset: done, or in reset within three ring
+  // cycles of it, and every counter is 0 afterwards
+  task automatic clear_after_core_reset();
+    longint  reference;
+    int      counts [8];
+    int      id;
+    real     earliest = 1.0e9;
+    real     latest = -1.0e9;
+
+    note("clears during the clear after a core reset: same BUSY length");
+    core_reset_pulse(32);
+    wait_ready(600);
+    reference = ready_return_edge - clear_until;
+    gen_kind[0] = GEN_MIX;
+    gen_kind[1] = GEN_MIX;
+    gen_idle_pct[0] = 10;
+    gen_idle_pct[1] = 10;
+    wait_cycles(100);
+    stop_generators();
+    drain();
+    core_reset_pulse(32);
+    require(clear_wait || core_in_reset, "clear after the core reset not running");
+    begin
+      int first = enqueue_clear(REG_GRANTS);
+      int second = enqueue_clear(REG_REJECTS);
+      ring_wait(second);
+      judge_clear(first, RING_IN_RESET);
+      judge_clear(second);
+      require(edge_at(ring.frames[second].capture_time[14]) < clear_until,
+              "second clear not placed in the clear after the core reset");
+    end
+    wait_ready(600);
+    if (ready_return_edge - clear_until != reference)
+      fail($sformatf("lanes ready %0d cycles after the SRAM clear with counter clears in it, %0d without",
+                     ready_return_edge - clear_until, reference));
+    expect_ctrl(1'b0);
+    check_event_counters();
+
+    note("a clear at each core cycle around the end of a core reset");
+    foreach (counts[i]) counts[i] = 0;
+    for (int offset = -4; offset < 20; offset++) begin
+      bit [7:0] addr = event_counters[(offset + 4) % 6];
+      realtime  fall_at;
+      realtime  rise_at;
+      real      measured;
+      @(posedge ring_clk);
+      fall_at = $realtime + 12.0 * ring_period - (offset + 33) * clk_period;
+      fork
+        begin
+          repeat (5) @(posedge ring_clk);
+          id = enqueue_clear(addr);
+        end
+        begin
+          while ($realtime < fall_at) @(negedge clk);
+          core_reset_pulse(32);
+          rise_at = $realtime;
+        end
+      join
+      ring_wait(id);
+      measured = (ring.frames[id].capture_time[5] + ring_period - rise_at) / clk_period;
+      if (measured < earliest) earliest = measured;
+      if (measured > latest) latest = measured;
+      judge_clear(id, RING_IN_RESET);
+      counts[ring.frames[id].status]++;
+    end
+    require(counts[RING_DONE] > 0 && counts[RING_IN_RESET] > 0,
+            $sformatf("clears after a core reset gave %0d done, %0d in reset", counts[RING_DONE],
+                      counts[RING_IN_RESET]));
+    $display("clears %0.1f to %0.1f core cycles after a core reset: %0d done, %0d in reset", earliest, latest,
+             counts[RING_DONE], counts[RING_IN_RESET]);
+    wait_ready(600);
+    check_event_counters();
+    gen_kind[0] = GEN_MIX;
+    gen_kind[1] = GEN_MIX;
+    wait_cycles(100);
+    stop_generators();
+    drain();
+    check_counters();
+  endtask
+
+  // A ring reset that cuts a clear before symbol 5 starts no access; one
+  // that cuts it later leaves its outcome open until a later access of the
+  // slice is answered, and a repeat answered done clears the counter.
+  task automatic clear_after_ring_reset();
+    longint value;
+    longint earlier;
+    int     id;
+
+    gen_kind[0] = GEN_MIX;
+    gen_kind[1] = GEN_MIX;
+    gen_idle_pct[0] = 10;
+    gen_idle_pct[1] = 10;
+    wait_cycles(100);
+    stop_generators();
+    drain();
+    check_event_counters();
+    ring_noise = 1'b0;
+
+    note("a clear in the first ring cycle after a ring reset");
+    wait_ring_cycles(5);
+    ring_reset_pulse(8);
+    repeat (2) @(posedge ring_clk);
+    id = enqueue_clear(REG_REJECTS);
+    ring_wait(id);
+    require(ring.frames[id].capture_edge[0] == ring_reset_end_edge,
+            $sformatf("clear after the ring reset started at edge %0d, reset ended at %0d",
+                      ring.frames[id].capture_edge[0], ring_reset_end_edge));
+    judge_clear(id);
+    read_counter(REG_REJECTS, value);
+    if (value != 0) fail($sformatf("REJECTS reads %0d after its clear in the first cycle after a ring reset", value));
+    counter_set(REG_REJECTS, 0);
+    check_event_counters();
+
+    note("a ring reset cutting a clear before symbol 5");
+    id = enqueue_clear(REG_GRANTS);
+    while (!ring.frames[id].captured[1]) @(posedge ring_clk);
+    ring_reset_pulse(8);
+    require(ring.frames[id].aborted, "clear cut by the ring reset not marked");
+    while (ring.tx.size() > 0 || ring_in_reset) @(posedge ring_clk);
+    wait_ring_cycles(2);
+    check_event_counters();
+
+    note("a ring reset cutting a clear after symbol 5");
+    earlier = longint'(counter_value(REG_GRANTS));
+    id = enqueue_clear(REG_GRANTS);
+    while (!ring.frames[id].captured[9]) @(posedge ring_clk);
+    ring_reset_pulse(8);
+    require(ring.frames[id].aborted, "clear cut by the ring reset not marked");
+    while (ring.tx.size() > 0 || ring_in_reset) @(posedge ring_clk);
+    wait_ring_cycles(2);
+    read_counter(REG_GRANTS, value);
+    if (value != 0 && value != earlier)
+      fail($sformatf("GRANTS reads %0d after a clear cut by a ring reset, expected 0 or %0d", value, earlier));
+    $display("clear cut after symbol 5: GRANTS reads %0d of %0d", value, earlier);
+    clear_quiet(REG_GRANTS);
+    ring_noise = 1'b1;
+    check_event_counters();
+  endtask
+
+  // Status 0x05: the core clock stops two core cycles after symbol 5 and
+  // runs again after symbol 14. The clear may take effect later, so the
+  // master repeats it until it is answered done.
+  task automatic clear_late();
+    longint value;
+    longint earlier;
+    int     id;
+    int     tries = 0;
+
+    note("a clear answered 05 while the core clock stops, then repeated");
+    for (int i = 0; i < 10; i++) send(i % 2, fresh_allocate());
+    drain();
+    check_event_counters();
+    earlier = longint'(counter_value(REG_GRANTS));
+    id = enqueue_clear(REG_GRANTS);
+    while (!ring.frames[id].captured[5]) @(posedge ring_clk);
+    wait_cycles(2);
+    core_hold = 1'b1;
+    while (!ring.frames[id].captured[14]) @(posedge ring_clk);
+    @(posedge ring_clk);
+    core_hold = 1'b0;
+    ring_wait(id);
+    if (ring.frames[id].status != RING_LATE || ring.frames[id].rdata != 32'd0)
+      fail($sformatf("clear with the core clock stopped gave status %02h data %08h, expected 05",
+                     ring.frames[id].status, ring.frames[id].rdata));
+    do begin
+      bit [7:0]  status;
+      bit [31:0] rdata;
+      reg_read(REG_GRANTS, status, rdata);
+      if (++tries > 3) fail("reads after a late clear still answered 05");
+      if (status == RING_DONE) begin
+        value = longint'(rdata);
+        if (value != 0 && value != earlier)
+          fail($sformatf("GRANTS reads %0d after a clear answered 05, expected 0 or %0d", value, earlier));
+        $display("clear answered 05: GRANTS reads %0d of %0d", value, earlier);
+        break;
+      end
+      if (status != RING_LATE) fail($sformatf("read after a late clear gave status %02h", status));
+    end while (1'b1);
+    clear_quiet(REG_GRANTS);
+    check_event_counters();
+  endtask
+
+  // Reads and clears at random points under mixed traffic with grant links
+  // that stall. For each counter the values read just before its clears
+  // and its last value add up to its events, less the events between each
+  // read and its clear, which the frames' windows bound.
+  typedef struct {
+    int     which;
+    cut_t   read;
+    cut_t   clear;
+    longint value;
+  } clear_round_t;
+
+  task automatic clear_intervals(int rounds);
+    longint       start_value [6];
+    clear_round_t done_rounds [$];
+    longint       value;
+
+    note($sformatf("%0d reads and clears at random points under mixed traffic", rounds));
+    foreach (event_counters[i]) counter_sync(event_counters[i], start_value[i]);
+    gen_kind[0] = GEN_MIX;
+    gen_kind[1] = GEN_MIX;
+    gen_idle_pct[0] = 10;
+    gen_idle_pct[1] = 30;
+    links(LINK_RANDOM, 70);
+    wait_cycles(50);
+    for (int round = 0; round < rounds; round++) begin
+      clear_round_t r;
+      bit [7:0]     addr;
+      int           read_id;
+      int           clear_id;
+      r.which = rng.below(6);
+      addr = event_counters[r.which];
+      wait_ring_cycles(rng.below(30));
+      read_id = ring_enqueue(slice_id, 1'b0, addr, 32'd0);
+      clear_id = enqueue_clear(addr);
+      ring_wait(clear_id);
+      if (ring.frames[read_id].status != RING_DONE)
+        fail($sformatf("read of %s before its clear gave status %02h", counter_name(addr),
+                       ring.frames[read_id].status));
+      judge_clear(clear_id);
+      r.read = frame_cut(read_id);
+      r.clear = frame_cut(clear_id);
+      r.value = longint'(ring.frames[read_id].rdata);
+      done_rounds.push_back(r);
+    end
+    stop_generators();
+    links(LINK_READY);
+    drain();
+
+    foreach (event_counters[i]) begin
+      bit [7:0] addr;
+      cut_t     previous;
+      longint   offset;
+      longint   read_sum;
+      int       clears;
+      int       lost_lo;
+      int       lost_hi;
+      int       total_lo, total_hi;
+      addr = event_counters[i];
+      previous = open_cut(1'b0);
+      offset = start_value[i];
+      read_sum = 0;
+      clears = 0;
+      lost_lo = 0;
+      lost_hi = 0;
+      read_counter(addr, value);
+      foreach (done_rounds[k]) begin
+        int lo_sum, hi_sum;
+        if (done_rounds[k].which != i) continue;
+        judge_between(addr, previous, done_rounds[k].read, offset, done_rounds[k].value, 1'b0,
+                      $sformatf("read before clear %0d", clears));
+        clear_logs[addr].between(done_rounds[k].read, done_rounds[k].clear, lo_sum, hi_sum);
+        lost_lo += lo_sum;
+        lost_hi += hi_sum;
+        read_sum += done_rounds[k].value;
+        previous = done_rounds[k].clear;
+        offset = 0;
+        clears++;
+      end
+      judge_between(addr, previous, open_cut(1'b1), offset, value, 1'b0, "read after the traffic");
+      clear_logs[addr].between(open_cut(1'b0), open_cut(1'b1), total_lo, total_hi);
+      read_sum += value;
+      if (read_sum < start_value[i] + total_lo - lost_hi || read_sum > start_value[i] + total_hi - lost_lo)
+        fail($sformatf("%s: reads before %0d clears and the last read add up to %0d, the model counts %0d to %0d events from %0d, %0d to %0d of them between a read and its clear",
+                       counter_name(addr), clears, read_sum, total_lo, total_hi, start_value[i], lost_lo, lost_hi));
+      $display("%s: %0d clears, reads add up to %0d of %0d to %0d events from %0d, %0d to %0d between a read and its clear",
+               counter_name(addr), clears, read_sum, total_lo, total_hi, start_value[i], lost_lo, lost_hi);
+      counter_set(addr, value);
+    end
+    check_counters();
+  endtask
+
+  task automatic run_counter_clear();
+    foreach (event_counters[i]) clear_logs[event_counters[i]] = new();
+    log_holds_lo = sb.holds_lo;
+    log_holds_hi = sb.holds_hi;
+    log_resets = core_resets;
+    fork
+      counter_log_loop();
+      stream_loop();
+    join_none
+    ring_noise = 1'b1;
+    clear_idle_counters();
+    clear_grant_sweep(64);
+    clear_each_stream();
+    clear_while_disabled();
+    clear_in_enable();
+    clear_after_core_reset();
+    clear_after_ring_reset();
+    clear_late();
+    clear_intervals(20);
+  endtask
+
+  // ==========================================================================
   // Main
   // ==========================================================================
   initial begin
@@ -3090,7 +4111,15 @@
       "races":        run_races();
       "empty_banks":  run_empty_banks();
       "random":       run_random();
-      "ring":         run_ring();
+      // The counter clear runs inside the ring run, because the bench takes
+      // at most twelve runs. An enable between them clears the key and range
+      // writes of the ring steps, whose next enable would erase every claim.
+      "ring":         begin
+                        run_ring();
+                        if (regs.enable) disable_slice();
+                        enable_slice();
+                        run_counter_clear();
+                      end
       "resets":       run_resets();
       "workload":     run_workload();
       "port_range":   run_port_range();
