// ============================================================================
// exm_bank.sv : bank partition, one d-left sub-table
// ============================================================================

module exm_bank
  import exm_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  // Scan is stitched by the flow, so the RTL leaves these ports open.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic              scan_en,
  input  logic [3:0]        scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]        scan_out,
  input  logic [63:0]       cfg_seed,
  input  logic [2:0]        cmd_op,
  input  logic [KEY_W-1:0]  cmd_key,
  input  logic [2:0]        cmd_pattern,
  input  logic [7:0]        cmd_bucket,
  input  logic [2:0]        cmd_way,
  input  logic [WORD_W-1:0] cmd_wdata,
  output logic [WAYS-1:0]   res_hit,
  output logic [WAYS-1:0]   res_valid,
  output logic [WAYS-1:0]   res_corrected,
  output logic [WAYS-1:0]   res_uncorrectable,
  output logic [7:0]        res_bucket,
  output logic [WORD_W-1:0] res_rdata
);

  // Compare target {pattern, key}, bits 106:0 of a way word
  localparam int TARGET_W = WORD_VALID;

  assign scan_out = '0;

  // --------------------------------------------------------------------------
  // B1 port register
  // --------------------------------------------------------------------------

  // The port register loads every cycle with no logic in front of it, which
  // leaves the whole cycle to the spine wires from the issue register.
  logic [2:0]        op_b1;
  logic [63:0]       seed_b1;
  logic [KEY_W-1:0]  key_b1;
  logic [2:0]        pattern_b1;
  logic [7:0]        bucket_b1;
  logic [2:0]        way_b1;
  logic [WORD_W-1:0] wdata_b1;

  always_ff @(posedge clk) begin
    if (!rst_n)
      op_b1 <= OP_NONE;
    else
      op_b1 <= cmd_op;
  end

  always_ff @(posedge clk) begin
    seed_b1    <= cfg_seed;
    key_b1     <= cmd_key;
    pattern_b1 <= cmd_pattern;
    bucket_b1  <= cmd_bucket;
    way_b1     <= cmd_way;
    wdata_b1   <= cmd_wdata;
  end

  // --------------------------------------------------------------------------
  // B2 hash round 1 and macro controls
  // --------------------------------------------------------------------------

  logic                probe_b1;
  logic                scan_b1;
  logic                write_b1;
  logic                clear_b1;
  logic                probe_b2;
  logic                scan_b2;
  logic                ram_we_b2;
  logic [WAYS-1:0]     ram_ce_b2;
  logic [TARGET_W-1:0] target_b2;
  logic [7:0]          bucket_b2;
  logic [WORD_W-1:0]   wdata_b2;
  logic [7:0]          hash_bucket;

  assign probe_b1 = op_b1 == OP_PROBE;
  assign scan_b1  = op_b1 == OP_SCAN;
  assign write_b1 = op_b1 == OP_WRITE;
  assign clear_b1 = op_b1 == OP_CLEAR;

  exm_bank_hash u_hash (
    .clk     (clk),
    .load    (probe_b1),
    .seed    (seed_b1),
    .pattern (pattern_b1),
    .key     (key_b1),
    .bucket  (hash_bucket)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      probe_b2  <= 1'b0;
      scan_b2   <= 1'b0;
      ram_we_b2 <= 1'b0;
      ram_ce_b2 <= '0;
    end else begin
      probe_b2  <= probe_b1;
      scan_b2   <= scan_b1;
      ram_we_b2 <= write_b1 || clear_b1;
      for (int way = 0; way < WAYS; way++)
        ram_ce_b2[way] <= probe_b1 || clear_b1 || ((scan_b1 || write_b1) && way_b1 == 3'(way));
    end
  end

  always_ff @(posedge clk) begin
    if (probe_b1)
      target_b2 <= {pattern_b1, key_b1};
  end

  always_ff @(posedge clk) begin
    if (scan_b1 || write_b1 || clear_b1)
      bucket_b2 <= bucket_b1;
  end

  always_ff @(posedge clk) begin
    if (write_b1 || clear_b1)
      wdata_b2 <= clear_b1 ? '0 : wdata_b1;
  end

  // --------------------------------------------------------------------------
  // B3 macro address and access
  // --------------------------------------------------------------------------

  logic [7:0]          ram_addr;
  logic                probe_b3;
  logic                scan_b3;
  logic [TARGET_W-1:0] target_b3;
  logic [7:0]          bucket_b3;

  // The address is left unregistered so that the macro samples round 2 of
  // the hash at the B3 edge. Only a probe takes the hashed bucket.
  assign ram_addr = probe_b2 ? hash_bucket : bucket_b2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      probe_b3 <= 1'b0;
      scan_b3  <= 1'b0;
    end else begin
      probe_b3 <= probe_b2;
      scan_b3  <= scan_b2;
    end
  end

  always_ff @(posedge clk) begin
    if (probe_b2)
      target_b3 <= target_b2;
  end

  always_ff @(posedge clk) begin
    if (probe_b2 || scan_b2)
      bucket_b3 <= ram_addr;
  end

  // --------------------------------------------------------------------------
  // Ways
  // --------------------------------------------------------------------------

  logic                probe_b4;
  logic                scan_b4;
  logic [TARGET_W-1:0] target_b4;
  logic [7:0]          bucket_b4;
  logic [WAYS-1:0]     way_read;
  logic [WAYS-1:0]     way_hit;
  logic [WAYS-1:0]     way_valid;
  logic [WAYS-1:0]     way_corrected;
  logic [WAYS-1:0]     way_uncorrectable;
  logic [WORD_W-1:0]   way_word [WAYS];

  for (genvar way = 0; way < WAYS; way++) begin : g_way
    exm_bank_way u_way (
      .clk           (clk),
      .rst_n         (rst_n),
      .ram_ce        (ram_ce_b2[way]),
      .ram_we        (ram_we_b2),
      .ram_addr      (ram_addr),
      .ram_wdata     (wdata_b2),
      .target_b3     (target_b3),
      .target_b4     (target_b4),
      .read          (way_read[way]),
      .hit           (way_hit[way]),
      .valid         (way_valid[way]),
      .corrected     (way_corrected[way]),
      .uncorrectable (way_uncorrectable[way]),
      .word          (way_word[way])
    );
  end

  // --------------------------------------------------------------------------
  // B4 operation register
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      probe_b4 <= 1'b0;
      scan_b4  <= 1'b0;
    end else begin
      probe_b4 <= probe_b3;
      scan_b4  <= scan_b3;
    end
  end

  always_ff @(posedge clk) begin
    if (probe_b3)
      target_b4 <= target_b3;
  end

  always_ff @(posedge clk) begin
    if (probe_b3 || scan_b3)
      bucket_b4 <= bucket_b3;
  end

  // --------------------------------------------------------------------------
  // B5 way select and result register
  // --------------------------------------------------------------------------

  logic [WAYS-1:0]   probe_hit;
  logic [WAYS-1:0]   select;
  logic              hit_below;
  logic [WORD_W-1:0] read_data;

  assign probe_hit = probe_b4 ? way_hit : '0;

  always_comb begin
    hit_below = 1'b0;
    for (int way = 0; way < WAYS; way++) begin
      select[way] = (probe_hit[way] && !hit_below) || (scan_b4 && way_read[way]);
      hit_below   = hit_below || probe_hit[way];
    end
  end

  always_comb begin
    read_data = '0;
    for (int way = 0; way < WAYS; way++)
      read_data = read_data | (way_word[way] & {WORD_W{select[way]}});
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_hit           <= '0;
      res_valid         <= '0;
      res_corrected     <= '0;
      res_uncorrectable <= '0;
      res_bucket        <= '0;
      res_rdata         <= '0;
    end else begin
      res_hit           <= probe_hit;
      res_valid         <= way_valid;
      res_corrected     <= way_corrected;
      res_uncorrectable <= way_uncorrectable;
      res_bucket        <= (probe_b4 || scan_b4) ? bucket_b4 : '0;
      res_rdata         <= read_data;
    end
  end

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  // The assertions judge the pipeline only once a reset has acted. Before
  // it, the registers hold their power-up state: at the top, the partition's
  // reset register is itself free for the first cycles, until the reset
  // synchronizer's output reaches it. The flag is read by the assertions
  // alone, so synthesis removes it with them.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n)
      reset_seen <= 1'b1;
  end

  read_select_onehot : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    (select & (select - 1'b1)) == '0);

  scan_reads_one_way : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !scan_b4 || (way_read & (way_read - 1'b1)) == '0);

endmodule
