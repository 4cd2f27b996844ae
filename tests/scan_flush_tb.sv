`timescale 1ns/1ps
// ----------------------------------------------------------------------------
// scan_flush_tb.sv  Shift patterns through every scan chain
// ----------------------------------------------------------------------------
module scan_flush_tb;

  // ==========================================================================
  // Settings
  // ==========================================================================
  parameter string DESIGN = "pra_bank";

  localparam int  MAX_CHAINS  = 6;
  localparam int  MARGIN      = 16;
  localparam int  ERROR_LIMIT = 8;
  localparam real SCAN_HALF   = 5.0;

  // ==========================================================================
  // Shift clock and scan pins
  // ==========================================================================
  logic                  shift_clk = 1'b0;
  logic [MAX_CHAINS-1:0] scan_in = '0;
  wire  [MAX_CHAINS-1:0] scan_out;

  always #(SCAN_HALF) shift_clk = ~shift_clk;

  // ==========================================================================
  // Netlist in shift mode
  // ==========================================================================
  // Functional inputs are held at 0. The bank takes the scan clock on clk,
  // because its clock mux is in the top.
  if (DESIGN != "pra_bank") begin : g_top
    `ifdef SLICE_TOP `SLICE_TOP `else pra_top `endif dut (  // a derivative names its top with +define+SLICE_TOP=NAME
      .clk            (1'b0),
      .rst_n          (1'b1),
      .req0_valid     (1'b0),
      .req0_ready     (),
      .req0_data      (128'd0),
      .req1_valid     (1'b0),
      .req1_ready     (),
      .req1_data      (128'd0),
      .gnt0_valid     (),
      .gnt0_ready     (1'b0),
      .gnt0_data      (),
      .gnt1_valid     (),
      .gnt1_ready     (1'b0),
      .gnt1_data      (),
      .ring_clk       (1'b0),
      .ring_rst_n     (1'b1),
      .ring_in_data   (8'd0),
      .ring_in_frame  (1'b0),
      .ring_out_data  (),
      .ring_out_frame (),
      .slice_id       (4'd0),
      .scan_clk       (shift_clk),
      .test_mode      (1'b1),
      .scan_en        (1'b1),
      .scan_in        (scan_in),
      .scan_out       (scan_out)
    );
  end else begin : g_bank
    pra_bank dut (
      .clk                 (shift_clk),
      .rst                 (1'b0),
      .clear_start         (1'b0),
      .clear_busy          (),
      .probe_valid_0       (1'b0),
      .probe_bucket_0      (10'd0),
      .probe_fp_0          (15'd0),
      .probe_tag_0         (3'd0),
      .probe_valid_1       (1'b0),
      .probe_bucket_1      (10'd0),
      .probe_fp_1          (15'd0),
      .probe_tag_1         (3'd0),
      .commit_valid_0      (1'b0),
      .commit_op_0         (1'b0),
      .commit_tag_0        (3'd0),
      .commit_slot_0       (3'd0),
      .commit_valid_1      (1'b0),
      .commit_op_1         (1'b0),
      .commit_tag_1        (3'd0),
      .commit_slot_1       (3'd0),
      .result_valid_0      (),
      .result_claimed_0    (),
      .result_claim_slot_0 (),
      .result_free_0       (),
      .result_free_slot_0  (),
      .result_valid_1      (),
      .result_claimed_1    (),
      .result_claim_slot_1 (),
      .result_free_1       (),
      .result_free_slot_1  (),
      .almost_full         (),
      .idle                (),
      .scan_en             (1'b1),
      .test_mode           (1'b1),
      .scan_in             (scan_in[3:0]),
      .scan_out            (scan_out[3:0])
    );
    assign scan_out[MAX_CHAINS-1:4] = '0;
  end

  // ==========================================================================
  // Chain lengths
  // ==========================================================================
  int chains;
  int length [MAX_CHAINS];
  int longest;
  int span;
  int total;

  task automatic read_lengths();
    if (!$value$plusargs("chains=%d", chains) || chains < 1 || chains > MAX_CHAINS) begin
      $fatal(1, "scan_flush: +chains=N (1 to %0d) is missing", MAX_CHAINS);
    end
    longest = 0;
    for (int chain = 0; chain < chains; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) || length[chain] < 1) begin
        $fatal(1, "scan_flush: +length%0d=N is missing", chain);
      end
      if (length[chain] > longest) longest = length[chain];
    end
  endtask

  // ==========================================================================
  // Patterns
  // ==========================================================================
  // Three segments, each longer than the longest chain: a single one, an
  // alternating pattern and a pseudo-random sequence. The one and the random
  // sequence differ from chain to chain, so that crossed chains show.
  bit stimulus [MAX_CHAINS][];
  int one_position [MAX_CHAINS];

  task automatic build_patterns();
    logic [15:0] lfsr;

    span = longest + MARGIN;
    total = 3 * span;
    for (int chain = 0; chain < chains; chain++) begin
      stimulus[chain] = new[total];
      one_position[chain] = MARGIN / 2 + chain;
      lfsr = 16'hace1 ^ (16'h1021 * (chain + 1));
      for (int cycle = 0; cycle < total; cycle++) begin
        case (cycle / span)
          0: stimulus[chain][cycle] = (cycle == one_position[chain]);
          1: stimulus[chain][cycle] = cycle[0];
          default: begin
            stimulus[chain][cycle] = lfsr[0];
            lfsr = {lfsr[0] ^ lfsr[2] ^ lfsr[3] ^ lfsr[5], lfsr[15:1]};
          end
        endcase
      end
    end
  endtask

  // ==========================================================================
  // Shift and compare
  // ==========================================================================
  // Each SDFH stage inverts, so a chain of odd length returns the pattern
  // inverted. After the edge that takes pattern bit c, the chain's output
  // shows bit c - length + 1.
  int errors = 0;
  int mismatches [MAX_CHAINS];
  int compared [MAX_CHAINS];
  int first_seen [MAX_CHAINS];
  logic previous [MAX_CHAINS];

  function automatic bit expected_bit(int chain, int cycle);
    int source = cycle - length[chain] + 1;
    return (source < total ? stimulus[chain][source] : 1'b0) ^ length[chain][0];
  endfunction

  task automatic compare(int cycle);
    for (int chain = 0; chain < chains; chain++) begin
      logic observed = scan_out[chain];

      // the single one is the first change once the chain is known
      if (first_seen[chain] < 0 && cycle < span && !$isunknown({observed, previous[chain]})
          && observed != previous[chain]) begin
        first_seen[chain] = cycle - one_position[chain] + 1;
      end
      previous[chain] = observed;

      if (cycle - length[chain] + 1 < 0) continue;
      compared[chain]++;
      if (observed !== expected_bit(chain, cycle)) begin
        mismatches[chain]++;
        if (mismatches[chain] <= ERROR_LIMIT) begin
          $error("scan_flush: chain %0d after shift %0d shows %b, expected %b",
                 chain, cycle, observed, expected_bit(chain, cycle));
        end
      end
    end
  endtask

  initial begin : flush
    read_lengths();
    build_patterns();
    for (int chain = 0; chain < chains; chain++) begin
      mismatches[chain] = 0;
      compared[chain] = 0;
      first_seen[chain] = -1;
      previous[chain] = 1'bx;
    end

    for (int cycle = 0; cycle <= total + longest; cycle++) begin
      @(negedge shift_clk);
      if (cycle > 0) compare(cycle - 1);
      for (int chain = 0; chain < chains; chain++) begin
        scan_in[chain] = (cycle < total) ? stimulus[chain][cycle] : 1'b0;
      end
    end

    // ---- summary -------------------------------------------------------------
    for (int chain = 0; chain < chains; chain++) begin
      string seen = (first_seen[chain] < 0) ? "never" : $sformatf("%4d", first_seen[chain]);
      $display("scan_flush: chain %0d  length %4d  single one out after %s shifts  %5d bits compared  %4d mismatches",
               chain, length[chain], seen, compared[chain], mismatches[chain]);
      if (mismatches[chain] > 0 || compared[chain] < total) errors++;
    end
    if (errors == 0) $display("scan_flush: PASS, %0d chains flushed", chains);
    else $error("scan_flush: FAIL, %0d of %0d chains do not flush", errors, chains);
    $finish;
  end

endmodule
