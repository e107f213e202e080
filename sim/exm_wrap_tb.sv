// ============================================================================
// exm_wrap_tb.sv : event counters across the wrap at 2^32
// ============================================================================

`timescale 1ps/1ps

module exm_wrap_tb;

  import exm_pkg::*;

  localparam int WAIT_LIMIT    = 2000;
  localparam int SEARCH_LIMIT  = 100000;
  localparam int COUNTERS      = 19;
  // The scanner moves on only after the merge of its last read, which takes
  // about 9 cycles at SCAN_IVL 1, so a full pass of the table is bounded by
  // 12 cycles a position
  localparam int SCAN_PASS     = BUCKETS * WAYS * 12;

  `include "exm_bench_registers.svh"

  // Counters in the order of the register map
  localparam int PROBES0    = 0;
  localparam int HITS0      = 5;
  localparam int INSERTS    = 10;
  localparam int INS_FULL   = 11;
  localparam int REPLAYS    = 12;
  localparam int WAY_CORR   = 13;
  localparam int WAY_UNCORR = 14;
  localparam int RES_CORR   = 15;
  localparam int RES_UNCORR = 16;
  localparam int EXPIRED    = 17;
  localparam int CONSUMED   = 18;

  localparam logic [63:0] SEED         = 64'h9e3779b97f4a7c15;
  localparam logic [7:0]  ERROR_BUCKET = 8'hA5;

  // ==========================================================================
  // Design
  // ==========================================================================

  `include "exm_bench_ports.svh"

  // ==========================================================================
  // Clocks
  // ==========================================================================

  `include "exm_bench_clocks.svh"

  // ==========================================================================
  // Bucket hash, from the interface reference
  // ==========================================================================

  `include "exm_bench_hash.svh"

  // ==========================================================================
  // Ring driver
  // ==========================================================================

  `include "exm_bench_ring.svh"

  // ==========================================================================
  // Counters through the register ring
  // ==========================================================================

  function automatic logic [15:0] counter_address(input int index);
    if (index < HITS0)
      return 16'(16'h0080 + 2 * index);
    else if (index < INSERTS)
      return 16'(16'h0090 + 2 * (index - HITS0));
    else
      return 16'(16'h00A0 + 2 * (index - INSERTS));
  endfunction

  function automatic string counter_name(input int index);
    case (index)
      HITS0, HITS0 + 1, HITS0 + 2, HITS0 + 3, HITS0 + 4:
        return $sformatf("HITS%0d", index - HITS0);
      INSERTS:    return "INSERTS";
      INS_FULL:   return "INS_FULL";
      REPLAYS:    return "REPLAYS";
      WAY_CORR:   return "WAY_CORR";
      WAY_UNCORR: return "WAY_UNCORR";
      RES_CORR:   return "RES_CORR";
      RES_UNCORR: return "RES_UNCORR";
      EXPIRED:    return "EXPIRED";
      CONSUMED:   return "CONSUMED";
      default:    return $sformatf("PROBES%0d", index);
    endcase
  endfunction

  // The low word copies the high word into the holding register, which the
  // odd address then returns
  task automatic counter_read(input int index, output logic [31:0] value);
    logic [15:0] low;
    logic [15:0] high;
    reg_read(counter_address(index), low);
    reg_read(counter_address(index) + 16'd1, high);
    value = {high, low};
  endtask

  // The preload is a deposit into the counter register of the counter unit,
  // made by hierarchical reference while no event is waiting in the event
  // register before the adders. It is not a port action. Every later step
  // is driven at the ports, and the counter is read through the ring.
  logic [31:0] preload      [COUNTERS];
  logic [31:0] read_preload [COUNTERS];
  logic [31:0] read_after   [COUNTERS];
  logic [31:0] expected     [COUNTERS];
  int          event_count  [COUNTERS];
  bit          judged       [COUNTERS];

  task automatic preload_counter(input int index, input logic [31:0] value);
    logic [31:0] value_read;
    @(negedge clk);
    if (dut.u_counters.increment[index] != '0)
      fail($sformatf("bench: %s has an event waiting at its preload", counter_name(index)));
    dut.u_counters.counter_value[index] = value;
    preload[index] = value;
    counter_read(index, value_read);
    read_preload[index] = value_read;
    if (value_read !== value)
      fail($sformatf("%s reads %h after its preload to %h", counter_name(index), read_preload[index], value));
  endtask

  task automatic judge_counter(input int index, input int events);
    logic [31:0] value_read;
    expected[index] = preload[index] + 32'(events);
    event_count[index] = events;
    counter_read(index, value_read);
    read_after[index] = value_read;
    judged[index] = 1'b1;
    if (value_read !== expected[index])
      fail($sformatf("%s reads %h after %0d events from %h, expected %h", counter_name(index), read_after[index],
                     events, preload[index], expected[index]));
  endtask

  // ==========================================================================
  // Lookup and insert drivers
  // ==========================================================================

  `include "exm_bench_drivers.svh"

  task automatic expect_lookup(input logic [KEY_W-1:0] key, input logic hit, input logic [2:0] pattern,
                               input logic [31:0] result);
    logic        answer_hit;
    logic [2:0]  answer_pattern;
    logic [31:0] answer_result;
    lookup_one(key, answer_hit, answer_pattern, answer_result);
    if (answer_hit !== hit || (hit && (answer_pattern !== pattern || answer_result !== result)))
      fail($sformatf("lookup of %h: hit %b, pattern %0d, result %h, expected hit %b, pattern %0d, result %h", key,
                     answer_hit, answer_pattern, answer_result, hit, pattern, result));
  endtask

  task automatic insert(input logic [KEY_W-1:0] key, input logic [31:0] result, input logic [2:0] pattern,
                        input logic one_shot, input logic [7:0] lifetime, input logic expect_full);
    bit done;
    insert_entry(key, result, pattern, one_shot, lifetime, done);
    if (done && ins_full !== expect_full)
      fail($sformatf("insert of %h: ins_full %b, expected %b", key, ins_full, expect_full));
  endtask

  // ==========================================================================
  // Keys
  // ==========================================================================

  // Every bank takes the same seed, so a key has one bucket in all four
  // banks, and keys of one bucket are found by a short search
  int search_seed = 32'h3a9e_0001;

  function automatic logic [KEY_W-1:0] random_key();
    return {$random(search_seed), $random(search_seed), $random(search_seed), 8'(($random(search_seed)))};
  endfunction

  function automatic logic [KEY_W-1:0] key_in(input int first, input int last);
    logic [KEY_W-1:0] key;
    int               bucket;
    int               tries;
    tries = 0;
    do begin
      key = random_key();
      bucket = bucket_hash(SEED, 3'd0, key);
      tries++;
    end while ((bucket < first || bucket > last) && tries < SEARCH_LIMIT);
    if (tries >= SEARCH_LIMIT)
      fail($sformatf("bench: no key found for buckets %0d to %0d", first, last));
    return key;
  endfunction

  function automatic logic [KEY_W-1:0] key_outside(input int bucket);
    logic [KEY_W-1:0] key;
    do
      key = random_key();
    while (bucket_hash(SEED, 3'd0, key) == 8'(bucket));
    return key;
  endfunction

  // ==========================================================================
  // Steps
  // ==========================================================================

  // Three lookups of absent keys probe every pattern once each
  task automatic step_probes();
    reg_write(REG_PATTERN_EN, 16'h000F);
    for (int pattern = 0; pattern < PATTERNS; pattern++)
      preload_counter(PROBES0 + pattern, 32'hFFFF_FFFE);
    for (int lookup = 0; lookup < 3; lookup++)
      expect_lookup(key_outside(ERROR_BUCKET), 1'b0, 3'd0, 32'd0);
    for (int pattern = 0; pattern < PATTERNS; pattern++)
      judge_counter(PROBES0 + pattern, 3);
  endtask

  // One entry per pattern, each found twice. The masks are all ones, so a
  // key is stored as it is and misses every lower pattern.
  task automatic step_hits();
    logic [KEY_W-1:0] keys [PATTERNS];
    for (int pattern = 0; pattern < PATTERNS; pattern++) begin
      keys[pattern] = key_outside(ERROR_BUCKET);
      insert(keys[pattern], 32'hB000_0000 | 32'(pattern), 3'(pattern), 1'b0, 8'd200, 1'b0);
    end
    for (int pattern = 0; pattern < PATTERNS; pattern++)
      preload_counter(HITS0 + pattern, 32'hFFFF_FFFF);
    for (int pattern = 0; pattern < PATTERNS; pattern++)
      repeat (2)
        expect_lookup(keys[pattern], 1'b1, 3'(pattern), 32'hB000_0000 | 32'(pattern));
    for (int pattern = 0; pattern < PATTERNS; pattern++)
      judge_counter(HITS0 + pattern, 2);
  endtask

  // Inserts above pattern 4 are accepted and answered full
  task automatic step_inserts();
    preload_counter(INSERTS, 32'hFFFF_FFFE);
    preload_counter(INS_FULL, 32'hFFFF_FFFE);
    for (int insert_number = 0; insert_number < 3; insert_number++)
      insert(random_key(), 32'hC000_0000, 3'd5, 1'b0, 8'd200, 1'b1);
    judge_counter(INSERTS, 3);
    judge_counter(INS_FULL, 3);
  endtask

  // Two back-to-back lookups of a one-shot entry: the first hits and takes
  // the lock, so the second can only replay until the entry is gone. The
  // replays are also counted in PROBES0, which gives their number.
  task automatic step_replays();
    logic [KEY_W-1:0] keys [2];
    logic [31:0]      probes_before;
    logic [31:0]      probes_after;
    int               answered;
    int               hits;
    int               replays;
    reg_write(REG_PATTERN_EN, 16'h0000);
    for (int entry = 0; entry < 2; entry++) begin
      keys[entry] = key_outside(ERROR_BUCKET);
      insert(keys[entry], 32'hD000_0000 | 32'(entry), 3'd0, 1'b1, 8'd200, 1'b0);
    end
    preload_counter(REPLAYS, 32'hFFFF_FFFF);
    preload_counter(CONSUMED, 32'hFFFF_FFFF);
    counter_read(PROBES0, probes_before);
    hits = 0;
    for (int entry = 0; entry < 2; entry++) begin
      answered = responses;
      push_lookup(keys[entry]);
      push_lookup(keys[entry]);
      wait_responses(answered + 1);
      hits += int'(last_hit === 1'b1);
      wait_responses(answered + 2);
      hits += int'(last_hit === 1'b1);
    end
    if (hits !== 2)
      fail($sformatf("two pairs of lookups of one-shot entries gave %0d hits, expected 2", hits));
    counter_read(PROBES0, probes_after);
    replays = int'(probes_after - probes_before) - 4;
    if (replays < 1)
      fail($sformatf("%0d replays counted in PROBES0 for two back-to-back pairs", replays));
    judge_counter(REPLAYS, replays);
    judge_counter(CONSUMED, 2);
  endtask

  // Three entries of lifetime 1 in the first buckets, two age units, and
  // the scanner at SCAN_IVL 1 until they are gone
  task automatic step_expired();
    logic [31:0] value;
    reg_write(REG_AGE_UNIT, 16'h0001);
    for (int entry = 0; entry < 3; entry++)
      insert(key_in(0, 3), 32'hE000_0000 | 32'(entry), 3'd0, 1'b0, 8'd1, 1'b0);
    repeat (2) begin
      @(negedge clk);
      age_tick = 1'b1;
      @(negedge clk);
      age_tick = 1'b0;
      repeat (8) @(negedge clk);
    end
    preload_counter(EXPIRED, 32'hFFFF_FFFE);
    reg_write(REG_SCAN_LO, 16'h0001);
    for (int cycle = 0; cycle < SCAN_PASS; cycle += 400) begin
      repeat (400) @(negedge clk);
      counter_read(EXPIRED, value);
      if (value == 32'h0000_0001)
        break;
    end
    reg_write(REG_SCAN_LO, 16'h0000);
    repeat (40) @(negedge clk);
    judge_counter(EXPIRED, 3);
  endtask

  // Three ways of one bucket set, one per bank, hold a single error, so one
  // probe of that bucket adds 3 across the wrap
  task automatic step_way_errors();
    logic [KEY_W-1:0] keys [4];
    for (int entry = 0; entry < 4; entry++)
      keys[entry] = key_in(ERROR_BUCKET, ERROR_BUCKET);
    for (int entry = 0; entry < 3; entry++) begin
      reg_write(REG_ECC_WAY, 16'h0083);
      insert(keys[entry], 32'hF000_0000 | 32'(entry), 3'd0, 1'b0, 8'd200, 1'b0);
    end
    preload_counter(WAY_CORR, 32'hFFFF_FFFE);
    expect_lookup(keys[3], 1'b0, 3'd0, 32'd0);
    judge_counter(WAY_CORR, 3);
    expect_lookup(keys[0], 1'b1, 3'd0, 32'hF000_0000);
    judge_counter(WAY_CORR, 6);

    // A double error in one way
    reg_write(REG_ECC_WAY, 16'h8583);
    keys[0] = key_outside(ERROR_BUCKET);
    insert(keys[0], 32'hF100_0000, 3'd0, 1'b0, 8'd200, 1'b0);
    preload_counter(WAY_UNCORR, 32'hFFFF_FFFF);
    repeat (2)
      expect_lookup(keys[0], 1'b0, 3'd0, 32'd0);
    judge_counter(WAY_UNCORR, 2);
  endtask

  // A single and a double error in the result words of two entries
  task automatic step_result_errors();
    logic [KEY_W-1:0] key;
    reg_write(REG_ECC_RESULT, 16'h0043);
    key = key_outside(ERROR_BUCKET);
    insert(key, 32'hA500_0000, 3'd0, 1'b0, 8'd200, 1'b0);
    preload_counter(RES_CORR, 32'hFFFF_FFFF);
    repeat (2)
      expect_lookup(key, 1'b1, 3'd0, 32'hA500_0000);
    judge_counter(RES_CORR, 2);

    reg_write(REG_ECC_RESULT, 16'h4543);
    key = key_outside(ERROR_BUCKET);
    insert(key, 32'hA600_0000, 3'd0, 1'b0, 8'd200, 1'b0);
    preload_counter(RES_UNCORR, 32'hFFFF_FFFF);
    repeat (2)
      expect_lookup(key, 1'b0, 3'd0, 32'd0);
    judge_counter(RES_UNCORR, 2);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    release_resets();
    wait (lkp_req_ready === 1'b1 && ins_ready === 1'b1);

    // Scanner stopped, one seed in every bank, then a sweep to apply it
    reg_write(REG_SCAN_LO, 16'h0000);
    reg_write(REG_SCAN_HI, 16'h0000);
    for (int bank = 1; bank < BANKS; bank++)
      for (int word = 0; word < 4; word++)
        reg_write(16'(REG_SEED_BASE + 4 * bank + word), SEED[16*word +: 16]);
    reg_write(REG_CONTROL, 16'h0001);
    wait (lkp_req_ready === 1'b0);
    wait (lkp_req_ready === 1'b1 && ins_ready === 1'b1);

    foreach (judged[index])
      judged[index] = 1'b0;
    step_probes();
    step_hits();
    step_inserts();
    step_replays();
    step_expired();
    step_way_errors();
    step_result_errors();

    $display("");
    $display("%-11s %-8s %-10s %-10s %-7s %-10s %s", "counter", "address", "preload", "read back", "events", "after",
             "expected");
    for (int index = 0; index < COUNTERS; index++) begin
      if (!judged[index])
        fail($sformatf("bench: %s was not judged", counter_name(index)));
      else
        $display("%-11s %h     %h   %h   %-7d %h   %h", counter_name(index), counter_address(index), preload[index],
                 read_preload[index], event_count[index], read_after[index], expected[index]);
    end
    $display("");

    if (failures == 0) begin
      $display("SIM WRAP PASS: all %0d counters wrap at 2^32 and read back through the ring", COUNTERS);
      $finish;
    end else begin
      $display("SIM WRAP FAIL: %0d faults", failures);
      $fatal(1);
    end
  end

  // Watchdog
  initial begin
    #(64'd400_000 * CLK_PERIOD);
    $display("SIM WRAP FAIL: watchdog");
    $fatal(1);
  end

endmodule
