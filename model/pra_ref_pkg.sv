// ----------------------------------------------------------------------------
// pra_ref_pkg.sv  Reference model and scoreboard of the slice
// ----------------------------------------------------------------------------
package pra_ref_pkg;

  // --------------------------------------------------------------------------
  // Sizes and codes
  // --------------------------------------------------------------------------
  localparam int NUM_BANKS          = 8;
  localparam int BUCKETS            = 1024;
  localparam int SLOTS              = 8;
  localparam int WINDOW             = 4;
  localparam int FRAME_SYMBOLS      = 19;
  localparam int CLEAR_CYCLES       = 256;
  localparam int IDLE_LATENCY_LIMIT = 10;

  localparam bit [1:0] OP_ALLOCATE = 2'd0;
  localparam bit [1:0] OP_RELEASE  = 2'd1;

  localparam bit [2:0] ST_GRANTED   = 3'd0;
  localparam bit [2:0] ST_REFUSED   = 3'd1;
  localparam bit [2:0] ST_RELEASED  = 3'd2;
  localparam bit [2:0] ST_NOT_FOUND = 3'd3;
  localparam bit [2:0] ST_REJECTED  = 3'd4;

  localparam bit [7:0] RING_NONE     = 8'h00;
  localparam bit [7:0] RING_DONE     = 8'h01;
  localparam bit [7:0] RING_REFUSED  = 8'h02;
  localparam bit [7:0] RING_NO_REG   = 8'h03;
  localparam bit [7:0] RING_IN_RESET = 8'h04;
  localparam bit [7:0] RING_LATE     = 8'h05;

  localparam bit [7:0] REG_CTRL        = 8'h00;
  localparam bit [7:0] REG_PORT_BASE   = 8'h01;
  localparam bit [7:0] REG_PORT_BLOCKS = 8'h02;
  localparam bit [7:0] REG_KEY_LO      = 8'h03;
  localparam bit [7:0] REG_KEY_HI      = 8'h04;
  localparam bit [7:0] REG_GRANTS      = 8'h08;
  localparam bit [7:0] REG_REFUSALS    = 8'h09;
  localparam bit [7:0] REG_RELEASES    = 8'h0A;
  localparam bit [7:0] REG_NOT_FOUND   = 8'h0B;
  localparam bit [7:0] REG_HOLDS       = 8'h0C;
  localparam bit [7:0] REG_REJECTS     = 8'h0D;
  localparam bit [7:0] REG_OCCUPANCY   = 8'h10;

  localparam bit [11:0] RESET_PORT_BASE   = 12'd64;
  localparam bit [12:0] RESET_PORT_BLOCKS = 13'd4032;
  localparam bit [63:0] RESET_KEY         = 64'h5A17C3E9_0F1E2D3C;

  localparam int EFFECT_NONE  = 0;
  localparam int EFFECT_CLAIM = 1;
  localparam int EFFECT_FREE  = 2;

  // Three-valued answers of the scoreboard where decision times are uncertain
  localparam int CERT_NO    = 0;
  localparam int CERT_MAYBE = 1;
  localparam int CERT_SURE  = 2;

  localparam longint TIME_NEVER = 64'sh3FFF_FFFF_FFFF_FFFF;

  // --------------------------------------------------------------------------
  // Request and grant formats
  // --------------------------------------------------------------------------
  typedef struct packed {
    bit [15:0] port;
    bit [15:0] seed;
    bit [15:0] dst_port;
    bit [31:0] dst_addr;
    bit [7:0]  protocol;
    bit [7:0]  addr_index;
    bit [15:0] tag;
    bit [13:0] reserved;
    bit [1:0]  opcode;
  } request_t;

  typedef struct packed {
    bit [15:0] port;
    bit [7:0]  protocol;
    bit [7:0]  addr_index;
    bit [15:0] tag;
    bit [12:0] zero;
    bit [2:0]  status;
  } grant_t;

  typedef struct {
    bit [15:0] port;
    bit [2:0]  bank;
    bit [9:0]  bucket;
    bit [14:0] fp;
    int        key;
  } place_t;

  typedef bit [FRAME_SYMBOLS-1:0][7:0] frame_bytes_t;

  function automatic string status_name(bit [2:0] status);
    case (status)
      ST_GRANTED:   return "granted";
      ST_REFUSED:   return "refused";
      ST_RELEASED:  return "released";
      ST_NOT_FOUND: return "not found";
      ST_REJECTED:  return "rejected";
      default:      return $sformatf("code %0d", status);
    endcase
  endfunction

  function automatic string request_text(request_t r);
    return $sformatf("op %0d tag %04h addr %02h proto %0d dst %08h:%0d seed %04h port %0d",
                     r.opcode, r.tag, r.addr_index, r.protocol, r.dst_addr, r.dst_port, r.seed, r.port);
  endfunction

  function automatic string grant_text(grant_t g);
    return $sformatf("%s tag %04h addr %02h proto %0d port %0d zero %04h",
                     status_name(g.status), g.tag, g.addr_index, g.protocol, g.port, g.zero);
  endfunction

  // --------------------------------------------------------------------------
  // Hashes
  // --------------------------------------------------------------------------
  // Kept in a class so that every caller shares one copy of the unrolled code
  class pra_hash;
    static bit [79:0] gmask  [NUM_BANKS][12];
    static bit [79:0] rmask  [3];
    static bit [63:0] bmask  [9];
    static bit [63:0] fmask  [15];
    static bit [15:0] pbmask [9];
    static bit [15:0] pfmask [15];
    static bit [79:0] qmask;
    static bit        built = 1'b0;

    static function bit [63:0] xorshift64(bit [63:0] x);
      x = x ^ (x << 13);
      x = x ^ (x >> 7);
      x = x ^ (x << 17);
      return x;
    endfunction

    // Draw order is fixed for eight banks whatever the bank count
    static function void build();
      bit [63:0] state;
      bit [63:0] first;
      state = 64'h9E3779B97F4A7C15;
      for (int b = 0; b < 8; b++) begin
        for (int i = 0; i < 12; i++) begin
          state = xorshift64(state);
          first = state;
          state = xorshift64(state);
          gmask[b][i] = {first[15:0], state};
        end
      end
      for (int i = 0; i < 3; i++) begin
        state = xorshift64(state);
        first = state;
        state = xorshift64(state);
        rmask[i] = {first[15:0], state};
      end
      for (int i = 0; i < 9; i++) begin
        state = xorshift64(state);
        bmask[i] = state;
      end
      for (int i = 0; i < 15; i++) begin
        state = xorshift64(state);
        fmask[i] = state;
      end
      for (int i = 0; i < 9; i++) begin
        state = xorshift64(state);
        pbmask[i] = state[15:0];
      end
      for (int i = 0; i < 15; i++) begin
        state = xorshift64(state);
        pfmask[i] = state[15:0];
      end
      state = xorshift64(state);
      first = state;
      state = xorshift64(state);
      qmask = {first[15:0], state};
      built = 1'b1;
    endfunction

    static function bit [63:0] chi(bit [63:0] x);
      bit [63:0] y;
      for (int i = 0; i < 64; i++) y[i] = x[i] ^ (~x[(i + 1) % 64] & x[(i + 2) % 64]);
      return y;
    endfunction

    static function bit [63:0] tuple_vector(bit [63:0] key, bit [7:0] addr_index,
                                            bit [31:0] dst_addr, bit [15:0] dst_port);
      return chi({8'h00, dst_port, dst_addr, addr_index} ^ key);
    endfunction

    // Half an allocation takes when the other lane issues no probe beside it
    static function bit own_half(bit [79:0] s);
      if (!built) build();
      return ^(s & qmask);
    endfunction

    static function int fold_width(bit [12:0] blocks);
      int k = 0;
      while ((32'd1 << k) < blocks) k++;
      return k;
    endfunction

    static function bit [11:0] block_offset(bit [79:0] s, int bank, bit [12:0] blocks);
      bit [11:0] g;
      bit [12:0] graw;
      int        k;
      if (!built) build();
      for (int i = 0; i < 12; i++) g[i] = ^(s & gmask[bank][i]);
      k = fold_width(blocks);
      graw = {1'b0, g} & ((13'd1 << k) - 13'd1);
      if (graw >= blocks) graw[k-1] = 1'b0;
      return graw[11:0];
    endfunction

    static function bit [2:0] rotation(bit [79:0] s);
      bit [2:0] r;
      if (!built) build();
      for (int i = 0; i < 3; i++) r[i] = ^(s & rmask[i]);
      return r;
    endfunction

    static function int bank_rank(int bank, bit [2:0] r);
      return (bank - int'(r) + 2 * NUM_BANKS) % NUM_BANKS;
    endfunction

    static function bit [15:0] port_number(bit [11:0] base, bit [11:0] m, bit q, int bank);
      return 16'((int'(base) + int'(m)) * 2 * NUM_BANKS + int'(q) * NUM_BANKS + bank);
    endfunction

    static function int entry_key(int bank, bit [9:0] bucket, bit [14:0] fp);
      return (bank << 25) | (int'(bucket) << 15) | int'(fp);
    endfunction

    static function place_t place_of(bit [63:0] v, bit [11:0] base, bit [11:0] m, bit q, int bank);
      place_t    p;
      bit [8:0]  hrow;
      bit [15:0] pv;
      if (!built) build();
      pv = {m, q, 3'(bank)};
      for (int i = 0; i < 9; i++) hrow[i] = (^(v & bmask[i])) ^ (^(pv & pbmask[i]));
      for (int i = 0; i < 15; i++) p.fp[i] = (^(v & fmask[i])) ^ (^(pv & pfmask[i]));
      p.bucket = {hrow[8], q, hrow[7:0]};
      p.bank   = 3'(bank);
      p.port   = port_number(base, m, q, bank);
      p.key    = entry_key(bank, p.bucket, p.fp);
      return p;
    endfunction

    static function bit port_in_range(bit [15:0] port, bit [11:0] base, bit [12:0] blocks);
      int block = int'(port) / (2 * NUM_BANKS);
      return (block >= int'(base)) && (block - int'(base) < int'(blocks));
    endfunction
  endclass

  // --------------------------------------------------------------------------
  // Pseudo-random numbers
  // --------------------------------------------------------------------------
  class pra_random;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed ^ 64'hD1B54A32D192ED03;
      if (state == 64'd0) state = 64'd1;
      void'(next());
    endfunction

    function bit [63:0] next();
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      return state * 64'h2545F4914F6CDD1D;
    endfunction

    function int below(int n);
      bit [63:0] value = next();
      if (n <= 1) return 0;
      return int'(value[62:0] % 63'(n));
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction
  endclass

  // --------------------------------------------------------------------------
  // Ring frames
  // --------------------------------------------------------------------------
  function automatic frame_bytes_t frame_encode(bit [3:0] slice, bit write, bit [7:0] addr, bit [31:0] wdata);
    frame_bytes_t f = '0;
    f[0] = {slice, write, 3'b000};
    f[1] = addr;
    if (write) begin
      f[2] = wdata[7:0];
      f[3] = wdata[15:8];
      f[4] = wdata[23:16];
      f[5] = wdata[31:24];
    end
    return f;
  endfunction

  function automatic void frame_decode(frame_bytes_t f, output bit [7:0] status, output bit [31:0] rdata);
    status = f[14];
    rdata  = {f[18], f[17], f[16], f[15]};
  endfunction

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------
  class register_model;
    bit        enable;
    bit        reset_seen;
    bit        config_changed;
    bit [11:0] base;
    bit [12:0] blocks;
    bit [63:0] key;

    function new();
      reset();
    endfunction

    function void reset();
      enable         = 1'b1;
      reset_seen     = 1'b1;
      config_changed = 1'b0;
      base           = RESET_PORT_BASE;
      blocks         = RESET_PORT_BLOCKS;
      key            = RESET_KEY;
    endfunction

    function bit [31:0] ctrl(bit busy);
      return {29'd0, reset_seen, busy, enable};
    endfunction

    function bit range_valid();
      return blocks != 13'd0 && int'(base) + int'(blocks) <= 4096;
    endfunction

    function bit is_counter(bit [7:0] addr);
      return (addr >= REG_GRANTS && addr <= REG_REJECTS) ||
             (addr >= REG_OCCUPANCY && addr < REG_OCCUPANCY + NUM_BANKS);
    endfunction

    function bit is_config(bit [7:0] addr);
      return addr <= REG_KEY_HI;
    endfunction

    function bit exists(bit [7:0] addr);
      return is_config(addr) || is_counter(addr);
    endfunction

    // Status of a write; busy means an enable sequence or a clear runs
    function bit [7:0] write_status(bit [7:0] addr, bit [31:0] data, bit busy);
      if (!exists(addr)) return RING_NO_REG;
      if (is_counter(addr)) return RING_REFUSED;
      if (addr == REG_CTRL) begin
        if (!busy && data[0] && !enable && !range_valid()) return RING_REFUSED;
        return RING_DONE;
      end
      if (enable || busy) return RING_REFUSED;
      return RING_DONE;
    endfunction

    // Accepted writes of the configuration registers; CTRL is handled by the caller
    function void apply_write(bit [7:0] addr, bit [31:0] data);
      case (addr)
        REG_PORT_BASE:   base   = data[11:0];
        REG_PORT_BLOCKS: blocks = data[12:0];
        REG_KEY_LO:      key[31:0]  = data;
        REG_KEY_HI:      key[63:32] = data;
        default:         ;
      endcase
      if (addr != REG_CTRL) config_changed = 1'b1;
    endfunction
  endclass

  // --------------------------------------------------------------------------
  // Claim table
  // --------------------------------------------------------------------------
  // Holds the count of claims per (bank, bucket, fingerprint) entry.  Counts
  // other than 0 and 1 appear only for a short time, while deliveries are
  // applied out of decision order behind a stalled grant link: a release
  // delivered ahead of the grant whose claim it frees takes its entry to -1,
  // and the grant brings it back to 0.  An entry that comes back to 0 is
  // removed, whether claim() or free() brings it there.
  class claim_table;
    int entries [int];
    int bucket_count [NUM_BANKS][BUCKETS];
    int occupancy [NUM_BANKS];

    function new();
      clear();
    endfunction

    function void clear();
      entries.delete();
      foreach (bucket_count[b, k]) bucket_count[b][k] = 0;
      foreach (occupancy[b]) occupancy[b] = 0;
    endfunction

    function int count(int key);
      if (entries.exists(key)) return entries[key];
      return 0;
    endfunction

    function int bucket_fill(int bank, bit [9:0] bucket);
      return bucket_count[bank][bucket];
    endfunction

    function void claim(int key);
      int bank = key >>> 25;
      int bucket = (key >>> 15) & 32'h3FF;
      entries[key] = count(key) + 1;
      if (entries[key] == 0) entries.delete(key);
      bucket_count[bank][bucket]++;
      occupancy[bank]++;
    endfunction

    function void free(int key);
      int bank = key >>> 25;
      int bucket = (key >>> 15) & 32'h3FF;
      entries[key] = count(key) - 1;
      if (entries[key] == 0) entries.delete(key);
      bucket_count[bank][bucket]--;
      occupancy[bank]--;
    endfunction

    function int total();
      int sum = 0;
      foreach (occupancy[b]) sum += occupancy[b];
      return sum;
    endfunction

    // Every entry left must hold exactly 1 claim once traffic has drained
    function string consistency();
      foreach (entries[key]) begin
        if (entries[key] != 1)
          return $sformatf("entry bank %0d bucket %0d fp %04h holds %0d claims",
                           key >>> 25, (key >>> 15) & 32'h3FF, key & 32'h7FFF, entries[key]);
      end
      return "";
    endfunction
  endclass

  // --------------------------------------------------------------------------
  // Request record
  // --------------------------------------------------------------------------
  class request_record;
    int          seq;
    int          lane;
    request_t    req;
    longint      acc;
    longint      del;
    longint      dec;
    bit          decided;
    bit          delivered;
    bit          applied;
    bit          exact;
    bit          was_idle;
    int          reject_mode;
    bit [11:0]   base;
    bit [12:0]   blocks;
    bit [63:0]   key;
    place_t      cand [2][NUM_BANKS];
    int          rank [NUM_BANKS];
    bit          in_range;
    place_t      rel;
    grant_t      gnt;
    int          effect;
    int          effect_key;
    int          effect_bank;
    bit [9:0]    effect_bucket;
    bit          own_half;

    function bit is_allocate();
      return req.opcode == OP_ALLOCATE;
    endfunction

    function bit is_release();
      return req.opcode == OP_RELEASE;
    endfunction

    function bit reserved_op();
      return req.opcode[1];
    endfunction

    // A request that can probe the banks and so change the claim table
    function bit may_probe();
      if (reserved_op() || reject_mode == 1) return 1'b0;
      if (is_release()) return in_range;
      return 1'b1;
    endfunction

    function bit has_candidate_in(int bank, bit [9:0] bucket);
      for (int q = 0; q < 2; q++)
        if (cand[q][bank].bucket == bucket) return 1'b1;
      return 1'b0;
    endfunction

    function bit has_candidate_key(int key);
      for (int q = 0; q < 2; q++)
        for (int b = 0; b < NUM_BANKS; b++)
          if (cand[q][b].key == key) return 1'b1;
      return 1'b0;
    endfunction
  endclass

  // --------------------------------------------------------------------------
  // Scoreboard
  // --------------------------------------------------------------------------
  // Grants are checked in delivery order, lane 0 first within an edge.  On a
  // lane whose link stayed ready since its queue was last empty, the decision
  // is the edge before delivery and every outcome is predicted exactly.
  // Behind a stalled link only what holds for every legal order is checked.
  class pra_scoreboard;
    bit [11:0]      base;
    bit [12:0]      blocks;
    bit [63:0]      key;
    int             reject_mode_now;
    bit             reject_started [2];
    claim_table     claims;
    request_record  pending [2][$];
    request_record  history [$];
    int             seq [2];
    bit             lane_exact [2];
    int             idle_latency;
    bit             idle_latency_known;
    longint         now;

    // expected counters
    longint grants, refusals, releases, not_found, rejects;
    longint holds_lo, holds_hi;

    // statistics
    longint delivered_total;
    longint exact_checks;
    longint exact_refusals;

    string  errors [$];

    function new();
      claims = new();
      idle_latency = 0;
      idle_latency_known = 1'b0;
      delivered_total = 0;
      exact_checks = 0;
      exact_refusals = 0;
      now = 0;
      core_reset();
    endfunction

    function void core_reset();
      base = RESET_PORT_BASE;
      blocks = RESET_PORT_BLOCKS;
      key = RESET_KEY;
      reject_mode_now = 0;
      claims.clear();
      pending[0].delete();
      pending[1].delete();
      history.delete();
      seq[0] = 0;
      seq[1] = 0;
      lane_exact[0] = 1'b1;
      lane_exact[1] = 1'b1;
      grants = 0;
      refusals = 0;
      releases = 0;
      not_found = 0;
      rejects = 0;
      holds_lo = 0;
      holds_hi = 0;
    endfunction

    // Opens the window in which a disable write takes effect
    function void begin_disable();
      reject_mode_now = 2;
      reject_started[0] = 1'b0;
      reject_started[1] = 1'b0;
    endfunction

    function int outstanding(int lane);
      return pending[lane].size();
    endfunction

    function int outstanding_total();
      return pending[0].size() + pending[1].size();
    endfunction

    function void error(string text);
      errors.push_back(text);
    endfunction

    // ------------------------------------------------------------------------
    // Candidates
    // ------------------------------------------------------------------------
    function void fill_candidates(request_record r);
      bit [63:0] v = pra_hash::tuple_vector(r.key, r.req.addr_index, r.req.dst_addr, r.req.dst_port);
      bit [79:0] s = {v, r.req.seed};
      bit [2:0]  rot = pra_hash::rotation(s);
      r.own_half = pra_hash::own_half(s);
      for (int b = 0; b < NUM_BANKS; b++) begin
        bit [11:0] m = pra_hash::block_offset(s, b, r.blocks);
        r.rank[b] = pra_hash::bank_rank(b, rot);
        for (int q = 0; q < 2; q++) r.cand[q][b] = pra_hash::place_of(v, r.base, m, q, b);
      end
      if (r.is_release()) begin
        int port = int'(r.req.port);
        r.in_range = pra_hash::port_in_range(r.req.port, r.base, r.blocks);
        if (r.in_range) begin
          bit [11:0] m = 12'(port / (2 * NUM_BANKS) - int'(r.base));
          r.rel = pra_hash::place_of(v, r.base, m, r.req.port[3], port % NUM_BANKS);
        end
      end
    endfunction

    // Places of a request without recording it, for test sequences
    function request_record preview(request_t req);
      request_record r = new();
      r.req = req;
      r.lane = 0;
      r.seq = 0;
      r.delivered = 1'b0;
      r.applied = 1'b0;
      r.base = base;
      r.blocks = blocks;
      r.key = key;
      r.reject_mode = reject_mode_now;
      fill_candidates(r);
      return r;
    endfunction

    // Port a fresh allocation would get with half q on an idle slice
    function int predict_port(request_t req, bit q);
      request_record r = preview(req);
      for (int rank = 0; rank < NUM_BANKS; rank++) begin
        for (int b = 0; b < NUM_BANKS; b++) begin
          if (r.rank[b] == rank && claims.count(r.cand[q][b].key) == 0 &&
              claims.bucket_fill(b, r.cand[q][b].bucket) < SLOTS)
            return int'(r.cand[q][b].port);
        end
      end
      return -1;
    endfunction

    // ------------------------------------------------------------------------
    // Acceptance
    // ------------------------------------------------------------------------
    function request_record accept(int lane, request_t req, longint at_edge);
      request_record r = new();
      r.lane = lane;
      r.seq = seq[lane]++;
      r.req = req;
      r.acc = at_edge;
      r.del = 0;
      r.dec = 0;
      r.decided = 1'b0;
      r.delivered = 1'b0;
      r.applied = 1'b0;
      r.exact = 1'b0;
      r.reject_mode = req.opcode[1] ? 1 : reject_mode_now;
      r.base = base;
      r.blocks = blocks;
      r.key = key;
      r.was_idle = (pending[0].size() == 0) && (pending[1].size() == 0);
      r.effect = EFFECT_NONE;
      fill_candidates(r);
      pending[lane].push_back(r);
      return r;
    endfunction

    // ------------------------------------------------------------------------
    // Decision times
    // ------------------------------------------------------------------------
    function longint earliest_decision(request_record x);
      longint depth = idle_latency_known ? longint'(idle_latency) : 2;
      return x.acc + depth - 1;
    endfunction

    function longint dlo(request_record x);
      if (x.decided) return x.dec;
      if (!x.delivered && lane_exact[x.lane]) begin
        longint e = earliest_decision(x);
        return (e > now) ? e : now;
      end
      return earliest_decision(x);
    endfunction

    function longint dhi(request_record x);
      if (x.decided) return x.dec;
      if (x.delivered) return x.del - 1;
      return TIME_NEVER;
    endfunction

    // Is x decided before r (lane 0 first within a cycle)
    function int order_of(request_record x, request_record r);
      longint xl, xh, rl, rh;
      if (x.lane == r.lane) return (x.seq < r.seq) ? CERT_SURE : CERT_NO;
      if (!x.delivered && !x.decided && lane_exact[x.lane]) return CERT_NO;
      xl = 2 * dlo(x) + x.lane;
      xh = (dhi(x) == TIME_NEVER) ? TIME_NEVER : 2 * dhi(x) + x.lane;
      rl = 2 * dlo(r) + r.lane;
      rh = 2 * dhi(r) + r.lane;
      if (xh < rl) return CERT_SURE;
      if (xl > rh) return CERT_NO;
      return CERT_MAYBE;
    endfunction

    // Is x an entry of the winner table when r is decided
    function int in_window(request_record x, request_record r, int order);
      if (order == CERT_NO) return CERT_NO;
      if (dhi(x) != TIME_NEVER && dhi(x) < dlo(r) - WINDOW) return CERT_NO;
      if (order == CERT_SURE && dlo(x) >= dhi(r) - WINDOW) return CERT_SURE;
      return CERT_MAYBE;
    endfunction

    // Are x and r issued in the same cycle
    function int same_cycle(request_record x, request_record r);
      if (!x.delivered && !x.decided && lane_exact[x.lane]) return CERT_NO;
      if (dhi(x) < dlo(r) || dlo(x) > dhi(r)) return CERT_NO;
      if (dlo(x) == dhi(x) && dlo(r) == dhi(r) && dlo(x) == dlo(r)) return CERT_SURE;
      return CERT_MAYBE;
    endfunction

    // ------------------------------------------------------------------------
    // Claim state seen by one decision
    // ------------------------------------------------------------------------
    // Bounds on the claims of an entry and on the fill of its bucket just
    // before r is decided, from the applied table corrected by every request
    // whose order against r is uncertain.
    function void entry_bounds(request_record r, place_t c, output int lo_entry, output int hi_entry,
                               output int lo_fill, output int hi_fill);
      lo_entry = claims.count(c.key);
      hi_entry = lo_entry;
      lo_fill = claims.bucket_fill(c.bank, c.bucket);
      hi_fill = lo_fill;
      foreach (history[i]) begin
        request_record x = history[i];
        int order;
        if (x == r || x.effect == EFFECT_NONE) continue;
        order = order_of(x, r);
        if (order == CERT_SURE) continue;
        if (x.effect_key == c.key) begin
          if (x.effect == EFFECT_CLAIM) lo_entry--;
          else hi_entry++;
        end
        if (x.effect_bank == c.bank && x.effect_bucket == c.bucket) begin
          if (x.effect == EFFECT_CLAIM) lo_fill--;
          else hi_fill++;
        end
      end
      for (int lane = 0; lane < 2; lane++) begin
        foreach (pending[lane][i]) begin
          request_record x = pending[lane][i];
          if (x == r || x.applied || !x.may_probe()) continue;
          if (order_of(x, r) == CERT_NO) continue;
          if (x.is_allocate()) begin
            if (x.has_candidate_key(c.key)) hi_entry++;
            if (x.has_candidate_in(c.bank, c.bucket)) hi_fill++;
          end else begin
            if (x.rel.key == c.key) lo_entry--;
            if (x.rel.bank == c.bank && x.rel.bucket == c.bucket) lo_fill--;
          end
        end
      end
    endfunction

    function int recent_decision(request_record r, place_t c);
      int result = CERT_NO;
      foreach (history[i]) begin
        request_record x = history[i];
        int w;
        if (x == r || x.effect == EFFECT_NONE) continue;
        if (x.effect_bank != c.bank || x.effect_bucket != c.bucket) continue;
        w = in_window(x, r, order_of(x, r));
        if (w > result) result = w;
      end
      for (int lane = 0; lane < 2; lane++) begin
        foreach (pending[lane][i]) begin
          request_record x = pending[lane][i];
          int w;
          if (x == r || x.applied || !x.may_probe()) continue;
          if (x.is_allocate() && !x.has_candidate_in(c.bank, c.bucket)) continue;
          if (x.is_release() && (x.rel.bank != c.bank || x.rel.bucket != c.bucket)) continue;
          w = in_window(x, r, order_of(x, r));
          if (w > CERT_MAYBE) w = CERT_MAYBE;
          if (w > result) result = w;
        end
      end
      return result;
    endfunction

    // Will x probe the banks at its issue
    function int probe_state(request_record x);
      if (!x.may_probe()) return CERT_NO;
      if (x.delivered) return (x.gnt.status == ST_REJECTED) ? CERT_NO : CERT_SURE;
      return (x.reject_mode == 2) ? CERT_MAYBE : CERT_SURE;
    endfunction

    // Halves an allocation may take.  It takes the half opposite to a probe
    // of the other lane in its issue cycle, else its own hash bit; beside a
    // lane 0 allocation, lane 1 takes the opposite of lane 0's hash bit.
    function bit [1:0] allowed_halves(request_record r, output bit sure);
      bit [1:0] mask = 2'b00;
      bit       partner_sure = 1'b0;
      int       other = 1 - r.lane;
      for (int pass = 0; pass < 2; pass++) begin
        int n = (pass == 0) ? history.size() : pending[other].size();
        for (int i = 0; i < n; i++) begin
          request_record x = (pass == 0) ? history[i] : pending[other][i];
          int ps, sc;
          bit forced;
          if (x.lane != other) continue;
          ps = probe_state(x);
          if (ps == CERT_NO) continue;
          sc = same_cycle(x, r);
          if (sc == CERT_NO) continue;
          if (x.is_release()) forced = ~x.req.port[3];
          else if (r.lane == 1) forced = ~x.own_half;
          else forced = r.own_half;
          mask[forced] = 1'b1;
          if (sc == CERT_SURE && ps == CERT_SURE) partner_sure = 1'b1;
        end
      end
      if (!partner_sure) mask[r.own_half] = 1'b1;
      sure = r.exact && (mask != 2'b11);
      return mask;
    endfunction

    // Two releases that need one SRAM of a bank at different rows
    function bit release_conflict(request_record x, request_record y);
      return x.rel.bank == y.rel.bank && x.rel.bucket[9:8] == y.rel.bucket[9:8] &&
             x.rel.bucket[7:0] != y.rel.bucket[7:0];
    endfunction

    function longint decision_of(request_record x);
      return x.del - 1;
    endfunction

    // A lane 1 release is held for one cycle when a conflicting lane 0
    // release issues in the cycle in which it could have issued itself.
    function void count_hold(request_record y);
      bit possible = 1'b0;
      bit certain = 1'b0;
      if (y.lane != 1 || !y.is_release() || !y.in_range || y.reserved_op() || y.reject_mode == 1) return;
      for (int pass = 0; pass < 2; pass++) begin
        int n = (pass == 0) ? history.size() : pending[0].size();
        for (int i = 0; i < n; i++) begin
          request_record x = (pass == 0) ? history[i] : pending[0][i];
          int ps;
          if (x.lane != 0 || !x.is_release() || !release_conflict(x, y)) continue;
          ps = probe_state(x);
          if (ps == CERT_NO) continue;
          if (x.delivered && x.exact && y.exact) begin
            longint dx = decision_of(x);
            longint dy = decision_of(y);
            if (dx == dy && ps == CERT_SURE && y.reject_mode == 0 && y.gnt.status != ST_REJECTED)
              error($sformatf("%s: lane 1 release of port %0d issued beside lane 0 release of port %0d in one SRAM",
                              where(y), y.req.port, x.req.port));
            // An almost-full stop after the hold keeps lane 1's release
            // waiting for more than the one cycle.
            if (dx < dy) begin
              int ready = present_at(y, dx);
              if (ready != CERT_NO) possible = 1'b1;
              if (ready == CERT_SURE && ps == CERT_SURE && y.reject_mode == 0) certain = 1'b1;
            end
          end else begin
            if (dlo(x) <= dhi(y) - 1 && (dhi(x) == TIME_NEVER || dhi(x) >= dlo(y) - 1)) possible = 1'b1;
          end
        end
      end
      if (possible) holds_hi++;
      if (certain) holds_lo++;
    endfunction

    // Could lane 1 request y have issued in the cycle decided at edge d
    function int present_at(request_record y, longint d);
      if (earliest_decision(y) > d) return CERT_NO;
      foreach (history[i]) begin
        request_record p = history[i];
        if (p.lane != y.lane || p.seq != y.seq - 1) continue;
        if (!p.exact) return CERT_MAYBE;
        return (decision_of(p) <= d - 1) ? CERT_SURE : CERT_NO;
      end
      return CERT_SURE;
    endfunction

    // Availability of one candidate, with the reason when it is surely unavailable
    function int availability(request_record r, place_t c, output string reason);
      int lo_entry, hi_entry, lo_fill, hi_fill;
      int recent;
      bit maybe = 1'b0;
      reason = "";
      entry_bounds(r, c, lo_entry, hi_entry, lo_fill, hi_fill);
      recent = recent_decision(r, c);
      if (lo_entry >= 1) reason = "its entry is claimed";
      else if (lo_fill >= SLOTS) reason = "its bucket is full";
      else if (recent == CERT_SURE) reason = "its bucket was decided within the window";
      if (reason != "") return CERT_NO;
      maybe = (hi_entry >= 1) || (hi_fill >= SLOTS) || (recent == CERT_MAYBE);
      return maybe ? CERT_MAYBE : CERT_SURE;
    endfunction

    // ------------------------------------------------------------------------
    // Delivery
    // ------------------------------------------------------------------------
    function void note_idle_latency(request_record r);
      longint latency = r.del - r.acc;
      if (!r.was_idle || !r.exact) return;
      if (!idle_latency_known || latency < idle_latency) idle_latency = int'(latency);
      idle_latency_known = 1'b1;
      if (latency > IDLE_LATENCY_LIMIT)
        error($sformatf("lane %0d tag %04h took %0d cycles on an idle slice (limit %0d)",
                        r.lane, r.req.tag, latency, IDLE_LATENCY_LIMIT));
    endfunction

    function void deliver(bit valid0, grant_t grant0, bit valid1, grant_t grant1, longint at_edge);
      request_record r [2];
      bit valid [2];
      grant_t grant [2];
      valid[0] = valid0;
      valid[1] = valid1;
      grant[0] = grant0;
      grant[1] = grant1;
      now = at_edge;
      for (int lane = 0; lane < 2; lane++) begin
        r[lane] = null;
        if (!valid[lane]) continue;
        if (pending[lane].size() == 0) begin
          error($sformatf("lane %0d delivered a grant with no request outstanding: %s",
                          lane, grant_text(grant[lane])));
          continue;
        end
        r[lane] = pending[lane][0];
        r[lane].delivered = 1'b1;
        r[lane].del = at_edge;
        r[lane].exact = lane_exact[lane];
        if (lane_exact[lane] && !r[lane].decided) begin
          r[lane].decided = 1'b1;
          r[lane].dec = at_edge - 1;
        end
        r[lane].gnt = grant[lane];
      end
      for (int lane = 0; lane < 2; lane++) begin
        if (r[lane] == null) continue;
        check(r[lane]);
        void'(pending[lane].pop_front());
        r[lane].applied = 1'b1;
        history.push_back(r[lane]);
        note_idle_latency(r[lane]);
        delivered_total++;
      end
      prune();
    endfunction

    // Called before the deliveries of an edge with the grant link inputs at
    // that edge.  On an exact lane, a grant held back by its own ready at
    // this edge was decided at the edge before, so the other lane's grant of
    // this edge is judged with that decision, never with the held grant taken
    // as undecided.
    function void note_held(bit valid0, bit ready0, bit valid1, bit ready1, longint at_edge);
      bit held [2];
      held[0] = valid0 && !ready0;
      held[1] = valid1 && !ready1;
      for (int lane = 0; lane < 2; lane++) begin
        if (!held[lane] || !lane_exact[lane] || pending[lane].size() == 0) continue;
        if (pending[lane][0].decided) continue;
        pending[lane][0].decided = 1'b1;
        pending[lane][0].dec = at_edge - 1;
      end
    endfunction

    // Called after the deliveries of an edge with the grant ready inputs at that edge
    function void update_links(bit ready0, bit ready1);
      bit ready [2];
      ready[0] = ready0;
      ready[1] = ready1;
      for (int lane = 0; lane < 2; lane++) begin
        if (!ready[lane]) lane_exact[lane] = 1'b0;
        else if (pending[lane].size() == 0) lane_exact[lane] = 1'b1;
      end
    endfunction

    function void prune();
      longint horizon = now;
      for (int lane = 0; lane < 2; lane++)
        foreach (pending[lane][i])
          if (earliest_decision(pending[lane][i]) < horizon) horizon = earliest_decision(pending[lane][i]);
      horizon = horizon - WINDOW - 8;
      while (history.size() > 0) begin
        request_record oldest = history[0];
        if (oldest.del >= horizon) break;
        void'(history.pop_front());
      end
    endfunction

    function void apply_effect(request_record r, int effect, place_t c);
      r.effect = effect;
      r.effect_key = c.key;
      r.effect_bank = c.bank;
      r.effect_bucket = c.bucket;
      if (effect == EFFECT_CLAIM) claims.claim(c.key);
      else claims.free(c.key);
    endfunction

    function string where(request_record r);
      string order = "exact";
      if (!r.exact) order = "order uncertain";
      return $sformatf("lane %0d tag %04h (accepted at %0d, delivered at %0d, %s)",
                       r.lane, r.req.tag, r.acc, r.del, order);
    endfunction

    function void check(request_record r);
      grant_t g = r.gnt;
      count_hold(r);
      if (g.tag != r.req.tag || g.addr_index != r.req.addr_index || g.protocol != r.req.protocol) begin
        error($sformatf("%s: grant %s does not match request %s", where(r), grant_text(g), request_text(r.req)));
        return;
      end
      if (g.zero != 13'd0) begin
        error($sformatf("%s: grant bits 15:3 are %04h", where(r), g.zero));
        return;
      end
      if (r.reserved_op()) begin
        if (g.status != ST_REJECTED) error($sformatf("%s: reserved opcode answered %s", where(r), status_name(g.status)));
        else if (g.port != 16'd0)
          error($sformatf("%s: rejected reserved opcode carries port %0d", where(r), g.port));
        rejects++;
        return;
      end
      if (r.reject_mode == 2) begin
        if (g.status == ST_REJECTED) reject_started[r.lane] = 1'b1;
        else if (reject_started[r.lane])
          error($sformatf("%s: served after an earlier request of its lane was rejected for the disable", where(r)));
      end
      if (g.status == ST_REJECTED) begin
        if (r.reject_mode == 0) error($sformatf("%s: rejected while the slice is enabled", where(r)));
        if (r.is_allocate() && g.port != 16'd0)
          error($sformatf("%s: rejected allocation carries port %0d", where(r), g.port));
        if (r.is_release() && g.port != r.req.port)
          error($sformatf("%s: rejected release carries port %0d, request had %0d", where(r), g.port, r.req.port));
        rejects++;
        return;
      end
      if (r.reject_mode == 1) begin
        error($sformatf("%s: answered %s while the slice is disabled", where(r), status_name(g.status)));
        return;
      end
      if (r.is_allocate()) check_allocation(r);
      else check_release(r);
    endfunction

    function void check_allocation(request_record r);
      grant_t   g = r.gnt;
      bit       half_sure;
      bit [1:0] halves = allowed_halves(r, half_sure);
      string    reason;
      int       lo_entry, hi_entry, lo_fill, hi_fill;
      if (g.status == ST_GRANTED) begin
        int     b = int'(g.port[2:0]);
        bit     q = g.port[3];
        place_t c = r.cand[q][b];
        grants++;
        if (!pra_hash::port_in_range(g.port, r.base, r.blocks)) begin
          error($sformatf("%s: granted port %0d outside blocks %0d..%0d", where(r), g.port,
                          r.base, int'(r.base) + int'(r.blocks) - 1));
          return;
        end
        if (g.port != c.port) begin
          error($sformatf("%s: granted port %0d is not a candidate (bank %0d half %0d candidate is %0d)",
                          where(r), g.port, b, q, c.port));
          return;
        end
        if (!halves[q]) begin
          error($sformatf("%s: granted port %0d has half %0d, its issue cycle gives half %0d (own hash bit %0d)",
                          where(r), g.port, q, !q, r.own_half));
          return;
        end
        if (availability(r, c, reason) == CERT_NO) begin
          error($sformatf("%s: granted port %0d although %s", where(r), g.port, reason));
          return;
        end
        // A count below 0 in every order means that an earlier release
        // freed a claim twice
        entry_bounds(r, c, lo_entry, hi_entry, lo_fill, hi_fill);
        if (hi_entry < 0) begin
          error($sformatf("%s: granted port %0d, whose entry holds %0d claims at most", where(r), g.port, hi_entry));
          return;
        end
        for (int bank = 0; bank < NUM_BANKS; bank++) begin
          if (r.rank[bank] >= r.rank[b]) continue;
          if (availability(r, r.cand[q][bank], reason) == CERT_SURE) begin
            error($sformatf("%s: granted port %0d (rank %0d) while port %0d of bank %0d (rank %0d) was free",
                            where(r), g.port, r.rank[b], r.cand[q][bank].port, bank, r.rank[bank]));
            return;
          end
        end
        if (r.exact) exact_checks++;
        apply_effect(r, EFFECT_CLAIM, c);
      end else if (g.status == ST_REFUSED) begin
        bit legal = 1'b0;
        refusals++;
        if (g.port != 16'd0) error($sformatf("%s: refusal carries port %0d", where(r), g.port));
        for (int q = 0; q < 2; q++) begin
          bit all_unavailable = 1'b1;
          if (!halves[q]) continue;
          for (int bank = 0; bank < NUM_BANKS; bank++)
            if (availability(r, r.cand[q][bank], reason) == CERT_SURE) all_unavailable = 1'b0;
          if (all_unavailable) legal = 1'b1;
        end
        if (!legal) begin
          for (int q = 0; q < 2; q++)
            for (int bank = 0; bank < NUM_BANKS; bank++)
              if (halves[q] && availability(r, r.cand[q][bank], reason) == CERT_SURE) begin
                error($sformatf("%s: refused while port %0d of bank %0d half %0d was free",
                                where(r), r.cand[q][bank].port, bank, q));
                return;
              end
        end
        if (half_sure) exact_refusals++;
      end else begin
        error($sformatf("%s: allocation answered %s", where(r), status_name(g.status)));
      end
    endfunction

    function void check_release(request_record r);
      grant_t g = r.gnt;
      int lo_entry, hi_entry, lo_fill, hi_fill;
      if (g.port != r.req.port)
        error($sformatf("%s: release answered with port %0d, request had %0d", where(r), g.port, r.req.port));
      if (g.status == ST_RELEASED) releases++;
      else if (g.status == ST_NOT_FOUND) not_found++;
      else begin
        error($sformatf("%s: release answered %s", where(r), status_name(g.status)));
        return;
      end
      if (!r.in_range) begin
        if (g.status != ST_NOT_FOUND)
          error($sformatf("%s: release of port %0d outside the range answered %s", where(r), r.req.port,
                          status_name(g.status)));
        return;
      end
      entry_bounds(r, r.rel, lo_entry, hi_entry, lo_fill, hi_fill);
      if (hi_entry < 0) begin
        error($sformatf("%s: release of port %0d, whose entry holds %0d claims at most", where(r), r.req.port,
                        hi_entry));
        return;
      end
      if (g.status == ST_RELEASED) begin
        if (hi_entry <= 0) begin
          error($sformatf("%s: released port %0d that holds no claim", where(r), r.req.port));
          return;
        end
        apply_effect(r, EFFECT_FREE, r.rel);
      end else if (lo_entry >= 1) begin
        error($sformatf("%s: port %0d not found although it is claimed", where(r), r.req.port));
      end
      if (r.exact) exact_checks++;
    endfunction

    // ------------------------------------------------------------------------
    // Counters
    // ------------------------------------------------------------------------
    function void clear_claims();
      claims.clear();
    endfunction
  endclass

endpackage
