// ============================================================================
// exm_race_tb.sv : mask and seed writes against the sweep copy
// ============================================================================

`timescale 1ps/1ps

module exm_race_tb;

  import exm_pkg::*;

  localparam int     WAIT_LIMIT      = 2000;
  localparam int     DRAIN_LOOKUPS   = 16;
  localparam int     FILL_KEYS       = 4 * WAYS + 1;
  localparam int     SEARCH_LIMIT    = 200000;
  localparam int     NO_OFFSET       = 99;

  `include "exm_bench_registers.svh"

  localparam logic [7:0]  TARGET_BUCKET  = 8'h3C;
  localparam logic [63:0] SEED           = 64'h9e3779b97f4a7c15;
  localparam logic [15:0] MASK_OLD       = 16'hFFFF;
  localparam logic [15:0] MASK_NEW       = 16'hFFFE;
  localparam logic [15:0] SEED_OLD       = SEED[15:0];
  localparam logic [15:0] SEED_NEW       = SEED[15:0] ^ 16'h5A5A;

  // ==========================================================================
  // Design
  // ==========================================================================

  `include "exm_bench_ports.svh"

  // ==========================================================================
  // Clocks
  // ==========================================================================

  `include "exm_bench_clocks.svh"

  // ==========================================================================
  // Copy and write edges by hierarchical reference
  // ==========================================================================

  // The active masks and seeds load from the staged ones at the edge that
  // ends the cycle of clear_apply, and a ring write loads its register at
  // the edge that ends the cycle of the register block's write strobe. Both
  // are read only to place and confirm the race, never to judge it.
  longint copy_edge;
  longint write_edge;
  logic [15:0] watched_address = '1;

  always @(negedge clk) begin
    if (dut.clear_apply === 1'b1)
      copy_edge = edge_count + 1;
    if (dut.u_regs.write_strobe === 1'b1 && dut.u_regs.access_address == watched_address)
      write_edge = edge_count + 1;
  end

  // ==========================================================================
  // Bucket hash, from the interface reference
  // ==========================================================================

  `include "exm_bench_hash.svh"

  // ==========================================================================
  // Ring driver
  // ==========================================================================

  `include "exm_bench_ring.svh"

  // ==========================================================================
  // Lookup and insert drivers
  // ==========================================================================

  `include "exm_bench_drivers.svh"

  task automatic insert(input logic [KEY_W-1:0] key, input logic [31:0] result, input logic [2:0] pattern,
                        input logic one_shot, output logic full);
    bit done;
    insert_entry(key, result, pattern, one_shot, 8'd200, done);
    full = done ? ins_full : 1'b1;
  endtask

  // ==========================================================================
  // Clearing sweeps
  // ==========================================================================

  longint ready_fall;
  longint ready_rise;

  task automatic wait_sweep();
    ready_fall = -1;
    ready_rise = -1;
    for (int cycle = 0; cycle < 4 * WAIT_LIMIT && ready_rise < 0; cycle++) begin
      @(negedge clk);
      if (ready_fall < 0 && lkp_req_ready === 1'b0 && ins_ready === 1'b0)
        ready_fall = edge_count;
      if (ready_fall >= 0 && lkp_req_ready === 1'b1 && ins_ready === 1'b1)
        ready_rise = edge_count;
    end
    if (ready_rise < 0)
      fail("clear request gave no sweep");
  endtask

  task automatic clear_table();
    fork
      reg_write(REG_CONTROL, 16'h0001);
      wait_sweep();
    join
  endtask

  // ==========================================================================
  // Keys
  // ==========================================================================

  // Every bank takes the same seed, so a key has one bucket in all four
  // banks and the keys of one bucket set are found by a short search.
  logic [KEY_W-1:0] fill_key [FILL_KEYS];
  logic [7:0]       changed_bucket [FILL_KEYS];
  int               search_seed = 32'h7ace_0001;

  function automatic logic [KEY_W-1:0] random_key();
    return {$random(search_seed), $random(search_seed), $random(search_seed), 8'(($random(search_seed)))};
  endfunction

  task automatic find_keys();
    int found;
    int tries;
    logic [63:0] changed_seed;
    changed_seed = {SEED[63:16], SEED_NEW};
    found = 0;
    for (tries = 0; tries < SEARCH_LIMIT && found < FILL_KEYS; tries++) begin
      logic [KEY_W-1:0] key;
      key = random_key();
      if (bucket_hash(SEED, 3'd0, key) == TARGET_BUCKET) begin
        fill_key[found]       = key;
        changed_bucket[found] = bucket_hash(changed_seed, 3'd0, key);
        found++;
      end
    end
    if (found < FILL_KEYS)
      fail($sformatf("bench: %0d keys found for bucket %h", found, TARGET_BUCKET));
  endtask

  // Placement of the fill keys under the bank-0 seed word SEED_NEW, with
  // the other banks at TARGET_BUCKET: least-loaded bank, lowest on ties
  function automatic bit last_fill_full(input bit changed);
    int count [BANKS][BUCKETS];
    bit full;
    for (int bank = 0; bank < BANKS; bank++)
      for (int bucket = 0; bucket < BUCKETS; bucket++)
        count[bank][bucket] = 0;
    full = 1'b0;
    for (int index = 0; index < FILL_KEYS; index++) begin
      int best;
      int best_bank;
      int bucket [BANKS];
      for (int bank = 0; bank < BANKS; bank++)
        bucket[bank] = TARGET_BUCKET;
      if (changed)
        bucket[0] = changed_bucket[index];
      best = WAYS;
      best_bank = -1;
      for (int bank = 0; bank < BANKS; bank++)
        if (count[bank][bucket[bank]] < best) begin
          best = count[bank][bucket[bank]];
          best_bank = bank;
        end
      full = best_bank < 0;
      if (!full)
        count[best_bank][bucket[best_bank]]++;
    end
    return full;
  endfunction

  // ==========================================================================
  // Race runs
  // ==========================================================================

  int     write_lag = -1;
  int     copy_delay = -1;
  longint race_header;
  int     race_gap;

  // One-shot entries of one bucket set serialize their lookups, since every
  // consume lock replays every other probe of the set. Sixteen of them keep
  // the drain going long enough for a second frame to follow the clear
  // request by 16 ring_clk cycles.
  task automatic drain_race(input logic [15:0] address, input logic [15:0] value, input int offset);
    logic        full;
    logic [1:0]  status;
    logic [15:0] returned;
    longint      clear_header;
    int          first_response;

    for (int index = 0; index < DRAIN_LOOKUPS; index++) begin
      insert(fill_key[index], 32'hD000_0000 | 32'(index), 3'd0, 1'b1, full);
      if (full !== 1'b0)
        fail($sformatf("one-shot fill entry %0d refused", index));
    end
    repeat (20) @(negedge clk);

    first_response = responses;
    response_hits  = 0;
    copy_edge      = -1;
    write_edge     = -1;
    watched_address = address;
    clear_header   = edge_count + 40;
    race_header    = clear_header;
    fork
      begin
        ring_frame(2'd1, REG_CONTROL, 16'h0001, clear_header, status, returned);
        if (status !== 2'd1)
          fail($sformatf("clear request: status %0d", status));
        if (offset != NO_OFFSET) begin
          ring_frame(2'd1, address, value, clear_header + copy_delay + offset - write_lag, status, returned);
          race_gap = header_gap;
          if (status !== 2'd1)
            fail($sformatf("write of %h to %h against the copy: status %0d", value, address, status));
        end
      end
      begin
        while (edge_count < clear_header)
          @(negedge clk);
        for (int index = 0; index < DRAIN_LOOKUPS; index++)
          push_lookup(fill_key[index]);
      end
      wait_sweep();
    join
    wait_responses(first_response + DRAIN_LOOKUPS);
    if (response_hits != DRAIN_LOOKUPS)
      fail($sformatf("%0d of %0d one-shot lookups hit", response_hits, DRAIN_LOOKUPS));
    if (copy_edge < 0)
      fail("bench: no copy seen");
    if (offset != NO_OFFSET && write_edge - copy_edge != offset)
      fail($sformatf("bench: write at edge %0d and copy at edge %0d, meant an offset of %0d", write_edge,
                     copy_edge, offset));
    if (copy_delay >= 0 && copy_edge - clear_header != copy_delay)
      fail($sformatf("bench: copy %0d edges after the clear header, %0d before", copy_edge - clear_header,
                     copy_delay));
    copy_delay = int'(copy_edge - clear_header);
  endtask

  // A lookup of the key with bit 0 inverted hits pattern 1 only under the
  // new mask, whose bit 0 is clear
  task automatic mask_active(output bit is_new);
    logic [KEY_W-1:0] key;
    logic             full;
    logic             hit;
    logic [2:0]       pattern;
    logic [31:0]      result;
    key = random_key();
    insert(key, 32'h1234_5678, 3'd1, 1'b0, full);
    lookup_one(key, hit, pattern, result);
    if (full !== 1'b0 || hit !== 1'b1 || pattern !== 3'd1 || result !== 32'h1234_5678)
      fail($sformatf("pattern-1 entry: full %b, hit %b, pattern %0d, result %h", full, hit, pattern, result));
    lookup_one(key ^ 104'd1, hit, pattern, result);
    is_new = hit === 1'b1;
    if (hit === 1'b1 && (pattern !== 3'd1 || result !== 32'h1234_5678))
      fail($sformatf("masked lookup: pattern %0d, result %h", pattern, result));
  endtask

  // The fill keys share one bucket in every bank under the old seed, so the
  // last of them is refused. Under the new bank-0 seed word they spread.
  task automatic seed_active(output bit is_new);
    logic full;
    for (int index = 0; index < FILL_KEYS; index++) begin
      insert(fill_key[index], 32'hE000_0000 | 32'(index), 3'd0, 1'b0, full);
      if (index < FILL_KEYS - 1 && full !== 1'b0)
        fail($sformatf("fill insert %0d refused", index));
    end
    is_new = full === 1'b0;
  endtask

  task automatic check_active(input bit seed_write, input bit expect_new, input string when);
    bit is_new;
    if (seed_write)
      seed_active(is_new);
    else
      mask_active(is_new);
    if (is_new != expect_new)
      fail($sformatf("%s: the %s %s is active, expected the %s one", when, seed_write ? "seed" : "mask",
                     is_new ? "new" : "old", expect_new ? "new" : "old"));
  endtask

  task automatic race_run(input bit seed_write, input int offset);
    logic [15:0] address;
    logic [15:0] old_value;
    logic [15:0] new_value;
    logic [15:0] staged;
    bit          copied;
    int          write_at;
    int          copy_at;
    string       outcome;

    address   = seed_write ? REG_SEED_BASE : REG_MASK1_0;
    old_value = seed_write ? SEED_OLD : MASK_OLD;
    new_value = seed_write ? SEED_NEW : MASK_NEW;

    // Old value staged and active, table empty
    reg_write(address, old_value);
    reg_write(REG_PATTERN_EN, 16'h0000);
    clear_table();

    drain_race(address, new_value, offset);
    write_at = int'(write_edge - race_header);
    copy_at  = int'(copy_edge - race_header);
    reg_read(address, staged);
    if (staged !== new_value)
      fail($sformatf("staged value %h after the race, expected %h", staged, new_value));

    // A write that reaches its register before the copy is copied. One at
    // the copy edge or later stays staged until the next sweep.
    copied = offset < 0;
    reg_write(REG_PATTERN_EN, seed_write ? 16'h0000 : 16'h0001);
    check_active(seed_write, copied, $sformatf("offset %0d, after the sweep", offset));
    if (!copied) begin
      clear_table();
      check_active(seed_write, 1'b1, $sformatf("offset %0d, after the next sweep", offset));
    end
    outcome = "staged until the next sweep";
    if (copied)
      outcome = "copied in this sweep";
    $display("%-5s %-7d %-12d %-11d %-13d %s", seed_write ? "seed" : "mask", offset, write_at, copy_at, race_gap,
             outcome);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    logic [1:0]  status;
    logic [15:0] returned;
    longint      header;

    release_resets();
    wait (lkp_req_ready === 1'b1 && ins_ready === 1'b1);

    find_keys();
    if (last_fill_full(1'b1) || !last_fill_full(1'b0))
      fail("bench: the fill keys do not tell the two seeds apart");

    // Scanner stopped, one seed in every bank
    reg_write(REG_SCAN_LO, 16'h0000);
    reg_write(REG_SCAN_HI, 16'h0000);
    for (int bank = 1; bank < BANKS; bank++)
      for (int word = 0; word < 4; word++)
        reg_write(16'(REG_SEED_BASE + 4 * bank + word), SEED[16*word +: 16]);

    // Header to register, from the fall of the readies of an idle clear
    // request, which come one edge after CONTROL[0] is set
    watched_address = REG_CONTROL;
    header = edge_count + 40;
    fork
      ring_frame(2'd1, REG_CONTROL, 16'h0001, header, status, returned);
      wait_sweep();
    join
    write_lag = int'(ready_fall - 1 - header);
    if (write_edge != ready_fall - 1)
      fail($sformatf("bench: CONTROL written at edge %0d, readies fell at edge %0d", write_edge, ready_fall));
    $display("ring: an aligned header reaches its register %0d edges later, and an idle sweep holds the readies low %0d edges",
             write_lag, ready_rise - ready_fall);

    // The drain without a second frame gives the copy edge
    reg_write(REG_PATTERN_EN, 16'h0000);
    drain_race(REG_MASK1_0, MASK_OLD, NO_OFFSET);
    $display("drain: the copy follows the clear header by %0d edges, the readies were low %0d edges", copy_delay,
             ready_rise - ready_fall);
    if (copy_delay - write_lag - 1 < RING_HEADER_GAP * RING_PERIOD / CLK_PERIOD + 1)
      fail($sformatf("drain of %0d edges is too short for a second frame", copy_delay));

    $display("");
    $display("%-5s %-7s %-12s %-11s %-13s %s", "write", "offset", "write edge", "copy edge", "header gap", "outcome");
    for (int kind = 0; kind < 2; kind++)
      for (int offset = -1; offset <= 1; offset++)
        race_run(kind == 1, offset);
    $display("");
    $display("edges counted from the clear request's header, the header gap in ring_clk cycles, and the offset is the");
    $display("write edge less the copy edge");

    if (failures == 0) begin
      $display("SIM RACE PASS: mask and seed writes one edge before, at and after the sweep copy");
      $finish;
    end else begin
      $display("SIM RACE FAIL: %0d faults", failures);
      $fatal(1);
    end
  end

  // Watchdog
  initial begin
    #(64'd400_000 * CLK_PERIOD);
    $display("SIM RACE FAIL: watchdog");
    $fatal(1);
  end

endmodule
