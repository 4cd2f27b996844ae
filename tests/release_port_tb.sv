`timescale 1ns/1ps
// ----------------------------------------------------------------------------
// release_port_tb.sv  Rejected release ports across port range writes
// ----------------------------------------------------------------------------
module release_port_tb;

  // ==========================================================================
  // Settings
  // ==========================================================================
  // A derivative gives its bank count with +define+SLICE_BANKS=N.
  parameter int NUM_BANKS = `ifdef SLICE_BANKS `SLICE_BANKS `else 8 `endif;

  localparam int  CORE_RESET_CYCLES = 32;
  localparam int  RING_RESET_CYCLES = 8;
  localparam int  CLEAR_LIMIT       = 400;
  localparam int  DRAIN_LIMIT       = 64;
  localparam int  FRAME_SYMBOLS     = 19;
  localparam int  ANSWER_LIMIT      = 40;
  localparam int  RELEASE_CYCLES    = 6000;
  localparam int  ALLOCATE_CYCLES   = 400;
  localparam real WATCHDOG_NS       = 20000.0;
  localparam real CLK_HALF          = 0.53333;
  localparam real RING_HALF         = 2.5;
  localparam real SCAN_HALF         = 5.0;

  // one PORT_BASE write, and the port released across it
  localparam int  FEATURED_BASE_FROM = 64;
  localparam int  FEATURED_BASE_TO   = 2141;
  localparam int  FEATURED_PORT      = 50275;

  // ring addresses
  localparam logic [7:0] CTRL               = 8'h00;
  localparam logic [7:0] PORT_BASE          = 8'h01;
  localparam logic [7:0] PORT_BLOCKS        = 8'h02;
  localparam logic [7:0] GRANTS             = 8'h08;
  localparam logic [7:0] REJECTS            = 8'h0D;
  localparam logic [7:0] OCCUPANCY          = 8'h10;
  localparam string      COUNTER_NAMES [5]  = '{"GRANTS", "REFUSALS", "RELEASES", "RELEASES_NOT_FOUND", "HOLDS"};

  // ring status
  localparam logic [7:0] DONE               = 8'h01;
  localparam logic [7:0] NO_SUCH_REGISTER   = 8'h03;

  // request opcodes and grant status
  localparam logic [1:0] ALLOCATE           = 2'd0;
  localparam logic [1:0] RELEASE            = 2'd1;
  localparam logic [2:0] REJECTED           = 3'd4;

  // ==========================================================================
  // Clocks
  // ==========================================================================
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic scan_clk = 1'b0;

  always #(CLK_HALF) clk = ~clk;
  always #(SCAN_HALF) scan_clk = ~scan_clk;

  // The ring clock starts off the core clock's edges.
  initial begin
    #0.37;
    forever #(RING_HALF) ring_clk = ~ring_clk;
  end

  // ==========================================================================
  // Slice top
  // ==========================================================================
  logic         rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic         req_valid [2] = '{1'b0, 1'b0};
  logic [127:0] req_data [2] = '{default: '0};
  logic         gnt_ready [2] = '{1'b1, 1'b1};
  logic [7:0]   ring_in_data = 8'h00;
  logic         ring_in_frame = 1'b0;
  logic [3:0]   slice_id = 4'h9;

  wire          req_ready [2];
  wire          gnt_valid [2];
  wire  [63:0]  gnt_data [2];
  wire  [7:0]   ring_out_data;
  wire          ring_out_frame;
  wire  [5:0]   scan_out;

  `ifdef SLICE_TOP `SLICE_TOP `else pra_top `endif dut (  // a derivative names its top with +define+SLICE_TOP=NAME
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
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (6'd0),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Results
  // ==========================================================================
  int    errors = 0;
  string first_error = "";

  function automatic void fail(string message);
    errors++;
    if (errors == 1) first_error = message;
    if (errors <= 10) $display("release_port: error at %0t: %s", $realtime, message);
  endfunction

  // ==========================================================================
  // Requests
  // ==========================================================================
  // Traffic modes: none, releases of random ports, releases of the featured
  // port, and allocations mixed with reserved opcodes.
  typedef enum {QUIET, RELEASES, FEATURED, ALLOCATIONS} traffic_t;

  traffic_t traffic = QUIET;
  logic     request_taken [2] = '{1'b0, 1'b0};
  int       requests_taken [2] = '{0, 0};

  // Lane 0 releases the featured port itself, lane 1 the port of the same
  // block, half and bank at this bank count.
  function automatic logic [15:0] featured_port(int lane);
    int block = FEATURED_PORT / 16;
    int half = (FEATURED_PORT / 8) % 2;
    int bank = FEATURED_PORT % 8;
    if (lane == 0) return 16'(FEATURED_PORT);
    return 16'(2 * NUM_BANKS * block + NUM_BANKS * half + bank);
  endfunction

  function automatic logic [127:0] random_request(logic [1:0] opcode, logic [15:0] port);
    logic [127:0] request;
    request = {$urandom, $urandom, $urandom, $urandom};
    request[1:0] = opcode;
    request[127:112] = port;
    return request;
  endfunction

  function automatic logic [127:0] next_request(int lane);
    logic [1:0] opcode;
    case (traffic)
      RELEASES:    return random_request(RELEASE, 16'($urandom));
      FEATURED:    return random_request(RELEASE, featured_port(lane));
      ALLOCATIONS: begin
        opcode = ($urandom_range(7) == 0) ? 2'(2 + $urandom_range(1)) : ALLOCATE;
        return random_request(opcode, 16'($urandom));
      end
      default:     return '0;
    endcase
  endfunction

  // New request data on the falling edge after each transfer.
  for (genvar lane = 0; lane < 2; lane++) begin : g_driver
    always @(negedge clk) begin
      if (traffic == QUIET) begin
        if (request_taken[lane] || !req_valid[lane]) req_valid[lane] <= 1'b0;
      end else if (request_taken[lane] || !req_valid[lane]) begin
        req_valid[lane] <= 1'b1;
        req_data[lane] <= next_request(lane);
      end
      request_taken[lane] <= 1'b0;
    end
  end

  // ==========================================================================
  // Grant checks
  // ==========================================================================
  logic [127:0] pending [2][$];
  int           rejected_releases = 0;
  int           rejected_allocations = 0;
  int           rejected_reserved = 0;
  int           featured_releases = 0;
  int           grants_seen [2] = '{0, 0};
  int           idle_lane_cycles = 0;

  function automatic logic [63:0] expected_grant(logic [127:0] request);
    logic [15:0] port = (request[1:0] == RELEASE) ? request[127:112] : 16'd0;
    return {port, request[47:40], request[39:32], request[31:16], 13'd0, REJECTED};
  endfunction

  function automatic string grant_text(logic [63:0] grant);
    return $sformatf("status %0d tag %h index %h protocol %h port %0d", grant[2:0], grant[31:16], grant[39:32],
                     grant[47:40], grant[63:48]);
  endfunction

  function automatic string opcode_text(logic [1:0] opcode);
    case (opcode)
      ALLOCATE: return "allocation";
      RELEASE:  return "release";
      default:  return $sformatf("opcode %0d", opcode);
    endcase
  endfunction

  task automatic check_grant(int lane, logic [63:0] grant);
    logic [127:0] request;
    logic [63:0]  expected;
    grants_seen[lane]++;
    if ($isunknown(grant)) begin
      fail($sformatf("lane %0d grant %0d has unknown bits (%b)", lane, grants_seen[lane], grant));
      return;
    end
    if (pending[lane].size() == 0) begin
      fail($sformatf("lane %0d grant without a request: %s", lane, grant_text(grant)));
      return;
    end
    request = pending[lane].pop_front();
    expected = expected_grant(request);
    if (grant !== expected) begin
      fail($sformatf("lane %0d grant %0d, %s of port %0d: got %s, expected %s", lane, grants_seen[lane],
                     opcode_text(request[1:0]), request[127:112], grant_text(grant), grant_text(expected)));
    end
    case (request[1:0])
      RELEASE:  rejected_releases++;
      ALLOCATE: rejected_allocations++;
      default:  rejected_reserved++;
    endcase
  endtask

  // Transfers at the rising edge, with the inputs driven on the falling one.
  always @(posedge clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      if (rst_n && $isunknown({req_ready[lane], gnt_valid[lane]})) begin
        fail($sformatf("lane %0d req_ready or gnt_valid unknown", lane));
      end
      if (req_valid[lane] && req_ready[lane] === 1'b1) begin
        pending[lane].push_back(req_data[lane]);
        requests_taken[lane]++;
        request_taken[lane] <= 1'b1;
        if (traffic == FEATURED && req_data[lane][127:112] == featured_port(lane)) featured_releases++;
      end else if (req_valid[lane]) begin
        idle_lane_cycles++;
      end
      if (gnt_valid[lane] === 1'b1 && gnt_ready[lane]) check_grant(lane, gnt_data[lane]);
    end
  end

  // ==========================================================================
  // Register ring
  // ==========================================================================
  // Frames leave on the falling ring edge. The returned frame is gathered
  // on the rising edge, from the first frame symbol after an idle one.
  logic [7:0] returned [FRAME_SYMBOLS];
  int         returned_count = 0;
  int         frames_returned = 0;
  logic       frame_out_last = 1'b0;

  always @(posedge ring_clk) begin
    if (ring_out_frame === 1'b1) begin
      if (frame_out_last !== 1'b1) returned_count = 0;
      if (returned_count < FRAME_SYMBOLS) returned[returned_count] = ring_out_data;
      returned_count++;
    end else if (frame_out_last === 1'b1) begin
      frames_returned++;
    end
    frame_out_last = ring_out_frame;
  end

  task automatic ring_symbol(logic frame, logic [7:0] data);
    @(negedge ring_clk);
    ring_in_frame = frame;
    ring_in_data = data;
  endtask

  // The featured write's window runs from symbol 5 until its answer is
  // back. Lane 0 must take a featured release at every edge of it.
  bit window_open = 1'b0;
  int window_cycles = 0;
  int window_releases = 0;

  always @(posedge clk) begin
    if (window_open) begin
      window_cycles++;
      if (req_valid[0] && req_ready[0] === 1'b1 && req_data[0][127:112] == featured_port(0)) window_releases++;
    end
  end

  task automatic ring_access(string name, logic write, logic [7:0] address, logic [31:0] data,
                             output logic [7:0] status, output logic [31:0] read_data, input bit featured = 0);
    logic [7:0] symbol [FRAME_SYMBOLS];
    int         frames_before = frames_returned;
    foreach (symbol[index]) symbol[index] = 8'h00;
    symbol[0] = {slice_id, write, 3'b000};
    symbol[1] = address;
    if (write) {symbol[5], symbol[4], symbol[3], symbol[2]} = data;

    foreach (symbol[index]) begin
      ring_symbol(1'b1, symbol[index]);
      if (featured && index == 5) window_open = 1'b1;
    end
    ring_symbol(1'b0, 8'h00);

    for (int cycle = 0; cycle < ANSWER_LIMIT && frames_returned == frames_before; cycle++) ring_symbol(1'b0, 8'h00);
    window_open = 1'b0;
    status = 8'h00;
    read_data = '0;
    if (frames_returned == frames_before) begin
      fail($sformatf("ring %s: no frame back within %0d ring cycles", name, ANSWER_LIMIT));
      return;
    end
    if (returned_count != FRAME_SYMBOLS) begin
      fail($sformatf("ring %s: %0d symbols back, not %0d", name, returned_count, FRAME_SYMBOLS));
      return;
    end
    for (int index = 0; index < 14; index++) begin
      if (returned[index] !== symbol[index]) begin
        fail($sformatf("ring %s: symbol %0d back as %h, sent %h", name, index, returned[index], symbol[index]));
      end
    end
    status = returned[14];
    read_data = {returned[18], returned[17], returned[16], returned[15]};
  endtask

  task automatic ring_write(string name, logic [7:0] address, logic [31:0] data, output bit done,
                            input bit featured = 0);
    logic [7:0]  status;
    logic [31:0] read_data;
    ring_access(name, 1'b1, address, data, status, read_data, featured);
    done = (status === DONE);
    if (!done) fail($sformatf("ring write of %s = %0d answered %h, expected %h", name, data, status, DONE));
  endtask

  task automatic ring_read(string name, logic [7:0] address, output logic [31:0] value,
                           input logic [7:0] expected_status = DONE);
    logic [7:0] status;
    ring_access(name, 1'b0, address, '0, status, value);
    if (status !== expected_status) begin
      fail($sformatf("ring read of %s answered %h, expected %h", name, status, expected_status));
      value = 'x;
    end
  endtask

  task automatic ring_expect(string name, logic [7:0] address, logic [31:0] expected,
                             input logic [7:0] expected_status = DONE);
    logic [31:0] value;
    ring_read(name, address, value, expected_status);
    if (value !== expected && !$isunknown(value)) fail($sformatf("%s reads %0d, expected %0d", name, value, expected));
  endtask

  // ==========================================================================
  // Port range writes
  // ==========================================================================
  // Each write leaves the pair legal for an enable (at least one block,
  // base plus blocks at most 4,096) and changes the register. A write has
  // landed when it is answered done and read back.
  int  port_base = 64;
  int  port_blocks = 4032;
  int  base_writes = 0;
  int  base_landed = 0;
  int  blocks_writes = 0;
  int  blocks_landed = 0;
  bit  range_writes_on = 1'b0;
  bit  featured_done = 1'b0;

  task automatic write_range(logic [7:0] address, int value, bit featured = 0);
    bit          done;
    logic [31:0] read_back;
    string       name = (address == PORT_BASE) ? "PORT_BASE" : "PORT_BLOCKS";
    ring_write(name, address, value, done, featured);
    ring_read(name, address, read_back);
    if (address == PORT_BASE) begin
      port_base = value;
      base_writes++;
    end else begin
      port_blocks = value;
      blocks_writes++;
    end
    if (!done || read_back !== value) begin
      fail($sformatf("%s written %0d, reads %0d", name, value, read_back));
    end else if (address == PORT_BASE) begin
      base_landed++;
    end else begin
      blocks_landed++;
    end
  endtask

  function automatic int other_value(int low, int high, int current);
    int value;
    if (low == high) return low;
    do value = $urandom_range(high, low); while (value == current);
    return value;
  endfunction

  task automatic range_writes();
    // Blocks legal at both bases, which put the featured port in range
    // after the write only.
    write_range(PORT_BLOCKS, $urandom_range(4096 - FEATURED_BASE_TO, FEATURED_PORT / 16 - FEATURED_BASE_TO + 1));
    ring_expect("PORT_BASE before the featured write", PORT_BASE, FEATURED_BASE_FROM);

    traffic = FEATURED;
    repeat (20) @(negedge clk);
    write_range(PORT_BASE, FEATURED_BASE_TO, 1);
    repeat (20) @(negedge clk);
    traffic = RELEASES;
    featured_done = 1'b1;

    while (range_writes_on) begin
      if (port_blocks < 4096 && $urandom_range(1)) write_range(PORT_BASE, other_value(0, 4096 - port_blocks, port_base));
      else write_range(PORT_BLOCKS, other_value(1, 4096 - port_base, port_blocks));
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  task automatic core_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic drain_grants();
    int cycle;
    for (cycle = 0; cycle < DRAIN_LIMIT && (pending[0].size() || pending[1].size()); cycle++) @(negedge clk);
    if (pending[0].size() || pending[1].size()) begin
      fail($sformatf("%0d and %0d requests without a grant %0d cycles after traffic stopped",
                     pending[0].size(), pending[1].size(), DRAIN_LIMIT));
    end
  endtask

  initial begin : main_sequence
    bit done;
    int cycle;
    int total;

    // resets
    fork
      begin
        core_cycles(CORE_RESET_CYCLES);
        rst_n = 1'b1;
      end
      begin
        repeat (RING_RESET_CYCLES) @(negedge ring_clk);
        ring_rst_n = 1'b1;
      end
    join
    repeat (4) ring_symbol(1'b0, 8'h00);

    // lanes open after the clear
    for (cycle = 0; cycle < CLEAR_LIMIT && !(req_ready[0] === 1'b1 && req_ready[1] === 1'b1); cycle++) @(negedge clk);
    if (!(req_ready[0] === 1'b1 && req_ready[1] === 1'b1)) begin
      fail($sformatf("req_ready not high on both lanes within %0d cycles of reset", CLEAR_LIMIT));
      finish_run();
    end

    // disable
    ring_expect("CTRL after the clear", CTRL, 32'h5);
    ring_write("CTRL", CTRL, 32'h0, done);
    ring_expect("CTRL disabled", CTRL, 32'h4);

    // releases across range writes, then allocations
    range_writes_on = 1'b1;
    traffic = RELEASES;
    fork
      range_writes();
      begin
        core_cycles(RELEASE_CYCLES);
        wait (featured_done);
        traffic = ALLOCATIONS;
        core_cycles(ALLOCATE_CYCLES);
        traffic = QUIET;
        range_writes_on = 1'b0;
      end
    join
    drain_grants();

    // featured write saw lane 0 releases at every edge
    if (window_cycles == 0 || window_releases != window_cycles) begin
      fail($sformatf("featured PORT_BASE write: %0d lane 0 releases of port %0d in %0d cycles of its access",
                     window_releases, FEATURED_PORT, window_cycles));
    end

    // counters and registers after the traffic
    total = rejected_releases + rejected_allocations + rejected_reserved;
    ring_expect("REJECTS", REJECTS, total);
    foreach (COUNTER_NAMES[index]) ring_expect(COUNTER_NAMES[index], 8'(GRANTS + index), 0);
    ring_expect("PORT_BASE", PORT_BASE, port_base);
    ring_expect("PORT_BLOCKS", PORT_BLOCKS, port_blocks);
    ring_expect("CTRL", CTRL, 32'h4);
    for (int bank = 0; bank < NUM_BANKS; bank++) ring_expect($sformatf("OCCUPANCY_%0d", bank), 8'(OCCUPANCY + bank), 0);
    ring_expect($sformatf("address %h, past the last bank", 8'(OCCUPANCY + NUM_BANKS)), 8'(OCCUPANCY + NUM_BANKS), 0,
                NO_SUCH_REGISTER);
    finish_run();
  end

  // ==========================================================================
  // End of run
  // ==========================================================================
  task automatic finish_run();
    $display("release_port: %0d banks, %0d and %0d requests taken on lanes 0 and 1, %0d lane cycles waiting",
             NUM_BANKS, requests_taken[0], requests_taken[1], idle_lane_cycles);
    $display("release_port: %0d rejected releases checked, %0d of them of the featured port", rejected_releases,
             featured_releases);
    $display("release_port: %0d rejected allocations and %0d reserved opcodes checked", rejected_allocations,
             rejected_reserved);
    $display("release_port: PORT_BASE writes %0d, seen to land %0d; PORT_BLOCKS writes %0d, seen to land %0d",
             base_writes, base_landed, blocks_writes, blocks_landed);
    $display("release_port: featured write %0d -> %0d with %0d lane 0 releases of port %0d in its %0d cycles",
             FEATURED_BASE_FROM, FEATURED_BASE_TO, window_releases, FEATURED_PORT, window_cycles);
    if (errors == 0) begin
      $display("RELEASE PORT PASS");
      $finish;
    end else begin
      $display("RELEASE PORT FAIL: %s (%0d errors)", first_error, errors);
      $fatal(1, "release_port: %0d errors", errors);
    end
  endtask

  initial begin : watchdog
    $timeformat(-9, 3, " ns", 10);
    #(WATCHDOG_NS);
    fail($sformatf("run not finished within %0.0f ns", WATCHDOG_NS));
    finish_run();
  end

endmodule
