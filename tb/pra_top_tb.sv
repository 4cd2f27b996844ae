// ----------------------------------------------------------------------------
// pra_top_tb.sv  Self-checking testbench of the slice top
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module pra_top_tb;
  import pra_ref_pkg::*;

  // ==========================================================================
  // Run options
  // ==========================================================================
  string     test_name = "directed";
  int        seed = 1;
  real       clk_period = 1.06667;
  real       ring_period = 5.0;
  real       scan_period = 10.0;
  real       ring_phase = 0.37;
  real       core_skew = 0.1;
  real       ring_skew = 0.2;
  bit        ring_hold = 1'b0;
  bit        core_hold = 1'b0;
  longint    watchdog_cycles = 400000;
  bit        trace = 1'b0;
  int        slice_option = 0;
  pra_random rng;

  // ==========================================================================
  // Pins
  // ==========================================================================
  logic         clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         scan_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic [1:0]   req_valid = 2'b00;
  logic [127:0] req_data [2] = '{default: '0};
  wire  [1:0]   req_ready;
  wire  [1:0]   gnt_valid;
  wire  [63:0]  gnt_data [2];
  logic [1:0]   gnt_ready = 2'b00;
  logic [7:0]   ring_in_data = 8'h00;
  logic         ring_in_frame = 1'b0;
  wire  [7:0]   ring_out_data;
  wire          ring_out_frame;
  logic [3:0]   slice_id = 4'h0;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [5:0]   scan_in = 6'd0;
  wire  [5:0]   scan_out;

  pra_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .req0_valid     (req_valid[0]),
    .req0_ready     (req_ready[0]),
    .req0_data      (req_data[0]),
    .req1_valid     (req_valid[1]),
    .req1_ready     (req_ready[1]),
    .req1_data      (req_data[1]),
    .gnt0_valid     (gnt_valid[0]),
    .gnt0_ready     (gnt_ready[0]),
    .gnt0_data      (gnt_data[0]),
    .gnt1_valid     (gnt_valid[1]),
    .gnt1_ready     (gnt_ready[1]),
    .gnt1_data      (gnt_data[1]),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .slice_id       (slice_id),
    .scan_clk       (scan_clk),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Failure reporting
  // ==========================================================================
  longint cycle = 0;
  longint ring_cycle = 0;

  function automatic void fail(string text);
    $display("BENCH FAIL cycle %0d (%0t): %s", cycle, $realtime, text);
    $error("BENCH FAIL: %s", text);
    $finish(0);
  endfunction

  function automatic void note(string text);
    $display("cycle %0d: %s", cycle, text);
  endfunction

  function automatic void require(bit condition, string text);
    if (!condition) fail(text);
  endfunction

  // ==========================================================================
  // Models
  // ==========================================================================
  pra_scoreboard sb;
  register_model regs;

  // Claims granted and not yet sent for release, for traffic generators
  typedef struct {
    bit [7:0]  addr_index;
    bit [31:0] dst_addr;
    bit [15:0] dst_port;
    bit [15:0] port;
    bit [15:0] seed;
    bit [7:0]  protocol;
  } claim_t;

  claim_t pool [$];
  int     pool_index [bit [71:0]];
  claim_t released_recently [$];

  function automatic bit [71:0] claim_key(claim_t c);
    return {c.addr_index, c.dst_addr, c.dst_port, c.port};
  endfunction

  function automatic void pool_add(claim_t c);
    bit [71:0] k = claim_key(c);
    if (pool_index.exists(k)) return;
    pool_index[k] = pool.size();
    pool.push_back(c);
  endfunction

  function automatic void pool_remove_at(int i);
    claim_t last = pool[pool.size() - 1];
    pool_index.delete(claim_key(pool[i]));
    if (i != pool.size() - 1) begin
      pool[i] = last;
      pool_index[claim_key(last)] = i;
    end
    void'(pool.pop_back());
  endfunction

  function automatic void pool_remove(claim_t c);
    bit [71:0] k = claim_key(c);
    if (pool_index.exists(k)) pool_remove_at(pool_index[k]);
  endfunction

  function automatic void pool_clear();
    pool.delete();
    pool_index.delete();
    released_recently.delete();
  endfunction

  function automatic claim_t pool_take(bit remove);
    int     i = rng.below(pool.size());
    claim_t c = pool[i];
    if (remove) pool_remove_at(i);
    return c;
  endfunction

  // ==========================================================================
  // Requests
  // ==========================================================================
  bit [15:0] tag_next = 16'h0100;

  function automatic bit [15:0] next_tag();
    tag_next = tag_next + 16'd1;
    return tag_next;
  endfunction

  // Fields that the slice must ignore are filled with noise
  function automatic request_t make_allocate(bit [7:0] addr_index, bit [31:0] dst_addr, bit [15:0] dst_port,
                                             bit [15:0] seed_value, bit [7:0] protocol);
    request_t r;
    r.opcode = OP_ALLOCATE;
    r.reserved = 14'(rng.next());
    r.tag = next_tag();
    r.addr_index = addr_index;
    r.protocol = protocol;
    r.dst_addr = dst_addr;
    r.dst_port = dst_port;
    r.seed = seed_value;
    r.port = 16'(rng.next());
    return r;
  endfunction

  function automatic request_t make_release(bit [7:0] addr_index, bit [31:0] dst_addr, bit [15:0] dst_port,
                                            bit [15:0] port, bit [7:0] protocol);
    request_t r;
    r.opcode = OP_RELEASE;
    r.reserved = 14'(rng.next());
    r.tag = next_tag();
    r.addr_index = addr_index;
    r.protocol = protocol;
    r.dst_addr = dst_addr;
    r.dst_port = dst_port;
    r.seed = 16'(rng.next());
    r.port = port;
    return r;
  endfunction

  function automatic request_t fresh_allocate();
    return make_allocate(8'(rng.next()), 32'(rng.next()), 16'(rng.next()), 16'(rng.next()),
                         rng.chance(50) ? 8'd6 : 8'd17);
  endfunction

  function automatic request_t release_of(claim_t c);
    return make_release(c.addr_index, c.dst_addr, c.dst_port, c.port, c.protocol);
  endfunction

  function automatic request_t repeat_of(claim_t c);
    return make_allocate(c.addr_index, c.dst_addr, c.dst_port, c.seed, c.protocol);
  endfunction

  // ==========================================================================
  // Lane drivers
  // ==========================================================================
  localparam int GEN_OFF       = 0;
  localparam int GEN_FRESH     = 1;
  localparam int GEN_MIX       = 2;
  localparam int GEN_WORKLOAD  = 3;
  localparam int GEN_HOT_BANK  = 4;
  localparam int GEN_NARROW    = 5;
  localparam int GEN_CHURN     = 6;
  localparam int GEN_HOT_PROBE = 7;

  localparam int LINK_READY    = 0;
  localparam int LINK_RANDOM   = 1;
  localparam int LINK_STALLED  = 2;

  typedef struct {
    request_t req;
    longint   not_before;
    bit       keep;
  } lane_item_t;

  lane_item_t    lane_queue [2][$];
  bit            lane_busy [2];
  bit            lane_keep [2];
  request_t      lane_req [2];
  bit            lane_took [2];
  int            gen_kind [2];
  int            gen_idle_pct [2];
  int            link_mode [2];
  int            link_ready_pct [2];
  request_record by_tag [int];
  int            workload_release_pct = 12;
  int            hot_bank = 3;
  bit            hot_high = 1'b1;
  int            hot_half = -1;
  int            lane_parity [2] = '{-1, -1};

  function automatic void send_at(int lane, request_t r, longint not_before);
    lane_item_t item;
    item.req = r;
    item.not_before = not_before;
    item.keep = 1'b1;
    lane_queue[lane].push_back(item);
  endfunction

  function automatic void send(int lane, request_t r);
    send_at(lane, r, 0);
  endfunction

  function automatic bit lanes_quiet();
    return lane_queue[0].size() == 0 && lane_queue[1].size() == 0 && !lane_busy[0] && !lane_busy[1] &&
           gen_kind[0] == GEN_OFF && gen_kind[1] == GEN_OFF;
  endfunction

  function automatic void drive_core();
    for (int lane = 0; lane < 2; lane++) begin
      if (lane_busy[lane] && lane_took[lane]) lane_busy[lane] = 1'b0;
      lane_took[lane] = 1'b0;
      if (!lane_busy[lane] && (lane_parity[lane] < 0 || (cycle + 1) % 2 == lane_parity[lane])) begin
        if (lane_queue[lane].size() > 0 && lane_queue[lane][0].not_before <= cycle + 1) begin
          lane_item_t item = lane_queue[lane].pop_front();
          lane_req[lane] = item.req;
          lane_keep[lane] = item.keep;
          lane_busy[lane] = 1'b1;
        end else if (lane_queue[lane].size() == 0 && gen_kind[lane] != GEN_OFF &&
                     !rng.chance(gen_idle_pct[lane])) begin
          lane_req[lane] = generate_request(lane);
          lane_keep[lane] = 1'b0;
          lane_busy[lane] = 1'b1;
        end
      end
      req_valid[lane] = lane_busy[lane];
      req_data[lane] = lane_busy[lane] ? 128'(lane_req[lane]) : {rng.next(), rng.next()};
      case (link_mode[lane])
        LINK_READY:   gnt_ready[lane] = 1'b1;
        LINK_RANDOM:  gnt_ready[lane] = rng.chance(link_ready_pct[lane]);
        default:      gnt_ready[lane] = 1'b0;
      endcase
    end
  endfunction

  // ==========================================================================
  // Traffic generators
  // ==========================================================================
  bit [31:0] narrow_dst [4] = '{32'h0A00_0001, 32'h0A00_0002, 32'hC0A8_0101, 32'hC0A8_0102};
  bit [15:0] narrow_port [2] = '{16'd80, 16'd443};

  function automatic request_t mix_request(bit narrow);
    int pick = rng.below(100);
    if (pick < 3) begin
      request_t r = fresh_allocate();
      r.opcode = rng.chance(50) ? 2'd2 : 2'd3;
      return r;
    end
    if (pick < 28 && pool.size() > 0) begin
      claim_t c = pool_take(1'b1);
      released_recently.push_back(c);
      if (released_recently.size() > 16) void'(released_recently.pop_front());
      return release_of(c);
    end
    if (pick < 32 && released_recently.size() > 0) begin
      return release_of(released_recently[rng.below(released_recently.size())]);
    end
    if (pick < 36) begin
      request_t r = fresh_allocate();
      return make_release(r.addr_index, r.dst_addr, r.dst_port, 16'(rng.next()), r.protocol);
    end
    if (pick < 50 && pool.size() > 0) begin
      return repeat_of(pool_take(1'b0));
    end
    if (narrow) begin
      return make_allocate(8'(1 + rng.below(2)), narrow_dst[rng.below(4)], narrow_port[rng.below(2)],
                           16'(rng.next()), rng.chance(50) ? 8'd6 : 8'd17);
    end
    return fresh_allocate();
  endfunction

  // An allocation whose hot bank candidates sit in SRAMs 2 and 3 for both
  // halves, or in SRAMs 0 and 1 with hot_high clear. It ranks the hot bank
  // first, in its own half hot_half unless that is negative, or, as a probe
  // that commits elsewhere, lower.
  function automatic request_t hot_bank_request(bit first = 1'b1);
    for (int attempt = 0; attempt < 4096; attempt++) begin
      request_t  r = fresh_allocate();
      bit [63:0] v = pra_hash::tuple_vector(sb.key, r.addr_index, r.dst_addr, r.dst_port);
      bit [79:0] s = {v, r.seed};
      bit [11:0] m;
      place_t    low, high;
      if ((pra_hash::bank_rank(hot_bank, pra_hash::rotation(s)) == 0) != first) continue;
      if (first && hot_half >= 0 && pra_hash::own_half(s) != hot_half[0]) continue;
      m = pra_hash::block_offset(s, hot_bank, sb.blocks);
      low = pra_hash::place_of(v, sb.base, m, 1'b0, hot_bank);
      high = pra_hash::place_of(v, sb.base, m, 1'b1, hot_bank);
      if (low.bucket[9] == hot_high && high.bucket[9] == hot_high) return r;
    end
    fail("no allocation found for the hot bank");
    return fresh_allocate();
  endfunction

  // Claims granted and released while the hot bank churns, newest last
  bit     churn_on = 1'b0;
  claim_t churn_claims [$];
  claim_t churn_released [$];
  claim_t churn_freed [$];

  // Releases of recent claims, mostly the newest, second releases and
  // repeats of released tuples, so that probes keep meeting records still
  // held in the hot bank's write buffer
  function automatic request_t churn_request();
    int pick = rng.below(100);
    if (pick < 30) begin
      while (churn_claims.size() > 0) begin
        int     newest = (churn_claims.size() < 6 || pick < 12) ? churn_claims.size() : 6;
        int     i = churn_claims.size() - 1 - rng.below(newest);
        claim_t c = churn_claims[i];
        churn_claims.delete(i);
        if (!pool_index.exists(claim_key(c))) continue;
        pool_remove(c);
        churn_released.push_back(c);
        if (churn_released.size() > 12) void'(churn_released.pop_front());
        churn_freed.push_back(c);
        return release_of(c);
      end
    end
    if (pick < 42 && churn_released.size() > 0)
      return release_of(churn_released[rng.below(churn_released.size())]);
    if (pick < 55 && churn_released.size() > 0)
      return repeat_of(churn_released[rng.below(churn_released.size())]);
    return hot_bank_request();
  endfunction

  function automatic request_t generate_request(int lane);
    case (gen_kind[lane])
      GEN_FRESH:     return fresh_allocate();
      GEN_MIX:       return mix_request(1'b0);
      GEN_NARROW:    return mix_request(1'b1);
      GEN_HOT_BANK:  return hot_bank_request();
      GEN_CHURN:     return churn_request();
      GEN_HOT_PROBE: return hot_bank_request(1'b0);
      GEN_WORKLOAD: begin
        if (pool.size() > 0 && rng.chance(workload_release_pct)) return release_of(pool_take(1'b1));
        return fresh_allocate();
      end
      default:       return fresh_allocate();
    endcase
  endfunction

  // ==========================================================================
  // Core clock monitor
  // ==========================================================================
  // The synchroniser model mirrors the two reset flops of the slice, so the
  // bench knows in which cycles the synchronised core reset is active.
  bit          rs1 = 1'b0;
  bit          rs2 = 1'b0;
  bit          rs1_known = 1'b0;
  bit          rs2_known = 1'b0;
  bit          core_in_reset = 1'b0;
  bit          clear_wait = 1'b0;
  longint      clear_until = 0;
  longint      ready_return_edge = 0;
  bit          enable_wait = 1'b0;
  bit          enable_clear = 1'b0;
  bit          enable_abort = 1'b0;
  longint      enable_access_edge = 0;
  longint      enable_done_edge = 0;
  longint      last_delivery_edge = 0;
  bit          prev_valid [2];
  bit          prev_given [2];
  logic [63:0] prev_data [2];
  longint      not_ready_cycles [2];
  longint      core_resets = 0;
  longint      accepted_total = 0;
  longint      delivered_granted_alloc = 0;
  bit          count_halves = 1'b0;
  int          half_grants [NUM_BANKS][2];

  function automatic void reset_flush();
    sb.core_reset();
    regs.reset();
    pool_clear();
    enable_wait = 1'b0;
    core_resets++;
  endfunction

  function automatic void after_delivery(request_record r);
    claim_t c;
    c.addr_index = r.req.addr_index;
    c.dst_addr = r.req.dst_addr;
    c.dst_port = r.req.dst_port;
    c.port = r.gnt.port;
    c.seed = r.req.seed;
    c.protocol = r.req.protocol;
    if (r.gnt.status == ST_GRANTED) begin
      pool_add(c);
      if (churn_on) begin
        churn_claims.push_back(c);
        if (churn_claims.size() > 32) void'(churn_claims.pop_front());
      end
      delivered_granted_alloc++;
      if (count_halves) half_grants[r.gnt.port[2:0]][r.gnt.port[3]]++;
    end else if (r.gnt.status == ST_RELEASED) begin
      pool_remove(c);
    end
  endfunction

  function automatic void sample_core();
    longint at_edge = cycle + 1;
    bit     known = rs2_known;
    bit     rst_active = known && !rs2;
    bit     take [2];
    bit     give [2];
    grant_t grant [2];

    for (int lane = 0; lane < 2; lane++) begin
      take[lane] = req_valid[lane] && req_ready[lane];
      give[lane] = gnt_valid[lane] && gnt_ready[lane];
      grant[lane] = grant_t'(gnt_data[lane]);
    end

    if (!known) begin
      lane_took = take;
      prev_valid = '{1'b0, 1'b0};
    end else if (rst_active) begin
      if (!core_in_reset) begin
        core_in_reset = 1'b1;
        reset_flush();
      end
      for (int lane = 0; lane < 2; lane++) begin
        if (req_ready[lane] !== 1'b0) fail($sformatf("req%0d_ready is high while the core reset is active", lane));
        if (gnt_valid[lane] !== 1'b0) fail($sformatf("gnt%0d_valid is high while the core reset is active", lane));
      end
      lane_took = '{1'b0, 1'b0};
      prev_valid = '{1'b0, 1'b0};
    end else begin
      if (core_in_reset) begin
        core_in_reset = 1'b0;
        clear_wait = 1'b1;
        clear_until = at_edge - 1 + CLEAR_CYCLES;
      end

      // lanes held not ready by the SRAM clear after a reset
      if (clear_wait) begin
        if (req_ready !== 2'b00) begin
          if (at_edge <= clear_until)
            fail($sformatf("lanes ready %0d cycles after the core reset ended, before the SRAM clear can finish",
                           at_edge - (clear_until - CLEAR_CYCLES)));
          clear_wait = 1'b0;
          ready_return_edge = at_edge;
        end else if (at_edge > clear_until + 200) begin
          fail("lanes did not become ready after the core reset");
        end
      end

      // lanes held not ready by the enable sequence
      if (enable_wait && at_edge > enable_access_edge + 12) begin
        if (req_ready !== 2'b00) begin
          longint start = (last_delivery_edge > enable_access_edge) ? last_delivery_edge : enable_access_edge;
          if (sb.outstanding_total() != 0)
            fail("lanes ready during the enable sequence while grants are outstanding");
          if (enable_clear && at_edge < start + CLEAR_CYCLES)
            fail($sformatf("lanes ready %0d cycles after the last grant of the enable sequence, before a clear",
                           at_edge - start));
          enable_wait = 1'b0;
          enable_done_edge = at_edge;
          if (enable_clear) begin
            sb.clear_claims();
            regs.config_changed = 1'b0;
          end
          if (!enable_abort) begin
            sb.reject_mode_now = 0;
            regs.enable = 1'b1;
          end
        end
      end

      // grant link rules
      for (int lane = 0; lane < 2; lane++) begin
        if (gnt_valid[lane] === 1'b1 && sb.outstanding(lane) == 0)
          fail($sformatf("gnt%0d_valid high with no request outstanding (%s)", lane, grant_text(grant[lane])));
        if (prev_valid[lane] && !prev_given[lane] && (gnt_valid[lane] !== 1'b1 || gnt_data[lane] !== prev_data[lane]))
          fail($sformatf("grant on link %0d changed while stalled: was %s", lane, grant_text(grant_t'(prev_data[lane]))));
        if (gnt_valid[lane] !== 1'b0 && gnt_valid[lane] !== 1'b1) fail($sformatf("gnt%0d_valid unknown", lane));
        if (req_ready[lane] !== 1'b0 && req_ready[lane] !== 1'b1) fail($sformatf("req%0d_ready unknown", lane));
        if (!req_ready[lane]) not_ready_cycles[lane]++;
      end

      // deliveries, lane 0 first, judged with this edge's ready values
      sb.note_held(gnt_valid[0] === 1'b1, gnt_ready[0], gnt_valid[1] === 1'b1, gnt_ready[1], at_edge);
      if (trace)
        for (int lane = 0; lane < 2; lane++) begin
          if (give[lane]) $display("%0d lane %0d grant %s", at_edge, lane, grant_text(grant[lane]));
          if (take[lane]) $display("%0d lane %0d request %s", at_edge, lane, request_text(lane_req[lane]));
        end
      if (give[0] || give[1]) begin
        sb.deliver(give[0], grant[0], give[1], grant[1], at_edge);
        if (sb.errors.size() > 0) fail(sb.errors[0]);
        last_delivery_edge = at_edge;
        for (int i = sb.history.size() - 1; i >= 0; i--) begin
          request_record r = sb.history[i];
          if (r.del != at_edge) break;
          after_delivery(r);
        end
      end

      // acceptances
      for (int lane = 0; lane < 2; lane++) begin
        if (!take[lane]) continue;
        if (clear_wait || (enable_wait && at_edge > enable_access_edge + 12))
          fail($sformatf("lane %0d accepted a request while held", lane));
        begin
          request_record r = sb.accept(lane, lane_req[lane], at_edge);
          if (lane_keep[lane]) by_tag[int'(lane_req[lane].tag)] = r;
          accepted_total++;
        end
      end
      lane_took = take;
      sb.update_links(gnt_ready[0], gnt_ready[1]);
      for (int lane = 0; lane < 2; lane++) begin
        prev_valid[lane] = gnt_valid[lane];
        prev_given[lane] = give[lane];
        prev_data[lane] = gnt_data[lane];
      end
    end

    rs2 = rs1;
    rs2_known = rs1_known;
    rs1 = rst_n;
    rs1_known = 1'b1;
  endfunction

  // ==========================================================================
  // Ring master and monitor
  // ==========================================================================
  typedef struct {
    bit       frame;
    bit [7:0] data;
    int       id;
    int       index;
  } symbol_t;

  class ring_frame;
    int           id;
    bit [3:0]     slice;
    bit           write;
    bit [7:0]     addr;
    bit [31:0]    wdata;
    frame_bytes_t bytes;
    frame_bytes_t seen;
    int           length;
    bit           own;
    bit           done;
    bit           aborted;
    bit [7:0]     status;
    bit [31:0]    rdata;
    realtime      capture_time [32];
    longint       capture_edge [32];
    bit           captured [32];
  endclass

  // Frames waiting to be sent and every frame sent in the run
  class ring_master;
    ring_frame frames [int];
    symbol_t   tx [$];
    int        next_id = 0;

    function symbol_t idle(bit [7:0] data);
      symbol_t s;
      s.frame = 1'b0;
      s.data = data;
      s.id = -1;
      s.index = -1;
      return s;
    endfunction

    function int enqueue(bit [3:0] slice, bit [3:0] own_slice, bit write, bit [7:0] addr, bit [31:0] wdata,
                         int length = FRAME_SYMBOLS);
      ring_frame f = new();
      f.id = next_id++;
      f.length = length;
      f.done = 1'b0;
      f.aborted = 1'b0;
      f.status = 8'h00;
      f.rdata = 32'd0;
      f.seen = '0;
      foreach (f.captured[i]) f.captured[i] = 1'b0;
      f.slice = slice;
      f.write = write;
      f.addr = addr;
      f.wdata = wdata;
      f.bytes = frame_encode(slice, write, addr, wdata);
      f.own = (slice == own_slice);
      ring.frames[f.id] = f;
      for (int i = 0; i < length; i++) begin
        symbol_t s;
        s.frame = 1'b1;
        s.data = (i < FRAME_SYMBOLS) ? f.bytes[i] : 8'(8'hA0 + i);
        s.id = f.id;
        s.index = i;
        tx.push_back(s);
      end
      tx.push_back(idle(8'h00));
      return f.id;
    endfunction

    // Frames cut by a ring reset are marked aborted and never checked
    function void abort_all();
      tx.delete();
      foreach (ring.frames[id]) begin
        if (!ring.frames[id].done) begin
          ring.frames[id].aborted = 1'b1;
          ring.frames[id].done = 1'b1;
        end
      end
    endfunction

    function symbol_t next(bit [7:0] idle_data);
      if (tx.size() > 0) return tx.pop_front();
      return idle(idle_data);
    endfunction
  endclass

  ring_master ring;
  symbol_t   ring_driven;
  symbol_t   node_in;
  symbol_t   node_out;
  bit        node_out_response = 1'b0;
  bit        node_out_loose = 1'b0;
  bit        node_in_loose = 1'b0;
  bit        node_synced = 1'b0;
  bit        node_known = 1'b0;
  bit        rr1 = 1'b0;
  bit        rr2 = 1'b0;
  bit        rr1_known = 1'b0;
  bit        rr2_known = 1'b0;
  bit        ring_in_reset = 1'b1;
  longint    ring_reset_end_edge = 0;
  bit        ring_noise = 1'b0;
  longint    symbols_checked = 0;

  function automatic symbol_t idle_symbol(bit [7:0] data);
    return ring.idle(data);
  endfunction

  function automatic int ring_enqueue(bit [3:0] slice, bit write, bit [7:0] addr, bit [31:0] wdata,
                                      int length = FRAME_SYMBOLS);
    return ring.enqueue(slice, slice_id, write, addr, wdata, length);
  endfunction

  function automatic void drive_ring();
    ring_driven = ring.next(ring_noise ? 8'(rng.next()) : 8'h00);
    ring_in_frame = ring_driven.frame;
    ring_in_data = ring_driven.data;
  endfunction

  function automatic void finish_frame(ring_frame f);
    if (f.aborted) return;
    frame_decode(f.seen, f.status, f.rdata);
    f.done = 1'b1;
  endfunction

  function automatic void sample_ring();
    bit known = rr2_known;
    bit rst_active = known && !rr2;

    // output against the model of the output register
    if (node_known) begin
      symbols_checked++;
      if (ring_out_frame !== 1'b0 && ring_out_frame !== 1'b1) fail("ring_out_frame unknown");
      if (node_out_response) begin
        ring_frame f = ring.frames[node_out.id];
        if (ring_out_frame !== 1'b1)
          fail($sformatf("ring frame %0d symbol %0d left the slice with the frame bit low", f.id, node_out.index));
        f.seen[node_out.index] = ring_out_data;
        if (node_out.index == FRAME_SYMBOLS - 1) finish_frame(f);
      end else if (node_out_loose) begin
        if (ring_out_frame !== 1'b0) fail("first symbol after a ring reset left with the frame bit high");
      end else begin
        if (ring_out_frame !== node_out.frame || ring_out_data !== node_out.data)
          fail($sformatf("ring output %0d/%02h, expected %0d/%02h (frame %0d symbol %0d)",
                         ring_out_frame, ring_out_data, node_out.frame, node_out.data, node_out.id, node_out.index));
        if (node_out.id >= 0) begin
          ring_frame f = ring.frames[node_out.id];
          if (node_out.index == f.length - 1 && (!f.own || f.length < FRAME_SYMBOLS)) f.done = 1'b1;
        end
      end
    end

    // model of the input and output registers at this edge
    if (rst_active) begin
      // The node samples its input in reset too: an idle symbol in the last
      // reset cycle lets a header in the first cycle after it be parsed.
      node_in = ring.idle(8'h00);
      node_out = ring.idle(8'h00);
      node_out_response = 1'b0;
      node_out_loose = 1'b0;
      node_in_loose = 1'b1;
      node_synced = !ring_driven.frame;
      node_known = 1'b1;
      if (ring_driven.id >= 0) begin
        ring_frame f = ring.frames[ring_driven.id];
        if (!f.done) begin
          f.aborted = 1'b1;
          f.done = 1'b1;
        end
      end
    end else if (node_known) begin
      node_out = node_in;
      node_out_loose = node_in_loose;
      node_out_response = 1'b0;
      if (node_in.id >= 0) begin
        ring_frame f = ring.frames[node_in.id];
        node_out_response = f.own && (node_in.index >= 14) && (node_in.index < FRAME_SYMBOLS) && !f.aborted;
      end
      node_in_loose = 1'b0;
      if (node_synced) begin
        node_in = ring_driven;
      end else if (ring_driven.frame) begin
        // a symbol before the first idle one after a ring reset is dropped with its frame
        if (ring_driven.id >= 0) begin
          ring_frame f = ring.frames[ring_driven.id];
          if (!f.done) begin
            f.aborted = 1'b1;
            f.done = 1'b1;
          end
        end
        node_in = ring.idle(8'h00);
      end else begin
        node_synced = 1'b1;
        node_in = ring.idle(8'h00);
        node_in_loose = 1'b1;
      end
      if (ring_driven.id >= 0) begin
        ring_frame f = ring.frames[ring_driven.id];
        f.capture_time[ring_driven.index] = $realtime + ring_skew;
        f.capture_edge[ring_driven.index] = ring_cycle + 1;
        f.captured[ring_driven.index] = 1'b1;
      end
    end
    if (ring_in_reset && known && !rst_active) ring_reset_end_edge = ring_cycle + 1;
    ring_in_reset = !known || rst_active;

    rr2 = rr1;
    rr2_known = rr1_known;
    rr1 = ring_rst_n;
    rr1_known = 1'b1;
  endfunction

  // ==========================================================================
  // Clock and monitor processes
  // ==========================================================================
  function automatic void read_options();
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", clk_period));
    void'($value$plusargs("ring_period_ns=%f", ring_period));
    trace = $test$plusargs("trace");
    rng = new(64'(seed) * 64'h9E37_79B9 + 64'(test_name.len()) * 64'h1000_0001 + 64'(test_name[0]));
    ring_phase = 0.3 + 0.1 * rng.below(20);
    if ($value$plusargs("slice=%d", slice_option)) slice_id = 4'(slice_option);
    else slice_id = 4'(rng.below(16));
  endfunction

  task automatic core_loop();
    forever begin
      @(posedge clk);
      cycle++;
      if (cycle > watchdog_cycles) fail($sformatf("watchdog: run longer than %0d cycles", watchdog_cycles));
      #(clk_period / 2.0);
      drive_core();
      #(clk_period / 2.0 - core_skew);
      sample_core();
    end
  endtask

  task automatic ring_loop();
    forever begin
      @(posedge ring_clk);
      ring_cycle++;
      #(ring_period / 2.0);
      drive_ring();
      #(ring_period / 2.0 - ring_skew);
      sample_ring();
    end
  endtask

  // ==========================================================================
  // Sequencing helpers
  // ==========================================================================
  task automatic wait_cycles(int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic wait_ring_cycles(int n);
    repeat (n) @(posedge ring_clk);
  endtask

  task automatic wait_ready(int limit = 2000);
    int waited = 0;
    while (clear_wait || enable_wait || core_in_reset || req_ready !== 2'b11) begin
      @(posedge clk);
      if (++waited > limit) fail("lanes did not become ready");
    end
  endtask

  task automatic drain(int limit = 4000);
    int waited = 0;
    while (!lanes_quiet() || sb.outstanding_total() != 0) begin
      @(posedge clk);
      if (++waited > limit)
        fail($sformatf("traffic did not drain: %0d grants outstanding on lane 0, %0d on lane 1, queues %0d/%0d",
                       sb.outstanding(0), sb.outstanding(1), lane_queue[0].size(), lane_queue[1].size()));
    end
    wait_cycles(24);
  endtask

  task automatic stop_generators();
    gen_kind[0] = GEN_OFF;
    gen_kind[1] = GEN_OFF;
  endtask

  task automatic links(int mode, int pct = 100);
    link_mode[0] = mode;
    link_mode[1] = mode;
    link_ready_pct[0] = pct;
    link_ready_pct[1] = pct;
  endtask

  task automatic wait_record(bit [15:0] tag, output request_record r, input int limit = 400);
    int waited = 0;
    forever begin
      if (by_tag.exists(int'(tag))) begin
        r = by_tag[int'(tag)];
        if (r.delivered) break;
      end
      @(posedge clk);
      if (++waited > limit) fail($sformatf("no grant for tag %04h", tag));
    end
    r = by_tag[int'(tag)];
  endtask

  task automatic issue(int lane, request_t req, output request_record r);
    send(lane, req);
    wait_record(req.tag, r);
  endtask

  // Half of an allocation issued with no probe of the other lane beside it
  function automatic bit own_half(request_t req);
    bit [63:0] v = pra_hash::tuple_vector(sb.key, req.addr_index, req.dst_addr, req.dst_port);
    return pra_hash::own_half({v, req.seed});
  endfunction

  // ==========================================================================
  // Register access over the ring
  // ==========================================================================
  task automatic ring_wait(int id, int limit = 400);
    int waited = 0;
    while (!ring.frames[id].done) begin
      @(posedge ring_clk);
      if (++waited > limit) fail($sformatf("ring frame %0d did not complete", id));
    end
  endtask

  task automatic ring_access(bit write, bit [7:0] addr, bit [31:0] wdata,
                             output bit [7:0] status, output bit [31:0] rdata, output int id);
    id = ring_enqueue(slice_id, write, addr, wdata);
    ring_wait(id);
    status = ring.frames[id].status;
    rdata = ring.frames[id].rdata;
    if (write && !ring.frames[id].aborted && rdata != 32'd0)
      fail($sformatf("write frame to %02h returned read data %08h", addr, rdata));
  endtask

  task automatic reg_read(bit [7:0] addr, output bit [7:0] status, output bit [31:0] rdata);
    int id;
    ring_access(1'b0, addr, 32'd0, status, rdata, id);
  endtask

  task automatic expect_read(bit [7:0] addr, bit [31:0] value);
    bit [7:0]  status;
    bit [31:0] rdata;
    reg_read(addr, status, rdata);
    if (status != RING_DONE || rdata != value)
      fail($sformatf("read of register %02h gave status %02h data %08h, expected status 01 data %08h",
                     addr, status, rdata, value));
  endtask

  task automatic expect_read_status(bit [7:0] addr, bit [7:0] expected);
    bit [7:0]  status;
    bit [31:0] rdata;
    reg_read(addr, status, rdata);
    if (status != expected) fail($sformatf("read of register %02h gave status %02h, expected %02h", addr, status, expected));
  endtask

  task automatic expect_write(bit [7:0] addr, bit [31:0] value, bit [7:0] expected);
    bit [7:0]  status;
    bit [31:0] rdata;
    int        id;
    ring_access(1'b1, addr, value, status, rdata, id);
    if (status != expected)
      fail($sformatf("write of %08h to register %02h gave status %02h, expected %02h", value, addr, status, expected));
    if (status == RING_DONE && addr == REG_CTRL) begin
      if (value[2]) regs.reset_seen = 1'b0;
    end else if (status == RING_DONE) begin
      regs.apply_write(addr, value);
      sb.base = regs.base;
      sb.blocks = regs.blocks;
      sb.key = regs.key;
    end
  endtask

  function automatic bit slice_busy();
    return clear_wait || enable_wait;
  endfunction

  task automatic expect_ctrl(bit busy);
    expect_read(REG_CTRL, regs.ctrl(busy));
  endtask


  task automatic disable_slice();
    bit [7:0]  status;
    bit [31:0] rdata;
    int        id;
    sb.begin_disable();
    ring_access(1'b1, REG_CTRL, 32'd0, status, rdata, id);
    if (status != RING_DONE) fail($sformatf("disable gave status %02h", status));
    regs.enable = 1'b0;
    sb.reject_mode_now = 1;
  endtask

  // Starts the enable sequence; the monitor ends it when the lanes return.
  // The sequence is opened when the access starts, because without a clear
  // it can end before the answer is back.
  task automatic start_enable();
    bit [7:0]  status;
    bit [7:0]  expected = regs.write_status(REG_CTRL, 32'd1, slice_busy());
    bit        starts = expected == RING_DONE && !regs.enable && !slice_busy();
    int        id;
    id = ring_enqueue(slice_id, 1'b1, REG_CTRL, 32'd1);
    while (!ring.frames[id].captured[5]) @(posedge clk);
    if (starts) begin
      enable_access_edge = cycle;
      enable_clear = regs.config_changed;
      enable_abort = 1'b0;
      enable_wait = 1'b1;
      sb.base = regs.base;
      sb.blocks = regs.blocks;
      sb.key = regs.key;
    end
    ring_wait(id);
    status = ring.frames[id].status;
    if (status != expected) fail($sformatf("enable gave status %02h, expected %02h", status, expected));
    if (ring.frames[id].rdata != 32'd0) fail("enable write returned read data");
  endtask

  task automatic enable_slice();
    bit with_clear = regs.config_changed;
    start_enable();
    if (with_clear) expect_ctrl(1'b1);
    wait_ready(4000);
    expect_ctrl(1'b0);
  endtask

  // Write of ENABLE = 0 while the enable sequence runs; in_clear tells
  // whether the test has placed it in the drain or in the clear
  task automatic abort_enable(bit in_clear);
    bit [7:0]  status;
    bit [31:0] rdata;
    int        id;
    require(enable_wait, "abort written with no enable sequence running");
    id = ring_enqueue(slice_id, 1'b1, REG_CTRL, 32'd0);
    while (!ring.frames[id].captured[5]) @(posedge clk);
    if (in_clear) begin
      enable_abort = 1'b1;
    end else begin
      enable_wait = 1'b0;
      enable_clear = 1'b0;
    end
    ring_wait(id);
    status = ring.frames[id].status;
    if (status != RING_DONE) fail($sformatf("ENABLE = 0 during the enable sequence gave status %02h, expected 01", status));
  endtask

  task automatic set_range(bit [11:0] base, bit [12:0] blocks);
    disable_slice();
    expect_write(REG_PORT_BASE, {20'd0, base}, RING_DONE);
    expect_write(REG_PORT_BLOCKS, {19'd0, blocks}, RING_DONE);
    enable_slice();
  endtask

  function automatic bit [31:0] counter_value(bit [7:0] addr);
    case (addr)
      REG_GRANTS:    return 32'(sb.grants);
      REG_REFUSALS:  return 32'(sb.refusals);
      REG_RELEASES:  return 32'(sb.releases);
      REG_NOT_FOUND: return 32'(sb.not_found);
      REG_REJECTS:   return 32'(sb.rejects);
      default:       return 32'(sb.claims.occupancy[addr - REG_OCCUPANCY]);
    endcase
  endfunction

  // Every counter against the scoreboard once traffic has drained
  task automatic check_counters();
    bit [7:0]  status;
    bit [31:0] rdata;
    require(sb.outstanding_total() == 0, "counters checked with grants outstanding");
    foreach (sb.claims.occupancy[b])
      require(sb.claims.occupancy[b] >= 0, $sformatf("bank %0d occupancy below zero in the model", b));
    begin
      string problem = sb.claims.consistency();
      if (problem != "") fail(problem);
    end
    for (int addr = REG_GRANTS; addr < REG_OCCUPANCY + NUM_BANKS; addr++) begin
      if (!regs.exists(8'(addr))) continue;
      reg_read(8'(addr), status, rdata);
      if (status != RING_DONE) fail($sformatf("counter %02h read status %02h", addr, status));
      if (addr == REG_HOLDS) begin
        if (rdata < 32'(sb.holds_lo) || rdata > 32'(sb.holds_hi))
          fail($sformatf("HOLDS reads %0d, model allows %0d..%0d", rdata, sb.holds_lo, sb.holds_hi));
      end else if (rdata != counter_value(8'(addr))) begin
        fail($sformatf("counter %02h reads %0d, model has %0d", addr, rdata, counter_value(8'(addr))));
      end
    end
  endtask

  // Bounds on counters read while traffic runs
  task automatic check_counters_live();
    bit [7:0]  status;
    bit [31:0] rdata;
    longint    before_grants = sb.grants;
    longint    before_releases = sb.releases;
    reg_read(REG_GRANTS, status, rdata);
    require(status == RING_DONE, "live counter read failed");
    if (rdata < 32'(before_grants) || rdata > 32'(sb.grants + sb.outstanding_total()))
      fail($sformatf("GRANTS reads %0d in traffic, model allows %0d..%0d", rdata, before_grants,
                     sb.grants + sb.outstanding_total()));
    reg_read(REG_RELEASES, status, rdata);
    if (rdata < 32'(before_releases) || rdata > 32'(sb.releases + sb.outstanding_total()))
      fail($sformatf("RELEASES reads %0d in traffic, model allows %0d..%0d", rdata, before_releases,
                     sb.releases + sb.outstanding_total()));
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================
  task automatic core_reset_pulse(int cycles);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic ring_reset_pulse(int cycles);
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    ring.abort_all();
    repeat (cycles) @(negedge ring_clk);
    ring_rst_n = 1'b1;
  endtask

  // Both resets at their minimum length from the power-up state
  task automatic power_up(int ring_delay_ns = 0);
    fork
      begin
        repeat (32) @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        #(ring_delay_ns);
        repeat (8) @(negedge ring_clk);
        ring_rst_n = 1'b1;
      end
    join
    wait_ready(600);
    while (ring_in_reset) @(posedge ring_clk);
  endtask

  // Each reset alone at its minimum length: the core domain is reset while
  // the ring domain runs from its start state, then the ring domain while
  // the core clears its SRAMs
  task automatic power_up_apart();
    repeat (32) @(negedge clk);
    rst_n = 1'b1;
    wait_ready(600);
    ring_reset_pulse(8);
    while (ring_in_reset) @(posedge ring_clk);
  endtask

  // ==========================================================================
  // Run: directed
  // ==========================================================================
  task automatic run_directed();
    request_record r, a, b, first, second, third;
    request_t      req;
    claim_t        claim;
    int            granted, refused;
    int            ports [int];

    note("reset status after power-up, and its clearing");
    expect_ctrl(1'b0);
    require(regs.reset_seen, "model lost the reset status");
    expect_write(REG_CTRL, 32'h0000_0001, RING_DONE);
    expect_read(REG_CTRL, 32'h5);
    expect_write(REG_CTRL, 32'h0000_0005, RING_DONE);
    expect_read(REG_CTRL, 32'h1);
    expect_write(REG_CTRL, 32'h0000_0005, RING_DONE);
    expect_read(REG_CTRL, 32'h1);

    note("worked example, reset configuration");
    req = make_allocate(8'h05, 32'hC633_6407, 16'd443, 16'h1234, 8'd6);
    begin
      int expected_port = sb.predict_port(req, own_half(req));
      issue(0, req, r);
      require(r.gnt.status == ST_GRANTED && int'(r.gnt.port) == expected_port,
              $sformatf("worked example granted %s, expected port %0d", grant_text(r.gnt), expected_port));
      $display("worked example: half %0d, port %0d", own_half(req), r.gnt.port);
    end
    require(r.del - r.acc == 8, $sformatf("idle latency %0d cycles, the specification gives 8", r.del - r.acc));
    issue(1, make_release(8'h05, 32'hC633_6407, 16'd443, 16'd2637, 8'd6), r);
    require(r.gnt.status == ST_NOT_FOUND, "release of port 2637 of the worked example found");
    wait_cycles(4);

    note("single requests on the idle slice, both lanes");
    for (int lane = 0; lane < 2; lane++) begin
      issue(lane, fresh_allocate(), r);
      require(r.gnt.status == ST_GRANTED, $sformatf("first allocation on lane %0d not granted", lane));
      require(r.del - r.acc <= IDLE_LATENCY_LIMIT,
              $sformatf("idle latency %0d on lane %0d above %0d", r.del - r.acc, lane, IDLE_LATENCY_LIMIT));
      $display("lane %0d idle latency %0d cycles", lane, r.del - r.acc);
      wait_cycles(4);
    end
    $display("FIGURE idle_latency_cycles %0d", sb.idle_latency);

    note("two allocations in one cycle take opposite halves");
    req = fresh_allocate();
    send_at(0, req, cycle + 3);
    send_at(1, fresh_allocate(), cycle + 3);
    wait_record(req.tag, a);
    drain();
    b = by_tag[int'(req.tag) + 1];
    require(a.acc == b.acc && a.del == b.del, "same-cycle pair not delivered together");
    require(a.gnt.port[3] != b.gnt.port[3], "two allocations issued together share one half");

    note("allocate, then release on the other lane");
    issue(0, fresh_allocate(), a);
    claim.addr_index = a.req.addr_index;
    claim.dst_addr = a.req.dst_addr;
    claim.dst_port = a.req.dst_port;
    claim.port = a.gnt.port;
    claim.protocol = a.req.protocol;
    issue(1, release_of(claim), r);
    require(r.gnt.status == ST_RELEASED, "release of a granted tuple not released");
    issue(0, release_of(claim), r);
    require(r.gnt.status == ST_NOT_FOUND, "second release of a tuple not answered not found");

    note("unknown tuple, and ports outside the range");
    req = fresh_allocate();
    issue(1, make_release(req.addr_index, req.dst_addr, req.dst_port, 16'd40000, 8'd6), r);
    require(r.gnt.status == ST_NOT_FOUND, "release of an unknown tuple not answered not found");
    for (int i = 0; i < 3; i++) begin
      bit [15:0] outside [3] = '{16'd0, 16'd100, 16'd1023};
      issue(i % 2, make_release(claim.addr_index, claim.dst_addr, claim.dst_port, outside[i], 8'd17), r);
      require(r.gnt.status == ST_NOT_FOUND && r.gnt.port == outside[i], "release outside the range not answered");
    end

    note("reserved opcodes");
    for (int op = 2; op < 4; op++) begin
      for (int lane = 0; lane < 2; lane++) begin
        req = fresh_allocate();
        req.opcode = 2'(op);
        issue(lane, req, r);
        require(r.gnt.status == ST_REJECTED, "reserved opcode not rejected");
      end
    end

    note("TCP then UDP on one tuple and seed: the protocol is not hashed");
    req = make_allocate(8'h21, 32'hC633_6407, 16'd5060, 16'h7A31, 8'd6);
    send_at(0, req, cycle + 2);
    begin
      request_t udp = make_allocate(8'h21, 32'hC633_6407, 16'd5060, 16'h7A31, 8'd17);
      request_t udp2 = make_allocate(8'h21, 32'hC633_6407, 16'd5060, 16'h7A31, 8'd17);
      send_at(0, udp, cycle + 4);
      send_at(0, udp2, cycle + 11);
      wait_record(req.tag, first);
      wait_record(udp.tag, second);
      wait_record(udp2.tag, third);
    end
    require(first.gnt.status == ST_GRANTED && second.gnt.status == ST_GRANTED && third.gnt.status == ST_GRANTED,
            "TCP and UDP allocations on one tuple not all granted");
    require(second.gnt.port[3] == first.gnt.port[3], "TCP and UDP pair did not share a half");
    require(second.gnt.port != first.gnt.port && third.gnt.port != first.gnt.port && third.gnt.port != second.gnt.port,
            "UDP allocation got the port that TCP holds toward the same destination");
    claim.addr_index = 8'h21;
    claim.dst_addr = 32'hC633_6407;
    claim.dst_port = 16'd5060;
    claim.port = first.gnt.port;
    claim.protocol = 8'd17;
    issue(1, release_of(claim), r);
    require(r.gnt.status == ST_RELEASED, "UDP release of a TCP claim not released");
    drain();

    note("one tuple and seed alone on one lane claims only its own half");
    req = make_allocate(8'h5C, 32'h0B0B_0B0B, 16'd53, 16'h1234, 8'd17);
    for (int i = 0; i < 10; i++) begin
      request_t copy = req;
      copy.tag = next_tag();
      send(0, copy);
    end
    drain();
    granted = 0;
    refused = 0;
    for (int i = 1; i <= 10; i++) begin
      r = by_tag[int'(req.tag) + i];
      if (r.gnt.status == ST_GRANTED) begin
        granted++;
        require(r.gnt.port[3] == own_half(req), "lone allocation did not take its own hash half");
      end else if (r.gnt.status == ST_REFUSED) refused++;
    end
    require(granted == 8 && refused == 2, $sformatf("one tuple on one lane gave %0d grants and %0d refusals",
                                                    granted, refused));
    for (int i = 1; i <= 10; i++) begin
      r = by_tag[int'(req.tag) + i];
      if (r.gnt.status != ST_GRANTED) continue;
      claim.addr_index = req.addr_index;
      claim.dst_addr = req.dst_addr;
      claim.dst_port = req.dst_port;
      claim.port = r.gnt.port;
      claim.protocol = req.protocol;
      send(1, release_of(claim));
    end
    drain();

    note("one tuple and seed on both lanes in step until both halves are claimed");
    req = make_allocate(8'h5C, 32'h0B0B_0B0B, 16'd53, 16'h1234, 8'd17);
    begin
      longint start = cycle + 3;
      for (int i = 0; i < 18; i++) begin
        request_t copy = req;
        copy.tag = next_tag();
        send_at(i % 2, copy, start);
      end
    end
    drain();
    ports.delete();
    granted = 0;
    refused = 0;
    for (int i = 1; i <= 18; i++) begin
      r = by_tag[int'(req.tag) + i];
      if (r.gnt.status == ST_GRANTED) begin
        granted++;
        require(!ports.exists(int'(r.gnt.port)), "one tuple granted the same port twice");
        ports[int'(r.gnt.port)] = 1;
      end else if (r.gnt.status == ST_REFUSED) refused++;
    end
    require(granted == 16 && refused == 2, $sformatf("saturated tuple gave %0d grants and %0d refusals", granted, refused));

    note("extreme field values for every status");
    begin
      bit [15:0] tags [4] = '{16'h0000, 16'hFFFF, 16'hA5A5, 16'h5A5A};
      foreach (tags[i]) begin
        req = make_allocate(i[0] ? 8'hFF : 8'h00, 32'hFFFF_FFFF, 16'hFFFF, 16'hFFFF, i[1] ? 8'hFF : 8'h00);
        req.tag = tags[i];
        issue(i % 2, req, r);
        claim.addr_index = req.addr_index;
        claim.dst_addr = req.dst_addr;
        claim.dst_port = req.dst_port;
        claim.port = r.gnt.port;
        claim.protocol = req.protocol;
        req = release_of(claim);
        req.tag = ~tags[i];
        issue(1 - i % 2, req, r);
        req.tag = tags[i] ^ 16'h0F0F;
        issue(i % 2, req, r);
        req = fresh_allocate();
        req.opcode = 2'd3;
        req.tag = tags[i] ^ 16'hF0F0;
        req.addr_index = 8'hFF;
        req.protocol = 8'hFF;
        issue(i % 2, req, r);
      end
    end

    note("grant link stalled: ten grant places before intake stops");
    link_mode[0] = LINK_STALLED;
    for (int i = 0; i < 14; i++) send(0, fresh_allocate());
    send(1, fresh_allocate());
    wait_cycles(40);
    require(gnt_valid[0] === 1'b1, "no grant waiting on a stalled link");
    require(sb.outstanding(0) == 10, $sformatf("stalled lane stopped after %0d requests, it has 10 grant places",
                                               sb.outstanding(0)));
    require(req_ready[0] === 1'b0, "stalled lane still ready with its grant queue taken");
    link_mode[0] = LINK_READY;
    drain();

    check_counters();
  endtask

  // ==========================================================================
  // Run: races
  // ==========================================================================
  task automatic run_races();
    request_record a, b, r1, r2;
    request_t      req;
    int            exercised = 0;
    int            pairs_checked = 0;

    note("same tuple and seed at gaps 0 to 8, on one lane and across lanes");
    for (int order = 0; order < 4; order++) begin
      for (int gap = 0; gap <= 8; gap++) begin
        int     lane_a = (order == 1 || order == 3) ? 1 : 0;
        int     lane_b = (order == 0) ? 0 : (order == 1) ? 1 : (order == 2) ? 1 : 0;
        longint start;
        request_t second;
        if (lane_a == lane_b && gap == 0) continue;
        req = fresh_allocate();
        second = req;
        second.tag = next_tag();
        second.protocol = req.protocol ^ 8'h0B;
        start = cycle + 3;
        send_at(lane_a, req, start);
        send_at(lane_b, second, start + gap + ((lane_a == lane_b) ? 1 : 0));
        wait_record(req.tag, a);
        wait_record(second.tag, b);
        require(a.gnt.status == ST_GRANTED && b.gnt.status == ST_GRANTED, "same-tuple pair not both granted");
        require(a.gnt.port != b.gnt.port, "one tuple granted the same port twice");
        if (a.gnt.port[3] == b.gnt.port[3]) exercised++;
        pairs_checked++;
        drain();
      end
    end
    require(exercised >= 8, $sformatf("only %0d same-tuple pairs met in one half", exercised));
    $display("same-tuple pairs %0d, %0d in one half", pairs_checked, exercised);

    note("double releases of one claim, in flight and landed");
    exercised = 0;
    for (int landed = 0; landed < 2; landed++) begin
      for (int combo = 0; combo < 4; combo++) begin
        for (int offset = 0; offset <= WINDOW + 1; offset++) begin
          int       lane_x = combo[1];
          int       lane_y = combo[0];
          longint   start;
          longint   first_release;
          int       port;
          claim_t   c;
          request_t alloc;
          request_t rel_x;
          request_t rel_y;
          if (lane_x == lane_y && offset == 0) continue;
          alloc = fresh_allocate();
          start = cycle + 3;
          send_at(0, alloc, start);
          port = sb.predict_port(alloc, own_half(alloc));
          require(port >= 0, "no free candidate for a fresh tuple");
          c.addr_index = alloc.addr_index;
          c.dst_addr = alloc.dst_addr;
          c.dst_port = alloc.dst_port;
          c.port = 16'(port);
          c.protocol = alloc.protocol;
          if (landed) begin
            wait_record(alloc.tag, a);
            wait_cycles(12);
            first_release = cycle + 3;
          end else begin
            first_release = start + 1;
          end
          rel_x = release_of(c);
          rel_y = release_of(c);
          send_at(lane_x, rel_x, first_release);
          send_at(lane_y, rel_y, first_release + offset);
          wait_record(alloc.tag, a);
          wait_record(rel_x.tag, r1);
          wait_record(rel_y.tag, r2);
          require(a.gnt.port == 16'(port), $sformatf("allocation got port %0d, %0d was predicted", a.gnt.port, port));
          require((r1.gnt.status == ST_RELEASED) != (r2.gnt.status == ST_RELEASED),
                  $sformatf("double release at offset %0d lanes %0d,%0d gave %s and %s", offset, lane_x, lane_y,
                            status_name(r1.gnt.status), status_name(r2.gnt.status)));
          exercised++;
          drain();
        end
      end
    end
    $display("double releases %0d", exercised);
    check_counters();

    run_window();
    check_counters();
    run_release_pairs();
    check_counters();
    run_release_beside_allocation();
    check_counters();
    run_write_buffer_fill();
  endtask

  // A release and an allocation issued in one cycle.  The allocation's best
  // candidate is in the release's bank and, in the release's half, would
  // need the release's SRAM at another row; it must take the other half and
  // get exactly that bank, with no hold counted.
  task automatic run_release_beside_allocation();
    int     checked = 0;
    longint holds_before = sb.holds_hi;
    note("release and allocation in one cycle: the allocation takes the other half");
    for (int i = 0; i < 40; i++) send(i % 2, fresh_allocate());
    drain();
    require(pool.size() >= 32, "too few claims for the release and allocation pairs");
    for (int i = 0; i < 32; i++) begin
      claim_t        c = pool_take(1'b1);
      request_t      rel = release_of(c);
      request_record pr = sb.preview(rel);
      int            bank = int'(c.port[2:0]);
      bit            half = c.port[3];
      int            rel_lane = i % 2;
      request_t      alloc;
      request_record pa;
      request_record ra, rr;
      bit            found = 1'b0;
      longint        start;
      for (int attempt = 0; attempt < 100000 && !found; attempt++) begin
        alloc = fresh_allocate();
        pa = sb.preview(alloc);
        if (pa.rank[bank] != 0 || pa.own_half != half) continue;
        found = pa.cand[half][bank].bucket[9:8] == pr.rel.bucket[9:8] &&
                pa.cand[half][bank].bucket[7:0] != pr.rel.bucket[7:0];
      end
      if (!found) fail("no allocation found that shares an SRAM with the release");
      start = cycle + 3;
      send_at(rel_lane, rel, start);
      send_at(1 - rel_lane, alloc, start);
      wait_record(rel.tag, rr);
      wait_record(alloc.tag, ra);
      require(rr.gnt.status == ST_RELEASED, "release beside an allocation not released");
      require(ra.del == rr.del, "release and allocation of one cycle not delivered together");
      if (ra.gnt.status != ST_GRANTED || ra.gnt.port != pa.cand[!half][bank].port)
        fail($sformatf("allocation beside a release of port %0d (lane %0d) got %s, expected port %0d of bank %0d in half %0d",
                       c.port, rel_lane, grant_text(ra.gnt), pa.cand[!half][bank].port, bank, !half));
      checked++;
      drain();
    end
    require(sb.holds_hi == holds_before, "holds expected for release and allocation pairs");
    expect_read(REG_HOLDS, 32'(sb.holds_lo));
    $display("release and allocation pairs %0d", checked);
  endtask

  // Two tuples whose first-rank candidates share bank, bucket and half,
  // decided 1 to 7 cycles apart: the bucket is unavailable to the second
  // while the first decision is in the winner table, and free after it
  task automatic run_window();
    for (int gap = 1; gap <= 7; gap++) begin
      for (int variant = 0; variant < 2; variant++) begin
        int            lane_x = variant;
        int            lane_y = (gap % 2 == 1) ? 1 - variant : variant;
        longint        start = cycle + 4;
        request_t      x = fresh_allocate();
        bit            half = own_half(x);
        request_t      y;
        request_record px = sb.preview(x);
        request_record rx, ry, r;
        int            bank = 0;
        place_t        target;
        claim_t        c;
        bit            found = 1'b0;
        for (int b = 0; b < NUM_BANKS; b++) if (px.rank[b] == 0) bank = b;
        target = px.cand[half][bank];
        for (int attempt = 0; attempt < 200000 && !found; attempt++) begin
          bit [63:0] v;
          bit [79:0] sv;
          place_t    p;
          y = fresh_allocate();
          v = pra_hash::tuple_vector(sb.key, y.addr_index, y.dst_addr, y.dst_port);
          sv = {v, y.seed};
          if (pra_hash::bank_rank(bank, pra_hash::rotation(sv)) != 0) continue;
          if (pra_hash::own_half(sv) != half) continue;
          p = pra_hash::place_of(v, sb.base, pra_hash::block_offset(sv, bank, sb.blocks), half, bank);
          found = (p.bucket == target.bucket) && (p.fp != target.fp);
        end
        if (!found) fail("no tuple found that shares a bucket");
        send_at(lane_x, x, start);
        send_at(lane_y, y, start + gap);
        wait_record(x.tag, rx);
        wait_record(y.tag, ry);
        if (rx.gnt.port != target.port || ry.gnt.port[3] != half)
          fail($sformatf("window pair at gap %0d not set up: ports %0d and %0d, target %0d", gap, rx.gnt.port,
                         ry.gnt.port, target.port));
        if ((gap <= WINDOW) == (int'(ry.gnt.port[2:0]) == bank))
          fail($sformatf("allocation %0d cycles after another in its bucket went to bank %0d", gap, ry.gnt.port[2:0]));
        c.addr_index = x.addr_index;
        c.dst_addr = x.dst_addr;
        c.dst_port = x.dst_port;
        c.port = rx.gnt.port;
        c.protocol = x.protocol;
        issue(lane_y, release_of(c), r);
        if (r.gnt.status != ST_RELEASED) fail("first claim of a shared bucket lost");
        c.addr_index = y.addr_index;
        c.dst_addr = y.dst_addr;
        c.dst_port = y.dst_port;
        c.port = ry.gnt.port;
        c.protocol = y.protocol;
        issue(lane_x, release_of(c), r);
        if (r.gnt.status != ST_RELEASED) fail("second claim of a shared bucket lost");
      end
    end
  endtask

  // Colliding release pairs on both lanes every cycle
  task automatic run_release_pairs();
    claim_t        group [int][$];
    claim_t        left [$];
    claim_t        right [$];
    request_t      lane0 [$];
    request_t      lane1 [$];
    request_record r0, r1;
    longint        first_delivery, last_delivery;
    int            pairs;

    note("claims to release");
    gen_kind[0] = GEN_FRESH;
    gen_kind[1] = GEN_FRESH;
    gen_idle_pct[0] = 0;
    gen_idle_pct[1] = 0;
    wait_cycles(300);
    stop_generators();
    drain();

    foreach (pool[i]) begin
      request_record p = sb.preview(release_of(pool[i]));
      int            sram_id = int'(p.rel.bank) * 4 + int'(p.rel.bucket[9:8]);
      group[sram_id].push_back(pool[i]);
    end
    // One pair from every SRAM in turn, so that no SRAM is probed in every
    // cycle and no write buffer fills up during the stream.
    for (bit progress = 1'b1; progress; ) begin
      progress = 1'b0;
      foreach (group[sram_id]) begin
        claim_t        x;
        request_record px;
        int            match = -1;
        if (group[sram_id].size() < 2) continue;
        x = group[sram_id].pop_front();
        px = sb.preview(release_of(x));
        foreach (group[sram_id][j]) begin
          request_record py = sb.preview(release_of(group[sram_id][j]));
          if (py.rel.bucket[7:0] != px.rel.bucket[7:0]) begin
            match = j;
            break;
          end
        end
        if (match < 0) continue;
        left.push_back(x);
        right.push_back(group[sram_id][match]);
        group[sram_id].delete(match);
        progress = 1'b1;
      end
    end
    pairs = (left.size() > 80) ? 80 : left.size();
    require(pairs >= 40, $sformatf("only %0d colliding release pairs found", pairs));

    note("a same-tuple allocation right behind a held lane 1 release");
    for (int i = 0; i < pairs; i++) begin
      lane0.push_back(release_of(left[i]));
      lane1.push_back(release_of(right[i]));
    end
    begin
      longint start = cycle + 4;
      foreach (lane0[i]) send_at(0, lane0[i], start);
      foreach (lane1[i]) send_at(1, lane1[i], start);
      send_at(1, repeat_of(right[pairs - 1]), start);
      send_at(0, fresh_allocate(), start);
    end
    drain();

    first_delivery = by_tag[int'(lane0[0].tag)].del;
    last_delivery = by_tag[int'(lane1[pairs - 1].tag)].del;
    for (int i = 0; i < pairs; i++) begin
      r0 = by_tag[int'(lane0[i].tag)];
      r1 = by_tag[int'(lane1[i].tag)];
      require(r0.gnt.status == ST_RELEASED && r1.gnt.status == ST_RELEASED, "colliding release not released");
      require(r1.del == r0.del + 1,
              $sformatf("pair %0d: lane 1 release delivered %0d cycles after lane 0 (held release must follow by one)",
                        i, r1.del - r0.del));
      require(r1.del - r1.acc <= 24 && r0.del - r0.acc <= 24,
              $sformatf("pair %0d waited %0d/%0d cycles", i, r0.del - r0.acc, r1.del - r1.acc));
    end
    require(last_delivery - first_delivery >= 2 * (pairs - 1),
            "colliding release pairs went faster than one pair every two cycles");
    r1 = by_tag[int'(lane1[pairs - 1].tag) + 1];
    require(r1.req.opcode == OP_ALLOCATE && r1.gnt.status == ST_GRANTED, "allocation behind a held release not granted");
    $display("colliding release pairs %0d over %0d cycles", pairs, last_delivery - first_delivery);
  endtask

  // ==========================================================================
  // Run: empty banks
  // ==========================================================================
  task automatic run_empty_banks();
    longint start, granted_before;
    int     cycles_run = 3000;
    real    rate;
    gen_kind[0] = GEN_FRESH;
    gen_kind[1] = GEN_FRESH;
    gen_idle_pct[0] = 0;
    gen_idle_pct[1] = 0;
    wait_cycles(40);
    start = cycle;
    granted_before = delivered_granted_alloc;
    wait_cycles(cycles_run);
    rate = real'(delivered_granted_alloc - granted_before) / real'(cycles_run);
    stop_generators();
    drain();
    require(sb.refusals == 0, $sformatf("%0d refusals with empty banks", sb.refusals));
    require(sb.holds_hi == 0, "release holds counted in allocation-only traffic");
    $display("FIGURE empty_allocs_per_cycle %0.3f", rate);
    check_counters();
    expect_read(REG_HOLDS, 32'd0);
    expect_read(REG_REFUSALS, 32'd0);
    run_alternating_lanes();
    check_counters();
    expect_read(REG_HOLDS, 32'd0);
  endtask

  // Lane 0 accepts only at even edges and lane 1 only at odd ones, so no
  // allocation has a probe beside it and every one takes its own hash half
  task automatic run_alternating_lanes();
    int total = 0;
    note("alternating lanes, allocations only: both halves of every bank fill alike");
    foreach (half_grants[b, q]) half_grants[b][q] = 0;
    lane_parity[0] = 0;
    lane_parity[1] = 1;
    count_halves = 1'b1;
    gen_kind[0] = GEN_FRESH;
    gen_kind[1] = GEN_FRESH;
    gen_idle_pct[0] = 0;
    gen_idle_pct[1] = 0;
    wait_cycles(4000);
    stop_generators();
    drain();
    count_halves = 1'b0;
    lane_parity[0] = -1;
    lane_parity[1] = -1;
    for (int b = 0; b < NUM_BANKS; b++) begin
      int  claims = half_grants[b][0] + half_grants[b][1];
      real share = (claims == 0) ? 0.0 : real'(half_grants[b][1]) / real'(claims);
      total += claims;
      $display("bank %0d: %0d claims in half 0, %0d in half 1", b, half_grants[b][0], half_grants[b][1]);
      if (claims < 200 || share < 0.40 || share > 0.60)
        fail($sformatf("alternating lanes: bank %0d holds %0d claims in half 0 and %0d in half 1 (half 1 share %0.1f%%, limits 40%% to 60%%)",
                       b, half_grants[b][0], half_grants[b][1], 100.0 * share));
    end
    require(total >= 3000, $sformatf("alternating lanes granted only %0d allocations", total));
  endtask

  // ==========================================================================
  // Run: random traffic
  // ==========================================================================
  task automatic run_random();
    bit narrow = (seed % 2) == 0;
    ring_noise = 1'b1;
    if (narrow) set_range(12'd3000, 13'd3);
    gen_kind[0] = narrow ? GEN_NARROW : GEN_MIX;
    gen_kind[1] = narrow ? GEN_NARROW : GEN_MIX;
    for (int phase = 0; phase < 24; phase++) begin
      int choice = rng.below(6);
      gen_idle_pct[0] = rng.below(60);
      gen_idle_pct[1] = rng.below(60);
      for (int lane = 0; lane < 2; lane++) begin
        case ((choice + lane) % 6)
          0, 1:    begin link_mode[lane] = LINK_READY;  link_ready_pct[lane] = 100; end
          2:       begin link_mode[lane] = LINK_RANDOM; link_ready_pct[lane] = 70;  end
          3:       begin link_mode[lane] = LINK_RANDOM; link_ready_pct[lane] = 30;  end
          4:       begin link_mode[lane] = LINK_STALLED; end
          default: begin link_mode[lane] = LINK_RANDOM; link_ready_pct[lane] = 90;  end
        endcase
      end
      wait_cycles(150 + rng.below(100));
      if (phase % 8 == 7) check_counters_live();
    end
    stop_generators();
    links(LINK_READY);
    drain();
    check_counters();
    $display("random traffic: %0d accepted, %0d exact checks, %0d grants, %0d refusals, %0d releases, %0d not found",
             accepted_total, sb.exact_checks, sb.grants, sb.refusals, sb.releases, sb.not_found);
  endtask

  // ==========================================================================
  // Run: register ring
  // ==========================================================================
  task automatic run_ring();
    bit [7:0]  unknown [11] = '{8'h05, 8'h06, 8'h07, 8'h0E, 8'h0F, 8'h18, 8'h1F, 8'h20, 8'h7F, 8'h80, 8'hFF};
    bit [3:0]  other;
    request_t  held [$];
    int        ids [$];
    claim_t    earlier [$];
    bit [7:0]  status;
    bit [31:0] rdata;
    int        id;

    ring_noise = 1'b1;
    other = slice_id ^ 4'h9;

    note("reset values");
    expect_read(REG_CTRL, 32'h5);
    expect_read(REG_PORT_BASE, 32'd64);
    expect_read(REG_PORT_BLOCKS, 32'd4032);
    expect_read(REG_KEY_LO, 32'h0F1E_2D3C);
    expect_read(REG_KEY_HI, 32'h5A17_C3E9);
    for (int addr = REG_GRANTS; addr <= REG_REJECTS; addr++) expect_read(8'(addr), 32'd0);
    for (int b = 0; b < NUM_BANKS; b++) expect_read(8'(REG_OCCUPANCY + b), 32'd0);

    note("unknown, read-only and locked registers");
    foreach (unknown[i]) begin
      expect_read_status(unknown[i], RING_NO_REG);
      expect_write(unknown[i], 32'hDEAD_BEEF, RING_NO_REG);
    end
    for (int addr = REG_GRANTS; addr < REG_OCCUPANCY + NUM_BANKS; addr++)
      if (regs.exists(8'(addr))) expect_write(8'(addr), 32'h0000_0055, RING_REFUSED);
    expect_write(REG_PORT_BASE, 32'd200, RING_REFUSED);
    expect_write(REG_PORT_BLOCKS, 32'd100, RING_REFUSED);
    expect_write(REG_KEY_LO, 32'h1111_2222, RING_REFUSED);
    expect_write(REG_KEY_HI, 32'h3333_4444, RING_REFUSED);
    expect_read(REG_PORT_BASE, 32'd64);
    expect_read(REG_KEY_LO, 32'h0F1E_2D3C);

    note("enable written while enabled changes nothing");
    expect_write(REG_CTRL, 32'h0000_0003, RING_DONE);
    expect_read(REG_CTRL, 32'h5);
    expect_write(REG_CTRL, 32'h0000_0007, RING_DONE);
    expect_read(REG_CTRL, 32'h1);
    wait_cycles(4);
    require(req_ready === 2'b11, "lanes not ready after enable was written while enabled");

    note("frames longer and shorter than 19 symbols");
    begin
      int a = ring_enqueue(slice_id, 1'b0, REG_PORT_BLOCKS, 32'd0, 23);
      int b = ring_enqueue(slice_id ^ 4'h6, 1'b0, REG_PORT_BLOCKS, 32'd0, 22);
      int c = ring_enqueue(slice_id, 1'b0, REG_KEY_HI, 32'd0, 12);
      ring_wait(c);
      require(ring.frames[a].status == RING_DONE && ring.frames[a].rdata == 32'd4032, "long frame not answered");
      require(ring.frames[b].done, "long frame for another slice lost");
      expect_read(REG_KEY_HI, 32'h5A17_C3E9);
    end

    note("claims under the reset key");
    for (int i = 0; i < 40; i++) send(i % 2, fresh_allocate());
    drain();
    foreach (pool[i]) earlier.push_back(pool[i]);

    note("key write refused in mid-traffic, then repeats and releases of earlier tuples");
    gen_kind[0] = GEN_MIX;
    gen_kind[1] = GEN_FRESH;
    gen_idle_pct[0] = 20;
    gen_idle_pct[1] = 50;
    wait_cycles(50);
    expect_write(REG_KEY_LO, 32'hCAFE_F00D, RING_REFUSED);
    check_counters_live();
    stop_generators();
    drain();
    foreach (earlier[i]) begin
      send(0, repeat_of(earlier[i]));
      send(1, release_of(earlier[i]));
    end
    drain();
    expect_read(REG_KEY_LO, 32'h0F1E_2D3C);

    note("frames for other slices pass unchanged and leave these registers alone");
    begin
      int a = ring_enqueue(other, 1'b1, REG_PORT_BASE, 32'd77);
      int b = ring_enqueue(other, 1'b0, REG_KEY_LO, 32'd0);
      ring_wait(a);
      ring_wait(b);
    end
    expect_read(REG_PORT_BASE, 32'd64);

    note("back-to-back frames");
    begin
      int a = ring_enqueue(slice_id, 1'b0, REG_KEY_HI, 32'd0);
      int b = ring_enqueue(other, 1'b0, REG_KEY_HI, 32'd0);
      int c = ring_enqueue(slice_id, 1'b0, REG_PORT_BLOCKS, 32'd0);
      int d = ring_enqueue(slice_id, 1'b0, REG_PORT_BASE, 32'd0);
      int e = ring_enqueue(other, 1'b1, REG_CTRL, 32'd0);
      int f = ring_enqueue(slice_id, 1'b0, REG_CTRL, 32'd0);
      ring_wait(f);
      require(ring.frames[a].status == RING_DONE && ring.frames[a].rdata == 32'h5A17_C3E9, "back-to-back read 1 wrong");
      require(ring.frames[c].status == RING_DONE && ring.frames[c].rdata == 32'd4032, "back-to-back read 2 wrong");
      require(ring.frames[d].status == RING_DONE && ring.frames[d].rdata == 32'd64, "back-to-back read 3 wrong");
      require(ring.frames[f].status == RING_DONE && ring.frames[f].rdata == regs.ctrl(1'b0), "back-to-back read 4 wrong");
      require(ring.frames[b].done && ring.frames[e].done, "frames for another slice lost");
    end

    note("disable in mid-traffic: per lane the change falls between two requests");
    gen_kind[0] = GEN_MIX;
    gen_kind[1] = GEN_MIX;
    gen_idle_pct[0] = 0;
    gen_idle_pct[1] = 0;
    wait_cycles(40);
    disable_slice();
    wait_cycles(20);
    stop_generators();
    drain();

    note("enable with no key or range write keeps every claim");
    earlier.delete();
    foreach (pool[i]) earlier.push_back(pool[i]);
    require(earlier.size() >= 10 && sb.claims.total() > 0, "too few claims before the enable without a clear");
    require(!regs.config_changed, "configuration marked changed although only refused writes were made");
    enable_slice();
    for (int b = 0; b < NUM_BANKS; b++) expect_read(8'(REG_OCCUPANCY + b), 32'(sb.claims.occupancy[b]));
    held.delete();
    foreach (earlier[i]) begin
      request_t rel = release_of(earlier[i]);
      if (i >= 10) break;
      held.push_back(rel);
      send(i % 2, rel);
    end
    drain();
    foreach (held[i])
      require(by_tag[int'(held[i].tag)].gnt.status == ST_RELEASED,
              "claim lost by an enable that had no key or range write before it");
    check_counters();

    note("disabled slice rejects requests");
    disable_slice();
    expect_ctrl(1'b0);
    for (int i = 0; i < 6; i++) begin
      send(i % 2, fresh_allocate());
      send(i % 2, make_release(8'h01, 32'h0102_0304, 16'd99, 16'd2000 + 16'(i), 8'd6));
    end
    drain();

    note("configuration writes and read-back, with unused bits dropped");
    expect_write(REG_PORT_BASE, 32'hFFFF_F123, RING_DONE);
    expect_read(REG_PORT_BASE, 32'h123);
    expect_write(REG_PORT_BLOCKS, 32'hFFFF_E0FF, RING_DONE);
    expect_read(REG_PORT_BLOCKS, 32'h0FF);
    expect_write(REG_KEY_LO, 32'h1357_9BDF, RING_DONE);
    expect_write(REG_KEY_HI, 32'h2468_ACE0, RING_DONE);
    expect_read(REG_KEY_LO, 32'h1357_9BDF);
    expect_read(REG_KEY_HI, 32'h2468_ACE0);

    note("invalid ranges refuse the enable");
    expect_write(REG_PORT_BLOCKS, 32'd0, RING_DONE);
    expect_write(REG_CTRL, 32'd1, RING_REFUSED);
    expect_ctrl(1'b0);
    expect_write(REG_PORT_BASE, 32'd100, RING_DONE);
    expect_write(REG_PORT_BLOCKS, 32'd3997, RING_DONE);
    expect_write(REG_CTRL, 32'd1, RING_REFUSED);
    expect_ctrl(1'b0);
    expect_write(REG_PORT_BLOCKS, 32'd3996, RING_DONE);
    enable_slice();
    expect_read(REG_PORT_BLOCKS, 32'd3996);

    note("enable sequence with grants queued behind stalled links");
    for (int i = 0; i < 30; i++) send(i % 2, fresh_allocate());
    drain();
    earlier.delete();
    foreach (pool[i]) earlier.push_back(pool[i]);
    // Lane 1 keeps free grant places, so it must be held by the sequence itself
    links(LINK_STALLED);
    gen_kind[0] = GEN_MIX;
    gen_idle_pct[0] = 0;
    for (int i = 0; i < 3; i++) send(1, fresh_allocate());
    wait_cycles(60);
    stop_generators();
    wait_cycles(30);
    require(sb.outstanding(0) > 0 && sb.outstanding(1) == 3, "grants not queued behind the stalled links as planned");
    disable_slice();
    expect_write(REG_KEY_LO, 32'h0BAD_F00D, RING_DONE);
    expect_write(REG_PORT_BASE, 32'd64, RING_DONE);
    expect_write(REG_PORT_BLOCKS, 32'd4032, RING_DONE);
    start_enable();
    expect_ctrl(1'b1);
    expect_write(REG_KEY_HI, 32'h0000_0001, RING_REFUSED);
    expect_write(REG_PORT_BASE, 32'd1, RING_REFUSED);
    expect_write(REG_CTRL, 32'd1, RING_DONE);
    wait_cycles(300);
    expect_ctrl(1'b1);
    require(req_ready === 2'b00, "lanes ready while the enable sequence waits for grants");

    note("ENABLE = 0 in the drain of the enable sequence stops it at once, with no clear");
    abort_enable(1'b0);
    expect_ctrl(1'b0);
    links(LINK_READY);
    drain();
    require(regs.config_changed, "model lost the key write before the aborted enable");
    foreach (earlier[i]) begin
      if (i >= 6) break;
      send(i % 2, release_of(earlier[i]));
    end
    drain();
    for (int b = 0; b < NUM_BANKS; b++) expect_read(8'(REG_OCCUPANCY + b), 32'(sb.claims.occupancy[b]));
    require(sb.claims.total() > 0, "no claims left to show that the aborted enable kept them");

    note("enable after a key write clears every claim");
    enable_slice();
    expect_read(REG_KEY_LO, 32'h0BAD_F00D);

    note("every earlier claim is gone");
    drain();
    held.delete();
    foreach (earlier[i]) begin
      request_t rel = release_of(earlier[i]);
      held.push_back(rel);
      send(0, rel);
      send(1, repeat_of(earlier[i]));
    end
    drain();
    foreach (held[i])
      require(by_tag[int'(held[i].tag)].gnt.status == ST_NOT_FOUND, "claim from before the enable sequence still found");
    check_counters();

    run_abort_in_clear();
    check_counters();
  endtask

  // Enable, disable and enable again, back to back: the second and third
  // writes land while the clear of the first runs
  task automatic run_abort_in_clear();
    claim_t    earlier [$];
    request_t  held [$];
    int        ids [3];
    bit [31:0] values [3] = '{32'd1, 32'd0, 32'd1};
    longint    access_edge [3];

    note("ENABLE = 0 in the clear of the enable sequence: the clear finishes, the slice stays disabled");
    for (int i = 0; i < 20; i++) send(i % 2, fresh_allocate());
    drain();
    foreach (pool[i]) earlier.push_back(pool[i]);
    require(earlier.size() >= 10, "too few claims before the aborted clear");
    disable_slice();
    expect_write(REG_KEY_HI, regs.key[63:32], RING_DONE);
    foreach (ids[i]) ids[i] = ring_enqueue(slice_id, 1'b1, REG_CTRL, values[i]);
    for (int i = 0; i < 3; i++) begin
      while (!ring.frames[ids[i]].captured[5]) @(posedge clk);
      access_edge[i] = cycle;
      if (i == 0) begin
        enable_access_edge = cycle;
        enable_clear = 1'b1;
        enable_abort = 1'b0;
        enable_wait = 1'b1;
      end else if (i == 1) begin
        enable_abort = 1'b1;
      end
    end
    foreach (ids[i]) begin
      ring_wait(ids[i]);
      if (ring.frames[ids[i]].status != RING_DONE)
        fail($sformatf("CTRL write %0d of %0h around the clear gave status %02h, expected 01", i, values[i],
                       ring.frames[ids[i]].status));
    end
    require(access_edge[1] - access_edge[0] > 20 && access_edge[2] - access_edge[0] < CLEAR_CYCLES - 20,
            $sformatf("writes not placed in the clear: %0d and %0d cycles after the enable",
                      access_edge[1] - access_edge[0], access_edge[2] - access_edge[0]));
    wait_ready(2000);
    expect_ctrl(1'b0);
    require(!regs.enable && !regs.config_changed, "model state after the aborted clear");
    for (int b = 0; b < NUM_BANKS; b++) expect_read(8'(REG_OCCUPANCY + b), 32'd0);
    for (int i = 0; i < 4; i++) send(i % 2, fresh_allocate());
    drain();

    note("enable after the aborted clear needs no clear, and the claims are gone");
    enable_slice();
    foreach (earlier[i]) begin
      request_t rel = release_of(earlier[i]);
      held.push_back(rel);
      send(i % 2, rel);
    end
    drain();
    foreach (held[i])
      require(by_tag[int'(held[i].tag)].gnt.status == ST_NOT_FOUND, "claim kept across the aborted clear");
  endtask

  // ==========================================================================
  // Run: resets
  // ==========================================================================
  int ring_background = 0;

  // Frames for other slices while the lanes run
  task automatic ring_traffic(int frames_to_send);
    for (int i = 0; i < frames_to_send; i++) begin
      int id = ring_enqueue(slice_id ^ 4'h3, rng.chance(50), 8'(rng.below(32)), 32'(rng.next()));
      ring_wait(id);
      ring_background++;
    end
  endtask

  task automatic run_resets();
    int counts [8];
    bit [7:0]  status;
    bit [31:0] rdata;
    int        id;

    ring_noise = 1'b1;

    note("core reset alone, in mid-traffic, at several phases");
    for (int phase = 0; phase < 8; phase++) begin
      gen_kind[0] = GEN_MIX;
      gen_kind[1] = GEN_MIX;
      gen_idle_pct[0] = 0;
      gen_idle_pct[1] = (phase % 3) * 20;
      if (phase % 2) links(LINK_RANDOM, 40);
      else links(LINK_READY);
      fork
        ring_traffic(3);
        begin
          wait_cycles(20 + phase);
          core_reset_pulse(32);
        end
      join
      wait_ready(600);
      require(ready_return_edge > 0, "lanes never returned after the core reset");
      wait_cycles(40);
      stop_generators();
      links(LINK_READY);
      drain();
      check_counters();
    end

    note("reset status after a core reset, kept by a refused enable, cleared by a write of bit 2");
    expect_read(REG_CTRL, 32'h5);
    disable_slice();
    expect_write(REG_PORT_BLOCKS, 32'd0, RING_DONE);
    expect_write(REG_CTRL, 32'h5, RING_REFUSED);
    expect_read(REG_CTRL, 32'h4);
    expect_write(REG_PORT_BLOCKS, 32'd4032, RING_DONE);
    expect_write(REG_CTRL, 32'h4, RING_DONE);
    expect_read(REG_CTRL, 32'h0);
    enable_slice();
    expect_read(REG_CTRL, 32'h1);

    note("during the clear after a core reset BUSY reads 1, and ENABLE = 0 disables");
    core_reset_pulse(32);
    require((clear_wait || core_in_reset) && ring.tx.size() == 0, "clear after the core reset not running");
    begin
      int read_id = ring_enqueue(slice_id, 1'b0, REG_CTRL, 32'd0);
      sb.begin_disable();
      id = ring_enqueue(slice_id, 1'b1, REG_CTRL, 32'd0);
      while (!ring.frames[id].captured[5]) @(posedge clk);
      repeat (12) @(posedge clk);
      require(clear_wait, "ENABLE = 0 not placed in the clear after the core reset");
      ring_wait(id);
      require(ring.frames[read_id].status == RING_DONE && ring.frames[read_id].rdata == 32'h7,
              $sformatf("CTRL read in the clear after a core reset gave status %02h data %08h, expected 01 and 7",
                        ring.frames[read_id].status, ring.frames[read_id].rdata));
      require(ring.frames[id].status == RING_DONE,
              $sformatf("ENABLE = 0 in the clear after a core reset gave status %02h", ring.frames[id].status));
      regs.enable = 1'b0;
      sb.reject_mode_now = 1;
    end
    wait_ready(600);
    expect_read(REG_CTRL, 32'h4);
    for (int i = 0; i < 4; i++) send(i % 2, fresh_allocate());
    drain();
    require(sb.rejects >= 4, "requests served after ENABLE = 0 in the clear after a reset");
    enable_slice();
    expect_read(REG_CTRL, 32'h5);

    note("ring reset alone with the lanes running and a read cut short");
    gen_kind[0] = GEN_MIX;
    gen_kind[1] = GEN_FRESH;
    gen_idle_pct[0] = 10;
    gen_idle_pct[1] = 30;
    ring_noise = 1'b0;
    id = ring_enqueue(slice_id, 1'b0, REG_KEY_LO, 32'd0);
    while (!ring.frames[id].captured[8]) @(posedge ring_clk);
    ring_reset_pulse(8);
    require(ring.frames[id].aborted, "read cut by the ring reset not marked");
    while (ring.tx.size() > 0 || ring_in_reset) @(posedge ring_clk);
    wait_ring_cycles(2);
    id = ring_enqueue(slice_id, 1'b0, REG_PORT_BASE, 32'd0);
    ring_wait(id);
    require(ring.frames[id].status == RING_LATE || (ring.frames[id].status == RING_DONE && ring.frames[id].rdata == 32'd64),
            $sformatf("first read after a ring reset that cut an access: status %02h data %08h",
                      ring.frames[id].status, ring.frames[id].rdata));
    expect_read(REG_PORT_BASE, 32'd64);

    note("a frame in the first cycle after a ring reset, input idle before it, is parsed");
    wait_ring_cycles(5);
    ring_reset_pulse(8);
    repeat (2) @(posedge ring_clk);
    id = ring_enqueue(slice_id, 1'b0, REG_KEY_HI, 32'd0);
    ring_wait(id);
    require(ring.frames[id].capture_edge[0] == ring_reset_end_edge,
            $sformatf("frame after the ring reset started at edge %0d, reset ended at %0d",
                      ring.frames[id].capture_edge[0], ring_reset_end_edge));
    require(!ring.frames[id].aborted && ring.frames[id].status == RING_DONE && ring.frames[id].rdata == 32'h5A17_C3E9,
            $sformatf("read in the first cycle after a ring reset: status %02h data %08h",
                      ring.frames[id].status, ring.frames[id].rdata));

    note("a frame that starts during a ring reset is not parsed and leaves as idle symbols");
    wait_ring_cycles(5);
    fork
      ring_reset_pulse(8);
      begin
        wait_ring_cycles(4);
        id = ring_enqueue(slice_id, 1'b1, REG_CTRL, 32'd0);
      end
    join
    ring_wait(id);
    require(ring.frames[id].aborted, "frame that started during a ring reset was not dropped");
    id = ring_enqueue(slice_id, 1'b0, REG_KEY_HI, 32'd0);
    ring_wait(id);
    require(ring.frames[id].status == RING_DONE && ring.frames[id].rdata == 32'h5A17_C3E9,
            $sformatf("read after the first idle symbol following a ring reset: status %02h data %08h",
                      ring.frames[id].status, ring.frames[id].rdata));
    expect_ctrl(1'b0);
    ring_noise = 1'b1;
    stop_generators();
    drain();
    check_counters();

    note("both resets together at their minimum lengths, in mid-traffic");
    gen_kind[0] = GEN_MIX;
    gen_kind[1] = GEN_MIX;
    gen_idle_pct[0] = 0;
    gen_idle_pct[1] = 0;
    wait_cycles(30);
    fork
      core_reset_pulse(32);
      ring_reset_pulse(8);
    join
    wait_ready(600);
    while (ring_in_reset) @(posedge ring_clk);
    wait_cycles(30);
    stop_generators();
    drain();
    check_counters();

    // A failed access must not leave the previous answer in place. The reads
    // alternate between the two key registers, and a failure is followed by
    // a read of another register, so that a stale answer cannot pass.
    note("core reset at every core cycle across a ring read");
    foreach (counts[i]) counts[i] = 0;
    for (int offset = -8; offset < 60; offset++) begin
      realtime   target;
      bit [31:0] expected = offset[0] ? RESET_KEY[31:0] : RESET_KEY[63:32];
      id = ring_enqueue(slice_id, 1'b0, offset[0] ? REG_KEY_LO : REG_KEY_HI, 32'd0);
      while (!ring.frames[id].captured[0]) @(posedge clk);
      target = ring.frames[id].capture_time[0] + 5.0 * ring_period + offset * clk_period;
      while ($realtime + clk_period / 2.0 < target) @(posedge clk);
      core_reset_pulse(32);
      ring_wait(id);
      status = ring.frames[id].status;
      rdata = ring.frames[id].rdata;
      if (status == RING_DONE) begin
        if (rdata != expected)
          fail($sformatf("read across a core reset (offset %0d) returned %08h with status 01, expected %08h", offset,
                         rdata, expected));
      end else if (status != RING_IN_RESET && status != RING_LATE) begin
        fail($sformatf("read across a core reset (offset %0d) gave status %02h", offset, status));
      end else if (rdata != 32'd0) begin
        fail($sformatf("read across a core reset (offset %0d) failed with status %02h but returned data %08h",
                       offset, status, rdata));
      end
      counts[status]++;
      if (status != RING_DONE) begin
        wait_ring_cycles(4);
        expect_read(REG_PORT_BLOCKS, 32'(RESET_PORT_BLOCKS));
      end
    end
    require(counts[RING_DONE] > 0 && counts[RING_IN_RESET] > 0,
            $sformatf("reset sweep gave %0d done, %0d in reset, %0d late", counts[RING_DONE], counts[RING_IN_RESET],
                      counts[RING_LATE]));
    $display("reset sweep: %0d done, %0d in reset, %0d late", counts[RING_DONE], counts[RING_IN_RESET],
             counts[RING_LATE]);
    wait_ready(600);
    expect_read(REG_KEY_HI, 32'h5A17_C3E9);
    expect_read(REG_GRANTS, 32'd0);
    for (int i = 0; i < 10; i++) send(i % 2, fresh_allocate());
    drain();
    check_counters();
    $display("core resets %0d, background frames %0d", core_resets, ring_background);
  endtask

  // ==========================================================================
  // Run: reset cycles
  // ==========================================================================
  // The run starts from a random state of every flop and SRAM row, which
  // the simulator's random reset fills in, and powers up with each reset
  // alone at its minimum length.

  // A read that a reset may fail: a done answer must carry the value, a
  // failure must carry zero
  function automatic void judge_read(int id, bit [31:0] expected, bit [7:0] allowed, string what);
    bit [7:0]  status = ring.frames[id].status;
    bit [31:0] rdata = ring.frames[id].rdata;
    if (status == RING_DONE) begin
      if (rdata != expected)
        fail($sformatf("%s returned %08h with status 01, expected %08h", what, rdata, expected));
    end else if (status != allowed) begin
      fail($sformatf("%s gave status %02h", what, status));
    end else if (rdata != 32'd0) begin
      fail($sformatf("%s failed with status %02h but returned data %08h", what, status, rdata));
    end
  endfunction

  // A ring reset that lets the monitor follow the frame in flight until the
  // synchronised reset takes it, so that answer symbols already on their
  // way out are still checked
  task automatic ring_reset_cut(int id, int cycles);
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    repeat (cycles) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    while (ring_in_reset) @(posedge ring_clk);
    if (!ring.frames[id].done) begin
      ring.frames[id].aborted = 1'b1;
      ring.frames[id].done = 1'b1;
    end
  endtask

  task automatic run_reset_cycles();
    int        counts [8];
    bit [7:0]  status;
    bit [31:0] rdata;
    int        id;
    real       earliest = 1.0e9;
    real       latest = -1.0e9;

    note("claims and counters after the power-up from a random state");
    expect_read(REG_CTRL, 32'h5);
    for (int b = 0; b < NUM_BANKS; b++) expect_read(8'(REG_OCCUPANCY + b), 32'd0);
    gen_kind[0] = GEN_MIX;
    gen_kind[1] = GEN_MIX;
    gen_idle_pct[0] = 0;
    gen_idle_pct[1] = 10;
    wait_cycles(300);
    stop_generators();
    drain();
    release_pool();
    check_counters();

    // The core answers the ring only after it has seen the request low, so
    // a request raised before a core reset that the ring side never sees
    // must time out and leave no effect, here a write clearing RESET_SEEN.
    note("core reset while the ring clock is held, with a request raised");
    for (int pass = 0; pass < 2; pass++) begin
      bit      write = pass[0];
      realtime raise_at;
      expect_read(REG_KEY_LO, RESET_KEY[31:0]);
      id = ring_enqueue(slice_id, write, write ? REG_CTRL : REG_KEY_HI, 32'h5);
      while (!ring.frames[id].captured[5]) @(posedge clk);
      raise_at = ring.frames[id].capture_time[5] + ring_period;
      while ($realtime < raise_at - clk_period) @(negedge clk);
      rst_n = 1'b0;
      @(posedge ring_clk);
      ring_hold = 1'b1;
      repeat (32) @(negedge clk);
      rst_n = 1'b1;
      wait_cycles(16);
      ring_hold = 1'b0;
      ring_wait(id);
      if (ring.frames[id].status != RING_LATE || ring.frames[id].rdata != 32'd0)
        fail($sformatf("%s raised before a core reset unseen by the ring gave status %02h data %08h, expected 05",
                       write ? "write" : "read", ring.frames[id].status, ring.frames[id].rdata));
      wait_ready(600);
      expect_read(REG_CTRL, 32'h5);
    end

    note("ring read at each core cycle around the end of a core reset");
    foreach (counts[i]) counts[i] = 0;
    for (int offset = -6; offset < 26; offset++) begin
      bit [31:0] expected = offset[0] ? RESET_KEY[31:0] : RESET_KEY[63:32];
      realtime   fall_at;
      realtime   rise_at;
      real       measured;
      @(posedge ring_clk);
      fall_at = $realtime + 12.0 * ring_period - (offset + 33) * clk_period;
      fork
        begin
          repeat (5) @(posedge ring_clk);
          id = ring_enqueue(slice_id, 1'b0, offset[0] ? REG_KEY_LO : REG_KEY_HI, 32'd0);
        end
        begin
          while ($realtime < fall_at) @(negedge clk);
          core_reset_pulse(32);
          rise_at = $realtime;
        end
      join
      ring_wait(id);
      measured = (ring.frames[id].capture_time[5] + ring_period - rise_at) / clk_period;
      if (measured < earliest) earliest = measured;
      if (measured > latest) latest = measured;
      judge_read(id, expected, RING_IN_RESET, $sformatf("read %0.1f core cycles after a core reset", measured));
      counts[ring.frames[id].status]++;
    end
    require(counts[RING_DONE] > 0 && counts[RING_IN_RESET] > 0,
            $sformatf("reads after a core reset gave %0d done, %0d in reset", counts[RING_DONE], counts[RING_IN_RESET]));
    $display("reads %0.1f to %0.1f core cycles after a core reset: %0d done, %0d in reset", earliest, latest,
             counts[RING_DONE], counts[RING_IN_RESET]);
    wait_ready(600);

    note("ring reset at each ring cycle of a read");
    for (int symbol = 3; symbol < FRAME_SYMBOLS; symbol++) begin
      id = ring_enqueue(slice_id, 1'b0, symbol[0] ? REG_KEY_LO : REG_KEY_HI, 32'd0);
      while (!ring.frames[id].captured[symbol]) @(posedge ring_clk);
      ring_reset_cut(id, 8);
      expect_read(symbol[0] ? REG_KEY_HI : REG_KEY_LO, symbol[0] ? RESET_KEY[63:32] : RESET_KEY[31:0]);
    end

    note("both resets together at each ring cycle of a read, with the lanes running");
    gen_kind[0] = GEN_MIX;
    gen_kind[1] = GEN_FRESH;
    gen_idle_pct[0] = 20;
    gen_idle_pct[1] = 20;
    foreach (counts[i]) counts[i] = 0;
    for (int symbol = 3; symbol < FRAME_SYMBOLS; symbol++) begin
      bit [7:0] addr = symbol[0] ? REG_KEY_LO : REG_KEY_HI;
      int       tries = 0;
      id = ring_enqueue(slice_id, 1'b0, symbol[0] ? REG_PORT_BASE : REG_PORT_BLOCKS, 32'd0);
      while (!ring.frames[id].captured[symbol]) @(posedge ring_clk);
      fork
        core_reset_pulse(32);
        ring_reset_cut(id, 8);
      join
      do begin
        id = ring_enqueue(slice_id, 1'b0, addr, 32'd0);
        ring_wait(id);
        judge_read(id, symbol[0] ? RESET_KEY[31:0] : RESET_KEY[63:32], RING_IN_RESET,
                   "read after both resets");
        counts[ring.frames[id].status]++;
        if (++tries > 3) fail("ring side still sees the core in reset four reads after both resets");
      end while (ring.frames[id].status != RING_DONE);
    end
    $display("reads after both resets: %0d done, %0d in reset", counts[RING_DONE], counts[RING_IN_RESET]);
    wait_ready(600);
    wait_cycles(60);
    stop_generators();
    drain();
    release_pool();
    check_counters();
    $display("core resets %0d", core_resets);
  endtask

  // ==========================================================================
  // Run: workload
  // ==========================================================================
  task automatic run_workload();
    longint preload = (longint'(NUM_BANKS) * BUCKETS * SLOTS * 6) / 10;
    longint window = 2000;
    longint start, granted_before;
    real    start_ns, rate;
    workload_release_pct = 0;
    gen_kind[0] = GEN_WORKLOAD;
    gen_kind[1] = GEN_WORKLOAD;
    gen_idle_pct[0] = 0;
    gen_idle_pct[1] = 0;
    while (sb.claims.total() < preload) begin
      @(posedge clk);
      if (cycle > 4 * preload) fail("preload too slow");
    end
    $display("preload of %0d claims done at cycle %0d", sb.claims.total(), cycle);
    workload_release_pct = 12;
    start = cycle;
    start_ns = $realtime;
    granted_before = delivered_granted_alloc;
    wait_cycles(int'(window));
    rate = real'(delivered_granted_alloc - granted_before) / real'(window);
    $display("FIGURE window_start_ns %0.1f", start_ns);
    $display("FIGURE window_end_ns %0.1f", $realtime);
    stop_generators();
    drain();
    $display("occupancy after the window %0.1f%%", 100.0 * sb.claims.total() / (NUM_BANKS * BUCKETS * SLOTS));
    check_counters();
    $display("FIGURE allocs_per_cycle %0.3f", rate);
    require(rate >= 1.5, $sformatf("sustained allocation rate %0.3f below 1.5 per cycle", rate));
  endtask

  // ==========================================================================
  // Write buffer filled in one bank
  // ==========================================================================
  // Both lanes allocate every cycle into SRAMs 2 and 3 of one bank, which
  // they also probe every cycle, so its write buffer cannot drain and the
  // almost-full flag must stop issue.
  task automatic run_write_buffer_fill();
    longint start, granted_before, stalled_before;
    real    rate;
    hot_bank = rng.below(NUM_BANKS);
    gen_kind[0] = GEN_HOT_BANK;
    gen_kind[1] = GEN_HOT_BANK;
    gen_idle_pct[0] = 0;
    gen_idle_pct[1] = 0;
    wait_cycles(20);
    start = cycle;
    granted_before = delivered_granted_alloc;
    stalled_before = not_ready_cycles[0] + not_ready_cycles[1];
    wait_cycles(1500);
    rate = real'(delivered_granted_alloc - granted_before) / 1500.0;
    stop_generators();
    drain();
    require(not_ready_cycles[0] + not_ready_cycles[1] > stalled_before,
            "lanes never stalled while one bank could not drain its write buffer");
    $display("hot bank %0d: %0.3f allocations per cycle, %0d not-ready lane cycles", hot_bank, rate,
             not_ready_cycles[0] + not_ready_cycles[1] - stalled_before);
    check_counters();
    links(LINK_RANDOM, 50);
    gen_kind[0] = GEN_HOT_BANK;
    gen_kind[1] = GEN_MIX;
    wait_cycles(800);
    stop_generators();
    links(LINK_READY);
    drain();
    check_counters();
  endtask

  // ==========================================================================
  // Run: commit gaps
  // ==========================================================================
  // An allocation whose lowest rank is the given bank. Tuples that are
  // passed over give their tag back, so that tags do not wrap within a run.
  function automatic request_t ranked_allocate(int bank);
    bit [15:0] mark = tag_next;
    for (int attempt = 0; attempt < 4096; attempt++) begin
      request_t  r;
      bit [63:0] v;
      tag_next = mark;
      r = fresh_allocate();
      v = pra_hash::tuple_vector(sb.key, r.addr_index, r.dst_addr, r.dst_port);
      if (pra_hash::bank_rank(bank, pra_hash::rotation({v, r.seed})) == 0) return r;
    end
    fail($sformatf("no allocation found with bank %0d first", bank));
    return fresh_allocate();
  endfunction

  task automatic release_pool();
    foreach (pool[i]) send(i % 2, release_of(pool[i]));
    drain();
    require(pool.size() == 0, "claims not all released");
  endtask

  // An allocation that ranks the bank first and, issued alone, lands in the
  // given bucket with a fingerprint of its own
  function automatic request_t bucket_mate(int bank, bit [9:0] bucket, bit [14:0] taken [$]);
    bit [15:0] mark = tag_next;
    for (int attempt = 0; attempt < 400000; attempt++) begin
      request_t  r;
      bit [63:0] v;
      bit [79:0] sv;
      place_t    p;
      bit        clash = 1'b0;
      tag_next = mark;
      r = fresh_allocate();
      v = pra_hash::tuple_vector(sb.key, r.addr_index, r.dst_addr, r.dst_port);
      sv = {v, r.seed};
      if (pra_hash::own_half(sv) != bucket[8]) continue;
      if (pra_hash::bank_rank(bank, pra_hash::rotation(sv)) != 0) continue;
      p = pra_hash::place_of(v, sb.base, pra_hash::block_offset(sv, bank, sb.blocks), bucket[8], bank);
      if (p.bucket != bucket) continue;
      foreach (taken[i]) clash |= (taken[i] == p.fp);
      if (!clash) return r;
    end
    fail($sformatf("no allocation found for bucket %03h of bank %0d", bucket, bank));
    return fresh_allocate();
  endfunction

  // One bucket filled by lane 0 allocations six cycles apart, so that each
  // probe finds the previous claim in the staging register. Lane 1's last
  // commit to the bank is a free. The sixth claim is released on lane 1 as
  // it passes the staging register, and the bucket ends full.
  task automatic run_bucket_fill(int bank);
    request_t      mates [$];
    bit [14:0]     fps [$];
    request_t      first = ranked_allocate(bank);
    request_record pf = sb.preview(first);
    bit            half = own_half(first);
    bit [9:0]      bucket = pf.cand[half][bank].bucket;
    request_record r, a;
    request_t      rel;
    claim_t        c;
    longint        start;

    issue(0, ranked_allocate(bank), a);
    require(a.gnt.status == ST_GRANTED && a.gnt.port % NUM_BANKS == bank, "set-up claim not in its bank");
    c.addr_index = a.req.addr_index;
    c.dst_addr = a.req.dst_addr;
    c.dst_port = a.req.dst_port;
    c.port = a.gnt.port;
    c.protocol = a.req.protocol;
    issue(1, release_of(c), r);
    require(r.gnt.status == ST_RELEASED, "set-up claim not released");

    mates.push_back(first);
    fps.push_back(pf.cand[half][bank].fp);
    while (mates.size() < 10) begin
      request_t      m = bucket_mate(bank, bucket, fps);
      request_record pm = sb.preview(m);
      mates.push_back(m);
      fps.push_back(pm.cand[half][bank].fp);
    end

    start = cycle + 3;
    for (int i = 0; i < 6; i++) send_at(0, mates[i], start + 6 * i);
    c.addr_index = mates[5].addr_index;
    c.dst_addr = mates[5].dst_addr;
    c.dst_port = mates[5].dst_port;
    c.port = sb.preview(mates[5]).cand[half][bank].port;
    c.protocol = mates[5].protocol;
    rel = release_of(c);
    send_at(1, rel, start + 36);
    for (int i = 6; i < 10; i++) send_at(0, mates[i], start + 41 + 6 * (i - 6));
    drain();

    for (int i = 0; i < 10; i++) begin
      r = by_tag[int'(mates[i].tag)];
      require(r.gnt.status == ST_GRANTED, $sformatf("bucket mate %0d in bank %0d not granted", i, bank));
      if ((r.gnt.port % NUM_BANKS == bank) != (i < 9))
        fail($sformatf("bucket mate %0d got port %0d, its bucket in bank %0d holds %0d claims", i, r.gnt.port,
                       bank, (i < 6) ? i : i - 1));
    end
    r = by_tag[int'(rel.tag)];
    require(r.gnt.status == ST_RELEASED, $sformatf("claim in slot 5 not found by a release behind it in bank %0d", bank));
  endtask

  // An allocation whose candidate in the bank for the given half lies in
  // the given SRAM, outside the buckets listed, ranking the bank first or
  // not, with the given own half unless that is negative
  function automatic request_t placed_allocate(int bank, bit first, bit half, int sram, int own,
                                               bit [9:0] avoid [$]);
    bit [15:0] mark = tag_next;
    for (int attempt = 0; attempt < 8192; attempt++) begin
      request_t  r;
      bit [63:0] v;
      bit [79:0] sv;
      place_t    p;
      bit        clash = 1'b0;
      tag_next = mark;
      r = fresh_allocate();
      v = pra_hash::tuple_vector(sb.key, r.addr_index, r.dst_addr, r.dst_port);
      sv = {v, r.seed};
      if (own >= 0 && pra_hash::own_half(sv) != own[0]) continue;
      if ((pra_hash::bank_rank(bank, pra_hash::rotation(sv)) == 0) != first) continue;
      p = pra_hash::place_of(v, sb.base, pra_hash::block_offset(sv, bank, sb.blocks), half, bank);
      if (int'(p.bucket[9:8]) != sram) continue;
      foreach (avoid[i]) clash |= (avoid[i] == p.bucket);
      if (!clash) return r;
    end
    fail($sformatf("no allocation found for SRAM %0d of bank %0d", sram, bank));
    return fresh_allocate();
  endfunction

  // Lane 1 fills the bank's write buffer from the top with records that
  // cannot drain, because lane 0 keeps the bucket's SRAM and lane 1 the
  // other SRAM probed in every cycle. The fifteenth record, a claim in a
  // bucket whose slot 7 was freed by the first, lands in position 17, and
  // lane 1 then probes that bucket. Slot 7 is its only free slot.
  task automatic run_high_record(int bank);
    request_t      first = ranked_allocate(bank);
    bit            half = own_half(first);
    place_t        place = sb.preview(first).cand[half][bank];
    bit [9:0]      bucket = place.bucket;
    int            other = {bucket[9], !half};
    bit [9:0]      used [$];
    bit [14:0]     fps [$];
    request_t      mates [$];
    request_t      filler, mate, last;
    request_record r;
    claim_t        c [8];
    longint        start;

    // slots 0 to 5 and 7 claimed and drained to the SRAM
    mates.push_back(first);
    fps.push_back(place.fp);
    while (mates.size() < 10) begin
      request_t m = bucket_mate(bank, bucket, fps);
      mates.push_back(m);
      fps.push_back(sb.preview(m).cand[half][bank].fp);
    end
    for (int i = 0; i < 8; i++) begin
      issue(0, mates[i], r);
      require(r.gnt.status == ST_GRANTED && r.gnt.port == sb.preview(mates[i]).cand[half][bank].port,
              $sformatf("bucket mate %0d of bank %0d answered %s", i, bank, grant_text(r.gnt)));
      c[i].addr_index = mates[i].addr_index;
      c[i].dst_addr = mates[i].dst_addr;
      c[i].dst_port = mates[i].dst_port;
      c[i].port = r.gnt.port;
      c[i].protocol = mates[i].protocol;
      c[i].seed = mates[i].seed;
    end
    issue(0, release_of(c[6]), r);
    require(r.gnt.status == ST_RELEASED, "slot 6 not released");
    wait_cycles(40);

    used.push_back(bucket);
    start = cycle + 4;
    for (int i = 0; i <= 22; i++) begin
      bit side = (i == 1 || i == 14 || i == 22);
      if (side) begin
        filler = placed_allocate(bank, 1'b0, !half, other, (i == 1) ? -1 : int'(!half), used);
      end else begin
        filler = placed_allocate(bank, 1'b0, half, int'(bucket[9:8]), half, used);
      end
      send_at(0, filler, start + i);
      if (i == 1) begin
        send_at(1, release_of(c[7]), start + i);
      end else if (i == 14) begin
        mate = mates[8];
        send_at(1, mate, start + i);
      end else if (i == 22) begin
        last = mates[9];
        send_at(1, last, start + i);
      end else begin
        request_t a = placed_allocate(bank, 1'b1, !half, other, -1, used);
        used.push_back(sb.preview(a).cand[!half][bank].bucket);
        send_at(1, a, start + i);
      end
    end
    drain();

    r = by_tag[int'(mate.tag)];
    require(r.gnt.status == ST_GRANTED && r.gnt.port == sb.preview(mate).cand[half][bank].port,
            $sformatf("claim of slot 6 in bank %0d answered %s", bank, grant_text(r.gnt)));
    r = by_tag[int'(last.tag)];
    require(r.gnt.status == ST_GRANTED && r.gnt.port == sb.preview(last).cand[half][bank].port,
            $sformatf("allocation into slot 7, freed and still buffered in bank %0d, answered %s, expected port %0d",
                      bank, grant_text(r.gnt), sb.preview(last).cand[half][bank].port));
    release_pool();
  endtask

  // In each bank a bucket fill, then a release on either lane at every gap
  // behind the allocation it frees and a repeat of the allocation, so that
  // the probes meet the commits in the winner table, the commit input and
  // staging registers, the write buffer and the SRAM
  task automatic run_commit_gaps();
    int checked = 0;
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      run_bucket_fill(bank);
      release_pool();
      for (int combo = 0; combo < 4; combo++) begin
        for (int gap = 1; gap <= 12; gap++) begin
          int            lane_a = combo[1];
          int            lane_b = combo[0];
          int            later = 1 + (3 * gap + combo) % 8;
          request_t      alloc = ranked_allocate(bank);
          request_t      rel, again;
          request_record a, r, x;
          int            port = sb.predict_port(alloc, own_half(alloc));
          longint        start = cycle + 3;
          claim_t        c;
          require(port >= 0 && port % NUM_BANKS == bank, "no free candidate in the first-ranked bank");
          c.addr_index = alloc.addr_index;
          c.dst_addr = alloc.dst_addr;
          c.dst_port = alloc.dst_port;
          c.port = 16'(port);
          c.protocol = alloc.protocol;
          c.seed = alloc.seed;
          rel = release_of(c);
          again = repeat_of(c);
          send_at(lane_a, alloc, start);
          send_at(lane_b, rel, start + gap);
          send_at(lane_a, again, start + gap + later);
          wait_record(alloc.tag, a);
          wait_record(rel.tag, r);
          wait_record(again.tag, x);
          require(a.gnt.status == ST_GRANTED && int'(a.gnt.port) == port,
                  $sformatf("allocation in bank %0d got %s, port %0d was predicted", bank, grant_text(a.gnt), port));
          require(r.gnt.status == ST_RELEASED,
                  $sformatf("release %0d cycles behind its allocation (lanes %0d,%0d, bank %0d) answered %s", gap,
                            lane_a, lane_b, bank, status_name(r.gnt.status)));
          require(x.gnt.status == ST_GRANTED,
                  $sformatf("repeat %0d cycles behind a release not granted", later));
          checked++;
        end
      end
      release_pool();
    end
    note("slot 7 freed in the write buffer beside a claim in position 17");
    run_high_record(0);
    check_counters();
    $display("release gaps checked %0d", checked);
  endtask

  // ==========================================================================
  // Run: write buffer
  // ==========================================================================
  // An allocation with the given own half whose lowest rank is the bank
  // (first) or another bank, and whose candidate in the bank for that half
  // lies in the given SRAM (any SRAM for a negative number)
  function automatic request_t shaped_allocate(int bank, bit first, bit half, int sram);
    bit [15:0] mark = tag_next;
    for (int attempt = 0; attempt < 4096; attempt++) begin
      request_t  r;
      bit [63:0] v;
      bit [79:0] sv;
      place_t    p;
      tag_next = mark;
      r = fresh_allocate();
      v = pra_hash::tuple_vector(sb.key, r.addr_index, r.dst_addr, r.dst_port);
      sv = {v, r.seed};
      if (pra_hash::own_half(sv) != half) continue;
      if ((pra_hash::bank_rank(bank, pra_hash::rotation(sv)) == 0) != first) continue;
      p = pra_hash::place_of(v, sb.base, pra_hash::block_offset(sv, bank, sb.blocks), half, bank);
      if (sram < 0 || int'(p.bucket[9:8]) == sram) return r;
    end
    fail($sformatf("no allocation found for SRAM %0d of bank %0d", sram, bank));
    return fresh_allocate();
  endfunction

  // Requests that must be granted within the latency limit, with the lanes
  // kept ready throughout
  task automatic expect_no_stop(request_t sent [$], longint stalled_before, string what);
    require(not_ready_cycles[0] + not_ready_cycles[1] == stalled_before,
            $sformatf("%s: lanes not ready although no write buffer can fill", what));
    foreach (sent[i]) begin
      request_record r = by_tag[int'(sent[i].tag)];
      if (r.del - r.acc > IDLE_LATENCY_LIMIT)
        fail($sformatf("%s: tag %04h took %0d cycles although no write buffer can fill", what, sent[i].tag,
                       r.del - r.acc));
    end
  endtask

  // Lane 0 releases claims of one SRAM every fourth cycle while lane 1
  // allocates in every cycle, probing the bank in the other half only. The
  // SRAM is free of probes in three cycles of four, so its drain keeps up
  // and no almost-full stop may occur.
  task automatic run_drain_between_probes(int bank, int sram);
    bit            half = sram[0];
    request_t      claims [$];
    request_t      sent [$];
    request_record r;
    longint        stalled_before;
    longint        start;
    int            released = 0;

    for (int i = 0; i < 20; i++) begin
      request_t a = shaped_allocate(bank, 1'b1, half, sram);
      claims.push_back(a);
      send(0, a);
    end
    drain();

    stalled_before = not_ready_cycles[0] + not_ready_cycles[1];
    start = cycle + 4;
    foreach (claims[i]) begin
      claim_t c;
      r = by_tag[int'(claims[i].tag)];
      if (r.gnt.status != ST_GRANTED || r.gnt.port % NUM_BANKS != bank) continue;
      c.addr_index = claims[i].addr_index;
      c.dst_addr = claims[i].dst_addr;
      c.dst_port = claims[i].dst_port;
      c.port = r.gnt.port;
      c.protocol = claims[i].protocol;
      sent.push_back(release_of(c));
      send_at(0, sent[sent.size() - 1], start + 4 * released);
      released++;
    end
    require(released >= 16, $sformatf("only %0d claims placed in SRAM %0d of bank %0d", released, sram, bank));
    for (int i = 0; i < 4 * released; i++) begin
      sent.push_back(shaped_allocate(bank, 1'b0, !half, -1));
      send_at(1, sent[sent.size() - 1], start + i);
    end
    drain();
    expect_no_stop(sent, stalled_before, $sformatf("releases in SRAM %0d of bank %0d", sram, bank));
  endtask

  // Lane 0 claims and frees one slot over and over, each claim five cycles
  // after the free before it, while lane 1 probes the slot's SRAM in the
  // cycles between. The slot's record cannot drain and is replaced in
  // place, so the bank holds one record and no almost-full stop may occur.
  task automatic run_replace_in_place(int bank);
    request_t      first = ranked_allocate(bank);
    bit            half = own_half(first);
    place_t        place = sb.preview(first).cand[half][bank];
    request_t      slot_requests [$];
    request_t      sent [$];
    longint        stalled_before = not_ready_cycles[0] + not_ready_cycles[1];
    longint        start = cycle + 4;
    claim_t        c;

    c.addr_index = first.addr_index;
    c.dst_addr = first.dst_addr;
    c.dst_port = first.dst_port;
    c.port = place.port;
    c.protocol = first.protocol;
    c.seed = first.seed;
    for (int i = 0; i < 16; i++) begin
      slot_requests.push_back((i == 0) ? first : repeat_of(c));
      slot_requests.push_back(release_of(c));
      send_at(0, slot_requests[2 * i], start + 6 * i);
      send_at(0, slot_requests[2 * i + 1], start + 6 * i + 1);
    end
    sent = slot_requests;
    for (int i = 0; i < 6 * 16; i++) begin
      sent.push_back(shaped_allocate(bank, 1'b0, half, int'(place.bucket[9:8])));
      send_at(1, sent[sent.size() - 1], start + i);
    end
    drain();
    expect_no_stop(sent, stalled_before, $sformatf("one slot claimed and freed in bank %0d", bank));
    foreach (slot_requests[i]) begin
      request_record r = by_tag[int'(slot_requests[i].tag)];
      require(r.gnt.status == (i[0] ? ST_RELEASED : ST_GRANTED) && r.gnt.port == place.port,
              $sformatf("slot claimed and freed in bank %0d answered %s", bank, grant_text(r.gnt)));
    end
  endtask

  // The slice is disabled and enabled again while one SRAM of the bank holds
  // records that its last probes left behind. The core clock stops between
  // the accesses, so that the enable arrives a few core cycles after the
  // disable, and the lanes must stay closed until those records have
  // drained, two cycles each.
  task automatic run_enable_beside_records(int bank);
    request_t      first = ranked_allocate(bank);
    bit            half = own_half(first);
    int            sram = {1'b1, half};
    bit [9:0]      used [$];
    request_t      sent [$];
    request_record r;
    longint        last_issue = 0;
    int            buffered = 0;
    realtime       raise_at;
    int            off_id, on_id;

    sb.begin_disable();
    off_id = ring_enqueue(slice_id, 1'b1, REG_CTRL, 32'd0);
    on_id = ring_enqueue(slice_id, 1'b1, REG_CTRL, 32'd1);
    while (!ring.frames[off_id].captured[0]) @(posedge clk);
    raise_at = ring.frames[off_id].capture_time[0] + 6.0 * ring_period;
    // fourteen records, one short of the almost-full flag, the last issued
    // just before the disable
    for (int i = 0; i < 14; i++) begin
      request_t a = placed_allocate(bank, 1'b1, half, sram, half, used);
      used.push_back(sb.preview(a).cand[half][bank].bucket);
      sent.push_back(a);
      send_at(1, a, cycle + 14 + i);
    end

    // disable performed three core edges after its request rises
    while ($realtime < raise_at + 4.5 * clk_period) @(posedge clk);
    core_hold = 1'b1;
    #(5.0 * ring_period);
    core_hold = 1'b0;
    wait_cycles(6);
    core_hold = 1'b1;
    while (!ring.frames[on_id].captured[5]) @(posedge ring_clk);
    @(posedge ring_clk);
    core_hold = 1'b0;
    require(ring.frames[off_id].status == RING_DONE, "disable beside buffered records not done");
    regs.enable = 1'b0;
    sb.reject_mode_now = 1;
    enable_access_edge = cycle;
    enable_clear = regs.config_changed;
    enable_abort = 1'b0;
    enable_wait = 1'b1;
    ring_wait(on_id);
    require(ring.frames[on_id].status == RING_DONE, "enable beside buffered records not done");
    while (enable_wait) @(posedge clk);

    foreach (sent[i]) begin
      r = by_tag[int'(sent[i].tag)];
      if (r.gnt.status == ST_GRANTED && r.gnt.port % NUM_BANKS == bank) begin
        buffered++;
        if (r.acc + 2 > last_issue) last_issue = r.acc + 2;
      end
    end
    require(buffered >= 8, $sformatf("only %0d records placed before the disable", buffered));
    if (enable_done_edge < last_issue + 2 * buffered)
      fail($sformatf("lanes ready at %0d, %0d cycles after the last probe, before %0d buffered records could drain",
                     enable_done_edge, enable_done_edge - last_issue, buffered));
    $display("enable beside %0d buffered records: lanes ready %0d cycles after the last probe", buffered,
             enable_done_edge - last_issue);
    drain();
    release_pool();
  endtask

  // After the drain and replacement checks, each bank in turn is the hot
  // bank, with both of its probed SRAMs taken in every cycle, so that its
  // write buffer fills to the almost-full flag and drains only while issue
  // stops. Both lanes churn first, so the buffer fills from both ends. Then
  // lane 1 only probes and commits elsewhere, and lane 0's records climb
  // from the bottom over those that the stops leave behind, once with every
  // allocation in one SRAM and once in the other. Every claim and release
  // is checked once the buffer has emptied.
  task automatic run_write_buffer();
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      note($sformatf("drains and replacements in bank %0d", bank));
      run_drain_between_probes(bank, bank % 4);
      run_replace_in_place(bank);
      release_pool();
    end
    note("enable a few core cycles after a disable, beside buffered records");
    run_enable_beside_records(2);
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      longint        stalled_before = not_ready_cycles[0] + not_ready_cycles[1];
      claim_t        held [$];
      request_t      sent [$];
      request_record r;

      note($sformatf("churn in bank %0d, SRAMs %0d and %0d", bank, 2 * bank[0], 2 * bank[0] + 1));
      hot_bank = bank;
      hot_high = bank[0];
      churn_claims.delete();
      churn_released.delete();
      churn_freed.delete();
      churn_on = 1'b1;
      gen_kind[0] = GEN_CHURN;
      gen_kind[1] = GEN_CHURN;
      gen_idle_pct[0] = 0;
      gen_idle_pct[1] = 0;
      wait_cycles(150);
      for (int half = 0; half < 2; half++) begin
        stop_generators();
        drain();
        wait_cycles(40);
        hot_half = half;
        gen_kind[0] = GEN_CHURN;
        gen_kind[1] = GEN_HOT_PROBE;
        wait_cycles(150);
      end
      stop_generators();
      drain();
      hot_half = -1;
      churn_on = 1'b0;
      require(not_ready_cycles[0] + not_ready_cycles[1] > stalled_before,
              $sformatf("bank %0d never stopped issue while its write buffer could not drain", bank));

      // The enable sequence waits for every write buffer to empty
      disable_slice();
      enable_slice();

      note("release every claim");
      foreach (pool[i]) held.push_back(pool[i]);
      foreach (held[i]) begin
        request_t rel = release_of(held[i]);
        sent.push_back(rel);
        send(i % 2, rel);
      end
      drain();
      foreach (sent[i]) begin
        r = by_tag[int'(sent[i].tag)];
        require(r.gnt.status == ST_RELEASED,
                $sformatf("claim of port %0d lost after the churn in bank %0d", sent[i].port, bank));
      end

      note("release every released tuple again");
      sent.delete();
      foreach (churn_freed[i]) begin
        request_t rel = release_of(churn_freed[i]);
        sent.push_back(rel);
        send(i % 2, rel);
      end
      drain();
      foreach (sent[i]) begin
        r = by_tag[int'(sent[i].tag)];
        require(r.gnt.status == ST_NOT_FOUND,
                $sformatf("port %0d found again after its release in bank %0d", sent[i].port, bank));
      end
    end
    check_counters();
  endtask

  // ==========================================================================
  // Run: port ranges
  // ==========================================================================
  task automatic run_port_range();
    request_record r;
    int            granted = 0;
    int            refused = 0;

    note("one block: sixteen ports toward a destination");
    set_range(12'd2032, 13'd1);
    for (int i = 0; i < 20; i++) send(i % 2, make_allocate(8'h44, 32'h0A0B_0C0D, 16'd8080, 16'(rng.next()), 8'd6));
    drain();
    for (int i = 0; i < 20; i++) begin
      r = by_tag[int'(tag_next) - 19 + i];
      if (r.gnt.status == ST_GRANTED) granted++;
      if (r.gnt.status == ST_REFUSED) refused++;
    end
    require(granted == 16 && refused == 4, $sformatf("one-block range gave %0d grants, %0d refusals", granted, refused));
    issue(0, make_release(8'h44, 32'h0A0B_0C0D, 16'd8080, 16'd32528, 8'd6), r);
    require(r.gnt.status == ST_NOT_FOUND, "release above the range found");
    issue(1, make_release(8'h44, 32'h0A0B_0C0D, 16'd8080, 16'd32511, 8'd6), r);
    require(r.gnt.status == ST_NOT_FOUND, "release below the range found");
    check_counters();

    note("folded ranges, the top block and the full port space");
    for (int k = 0; k < 3; k++) begin
      bit [11:0] bases [3] = '{12'd4091, 12'd0, 12'd1000};
      bit [12:0] counts [3] = '{13'd5, 13'd4096, 13'd3000};
      set_range(bases[k], counts[k]);
      gen_kind[0] = GEN_MIX;
      gen_kind[1] = GEN_FRESH;
      gen_idle_pct[0] = 10;
      gen_idle_pct[1] = 10;
      wait_cycles(400);
      stop_generators();
      drain();
      check_counters();
    end
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================
  initial begin
    read_options();
    sb = new();
    regs = new();
    for (int lane = 0; lane < 2; lane++) begin
      gen_kind[lane] = GEN_OFF;
      gen_idle_pct[lane] = 0;
      link_mode[lane] = LINK_READY;
      link_ready_pct[lane] = 100;
      lane_busy[lane] = 1'b0;
      lane_took[lane] = 1'b0;
      lane_keep[lane] = 1'b0;
      not_ready_cycles[lane] = 0;
      prev_valid[lane] = 1'b0;
      prev_given[lane] = 1'b0;
      prev_data[lane] = '0;
    end
    if (test_name == "reset_cycles") ring_rst_n = 1'b1;
    ring = new();
    ring_driven = ring.idle(8'h00);
    node_in = ring.idle(8'h00);
    node_out = ring.idle(8'h00);
    $display("run %s seed %0d slice %0d clk %0.5f ns", test_name, seed, slice_id, clk_period);
    fork
      forever begin
        #(clk_period / 2.0);
        if (clk || !core_hold) clk = ~clk;
      end
      begin
        #(ring_phase);
        forever begin
          #(ring_period / 2.0);
          if (ring_clk || !ring_hold) ring_clk = ~ring_clk;
        end
      end
      begin
        #(ring_phase + 1.1);
        forever #(scan_period / 2.0) scan_clk = ~scan_clk;
      end
      core_loop();
      ring_loop();
    join_none

    if (test_name == "resets") power_up(rng.below(40));
    else if (test_name == "reset_cycles") power_up_apart();
    else power_up(0);

    case (test_name)
      "directed":     run_directed();
      "races":        run_races();
      "empty_banks":  run_empty_banks();
      "random":       run_random();
      "ring":         run_ring();
      "resets":       run_resets();
      "workload":     run_workload();
      "port_range":   run_port_range();
      "commit_gaps":  run_commit_gaps();
      "write_buffer": run_write_buffer();
      "reset_cycles": run_reset_cycles();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase

    drain();
    $display("checked %0d grants (%0d exact), %0d ring symbols, %0d core resets",
             sb.delivered_total, sb.exact_checks, symbols_checked, core_resets);
    $display("FIGURE cycles %0d", cycle);
    $display("BENCH PASS");
    $finish(0);
  end

endmodule
