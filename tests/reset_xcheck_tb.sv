`timescale 1ns/1ps
// ----------------------------------------------------------------------------
// reset_xcheck_tb.sv  Unknown control outputs after reset, top and bank
// ----------------------------------------------------------------------------
module reset_xcheck_tb;

  // ==========================================================================
  // Settings
  // ==========================================================================
  localparam int  CORE_RESET_CYCLES = 32;
  localparam int  RING_RESET_CYCLES = 8;
  localparam int  BANK_RESET_CYCLES = 32;
  localparam int  SETTLE_CYCLES     = 4;
  localparam int  CLEAR_LIMIT       = 400;
  localparam int  ANSWER_LIMIT      = 60;
  localparam real CLK_HALF          = 0.53333;
  localparam real RING_HALF         = 2.5;
  localparam real SCAN_HALF         = 5.0;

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
  logic         req0_valid = 1'b0;
  logic         req1_valid = 1'b0;
  logic [127:0] req0_data = '0;
  logic [127:0] req1_data = '0;
  logic         gnt0_ready = 1'b1;
  logic         gnt1_ready = 1'b1;
  logic [7:0]   ring_in_data = 8'h00;
  logic         ring_in_frame = 1'b0;
  logic [3:0]   slice_id = 4'h5;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [5:0]   scan_in = 6'd0;

  wire          req0_ready;
  wire          req1_ready;
  wire          gnt0_valid;
  wire          gnt1_valid;
  wire  [63:0]  gnt0_data;
  wire  [63:0]  gnt1_data;
  wire  [7:0]   ring_out_data;
  wire          ring_out_frame;
  wire  [5:0]   scan_out;

  `ifdef SLICE_TOP `SLICE_TOP `else pra_top `endif dut (  // a derivative names its top with +define+SLICE_TOP=NAME
    .clk            (clk),
    .rst_n          (rst_n),
    .req0_valid     (req0_valid),
    .req0_ready     (req0_ready),
    .req0_data      (req0_data),
    .req1_valid     (req1_valid),
    .req1_ready     (req1_ready),
    .req1_data      (req1_data),
    .gnt0_valid     (gnt0_valid),
    .gnt0_ready     (gnt0_ready),
    .gnt0_data      (gnt0_data),
    .gnt1_valid     (gnt1_valid),
    .gnt1_ready     (gnt1_ready),
    .gnt1_data      (gnt1_data),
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
  // Bank partition on its own reset
  // ==========================================================================
  logic        bank_rst = 1'b1;
  logic        bank_clear_start = 1'b0;
  logic [1:0]  bank_probe_valid = 2'b00;
  logic [9:0]  bank_probe_bucket [2] = '{default: '0};
  logic [14:0] bank_probe_fp [2] = '{default: '0};
  logic [2:0]  bank_probe_tag [2] = '{default: '0};
  logic [1:0]  bank_commit_valid = 2'b00;
  logic [1:0]  bank_commit_op = 2'b00;
  logic [2:0]  bank_commit_tag [2] = '{default: '0};
  logic [2:0]  bank_commit_slot [2] = '{default: '0};
  logic [3:0]  bank_scan_in = 4'd0;

  wire  [1:0]  bank_result_valid;
  wire  [1:0]  bank_result_claimed;
  wire  [2:0]  bank_result_claim_slot [2];
  wire  [1:0]  bank_result_free;
  wire  [2:0]  bank_result_free_slot [2];
  wire         bank_almost_full;
  wire         bank_idle;
  wire         bank_clear_busy;
  wire  [3:0]  bank_scan_out;

  pra_bank bank (
    .clk                 (clk),
    .rst                 (bank_rst),
    .clear_start         (bank_clear_start),
    .clear_busy          (bank_clear_busy),
    .probe_valid_0       (bank_probe_valid[0]),
    .probe_bucket_0      (bank_probe_bucket[0]),
    .probe_fp_0          (bank_probe_fp[0]),
    .probe_tag_0         (bank_probe_tag[0]),
    .probe_valid_1       (bank_probe_valid[1]),
    .probe_bucket_1      (bank_probe_bucket[1]),
    .probe_fp_1          (bank_probe_fp[1]),
    .probe_tag_1         (bank_probe_tag[1]),
    .commit_valid_0      (bank_commit_valid[0]),
    .commit_op_0         (bank_commit_op[0]),
    .commit_tag_0        (bank_commit_tag[0]),
    .commit_slot_0       (bank_commit_slot[0]),
    .commit_valid_1      (bank_commit_valid[1]),
    .commit_op_1         (bank_commit_op[1]),
    .commit_tag_1        (bank_commit_tag[1]),
    .commit_slot_1       (bank_commit_slot[1]),
    .result_valid_0      (bank_result_valid[0]),
    .result_claimed_0    (bank_result_claimed[0]),
    .result_claim_slot_0 (bank_result_claim_slot[0]),
    .result_free_0       (bank_result_free[0]),
    .result_free_slot_0  (bank_result_free_slot[0]),
    .result_valid_1      (bank_result_valid[1]),
    .result_claimed_1    (bank_result_claimed[1]),
    .result_claim_slot_1 (bank_result_claim_slot[1]),
    .result_free_1       (bank_result_free[1]),
    .result_free_slot_1  (bank_result_free_slot[1]),
    .almost_full         (bank_almost_full),
    .idle                (bank_idle),
    .scan_en             (1'b0),
    .test_mode           (1'b0),
    .scan_in             (bank_scan_in),
    .scan_out            (bank_scan_out)
  );

  // ==========================================================================
  // Unknown-value monitors
  // ==========================================================================
  // Outputs leave registers, so they are sampled on the falling edge of
  // their clock, away from the edge that changes them. Sampling starts
  // SETTLE_CYCLES into each reset, once the reset synchroniser and the
  // output registers have taken it. While a reset input is still low, its
  // ports must also offer no transfer.
  int errors = 0;
  int core_samples = 0;
  int ring_samples = 0;
  int bank_samples = 0;
  bit core_checked = 1'b0;
  bit ring_checked = 1'b0;
  bit bank_checked = 1'b0;

  // Each fault is reported at its first sample and counted afterwards.
  int fault_count [string];

  function automatic void report(string name, string message);
    errors++;
    if (!fault_count.exists(name)) begin
      fault_count[name] = 0;
      $error("reset_xcheck: %s %s at %0t", name, message, $realtime);
    end
    fault_count[name]++;
  endfunction

  function automatic void known(string name, logic [63:0] value, int width);
    logic [63:0] mask = (width == 64) ? '1 : (64'd1 << width) - 64'd1;
    string       text = "";
    if (!$isunknown(value & mask)) return;
    for (int bit_index = width - 1; bit_index >= 0; bit_index--) text = {text, $sformatf("%b", value[bit_index])};
    report(name, {"is ", text});
  endfunction

  always @(negedge clk) begin
    if (core_checked) begin
      core_samples++;
      known("req0_ready", req0_ready, 1);
      known("req1_ready", req1_ready, 1);
      known("gnt0_valid", gnt0_valid, 1);
      known("gnt1_valid", gnt1_valid, 1);
      known("scan_out", scan_out, 6);
      if (gnt0_valid === 1'b1) known("gnt0_data", gnt0_data, 64);
      if (gnt1_valid === 1'b1) known("gnt1_data", gnt1_data, 64);
      if (rst_n === 1'b0 && {req0_ready, req1_ready, gnt0_valid, gnt1_valid} !== 4'b0000) begin
        report("req_ready, gnt_valid", $sformatf("are %b in core reset", {req0_ready, req1_ready, gnt0_valid, gnt1_valid}));
      end
    end
  end

  always @(negedge ring_clk) begin
    if (ring_checked) begin
      ring_samples++;
      known("ring_out_frame", ring_out_frame, 1);
      if (ring_out_frame === 1'b1) known("ring_out_data", ring_out_data, 8);
      if (ring_rst_n === 1'b0 && {ring_out_frame, ring_out_data} !== 9'd0) begin
        report("ring_out_frame, ring_out_data", $sformatf("are %b in ring reset", {ring_out_frame, ring_out_data}));
      end
    end
  end

  always @(negedge clk) begin
    if (bank_checked) begin
      bank_samples++;
      known("bank result_valid", bank_result_valid, 2);
      known("bank almost_full", bank_almost_full, 1);
      known("bank idle", bank_idle, 1);
      known("bank clear_busy", bank_clear_busy, 1);
      for (int lane = 0; lane < 2; lane++) begin
        if (bank_result_valid[lane] === 1'b1) begin
          known($sformatf("bank lane %0d result", lane),
                {bank_result_claimed[lane], bank_result_claim_slot[lane], bank_result_free[lane], bank_result_free_slot[lane]}, 8);
        end
      end
    end
  end

  // ==========================================================================
  // Stimulus helpers
  // ==========================================================================
  task automatic core_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic ring_symbol(logic frame, logic [7:0] data);
    @(negedge ring_clk);
    ring_in_frame = frame;
    ring_in_data = data;
  endtask

  // Waits on the falling edge for a condition, and fails after a limit.
  task automatic wait_core(string what, int limit, ref logic condition);
    int cycle;
    for (cycle = 0; cycle < limit && condition !== 1'b1; cycle++) @(negedge clk);
    if (condition !== 1'b1) report(what, $sformatf("not seen within %0d clk cycles", limit));
  endtask

  // ==========================================================================
  // Slice top sequence
  // ==========================================================================
  logic slice_ready;
  logic both_granted;
  logic grant_seen [2] = '{1'b0, 1'b0};
  bit   top_done = 1'b0;
  bit   ring_done = 1'b0;
  bit   bank_done = 1'b0;

  assign slice_ready = req0_ready & req1_ready;
  assign both_granted = grant_seen[0] & grant_seen[1];

  always @(posedge clk) begin
    if (gnt0_valid === 1'b1) grant_seen[0] <= 1'b1;
    if (gnt1_valid === 1'b1) grant_seen[1] <= 1'b1;
  end

  initial begin : core_sequence
    core_cycles(SETTLE_CYCLES);
    core_checked = 1'b1;
    core_cycles(CORE_RESET_CYCLES - SETTLE_CYCLES);
    rst_n = 1'b1;

    wait_core("req0_ready and req1_ready after the clear", CLEAR_LIMIT, slice_ready);

    // one allocation a lane, tag and destination apart
    req0_data = {16'h0000, 16'h1111, 16'h0050, 32'h0a000001, 8'h06, 8'h00, 16'h00a0, 14'd0, 2'd0};
    req1_data = {16'h0000, 16'h2222, 16'h01bb, 32'h0a000002, 8'h11, 8'h01, 16'h00a1, 14'd0, 2'd0};
    req0_valid = 1'b1;
    req1_valid = 1'b1;
    core_cycles(1);
    req0_valid = 1'b0;
    req1_valid = 1'b0;
    req0_data = '0;
    req1_data = '0;

    wait_core("a grant on each lane", ANSWER_LIMIT, both_granted);
    core_cycles(20);
    top_done = 1'b1;
  end

  // ==========================================================================
  // Register ring sequence
  // ==========================================================================
  // A read of CTRL, addressed to this slice, after the ring reset and once
  // the core has left its reset.
  logic [7:0] frame_symbol [19];
  int         frames_out = 0;
  logic       frame_out_last = 1'b0;

  always @(posedge ring_clk) begin
    if (ring_out_frame === 1'b0 && frame_out_last === 1'b1) frames_out++;
    frame_out_last <= ring_out_frame;
  end

  initial begin : ring_sequence
    repeat (SETTLE_CYCLES) @(negedge ring_clk);
    ring_checked = 1'b1;
    repeat (RING_RESET_CYCLES - SETTLE_CYCLES) @(negedge ring_clk);
    ring_rst_n = 1'b1;

    wait (rst_n === 1'b1);
    repeat (8) ring_symbol(1'b0, 8'h00);

    foreach (frame_symbol[index]) frame_symbol[index] = 8'h00;
    frame_symbol[0] = {slice_id, 1'b0, 3'b000};
    foreach (frame_symbol[index]) ring_symbol(1'b1, frame_symbol[index]);
    ring_symbol(1'b0, 8'h00);

    repeat (ANSWER_LIMIT) begin
      if (frames_out > 0) break;
      ring_symbol(1'b0, 8'h00);
    end
    if (frames_out == 0) report("ring frame", "not seen back");
    ring_done = 1'b1;
  end

  // ==========================================================================
  // Bank sequence
  // ==========================================================================
  logic bank_cleared;
  logic bank_answer_seen = 1'b0;

  assign bank_cleared = ~bank_clear_busy;

  always @(posedge clk) begin
    if (bank_result_valid === 2'b11) bank_answer_seen <= 1'b1;
  end

  initial begin : bank_sequence
    core_cycles(SETTLE_CYCLES);
    bank_checked = 1'b1;
    core_cycles(BANK_RESET_CYCLES - SETTLE_CYCLES);
    bank_rst = 1'b0;

    core_cycles(4);
    wait_core("the bank clear to end", CLEAR_LIMIT, bank_cleared);

    // first and last rows, which the clear writes at its two ends
    bank_probe_bucket[0] = {2'd0, 8'h00};
    bank_probe_bucket[1] = {2'd3, 8'hff};
    bank_probe_fp[0] = 15'h1234;
    bank_probe_fp[1] = 15'h4321;
    bank_probe_tag[0] = 3'd1;
    bank_probe_tag[1] = 3'd1;
    bank_probe_valid = 2'b11;
    core_cycles(1);
    bank_probe_valid = 2'b00;

    wait_core("bank results on both lanes", ANSWER_LIMIT, bank_answer_seen);
    core_cycles(20);
    bank_done = 1'b1;
  end

  // ==========================================================================
  // End of run
  // ==========================================================================
  initial begin : finish
    $timeformat(-9, 3, " ns", 10);
    fork
      wait (top_done && ring_done && bank_done);
      begin
        #5000;
        report("run", "not finished within 5000 ns");
      end
    join_any

    $display("reset_xcheck: %0d core, %0d ring and %0d bank samples", core_samples, ring_samples, bank_samples);
    foreach (fault_count[name]) $display("reset_xcheck: %5d  %s", fault_count[name], name);
    if (errors == 0) $display("reset_xcheck: PASS");
    else $error("reset_xcheck: FAIL, %0d faults in %0d signals", errors, fault_count.num());
    $finish;
  end

endmodule
