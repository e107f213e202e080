// ============================================================================
// exm_tb.sv : self-checking top-level testbench of exm
// ============================================================================

module exm_tb;

  import exm_pkg::*;
  import exm_tb_pkg::*;

  // ==========================================================================
  // Bench constants
  // ==========================================================================

  localparam int      CONTEXTS         = 16;
  localparam int      EXACT_HIT_CYCLES = 11;
  localparam int      PATTERN_STEP_MIN = 9;
  localparam int      SWEEP_CYCLES     = 256;
  // A ring word sampled by the node at ring edge e is sampled back from
  // ring_out at edge e + 10: ten ring_clk cycles from input to output.
  localparam int      RING_DELAY       = 10;
  localparam int      RING_SETTLE      = 12;
  localparam int      RING_HEADER_GAP  = 16;
  localparam realtime RING_PERIOD      = 5.0;
  localparam int      MAX_OPTIONS      = 12;
  localparam int      POSITIONS        = BUCKETS * WAYS;

  // The scanner moves on only after the merge of its last read, so at
  // SCAN_IVL 1 a position takes about 9 cycles. The bench allows 12.
  localparam int      SCAN_STEP_BOUND  = 12;
  localparam int      SWEEP_BOUND      = POSITIONS * SCAN_STEP_BOUND;

  // A transfer may still be accepted on the first three edges after rst_n
  // falls, while the two-stage synchronizer and the ready register catch up.
  // ring_out_valid is 0 from the third edge after ring_rst_n falls.
  localparam int      RESET_SYNC_EDGES = 3;

  // The core reset acts one edge after the readies close, so a response or
  // ins_done may still come out on the fourth edge after rst_n falls
  localparam int      RESET_OUT_EDGES  = 4;

  // The readies rise in cycle 268 after the core reset is released, three or
  // four edges after rst_n rises
  localparam int      RESET_READY_EDGE = 272;

  // Allowed beyond the 256 clearing writes of a clear request for the last
  // one to merge
  localparam int      SWEEP_SLACK      = 48;

  // ==========================================================================
  // Model types
  // ==========================================================================

  typedef struct packed {
    logic             used;
    logic             pending;
    logic             has_old;
    logic             claimed;
    logic [15:0]      generation;
    logic [KEY_W-1:0] key;
    logic [2:0]       pattern;
    logic             oneshot;
    logic [10:0]      expiry;
    logic [31:0]      result;
    logic [31:0]      old_result;
    logic [1:0]       way_error;
    logic [1:0]       result_error;
  } slot_t;

  typedef struct packed {
    logic        hit;
    logic [2:0]  pattern;
    logic [31:0] result;
    logic        claims;
    logic        entry;
    logic [12:0] slot;
    logic [15:0] generation;
    logic [3:0]  enables;
    logic [2:0]  stop;
  } option_t;

  typedef struct packed {
    logic [KEY_W-1:0]                key;
    logic [63:0]                     sequence_number;
    logic [63:0]                     accepted;
    logic [3:0]                      count;
    option_t [MAX_OPTIONS-1:0]       options;
    logic                            demand;
    logic [12:0]                     demand_slot;
  } lookup_t;

  typedef struct packed {
    logic [KEY_W-1:0] key;
    logic [63:0]      sequence_number;
  } request_t;

  typedef struct packed {
    logic [63:0]      sequence_number;
    logic [KEY_W-1:0] key;
    logic             hit;
    logic [2:0]       pattern;
    logic [31:0]      result;
    logic [63:0]      accepted;
    logic [31:0]      latency;
  } response_t;

  typedef struct packed {
    logic        full;
    logic        update;
    logic [1:0]  bank;
    logic [7:0]  bucket;
    logic [2:0]  way;
    logic [31:0] buckets;
    logic [15:0] held;
  } plan_t;

  typedef struct packed {
    logic [15:0] w0;
    logic [15:0] w1;
    logic [15:0] w2;
    logic [1:0]  length;
    logic [31:0] id;
    logic [63:0] not_before;
    logic [2:0]  job;
    logic [15:0] expected;
    logic [15:0] mask;
    logic [31:0] counter;
    logic [4:0]  spacing;
  } frame_t;

  // What the ring agent checks when a frame comes back
  localparam logic [2:0] JOB_RAW   = 3'd0;
  localparam logic [2:0] JOB_WRITE = 3'd1;
  localparam logic [2:0] JOB_READ  = 3'd2;
  localparam logic [2:0] JOB_CHECK = 3'd3;
  localparam logic [2:0] JOB_LOW   = 3'd4;
  localparam logic [2:0] JOB_HIGH  = 3'd5;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  logic    clk      = 1'b0;
  logic    ring_clk = 1'b0;
  real     period_ns;
  realtime clk_high;
  realtime clk_low;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.941;
    clk_high = $floor(period_ns * 500.0) / 1000.0;
    clk_low  = period_ns - clk_high;
  end

  initial begin
    #1;
    forever begin
      #(clk_high) clk = 1'b1;
      #(clk_low)  clk = 1'b0;
    end
  end

  // The ring clock starts off any clk edge, as an asynchronous source would.
  // A test may hold it low until ring_resume to place a header against clk.
  realtime ring_resume = 0;

  initial begin
    #1.3;
    forever begin
      #(RING_PERIOD / 2.0);
      if (ring_resume > $realtime)
        #(ring_resume - $realtime);
      ring_clk = 1'b1;
      #(RING_PERIOD / 2.0) ring_clk = 1'b0;
    end
  end

  // ==========================================================================
  // Design
  // ==========================================================================

  logic                rst_n         = 1'b0;
  logic                ring_rst_n    = 1'b0;
  logic                scan_en       = 1'b0;
  logic [20:0]         scan_in       = '0;
  logic [20:0]         scan_out;
  logic                lkp_req_valid = 1'b0;
  logic                lkp_req_ready;
  logic [KEY_W-1:0]    lkp_req_key   = '0;
  logic [TAG_W-1:0]    lkp_req_tag   = '0;
  logic                lkp_rsp_valid;
  logic [TAG_W-1:0]    lkp_rsp_tag;
  logic                lkp_rsp_hit;
  logic [2:0]          lkp_rsp_pattern;
  logic [RESULT_W-1:0] lkp_rsp_result;
  logic                ins_valid     = 1'b0;
  logic                ins_ready;
  logic [INSERT_W-1:0] ins_data      = '0;
  logic                ins_done;
  logic                ins_full;
  logic                age_tick      = 1'b0;
  logic                ring_in_valid = 1'b0;
  logic [15:0]         ring_in_data  = '0;
  logic                ring_out_valid;
  logic [15:0]         ring_out_data;

  exm dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .lkp_req_valid   (lkp_req_valid),
    .lkp_req_ready   (lkp_req_ready),
    .lkp_req_key     (lkp_req_key),
    .lkp_req_tag     (lkp_req_tag),
    .lkp_rsp_valid   (lkp_rsp_valid),
    .lkp_rsp_tag     (lkp_rsp_tag),
    .lkp_rsp_hit     (lkp_rsp_hit),
    .lkp_rsp_pattern (lkp_rsp_pattern),
    .lkp_rsp_result  (lkp_rsp_result),
    .ins_valid       (ins_valid),
    .ins_ready       (ins_ready),
    .ins_data        (ins_data),
    .ins_done        (ins_done),
    .ins_full        (ins_full),
    .age_tick        (age_tick),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data)
  );

  // ==========================================================================
  // Verdict
  // ==========================================================================

  int    errors = 0;
  string test_name;

  function automatic void finish_bench();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d mismatches in test %s", errors, test_name);
      $error("exm_tb: %0d mismatches", errors);
    end
    $finish;
  endfunction

  function automatic void fail(input string message);
    errors++;
    $display("MISMATCH %s at %0.1f ns: %s", test_name, $realtime, message);
    if (errors >= 20)
      finish_bench();
  endfunction

  function automatic void figure(input string name, input real value);
    $display("FIGURE %s %0.4f", name, value);
  endfunction

  // ==========================================================================
  // Model state
  // ==========================================================================

  slot_t            table_model [BANKS][BUCKETS][WAYS];
  logic [KEY_W-1:0] active_mask [5];
  logic [KEY_W-1:0] staged_mask [5];
  logic [63:0]      active_seed [4];
  logic [63:0]      staged_seed [4];
  logic [3:0]       enables_now;
  logic [3:0]       enables_before;
  realtime          enables_from;
  realtime          enables_until;
  logic [15:0]      age_unit;
  int               age_pulses;
  logic [10:0]      age;
  logic [31:0]      scan_interval;
  bit               scanner_touched;
  logic [15:0]      ecc_way_reg;
  logic [15:0]      ecc_result_reg;
  logic [15:0]      register_value [logic [15:0]];
  bit               demand [int];

  // Counters as the bench counts them
  longint probes_count [5];
  longint hits_count [5];
  longint inserts_count;
  longint ins_full_count;
  longint consumed_count;
  longint expired_count;
  longint way_corr_count;
  longint way_uncorr_count;
  longint res_corr_count;
  longint res_uncorr_count;

  function automatic logic [12:0] slot_id(input int bank, input int bucket, input int way);
    return {2'(bank), 8'(bucket), 3'(way)};
  endfunction

  function automatic logic [KEY_W-1:0] masked(input logic [KEY_W-1:0] key, input int pattern);
    return key & active_mask[pattern];
  endfunction

  function automatic logic [255:0] seeds_packed(input bit staged);
    logic [255:0] seeds;
    for (int bank = 0; bank < 4; bank++)
      seeds[64*bank +: 64] = staged ? staged_seed[bank] : active_seed[bank];
    return seeds;
  endfunction

  function automatic logic [31:0] buckets_of(input logic [KEY_W-1:0] masked_key, input logic [2:0] pattern);
    return bucket_vector(seeds_packed(1'b0), pattern, masked_key);
  endfunction

  function automatic bit is_expired(input logic [10:0] expiry);
    logic [10:0] distance;
    distance = age - expiry;
    return distance >= 11'd1 && distance <= 11'd1023;
  endfunction

  function automatic bit is_vague(input slot_t slot);
    return slot.used && is_expired(slot.expiry) && scanner_touched;
  endfunction

  function automatic void clear_model_table();
    for (int bank = 0; bank < BANKS; bank++)
      for (int bucket = 0; bucket < BUCKETS; bucket++)
        for (int way = 0; way < WAYS; way++) begin
          logic [15:0] generation;
          generation = table_model[bank][bucket][way].generation;
          table_model[bank][bucket][way] = '0;
          table_model[bank][bucket][way].generation = generation + 16'd1;
        end
    demand.delete();
  endfunction

  function automatic void set_register(input logic [15:0] address, input logic [15:0] value);
    register_value[address] = value;
  endfunction

  function automatic void model_reset();
    clear_model_table();
    for (int pattern = 0; pattern < 5; pattern++) begin
      active_mask[pattern] = '1;
      staged_mask[pattern] = '1;
    end
    for (int bank = 0; bank < 4; bank++) begin
      active_seed[bank] = seed_at_reset(bank);
      staged_seed[bank] = seed_at_reset(bank);
    end
    enables_now     = '0;
    enables_before  = '0;
    enables_from    = 0;
    enables_until   = 0;
    age_unit        = AGE_UNIT_RESET;
    age_pulses      = 0;
    age             = '0;
    scan_interval   = SCAN_IVL_RESET;
    scanner_touched = 1'b1;
    ecc_way_reg     = '0;
    ecc_result_reg  = '0;
    for (int pattern = 0; pattern < 5; pattern++) begin
      probes_count[pattern] = 0;
      hits_count[pattern]   = 0;
    end
    inserts_count    = 0;
    ins_full_count   = 0;
    consumed_count   = 0;
    expired_count    = 0;
    way_corr_count   = 0;
    way_uncorr_count = 0;
    res_corr_count   = 0;
    res_uncorr_count = 0;

    register_value.delete();
    set_register(REG_CONTROL, 16'h0000);
    set_register(REG_PATTERN_EN, 16'h0000);
    set_register(REG_AGE_UNIT, AGE_UNIT_RESET);
    set_register(REG_SCAN_IVL_LO, SCAN_IVL_RESET[15:0]);
    set_register(REG_SCAN_IVL_HI, SCAN_IVL_RESET[31:16]);
    set_register(REG_ECC_WAY, 16'h0000);
    set_register(REG_ECC_RESULT, 16'h0000);
    for (int pattern = 1; pattern <= 4; pattern++)
      for (int word = 0; word < 7; word++)
        set_register(mask_address(pattern, word), word == 6 ? 16'h00FF : 16'hFFFF);
    for (int bank = 0; bank < 4; bank++)
      for (int word = 0; word < 4; word++)
        set_register(seed_address(bank, word), seed_at_reset(bank)[16*word +: 16]);
  endfunction

  // Table clear at the end of a drain: staged copies become active
  function automatic void model_sweep();
    clear_model_table();
    for (int pattern = 1; pattern <= 4; pattern++)
      active_mask[pattern] = staged_mask[pattern];
    for (int bank = 0; bank < 4; bank++)
      active_seed[bank] = staged_seed[bank];
  endfunction

  function automatic void model_register_write(input logic [15:0] address, input logic [15:0] value);
    if (address == REG_PATTERN_EN) begin
      set_register(address, value & 16'h000F);
    end else if (address == REG_AGE_UNIT) begin
      set_register(address, value);
      age_unit = value;
    end else if (address == REG_SCAN_IVL_LO || address == REG_SCAN_IVL_HI) begin
      set_register(address, value);
      scan_interval = {register_value[REG_SCAN_IVL_HI], register_value[REG_SCAN_IVL_LO]};
      if (scan_interval != 0)
        scanner_touched = 1'b1;
    end else if (address == REG_ECC_WAY) begin
      set_register(address, value);
      ecc_way_reg = value;
    end else if (address == REG_ECC_RESULT) begin
      set_register(address, value & 16'h7F7F);
      ecc_result_reg = value & 16'h7F7F;
    end else if (address >= REG_MASK_BASE && address < REG_MASK_BASE + 16'h20) begin
      int pattern;
      int word;
      pattern = (address - REG_MASK_BASE) / 8 + 1;
      word    = (address - REG_MASK_BASE) % 8;
      if (word < 7) begin
        logic [15:0] stored;
        stored = word == 6 ? {8'h00, value[7:0]} : value;
        set_register(address, stored);
        if (word == 6)
          staged_mask[pattern][103:96] = value[7:0];
        else
          staged_mask[pattern][16*word +: 16] = value;
      end
    end else if (address >= REG_SEED_BASE && address < REG_SEED_BASE + 16'h10) begin
      int bank;
      int word;
      bank = (address - REG_SEED_BASE) / 4;
      word = (address - REG_SEED_BASE) % 4;
      set_register(address, value);
      staged_seed[bank][16*word +: 16] = value;
    end
  endfunction

  function automatic void model_tick();
    int unit;
    unit = age_unit == 0 ? 1 : int'(age_unit);
    age_pulses++;
    if (age_pulses >= unit) begin
      age_pulses      = 0;
      age             = age + 11'd1;
      scanner_touched = scan_interval != 0;
    end
  endfunction

  // ==========================================================================
  // Lookup model
  // ==========================================================================

  function automatic void add_option(inout lookup_t record, input option_t option);
    for (int index = 0; index < int'(record.count); index++)
      if (record.options[index] == option)
        return;
    if (record.count == 4'(MAX_OPTIONS)) begin
      fail("bench: too many outcomes for one lookup");
      return;
    end
    record.options[record.count] = option;
    record.count = record.count + 4'd1;
  endfunction

  // Error words met by one probe, for the error counters
  function automatic void count_probe_errors(input logic [KEY_W-1:0] masked_key, input logic [2:0] pattern);
    logic [31:0] buckets;
    buckets = buckets_of(masked_key, pattern);
    for (int bank = 0; bank < BANKS; bank++)
      for (int way = 0; way < WAYS; way++) begin
        slot_t slot;
        slot = table_model[bank][buckets[8*bank +: 8]][way];
        if (slot.way_error == 2'd1)
          way_corr_count++;
        else if (slot.way_error == 2'd2)
          way_uncorr_count++;
      end
  endfunction

  function automatic void walk_chain(inout lookup_t record, input logic [3:0] enables, input bit first_walk);
    bit      certain;
    int      last;
    option_t option;
    certain = 1'b1;
    last = 0;
    for (int pattern = 4; pattern > 0; pattern--)
      if (enables[pattern-1] && last == 0)
        last = pattern;

    for (int pattern = 0; pattern <= 4; pattern++) begin
      logic [KEY_W-1:0] masked_key;
      logic [31:0]      buckets;
      bit               found;
      slot_t            slot;
      logic [12:0]      id;
      if (pattern > 0 && !enables[pattern-1])
        continue;
      masked_key = masked(record.key, pattern);
      buckets = buckets_of(masked_key, 3'(pattern));
      found = 1'b0;
      for (int bank = 0; bank < BANKS && !found; bank++)
        for (int way = 0; way < WAYS && !found; way++) begin
          slot_t candidate;
          candidate = table_model[bank][buckets[8*bank +: 8]][way];
          if ((candidate.used || candidate.pending) && candidate.key == masked_key && candidate.pattern == 3'(pattern)) begin
            found = 1'b1;
            slot  = candidate;
            id    = slot_id(bank, buckets[8*bank +: 8], way);
          end
        end
      if (!found)
        continue;

      begin
        bit sure;
        sure = slot.used && !slot.pending && !is_vague(slot);
        option = '0;
        option.pattern    = 3'(pattern);
        option.claims     = slot.oneshot;
        option.entry      = 1'b1;
        option.slot       = id;
        option.generation = slot.generation;
        option.enables    = enables;
        option.stop       = 3'(pattern);
        if (slot.result_error == 2'd2) begin
          option.hit = 1'b0;
          option.pattern = 3'd0;
          add_option(record, option);
        end else begin
          option.hit    = 1'b1;
          option.result = slot.result;
          add_option(record, option);
          if (slot.has_old) begin
            option.result = slot.old_result;
            add_option(record, option);
          end
        end
        if (sure && certain && slot.oneshot && first_walk) begin
          record.demand      = 1'b1;
          record.demand_slot = id;
        end
        if (sure && !slot.oneshot)
          return;
        if (!sure)
          certain = 1'b0;
      end
    end

    option = '0;
    option.enables = enables;
    option.stop = 3'(last);
    add_option(record, option);
  endfunction

  // ==========================================================================
  // Lookup driver and scoreboard
  // ==========================================================================

  request_t  lookup_queue [$];
  int        lookup_gap = 0;
  int        lookup_gap_count = 0;
  longint    lookup_sequence = 0;
  lookup_t   pending_lookups [logic [15:0]];
  response_t responses [longint];
  bit        keep_responses = 1'b1;
  longint    accepted_lookups = 0;
  longint    answered_lookups = 0;
  longint    cycle = 0;
  longint    last_lookup_accept = 0;
  longint    last_insert_accept = 0;
  longint    last_completion = 0;
  bit        log_workload = 1'b0;
  longint    accept_log [$];
  longint    answer_log [$];
  longint    claim_log [$];
  realtime   accept_time_log [$];
  longint    presented_sequence = 0;
  bit        monitors_on = 1'b0;

  function automatic logic [15:0] tag_of(input longint sequence_number);
    return 16'(sequence_number * 40503);
  endfunction

  function automatic longint push_lookup(input logic [KEY_W-1:0] key);
    request_t request;
    request.key = key;
    request.sequence_number = lookup_sequence;
    lookup_sequence++;
    lookup_queue.push_back(request);
    return request.sequence_number;
  endfunction

  function automatic void accept_lookup(input logic [KEY_W-1:0] key, input logic [15:0] tag,
                                       input longint sequence_number);
    lookup_t record;
    if (pending_lookups.exists(tag)) begin
      fail($sformatf("bench: tag %h reused while outstanding", tag));
      return;
    end
    record = '0;
    record.key = key;
    record.sequence_number = 64'(sequence_number);
    record.accepted = 64'(cycle);
    if ($realtime >= enables_from && $realtime <= enables_until) begin
      walk_chain(record, enables_before, 1'b0);
      walk_chain(record, enables_now, 1'b0);
    end else begin
      walk_chain(record, register_value[REG_PATTERN_EN][3:0], 1'b1);
    end
    if (record.demand)
      demand[int'(record.demand_slot)] = 1'b1;
    pending_lookups[tag] = record;
    accepted_lookups++;
    last_lookup_accept = cycle;
    if (log_workload) begin
      accept_log.push_back(cycle);
      accept_time_log.push_back($realtime);
    end
    if (pending_lookups.size() > CONTEXTS)
      fail($sformatf("%0d lookups outstanding, more than the %0d contexts", pending_lookups.size(), CONTEXTS));
  endfunction

  function automatic string describe_options(input lookup_t record);
    string text;
    text = "";
    for (int index = 0; index < int'(record.count); index++) begin
      option_t option;
      option = record.options[index];
      if (option.hit)
        text = {text, $sformatf(" [hit pattern %0d result %h]", option.pattern, option.result)};
      else
        text = {text, " [miss]"};
    end
    return text;
  endfunction

  function automatic void take_response(input logic [15:0] tag, input logic hit, input logic [2:0] pattern,
                                        input logic [31:0] result);
    lookup_t   record;
    bit        matched;
    option_t   chosen;
    response_t response;
    if (!pending_lookups.exists(tag)) begin
      fail($sformatf("response with tag %h that no outstanding lookup holds", tag));
      return;
    end
    record = pending_lookups[tag];
    pending_lookups.delete(tag);
    answered_lookups++;
    last_completion = cycle;
    if (log_workload)
      answer_log.push_back(cycle);

    if (!hit && (pattern != 3'd0 || result != 32'd0))
      fail($sformatf("miss for tag %h with pattern %0d and result %h, both must be 0", tag, pattern, result));

    matched = 1'b0;
    chosen = '0;
    for (int index = 0; index < int'(record.count) && !matched; index++) begin
      option_t option;
      option = record.options[index];
      if (option.hit != hit)
        continue;
      if (hit && (option.pattern != pattern || option.result != result))
        continue;
      if (option.claims) begin
        slot_t slot;
        slot = table_model[option.slot[12:11]][option.slot[10:3]][option.slot[2:0]];
        if (slot.generation != option.generation || slot.claimed)
          continue;
      end
      matched = 1'b1;
      chosen = option;
    end

    if (!matched) begin
      fail($sformatf("lookup of key %h accepted at edge %0d: seen %s pattern %0d result %h, expected one of%s",
                     record.key, record.accepted, hit ? "hit" : "miss", pattern, result, describe_options(record)));
    end else begin
      for (int probe = 0; probe <= int'(chosen.stop); probe++)
        if (probe == 0 || chosen.enables[probe-1]) begin
          probes_count[probe]++;
          count_probe_errors(masked(record.key, probe), 3'(probe));
        end
      if (hit)
        hits_count[pattern]++;
      if (chosen.entry) begin
        logic [1:0] bank;
        logic [7:0] bucket;
        logic [2:0] way;
        {bank, bucket, way} = chosen.slot;
        if (chosen.generation == table_model[bank][bucket][way].generation) begin
          if (table_model[bank][bucket][way].result_error == 2'd1)
            res_corr_count++;
          else if (table_model[bank][bucket][way].result_error == 2'd2)
            res_uncorr_count++;
        end
        // The invalidation writes the all-zero word, which also clears any
        // way word error of the consumed entry
        if (chosen.claims) begin
          table_model[bank][bucket][way].claimed   = 1'b1;
          table_model[bank][bucket][way].used      = 1'b0;
          table_model[bank][bucket][way].way_error = 2'd0;
          demand.delete(int'(chosen.slot));
          consumed_count++;
          if (log_workload)
            claim_log.push_back(cycle);
        end
      end
    end

    if (keep_responses) begin
      response.sequence_number = record.sequence_number;
      response.key      = record.key;
      response.hit      = hit;
      response.pattern  = pattern;
      response.result   = result;
      response.accepted = record.accepted;
      response.latency  = 32'(cycle - longint'(record.accepted) - 1);
      responses[longint'(record.sequence_number)] = response;
    end
  endfunction

  // ==========================================================================
  // Insert driver and model
  // ==========================================================================

  logic [INSERT_W-1:0] insert_queue [$];
  bit                  insert_busy = 1'b0;
  longint              insert_accepted = 0;
  longint              inserts_finished = 0;
  longint              inserts_queued = 0;
  plan_t               insert_plan;
  plan_t               last_plan;
  longint              last_insert_cycles;
  longint              insert_done_edge = -10;
  bit                  clear_pending = 1'b0;
  logic [INSERT_W-1:0] insert_word_now;

  function automatic logic [INSERT_W-1:0] insert_word(input logic [KEY_W-1:0] key, input logic [31:0] result,
                                                      input int pattern, input bit oneshot, input int lifetime);
    return {key, result, 3'(pattern), oneshot, 8'(lifetime)};
  endfunction

  // While set, an entry that the scanner may have taken still counts as
  // stored: a refresh then either updates it or stores it again
  bit model_loose = 1'b0;

  function automatic plan_t plan_insert(input logic [INSERT_W-1:0] word);
    plan_t            plan;
    logic [KEY_W-1:0] masked_key;
    logic [2:0]       pattern;
    int               best_count;
    plan = '0;
    pattern = word[11:9];
    if (pattern > 3'd4) begin
      plan.full = 1'b1;
      return plan;
    end
    masked_key = masked(word[147:44], pattern);
    plan.buckets = buckets_of(masked_key, pattern);

    for (int bank = 0; bank < BANKS; bank++)
      for (int way = 0; way < WAYS; way++) begin
        slot_t slot;
        slot = table_model[bank][plan.buckets[8*bank +: 8]][way];
        if (is_vague(slot) && !model_loose)
          fail($sformatf("bench: insert placement depends on the scanner (bank %0d bucket %h way %0d)",
                         bank, plan.buckets[8*bank +: 8], way));
        if (slot.used && slot.key == masked_key && slot.pattern == pattern && !plan.update) begin
          plan.update = 1'b1;
          plan.bank   = 2'(bank);
          plan.bucket = plan.buckets[8*bank +: 8];
          plan.way    = 3'(way);
        end
      end
    if (plan.update)
      return plan;

    best_count = WAYS;
    for (int bank = 0; bank < BANKS; bank++) begin
      int count;
      int free_way;
      count = 0;
      free_way = -1;
      for (int way = WAYS - 1; way >= 0; way--)
        if (table_model[bank][plan.buckets[8*bank +: 8]][way].used)
          count++;
        else
          free_way = way;
      plan.held[4*bank +: 4] = 4'(count);
      if (count < best_count) begin
        best_count  = count;
        plan.bank   = 2'(bank);
        plan.bucket = plan.buckets[8*bank +: 8];
        plan.way    = 3'(free_way);
      end
    end
    if (best_count == WAYS)
      plan.full = 1'b1;
    return plan;
  endfunction

  function automatic int flip_count(input logic [15:0] control, input int width, input int limit);
    int          flips;
    int          bit_a;
    int          bit_b;
    logic        arm_a;
    logic        arm_b;
    if (width == 7) begin
      bit_a = int'(control[6:0]);
      arm_a = control[7];
      bit_b = int'(control[14:8]);
      arm_b = control[15];
    end else begin
      bit_a = int'(control[5:0]);
      arm_a = control[6];
      bit_b = int'(control[13:8]);
      arm_b = control[14];
    end
    flips = 0;
    if (arm_a && bit_a < limit)
      flips++;
    if (arm_b && bit_b < limit)
      flips++;
    if (arm_a && arm_b && bit_a == bit_b)
      flips = 0;
    return flips;
  endfunction

  function automatic void accept_insert(input logic [INSERT_W-1:0] word);
    plan_t plan;
    slot_t slot;
    int    way_flips;
    int    result_flips;
    plan = plan_insert(word);
    insert_plan = plan;
    insert_busy = 1'b1;
    insert_accepted = cycle;
    last_insert_accept = cycle;
    insert_word_now = word;
    inserts_count++;
    if (word[11:9] <= 3'd4)
      count_probe_errors(masked(word[147:44], word[11:9]), word[11:9]);
    if (plan.full)
      return;

    way_flips    = flip_count(ecc_way_reg, 7, 128);
    result_flips = flip_count(ecc_result_reg, 6, 39);
    if (ecc_way_reg[7] || ecc_way_reg[15]) begin
      ecc_way_reg[7]  = 1'b0;
      ecc_way_reg[15] = 1'b0;
      set_register(REG_ECC_WAY, ecc_way_reg);
    end
    if (ecc_result_reg[6] || ecc_result_reg[14]) begin
      ecc_result_reg[6]  = 1'b0;
      ecc_result_reg[14] = 1'b0;
      set_register(REG_ECC_RESULT, ecc_result_reg);
    end

    slot = table_model[plan.bank][plan.bucket][plan.way];
    if (plan.update) begin
      slot.has_old    = 1'b1;
      slot.old_result = slot.result;
    end else begin
      slot = '0;
      slot.generation = table_model[plan.bank][plan.bucket][plan.way].generation + 16'd1;
      slot.pending    = 1'b1;
    end
    slot.used         = 1'b1;
    slot.claimed      = 1'b0;
    slot.key          = masked(word[147:44], word[11:9]);
    slot.pattern      = word[11:9];
    slot.oneshot      = word[8];
    slot.expiry       = age + 11'(word[7:0]);
    slot.result       = word[43:12];
    slot.way_error    = 2'(way_flips);
    slot.result_error = 2'(result_flips);
    if (way_flips == 2) begin
      slot.used    = 1'b0;
      slot.pending = 1'b0;
      slot.has_old = 1'b0;
    end
    table_model[plan.bank][plan.bucket][plan.way] = slot;
  endfunction

  function automatic void finish_insert(input logic full);
    if (full !== insert_plan.full)
      fail($sformatf("insert of key %h pattern %0d: ins_full %b, expected %b", insert_word_now[147:44],
                     insert_word_now[11:9], full, insert_plan.full));
    if (!insert_plan.full) begin
      table_model[insert_plan.bank][insert_plan.bucket][insert_plan.way].pending = 1'b0;
      table_model[insert_plan.bank][insert_plan.bucket][insert_plan.way].has_old = 1'b0;
    end
    if (insert_plan.full)
      ins_full_count++;
    last_plan = insert_plan;
    last_insert_cycles = cycle - insert_accepted - 1;
    insert_done_edge = cycle;
    last_completion = cycle;
    insert_busy = 1'b0;
    inserts_finished++;
  endfunction

  // ==========================================================================
  // Ready windows around sweeps and resets
  // ==========================================================================

  bit     blocking       = 1'b0;
  longint block_from     = 0;
  longint block_until    = -1;
  longint block_deadline = -1;
  longint ready_rise     = 0;
  string  block_reason;

  longint block_violations = 0;
  longint block_first_violation = 0;
  longint block_last_violation = 0;

  function automatic void report_block();
    if (block_violations != 0)
      fail($sformatf("%s: a ready was 1 on %0d edges from edge %0d to %0d, both must be 0 from edge %0d",
                     block_reason, block_violations, block_first_violation, block_last_violation, block_from));
    block_violations = 0;
  endfunction

  function automatic void check_readies();
    if (!blocking || cycle < block_from)
      return;
    if (block_until < 0 || cycle < block_until) begin
      if (lkp_req_ready || ins_ready) begin
        if (block_violations == 0)
          block_first_violation = cycle;
        block_last_violation = cycle;
        block_violations++;
      end
    end else if (lkp_req_ready || ins_ready) begin
      report_block();
      if (!(lkp_req_ready && ins_ready))
        fail($sformatf("%s: readies rose apart (lkp_req_ready %b ins_ready %b)", block_reason, lkp_req_ready,
                       ins_ready));
      blocking = 1'b0;
      ready_rise = cycle;
    end else if (block_deadline >= 0 && cycle > block_deadline) begin
      report_block();
      fail($sformatf("%s: readies still 0 at edge %0d", block_reason, cycle));
      blocking = 1'b0;
    end
  endfunction

  // ==========================================================================
  // clk side: monitor first, then drivers
  // ==========================================================================

  longint  reset_fall = -1;
  bit      core_in_reset = 1'b0;
  longint  idle_ready_low = 0;
  bit      count_ready_low = 1'b0;
  realtime cycle_time = 0;

  // Edges at which lkp_req_ready changes, kept while log_ready is set
  bit      log_ready = 1'b0;
  bit      ready_before = 1'b1;
  longint  ready_changes [$];

  always @(posedge clk) begin
    cycle = cycle + 1;
    cycle_time = $realtime;
    if (monitors_on)
      clk_monitor();
    clk_drive();
  end

  // ins_ready stays 0 up to and including the cycle in which ins_done is 1
  task automatic clk_monitor();
    check_readies();
    if (log_ready && lkp_req_ready != ready_before) begin
      ready_changes.push_back(cycle);
      ready_before = lkp_req_ready;
    end
    if (count_ready_low && (!lkp_req_ready || !ins_ready))
      idle_ready_low++;
    if (insert_busy && ins_ready && cycle > insert_accepted)
      fail($sformatf("ins_ready at 1 while an insert is in flight (accepted at edge %0d, ins_done %b)",
                     insert_accepted, ins_done));
    if (cycle == insert_done_edge + 1 && !ins_ready && !blocking && !clear_pending && !core_in_reset)
      fail("ins_ready did not rise in the cycle after ins_done");

    // Responses and insert completion
    if (lkp_rsp_valid) begin
      if (core_in_reset && cycle > reset_fall + RESET_OUT_EDGES)
        fail($sformatf("response with tag %h during core reset", lkp_rsp_tag));
      take_response(lkp_rsp_tag, lkp_rsp_hit, lkp_rsp_pattern, lkp_rsp_result);
    end
    if (ins_done) begin
      if (!insert_busy)
        fail("ins_done with no insert in flight");
      else if (core_in_reset && cycle > reset_fall + RESET_OUT_EDGES)
        fail("ins_done during core reset");
      else
        finish_insert(ins_full);
    end

    // Acceptance
    if (lkp_req_valid && lkp_req_ready) begin
      if (core_in_reset && cycle > reset_fall + RESET_SYNC_EDGES)
        fail("lookup accepted during core reset");
      accept_lookup(lkp_req_key, lkp_req_tag, presented_sequence);
    end
    if (ins_valid && ins_ready) begin
      if (insert_busy)
        fail("insert accepted while another is in flight");
      if (core_in_reset && cycle > reset_fall + RESET_SYNC_EDGES)
        fail("insert accepted during core reset");
      accept_insert(ins_data);
    end
  endtask

  // A gap of g leaves g idle cycles between requests
  task automatic clk_drive();
    if (!lkp_req_valid || lkp_req_ready) begin
      if (lookup_queue.size() > 0 && lookup_gap_count == 0) begin
        request_t request;
        request = lookup_queue.pop_front();
        lkp_req_valid <= 1'b1;
        lkp_req_key   <= request.key;
        lkp_req_tag   <= tag_of(request.sequence_number);
        presented_sequence = longint'(request.sequence_number);
        lookup_gap_count = lookup_gap;
      end else begin
        lkp_req_valid <= 1'b0;
        if (lookup_gap_count > 0)
          lookup_gap_count--;
      end
    end

    // Insert driver
    if (!ins_valid || ins_ready) begin
      if (insert_queue.size() > 0 && !(ins_valid && ins_ready)) begin
        ins_valid <= 1'b1;
        ins_data  <= insert_queue.pop_front();
      end else begin
        ins_valid <= 1'b0;
      end
    end
  endtask

  // ==========================================================================
  // Ring agent
  // ==========================================================================

  // History of ring input words. expect: 0 must come out, 1 may, 2 must not.
  localparam int HISTORY = 512;

  logic        history_valid  [HISTORY];
  logic [15:0] history_data   [HISTORY];
  int          history_id     [HISTORY];
  logic [1:0]  history_expect [HISTORY];

  longint      ring_edge = 0;
  frame_t      ring_tx [$];
  int          ring_next_id = 1;
  int          ring_word = 0;
  frame_t      ring_current;
  longint      ring_last_header = -100;
  int          ring_pending_id = -1;
  logic [47:0] ring_rx_words [int];
  bit          ring_rx_done [int];
  bit          ring_finished [int];
  bit          ring_returned [int];
  frame_t      ring_jobs [int];
  int          ring_outstanding [$];
  longint      ring_header_edge [int];
  longint      ring_header_cycle [int];
  realtime     ring_header_time [int];
  bit          ring_reset_seen = 1'b0;

  initial
    for (int index = 0; index < HISTORY; index++) begin
      history_valid[index]  = 1'b0;
      history_data[index]   = '0;
      history_id[index]     = -1;
      history_expect[index] = 2'd2;
    end

  function automatic int history_index(input longint number);
    return int'(number % HISTORY);
  endfunction

  function automatic void ring_check_output();
    longint      source;
    int          index;
    int          position;
    int          length;
    longint      start;
    logic [15:0] header;
    logic [15:0] expected;
    bit          free_word;
    source = ring_edge - RING_DELAY;
    if (source < 1) begin
      if (ring_out_valid)
        fail("ring_out_valid before any word went in");
      return;
    end
    index = history_index(source);

    if (!ring_out_valid) begin
      if (history_valid[index] && history_expect[index] == 2'd0)
        fail($sformatf("ring word %h that went in at ring edge %0d did not come out %0d cycles later",
                       history_data[index], source, RING_DELAY));
      return;
    end
    if (!history_valid[index] || history_expect[index] == 2'd2) begin
      fail($sformatf("ring word %h came out with no word in %0d cycles before", ring_out_data, RING_DELAY));
      return;
    end

    position = 0;
    while (position < 4 && history_valid[history_index(source - position - 1)])
      position++;
    start = source - position;
    length = 0;
    while (length < 4 && history_valid[history_index(start + length)])
      length++;
    header = history_data[history_index(start)];

    expected = history_data[index];
    free_word = 1'b0;
    if (length >= 3 && position == 0 && header[5:4] == STATUS_PENDING) begin
      if (header[15:8] != 8'd0) begin
        expected = {header[15:8] - 8'd1, header[7:0]};
      end else begin
        free_word = 1'b1;
        if (ring_out_data[15:8] != 8'd0 || ring_out_data[7:6] != header[7:6] || ring_out_data[5:4] == STATUS_PENDING
            || ring_out_data[3:0] != header[3:0])
          fail($sformatf("ring header %h performed here came back as %h", header, ring_out_data));
      end
    end else if (length >= 3 && position == 2 && header[5:4] == STATUS_PENDING && header[15:8] == 8'd0
                 && header[7:6] == RING_READ) begin
      free_word = 1'b1;
    end
    if (!free_word && ring_out_data != expected)
      fail($sformatf("ring word %d of a run (in %h) came out as %h, expected %h", position, history_data[index],
                     ring_out_data, expected));

    if (history_id[history_index(start)] > 0 && position < 3) begin
      int          id;
      logic [47:0] words;
      id = history_id[history_index(start)];
      words = ring_rx_words.exists(id) ? ring_rx_words[id] : '0;
      case (position)
        0:       words[47:32] = ring_out_data;
        1:       words[31:16] = ring_out_data;
        default: words[15:0]  = ring_out_data;
      endcase
      ring_rx_words[id] = words;
      if (position == length - 1 || position == 2) begin
        ring_rx_done[id] = 1'b1;
        ring_complete(id);
      end
    end
  endfunction

  function automatic void ring_complete(input int id);
    frame_t      frame;
    logic [47:0] words;
    logic [1:0]  status;
    logic [15:0] value;
    frame  = ring_jobs[id];
    words  = ring_rx_words[id];
    status = words[37:36];
    value  = words[15:0];
    ring_finished[id] = 1'b1;
    ring_returned[id] = 1'b1;
    if (frame.job == JOB_RAW)
      return;
    if (words[31:16] != frame.w1)
      fail($sformatf("ring address word %h came back as %h", frame.w1, words[31:16]));
    if (status != STATUS_DONE)
      fail($sformatf("%s of register %h: status %0d, expected 1", frame.job == JOB_WRITE ? "write" : "read",
                     frame.w1, status));
    case (frame.job)
      JOB_WRITE: begin
        if (value != frame.w2)
          fail($sformatf("write of %h to register %h came back with %h", frame.w2, frame.w1, value));
        if (status == STATUS_DONE)
          model_register_write(frame.w1, frame.w2);
        else if (frame.w1 == REG_PATTERN_EN)
          enables_now = enables_before;
        if (frame.w1 == REG_PATTERN_EN)
          enables_until = $realtime;
      end
      JOB_CHECK:
        if ((value & frame.mask) != (frame.expected & frame.mask))
          fail($sformatf("register %h reads %h, expected %h under mask %h", frame.w1, value, frame.expected,
                         frame.mask));
      JOB_HIGH:
        if ({value, ring_rx_words[id - 1][15:0]} != frame.counter)
          fail($sformatf("counter at %h reads %0d, the bench counts %0d", frame.w1 - 16'd1,
                         {value, ring_rx_words[id - 1][15:0]}, frame.counter));
      default: ;
    endcase
  endfunction

  // Frames that are not back in time are lost
  function automatic void ring_expire();
    while (ring_outstanding.size() > 0) begin
      int id;
      id = ring_outstanding[0];
      if (ring_finished.exists(id)) begin
        void'(ring_outstanding.pop_front());
      end else if (ring_header_edge.exists(id) && ring_edge > ring_header_edge[id] + RING_DELAY + 6) begin
        void'(ring_outstanding.pop_front());
        ring_finished[id] = 1'b1;
        ring_returned[id] = 1'b0;
        if (ring_jobs[id].job != JOB_RAW)
          fail($sformatf("ring access to %h did not come back", ring_jobs[id].w1));
      end else begin
        return;
      end
    end
  endfunction

  // ring_out_valid falls in the third cycle after ring_rst_n falls, and the
  // words still in the node then are lost
  function automatic void ring_reset_history();
    for (longint source = ring_edge - RING_DELAY - 1; source <= ring_edge; source++)
      if (source >= 1 && source + RING_DELAY >= ring_edge + RESET_SYNC_EDGES)
        history_expect[history_index(source)] = 2'd2;
  endfunction

  always @(posedge ring_clk) begin
    int index;
    ring_edge = ring_edge + 1;

    if (!ring_rst_n && !ring_reset_seen) begin
      ring_reset_seen = 1'b1;
      ring_reset_history();
    end else if (ring_rst_n) begin
      ring_reset_seen = 1'b0;
    end

    index = history_index(ring_edge);
    history_valid[index]  = ring_in_valid && ring_rst_n;
    history_data[index]   = ring_in_data;
    history_id[index]     = ring_in_valid ? ring_pending_id : -1;
    history_expect[index] = ring_rst_n ? 2'd0 : 2'd2;
    if (ring_pending_id > 0) begin
      ring_header_edge[ring_pending_id] = ring_edge;
      ring_header_time[ring_pending_id] = $realtime;
      ring_header_cycle[ring_pending_id] = cycle;
    end
    ring_pending_id = -1;

    if (monitors_on)
      ring_check_output();
    ring_expire();

    // Driver
    if (ring_word == 1 || ring_word == 2) begin
      ring_in_valid <= 1'b1;
      ring_in_data  <= ring_word == 1 ? ring_current.w1 : ring_current.w2;
      ring_word = (ring_word == 1 && ring_current.length > 2'd2) ? 2 : 0;
    end else if (ring_tx.size() > 0 && ring_edge + 1 - ring_last_header >= longint'(ring_tx[0].spacing)
                 && ring_edge + 1 >= longint'(ring_tx[0].not_before)) begin
      ring_current = ring_tx.pop_front();
      if (ring_current.job == JOB_WRITE && ring_current.w1 == REG_PATTERN_EN) begin
        enables_before = register_value[REG_PATTERN_EN][3:0];
        enables_now    = ring_current.w2[3:0];
        enables_from   = $realtime;
        enables_until  = 1.0e12;
      end
      ring_in_valid <= 1'b1;
      ring_in_data  <= ring_current.w0;
      ring_word = ring_current.length > 2'd1 ? 1 : 0;
      ring_last_header = ring_edge + 1;
      ring_pending_id = int'(ring_current.id);
    end else begin
      ring_in_valid <= 1'b0;
      ring_in_data  <= '0;
    end
  end

  function automatic int ring_job(input logic [2:0] job, input logic [15:0] w0, input logic [15:0] w1,
                                  input logic [15:0] w2, input int length, input longint not_before,
                                  input logic [15:0] expected, input logic [15:0] mask, input logic [31:0] counter);
    frame_t frame;
    frame.w0 = w0;
    frame.w1 = w1;
    frame.w2 = w2;
    frame.length = 2'(length);
    frame.id = 32'(ring_next_id);
    frame.not_before = 64'(not_before);
    frame.job = job;
    frame.expected = expected;
    frame.mask = mask;
    frame.counter = counter;
    frame.spacing = 5'(RING_HEADER_GAP);
    ring_jobs[ring_next_id] = frame;
    ring_outstanding.push_back(ring_next_id);
    ring_next_id++;
    ring_tx.push_back(frame);
    return int'(frame.id);
  endfunction

  function automatic int ring_post(input logic [15:0] w0, input logic [15:0] w1, input logic [15:0] w2,
                                   input int length, input longint not_before);
    return ring_job(JOB_RAW, w0, w1, w2, length, not_before, '0, '0, '0);
  endfunction

  task automatic ring_finish(input int id);
    while (!ring_finished.exists(id))
      @(negedge ring_clk);
  endtask

  // Waits for a frame to come back; returned is 0 if it was lost
  task automatic ring_wait(input int id, output logic [47:0] words, output bit returned);
    ring_finish(id);
    returned = ring_returned[id];
    words = returned ? ring_rx_words[id] : '0;
  endtask

  task automatic ring_access(input logic [1:0] operation, input logic [15:0] address, input logic [15:0] data,
                             output logic [1:0] status, output logic [15:0] value);
    int          id;
    logic [47:0] words;
    bit          returned;
    id = ring_post({8'h00, operation, STATUS_PENDING, 4'h0}, address, data, 3, 0);
    ring_wait(id, words, returned);
    if (!returned)
      fail("ring access did not come back");
    status = words[37:36];
    value  = words[15:0];
  endtask

  task automatic reg_write(input logic [15:0] address, input logic [15:0] data);
    ring_finish(ring_job(JOB_WRITE, {8'h00, RING_WRITE, STATUS_PENDING, 4'h0}, address, data, 3, 0, '0, '0, '0));
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [15:0] value);
    int id;
    id = ring_job(JOB_READ, {8'h00, RING_READ, STATUS_PENDING, 4'h0}, address, '0, 3, 0, '0, '0, '0);
    ring_finish(id);
    value = ring_rx_words[id][15:0];
  endtask

  task automatic reg_check(input logic [15:0] address, input logic [15:0] expected, input logic [15:0] mask);
    ring_finish(ring_job(JOB_CHECK, {8'h00, RING_READ, STATUS_PENDING, 4'h0}, address, '0, 3, 0, expected, mask,
                         '0));
  endtask

  // The low and high reads go out as consecutive frames
  task automatic counter_read(input logic [15:0] address, output logic [31:0] value);
    int id;
    void'(ring_job(JOB_LOW, {8'h00, RING_READ, STATUS_PENDING, 4'h0}, address, '0, 3, 0, '0, '0, '0));
    id = ring_job(JOB_READ, {8'h00, RING_READ, STATUS_PENDING, 4'h0}, address + 16'd1, '0, 3, 0, '0, '0, '0);
    ring_finish(id);
    value = {ring_rx_words[id][15:0], ring_rx_words[id - 1][15:0]};
  endtask

  task automatic counter_check(input logic [15:0] address, input longint expected);
    void'(ring_job(JOB_LOW, {8'h00, RING_READ, STATUS_PENDING, 4'h0}, address, '0, 3, 0, '0, '0, '0));
    ring_finish(ring_job(JOB_HIGH, {8'h00, RING_READ, STATUS_PENDING, 4'h0}, address + 16'd1, '0, 3, 0, '0, '0,
                         32'(expected)));
  endtask

  // ==========================================================================
  // Test helpers
  // ==========================================================================

  int key_serial = 1;

  // The serial number sits in key[87:64], which the key builder leaves alone
  function automatic logic [KEY_W-1:0] fresh_key();
    logic [127:0] bits;
    bits = {$urandom(), $urandom(), $urandom(), $urandom()};
    bits[87:64] = 24'(key_serial);
    key_serial++;
    return bits[KEY_W-1:0];
  endfunction

  // Keys for one set of buckets come from one run of the key builder
  logic [KEY_W-1:0] built_keys [MOST_KEYS];
  int               built_count = 0;
  int               built_next = 0;
  logic [31:0]      built_target;
  logic [2:0]       built_pattern;
  logic [255:0]     built_seeds;

  function automatic logic [KEY_W-1:0] key_in_buckets(input logic [31:0] target, input int pattern, input bit staged);
    if (built_next >= built_count || built_target != target || built_pattern != 3'(pattern)
        || built_seeds != seeds_packed(staged)) begin
      built_target  = target;
      built_pattern = 3'(pattern);
      built_seeds   = seeds_packed(staged);
      built_count   = 0;
      built_next    = 0;
      for (int attempt = 0; attempt < 4 && built_count == 0; attempt++)
        built_count = keys_for_buckets(built_seeds, built_pattern, fresh_key(), target, built_keys);
      if (built_count == 0) begin
        fail($sformatf("bench: no key found for buckets %h", target));
        return '0;
      end
    end
    built_next++;
    return built_keys[built_next - 1];
  endfunction

  function automatic logic [31:0] same_buckets(input logic [7:0] bucket);
    return {bucket, bucket, bucket, bucket};
  endfunction

  // --------------------------------------------------------------------------
  // Empty buckets for planned inserts
  // --------------------------------------------------------------------------

  // A test that names the bank and way of each insert draws its buckets
  // among those that the model holds empty. Earlier entries of the same run
  // otherwise change the least-loaded bank, and where they land depends on
  // the random start.
  localparam int EMPTY_DRAWS = 4096;

  function automatic bit bucket_empty(input int bank, input logic [7:0] bucket);
    for (int way = 0; way < WAYS; way++)
      if (table_model[bank][bucket][way].used)
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic logic [31:0] empty_target(input bit distinct = 1'b0);
    for (int draw = 0; draw < EMPTY_DRAWS; draw++) begin
      logic [31:0] target;
      bit          usable;
      target = $urandom();
      usable = 1'b1;
      for (int bank = 0; bank < BANKS; bank++) begin
        if (!bucket_empty(bank, target[8*bank +: 8]))
          usable = 1'b0;
        for (int other = 0; other < bank; other++)
          if (distinct && target[8*other +: 8] == target[8*bank +: 8])
            usable = 1'b0;
      end
      if (usable)
        return target;
    end
    fail("bench: no set of empty buckets found");
    return '0;
  endfunction

  // First of length consecutive buckets that are empty in every bank
  function automatic logic [7:0] empty_bucket_run(input int length);
    for (int draw = 0; draw < EMPTY_DRAWS; draw++) begin
      logic [7:0] first;
      bit         usable;
      first = 8'($urandom());
      usable = 1'b1;
      for (int step = 0; step < length; step++)
        for (int bank = 0; bank < BANKS; bank++)
          if (!bucket_empty(bank, first + 8'(step)))
            usable = 1'b0;
      if (usable)
        return first;
    end
    fail($sformatf("bench: no run of %0d empty buckets found", length));
    return '0;
  endfunction

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_ring(input int count);
    repeat (count) @(negedge ring_clk);
  endtask

  task automatic check_demands();
    foreach (demand[id])
      fail($sformatf("one-shot entry at bank %0d bucket %h way %0d was looked up while stored and never answered as a hit",
                     id[12:11], id[10:3], id[2:0]));
    demand.delete();
  endtask

  task automatic wait_quiet(input int limit = 20000);
    int waited;
    waited = 0;
    while (lookup_queue.size() != 0 || lkp_req_valid || pending_lookups.size() != 0 || insert_queue.size() != 0
           || ins_valid || insert_busy) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("traffic did not drain within %0d cycles (%0d lookups outstanding, insert busy %b)", limit,
                       pending_lookups.size(), insert_busy));
        return;
      end
    end
    check_demands();
  endtask

  function automatic void push_insert(input logic [INSERT_W-1:0] word);
    insert_queue.push_back(word);
    inserts_queued++;
  endfunction

  task automatic insert_now(input logic [INSERT_W-1:0] word);
    longint target;
    int     waited;
    push_insert(word);
    target = inserts_queued;
    waited = 0;
    while (inserts_finished < target) begin
      @(negedge clk);
      waited++;
      if (waited > 5000) begin
        fail($sformatf("insert of key %h not done after 5000 cycles", word[147:44]));
        return;
      end
    end
  endtask

  task automatic insert_expect(input logic [INSERT_W-1:0] word, input int bank, input int way);
    insert_now(word);
    if (bank < 0) begin
      if (!last_plan.full)
        fail($sformatf("bench: insert of key %h was meant to be full", word[147:44]));
    end else if (last_plan.full || int'(last_plan.bank) != bank || int'(last_plan.way) != way) begin
      fail({$sformatf("bench: insert of key %h planned at bank %0d way %0d full %b, the test meant bank %0d way %0d",
                      word[147:44], last_plan.bank, last_plan.way, last_plan.full, bank, way),
            $sformatf(" (buckets %h of banks 3 to 0 held %0d, %0d, %0d and %0d valid ways)", last_plan.buckets,
                      last_plan.held[15:12], last_plan.held[11:8], last_plan.held[7:4], last_plan.held[3:0])});
    end
  endtask

  task automatic lookup_now(input logic [KEY_W-1:0] key, output response_t response);
    longint sequence_number;
    int     waited;
    sequence_number = push_lookup(key);
    waited = 0;
    while (!responses.exists(sequence_number)) begin
      @(negedge clk);
      waited++;
      if (waited > 5000) begin
        fail($sformatf("lookup of key %h not answered after 5000 cycles", key));
        response = '0;
        return;
      end
    end
    response = responses[sequence_number];
    responses.delete(sequence_number);
  endtask

  task automatic expect_hit(input logic [KEY_W-1:0] key, input bit hit);
    response_t response;
    lookup_now(key, response);
    if (response.hit != hit)
      fail($sformatf("bench: key %h was meant to %s", key, hit ? "hit" : "miss"));
  endtask

  task automatic age_ticks(input int count, input int spacing);
    for (int pulse = 0; pulse < count; pulse++) begin
      @(negedge clk);
      age_tick = 1'b1;
      model_tick();
      @(negedge clk);
      age_tick = 1'b0;
      wait_cycles(spacing - 2);
    end
    wait_cycles(4);
  endtask

  task automatic set_scan_interval(input logic [31:0] interval);
    if (interval == 0) begin
      reg_write(REG_SCAN_IVL_LO, 16'h0000);
      reg_write(REG_SCAN_IVL_HI, 16'h0000);
      wait_cycles(20);
    end else begin
      reg_write(REG_SCAN_IVL_HI, interval[31:16]);
      reg_write(REG_SCAN_IVL_LO, interval[15:0]);
    end
  endtask

  task automatic write_mask(input int pattern, input logic [KEY_W-1:0] mask);
    for (int word = 0; word < 7; word++) begin
      logic [15:0] value;
      logic [15:0] current;
      value = word == 6 ? {8'h00, mask[103:96]} : mask[16*word +: 16];
      current = register_value[mask_address(pattern, word)];
      if (value != current)
        reg_write(mask_address(pattern, word), value);
    end
  endtask

  task automatic write_seed(input int bank, input logic [63:0] seed);
    for (int word = 0; word < 4; word++)
      reg_write(seed_address(bank, word), seed[16*word +: 16]);
  endtask

  // Wildcard patterns of the bench
  function automatic logic [KEY_W-1:0] pattern_mask(input int pattern);
    logic [KEY_W-1:0] mask;
    mask = '1;
    case (pattern)
      1: mask[39:24] = '0;
      2: begin
        mask[103:72] = '0;
        mask[39:24]  = '0;
      end
      3: mask[23:8] = '0;
      default: begin
        mask[103:72] = '0;
        mask[39:8]   = '0;
      end
    endcase
    return mask;
  endfunction

  // ==========================================================================
  // Resets and the clearing sweep
  // ==========================================================================

  task automatic wait_block_end(input int limit);
    int waited;
    waited = 0;
    while (blocking && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (blocking) begin
      report_block();
      fail($sformatf("%s: readies did not rise within %0d cycles", block_reason, limit));
      blocking = 1'b0;
    end
  endtask

  task automatic core_reset_assert();
    @(negedge clk);
    #0.2;
    core_reset_fall();
  endtask

  task automatic core_reset_fall();
    rst_n = 1'b0;
    reset_fall = cycle;
    core_in_reset = 1'b1;
    blocking = 1'b1;
    block_from = cycle + RESET_SYNC_EDGES + 1;
    block_until = -1;
    block_deadline = -1;
    block_reason = "core reset";
  endtask

  task automatic core_reset_release();
    wait_cycles(RESET_SYNC_EDGES + 1);
    pending_lookups.delete();
    if (insert_busy) begin
      insert_busy = 1'b0;
      inserts_finished++;
    end
    @(negedge clk);
    #0.3;
    rst_n = 1'b1;
    core_in_reset = 1'b0;
    model_reset();
    block_until = cycle + RESET_READY_EDGE;
    block_deadline = cycle + RESET_READY_EDGE + 1;
  endtask

  task automatic core_reset(input int hold);
    core_reset_assert();
    wait_cycles(hold);
    core_reset_release();
  endtask

  // Clear request over the ring, with the drain and sweep checked on the way
  task automatic clear_table();
    int          id;
    logic [47:0] words;
    bit          returned;
    realtime     effect;
    int          waited;
    longint      drained;
    clear_pending = 1'b1;
    id = ring_post({8'h00, RING_WRITE, STATUS_PENDING, 4'h0}, REG_CONTROL, 16'h0001, 3, 0);
    while (!ring_header_time.exists(id))
      @(negedge clk);
    effect = ring_header_time[id] + RING_SETTLE * RING_PERIOD;
    while ($realtime < effect)
      @(negedge clk);
    blocking = 1'b1;
    block_from = cycle + 1;
    block_until = -1;
    block_deadline = -1;
    block_reason = "clear request";
    ring_wait(id, words, returned);
    if (!returned || words[37:36] != STATUS_DONE)
      fail("clear request over the ring not performed");

    waited = 0;
    while ((pending_lookups.size() != 0 || insert_busy) && waited < 5000) begin
      @(negedge clk);
      waited++;
    end
    if (last_lookup_accept >= block_from || last_insert_accept >= block_from)
      fail("transfer accepted after the clear request took effect");
    // The sweep starts after the drain and after the request, which takes
    // effect between its header and 12 ring cycles later
    drained = last_completion > ring_header_cycle[id] ? last_completion : ring_header_cycle[id];
    model_sweep();
    block_until = drained + SWEEP_CYCLES;
    block_deadline = (last_completion > block_from ? last_completion : block_from) + SWEEP_CYCLES + SWEEP_SLACK;
    wait_block_end(SWEEP_CYCLES + 2 * SWEEP_SLACK + 100);
    clear_pending = 1'b0;
    $display("clear: readies rose %0d cycles after the request or the drain, whichever came later",
             ready_rise - drained);
  endtask

  task automatic start_bench();
    model_reset();
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(20 * RING_PERIOD);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    @(negedge clk);
    #0.3;
    rst_n = 1'b1;
    monitors_on = 1'b1;
    blocking = 1'b1;
    block_from = cycle + 1;
    block_until = cycle + RESET_READY_EDGE;
    block_deadline = cycle + RESET_READY_EDGE + 1;
    block_reason = "first reset";
    wait_block_end(SWEEP_CYCLES + 2 * SWEEP_SLACK);
  endtask

  task automatic check_hash_vectors();
    int    handle;
    int    checked;
    int    wrong;
    int    line_number;
    string line;
    handle = $fopen("tests/cases/hash_vectors.txt", "r");
    if (handle == 0) begin
      fail("hash vectors tests/cases/hash_vectors.txt cannot be read");
      return;
    end
    checked = 0;
    wrong = 0;
    line_number = 0;
    while (!$feof(handle)) begin
      logic [63:0]      seed;
      logic [2:0]       pattern;
      logic [KEY_W-1:0] key;
      logic [7:0]       bucket;
      int               fields;
      int               blank;
      line = "";
      void'($fgets(line, handle));
      line_number++;
      blank = 1;
      for (int position = 0; position < line.len(); position++)
        if (line.getc(position) != " " && line.getc(position) != "\n" && line.getc(position) != "\t"
            && line.getc(position) != "\r")
          blank = 0;
      if (blank || line.getc(0) == "#")
        continue;
      fields = $sscanf(line, "%h %h %h %h", seed, pattern, key, bucket);
      if (fields != 4) begin
        fail($sformatf("hash vectors line %0d not understood: %s", line_number, line));
        continue;
      end
      if (bucket_hash(seed, pattern, key) != bucket) begin
        fail($sformatf("hash vector line %0d: bench hash %h, vector %h", line_number,
                       bucket_hash(seed, pattern, key), bucket));
        wrong++;
      end
      checked++;
    end
    $fclose(handle);
    if (checked == 0)
      fail("hash vectors file holds no vector");
    $display("hash: %0d vectors read, %0d differ from the bench hash", checked, wrong);
  endtask

  // ==========================================================================
  // Ring accesses placed against clk
  // ==========================================================================

  // A header sampled at one phase of clk reaches the registers a fixed
  // number of clk edges later. The bench holds ring_clk low to sample a
  // header ALIGN_PHASE after a chosen clk edge, and measures the lag once
  // with a clear request, whose readies show the edge at which CONTROL was
  // written. Every register is written through the same crossing.
  localparam realtime ALIGN_PHASE = 0.3;
  localparam realtime ALIGN_LEAD  = 16.0;

  int write_lag    = -1;
  int sweep_length = -1;

  function automatic realtime edge_time(input longint edge_number);
    return cycle_time + real'(edge_number - cycle) * period_ns;
  endfunction

  // Queues a frame whose header the node samples ALIGN_PHASE after the clk
  // edge that brings cycle to edge_number
  task automatic ring_post_at(input logic [2:0] job, input logic [15:0] w0, input logic [15:0] w1,
                              input logic [15:0] w2, input longint edge_number, output int id);
    while (ring_tx.size() > 0 || ring_word != 0 || ring_edge + 3 - ring_last_header < RING_HEADER_GAP)
      @(negedge ring_clk);
    while (edge_time(edge_number) + ALIGN_PHASE - $realtime > ALIGN_LEAD)
      @(negedge clk);
    @(negedge ring_clk);
    if (edge_time(edge_number) + ALIGN_PHASE - $realtime < 1.5 * RING_PERIOD)
      fail($sformatf("bench: header for edge %0d asked for too late, at edge %0d", edge_number, cycle));
    ring_resume = edge_time(edge_number) + ALIGN_PHASE - RING_PERIOD;
    id = ring_job(job, w0, w1, w2, 3, 0, '0, '0, '0);
  endtask

  function automatic string edge_list(input longint edges [$]);
    string text;
    text = "";
    foreach (edges[index])
      text = {text, $sformatf(" %0d", edges[index])};
    return text;
  endfunction

  task automatic check_header_edge(input int id, input longint edge_number);
    while (!ring_header_cycle.exists(id))
      @(negedge clk);
    if (ring_header_cycle[id] != edge_number)
      fail($sformatf("bench: header sampled after clk edge %0d, meant %0d", ring_header_cycle[id], edge_number));
  endtask

  task automatic start_ready_log();
    wait_quiet();
    if (!lkp_req_ready || !ins_ready)
      fail("bench: readies low before an aligned clear request");
    ready_changes.delete();
    ready_before = 1'b1;
    log_ready = 1'b1;
  endtask

  // With the matcher idle and the scanner stopped, one clear request gives
  // the lag from header to readies and the length of a sweep
  task automatic calibrate_ring();
    int     id;
    longint header;
    start_ready_log();
    clear_pending = 1'b1;
    header = cycle + 40;
    ring_post_at(JOB_WRITE, {8'h00, RING_WRITE, STATUS_PENDING, 4'h0}, REG_CONTROL, 16'h0001, header, id);
    check_header_edge(id, header);
    while (ready_changes.size() < 2 && cycle < header + 1000)
      @(negedge clk);
    if (ready_changes.size() < 2) begin
      fail("bench: aligned clear request gave no sweep");
      return;
    end
    write_lag = int'(ready_changes[0] - header);
    sweep_length = int'(ready_changes[1] - ready_changes[0]);
    model_sweep();
    ring_finish(id);
    log_ready = 1'b0;
    clear_pending = 1'b0;
    $display("ring: readies fall %0d edges after an aligned header, and an idle sweep holds them low %0d edges",
             write_lag, sweep_length);
  endtask

  // A write of 1 to CONTROL reaches the register one edge before, at and one
  // edge after the edge at which the sweep clears it. Before, it is folded
  // into the running sweep. At the edge and after, it is kept, the readies
  // stay high for offset + 1 cycles and a second sweep follows.
  task automatic race_clear_end();
    for (int offset = -1; offset <= 1; offset++) begin
      int     first_id;
      int     second_id;
      longint header;
      longint fall;
      longint rise;
      longint expected [$];
      start_ready_log();
      clear_pending = 1'b1;
      header = cycle + 40;
      ring_post_at(JOB_WRITE, {8'h00, RING_WRITE, STATUS_PENDING, 4'h0}, REG_CONTROL, 16'h0001, header, first_id);
      fall = header + write_lag;
      rise = fall + sweep_length;
      ring_post_at(JOB_WRITE, {8'h00, RING_WRITE, STATUS_PENDING, 4'h0}, REG_CONTROL, 16'h0001,
                   rise + 1 + offset - write_lag, second_id);
      check_header_edge(second_id, rise + 1 + offset - write_lag);
      expected = '{fall, rise};
      if (offset >= 0)
        expected = '{fall, rise, rise + 1 + offset, rise + 1 + offset + sweep_length};
      while (cycle < expected[expected.size() - 1] + 60)
        @(negedge clk);
      if (ready_changes != expected)
        fail($sformatf("CONTROL written %0d edges from the end of a sweep: readies changed at edges%s, expected%s",
                       offset, edge_list(ready_changes), edge_list(expected)));
      for (int sweep = 0; sweep < expected.size() / 2; sweep++)
        model_sweep();
      log_ready = 1'b0;
      clear_pending = 1'b0;
      reg_check(REG_CONTROL, 16'h0000, 16'h0001);
    end
    $display("ring: CONTROL written one edge before, at and after the end of a sweep");
  endtask

  // A write to ECC_WAY reaches the register one edge before, at and one edge
  // after the edge at which a stored insert clears its flip bits. Flips A and
  // B armed on one bit cancel, so the stored word is clean. The write before
  // that edge loses its flip bits, and the two others are kept.
  task automatic race_flip_clear();
    int insert_lag;
    insert_now(insert_word(fresh_key(), $urandom(), 0, 1'b0, 50));
    insert_lag = int'(insert_done_edge - insert_accepted);
    for (int offset = -1; offset <= 1; offset++) begin
      int          id;
      longint      header;
      longint      landing;
      longint      accept;
      logic [47:0] words;
      bit          returned;
      logic [15:0] value;
      logic [15:0] expected;
      reg_write(REG_ECC_WAY, 16'h8585);
      header  = cycle + 60;
      landing = header + write_lag - 2;
      accept  = landing - offset - insert_lag;
      ring_post_at(JOB_RAW, {8'h00, RING_WRITE, STATUS_PENDING, 4'h0}, REG_ECC_WAY, 16'h8686, header, id);
      if (cycle >= accept - 2)
        fail($sformatf("bench: insert for edge %0d asked for too late, at edge %0d", accept, cycle));
      while (cycle < accept - 2)
        @(negedge clk);
      push_insert(insert_word(fresh_key(), $urandom(), 0, 1'b0, 50));
      while (insert_busy || insert_queue.size() > 0 || ins_valid)
        @(negedge clk);
      check_header_edge(id, header);
      if (insert_accepted != accept || insert_done_edge != landing - offset)
        fail($sformatf("bench: insert accepted at edge %0d and done at %0d, meant %0d and %0d", insert_accepted,
                       insert_done_edge, accept, landing - offset));
      ring_wait(id, words, returned);
      if (!returned || words[37:36] != STATUS_DONE)
        fail($sformatf("ECC_WAY write against the flip clear: status %0d", words[37:36]));
      expected = offset < 0 ? 16'h0606 : 16'h8686;
      reg_read(REG_ECC_WAY, value);
      if (value != expected)
        fail($sformatf("ECC_WAY written %0d edges from the edge that clears the flips reads %h, expected %h", offset,
                       value, expected));
      reg_write(REG_ECC_WAY, 16'h0000);
    end
    $display("ecc: ECC_WAY written one edge before, at and after the flips clear, insert done %0d edges after acceptance",
             insert_lag);
  endtask

  // ECC_WAY and then ECC_RESULT armed by a write that reaches the register
  // while an insert is in flight, after its BUILD cycle sampled the register
  // clear. That insert stores clean words and leaves the flips armed, and
  // the next insert takes them.
  task automatic flips_after_build();
    for (int target = 0; target < 2; target++) begin
      logic [15:0]      address;
      logic [15:0]      armed;
      logic [15:0]      disarmed;
      logic [15:0]      mask;
      int               landing;
      int               id;
      longint           header;
      longint           accept;
      logic [KEY_W-1:0] key;
      logic [31:0]      result;
      response_t        response;

      // The ECC_WAY write lands before the insert write issues, the
      // ECC_RESULT write after it but before the result write
      address  = target == 0 ? REG_ECC_WAY : REG_ECC_RESULT;
      armed    = target == 0 ? 16'h0091 : 16'h0045;
      disarmed = target == 0 ? 16'h0011 : 16'h0005;
      mask     = target == 0 ? 16'hFFFF : 16'h7F7F;
      landing  = target == 0 ? 5 : 16;

      wait_quiet();
      header = cycle + 60;
      accept = header + write_lag - 2 - landing;
      ring_post_at(JOB_WRITE, {8'h00, RING_WRITE, STATUS_PENDING, 4'h0}, address, armed, header, id);
      if (cycle >= accept - 2)
        fail($sformatf("bench: insert for edge %0d asked for too late, at edge %0d", accept, cycle));
      while (cycle < accept - 2)
        @(negedge clk);
      key    = fresh_key();
      result = {16'h0EB0, 16'(target)};
      push_insert(insert_word(key, result, 0, 1'b0, 50));
      while (insert_busy || insert_queue.size() > 0 || ins_valid)
        @(negedge clk);
      check_header_edge(id, header);
      if (insert_accepted != accept)
        fail($sformatf("bench: insert accepted at edge %0d, meant %0d", insert_accepted, accept));
      ring_finish(id);

      reg_check(address, armed, mask);
      lookup_now(key, response);
      if (!response.hit || response.result != result)
        fail($sformatf("insert with %s armed %0d edges after acceptance: hit %b result %h, expected %h",
                       target == 0 ? "ECC_WAY" : "ECC_RESULT", landing, response.hit, response.result, result));
      counter_check(REG_WAY_CORR, way_corr_count);
      counter_check(REG_RES_CORR, res_corr_count);

      key = fresh_key();
      insert_now(insert_word(key, result + 32'h100, 0, 1'b0, 50));
      reg_check(address, disarmed, mask);
      expect_hit(key, 1'b1);
      counter_check(REG_WAY_CORR, way_corr_count);
      counter_check(REG_RES_CORR, res_corr_count);
    end
    $display("ecc: ECC_WAY and ECC_RESULT armed inside an insert, after its BUILD cycle");
  endtask

  // Frames for this node closer than the header gap: one that arrives while
  // the previous access is in progress is not performed, and comes back with
  // status 2, its write data or a read value of 0
  task automatic ring_busy_frames();
    for (int spacing = 4; spacing <= 5; spacing++)
      for (int operation = 0; operation < 2; operation++) begin
        frame_t      frame;
        int          id;
        logic [47:0] words;
        bit          returned;
        logic [15:0] kept;
        string       kind;
        kept = 16'h0450 + 16'(spacing);
        kind = operation == 0 ? "read" : "write";
        void'(ring_job(JOB_WRITE, {8'h00, RING_WRITE, STATUS_PENDING, 4'h0}, REG_AGE_UNIT, kept, 3, 0, '0, '0, '0));
        id = ring_post({8'h00, 2'(operation), STATUS_PENDING, 4'h0}, REG_AGE_UNIT, 16'h0BAD, 3, 0);
        frame = ring_tx[ring_tx.size() - 1];
        frame.spacing = 5'(spacing);
        ring_tx[ring_tx.size() - 1] = frame;
        ring_wait(id, words, returned);
        if (!returned || words[37:36] != STATUS_NOT_RUN || words[15:0] != (operation == 0 ? 16'h0000 : 16'h0BAD))
          fail($sformatf("%s %0d ring cycles after the previous header came back as %h, expected status 2", kind,
                         spacing, words));
        reg_check(REG_AGE_UNIT, kept, 16'hFFFF);
      end
    reg_write(REG_AGE_UNIT, AGE_UNIT_RESET);
  endtask

  // ==========================================================================
  // Run 1: workload
  // ==========================================================================

  task automatic test_workload();
    logic [KEY_W-1:0] normal [$];
    logic [KEY_W-1:0] oneshot [$];
    logic [KEY_W-1:0] chain_hit [$];
    logic [KEY_W-1:0] chain_miss [$];
    int               one_index;
    longint           first_edge;
    longint           last_edge;
    int               answered;
    int               claims;
    real              accepted_rate;
    real              answered_rate;
    logic [31:0]      replays;
    logic [31:0]      probes;

    for (int pattern = 1; pattern <= 4; pattern++)
      write_mask(pattern, pattern_mask(pattern));
    reg_write(REG_PATTERN_EN, 16'h000F);
    set_scan_interval(32'd11);
    clear_table();

    // Table contents
    for (int index = 0; index < 96; index++) begin
      normal.push_back(fresh_key());
      insert_now(insert_word(normal[index], $urandom(), 0, 1'b0, 200));
    end
    for (int index = 0; index < 64; index++) begin
      oneshot.push_back(fresh_key());
      insert_now(insert_word(oneshot[index], $urandom(), 0, 1'b1, 200));
    end
    for (int index = 0; index < 64; index++) begin
      chain_hit.push_back(fresh_key());
      insert_now(insert_word(chain_hit[index], $urandom(), 4, 1'b0, 200));
      chain_miss.push_back(fresh_key());
    end
    wait_quiet();

    // Stream: one lookup in eight runs the whole chain, one exact lookup in
    // 55 takes a one-shot entry
    keep_responses = 1'b0;
    log_workload = 1'b1;
    accept_log.delete();
    answer_log.delete();
    claim_log.delete();
    one_index = 0;
    for (int index = 0; index < 4000; index++) begin
      if (index % 8 == 7)
        void'(push_lookup((index / 8) % 2 == 0 ? chain_hit[(index / 16) % 64] : chain_miss[(index / 16) % 64]));
      else if (index % 55 == 3 && one_index < 64)
        void'(push_lookup(oneshot[one_index++]));
      else
        void'(push_lookup(normal[$urandom_range(95)]));
    end

    // Age ticks come every 1,000 cycles instead of every 1 ms, so the tick
    // logic toggles. At the reset AGE_UNIT the age counter stays at 0.
    fork
      age_ticks(8, 1000);
    join_none
    wait_quiet(40000);
    log_workload = 1'b0;
    keep_responses = 1'b1;

    // Steady window from the 500th to the 3500th acceptance
    first_edge = accept_log[500];
    last_edge  = accept_log[3500];
    answered = 0;
    foreach (answer_log[index])
      if (answer_log[index] > first_edge && answer_log[index] <= last_edge)
        answered++;
    claims = 0;
    foreach (claim_log[index])
      if (claim_log[index] > first_edge && claim_log[index] <= last_edge)
        claims++;
    accepted_rate = 3000.0 / real'(last_edge - first_edge);
    answered_rate = real'(answered) / real'(last_edge - first_edge);
    $display("workload: %0d accepted and %0d answered in %0d cycles, SCAN_IVL 11", 3000, answered,
             last_edge - first_edge);
    figure("lookups_per_cycle", accepted_rate < answered_rate ? accepted_rate : answered_rate);
    figure("accepted_lookups_per_cycle", accepted_rate);
    figure("answered_lookups_per_cycle", answered_rate);
    figure("consume_slot_share", real'(claims) / real'(last_edge - first_edge));
    figure("workload_from_ns", real'(first_edge) * period_ns);
    figure("workload_to_ns", real'(last_edge) * period_ns);
    if (accepted_rate < 0.5 || answered_rate < 0.5)
      fail($sformatf("workload sustained %0.3f accepted and %0.3f answered lookups per cycle, below 0.5",
                     accepted_rate, answered_rate));

    // Counters against the bench's own counts
    counter_check(REG_CONSUMED, consumed_count);
    counter_check(REG_INSERTS, inserts_count);
    counter_check(REG_INS_FULL, ins_full_count);
    for (int pattern = 0; pattern < 5; pattern++)
      counter_check(REG_HITS + 16'(2 * pattern), hits_count[pattern]);
    counter_read(REG_REPLAYS, replays);
    figure("workload_replays", real'(replays));
    for (int pattern = 0; pattern < 5; pattern++) begin
      counter_read(REG_PROBES + 16'(2 * pattern), probes);
      if (longint'(probes) < probes_count[pattern] || longint'(probes) > probes_count[pattern] + longint'(replays))
        fail($sformatf("PROBES%0d reads %0d, the bench counts %0d lookup probes and %0d replays", pattern, probes,
                       probes_count[pattern], replays));
    end
  endtask

  // ==========================================================================
  // Run 2: latency
  // ==========================================================================

  // An insert under a new lookup in every cycle. A new lookup probe
  // (priority 5) passes an insert read (priority 6) until the read has been
  // pending 8 cycles unserved; it then has priority 3 and is issued. With
  // only exact probes, no one-shot entry and the scanner stopped, nothing
  // else competes, so the insert is done in cycle 21 + 8. The insert is
  // offered at 8 phases of the lookup stream, and a cycle in which no lookup
  // was accepted while the insert was in flight fails the bench, since the
  // load would then not be full.
  localparam int INSERT_READ_WAIT = 8;

  task automatic test_insert_under_lookups();
    longint lookups_at_accept;
    longint cycle_at_accept;
    int     waited;
    if (register_value[REG_PATTERN_EN][3:0] != 4'd0)
      fail("bench: the insert under lookups needs patterns 1 to 4 off");
    for (int phase = 0; phase < 8; phase++) begin
      for (int index = 0; index < 64; index++)
        void'(push_lookup(fresh_key()));
      wait_cycles(16 + phase);
      push_insert(insert_word(fresh_key(), $urandom(), 0, 1'b0, 100));
      waited = 0;
      while (!insert_busy && waited < 100) begin
        @(negedge clk);
        waited++;
      end
      if (!insert_busy) begin
        fail($sformatf("insert under a lookup in every cycle, phase %0d: not accepted within 100 cycles", phase));
        return;
      end
      lookups_at_accept = accepted_lookups;
      cycle_at_accept   = cycle;
      waited = 0;
      while (insert_busy && waited < 100) begin
        @(negedge clk);
        waited++;
      end
      if (insert_busy) begin
        fail($sformatf("insert under a lookup in every cycle, phase %0d: not done within 100 cycles", phase));
        return;
      end
      if (accepted_lookups - lookups_at_accept != cycle - cycle_at_accept)
        fail($sformatf("bench: %0d lookups accepted in the %0d cycles of the insert at phase %0d, one a cycle needed",
                       accepted_lookups - lookups_at_accept, cycle - cycle_at_accept, phase));
      if (last_insert_cycles != 21 + INSERT_READ_WAIT)
        fail($sformatf("insert under a lookup in every cycle, phase %0d: done in cycle %0d, specified %0d", phase,
                       last_insert_cycles, 21 + INSERT_READ_WAIT));
      wait_quiet();
    end
  endtask

  task automatic test_latency();
    logic [31:0]      target;
    logic [KEY_W-1:0] exact [4];
    logic [KEY_W-1:0] fallback [4];
    int               exact_cycles [4];
    int               fallback_cycles [4];
    response_t        response;

    check_hash_vectors();
    set_scan_interval(32'd0);

    // One key per bank: four keys on one set of buckets fill banks 0 to 3
    target = empty_target();
    for (int bank = 0; bank < 4; bank++) begin
      exact[bank] = key_in_buckets(target, 0, 1'b0);
      insert_expect(insert_word(exact[bank], $urandom(), 0, 1'b0, 100), bank, 0);
      if (last_insert_cycles != 21)
        fail($sformatf("uncontended stored insert done in cycle %0d, specified 21", last_insert_cycles));
    end
    figure("insert_done_cycles", real'(last_insert_cycles));
    insert_expect(insert_word(fresh_key(), $urandom(), 5, 1'b0, 100), -1, 0);
    if (last_insert_cycles != 1)
      fail($sformatf("insert of pattern 5 done in cycle %0d, specified 1", last_insert_cycles));

    for (int bank = 0; bank < 4; bank++) begin
      exact_cycles[bank] = -1;
      for (int repeat_index = 0; repeat_index < 3; repeat_index++) begin
        wait_cycles(5);
        lookup_now(exact[bank], response);
        if (!response.hit)
          fail($sformatf("exact lookup in bank %0d missed", bank));
        if (exact_cycles[bank] >= 0 && int'(response.latency) != exact_cycles[bank])
          fail($sformatf("exact hit in bank %0d took %0d and then %0d cycles", bank, exact_cycles[bank],
                         response.latency));
        exact_cycles[bank] = int'(response.latency);
      end
      figure($sformatf("exact_hit_cycles_bank%0d", bank), real'(exact_cycles[bank]));
      if (exact_cycles[bank] != EXACT_HIT_CYCLES)
        fail($sformatf("uncontended exact hit in bank %0d answered in cycle %0d, specified %0d", bank,
                       exact_cycles[bank], EXACT_HIT_CYCLES));
    end

    // One fallback step per bank: an exact miss, then a hit on pattern 1
    reg_write(REG_PATTERN_EN, 16'h0001);
    target = empty_target();
    for (int bank = 0; bank < 4; bank++) begin
      fallback[bank] = key_in_buckets(target, 1, 1'b0);
      insert_expect(insert_word(fallback[bank], $urandom(), 1, 1'b0, 100), bank, 0);
    end
    for (int bank = 0; bank < 4; bank++) begin
      wait_cycles(5);
      lookup_now(fallback[bank], response);
      if (!response.hit || response.pattern != 3'd1)
        fail($sformatf("fallback lookup in bank %0d did not hit on pattern 1", bank));
      fallback_cycles[bank] = int'(response.latency);
      figure($sformatf("fallback_hit_cycles_bank%0d", bank), real'(fallback_cycles[bank]));
      if (fallback_cycles[bank] - exact_cycles[bank] < PATTERN_STEP_MIN)
        fail($sformatf("pattern step in bank %0d is %0d cycles, at least %0d specified", bank,
                       fallback_cycles[bank] - exact_cycles[bank], PATTERN_STEP_MIN));
      if (fallback_cycles[bank] != fallback_cycles[0])
        fail($sformatf("fallback hit takes %0d cycles in bank %0d and %0d in bank 0", fallback_cycles[bank], bank,
                       fallback_cycles[0]));
    end

    // Full chain of five probes that misses
    reg_write(REG_PATTERN_EN, 16'h000F);
    wait_cycles(5);
    lookup_now(fresh_key(), response);
    figure("miss_chain_cycles", real'(response.latency));
    if (int'(response.latency) < EXACT_HIT_CYCLES + 4 * PATTERN_STEP_MIN)
      fail($sformatf("five-probe miss answered in %0d cycles, under %0d", response.latency,
                     EXACT_HIT_CYCLES + 4 * PATTERN_STEP_MIN));
    wait_quiet();

    // Seed bits 31:8 reach the S-box of the nibbles that no key bit reaches.
    // Sixteen seed sets give those nibbles every value, and one set of
    // buckets is filled under each. The ports show a bucket only as the keys
    // that share it, so a changed S-box entry at such a nibble, which every
    // key of the set then meets, shows only where it sends keys of the set
    // to different buckets. The key builder varies only the low 9 or 10
    // bits of each 16-bit key group, and where the entry's change meets only
    // key bits that are the same in every key of a set, it moves them all
    // alike. Each seed set therefore fills three sets of buckets, each from
    // keys of its own random base, and every key that the builder gave for a
    // set beyond the 24 that fill it is inserted as well and must find the
    // four buckets full.
    for (int value = 0; value < 16; value++) begin
      for (int bank = 0; bank < 4; bank++) begin
        reg_write(seed_address(bank, 0), {{2{4'(value)}}, 8'($urandom())});
        reg_write(seed_address(bank, 1), {4{4'(value)}});
      end
      clear_table();
      for (int set = 0; set < 3; set++) begin
        int probes;
        target = empty_target();
        for (int index = 0; index < 4 * WAYS; index++)
          insert_expect(insert_word(key_in_buckets(target, 0, 1'b0), $urandom(), 0, 1'b0, 50), index % 4,
                        index / 4);
        probes = built_count - built_next;
        if (probes < 1)
          probes = 1;
        for (int probe = 0; probe < probes; probe++) begin
          insert_expect(insert_word(key_in_buckets(target, 0, 1'b0), $urandom(), 0, 1'b0, 50), -1, 0);
          if (last_insert_cycles != 11)
            fail($sformatf("uncontended full insert done in cycle %0d, specified 11", last_insert_cycles));
        end
      end
    end

    // Last, as it draws keys of its own
    reg_write(REG_PATTERN_EN, 16'h0000);
    test_insert_under_lookups();
  endtask

  // ==========================================================================
  // Run 3: idle
  // ==========================================================================

  bit ticks_done;

  task automatic test_idle();
    for (int index = 0; index < 32; index++)
      insert_now(insert_word(fresh_key(), $urandom(), 0, 1'b0, 200));

    // The scanner reads every 1,024 cycles, far more often than at its reset
    // interval, and age ticks come every 2,000 cycles, so idle activity errs
    // high.
    set_scan_interval(32'd1024);
    wait_quiet();
    figure("idle_from_ns", $realtime);
    idle_ready_low = 0;
    count_ready_low = 1'b1;
    ticks_done = 1'b0;
    fork
      begin
        age_ticks(10, 2000);
        ticks_done = 1'b1;
      end
      begin
        for (int frame = 0; !ticks_done; frame++) begin
          int          id;
          logic [47:0] words;
          bit          returned;
          if (frame % 3 == 2) begin
            id = ring_post({8'h02, RING_READ, STATUS_PENDING, 4'h0}, REG_INSERTS, 16'h0000, 3, 0);
            ring_wait(id, words, returned);
            if (!returned || words[47:40] != 8'h01 || words[37:36] != STATUS_PENDING)
              fail("frame for a later node not passed on with its hop count lowered");
          end else begin
            reg_check(REG_PROBES + 16'(2 * (frame % 5)), 16'h0000, 16'hFFFF);
          end
        end
      end
    join
    figure("idle_to_ns", $realtime);
    count_ready_low = 1'b0;
    if (idle_ready_low != 0)
      fail($sformatf("readies fell for %0d cycles while idle", idle_ready_low));
    counter_check(REG_INSERTS, inserts_count);
    counter_check(REG_PROBES, 0);
    reg_check(REG_STATUS, 16'h0000, 16'h0007);
  endtask

  // ==========================================================================
  // Run 4: core reset alone
  // ==========================================================================

  task automatic check_reset_registers();
    reg_check(REG_STATUS, 16'h0000, 16'h0007);
    reg_check(REG_CONTROL, 16'h0000, 16'h0001);
    reg_check(REG_PATTERN_EN, 16'h0000, 16'h000F);
    reg_check(REG_AGE_UNIT, AGE_UNIT_RESET, 16'hFFFF);
    reg_check(REG_SCAN_IVL_LO, SCAN_IVL_RESET[15:0], 16'hFFFF);
    reg_check(REG_SCAN_IVL_HI, SCAN_IVL_RESET[31:16], 16'hFFFF);
    reg_check(REG_ECC_WAY, 16'h0000, 16'hFFFF);
    reg_check(REG_ECC_RESULT, 16'h0000, 16'h7F7F);
    for (int pattern = 1; pattern <= 4; pattern++)
      for (int word = 0; word < 7; word++)
        reg_check(mask_address(pattern, word), word == 6 ? 16'h00FF : 16'hFFFF, 16'hFFFF);
    for (int bank = 0; bank < 4; bank++)
      for (int word = 0; word < 4; word++)
        reg_check(seed_address(bank, word), seed_at_reset(bank)[16*word +: 16], 16'hFFFF);
  endtask

  // With replays possible, each PROBES count may exceed the bench's count by
  // up to REPLAYS
  task automatic check_counters(input bit no_replays = 1'b1);
    logic [31:0] replays;
    logic [31:0] probes;
    counter_check(REG_INSERTS, inserts_count);
    counter_check(REG_INS_FULL, ins_full_count);
    counter_check(REG_CONSUMED, consumed_count);
    counter_check(REG_EXPIRED, expired_count);
    counter_read(REG_REPLAYS, replays);
    if (no_replays && replays != 0)
      fail($sformatf("REPLAYS reads %0d where no bucket was locked", replays));
    for (int pattern = 0; pattern < 5; pattern++) begin
      counter_check(REG_HITS + 16'(2 * pattern), hits_count[pattern]);
      counter_read(REG_PROBES + 16'(2 * pattern), probes);
      if (longint'(probes) < probes_count[pattern] || longint'(probes) > probes_count[pattern] + longint'(replays))
        fail($sformatf("PROBES%0d reads %0d, the bench counts %0d lookup probes and %0d replays", pattern, probes,
                       probes_count[pattern], replays));
    end
  endtask

  task automatic test_core_reset();
    logic [KEY_W-1:0] old_keys [16];
    logic [KEY_W-1:0] probe_key;
    logic [31:0]      target;
    int               id;
    logic [47:0]      words;
    bit               returned;

    for (int index = 0; index < 16; index++) begin
      old_keys[index] = fresh_key();
      insert_now(insert_word(old_keys[index], $urandom(), 0, 1'b0, 200));
    end
    reg_write(REG_PATTERN_EN, 16'h0005);
    reg_write(REG_AGE_UNIT, 16'h0007);
    reg_write(REG_SCAN_IVL_HI, 16'h0002);
    reg_write(REG_SCAN_IVL_LO, 16'h1234);
    reg_write(REG_ECC_WAY, 16'h0A05);
    reg_write(REG_ECC_RESULT, 16'h0203);
    reg_write(mask_address(1, 0), 16'h1234);
    reg_write(seed_address(2, 1), 16'hBEEF);

    // Reset in mid-traffic: lookups, an insert and ring frames in flight
    for (int index = 0; index < 400; index++)
      void'(push_lookup(index % 3 == 0 ? fresh_key() : old_keys[index % 16]));
    wait_cycles(60);
    push_insert(insert_word(fresh_key(), $urandom(), 0, 1'b0, 10));
    id = ring_post({8'h00, RING_READ, STATUS_PENDING, 4'h0}, REG_PATTERN_EN, 16'h0000, 3, 0);
    wait_cycles(8);
    core_reset_assert();
    ring_wait(id, words, returned);
    if (!returned)
      fail("ring frame in flight at the core reset did not come back");
    else if (words[37:36] == STATUS_DONE && words[15:0] != 16'h0005)
      fail($sformatf("read across the core reset returned %h with status 1", words[15:0]));
    else if (words[37:36] == STATUS_NOT_RUN && words[15:0] != 16'h0000)
      fail($sformatf("read across the core reset returned %h with status 2", words[15:0]));
    else if (words[37:36] != STATUS_DONE && words[37:36] != STATUS_NOT_RUN)
      fail($sformatf("read across the core reset returned status %0d", words[37:36]));

    // Accesses during the reset get status 2 and the ring still forwards
    wait_ring(3);
    begin
      logic [1:0]  status;
      logic [15:0] value;
      ring_access(RING_READ, REG_AGE_UNIT, 16'h0000, status, value);
      if (status != STATUS_NOT_RUN || value != 16'h0000)
        fail($sformatf("read during core reset: status %0d data %h, expected 2 and 0", status, value));
      ring_access(RING_WRITE, REG_PATTERN_EN, 16'h000F, status, value);
      if (status != STATUS_NOT_RUN || value != 16'h000F)
        fail($sformatf("write during core reset: status %0d data %h, expected 2 and 000f", status, value));
    end
    id = ring_post({8'h01, RING_READ, STATUS_PENDING, 4'h0}, REG_AGE_UNIT, 16'h1234, 3, 0);
    ring_wait(id, words, returned);
    if (!returned || words != {8'h00, RING_READ, STATUS_PENDING, 4'h0, REG_AGE_UNIT, 16'h1234})
      fail($sformatf("frame for the next node came back as %h during core reset", words));
    id = ring_post({8'h03, RING_WRITE, STATUS_DONE, 4'h0}, REG_AGE_UNIT, 16'h4321, 3, 0);
    ring_wait(id, words, returned);
    if (!returned || words != {8'h03, RING_WRITE, STATUS_DONE, 4'h0, REG_AGE_UNIT, 16'h4321})
      fail($sformatf("frame already done came back as %h during core reset", words));

    // Release with a lookup and an insert waiting at the ports
    probe_key = old_keys[0];
    lookup_queue.delete();
    inserts_queued -= insert_queue.size();
    insert_queue.delete();
    void'(push_lookup(probe_key));
    push_insert(insert_word(fresh_key(), 32'h600D_0001, 0, 1'b0, 10));
    wait_cycles(4);
    core_reset_release();

    // During the sweep a register access is performed and shows it
    wait_ring(2);
    reg_check(REG_STATUS, 16'h0001, 16'h0001);
    reg_check(REG_CONTROL, 16'h0000, 16'h0001);
    wait_block_end(SWEEP_CYCLES + 2 * SWEEP_SLACK);
    if (last_lookup_accept != ready_rise || last_insert_accept != ready_rise)
      fail($sformatf("lookup accepted at edge %0d and insert at %0d, readies rose at %0d", last_lookup_accept,
                     last_insert_accept, ready_rise));
    $display("core reset: readies rose %0d edges after rst_n", ready_rise - block_until + RESET_READY_EDGE);
    wait_quiet();
    expect_hit(probe_key, 1'b0);
    check_reset_registers();
    check_counters();

    // A ring access whose request spans the end of a core reset is either
    // not performed (status 2, data 0) or performed after it (status 1 with
    // the reset value). The read before each reset leaves 0007 behind.
    for (int offset = 0; offset <= 10; offset++) begin
      reg_write(REG_AGE_UNIT, 16'h0007);
      reg_check(REG_AGE_UNIT, 16'h0007, 16'hFFFF);
      core_reset_assert();
      wait_cycles(8);
      id = ring_post({8'h00, RING_READ, STATUS_PENDING, 4'h0}, REG_AGE_UNIT, 16'h0000, 3, 0);
      while (!ring_header_edge.exists(id))
        @(negedge ring_clk);
      wait_ring(offset);
      core_reset_release();
      ring_wait(id, words, returned);
      if (!returned)
        fail("ring read across the end of a core reset did not come back");
      else if (!(words[37:36] == STATUS_NOT_RUN && words[15:0] == 16'h0000)
               && !(words[37:36] == STATUS_DONE && words[15:0] == AGE_UNIT_RESET))
        fail($sformatf("ring read released %0d ring cycles after its header: status %0d data %h", offset,
                       words[37:36], words[15:0]));
      wait_block_end(SWEEP_CYCLES + 2 * SWEEP_SLACK);
    end
    check_reset_registers();

    // A core reset with a write in the bank pipeline, once per offset
    target = empty_target();
    for (int offset = 4; offset <= 20; offset++) begin
      logic [KEY_W-1:0] key;
      key = key_in_buckets(target, 0, 1'b0);
      push_insert(insert_word(key, $urandom(), 0, 1'b0, 10));
      while (!insert_busy)
        @(negedge clk);
      while (cycle < insert_accepted + offset - 1)
        @(negedge clk);
      core_reset(6);
      wait_block_end(SWEEP_CYCLES + 2 * SWEEP_SLACK);
      wait_quiet();
      expect_hit(key, 1'b0);
    end

    // Every way of those buckets is free again
    for (int index = 0; index < 4 * WAYS; index++)
      insert_expect(insert_word(key_in_buckets(target, 0, 1'b0), $urandom(), 0, 1'b0, 10), index % 4, index / 4);
    insert_expect(insert_word(key_in_buckets(target, 0, 1'b0), $urandom(), 0, 1'b0, 10), -1, 0);
    wait_quiet();
    check_counters();
  endtask

  // Queues topped up, so lkp_req_valid and ins_valid stay 1
  task automatic offer_cycles(input int count);
    repeat (count) begin
      while (lookup_queue.size() < 8)
        void'(push_lookup(fresh_key()));
      while (insert_queue.size() < 2)
        push_insert(insert_word(fresh_key(), $urandom(), 0, 1'b0, 200));
      @(negedge clk);
    end
  endtask

  // rst_n falls at six phases after a rising edge of clk, and ins_ready is
  // steered to rise 1 to 5 edges after the fall, from the insert latency
  // just measured. lkp_req_ready stays 1 with free contexts. A transfer at
  // an edge that samples the core reset fails the core's own assertions.
  task automatic core_reset_phases();
    real              phases [6] = '{0.01, 0.2, 0.4, 0.6, 0.8, 0.99};
    int               resets;
    int               lookup_open;
    int               insert_open;
    logic [KEY_W-1:0] key;

    resets = 0;
    lookup_open = 0;
    insert_open = 0;
    foreach (phases[index]) begin
      for (int lead = 1; lead <= 5; lead++) begin
        longint done;
        longint fall;

        // Next rise of ins_ready
        offer_cycles(1);
        done = insert_done_edge;
        while (insert_done_edge == done)
          offer_cycles(1);
        while (!(insert_busy && insert_accepted > insert_done_edge))
          offer_cycles(1);
        fall = insert_accepted + last_insert_cycles + 2 - lead;
        if (cycle >= fall) begin
          fail($sformatf("bench: insert of %0d cycles too short to place rst_n %0d edges ahead", last_insert_cycles,
                         lead));
          continue;
        end
        while (cycle < fall - 1)
          offer_cycles(1);

        // Reset at the chosen phase
        @(posedge clk);
        #(phases[index] * period_ns);
        core_reset_fall();
        wait_cycles(2);
        core_reset_release();
        resets++;
        if (last_lookup_accept == fall + RESET_SYNC_EDGES)
          lookup_open++;
        if (last_insert_accept == fall + RESET_SYNC_EDGES)
          insert_open++;
        wait_block_end(SWEEP_CYCLES + 2 * SWEEP_SLACK);
        wait_quiet();
      end
    end

    // A port left shut up to the last open edge would make the case vacuous
    if (lookup_open == 0 || insert_open == 0)
      fail($sformatf("bench: of %0d core resets, %0d took a lookup and %0d an insert on the last open edge", resets,
                     lookup_open, insert_open));
    $display("core reset phases: %0d resets, lookup taken on the last open edge in %0d, insert in %0d", resets,
             lookup_open, insert_open);

    // Nothing outstanding, and both ports work
    if (pending_lookups.size() != 0 || insert_busy || inserts_finished != inserts_queued)
      fail($sformatf("after the core resets: %0d lookups outstanding, insert busy %b, %0d of %0d inserts finished",
                     pending_lookups.size(), insert_busy, inserts_finished, inserts_queued));
    key = fresh_key();
    insert_now(insert_word(key, 32'h600D_0002, 0, 1'b0, 200));
    expect_hit(key, 1'b1);
  endtask

  // ==========================================================================
  // Run 5: ring reset alone
  // ==========================================================================

  task automatic test_ring_reset();
    logic [KEY_W-1:0] keys [16];
    logic [15:0]      value;
    int               id;
    int               lost_id;
    logic [47:0]      words;
    bit               returned;

    for (int index = 0; index < 16; index++) begin
      keys[index] = fresh_key();
      insert_now(insert_word(keys[index], $urandom(), 0, 1'b0, 200));
    end
    reg_write(REG_PATTERN_EN, 16'h0003);
    reg_write(REG_AGE_UNIT, 16'h0011);

    // Traffic on clk carries on across the ring reset
    for (int index = 0; index < 600; index++)
      void'(push_lookup(index % 4 == 0 ? fresh_key() : keys[index % 16]));
    wait_cycles(40);
    push_insert(insert_word(fresh_key(), $urandom(), 0, 1'b0, 10));

    // A write caught in the node may or may not be performed, and a frame
    // sent during the reset is dropped
    lost_id = ring_post({8'h00, RING_WRITE, STATUS_PENDING, 4'h0}, REG_AGE_UNIT, 16'h0055, 3, 0);
    while (!ring_header_edge.exists(lost_id))
      @(negedge ring_clk);
    wait_ring(4);
    #0.7;
    ring_rst_n = 1'b0;
    id = ring_post({8'h00, RING_WRITE, STATUS_PENDING, 4'h0}, REG_PATTERN_EN, 16'h000F, 3, 0);
    while (!ring_header_edge.exists(id))
      @(negedge ring_clk);
    while (ring_edge < ring_header_edge[id] + RING_HEADER_GAP - 2)
      @(negedge ring_clk);

    // A frame enters on the first edge after the reset ends
    begin
      int first_id;
      first_id = ring_post({8'h00, RING_READ, STATUS_PENDING, 4'h0}, REG_PATTERN_EN, 16'h0000, 3, ring_edge + 2);
      @(negedge ring_clk);
      ring_rst_n = 1'b1;
      ring_wait(lost_id, words, returned);
      if (returned)
        fail("frame in the node at the ring reset came back");
      ring_wait(id, words, returned);
      if (returned)
        fail("frame sent during the ring reset came back");
      ring_wait(first_id, words, returned);
      if (ring_header_edge[first_id] != ring_header_edge[id] + RING_HEADER_GAP)
        fail("bench: frame after the ring reset did not go out on the first edge");
      if (!returned)
        fail("frame on the first edge after the ring reset did not come back");
      else if (words[37:36] != STATUS_DONE || words[15:0] != 16'h0003)
        fail($sformatf("read on the first edge after the ring reset: status %0d data %h, expected 1 and 0003",
                       words[37:36], words[15:0]));
    end

    wait_quiet();
    reg_read(REG_AGE_UNIT, value);
    if (value != 16'h0011 && value != 16'h0055)
      fail($sformatf("AGE_UNIT reads %h after the ring reset, expected 0011 or 0055", value));
    model_register_write(REG_AGE_UNIT, value);
    reg_check(REG_PATTERN_EN, 16'h0003, 16'h000F);
    check_counters(1'b0);

    // A second ring reset, then a write right after it
    wait_ring(5);
    ring_rst_n = 1'b0;
    wait_ring(5);
    id = ring_post({8'h00, RING_WRITE, STATUS_PENDING, 4'h0}, REG_AGE_UNIT, 16'h0123, 3, ring_edge + 2);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    ring_wait(id, words, returned);
    if (!returned || words[37:36] != STATUS_DONE)
      fail("write on the first edge after the second ring reset not performed");
    else
      model_register_write(REG_AGE_UNIT, 16'h0123);
    reg_check(REG_AGE_UNIT, 16'h0123, 16'hFFFF);
    for (int index = 0; index < 16; index++)
      expect_hit(keys[index], 1'b1);
  endtask

  // ==========================================================================
  // Run 6: table full and update in place
  // ==========================================================================

  task automatic test_table_full();
    logic [31:0]      target;
    logic [KEY_W-1:0] keys [4*WAYS+1];
    logic [KEY_W-1:0] spare;

    set_scan_interval(32'd0);
    target = empty_target();
    for (int index = 0; index <= 4 * WAYS; index++)
      keys[index] = key_in_buckets(target, 0, 1'b0);

    // An insert of a stored key updates it in place
    insert_expect(insert_word(keys[0], 32'h0000_0A00, 0, 1'b0, 50), 0, 0);
    insert_expect(insert_word(keys[0], 32'h0000_0A01, 0, 1'b0, 50), 0, 0);
    if (!last_plan.update)
      fail("bench: second insert of one key was meant as an update");
    expect_hit(keys[0], 1'b1);

    // Every way of one bucket in every bank, then full
    for (int index = 1; index < 4 * WAYS; index++)
      insert_expect(insert_word(keys[index], 32'h0000_0B00 + index, 0, 1'b0, 50), index % 4, index / 4);
    insert_expect(insert_word(keys[4 * WAYS], 32'h0000_0C00, 0, 1'b0, 50), -1, 0);
    for (int index = 0; index <= 4 * WAYS; index++)
      expect_hit(keys[index], index < 4 * WAYS);

    // Update in place while full, and still full for a new key
    insert_expect(insert_word(keys[5], 32'h0000_0D05, 0, 1'b0, 50), 5 % 4, 5 / 4);
    expect_hit(keys[5], 1'b1);
    insert_expect(insert_word(keys[4 * WAYS], 32'h0000_0C01, 0, 1'b0, 50), -1, 0);

    // A consumed one-shot entry frees its way for the next insert
    insert_expect(insert_word(keys[7], 32'h0000_0D07, 0, 1'b1, 50), 7 % 4, 7 / 4);
    expect_hit(keys[7], 1'b1);
    expect_hit(keys[7], 1'b0);
    insert_expect(insert_word(keys[4 * WAYS], 32'h0000_0C02, 0, 1'b0, 50), 7 % 4, 7 / 4);
    expect_hit(keys[4 * WAYS], 1'b1);
    spare = key_in_buckets(target, 0, 1'b0);
    insert_expect(insert_word(spare, 32'h0000_0C03, 0, 1'b0, 50), -1, 0);

    // Patterns above 4 are refused
    reg_write(REG_PATTERN_EN, 16'h000F);
    for (int pattern = 5; pattern <= 7; pattern++) begin
      logic [KEY_W-1:0] key;
      key = fresh_key();
      insert_expect(insert_word(key, $urandom(), pattern, 1'b0, 50), -1, 0);
      expect_hit(key, 1'b0);
    end

    // Every result read back
    for (int index = 0; index < 4 * WAYS; index++)
      if (index != 7)
        expect_hit(keys[index], 1'b1);
    wait_quiet();
    check_counters();
  endtask

  // ==========================================================================
  // Run 7: one-shot races
  // ==========================================================================

  task automatic count_hits(input longint first, input int count, input int expected, input string what);
    int hits;
    hits = 0;
    for (longint sequence_number = first; sequence_number < first + count; sequence_number++)
      if (responses.exists(sequence_number)) begin
        if (responses[sequence_number].hit)
          hits++;
        responses.delete(sequence_number);
      end else begin
        fail($sformatf("%s: lookup %0d has no response", what, sequence_number - first));
      end
    if (hits != expected)
      fail($sformatf("%s: %0d hits, expected %0d", what, hits, expected));
  endtask

  task automatic test_oneshot();
    logic [31:0]      target;
    logic [KEY_W-1:0] key;
    longint           first;
    longint           replays_total;

    set_scan_interval(32'd0);

    // Back-to-back lookups of one one-shot entry in each bank
    for (int round = 0; round < 3; round++) begin
      logic [KEY_W-1:0] keys [4];
      target = empty_target();
      for (int bank = 0; bank < 4; bank++) begin
        keys[bank] = key_in_buckets(target, 0, 1'b0);
        insert_expect(insert_word(keys[bank], $urandom(), 0, 1'b1, 50), bank, 0);
      end
      for (int bank = 0; bank < 4; bank++) begin
        first = lookup_sequence;
        for (int copy = 0; copy < 2 + round; copy++)
          void'(push_lookup(keys[bank]));
        wait_quiet();
        count_hits(first, 2 + round, 1, $sformatf("%0d back-to-back lookups of a one-shot entry in bank %0d",
                                                  2 + round, bank));
      end
    end

    // Lookups of one one-shot entry spaced 1 to 12 cycles apart
    for (int spacing = 1; spacing <= 12; spacing++) begin
      key = fresh_key();
      insert_now(insert_word(key, $urandom(), 0, 1'b1, 50));
      lookup_gap = spacing - 1;
      first = lookup_sequence;
      for (int copy = 0; copy < 3; copy++)
        void'(push_lookup(key));
      wait_quiet();
      lookup_gap = 0;
      count_hits(first, 3, 1, $sformatf("lookups %0d cycles apart of a one-shot entry", spacing));
    end

    // Lookups of a key while it is inserted, for a new entry, a one-shot
    // entry and an update in place
    for (int kind = 0; kind < 3; kind++) begin
      logic [31:0] result;
      key = fresh_key();
      if (kind == 2)
        insert_now(insert_word(key, 32'h0000_1111, 0, 1'b0, 50));
      result = $urandom();
      lookup_gap = 1;
      first = lookup_sequence;
      for (int copy = 0; copy < 40; copy++)
        void'(push_lookup(key));
      wait_cycles(10);
      push_insert(insert_word(key, result, 0, kind == 1, 50));
      wait_quiet();
      lookup_gap = 0;
      if (kind == 1)
        count_hits(first, 40, 1, "lookups of a one-shot entry while it is inserted");
      else
        for (longint sequence_number = first; sequence_number < first + 40; sequence_number++)
          responses.delete(sequence_number);
    end

    // Normal entries share a bucket with one-shot entries in every other way
    // and are not consumed
    for (int layout = 0; layout < 2; layout++) begin
      logic [KEY_W-1:0] keys [4*WAYS];
      target = empty_target();
      for (int index = 0; index < 4 * WAYS; index++) begin
        keys[index] = key_in_buckets(target, 0, 1'b0);
        insert_expect(insert_word(keys[index], $urandom(), 0, index / 4 != layout, 50), index % 4, index / 4);
      end
      for (int index = 0; index < 4 * WAYS; index++)
        if (index / 4 == layout) begin
          expect_hit(keys[index], 1'b1);
          expect_hit(keys[index], 1'b1);
        end
      for (int index = 0; index < 4 * WAYS; index++)
        if (index / 4 != layout) begin
          expect_hit(keys[index], 1'b1);
          expect_hit(keys[index], 1'b0);
        end
    end

    // Bursts of one-shot hits on many buckets, with an insert in flight,
    // can fill the lock table. Each entry is looked up twice in a row, so a
    // hit let through without its lock shows as a second hit.
    replays_total = 0;
    for (int round = 0; round < 4; round++) begin
      logic [KEY_W-1:0] burst [20];
      logic [31:0]      replays_before;
      logic [31:0]      replays_after;
      for (int index = 0; index < 20; index++) begin
        burst[index] = fresh_key();
        insert_now(insert_word(burst[index], $urandom(), 0, 1'b1, 50));
      end
      counter_read(REG_REPLAYS, replays_before);
      first = lookup_sequence;
      for (int index = 0; index < 20; index++) begin
        void'(push_lookup(burst[index]));
        void'(push_lookup(burst[index]));
      end
      wait_cycles(3 * round);
      push_insert(insert_word(fresh_key(), $urandom(), 0, 1'b0, 50));
      wait_quiet();
      count_hits(first, 40, 20, "burst of paired one-shot lookups");
      first = lookup_sequence;
      for (int index = 0; index < 20; index++)
        void'(push_lookup(burst[index]));
      wait_quiet();
      count_hits(first, 20, 0, "second burst on consumed entries");
      counter_read(REG_REPLAYS, replays_after);
      replays_total += replays_after - replays_before;
    end
    $display("oneshot: the bursts replayed %0d probes", replays_total);

    // A consumed entry inserted again hits once more
    key = fresh_key();
    insert_now(insert_word(key, $urandom(), 0, 1'b1, 50));
    expect_hit(key, 1'b1);
    expect_hit(key, 1'b0);
    insert_now(insert_word(key, $urandom(), 0, 1'b1, 50));
    first = lookup_sequence;
    for (int copy = 0; copy < 4; copy++)
      void'(push_lookup(key));
    wait_quiet();
    count_hits(first, 4, 1, "burst on a one-shot entry inserted again");
    check_counters(1'b0);
  endtask

  // ==========================================================================
  // Run 8: ECC through ECC_WAY and ECC_RESULT
  // ==========================================================================

  task automatic test_ecc();
    logic [31:0]      target;
    logic [KEY_W-1:0] single_key;
    logic [KEY_W-1:0] double_key;
    logic [KEY_W-1:0] keys [4*WAYS];
    logic [KEY_W-1:0] key;
    logic [KEY_W-1:0] fallback;
    response_t        response;
    logic [31:0]      value;

    set_scan_interval(32'd0);
    reg_write(REG_PATTERN_EN, 16'h0001);
    target = empty_target();

    // Single error in the key field: still hits, no replay, counted
    single_key = key_in_buckets(target, 0, 1'b0);
    reg_write(REG_ECC_WAY, 16'h0011);
    reg_write(REG_ECC_WAY, 16'h0091);
    insert_expect(insert_word(single_key, 32'h5151_0001, 0, 1'b0, 50), 0, 0);
    reg_check(REG_ECC_WAY, 16'h0011, 16'hFFFF);
    wait_cycles(5);
    lookup_now(single_key, response);
    if (!response.hit || int'(response.latency) != EXACT_HIT_CYCLES)
      fail($sformatf("lookup of a word with a single error: hit %b in %0d cycles", response.hit, response.latency));

    // Double error: misses, counts, and the way counts as free
    double_key = key_in_buckets(target, 0, 1'b0);
    reg_write(REG_ECC_WAY, 16'hA383);
    insert_expect(insert_word(double_key, 32'h5151_0002, 0, 1'b0, 50), 1, 0);
    reg_check(REG_ECC_WAY, 16'h2303, 16'hFFFF);
    expect_hit(double_key, 1'b0);

    // Words in error do not stall lookups
    for (int copy = 0; copy < 120; copy++)
      void'(push_lookup(copy % 2 == 0 ? single_key : double_key));
    wait_quiet();
    foreach (responses[sequence_number])
      responses.delete(sequence_number);
    counter_check(REG_WAY_CORR, way_corr_count);
    counter_check(REG_WAY_UNCORR, way_uncorr_count);
    counter_check(REG_REPLAYS, 0);

    // Fill the buckets: the double-error way takes the next insert
    keys[0] = single_key;
    for (int index = 1; index < 4 * WAYS; index++) begin
      keys[index] = key_in_buckets(target, 0, 1'b0);
      insert_expect(insert_word(keys[index], 32'h5151_1000 + index, 0, 1'b0, 50), index % 4, index / 4);
    end
    insert_expect(insert_word(key_in_buckets(target, 0, 1'b0), 32'h5151_2000, 0, 1'b0, 50), -1, 0);

    // Every single-bit position of both words, armed through flip A and
    // flip B in turn
    for (int position = 0; position < WORD_W; position++) begin
      key = fresh_key();
      reg_write(REG_ECC_WAY, position % 2 == 0 ? {8'h00, 1'b1, 7'(position)} : {1'b1, 7'(position), 8'h00});
      insert_now(insert_word(key, 32'h0E00_0000 + position, 0, 1'b0, 50));
      if (position < 4)
        reg_check(REG_ECC_WAY, register_value[REG_ECC_WAY], 16'hFFFF);
      expect_hit(key, 1'b1);
    end
    for (int position = 0; position < RWORD_W; position++) begin
      key = fresh_key();
      reg_write(REG_ECC_RESULT, position % 2 == 0 ? {9'h000, 1'b1, 6'(position)} : {1'b0, 1'b1, 6'(position), 8'h00});
      insert_now(insert_word(key, 32'h0F00_0000 + position, 0, 1'b0, 50));
      if (position < 4)
        reg_check(REG_ECC_RESULT, register_value[REG_ECC_RESULT], 16'h7F7F);
      expect_hit(key, 1'b1);
    end
    counter_check(REG_WAY_CORR, way_corr_count);
    counter_check(REG_RES_CORR, res_corr_count);

    // Result errors: single corrected, double answered as a final miss
    key = fresh_key();
    reg_write(REG_ECC_RESULT, 16'h0045);
    insert_now(insert_word(key, 32'hC0DE_0001, 0, 1'b0, 50));
    expect_hit(key, 1'b1);
    counter_check(REG_RES_CORR, res_corr_count);

    key = fresh_key();
    fallback = key & active_mask[1];
    insert_now(insert_word(fallback, 32'hC0DE_00F1, 1, 1'b0, 50));
    reg_write(REG_ECC_RESULT, 16'h4A43);
    insert_now(insert_word(key, 32'hC0DE_0002, 0, 1'b0, 50));
    expect_hit(key, 1'b0);
    expect_hit(key, 1'b0);
    counter_check(REG_RES_UNCORR, res_uncorr_count);

    // One-shot entry with a double result error is still consumed
    key = fresh_key();
    insert_now(insert_word(key & active_mask[1], 32'hC0DE_00F2, 1, 1'b0, 50));
    reg_write(REG_ECC_RESULT, 16'h4A43);
    insert_now(insert_word(key, 32'hC0DE_0003, 0, 1'b1, 50));
    expect_hit(key, 1'b0);
    lookup_now(key, response);
    if (!response.hit || response.pattern != 3'd1)
      fail("one-shot entry with a double result error was not consumed");
    counter_check(REG_RES_UNCORR, res_uncorr_count);
    counter_check(REG_CONSUMED, consumed_count);

    // A flip beyond the result word is ignored, and a refused insert leaves
    // the injection armed
    reg_write(REG_ECC_RESULT, 16'h0068);
    insert_now(insert_word(fresh_key(), $urandom(), 6, 1'b0, 50));
    reg_check(REG_ECC_RESULT, 16'h0068, 16'h7F7F);
    key = fresh_key();
    insert_now(insert_word(key, 32'hC0DE_0004, 0, 1'b0, 50));
    reg_check(REG_ECC_RESULT, 16'h0028, 16'h7F7F);
    expect_hit(key, 1'b1);
    counter_check(REG_RES_CORR, res_corr_count);

    // The scanner repairs the words in error
    set_scan_interval(32'd1);
    wait_cycles(SWEEP_BOUND + 500);
    set_scan_interval(32'd0);
    for (int bank = 0; bank < BANKS; bank++)
      for (int bucket = 0; bucket < BUCKETS; bucket++)
        for (int way = 0; way < WAYS; way++)
          table_model[bank][bucket][way].way_error = 2'd0;
    counter_read(REG_WAY_CORR, value);
    $display("ecc: WAY_CORR rose by %0d during a scanner sweep", longint'(value) - way_corr_count);
    if (longint'(value) < way_corr_count + 1)
      fail("scanner read of the word with a single error not counted");
    way_corr_count = longint'(value);
    counter_read(REG_WAY_UNCORR, value);
    way_uncorr_count = longint'(value);
    for (int copy = 0; copy < 4; copy++)
      expect_hit(single_key, 1'b1);
    counter_read(REG_WAY_CORR, value);
    if (longint'(value) != way_corr_count)
      fail($sformatf("word with a single error still read %0d times with an error after a scanner sweep",
                     longint'(value) - way_corr_count));
    counter_check(REG_WAY_UNCORR, way_uncorr_count);
    for (int index = 0; index < 4 * WAYS; index++)
      expect_hit(keys[index], 1'b1);
    test_ecc_ways();

    // ECC_WAY written against the flip clear
    set_scan_interval(32'd0);
    calibrate_ring();
    race_flip_clear();
    flips_after_build();
  endtask

  // --------------------------------------------------------------------------
  // Way word errors in every way of every bank
  // --------------------------------------------------------------------------

  // Way word bit of a single error: key field, flags or check bits by kind
  function automatic int single_bit(input int kind, input int index);
    case (kind % 3)
      0:       return (7 * index + 3) % KEY_W;
      1:       return WORD_PATTERN_LSB + index % (WORD_CHECK_LSB - WORD_PATTERN_LSB);
      default: return WORD_CHECK_LSB + index % (WORD_W - WORD_CHECK_LSB);
    endcase
  endfunction

  // Two different way word bits: key and key, flag and check, check and
  // check, key and flag
  function automatic logic [15:0] double_flips(input int kind, input int index);
    int bit_a;
    int bit_b;
    case (kind % 4)
      0: begin
        bit_a = (5 * index + 1) % KEY_W;
        bit_b = (bit_a + 37) % KEY_W;
      end
      1: begin
        bit_a = single_bit(1, index);
        bit_b = single_bit(2, index);
      end
      2: begin
        bit_a = single_bit(2, index);
        bit_b = single_bit(2, index + 3);
      end
      default: begin
        bit_a = single_bit(0, index);
        bit_b = single_bit(1, index + 5);
      end
    endcase
    return {1'b1, 7'(bit_b), 1'b1, 7'(bit_a)};
  endfunction

  function automatic logic [15:0] single_flip(input int position, input bit use_b);
    return use_b ? {1'b1, 7'(position), 8'h00} : {8'h00, 1'b1, 7'(position)};
  endfunction

  task automatic check_way_counters(input string what);
    logic [31:0] value;
    counter_read(REG_WAY_CORR, value);
    if (longint'(value) != way_corr_count)
      fail($sformatf("%s: WAY_CORR %0d, expected %0d", what, value, way_corr_count));
    counter_read(REG_WAY_UNCORR, value);
    if (longint'(value) != way_uncorr_count)
      fail($sformatf("%s: WAY_UNCORR %0d, expected %0d", what, value, way_uncorr_count));
  endtask

  task automatic test_ecc_ways();
    logic [31:0]      target;
    logic [KEY_W-1:0] keys [4*WAYS];
    logic [KEY_W-1:0] key;
    logic [31:0]      replays;
    logic [31:0]      value;
    longint           corr_before;
    longint           uncorr_before;
    int               singles;
    int               doubles;
    bit               double_slot [4*WAYS];

    clear_table();
    set_scan_interval(32'd0);
    counter_read(REG_REPLAYS, replays);

    // Four distinct buckets, so that every scanner position holds at most
    // one word in error and each scan read counts exactly once
    target = empty_target(1'b1);

    // Fill the buckets, the entries of bank 0 one-shot
    for (int index = 0; index < 4 * WAYS; index++) begin
      keys[index] = key_in_buckets(target, 0, 1'b0);
      reg_write(REG_ECC_WAY, single_flip(single_bit(index / 4, index), index % 2 == 1));
      insert_expect(insert_word(keys[index], 32'hEC00_0000 + index, 0, index % 4 == 0, 50), index % 4, index / 4);
    end
    for (int index = 0; index < 4 * WAYS; index++)
      expect_hit(keys[index], 1'b1);
    check_way_counters("ecc fill of one set of buckets");

    // Every bit of every way of bank 0 while banks 1 to 3 stay full
    for (int round = 0; round < WORD_W; round++) begin
      for (int way = 0; way < WAYS; way++) begin
        reg_write(REG_ECC_WAY, single_flip((round + 21 * way) % WORD_W, round % 2 == 1));
        insert_expect(insert_word(keys[4 * way], 32'hEC10_0000 + 256 * round + way, 0, 1'b1, 50), 0, way);
      end
      for (int way = 0; way < WAYS; way++)
        expect_hit(keys[4 * way], 1'b1);
    end
    check_way_counters("ecc sweep of single errors over bank 0");

    // Bank 0 filled again, then every entry updated with a double error
    for (int way = 0; way < WAYS; way++) begin
      reg_write(REG_ECC_WAY, single_flip(single_bit(way, 4 * way), way % 2 == 0));
      insert_expect(insert_word(keys[4 * way], 32'hEC20_0000 + way, 0, 1'b0, 50), 0, way);
    end
    insert_expect(insert_word(key_in_buckets(target, 0, 1'b0), 32'hEC2F_FFFF, 0, 1'b0, 50), -1, 0);
    for (int index = 0; index < 4 * WAYS; index++) begin
      reg_write(REG_ECC_WAY, double_flips(index, index));
      insert_now(insert_word(keys[index], 32'hEC30_0000 + index, 0, 1'b0, 50));
      if (last_plan.full || !last_plan.update || int'(last_plan.bank) != index % 4 || int'(last_plan.way) != index / 4)
        fail($sformatf("bench: update of key %h was meant for bank %0d way %0d", keys[index], index % 4, index / 4));
    end
    for (int index = 0; index < 4 * WAYS; index++)
      expect_hit(keys[index], 1'b0);
    check_way_counters("ecc double errors in every way");

    // New entries take the ways in error in placement order
    for (int index = 0; index < 4 * WAYS; index++) begin
      keys[index] = key_in_buckets(target, 0, 1'b0);
      reg_write(REG_ECC_WAY, single_flip(single_bit(index, 11 * index), index % 2 == 0));
      insert_expect(insert_word(keys[index], 32'hEC40_0000 + index, 0, 1'b0, 50), index % 4, index / 4);
    end
    insert_expect(insert_word(key_in_buckets(target, 0, 1'b0), 32'hEC4F_FFFF, 0, 1'b0, 50), -1, 0);
    for (int index = 0; index < 4 * WAYS; index++)
      expect_hit(keys[index], 1'b1);
    check_way_counters("ecc ways taken again after double errors");

    // Half of the entries get a double error, two banks in each way
    doubles = 0;
    for (int index = 0; index < 4 * WAYS; index++) begin
      double_slot[index] = (index % 4 + index / 4) % 2 == 1;
      if (double_slot[index]) begin
        reg_write(REG_ECC_WAY, double_flips(index + 1, 3 * index));
        insert_now(insert_word(keys[index], 32'hEC50_0000 + index, 0, 1'b0, 50));
        doubles++;
      end
    end
    singles = 4 * WAYS - doubles;
    for (int index = 0; index < 4 * WAYS; index++)
      expect_hit(keys[index], !double_slot[index]);
    check_way_counters("ecc single and double errors before the scanner");

    // One scanner sweep reads each word in error once and repairs it
    corr_before   = way_corr_count;
    uncorr_before = way_uncorr_count;
    set_scan_interval(32'd1);
    wait_cycles(SWEEP_BOUND + 500);
    set_scan_interval(32'd0);
    for (int bank = 0; bank < BANKS; bank++)
      for (int way = 0; way < WAYS; way++)
        table_model[bank][target[8*bank +: 8]][way].way_error = 2'd0;
    counter_read(REG_WAY_CORR, value);
    if (longint'(value) != corr_before + singles)
      fail($sformatf("scanner sweep over %0d words with a single error: WAY_CORR rose by %0d", singles,
                     longint'(value) - corr_before));
    way_corr_count = longint'(value);
    counter_read(REG_WAY_UNCORR, value);
    if (longint'(value) != uncorr_before + doubles)
      fail($sformatf("scanner sweep over %0d words with a double error: WAY_UNCORR rose by %0d", doubles,
                     longint'(value) - uncorr_before));
    way_uncorr_count = longint'(value);

    // Repaired words read clean, and the invalidated ways are free
    for (int index = 0; index < 4 * WAYS; index++)
      expect_hit(keys[index], !double_slot[index]);
    check_way_counters("ecc lookups after the scanner repair");
    for (int count = 0; count < doubles; count++) begin
      key = key_in_buckets(target, 0, 1'b0);
      insert_now(insert_word(key, 32'hEC60_0000 + count, 0, 1'b0, 50));
      if (last_plan.full || last_plan.update)
        fail($sformatf("bench: insert of key %h after the scanner repair was meant for a free way", key));
      expect_hit(key, 1'b1);
    end
    insert_expect(insert_word(key_in_buckets(target, 0, 1'b0), 32'hEC6F_FFFF, 0, 1'b0, 50), -1, 0);
    for (int index = 0; index < 4 * WAYS; index++)
      expect_hit(keys[index], !double_slot[index]);
    check_way_counters("ecc lookups after the ways were taken again");

    counter_read(REG_REPLAYS, value);
    if (value != replays)
      fail($sformatf("ECC errors in every way: REPLAYS rose by %0d", value - replays));
  endtask

  // ==========================================================================
  // Run 9: staged seeds and masks
  // ==========================================================================

  task automatic test_staging();
    logic [KEY_W-1:0] exact [24];
    logic [KEY_W-1:0] wild [8];
    logic [KEY_W-1:0] key;
    logic [KEY_W-1:0] other;
    logic [63:0]      seeds [4];
    logic [31:0]      target;
    longint           first;

    reg_write(REG_PATTERN_EN, 16'h0001);
    for (int index = 0; index < 24; index++) begin
      exact[index] = fresh_key();
      insert_now(insert_word(exact[index], $urandom(), 0, 1'b0, 200));
    end
    for (int index = 0; index < 8; index++) begin
      wild[index] = fresh_key();
      insert_now(insert_word(wild[index], $urandom(), 1, 1'b0, 200));
    end

    // New seeds and a new mask staged while lookups run
    for (int index = 0; index < 3000; index++)
      void'(push_lookup(index % 4 == 0 ? wild[index % 8] : exact[index % 24]));
    seeds[0] = 64'h0123_4567_89ab_cdef;
    seeds[1] = 64'hfedc_ba98_7654_3210;
    seeds[2] = 64'h0f1e_2d3c_4b5a_6978;
    seeds[3] = 64'h8796_a5b4_c3d2_e1f0;
    for (int bank = 0; bank < 4; bank++)
      write_seed(bank, seeds[bank]);
    write_mask(1, pattern_mask(1));
    insert_now(insert_word(exact[0], 32'h0BAD_F00D, 0, 1'b0, 200));
    for (int bank = 0; bank < 4; bank++)
      for (int word = 0; word < 4; word++)
        reg_check(seed_address(bank, word), seeds[bank][16*word +: 16], 16'hFFFF);

    // Pattern enable written in traffic applies to later lookups
    reg_write(REG_PATTERN_EN, 16'h0000);
    wait_cycles(200);
    reg_write(REG_PATTERN_EN, 16'h0001);

    // Clear request with lookups and an insert in flight
    for (int index = 0; index < 300; index++)
      void'(push_lookup(index % 4 == 0 ? wild[index % 8] : exact[index % 24]));
    wait_cycles(30);
    key = fresh_key();
    push_insert(insert_word(key, $urandom(), 0, 1'b0, 200));
    wait_cycles(3);
    clear_table();
    wait_quiet();
    expect_hit(key, 1'b0);
    foreach (responses[sequence_number])
      responses.delete(sequence_number);
    for (int index = 0; index < 24; index++)
      expect_hit(exact[index], 1'b0);
    for (int index = 0; index < 8; index++)
      expect_hit(wild[index], 1'b0);

    // A clear request and a seed write during a sweep start no second sweep,
    // and the seed stays staged
    fork
      clear_table();
      begin
        wait_ring(18);
        reg_write(REG_CONTROL, 16'h0001);
        reg_write(seed_address(1, 2), 16'h5A5A);
      end
    join
    idle_ready_low = 0;
    count_ready_low = 1'b1;
    wait_cycles(2 * SWEEP_CYCLES);
    count_ready_low = 1'b0;
    if (idle_ready_low != 0)
      fail($sformatf("readies fell for %0d cycles after the sweep, as if a second sweep ran", idle_ready_low));
    reg_check(REG_CONTROL, 16'h0000, 16'h0001);
    reg_check(seed_address(1, 2), 16'h5A5A, 16'hFFFF);

    // The new seeds place keys: one set of buckets fills up under them
    target = empty_target();
    for (int index = 0; index < 4 * WAYS; index++)
      insert_expect(insert_word(key_in_buckets(target, 0, 1'b0), $urandom(), 0, 1'b0, 50), index % 4, index / 4);
    insert_expect(insert_word(key_in_buckets(target, 0, 1'b0), $urandom(), 0, 1'b0, 50), -1, 0);

    // The new mask matches a key that differs in the wildcard field only
    key = fresh_key();
    insert_now(insert_word(key, 32'h0000_4444, 1, 1'b0, 50));
    other = key;
    other[39:24] = ~key[39:24];
    expect_hit(other, 1'b1);

    // An insert of a stored key after the sweep is not stored twice
    key = fresh_key();
    insert_now(insert_word(key, 32'h0000_5555, 0, 1'b1, 50));
    insert_now(insert_word(key, 32'h0000_5556, 0, 1'b1, 50));
    if (!last_plan.update)
      fail("bench: second insert of one key was meant as an update");
    first = lookup_sequence;
    for (int copy = 0; copy < 3; copy++)
      void'(push_lookup(key));
    wait_quiet();
    count_hits(first, 3, 1, "one-shot key inserted twice");

    // Clear requests against the end of a sweep
    set_scan_interval(32'd0);
    calibrate_ring();
    race_clear_end();
  endtask

  // ==========================================================================
  // Run 10: ring registers and counters
  // ==========================================================================

  localparam logic [15:0] BAD_ADDRESSES [11] = '{16'h0008, 16'h000F, 16'h0017, 16'h0027, 16'h002F, 16'h0040,
                                                 16'h008A, 16'h009A, 16'h00B2, 16'h0100, 16'hFFFF};
  localparam logic [15:0] READ_ONLY [8] = '{16'h0000, 16'h0080, 16'h0089, 16'h0094, 16'h00A0, 16'h00A5, 16'h00B0,
                                            16'h00B1};

  task automatic test_registers();
    logic [1:0]       status;
    logic [15:0]      value;
    int               id;
    logic [47:0]      words;
    bit               returned;
    logic [KEY_W-1:0] keys [8];
    logic [31:0]      count;
    logic [15:0]      low;
    logic [15:0]      high;
    longint           low_before;
    longint           low_after;

    // Reset values and read/write of every register. The holding register
    // reads 0 before any low word has been read.
    reg_check(REG_HITS + 16'd7, 16'h0000, 16'hFFFF);
    check_reset_registers();
    check_counters();
    reg_write(REG_PATTERN_EN, 16'h000A);
    reg_check(REG_PATTERN_EN, 16'h000A, 16'h000F);
    reg_write(REG_AGE_UNIT, 16'hA55A);
    reg_check(REG_AGE_UNIT, 16'hA55A, 16'hFFFF);
    reg_write(REG_AGE_UNIT, AGE_UNIT_RESET);
    reg_write(REG_SCAN_IVL_LO, 16'h5AA5);
    reg_write(REG_SCAN_IVL_HI, 16'h00C3);
    reg_check(REG_SCAN_IVL_LO, 16'h5AA5, 16'hFFFF);
    reg_check(REG_SCAN_IVL_HI, 16'h00C3, 16'hFFFF);
    set_scan_interval(32'd0);
    reg_write(REG_ECC_WAY, 16'h7F7F);
    reg_check(REG_ECC_WAY, 16'h7F7F, 16'hFFFF);
    reg_write(REG_ECC_WAY, 16'h0000);
    reg_write(REG_ECC_RESULT, 16'h3F3F);
    reg_check(REG_ECC_RESULT, 16'h3F3F, 16'h7F7F);
    reg_write(REG_ECC_RESULT, 16'h0000);
    for (int pattern = 1; pattern <= 4; pattern++)
      for (int word = 0; word < 7; word++) begin
        reg_write(mask_address(pattern, word), 16'h1357 ^ 16'(pattern << 8) ^ 16'(word));
        reg_check(mask_address(pattern, word), word == 6 ? (16'h0057 ^ 16'(word)) : (16'h1357 ^ 16'(pattern << 8)
                  ^ 16'(word)), 16'hFFFF);
      end
    for (int bank = 0; bank < 4; bank++)
      for (int word = 0; word < 4; word++) begin
        reg_write(seed_address(bank, word), 16'h2468 ^ 16'(bank << 4) ^ 16'(word));
        reg_check(seed_address(bank, word), 16'h2468 ^ 16'(bank << 4) ^ 16'(word), 16'hFFFF);
      end
    reg_write(REG_CONTROL, 16'h0000);
    reg_check(REG_CONTROL, 16'h0000, 16'h0001);
    reg_check(REG_STATUS, 16'h0000, 16'h0007);
    ring_busy_frames();

    // Bad addresses, read-only registers and reserved operations
    foreach (BAD_ADDRESSES[index]) begin
      ring_access(RING_READ, BAD_ADDRESSES[index], 16'h0000, status, value);
      if (status != STATUS_BAD || value != 16'h0000)
        fail($sformatf("read of unknown address %h: status %0d data %h, expected 3 and 0", BAD_ADDRESSES[index],
                       status, value));
      ring_access(RING_WRITE, BAD_ADDRESSES[index], 16'hCAFE, status, value);
      if (status != STATUS_BAD || value != 16'hCAFE)
        fail($sformatf("write to unknown address %h: status %0d data %h", BAD_ADDRESSES[index], status, value));
    end
    foreach (READ_ONLY[index]) begin
      ring_access(RING_WRITE, READ_ONLY[index], 16'h7777, status, value);
      if (status != STATUS_BAD || value != 16'h7777)
        fail($sformatf("write to read-only register %h: status %0d data %h, expected 3", READ_ONLY[index], status,
                       value));
    end
    for (int operation = 2; operation <= 3; operation++) begin
      ring_access(2'(operation), REG_AGE_UNIT, 16'h0999, status, value);
      if (status != STATUS_BAD || value != 16'h0999)
        fail($sformatf("reserved operation %0d: status %0d data %h, expected 3 and 0999", operation, status,
                       value));
    end
    reg_check(REG_AGE_UNIT, AGE_UNIT_RESET, 16'hFFFF);
    check_counters();

    // Hop counts and frames that are not pending
    for (int hop = 1; hop <= 3; hop++) begin
      id = ring_post({8'(hop), RING_WRITE, STATUS_PENDING, 4'h0}, REG_AGE_UNIT, 16'h0BAD, 3, 0);
      ring_wait(id, words, returned);
      if (!returned || words != {8'(hop - 1), RING_WRITE, STATUS_PENDING, 4'h0, REG_AGE_UNIT, 16'h0BAD})
        fail($sformatf("frame with hop %0d came back as %h", hop, words));
    end
    for (int done_status = 1; done_status <= 3; done_status++) begin
      id = ring_post({8'h00, RING_WRITE, 2'(done_status), 4'h0}, REG_AGE_UNIT, 16'h0BAD, 3, 0);
      ring_wait(id, words, returned);
      if (!returned || words != {8'h00, RING_WRITE, 2'(done_status), 4'h0, REG_AGE_UNIT, 16'h0BAD})
        fail($sformatf("frame with status %0d came back as %h", done_status, words));
    end
    id = ring_post({8'h00, RING_WRITE, STATUS_PENDING, 4'h0}, REG_AGE_UNIT, 16'h0000, 2, 0);
    ring_wait(id, words, returned);
    id = ring_post({8'h00, RING_WRITE, STATUS_PENDING, 4'h0}, 16'h0000, 16'h0000, 1, 0);
    ring_wait(id, words, returned);
    reg_check(REG_AGE_UNIT, AGE_UNIT_RESET, 16'hFFFF);

    // Counters against the bench's own counts
    reg_write(REG_PATTERN_EN, 16'h000F);
    for (int index = 0; index < 8; index++) begin
      keys[index] = fresh_key();
      insert_now(insert_word(index < 4 ? keys[index] : keys[index] & active_mask[index - 3], $urandom(),
                             index < 4 ? 0 : index - 3, index == 2, 50));
    end
    insert_now(insert_word(fresh_key(), $urandom(), 7, 1'b0, 50));
    for (int index = 0; index < 200; index++)
      void'(push_lookup(index % 5 == 4 ? fresh_key() : keys[index % 8]));
    wait_quiet();
    foreach (responses[sequence_number])
      responses.delete(sequence_number);
    check_counters(1'b0);

    // STATUS during back-to-back inserts and during lookups that fill every
    // context
    begin
      bit seen;
      seen = 1'b0;
      for (int index = 0; index < 60; index++)
        push_insert(insert_word(fresh_key(), $urandom(), 0, 1'b0, 50));
      for (int read = 0; read < 6; read++) begin
        reg_read(REG_STATUS, value);
        seen |= value[1];
      end
      wait_quiet();
      if (!seen)
        fail("STATUS[1] read 0 six times during 60 back-to-back inserts");
      seen = 1'b0;
      for (int index = 0; index < 400; index++)
        void'(push_lookup(fresh_key()));
      for (int read = 0; read < 6; read++) begin
        reg_read(REG_STATUS, value);
        seen |= value[2];
      end
      wait_quiet();
      foreach (responses[sequence_number])
        responses.delete(sequence_number);
      if (!seen)
        fail("STATUS[2] read 0 six times while five-probe misses filled the contexts");
      check_counters(1'b0);
    end

    // Register writes during a clearing sweep are performed
    fork
      clear_table();
      begin
        wait_ring(16);
        reg_write(REG_AGE_UNIT, 16'h0042);
        reg_check(REG_CONTROL, 16'h0001, 16'h0001);
      end
    join
    reg_check(REG_AGE_UNIT, 16'h0042, 16'hFFFF);
    reg_check(REG_CONTROL, 16'h0000, 16'h0001);

    // High word of a counter: the low word of PROBES0 is read just before
    // it passes 65,535 and the high word just after
    reg_write(REG_PATTERN_EN, 16'h0000);
    keys[0] = fresh_key();
    insert_now(insert_word(keys[0], $urandom(), 0, 1'b0, 50));
    keep_responses = 1'b0;
    counter_read(REG_PROBES, count);
    for (longint index = longint'(count); index < 65536 + 400; index++)
      void'(push_lookup(keys[0]));
    while (probes_count[0] < 65536 - 80)
      @(negedge clk);
    low_before = probes_count[0];
    reg_read(REG_PROBES, low);
    low_after = probes_count[0];
    reg_read(REG_PROBES + 16'd1, high);
    $display("registers: PROBES0 read as %h%h across the carry, bench count %0d to %0d", high, low, low_before, low_after);
    if (low_after + 16 < 65536)
      fail("bench: low word of PROBES0 was read too early to test the carry");
    if (longint'({high, low}) < low_before || longint'({high, low}) > low_after + 20)
      fail($sformatf("PROBES0 read low then high as %h%h, the bench counted %0d to %0d", high, low, low_before, low_after));
    wait_quiet(100000);
    keep_responses = 1'b1;
    check_counters(1'b0);

    // One holding register serves every odd counter address
    reg_read(REG_PROBES, low);
    reg_check(REG_HITS + 16'd7, 16'h0001, 16'hFFFF);
    reg_read(REG_CONSUMED, low);
    reg_check(REG_PROBES + 16'd1, 16'h0000, 16'hFFFF);
  endtask

  // ==========================================================================
  // Run 11: aging
  // ==========================================================================

  // Waits until EXPIRED reaches the count of expired entries, then takes
  // them out of the model
  task automatic wait_expired(input string what);
    longint      expected;
    logic [31:0] value;
    int          polls;
    longint      started;
    expected = expired_count;
    for (int bank = 0; bank < BANKS; bank++)
      for (int bucket = 0; bucket < BUCKETS; bucket++)
        for (int way = 0; way < WAYS; way++)
          if (table_model[bank][bucket][way].used && is_expired(table_model[bank][bucket][way].expiry))
            expected++;
    polls = 0;
    started = cycle;
    do begin
      counter_read(REG_EXPIRED, value);
      polls++;
    end while (longint'(value) < expected && cycle < started + 2 * SWEEP_BOUND);
    $display("aging: %s, EXPIRED reached %0d within %0d cycles", what, value, cycle - started);
    if (longint'(value) != expected)
      fail($sformatf("%s: EXPIRED reads %0d, expected %0d", what, value, expected));
    for (int bank = 0; bank < BANKS; bank++)
      for (int bucket = 0; bucket < BUCKETS; bucket++)
        for (int way = 0; way < WAYS; way++)
          if (table_model[bank][bucket][way].used && is_expired(table_model[bank][bucket][way].expiry))
            table_model[bank][bucket][way].used = 1'b0;
    expired_count = expected;
  endtask

  task automatic sweep_and_stop(input string what);
    set_scan_interval(32'd1);
    wait_expired(what);
    wait_cycles(SWEEP_BOUND);
    set_scan_interval(32'd0);
    scanner_touched = 1'b0;
    counter_check(REG_EXPIRED, expired_count);
  endtask

  // An age tick sampled at every edge from the end of the BUILD cycle to the
  // edge after ins_done. The stamp takes the age of the BUILD cycle, so every
  // entry expires at the same age whatever the tick's phase. The lifetime
  // falls by one as the age rises by one from insert to insert. Ticks at the
  // acceptance edge or before are left out, because the lag from age_tick to
  // the age counter is not specified.
  localparam int TICK_LAST_OFFSET = 22;

  task automatic ticks_in_insert();
    logic [KEY_W-1:0] keys [TICK_LAST_OFFSET];
    logic [31:0]      results [TICK_LAST_OFFSET];
    logic [10:0]      expiry;
    response_t        response;

    reg_write(REG_AGE_UNIT, 16'h0001);
    wait_quiet();
    expiry = age + 11'(TICK_LAST_OFFSET + 2);

    for (int offset = 1; offset <= TICK_LAST_OFFSET; offset++) begin
      longint accept;
      int     index;
      index = offset - 1;
      keys[index]    = fresh_key();
      results[index] = {16'h00D0, 16'(offset)};

      // Insert accepted at edge accept, tick sampled at edge accept + offset
      accept = cycle + 4;
      while (cycle < accept - 2)
        @(negedge clk);
      push_insert(insert_word(keys[index], results[index], 0, 1'b0, int'(expiry - age)));
      while (cycle < accept + offset - 1)
        @(negedge clk);
      age_tick = 1'b1;
      model_tick();
      @(negedge clk);
      age_tick = 1'b0;
      while (insert_busy || insert_queue.size() > 0 || ins_valid)
        @(negedge clk);
      if (insert_accepted != accept)
        fail($sformatf("bench: insert accepted at edge %0d, meant %0d", insert_accepted, accept));
      if (last_plan.full)
        fail("bench: insert with a tick inside was refused");

      lookup_now(keys[index], response);
      if (!response.hit || response.result != results[index])
        fail($sformatf("entry with a tick %0d edges after acceptance: hit %b result %h, expected %h", offset,
                       response.hit, response.result, results[index]));
    end
    counter_check(REG_WAY_CORR, way_corr_count);
    counter_check(REG_WAY_UNCORR, way_uncorr_count);
    counter_check(REG_RES_CORR, res_corr_count);
    counter_check(REG_RES_UNCORR, res_uncorr_count);

    // None is gone at its expiry, and all are gone one unit later
    age_ticks(2, 20);
    if (age != expiry)
      fail($sformatf("bench: age %0d, meant %0d", age, expiry));
    sweep_and_stop("ticks inside inserts, at the expiry");
    for (int index = 0; index < TICK_LAST_OFFSET; index++)
      expect_hit(keys[index], 1'b1);
    age_ticks(1, 20);
    sweep_and_stop("ticks inside inserts, one unit after the expiry");
    for (int index = 0; index < TICK_LAST_OFFSET; index++)
      expect_hit(keys[index], 1'b0);
  endtask

  task automatic test_aging();
    logic [KEY_W-1:0] life0;
    logic [KEY_W-1:0] life1;
    logic [KEY_W-1:0] life6;
    logic [KEY_W-1:0] life8;
    logic [KEY_W-1:0] late;
    logic [KEY_W-1:0] refresh;
    logic [KEY_W-1:0] quad [4];
    logic [KEY_W-1:0] mixed [4];
    logic [KEY_W-1:0] lone [4][4];
    logic [7:0]       bucket;

    // Age ticks come every 20 cycles instead of every 1 ms to keep the run
    // short
    set_scan_interval(32'd0);
    scanner_touched = 1'b0;
    reg_write(REG_AGE_UNIT, 16'h0002);

    life0 = fresh_key();
    life1 = fresh_key();
    life6 = fresh_key();
    life8 = fresh_key();
    insert_now(insert_word(life0, $urandom(), 0, 1'b0, 0));
    insert_now(insert_word(life1, $urandom(), 0, 1'b0, 1));
    insert_now(insert_word(life6, $urandom(), 0, 1'b0, 6));
    insert_now(insert_word(life8, $urandom(), 0, 1'b0, 8));

    // One position in all four banks: all four expire together. At a second
    // position only banks 1 and 3 expire, and at four more only bank b does.
    bucket = empty_bucket_run(6);
    for (int bank = 0; bank < 4; bank++) begin
      quad[bank] = key_in_buckets(same_buckets(bucket), 0, 1'b0);
      insert_expect(insert_word(quad[bank], $urandom(), 0, 1'b0, 5), bank, 0);
    end
    for (int bank = 0; bank < 4; bank++) begin
      mixed[bank] = key_in_buckets(same_buckets(bucket + 8'd1), 0, 1'b0);
      insert_expect(insert_word(mixed[bank], $urandom(), 0, 1'b0, bank % 2 == 0 ? 50 : 5), bank, 0);
    end
    for (int single = 0; single < 4; single++)
      for (int bank = 0; bank < 4; bank++) begin
        lone[single][bank] = key_in_buckets(same_buckets(bucket + 8'(2 + single)), 0, 1'b0);
        insert_expect(insert_word(lone[single][bank], $urandom(), 0, 1'b0, bank == single ? 5 : 50), bank, 0);
      end

    // Age 1 after two pulses at AGE_UNIT 2. With the scanner stopped the
    // expired entry stays for a whole sweep and still hits.
    age_ticks(2, 20);
    wait_cycles(SWEEP_BOUND);
    expect_hit(life0, 1'b1);
    counter_check(REG_EXPIRED, 0);
    sweep_and_stop("age 1");
    expect_hit(life0, 1'b0);
    expect_hit(life1, 1'b1);

    // A pulse that does not end a unit leaves the age as it is
    age_ticks(1, 20);
    sweep_and_stop("age 1 and one pulse");
    expect_hit(life1, 1'b1);
    age_ticks(1, 20);
    sweep_and_stop("age 2");
    expect_hit(life1, 1'b0);

    // Stamped at age 2, then pulses inside a unit at ages 2 and 3
    late = fresh_key();
    insert_now(insert_word(late, $urandom(), 0, 1'b0, 1));
    age_ticks(4, 20);
    sweep_and_stop("age 4");
    expect_hit(late, 1'b0);
    for (int bank = 0; bank < 4; bank++) begin
      expect_hit(quad[bank], 1'b1);
      expect_hit(mixed[bank], 1'b1);
    end

    // AGE_UNIT 0 counts as 1
    reg_write(REG_AGE_UNIT, 16'h0000);
    age_ticks(2, 20);
    sweep_and_stop("age 6");
    for (int bank = 0; bank < 4; bank++) begin
      expect_hit(quad[bank], 1'b0);
      expect_hit(mixed[bank], bank % 2 == 0);
      for (int single = 0; single < 4; single++)
        expect_hit(lone[single][bank], bank != single);
    end
    expect_hit(life6, 1'b1);
    expect_hit(life8, 1'b1);

    // Beyond 1023 units past the stamp an entry reads as not expired
    age_ticks(1030, 2);
    sweep_and_stop("age 1036");
    expect_hit(life6, 1'b1);
    expect_hit(life8, 1'b1);

    // An expired entry refreshed by an insert is kept
    refresh = fresh_key();
    insert_now(insert_word(refresh, 32'h0000_7001, 0, 1'b0, 1));
    age_ticks(2, 20);
    insert_now(insert_word(refresh, 32'h0000_7002, 0, 1'b0, 50));
    if (!last_plan.update)
      fail("bench: refresh was meant as an update");
    sweep_and_stop("refresh");
    expect_hit(refresh, 1'b1);

    // At SCAN_IVL 3000 the scanner reads at most four positions in 9000
    // cycles, rereads after a write aside
    begin
      int          most;
      logic [31:0] expired;
      int          per_position [int];
      for (int index = 0; index < 12; index++) begin
        logic [KEY_W-1:0] key;
        key = fresh_key();
        insert_now(insert_word(key, $urandom(), 0, 1'b0, 0));
        per_position[int'(last_plan.bucket) * WAYS + int'(last_plan.way)]++;
      end
      most = 0;
      foreach (per_position[position])
        if (per_position[position] > most)
          most = per_position[position];
      age_ticks(1, 20);
      set_scan_interval(32'd3000);
      wait_cycles(9000);
      set_scan_interval(32'd0);
      counter_read(REG_EXPIRED, expired);
      $display("aging: %0d entries taken at SCAN_IVL 3000 in 9000 cycles", longint'(expired) - expired_count);
      if (longint'(expired) - expired_count > 4 * most)
        fail($sformatf("scanner took %0d entries in 9000 cycles at SCAN_IVL 3000, at most %0d expected",
                       longint'(expired) - expired_count, 4 * most));
      sweep_and_stop("after SCAN_IVL 3000");
    end

    ticks_in_insert();
    check_counters();
  endtask

  // ==========================================================================
  // Run 12: scanner against inserts
  // ==========================================================================

  // The scanner's position cannot be seen at the ports, so the bench makes
  // it dwell: every way of one bucket in all four banks holds an entry that
  // keeps expiring, and the scanner writes and reads each position again up
  // to four times. Refresh inserts of those entries run in the scanner's
  // order for two sweeps. Their reads pass only between the scanner's locks,
  // next to its rereads of the same bucket, and each refreshed entry must hit
  // at once.
  task automatic test_scanner_race();
    logic [KEY_W-1:0] keys [4*WAYS];
    logic [7:0]       bucket;
    longint           stop_at;
    longint           quickest;
    int               refreshes;
    int               slow;
    bit               ticking;
    logic [31:0]      expired;
    response_t        response;

    set_scan_interval(32'd0);
    scanner_touched = 1'b0;
    reg_write(REG_AGE_UNIT, 16'h0001);
    bucket = empty_bucket_run(1);
    for (int index = 0; index < 4 * WAYS; index++) begin
      keys[index] = key_in_buckets(same_buckets(bucket), 0, 1'b0);
      insert_expect(insert_word(keys[index], 32'h00A0_0000 + index, 0, 1'b0, 0), index % 4, index / 4);
    end
    age_ticks(1, 3);

    model_loose = 1'b1;
    set_scan_interval(32'd1);
    stop_at = cycle + 2 * SWEEP_BOUND;
    quickest = 1000;
    refreshes = 0;
    slow = 0;
    ticking = 1'b1;
    fork
      while (ticking)
        age_ticks(1, 40);
      begin
        longint latencies [$];
        for (int index = 0; cycle < stop_at; index = (index + 1) % (4 * WAYS)) begin
          logic [31:0] result;
          result = {16'h00B0, 16'(refreshes)};
          insert_now(insert_word(keys[index], result, 0, 1'b0, 3));
          latencies.push_back(last_insert_cycles);
          if (last_insert_cycles < quickest)
            quickest = last_insert_cycles;
          lookup_now(keys[index], response);
          if (!response.hit || response.result != result)
            fail($sformatf("entry refreshed near the scanner: hit %b result %h, expected %h", response.hit,
                           response.result, result));
          refreshes++;
        end
        foreach (latencies[index])
          if (latencies[index] > quickest)
            slow++;
        ticking = 1'b0;
      end
    join

    // Last refresh of every entry, then all of them stay
    for (int index = 0; index < 4 * WAYS; index++)
      insert_now(insert_word(keys[index], 32'h00C0_0000 + index, 0, 1'b0, 200));
    wait_cycles(SWEEP_BOUND);
    set_scan_interval(32'd0);
    scanner_touched = 1'b0;
    for (int index = 0; index < 4 * WAYS; index++) begin
      lookup_now(keys[index], response);
      if (!response.hit || response.result != 32'h00C0_0000 + index)
        fail($sformatf("entry %0d of the dwell bucket: hit %b result %h", index, response.hit, response.result));
    end
    counter_read(REG_EXPIRED, expired);
    $display("scanner race: %0d refreshes, %0d held longer than the quickest (%0d cycles), EXPIRED %0d", refreshes,
             slow, quickest, expired);
    if (expired == 0 || slow == 0)
      fail("bench: the scanner never met the refresh inserts on the dwell bucket");
  endtask

  // --------------------------------------------------------------------------
  // Scanner read held due across a sweep
  // --------------------------------------------------------------------------

  localparam int DUE_BUCKETS  = 3;
  localparam int DUE_ATTEMPTS = 5;

  // Buckets 0 to 2 filled in every bank, long-lived but for way w of bank 0
  // where expiring[w + WAYS * bucket] is set. Position k of the scanner is
  // bucket k / WAYS, way k % WAYS.
  task automatic fill_due_buckets(input logic [DUE_BUCKETS*WAYS-1:0] expiring,
                                  output logic [KEY_W-1:0] keys [DUE_BUCKETS*WAYS]);
    for (int bucket = 0; bucket < DUE_BUCKETS; bucket++)
      for (int index = 0; index < 4 * WAYS; index++) begin
        logic [KEY_W-1:0] key;
        bit               short;
        key = key_in_buckets(same_buckets(8'(bucket)), 0, 1'b0);
        short = index % 4 == 0 && expiring[index / 4 + WAYS * bucket];
        insert_expect(insert_word(key, $urandom(), 0, 1'b0, short ? 0 : 200), index % 4, index / 4);
        if (index % 4 == 0)
          keys[index / 4 + WAYS * bucket] = key;
      end
  endtask

  // After a core reset the scanner starts at position 0 and one expiring
  // entry stands at every position of buckets 0 to 2, so EXPIRED counts the
  // positions that it has passed. A clear request stops it with a read in
  // flight or held due, and the read held due is made after the sweep. The
  // scanner then stands 1 or 2 positions past EXPIRED: an entry at position
  // EXPIRED must outlive the next scan and one 3 positions on must not.
  task automatic scanner_due_across_sweep();
    logic [KEY_W-1:0] keys [DUE_BUCKETS*WAYS];
    logic [31:0]      expired;
    int               passed;
    response_t        response;

    for (int attempt = 0; attempt < DUE_ATTEMPTS; attempt++) begin
      core_reset(6);
      wait_block_end(SWEEP_CYCLES + 2 * SWEEP_SLACK);
      set_scan_interval(32'd0);
      scanner_touched = 1'b0;
      reg_write(REG_AGE_UNIT, 16'h0001);
      fill_due_buckets('1, keys);
      age_ticks(1, 3);

      // The stop falls at a different phase of a position in each attempt.
      // Ring headers are at least 16 ring cycles apart, so a shorter wait
      // would not move the clear request.
      set_scan_interval(32'd1);
      wait_cycles(24 + 5 * attempt);
      fork
        clear_table();
        begin
          wait (clear_pending && blocking);
          reg_write(REG_SCAN_IVL_LO, 16'd60000);
        end
      join
      counter_read(REG_EXPIRED, expired);
      passed = int'(expired);
      expired_count = longint'(expired);
      if (passed < 1 || passed > DUE_BUCKETS * WAYS - 3) begin
        fail($sformatf("bench: scanner passed %0d positions before the sweep, 1 to %0d meant", passed,
                       DUE_BUCKETS * WAYS - 3));
        continue;
      end

      // Probe entries at positions passed and passed + 3
      fill_due_buckets((DUE_BUCKETS * WAYS)'(1) << passed | (DUE_BUCKETS * WAYS)'(1) << (passed + 3), keys);
      age_ticks(1, 3);
      set_scan_interval(32'd1);
      wait_cycles(20 * 8);
      set_scan_interval(32'd0);
      lookup_now(keys[passed], response);
      if (!response.hit)
        fail($sformatf("scanner read held due across a sweep was lost: position %0d was scanned again", passed));
      lookup_now(keys[passed + 3], response);
      if (response.hit)
        fail($sformatf("scanner did not reach position %0d after the sweep (%0d positions passed before it)",
                       passed + 3, passed));
      counter_check(REG_EXPIRED, expired_count + 1);
      $display("scanner due: attempt %0d, %0d positions passed before the sweep", attempt, passed);
    end
    core_reset(6);
    wait_block_end(SWEEP_CYCLES + 2 * SWEEP_SLACK);
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    realtime limit;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    limit = 1.0e6;
    fork
      begin
        #(limit);
        fail($sformatf("watchdog: test %s still running after %0.0f ns", test_name, limit));
        finish_bench();
      end
    join_none

    start_bench();
    bench_started = 1'b1;
    case (test_name)
      "workload", "latency", "idle", "core_reset", "ring_reset", "table_full", "oneshot", "ecc", "staging",
      "registers", "aging", "scanner_race": ;
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    wait (test_finished);
    wait_quiet();
    $display("%s: %0d lookups accepted, %0d answered, %0d inserts", test_name, accepted_lookups, answered_lookups,
             inserts_count);
    finish_bench();
  end

  // One process per test keeps each compiled coroutine small
  bit bench_started = 1'b0;
  bit test_finished = 1'b0;

  initial begin
    wait (bench_started);
    if (test_name == "workload") begin
      test_workload();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (bench_started);
    if (test_name == "latency") begin
      test_latency();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (bench_started);
    if (test_name == "idle") begin
      test_idle();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (bench_started);
    if (test_name == "core_reset") begin
      core_reset_phases();
      test_core_reset();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (bench_started);
    if (test_name == "ring_reset") begin
      test_ring_reset();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (bench_started);
    if (test_name == "table_full") begin
      test_table_full();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (bench_started);
    if (test_name == "oneshot") begin
      test_oneshot();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (bench_started);
    if (test_name == "ecc") begin
      test_ecc();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (bench_started);
    if (test_name == "staging") begin
      test_staging();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (bench_started);
    if (test_name == "registers") begin
      test_registers();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (bench_started);
    if (test_name == "aging") begin
      test_aging();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (bench_started);
    if (test_name == "scanner_race") begin
      test_scanner_race();
      scanner_due_across_sweep();
      test_finished = 1'b1;
    end
  end

endmodule
