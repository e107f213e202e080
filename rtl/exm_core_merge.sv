// ============================================================================
// exm_core_merge.sv : capture of the banks and lookup merge
// ============================================================================

module exm_core_merge
  import exm_pkg::WAYS;
(
  input  logic                 clk,
  input  logic                 rst,

  // Bank results
  input  logic [3:0][WAYS-1:0] res_hit,
  input  logic [3:0][WAYS-1:0] res_valid,
  input  logic [3:0][WAYS-1:0] res_corrected,
  input  logic [3:0][WAYS-1:0] res_uncorrectable,
  input  logic [3:0][7:0]      res_bucket,
  input  logic [3:0][127:0]    res_rdata,

  // Stage B5 record
  input  logic                 b5_read,
  input  logic                 b5_scan_read,
  input  logic [10:0]          age,

  // Stage C record
  input  logic                 c_lookup,
  input  logic                 c_insert_read,
  input  logic                 c_scan_read,
  input  logic                 c_insert_write,
  input  logic [3:0]           c_context,
  input  logic [2:0]           c_pattern,
  input  logic [2:0]           c_next_pattern,
  input  logic                 c_last,

  // Stage C registers
  output logic [3:0][WAYS-1:0] c_hit,
  output logic [3:0][WAYS-1:0] c_valid,
  output logic [3:0][WAYS-1:0] c_corrected,
  output logic [3:0][WAYS-1:0] c_uncorrectable,
  output logic [3:0][7:0]      c_bucket,
  output logic [3:0][127:0]    c_rdata,
  output logic [3:0]           c_expired,

  // Locks
  input  logic                 c_locked,
  input  logic                 last_valid,
  input  logic [1:0]           last_bank,
  input  logic [7:0]           last_bucket,
  input  logic                 lock_full,
  output logic                 merge_locked,
  output logic                 consume_take,
  output logic [1:0]           consume_bank,
  output logic [7:0]           consume_bucket,
  output logic [2:0]           consume_way,

  // Replays
  output logic                 replay_push,
  output logic [3:0]           replay_context,
  output logic [2:0]           replay_pattern,

  // Result memory
  input  logic [12:0]          insert_address,
  input  logic [38:0]          insert_result,
  output logic                 result_enable,
  output logic                 result_write,
  output logic [12:0]          result_address,
  output logic [38:0]          result_write_data,

  // M register
  output logic                 m_answer,
  output logic [3:0]           m_context,
  output logic                 m_hit,
  output logic [2:0]           m_pattern,
  output logic                 m_insert_write,

  // Events
  output logic [4:0]           ev_probe,
  output logic                 ev_replay,
  output logic                 ev_consumed,
  output logic [4:0]           ev_way_corr,
  output logic [4:0]           ev_way_uncorr
);

  // --------------------------------------------------------------------------
  // Stage C
  // --------------------------------------------------------------------------

  logic [3:0]   c_oneshot;
  logic [3:0]   oneshot_in;
  logic [511:0] rdata_bits;

  assign rdata_bits = res_rdata;

  always_comb begin
    for (int bank = 0; bank < 4; bank++)
      oneshot_in[bank] = rdata_bits[bank * 128 + exm_pkg::WORD_ONESHOT];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      c_hit           <= '0;
      c_valid         <= '0;
      c_corrected     <= '0;
      c_uncorrectable <= '0;
    end else if (b5_read) begin
      c_hit           <= res_hit;
      c_valid         <= res_valid;
      c_corrected     <= res_corrected;
      c_uncorrectable <= res_uncorrectable;
    end
  end

  always_ff @(posedge clk) begin
    if (b5_read) begin
      c_bucket  <= res_bucket;
      c_oneshot <= oneshot_in;
    end
  end

  // The stamps are compared on capture, which keeps the subtraction out of
  // the scanner's merge decision. An entry is expired when the age is 1 to
  // 1023 units past its stamp, modulo 2048.
  logic [10:0] elapsed    [4];
  logic [3:0]  expired_in;

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      elapsed[bank]    = age - rdata_bits[bank * 128 + exm_pkg::WORD_EXPIRY_LSB +: 11];
      expired_in[bank] = elapsed[bank] != 11'd0 && !elapsed[bank][10];
    end
  end

  // Only the scanner needs whole words, so probes leave them held
  always_ff @(posedge clk) begin
    if (b5_scan_read) begin
      c_rdata   <= res_rdata;
      c_expired <= expired_in;
    end
  end

  // Flat copies for selects by a computed bank
  logic [4*WAYS-1:0] hit_bits;
  logic [4*WAYS-1:0] corrected_bits;
  logic [4*WAYS-1:0] uncorrectable_bits;
  logic [31:0]       bucket_bits;

  assign hit_bits           = c_hit;
  assign corrected_bits     = c_corrected;
  assign uncorrectable_bits = c_uncorrectable;
  assign bucket_bits        = c_bucket;

  // --------------------------------------------------------------------------
  // Lock compare with the slot ahead
  // --------------------------------------------------------------------------

  logic ahead_locked;

  assign ahead_locked = last_valid && bucket_bits[last_bank * 8 +: 8] == last_bucket;
  assign merge_locked = c_locked || ahead_locked;

  // --------------------------------------------------------------------------
  // Hit selection
  // --------------------------------------------------------------------------

  logic [3:0] bank_hit;
  logic       any_hit;
  logic [1:0] hit_bank;
  logic [2:0] hit_way;

  always_comb begin
    for (int bank = 0; bank < 4; bank++)
      bank_hit[bank] = |hit_bits[bank * WAYS +: WAYS];
  end

  assign any_hit = |bank_hit;

  // Lowest bank, then lowest way
  always_comb begin
    hit_bank = 2'd0;
    for (int bank = 3; bank >= 0; bank--) begin
      if (bank_hit[bank])
        hit_bank = 2'(bank);
    end
  end

  always_comb begin
    hit_way = 3'd0;
    for (int way = WAYS - 1; way >= 0; way--) begin
      if (hit_bits[hit_bank * WAYS + way])
        hit_way = 3'(way);
    end
  end

  // --------------------------------------------------------------------------
  // Lookup decision
  // --------------------------------------------------------------------------

  logic consume;
  logic held;
  logic answer;

  assign consume = any_hit && c_oneshot[hit_bank];
  assign held    = merge_locked || (consume && lock_full);
  assign answer  = !held && (any_hit || c_last);

  assign consume_take   = c_lookup && !held && consume;
  assign consume_bank   = hit_bank;
  assign consume_bucket = bucket_bits[hit_bank * 8 +: 8];
  assign consume_way    = hit_way;

  assign replay_push    = c_lookup && !answer;
  assign replay_context = c_context;
  assign replay_pattern = held ? c_pattern : c_next_pattern;

  // --------------------------------------------------------------------------
  // Result memory
  // --------------------------------------------------------------------------

  // A hit reads its result even when the probe replays, which keeps the
  // lock decision out of the macro's enable path
  assign result_enable     = (c_lookup && any_hit) || c_insert_write;
  assign result_write      = c_insert_write;
  assign result_address    = c_insert_write ? insert_address : {hit_way, hit_bank, consume_bucket};
  assign result_write_data = insert_result;

  // --------------------------------------------------------------------------
  // M register
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      m_answer       <= 1'b0;
      m_insert_write <= 1'b0;
    end else begin
      m_answer       <= c_lookup && answer;
      m_insert_write <= c_insert_write;
    end
  end

  always_ff @(posedge clk) begin
    if (c_lookup && answer) begin
      m_context <= c_context;
      m_hit     <= any_hit;
      m_pattern <= c_pattern;
    end
  end

  // --------------------------------------------------------------------------
  // Events
  // --------------------------------------------------------------------------

  logic       c_read;
  logic [4:0] corrected_count;
  logic [4:0] uncorrectable_count;

  assign c_read = c_lookup || c_insert_read || c_scan_read;

  always_comb begin
    corrected_count     = 5'd0;
    uncorrectable_count = 5'd0;
    for (int bank = 0; bank < 4; bank++) begin
      for (int way = 0; way < WAYS; way++) begin
        corrected_count     = corrected_count + {4'd0, corrected_bits[bank * WAYS + way]};
        uncorrectable_count = uncorrectable_count + {4'd0, uncorrectable_bits[bank * WAYS + way]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ev_probe      <= 5'd0;
      ev_replay     <= 1'b0;
      ev_consumed   <= 1'b0;
      ev_way_corr   <= 5'd0;
      ev_way_uncorr <= 5'd0;
    end else begin
      for (int pattern = 0; pattern < 5; pattern++)
        ev_probe[pattern] <= c_lookup && c_pattern == 3'(pattern);
      ev_replay     <= c_lookup && held;
      ev_consumed   <= consume_take;
      ev_way_corr   <= c_read ? corrected_count : 5'd0;
      ev_way_uncorr <= c_read ? uncorrectable_count : 5'd0;
    end
  end

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  // Assertions wait for a reset seen at three edges, since for two edges
  // the reset synchronizer still holds its power-up state
  logic [1:0] reset_history = '0;
  logic       reset_seen    = 1'b0;

  always_ff @(posedge clk) begin
    reset_history <= {reset_history[0], rst};
    if (rst && reset_history == 2'b11)
      reset_seen <= 1'b1;
  end

  a_single_merge: assert property (@(posedge clk)
    !reset_seen || rst || 3'(c_lookup) + 3'(c_insert_read) + 3'(c_scan_read) + 3'(c_insert_write) <= 3'd1);

endmodule
