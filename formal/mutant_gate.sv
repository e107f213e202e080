// ============================================================================
// mutant_gate.sv : bank clock gate left open, mutants 21 and 25
// ============================================================================

module mutant_gate
  import exm_pkg::*;
#(
  parameter int BANK = 1
) (
  input  logic                rst_n,
  input  logic                scan_en,

  // Requests to the slot arbiter
  input  logic                clear_request,
  input  logic                write_request,
  input  logic [1:0]          write_bank,
  input  logic [7:0]          write_bucket,
  input  logic [2:0]          write_way,
  input  logic                write_source_insert,
  input  logic                write_source_scanner,
  input  logic [2:0]          write_lock,
  input  logic                replay_valid,
  input  logic [3:0]          replay_context,
  input  logic [2:0]          replay_pattern,
  input  logic                new_valid,
  input  logic [3:0]          new_context,
  input  logic                request_valid,
  input  logic [3:0]          request_context,
  input  logic                insert_request,
  input  logic                insert_urgent,
  input  logic                scan_request,
  input  logic                scan_urgent,
  input  logic [7:0]          scan_bucket,
  input  logic [2:0]          scan_way,

  // Operands of the issue register
  input  logic [103:0]        context_key,
  input  logic [3:0]          context_enable,
  input  logic [3:0][103:0]   cfg_mask,
  input  logic [103:0]        insert_key,
  input  logic [2:0]          insert_pattern,
  input  logic [127:0]        insert_word,
  input  logic [127:0]        scanner_word,
  input  logic [63:0]         cfg_seed,

  // Drain conditions of the sweep
  input  logic                contexts_busy,
  input  logic                insert_busy,
  input  logic                locks_empty,
  input  logic                pipeline_busy
);

  // --------------------------------------------------------------------------
  // Clock
  // --------------------------------------------------------------------------

  // clk toggles at every step of the proof, so a clk cycle is two steps
  logic clk;

  formal_clock u_clock (
    .clk (clk)
  );

  // The core reset comes through its synchronizer, so that the start of
  // zeros is a reset. The top's ready stage is left out, because from zeros
  // it would start released, and it only delays the reset by a cycle.
  logic core_rst;

  exm_reset_sync u_core_reset_sync (
    .clk         (clk),
    .reset_pin_n (rst_n),
    .reset_next  (),
    .reset       (core_rst)
  );

  // --------------------------------------------------------------------------
  // Sweep, arbiter and issue register
  // --------------------------------------------------------------------------

  logic       sweep_issue_request;
  logic [7:0] sweep_issue_bucket;
  logic       sweep_grant;
  logic       sweep_active;
  logic       clear_apply;
  logic       clear_done;
  logic       ready_allow;

  exm_core_clear u_clear (
    .clk           (clk),
    .rst           (core_rst),
    .clear_request (clear_request),
    .clear_apply   (clear_apply),
    .clear_done    (clear_done),
    .contexts_busy (contexts_busy),
    .insert_busy   (insert_busy),
    .locks_empty   (locks_empty),
    .pipeline_busy (pipeline_busy),
    .issue_request (sweep_issue_request),
    .issue_bucket  (sweep_issue_bucket),
    .issue_grant   (sweep_grant),
    .active        (sweep_active),
    .ready_allow   (ready_allow)
  );

  logic        write_grant;
  logic        replay_pop;
  logic        new_pop;
  logic        request_direct;
  logic        insert_grant;
  logic        scan_grant;
  logic        a_valid;
  logic        a_lookup;
  logic        a_insert_read;
  logic        a_scan_read;
  logic        a_write;
  logic        a_clear;
  logic [3:0]  a_context;
  logic [15:0] a_context_select;
  logic [2:0]  a_pattern;
  logic [4:0]  a_pattern_select;
  logic [1:0]  a_bank;
  logic [7:0]  a_bucket;
  logic [2:0]  a_way;
  logic        a_source_insert;
  logic        a_source_scanner;
  logic [2:0]  a_lock;

  exm_core_arbiter u_arbiter (
    .clk                  (clk),
    .rst                  (core_rst),
    .clear_request        (sweep_issue_request),
    .clear_bucket         (sweep_issue_bucket),
    .clear_grant          (sweep_grant),
    .write_request        (write_request),
    .write_bank           (write_bank),
    .write_bucket         (write_bucket),
    .write_way            (write_way),
    .write_source_insert  (write_source_insert),
    .write_source_scanner (write_source_scanner),
    .write_lock           (write_lock),
    .write_grant          (write_grant),
    .replay_valid         (replay_valid),
    .replay_context       (replay_context),
    .replay_pattern       (replay_pattern),
    .replay_pop           (replay_pop),
    .new_valid            (new_valid),
    .new_context          (new_context),
    .new_pop              (new_pop),
    .request_valid        (request_valid),
    .request_context      (request_context),
    .request_direct       (request_direct),
    .insert_request       (insert_request),
    .insert_urgent        (insert_urgent),
    .insert_grant         (insert_grant),
    .scan_request         (scan_request),
    .scan_urgent          (scan_urgent),
    .scan_bucket          (scan_bucket),
    .scan_way             (scan_way),
    .scan_grant           (scan_grant),
    .a_valid              (a_valid),
    .a_lookup             (a_lookup),
    .a_insert_read        (a_insert_read),
    .a_scan_read          (a_scan_read),
    .a_write              (a_write),
    .a_clear              (a_clear),
    .a_context            (a_context),
    .a_context_select     (a_context_select),
    .a_pattern            (a_pattern),
    .a_pattern_select     (a_pattern_select),
    .a_bank               (a_bank),
    .a_bucket             (a_bucket),
    .a_way                (a_way),
    .a_source_insert      (a_source_insert),
    .a_source_scanner     (a_source_scanner),
    .a_lock               (a_lock)
  );

  logic [3:0][2:0] cmd_op;
  logic [103:0]    cmd_key;
  logic [2:0]      cmd_pattern;
  logic [7:0]      cmd_bucket;
  logic [2:0]      cmd_way;
  logic [127:0]    cmd_wdata;
  logic            i_valid;
  logic            i_lookup;
  logic            i_insert_read;
  logic            i_scan_read;
  logic            i_write;
  logic            i_clear;
  logic [3:0]      i_banks;
  logic [3:0]      i_context;
  logic [2:0]      i_pattern;
  logic [2:0]      i_next_pattern;
  logic            i_last;
  logic            i_source_insert;
  logic            i_source_scanner;
  logic [2:0]      i_lock;

  exm_core_issue u_issue (
    .clk              (clk),
    .rst              (core_rst),
    .a_valid          (a_valid),
    .a_lookup         (a_lookup),
    .a_insert_read    (a_insert_read),
    .a_scan_read      (a_scan_read),
    .a_write          (a_write),
    .a_clear          (a_clear),
    .a_context        (a_context),
    .a_pattern        (a_pattern),
    .a_pattern_select (a_pattern_select),
    .a_bank           (a_bank),
    .a_bucket         (a_bucket),
    .a_way            (a_way),
    .a_source_insert  (a_source_insert),
    .a_source_scanner (a_source_scanner),
    .a_lock           (a_lock),
    .context_key      (context_key),
    .context_enable   (context_enable),
    .cfg_mask         (cfg_mask),
    .insert_key       (insert_key),
    .insert_pattern   (insert_pattern),
    .insert_word      (insert_word),
    .scanner_word     (scanner_word),
    .cmd_op           (cmd_op),
    .cmd_key          (cmd_key),
    .cmd_pattern      (cmd_pattern),
    .cmd_bucket       (cmd_bucket),
    .cmd_way          (cmd_way),
    .cmd_wdata        (cmd_wdata),
    .i_valid          (i_valid),
    .i_lookup         (i_lookup),
    .i_insert_read    (i_insert_read),
    .i_scan_read      (i_scan_read),
    .i_write          (i_write),
    .i_clear          (i_clear),
    .i_banks          (i_banks),
    .i_context        (i_context),
    .i_pattern        (i_pattern),
    .i_next_pattern   (i_next_pattern),
    .i_last           (i_last),
    .i_source_insert  (i_source_insert),
    .i_source_scanner (i_source_scanner),
    .i_lock           (i_lock)
  );

  // --------------------------------------------------------------------------
  // Slot records and bank clock enables
  // --------------------------------------------------------------------------

  // The bank fields of exm_core's slot records, stages 1 to 5, and its
  // bank_clock_enable, written again here because exm_core is too large to
  // take whole. formal/mutate.tcl checks that those lines are unchanged.
  logic [3:0] record_banks [1:5];
  logic [5:1] record_read;
  logic [5:1] record_scan_read;
  logic [3:0] bank_clock_enable;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      for (int stage = 1; stage <= 5; stage++)
        record_banks[stage] <= 4'd0;
      record_read      <= '0;
      record_scan_read <= '0;
    end else begin
      record_banks[1]  <= i_banks;
      for (int stage = 2; stage <= 5; stage++)
        record_banks[stage] <= record_banks[stage - 1];
      record_read      <= {record_read[4:1], i_lookup || i_insert_read || i_scan_read};
      record_scan_read <= {record_scan_read[4:1], i_scan_read};
    end
  end

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      bank_clock_enable[bank] = sweep_active || i_banks[bank];
      for (int stage = 1; stage <= 4; stage++)
        bank_clock_enable[bank] = bank_clock_enable[bank] || record_banks[stage][bank];
    end
  end

  // --------------------------------------------------------------------------
  // Gates and banks, original and mutant
  // --------------------------------------------------------------------------

  logic [3:0] original_rst_n;
  logic [3:0] original_gate_enable;
  logic [3:0] original_clk;
  logic [3:0] mutant_rst_n;
  logic [3:0] mutant_gate_enable;
  logic [3:0] mutant_clk;

  exm_bank_gates u_original_gates (
    .clk               (clk),
    .core_rst          (core_rst),
    .scan_en           (scan_en),
    .bank_clock_enable (bank_clock_enable),
    .bank_rst_n        (original_rst_n),
    .bank_gate_enable  (original_gate_enable),
    .bank_clk          (original_clk)
  );

  exm_bank_gates_mutant u_mutant_gates (
    .clk               (clk),
    .core_rst          (core_rst),
    .scan_en           (scan_en),
    .bank_clock_enable (bank_clock_enable),
    .bank_rst_n        (mutant_rst_n),
    .bank_gate_enable  (mutant_gate_enable),
    .bank_clk          (mutant_clk)
  );

  logic [3:0]      unused_scan_out [2];
  logic [WAYS-1:0] original_hit;
  logic [WAYS-1:0] original_valid;
  logic [WAYS-1:0] original_corrected;
  logic [WAYS-1:0] original_uncorrectable;
  logic [7:0]      original_bucket;
  logic [127:0]    original_rdata;
  logic [WAYS-1:0] mutant_hit;
  logic [WAYS-1:0] mutant_valid;
  logic [WAYS-1:0] mutant_corrected;
  logic [WAYS-1:0] mutant_uncorrectable;
  logic [7:0]      mutant_bucket;
  logic [127:0]    mutant_rdata;

  exm_bank u_original_bank (
    .clk               (original_clk[BANK]),
    .rst_n             (original_rst_n[BANK]),
    .scan_en           (scan_en),
    .scan_in           (4'd0),
    .scan_out          (unused_scan_out[0]),
    .cfg_seed          (cfg_seed),
    .cmd_op            (cmd_op[BANK]),
    .cmd_key           (cmd_key),
    .cmd_pattern       (cmd_pattern),
    .cmd_bucket        (cmd_bucket),
    .cmd_way           (cmd_way),
    .cmd_wdata         (cmd_wdata),
    .res_hit           (original_hit),
    .res_valid         (original_valid),
    .res_corrected     (original_corrected),
    .res_uncorrectable (original_uncorrectable),
    .res_bucket        (original_bucket),
    .res_rdata         (original_rdata)
  );

  exm_bank u_mutant_bank (
    .clk               (mutant_clk[BANK]),
    .rst_n             (mutant_rst_n[BANK]),
    .scan_en           (scan_en),
    .scan_in           (4'd0),
    .scan_out          (unused_scan_out[1]),
    .cfg_seed          (cfg_seed),
    .cmd_op            (cmd_op[BANK]),
    .cmd_key           (cmd_key),
    .cmd_pattern       (cmd_pattern),
    .cmd_bucket        (cmd_bucket),
    .cmd_way           (cmd_way),
    .cmd_wdata         (cmd_wdata),
    .res_hit           (mutant_hit),
    .res_valid         (mutant_valid),
    .res_corrected     (mutant_corrected),
    .res_uncorrectable (mutant_uncorrectable),
    .res_bucket        (mutant_bucket),
    .res_rdata         (mutant_rdata)
  );

  // --------------------------------------------------------------------------
  // Way macros
  // --------------------------------------------------------------------------

  // The macros are cut out and the two banks read the same free word in
  // each way (mutant_gate.sby). That stands for the design only if both
  // copies write the same words at the same addresses, and a copy whose
  // gate passes an edge that the other's stops accesses no macro there.
  // Both are checked while clk is low, when each gate's latch is open and
  // holds the enable that the next edge will see.
  logic original_open;
  logic mutant_open;

  always_comb begin
    case (BANK)
      0: begin
        original_open = u_original_gates.u_bank_gate0.u_icg.u_model.enable_latch;
        mutant_open   = u_mutant_gates.u_bank_gate0.u_icg.u_model.enable_latch;
      end
      1: begin
        original_open = u_original_gates.u_bank_gate1.u_icg.u_model.enable_latch;
        mutant_open   = u_mutant_gates.u_bank_gate1.u_icg.u_model.enable_latch;
      end
      2: begin
        original_open = u_original_gates.u_bank_gate2.u_icg.u_model.enable_latch;
        mutant_open   = u_mutant_gates.u_bank_gate2.u_icg.u_model.enable_latch;
      end
      default: begin
        original_open = u_original_gates.u_bank_gate3.u_icg.u_model.enable_latch;
        mutant_open   = u_mutant_gates.u_bank_gate3.u_icg.u_model.enable_latch;
      end
    endcase
  end

  logic [WAYS-1:0] original_ce;
  logic [WAYS-1:0] mutant_ce;
  logic            macro_pins_equal;

  assign original_ce      = u_original_bank.ram_ce_b2;
  assign mutant_ce        = u_mutant_bank.ram_ce_b2;
  assign macro_pins_equal = original_ce == mutant_ce
                         && (original_ce == '0 || (u_original_bank.ram_we_b2 == u_mutant_bank.ram_we_b2
                                                   && u_original_bank.ram_addr == u_mutant_bank.ram_addr))
                         && (original_ce == '0 || !u_original_bank.ram_we_b2
                             || u_original_bank.wdata_b2 == u_mutant_bank.wdata_b2);

  formal_assert macro_edge_both     (.ok(clk || !(original_open && mutant_open) || macro_pins_equal));
  formal_assert macro_edge_original (.ok(clk || !(original_open && !mutant_open) || original_ce == '0));
  formal_assert macro_edge_mutant   (.ok(clk || !(mutant_open && !original_open) || mutant_ce == '0));

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  // The other three banks keep their clocks and resets
  logic [3:0] others;

  assign others = ~(4'b0001 << BANK);

  formal_assert other_clocks_equal (.ok(((mutant_clk ^ original_clk) & others) == 4'd0));
  formal_assert resets_equal       (.ok(mutant_rst_n == original_rst_n));

  // A bank reset register is low only in the cycle after a core reset, and
  // a core reset starts a sweep, which holds every bank clock enable high
  formal_assert sweep_after_reset (.ok(original_rst_n[BANK] || core_rst || sweep_active));

  // The core takes the answers only in stage B5 of a lookup, insert read or
  // scan read: hit, valid and flag vectors and the bucket, and the read
  // word of a scan
  formal_assert answer_equal (.ok(!record_read[5]
    || {mutant_hit, mutant_valid, mutant_corrected, mutant_uncorrectable, mutant_bucket}
       == {original_hit, original_valid, original_corrected, original_uncorrectable, original_bucket}));
  formal_assert scan_word_equal (.ok(!record_scan_read[5] || mutant_rdata == original_rdata));

  // --------------------------------------------------------------------------
  // Inner state
  // --------------------------------------------------------------------------

  // The following make the equality inductive. An operation for the bank
  // sits in I to B4 whenever its pipeline holds one, so the original gate
  // has passed every edge that moved it. The flags of both pipelines then
  // match, and each data register matches while a flag says it is read.
  logic [WAYS-1:0] original_read_b3;
  logic [WAYS-1:0] original_read_b4;
  logic [WAYS-1:0] mutant_read_b3;
  logic [WAYS-1:0] mutant_read_b4;
  logic [WAYS-1:0] way_data_equal;

  for (genvar way = 0; way < WAYS; way++) begin : gen_way
    assign original_read_b3[way] = u_original_bank.g_way[way].u_way.read_b3;
    assign original_read_b4[way] = u_original_bank.g_way[way].u_way.read_b4;
    assign mutant_read_b3[way]   = u_mutant_bank.g_way[way].u_way.read_b3;
    assign mutant_read_b4[way]   = u_mutant_bank.g_way[way].u_way.read_b4;
    assign way_data_equal[way]   = !original_read_b4[way]
      || {u_mutant_bank.g_way[way].u_way.word_b4, u_mutant_bank.g_way[way].u_way.match_b4,
          u_mutant_bank.g_way[way].u_way.syndrome_low_b4, u_mutant_bank.g_way[way].u_way.syndrome_high_b4,
          u_mutant_bank.g_way[way].u_way.parity_b4}
      == {u_original_bank.g_way[way].u_way.word_b4, u_original_bank.g_way[way].u_way.match_b4,
          u_original_bank.g_way[way].u_way.syndrome_low_b4, u_original_bank.g_way[way].u_way.syndrome_high_b4,
          u_original_bank.g_way[way].u_way.parity_b4};
  end

  logic [3+3+WAYS+4+2*WAYS-1:0] original_flags;
  logic [3+3+WAYS+4+2*WAYS-1:0] mutant_flags;  

  assign original_flags = {u_original_bank.op_b1, u_original_bank.probe_b2, u_original_bank.scan_b2,
                           u_original_bank.ram_we_b2, u_original_bank.ram_ce_b2, u_original_bank.probe_b3,
                           u_original_bank.scan_b3, u_original_bank.probe_b4, u_original_bank.scan_b4,
                           original_read_b3, original_read_b4};
  assign mutant_flags   = {u_mutant_bank.op_b1, u_mutant_bank.probe_b2, u_mutant_bank.scan_b2,
                           u_mutant_bank.ram_we_b2, u_mutant_bank.ram_ce_b2, u_mutant_bank.probe_b3,
                           u_mutant_bank.scan_b3, u_mutant_bank.probe_b4, u_mutant_bank.scan_b4,
                           mutant_read_b3, mutant_read_b4};

  formal_assert flags_equal (.ok(mutant_flags == original_flags));
  formal_assert flags_empty (.ok(original_gate_enable[BANK] || original_flags == '0));

  // Each stage of the bank holds an operation only while the slot record
  // of that stage names the bank, but in the cycle after a core reset,
  // when the bank's own reset is still to act
  logic original_b1_busy;
  logic original_b2_busy;
  logic original_b3_busy;
  logic original_b4_busy;
  logic record_exempt;

  assign original_b1_busy = u_original_bank.op_b1 != OP_NONE;
  assign original_b2_busy = u_original_bank.probe_b2 || u_original_bank.scan_b2 || u_original_bank.ram_we_b2
                         || u_original_bank.ram_ce_b2 != '0;
  assign original_b3_busy = u_original_bank.probe_b3 || u_original_bank.scan_b3 || original_read_b3 != '0;
  assign original_b4_busy = u_original_bank.probe_b4 || u_original_bank.scan_b4 || original_read_b4 != '0;
  assign record_exempt    = !original_rst_n[BANK];

  formal_assert b1_recorded (.ok(!original_b1_busy || record_banks[1][BANK] || record_exempt));
  formal_assert b2_recorded (.ok(!original_b2_busy || record_banks[2][BANK] || record_exempt));
  formal_assert b3_recorded (.ok(!original_b3_busy || record_banks[3][BANK] || record_exempt));
  formal_assert b4_recorded (.ok(!original_b4_busy || record_banks[4][BANK] || record_exempt));

  formal_assert port_register_equal (.ok(!original_b1_busy
    || {u_mutant_bank.seed_b1, u_mutant_bank.key_b1, u_mutant_bank.pattern_b1, u_mutant_bank.bucket_b1,
        u_mutant_bank.way_b1, u_mutant_bank.wdata_b1}
    == {u_original_bank.seed_b1, u_original_bank.key_b1, u_original_bank.pattern_b1, u_original_bank.bucket_b1,
        u_original_bank.way_b1, u_original_bank.wdata_b1}));
  formal_assert hash_equal (.ok(!u_original_bank.probe_b2
    || {u_mutant_bank.u_hash.round_a, u_mutant_bank.u_hash.round_b, u_mutant_bank.target_b2}
    == {u_original_bank.u_hash.round_a, u_original_bank.u_hash.round_b, u_original_bank.target_b2}));
  formal_assert bucket_b2_equal (.ok(u_original_bank.ram_ce_b2 == '0 || u_original_bank.probe_b2
    || u_mutant_bank.bucket_b2 == u_original_bank.bucket_b2));
  formal_assert wdata_b2_equal (.ok(!u_original_bank.ram_we_b2 || u_mutant_bank.wdata_b2 == u_original_bank.wdata_b2));
  formal_assert target_b3_equal (.ok(!u_original_bank.probe_b3 || u_mutant_bank.target_b3 == u_original_bank.target_b3));
  formal_assert bucket_b3_equal (.ok(!(u_original_bank.probe_b3 || u_original_bank.scan_b3)
    || u_mutant_bank.bucket_b3 == u_original_bank.bucket_b3));
  formal_assert target_b4_equal (.ok(!u_original_bank.probe_b4 || u_mutant_bank.target_b4 == u_original_bank.target_b4));
  formal_assert bucket_b4_equal (.ok(!(u_original_bank.probe_b4 || u_original_bank.scan_b4)
    || u_mutant_bank.bucket_b4 == u_original_bank.bucket_b4));
  formal_assert way_data_b4_equal (.ok(&way_data_equal));

  // Reads reach every bank, and the arbiter's A register holds one kind
  formal_assert read_in_all_banks (.ok(!(i_lookup || i_insert_read || i_scan_read) || i_banks[BANK]));
  formal_assert read_records_bank (.ok(!record_read[1] || record_banks[1][BANK]));
  formal_assert read_records_b2   (.ok(!record_read[2] || record_banks[2][BANK]));
  formal_assert read_records_b3   (.ok(!record_read[3] || record_banks[3][BANK]));
  formal_assert read_records_b4   (.ok(!record_read[4] || record_banks[4][BANK]));
  formal_assert scan_records_read (.ok((record_scan_read & ~record_read) == '0));
  logic [4:0] a_kind;

  assign a_kind = {a_lookup, a_insert_read, a_scan_read, a_write, a_clear};

  formal_assert a_one_kind (.ok(a_valid ? (a_kind != '0 && (a_kind & (a_kind - 5'd1)) == '0) : a_kind == '0));

endmodule
