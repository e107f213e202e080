// ============================================================================
// exm_core.sv : bank pipeline of the top level
// ============================================================================

module exm_core
  import exm_pkg::WAYS;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 rst_next,

  // Lookup
  input  logic                 lkp_req_valid,
  output logic                 lkp_req_ready,
  input  logic [103:0]         lkp_req_key,
  input  logic [15:0]          lkp_req_tag,
  output logic                 lkp_rsp_valid,
  output logic [15:0]          lkp_rsp_tag,
  output logic                 lkp_rsp_hit,
  output logic [2:0]           lkp_rsp_pattern,
  output logic [31:0]          lkp_rsp_result,

  // Insert and age tick
  input  logic                 ins_valid,
  output logic                 ins_ready,
  input  logic [147:0]         ins_data,
  output logic                 ins_done,
  output logic                 ins_full,
  input  logic                 age_tick,

  // Configuration
  input  logic [3:0][103:0]    cfg_mask,
  input  logic [3:0]           cfg_pattern_en,
  input  logic [15:0]          cfg_age_unit,
  input  logic [31:0]          cfg_scan_interval,
  input  logic [15:0]          cfg_ecc_way,
  input  logic [15:0]          cfg_ecc_result,
  output logic                 ecc_way_used,
  output logic                 ecc_result_used,
  input  logic                 clear_request,
  output logic                 clear_apply,
  output logic                 clear_done,
  output logic [2:0]           status,

  // Bank commands
  output logic [3:0][2:0]      cmd_op,
  output logic [103:0]         cmd_key,
  output logic [2:0]           cmd_pattern,
  output logic [7:0]           cmd_bucket,
  output logic [2:0]           cmd_way,
  output logic [127:0]         cmd_wdata,

  // Bank results
  input  logic [3:0][WAYS-1:0] res_hit,
  input  logic [3:0][WAYS-1:0] res_valid,
  input  logic [3:0][WAYS-1:0] res_corrected,
  input  logic [3:0][WAYS-1:0] res_uncorrectable,
  input  logic [3:0][7:0]      res_bucket,
  input  logic [3:0][127:0]    res_rdata,

  output logic [3:0]           bank_clock_enable,

  // Counter events
  output logic [4:0]           ev_probe,
  output logic [4:0]           ev_hit,
  output logic                 ev_insert,
  output logic                 ev_full,
  output logic                 ev_replay,
  output logic [4:0]           ev_way_corr,
  output logic [4:0]           ev_way_uncorr,
  output logic                 ev_res_corr,
  output logic                 ev_res_uncorr,
  output logic                 ev_expired,
  output logic                 ev_consumed
);

  // --------------------------------------------------------------------------
  // Connections
  // --------------------------------------------------------------------------

  // Request register and queues
  logic         request_valid;
  logic [3:0]   request_context;
  logic         request_direct;
  logic         new_valid;
  logic [3:0]   new_context;
  logic         new_pop;
  logic         replay_valid;
  logic [3:0]   replay_context;
  logic [2:0]   replay_pattern;
  logic         replay_pop;
  logic         replay_push;
  logic [3:0]   replay_push_context;
  logic [2:0]   replay_push_pattern;
  logic [103:0] context_key;
  logic [3:0]   context_enable;
  logic         release_valid;
  logic [3:0]   release_context;
  logic [15:0]  release_tag;
  logic         contexts_busy;

  // Sweep
  logic       sweep_active;
  logic       sweep_ready_allow;
  logic       ready_allow;
  logic       clear_issue_request;
  logic [7:0] clear_issue_bucket;
  logic       clear_grant;

  // Locks and writes
  logic       lock_full;
  logic       locks_empty;
  logic       write_request;
  logic [1:0] write_bank;
  logic [7:0] write_bucket;
  logic [2:0] write_way;
  logic       write_source_insert;
  logic       write_source_scanner;
  logic [2:0] write_lock;
  logic       write_grant;
  logic       c_locked;
  logic       last_valid;
  logic [1:0] last_bank;
  logic [7:0] last_bucket;
  logic       merge_locked;
  logic       consume_take;
  logic [1:0] consume_bank;
  logic [7:0] consume_bucket;
  logic [2:0] consume_way;

  // Insert unit
  logic         insert_request;
  logic         insert_urgent;
  logic         insert_grant;
  logic [103:0] insert_key;
  logic [2:0]   insert_pattern;
  logic [127:0] insert_word;
  logic         insert_take;
  logic [1:0]   insert_bank;
  logic [7:0]   insert_bucket;
  logic [2:0]   insert_way;
  logic [12:0]  insert_address;
  logic [38:0]  insert_result;
  logic         insert_busy;

  // Scanner
  logic [10:0]  age;
  logic         scan_request;
  logic         scan_urgent;
  logic         scan_grant;
  logic [7:0]   scan_bucket;
  logic [2:0]   scan_way;
  logic [127:0] scanner_word;
  logic         scanner_take;
  logic [1:0]   scanner_bank;

  // Stage C data
  logic [3:0][WAYS-1:0] c_hit;
  logic [3:0][WAYS-1:0] c_valid;
  logic [3:0][WAYS-1:0] c_corrected;
  logic [3:0][WAYS-1:0] c_uncorrectable;
  logic [3:0][7:0]      c_bucket;
  logic [3:0][127:0]    c_rdata;
  logic [3:0]           c_expired;

  // Result memory and M register
  logic        result_enable;
  logic        result_write;
  logic [12:0] result_address;
  logic [38:0] result_write_data;
  logic [38:0] result_read_data;
  logic        m_answer;
  logic [3:0]  m_context;
  logic        m_hit;
  logic [2:0]  m_pattern;
  logic        m_insert_write;

  // A register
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

  // --------------------------------------------------------------------------
  // Slot records, stage B1 (1) to stage C (6)
  // --------------------------------------------------------------------------

  localparam int STAGES = 7;
  localparam int B4     = 4;
  localparam int B5     = 5;
  localparam int C      = 6;

  // Stage I record from the issue register
  logic       i_valid;
  logic       i_lookup;
  logic       i_insert_read;
  logic       i_scan_read;
  logic       i_write;
  logic       i_clear;
  logic [3:0] i_banks;
  logic [3:0] i_context;
  logic [2:0] i_pattern;
  logic [2:0] i_next_pattern;
  logic       i_last;
  logic       i_source_insert;
  logic       i_source_scanner;
  logic [2:0] i_lock;

  logic       record_valid          [1:STAGES-1];
  logic       record_lookup         [1:STAGES-1];
  logic       record_insert_read    [1:STAGES-1];
  logic       record_scan_read      [1:STAGES-1];
  logic       record_write          [1:STAGES-1];
  logic       record_clear          [1:STAGES-1];
  logic [3:0] record_banks          [1:STAGES-1];
  logic [3:0] record_context        [1:STAGES-1];
  logic [2:0] record_pattern        [1:STAGES-1];
  logic [2:0] record_next_pattern   [1:STAGES-1];
  logic       record_last           [1:STAGES-1];
  logic       record_source_insert  [1:STAGES-1];
  logic       record_source_scanner [1:STAGES-1];
  logic [2:0] record_lock           [1:STAGES-1];

  for (genvar stage = 1; stage < STAGES; stage++) begin : gen_record
    logic       previous_valid;
    logic       previous_lookup;
    logic       previous_insert_read;
    logic       previous_scan_read;
    logic       previous_write;
    logic       previous_clear;
    logic [3:0] previous_banks;
    logic [3:0] previous_context;
    logic [2:0] previous_pattern;
    logic [2:0] previous_next_pattern;
    logic       previous_last;
    logic       previous_source_insert;
    logic       previous_source_scanner;
    logic [2:0] previous_lock;

    if (stage == 1) begin : gen_from_issue
      assign previous_valid          = i_valid;
      assign previous_lookup         = i_lookup;
      assign previous_insert_read    = i_insert_read;
      assign previous_scan_read      = i_scan_read;
      assign previous_write          = i_write;
      assign previous_clear          = i_clear;
      assign previous_banks          = i_banks;
      assign previous_context        = i_context;
      assign previous_pattern        = i_pattern;
      assign previous_next_pattern   = i_next_pattern;
      assign previous_last           = i_last;
      assign previous_source_insert  = i_source_insert;
      assign previous_source_scanner = i_source_scanner;
      assign previous_lock           = i_lock;
    end else begin : gen_from_record
      assign previous_valid          = record_valid[stage - 1];
      assign previous_lookup         = record_lookup[stage - 1];
      assign previous_insert_read    = record_insert_read[stage - 1];
      assign previous_scan_read      = record_scan_read[stage - 1];
      assign previous_write          = record_write[stage - 1];
      assign previous_clear          = record_clear[stage - 1];
      assign previous_banks          = record_banks[stage - 1];
      assign previous_context        = record_context[stage - 1];
      assign previous_pattern        = record_pattern[stage - 1];
      assign previous_next_pattern   = record_next_pattern[stage - 1];
      assign previous_last           = record_last[stage - 1];
      assign previous_source_insert  = record_source_insert[stage - 1];
      assign previous_source_scanner = record_source_scanner[stage - 1];
      assign previous_lock           = record_lock[stage - 1];
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        record_valid[stage]       <= 1'b0;
        record_lookup[stage]      <= 1'b0;
        record_insert_read[stage] <= 1'b0;
        record_scan_read[stage]   <= 1'b0;
        record_write[stage]       <= 1'b0;
        record_clear[stage]       <= 1'b0;
        record_banks[stage]       <= 4'd0;
      end else begin
        record_valid[stage]       <= previous_valid;
        record_lookup[stage]      <= previous_lookup;
        record_insert_read[stage] <= previous_insert_read;
        record_scan_read[stage]   <= previous_scan_read;
        record_write[stage]       <= previous_write;
        record_clear[stage]       <= previous_clear;
        record_banks[stage]       <= previous_banks;
      end
    end

    always_ff @(posedge clk) begin
      if (previous_lookup) begin
        record_context[stage]      <= previous_context;
        record_pattern[stage]      <= previous_pattern;
        record_next_pattern[stage] <= previous_next_pattern;
        record_last[stage]         <= previous_last;
      end
    end

    always_ff @(posedge clk) begin
      if (previous_write) begin
        record_source_insert[stage]  <= previous_source_insert;
        record_source_scanner[stage] <= previous_source_scanner;
        record_lock[stage]           <= previous_lock;
      end
    end
  end

  logic b5_read;
  logic c_insert_write;
  logic pipeline_busy;

  assign b5_read        = record_lookup[B5] || record_insert_read[B5] || record_scan_read[B5];
  assign c_insert_write = record_write[C] && record_source_insert[C];

  always_comb begin
    pipeline_busy = a_valid || i_valid;
    for (int stage = 1; stage < STAGES; stage++)
      pipeline_busy = pipeline_busy || record_valid[stage];
  end

  // --------------------------------------------------------------------------
  // Bank clock enables
  // --------------------------------------------------------------------------

  // A bank needs the edges that load B1 to B5, which follow the cycles in
  // which its operation sits in I to B4
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      bank_clock_enable[bank] = sweep_active || i_banks[bank];
      for (int stage = 1; stage <= B4; stage++)
        bank_clock_enable[bank] = bank_clock_enable[bank] || record_banks[stage][bank];
    end
  end

  // --------------------------------------------------------------------------
  // Lookup contexts
  // --------------------------------------------------------------------------

  exm_core_context u_context (
    .clk                 (clk),
    .rst                 (rst),
    .lkp_req_valid       (lkp_req_valid),
    .lkp_req_ready       (lkp_req_ready),
    .lkp_req_key         (lkp_req_key),
    .lkp_req_tag         (lkp_req_tag),
    .cfg_pattern_en      (cfg_pattern_en),
    .ready_allow         (ready_allow),
    .request_valid       (request_valid),
    .request_context     (request_context),
    .request_direct      (request_direct),
    .new_valid           (new_valid),
    .new_context         (new_context),
    .new_pop             (new_pop),
    .replay_push         (replay_push),
    .replay_push_context (replay_push_context),
    .replay_push_pattern (replay_push_pattern),
    .replay_valid        (replay_valid),
    .replay_context      (replay_context),
    .replay_pattern      (replay_pattern),
    .replay_pop          (replay_pop),
    .issue_select        (a_context_select),
    .issue_key           (context_key),
    .issue_enable        (context_enable),
    .release_valid       (release_valid),
    .release_context     (release_context),
    .release_tag         (release_tag),
    .busy                (contexts_busy)
  );

  // --------------------------------------------------------------------------
  // Slot arbiter and issue register
  // --------------------------------------------------------------------------

  exm_core_arbiter u_arbiter (
    .clk                  (clk),
    .rst                  (rst),
    .clear_request        (clear_issue_request),
    .clear_bucket         (clear_issue_bucket),
    .clear_grant          (clear_grant),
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

  exm_core_issue u_issue (
    .clk              (clk),
    .rst              (rst),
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
  // Lock table
  // --------------------------------------------------------------------------

  exm_core_locks u_locks (
    .clk                  (clk),
    .rst                  (rst),
    .consume_take         (consume_take),
    .consume_bank         (consume_bank),
    .consume_bucket       (consume_bucket),
    .consume_way          (consume_way),
    .insert_take          (insert_take),
    .insert_bank          (insert_bank),
    .insert_bucket        (insert_bucket),
    .insert_way           (insert_way),
    .scanner_take         (scanner_take),
    .scanner_bank         (scanner_bank),
    .scanner_bucket       (scan_bucket),
    .scanner_way          (scan_way),
    .full                 (lock_full),
    .empty                (locks_empty),
    .write_request        (write_request),
    .write_bank           (write_bank),
    .write_bucket         (write_bucket),
    .write_way            (write_way),
    .write_source_insert  (write_source_insert),
    .write_source_scanner (write_source_scanner),
    .write_lock           (write_lock),
    .write_grant          (write_grant),
    .b5_read              (b5_read),
    .b5_write             (record_write[B5]),
    .b5_lock              (record_lock[B5]),
    .res_bucket           (res_bucket),
    .c_locked             (c_locked),
    .last_valid           (last_valid),
    .last_bank            (last_bank),
    .last_bucket          (last_bucket)
  );

  // --------------------------------------------------------------------------
  // Capture and merge
  // --------------------------------------------------------------------------

  exm_core_merge u_merge (
    .clk               (clk),
    .rst               (rst),
    .res_hit           (res_hit),
    .res_valid         (res_valid),
    .res_corrected     (res_corrected),
    .res_uncorrectable (res_uncorrectable),
    .res_bucket        (res_bucket),
    .res_rdata         (res_rdata),
    .b5_read           (b5_read),
    .b5_scan_read      (record_scan_read[B5]),
    .age               (age),
    .c_lookup          (record_lookup[C]),
    .c_insert_read     (record_insert_read[C]),
    .c_scan_read       (record_scan_read[C]),
    .c_insert_write    (c_insert_write),
    .c_context         (record_context[C]),
    .c_pattern         (record_pattern[C]),
    .c_next_pattern    (record_next_pattern[C]),
    .c_last            (record_last[C]),
    .c_hit             (c_hit),
    .c_valid           (c_valid),
    .c_corrected       (c_corrected),
    .c_uncorrectable   (c_uncorrectable),
    .c_bucket          (c_bucket),
    .c_rdata           (c_rdata),
    .c_expired         (c_expired),
    .c_locked          (c_locked),
    .last_valid        (last_valid),
    .last_bank         (last_bank),
    .last_bucket       (last_bucket),
    .lock_full         (lock_full),
    .merge_locked      (merge_locked),
    .consume_take      (consume_take),
    .consume_bank      (consume_bank),
    .consume_bucket    (consume_bucket),
    .consume_way       (consume_way),
    .replay_push       (replay_push),
    .replay_context    (replay_push_context),
    .replay_pattern    (replay_push_pattern),
    .insert_address    (insert_address),
    .insert_result     (insert_result),
    .result_enable     (result_enable),
    .result_write      (result_write),
    .result_address    (result_address),
    .result_write_data (result_write_data),
    .m_answer          (m_answer),
    .m_context         (m_context),
    .m_hit             (m_hit),
    .m_pattern         (m_pattern),
    .m_insert_write    (m_insert_write),
    .ev_probe          (ev_probe),
    .ev_replay         (ev_replay),
    .ev_consumed       (ev_consumed),
    .ev_way_corr       (ev_way_corr),
    .ev_way_uncorr     (ev_way_uncorr)
  );

  // --------------------------------------------------------------------------
  // Insert unit
  // --------------------------------------------------------------------------

  exm_core_insert u_insert (
    .clk             (clk),
    .rst             (rst),
    .ins_valid       (ins_valid),
    .ins_ready       (ins_ready),
    .ins_data        (ins_data),
    .ins_done        (ins_done),
    .ins_full        (ins_full),
    .ready_allow     (ready_allow),
    .cfg_mask        (cfg_mask),
    .age             (age),
    .cfg_ecc_way     (cfg_ecc_way),
    .cfg_ecc_result  (cfg_ecc_result),
    .ecc_way_used    (ecc_way_used),
    .ecc_result_used (ecc_result_used),
    .read_request    (insert_request),
    .read_urgent     (insert_urgent),
    .read_grant      (insert_grant),
    .probe_key       (insert_key),
    .probe_pattern   (insert_pattern),
    .write_word      (insert_word),
    .c_insert_read   (record_insert_read[C]),
    .merge_locked    (merge_locked),
    .lock_full       (lock_full),
    .c_hit           (c_hit),
    .c_valid         (c_valid),
    .c_bucket        (c_bucket),
    .take            (insert_take),
    .take_bank       (insert_bank),
    .take_bucket     (insert_bucket),
    .take_way        (insert_way),
    .m_insert_write  (m_insert_write),
    .result_address  (insert_address),
    .result_word     (insert_result),
    .busy            (insert_busy),
    .ev_insert       (ev_insert),
    .ev_full         (ev_full)
  );

  // --------------------------------------------------------------------------
  // Aging scanner
  // --------------------------------------------------------------------------

  exm_core_age u_age (
    .clk          (clk),
    .rst          (rst),
    .age_tick     (age_tick),
    .cfg_age_unit (cfg_age_unit),
    .age          (age)
  );

  exm_core_scanner u_scanner (
    .clk               (clk),
    .rst               (rst),
    .cfg_scan_interval (cfg_scan_interval),
    .stop              (sweep_active),
    .read_request      (scan_request),
    .read_urgent       (scan_urgent),
    .read_grant        (scan_grant),
    .position_bucket   (scan_bucket),
    .position_way      (scan_way),
    .write_word        (scanner_word),
    .c_scan_read       (record_scan_read[C]),
    .merge_locked      (merge_locked),
    .lock_full         (lock_full),
    .c_valid           (c_valid),
    .c_corrected       (c_corrected),
    .c_uncorrectable   (c_uncorrectable),
    .c_rdata           (c_rdata),
    .c_expired         (c_expired),
    .take              (scanner_take),
    .take_bank         (scanner_bank),
    .ev_expired        (ev_expired)
  );

  // --------------------------------------------------------------------------
  // Clearing sweep
  // --------------------------------------------------------------------------

  exm_core_clear u_clear (
    .clk           (clk),
    .rst           (rst),
    .clear_request (clear_request),
    .clear_apply   (clear_apply),
    .clear_done    (clear_done),
    .contexts_busy (contexts_busy),
    .insert_busy   (insert_busy),
    .locks_empty   (locks_empty),
    .pipeline_busy (pipeline_busy),
    .issue_request (clear_issue_request),
    .issue_bucket  (clear_issue_bucket),
    .issue_grant   (clear_grant),
    .active        (sweep_active),
    .ready_allow   (sweep_ready_allow)
  );

  // The readies close at the edge at which the core reset is asserted,
  // since a transfer accepted at that edge would be dropped by it
  assign ready_allow = sweep_ready_allow && !rst_next;

  assign status = {contexts_busy, insert_busy, sweep_active};

  // --------------------------------------------------------------------------
  // Result memory and response
  // --------------------------------------------------------------------------

  exm_result_ram u_result_ram (
    .clk        (clk),
    .rst        (rst),
    .enable     (result_enable),
    .write      (result_write),
    .address    (result_address),
    .write_data (result_write_data),
    .read_data  (result_read_data)
  );

  exm_core_response u_response (
    .clk              (clk),
    .rst              (rst),
    .m_answer         (m_answer),
    .m_context        (m_context),
    .m_hit            (m_hit),
    .m_pattern        (m_pattern),
    .result_read_data (result_read_data),
    .release_valid    (release_valid),
    .release_context  (release_context),
    .release_tag      (release_tag),
    .lkp_rsp_valid    (lkp_rsp_valid),
    .lkp_rsp_tag      (lkp_rsp_tag),
    .lkp_rsp_hit      (lkp_rsp_hit),
    .lkp_rsp_pattern  (lkp_rsp_pattern),
    .lkp_rsp_result   (lkp_rsp_result),
    .ev_hit           (ev_hit),
    .ev_res_corr      (ev_res_corr),
    .ev_res_uncorr    (ev_res_uncorr)
  );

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

  // Active masks change only after clear_apply, with the pipeline empty
  a_mask_static: assert property (@(posedge clk)
    !reset_seen || rst || $past(rst) || cfg_mask == $past(cfg_mask) || ($past(clear_apply) && !pipeline_busy));

  // No transfer is taken at an edge at which the core reset is asserted
  a_no_lookup_in_reset: assert property (@(posedge clk)
    !reset_seen || !rst || !(lkp_req_valid && lkp_req_ready));
  a_no_insert_in_reset: assert property (@(posedge clk)
    !reset_seen || !rst || !(ins_valid && ins_ready));

endmodule
