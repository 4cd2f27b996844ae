`timescale 1ns/1ps
// ----------------------------------------------------------------------------
// write_buffer_tb.sv  Bank write buffer against a reference model
// ----------------------------------------------------------------------------
module write_buffer_tb;

  // ==========================================================================
  // Settings
  // ==========================================================================
  localparam int  DEPTH             = 32;
  localparam int  COMMITS_IN_FLIGHT = 18;
  localparam int  KEY_BITS          = 13;
  localparam int  RESET_CYCLES      = 4;
  localparam int  POOL_SIZE         = 64;
  localparam int  RANDOM_BLOCKS     = 40;
  localparam int  BLOCK_CYCLES      = 100;
  localparam real CLK_HALF          = 0.5;
  localparam real WATCHDOG_NS       = 20000.0;

  // ==========================================================================
  // Write buffer
  // ==========================================================================
  logic                clk = 1'b0;
  logic                rst = 1'b1;
  logic                flush = 1'b0;
  logic [1:0]          arriving = 2'b00;
  logic [1:0]          insert_valid = 2'b00;
  logic [19:0]         insert_bucket = '0;
  logic [5:0]          insert_slot = '0;
  logic [31:0]         insert_entry = '0;
  logic [DEPTH-1:0]    remove = '0;

  wire  [DEPTH-1:0]    record_valid;
  wire  [DEPTH*10-1:0] record_bucket;
  wire  [DEPTH*3-1:0]  record_slot;
  wire  [DEPTH*16-1:0] record_entry;
  wire                 almost_full;
  wire                 idle;

  always #(CLK_HALF) clk = ~clk;

  pra_bank_write_buffer #(
    .DEPTH             (DEPTH),
    .COMMITS_IN_FLIGHT (COMMITS_IN_FLIGHT)
  ) dut (
    .clk           (clk),
    .rst           (rst),
    .flush         (flush),
    .scan_en       (1'b0),
    .arriving      (arriving),
    .insert_valid  (insert_valid),
    .insert_bucket (insert_bucket),
    .insert_slot   (insert_slot),
    .insert_entry  (insert_entry),
    .remove        (remove),
    .record_valid  (record_valid),
    .record_bucket (record_bucket),
    .record_slot   (record_slot),
    .record_entry  (record_entry),
    .almost_full   (almost_full),
    .idle          (idle)
  );

  // ==========================================================================
  // Reference model
  // ==========================================================================
  // One entry per key of bucket and slot. At an edge the removals apply
  // first, then lane 0's record and then lane 1's.
  logic [15:0] held [logic [KEY_BITS-1:0]];
  logic        expected_almost_full;
  logic        expected_idle;
  int          cycles = 0;

  function automatic logic [KEY_BITS-1:0] record_key(int position);
    return {record_bucket[10*position +: 10], record_slot[3*position +: 3]};
  endfunction

  function automatic logic [KEY_BITS-1:0] lane_key(int lane);
    return {insert_bucket[10*lane +: 10], insert_slot[3*lane +: 3]};
  endfunction

  function automatic string key_text(logic [KEY_BITS-1:0] key);
    return $sformatf("bucket %0d slot %0d", key[12:3], key[2:0]);
  endfunction

  task automatic update_model();
    int pending = $countones(arriving) + $countones(insert_valid);

    expected_almost_full = !rst && (held.num() + pending > DEPTH - COMMITS_IN_FLIGHT);
    expected_idle = rst || (held.num() == 0 && pending == 0);

    if (rst || flush) begin
      held.delete();
      return;
    end

    for (int position = 0; position < DEPTH; position++) begin
      if (remove[position]) held.delete(record_key(position));
    end
    for (int lane = 0; lane < 2; lane++) begin
      if (insert_valid[lane]) held[lane_key(lane)] = insert_entry[16*lane +: 16];
    end
  endtask

  // ==========================================================================
  // Check after each edge
  // ==========================================================================
  task automatic check();
    bit                  seen [logic [KEY_BITS-1:0]];
    logic [KEY_BITS-1:0] key;
    logic [15:0]         entry;
    int                  errors = 0;

    if ($isunknown(record_valid)) begin
      $display("WRITE BUFFER FAIL cycle %0d: record_valid is %b", cycles, record_valid);
      errors++;
    end

    for (int position = 0; position < DEPTH; position++) begin
      if (record_valid[position] !== 1'b1) continue;
      key = record_key(position);
      entry = record_entry[16*position +: 16];

      if ($isunknown({key, entry})) begin
        $display("WRITE BUFFER FAIL cycle %0d: position %0d holds unknown key %b entry %b",
                 cycles, position, key, entry);
        errors++;
      end else if (seen.exists(key)) begin
        $display("WRITE BUFFER FAIL cycle %0d: %s held twice, again at position %0d",
                 cycles, key_text(key), position);
        errors++;
      end else if (!held.exists(key)) begin
        $display("WRITE BUFFER FAIL cycle %0d: position %0d holds %s entry %h, not in the model",
                 cycles, position, key_text(key), entry);
        errors++;
      end else if (entry !== held[key]) begin
        $display("WRITE BUFFER FAIL cycle %0d: position %0d holds %s entry %h, expected %h",
                 cycles, position, key_text(key), entry, held[key]);
        errors++;
      end
      seen[key] = 1'b1;
    end

    foreach (held[missing]) begin
      if (!seen.exists(missing)) begin
        $display("WRITE BUFFER FAIL cycle %0d: %s entry %h missing", cycles, key_text(missing), held[missing]);
        errors++;
      end
    end

    if (almost_full !== expected_almost_full) begin
      $display("WRITE BUFFER FAIL cycle %0d: almost_full is %b, expected %b", cycles, almost_full, expected_almost_full);
      errors++;
    end
    if (idle !== expected_idle) begin
      $display("WRITE BUFFER FAIL cycle %0d: idle is %b, expected %b", cycles, idle, expected_idle);
      errors++;
    end

    if (errors > 0) $fatal(1, "write buffer: %0d mismatches at cycle %0d", errors, cycles);
  endtask

  // record at a chosen position
  task automatic expect_at(int position, logic [KEY_BITS-1:0] key);
    if (record_valid[position] !== 1'b1 || record_key(position) !== key) begin
      $display("WRITE BUFFER FAIL cycle %0d: position %0d holds %s valid %b, expected %s",
               cycles, position, key_text(record_key(position)), record_valid[position], key_text(key));
      $fatal(1, "write buffer: position %0d wrong at cycle %0d", position, cycles);
    end
  endtask

  // ==========================================================================
  // Stimulus helpers
  // ==========================================================================
  // Inputs change on the falling edge and are cleared after each cycle.
  task automatic cycle();
    update_model();
    @(posedge clk);
    @(negedge clk);
    cycles++;
    check();

    flush = 1'b0;
    arriving = 2'b00;
    insert_valid = 2'b00;
    remove = '0;
  endtask

  task automatic insert(int lane, logic [KEY_BITS-1:0] key, logic [15:0] entry);
    insert_valid[lane] = 1'b1;
    insert_bucket[10*lane +: 10] = key[12:3];
    insert_slot[3*lane +: 3] = key[2:0];
    insert_entry[16*lane +: 16] = entry;
  endtask

  task automatic flush_cycle();
    flush = 1'b1;
    cycle();
  endtask

  task automatic remove_some(int most);
    int positions [$];
    int index;

    for (int position = 0; position < DEPTH; position++) begin
      if (record_valid[position]) positions.push_back(position);
    end
    repeat ($urandom_range(most)) begin
      if (positions.size() == 0) break;
      index = $urandom_range(positions.size() - 1);
      remove[positions[index]] = 1'b1;
      positions.delete(index);
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  logic [KEY_BITS-1:0] key;
  logic [KEY_BITS-1:0] base_key;
  logic [KEY_BITS-1:0] pool [POOL_SIZE];
  int                  spare;
  int                  placing_lane;
  int                  insert_percent;

  initial begin : stimulus
    @(negedge clk);
    repeat (RESET_CYCLES) cycle();
    rst = 1'b0;
    cycle();

    // same key again, from each lane after each lane
    for (int first = 0; first < 2; first++) begin
      for (int second = 0; second < 2; second++) begin
        key = KEY_BITS'($urandom);
        insert(first, key, 16'($urandom));
        cycle();
        insert(second, key, 16'($urandom));
        cycle();
        flush_cycle();
      end
    end

    // keys one bit from a held key, at every position
    // Fillers take every position but the tested one and its mirror, the
    // spare. Lane 0 places the held record in the lower half and lane 1 in
    // the upper half, and the newcomer one bit away takes the spare. Filler
    // keys lie at least seven bits from every tested key.
    for (int position = 0; position < DEPTH; position++) begin
      spare = DEPTH - 1 - position;
      placing_lane = (position < spare) ? 0 : 1;
      base_key = KEY_BITS'($urandom);

      flush_cycle();
      for (int filler = 0; filler < DEPTH; filler += 2) begin
        insert(0, ~base_key ^ KEY_BITS'(filler), 16'($urandom));
        insert(1, ~base_key ^ KEY_BITS'(filler + 1), 16'($urandom));
        cycle();
      end
      remove[position] = 1'b1;
      remove[spare] = 1'b1;
      cycle();

      for (int lane = 0; lane < 2; lane++) begin
        for (int bit_index = 0; bit_index < KEY_BITS; bit_index++) begin
          for (int held_value = 0; held_value < 2; held_value++) begin
            key = base_key;
            key[bit_index] = held_value[0];
            insert(placing_lane, key, 16'($urandom));
            cycle();
            expect_at(position, key);

            insert(lane, key, 16'($urandom));
            cycle();
            expect_at(position, key);

            key[bit_index] = !held_value[0];
            insert(lane, key, 16'($urandom));
            cycle();
            expect_at(spare, key);

            remove[position] = 1'b1;
            remove[spare] = 1'b1;
            cycle();
          end
        end
      end
    end
    flush_cycle();

    // lanes one bit apart in one cycle
    for (int bit_index = 0; bit_index < KEY_BITS; bit_index++) begin
      for (int lane_0_value = 0; lane_0_value < 2; lane_0_value++) begin
        key = KEY_BITS'($urandom);
        key[bit_index] = lane_0_value[0];
        insert(0, key, 16'($urandom));
        key[bit_index] = !lane_0_value[0];
        insert(1, key, 16'($urandom));
        cycle();
        flush_cycle();
      end
    end

    // both lanes on one key, new and held
    repeat (4) begin
      key = KEY_BITS'($urandom);
      insert(0, key, 16'($urandom));
      insert(1, key, 16'($urandom));
      cycle();
      insert(0, key, 16'($urandom));
      insert(1, key, 16'($urandom));
      cycle();
      flush_cycle();
    end

    // random traffic with drain removals and flushes
    // Half the pool lies one bit from the other half, and blocks alternate
    // between filling and draining. A lane inserts only while two positions
    // are free, because with one free position both lanes would allocate it.
    for (int index = 0; index < POOL_SIZE / 2; index++) begin
      pool[index] = KEY_BITS'($urandom);
      pool[index + POOL_SIZE / 2] = pool[index] ^ (KEY_BITS'(1) << $urandom_range(KEY_BITS - 1));
    end

    for (int block = 0; block < RANDOM_BLOCKS; block++) begin
      insert_percent = block[0] ? 20 : 70;
      repeat (BLOCK_CYCLES) begin
        arriving = 2'($urandom);
        for (int lane = 0; lane < 2; lane++) begin
          if (held.num() + 2 <= DEPTH && $urandom_range(99) < insert_percent) begin
            insert(lane, pool[$urandom_range(POOL_SIZE - 1)], 16'($urandom));
          end
        end
        remove_some(2);
        if ($urandom_range(299) == 0) flush = 1'b1;
        cycle();
      end
    end

    $display("WRITE BUFFER PASS, %0d cycles checked", cycles);
    $finish;
  end

  // ==========================================================================
  // Watchdog
  // ==========================================================================
  initial begin : watchdog
    #(WATCHDOG_NS);
    $display("WRITE BUFFER FAIL: not finished within %0.0f ns", WATCHDOG_NS);
    $fatal(1, "write buffer: watchdog");
  end

endmodule
