// ============================================================================
// exm.sv : Villena-EXM expectation matcher, top level
// ============================================================================

module exm
  import exm_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                ring_clk,
  input  logic                ring_rst_n,

  input  logic                scan_en,
  input  logic [20:0]         scan_in,
  output logic [20:0]         scan_out,

  input  logic                lkp_req_valid,
  output logic                lkp_req_ready,
  input  logic [KEY_W-1:0]    lkp_req_key,
  input  logic [TAG_W-1:0]    lkp_req_tag,
  output logic                lkp_rsp_valid,
  output logic [TAG_W-1:0]    lkp_rsp_tag,
  output logic                lkp_rsp_hit,
  output logic [2:0]          lkp_rsp_pattern,
  output logic [RESULT_W-1:0] lkp_rsp_result,

  input  logic                ins_valid,
  output logic                ins_ready,
  input  logic [INSERT_W-1:0] ins_data,
  output logic                ins_done,
  output logic                ins_full,

  input  logic                age_tick,

  input  logic                ring_in_valid,
  input  logic [15:0]         ring_in_data,
  output logic                ring_out_valid,
  output logic [15:0]         ring_out_data
);

  // --------------------------------------------------------------------------
  // Reset synchronizers
  // --------------------------------------------------------------------------

  logic core_rst_next;
  logic core_rst;
  logic ring_rst;

  exm_reset_sync #(
    .READY_STAGE (1'b1)
  ) u_core_reset_sync (
    .clk         (clk),
    .reset_pin_n (rst_n),
    .reset_next  (core_rst_next),
    .reset       (core_rst)
  );

  // The ring has no readies, so it leaves reset_next open
  /* verilator lint_off PINCONNECTEMPTY */
  exm_reset_sync u_ring_reset_sync (
    .clk         (ring_clk),
    .reset_pin_n (ring_rst_n),
    .reset_next  (),
    .reset       (ring_rst)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // --------------------------------------------------------------------------
  // Pipeline core
  // --------------------------------------------------------------------------

  logic [3:0][KEY_W-1:0]               cfg_mask;
  logic [BANKS-1:0][63:0]              cfg_seed;
  logic [3:0]                          cfg_pattern_en;
  logic [15:0]                         cfg_age_unit;
  logic [31:0]                         cfg_scan_interval;
  logic [15:0]                         cfg_ecc_way;
  logic [15:0]                         cfg_ecc_result;
  logic                                ecc_way_used;
  logic                                ecc_result_used;
  logic                                clear_request;
  logic                                clear_apply;
  logic                                clear_done;
  logic [2:0]                          core_status;

  logic [BANKS-1:0][2:0]               cmd_op;
  logic [KEY_W-1:0]                    cmd_key;
  logic [2:0]                          cmd_pattern;
  logic [7:0]                          cmd_bucket;
  logic [2:0]                          cmd_way;
  logic [WORD_W-1:0]                   cmd_wdata;
  logic [BANKS-1:0][WAYS-1:0]          res_hit;
  logic [BANKS-1:0][WAYS-1:0]          res_valid;
  logic [BANKS-1:0][WAYS-1:0]          res_corrected;
  logic [BANKS-1:0][WAYS-1:0]          res_uncorrectable;
  logic [BANKS-1:0][7:0]               res_bucket;
  logic [BANKS-1:0][WORD_W-1:0]        res_rdata;
  logic [BANKS-1:0]                    bank_clock_enable;

  logic [4:0]                          ev_probe;
  logic [4:0]                          ev_hit;
  logic                                ev_insert;
  logic                                ev_full;
  logic                                ev_replay;
  logic [4:0]                          ev_way_corr;
  logic [4:0]                          ev_way_uncorr;
  logic                                ev_res_corr;
  logic                                ev_res_uncorr;
  logic                                ev_expired;
  logic                                ev_consumed;

  exm_core u_core (
    .clk                (clk),
    .rst                (core_rst),
    .rst_next           (core_rst_next),
    .lkp_req_valid      (lkp_req_valid),
    .lkp_req_ready      (lkp_req_ready),
    .lkp_req_key        (lkp_req_key),
    .lkp_req_tag        (lkp_req_tag),
    .lkp_rsp_valid      (lkp_rsp_valid),
    .lkp_rsp_tag        (lkp_rsp_tag),
    .lkp_rsp_hit        (lkp_rsp_hit),
    .lkp_rsp_pattern    (lkp_rsp_pattern),
    .lkp_rsp_result     (lkp_rsp_result),
    .ins_valid          (ins_valid),
    .ins_ready          (ins_ready),
    .ins_data           (ins_data),
    .ins_done           (ins_done),
    .ins_full           (ins_full),
    .age_tick           (age_tick),
    .cfg_mask           (cfg_mask),
    .cfg_pattern_en     (cfg_pattern_en),
    .cfg_age_unit       (cfg_age_unit),
    .cfg_scan_interval  (cfg_scan_interval),
    .cfg_ecc_way        (cfg_ecc_way),
    .cfg_ecc_result     (cfg_ecc_result),
    .ecc_way_used       (ecc_way_used),
    .ecc_result_used    (ecc_result_used),
    .clear_request      (clear_request),
    .clear_apply        (clear_apply),
    .clear_done         (clear_done),
    .status             (core_status),
    .cmd_op             (cmd_op),
    .cmd_key            (cmd_key),
    .cmd_pattern        (cmd_pattern),
    .cmd_bucket         (cmd_bucket),
    .cmd_way            (cmd_way),
    .cmd_wdata          (cmd_wdata),
    .res_hit            (res_hit),
    .res_valid          (res_valid),
    .res_corrected      (res_corrected),
    .res_uncorrectable  (res_uncorrectable),
    .res_bucket         (res_bucket),
    .res_rdata          (res_rdata),
    .bank_clock_enable  (bank_clock_enable),
    .ev_probe           (ev_probe),
    .ev_hit             (ev_hit),
    .ev_insert          (ev_insert),
    .ev_full            (ev_full),
    .ev_replay          (ev_replay),
    .ev_way_corr        (ev_way_corr),
    .ev_way_uncorr      (ev_way_uncorr),
    .ev_res_corr        (ev_res_corr),
    .ev_res_uncorr      (ev_res_uncorr),
    .ev_expired         (ev_expired),
    .ev_consumed        (ev_consumed)
  );

  // --------------------------------------------------------------------------
  // Register ring
  // --------------------------------------------------------------------------

  logic              ring_request;
  logic [15:0]       ring_request_address;
  logic              ring_request_write;
  logic [15:0]       ring_request_data;
  logic              ring_acknowledge;
  logic [15:0]       ring_response_data;
  logic [1:0]        ring_response_status;
  logic              register_access;
  logic [15:0]       register_read_data;
  logic [1:0]        register_read_status;
  logic [18:0][31:0] counter_value;

  exm_ring_node u_ring_node (
    .ring_clk        (ring_clk),
    .ring_rst        (ring_rst),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data),
    .request         (ring_request),
    .request_address (ring_request_address),
    .request_write   (ring_request_write),
    .request_data    (ring_request_data),
    .acknowledge     (ring_acknowledge),
    .response_data   (ring_response_data),
    .response_status (ring_response_status)
  );

  logic [15:0]       register_address;
  logic              register_write;
  logic [15:0]       register_write_data;

  exm_ring_target u_ring_target (
    .clk             (clk),
    .rst             (core_rst),
    .request         (ring_request),
    .request_address (ring_request_address),
    .request_write   (ring_request_write),
    .request_data    (ring_request_data),
    .acknowledge     (ring_acknowledge),
    .response_data   (ring_response_data),
    .response_status (ring_response_status),
    .access          (register_access),
    .access_address  (register_address),
    .access_write    (register_write),
    .access_data     (register_write_data),
    .read_data       (register_read_data),
    .read_status     (register_read_status)
  );

  exm_regs u_regs (
    .clk               (clk),
    .rst               (core_rst),
    .access            (register_access),
    .access_address    (register_address),
    .access_write      (register_write),
    .access_data       (register_write_data),
    .read_data         (register_read_data),
    .read_status       (register_read_status),
    .status            (core_status),
    .clear_apply       (clear_apply),
    .clear_done        (clear_done),
    .ecc_way_used      (ecc_way_used),
    .ecc_result_used   (ecc_result_used),
    .counter_value     (counter_value),
    .clear_request     (clear_request),
    .cfg_pattern_en    (cfg_pattern_en),
    .cfg_age_unit      (cfg_age_unit),
    .cfg_scan_interval (cfg_scan_interval),
    .cfg_ecc_way       (cfg_ecc_way),
    .cfg_ecc_result    (cfg_ecc_result),
    .cfg_mask          (cfg_mask),
    .cfg_seed          (cfg_seed)
  );

  exm_counters u_counters (
    .clk           (clk),
    .rst           (core_rst),
    .ev_probe      (ev_probe),
    .ev_hit        (ev_hit),
    .ev_insert     (ev_insert),
    .ev_full       (ev_full),
    .ev_replay     (ev_replay),
    .ev_way_corr   (ev_way_corr),
    .ev_way_uncorr (ev_way_uncorr),
    .ev_res_corr   (ev_res_corr),
    .ev_res_uncorr (ev_res_uncorr),
    .ev_expired    (ev_expired),
    .ev_consumed   (ev_consumed),
    .counter_value (counter_value)
  );

  // --------------------------------------------------------------------------
  // Bank resets and clock gates
  // --------------------------------------------------------------------------

  logic [BANKS-1:0] bank_rst_n;
  logic [BANKS-1:0] bank_gate_enable;
  logic [BANKS-1:0] bank_clk;

  // Each bank's reset register is placed beside that bank's gate. The keep
  // attribute stops synthesis from merging the four equal registers.
  for (genvar bank = 0; bank < BANKS; bank++) begin : gen_bank_reset
    (* keep *)
    always_ff @(posedge clk) begin
      bank_rst_n[bank] <= ~core_rst;
    end
  end

  // The gate also opens while core_rst or the bank's reset register is
  // asserted, so the bank takes its reset when no operation is in flight.
  assign bank_gate_enable = bank_clock_enable | ~bank_rst_n | {BANKS{core_rst}};

  exm_clock_gate u_bank_gate0 (
    .clk         (clk),
    .enable      (bank_gate_enable[0]),
    .scan_enable (scan_en),
    .gated_clk   (bank_clk[0])
  );

  exm_clock_gate u_bank_gate1 (
    .clk         (clk),
    .enable      (bank_gate_enable[1]),
    .scan_enable (scan_en),
    .gated_clk   (bank_clk[1])
  );

  exm_clock_gate u_bank_gate2 (
    .clk         (clk),
    .enable      (bank_gate_enable[2]),
    .scan_enable (scan_en),
    .gated_clk   (bank_clk[2])
  );

  exm_clock_gate u_bank_gate3 (
    .clk         (clk),
    .enable      (bank_gate_enable[3]),
    .scan_enable (scan_en),
    .gated_clk   (bank_clk[3])
  );

  // --------------------------------------------------------------------------
  // Bank partitions
  // --------------------------------------------------------------------------

  exm_bank u_bank0 (
    .clk               (bank_clk[0]),
    .rst_n             (bank_rst_n[0]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[3:0]),
    .scan_out          (scan_out[3:0]),
    .cfg_seed          (cfg_seed[0]),
    .cmd_op            (cmd_op[0]),
    .cmd_key           (cmd_key),
    .cmd_pattern       (cmd_pattern),
    .cmd_bucket        (cmd_bucket),
    .cmd_way           (cmd_way),
    .cmd_wdata         (cmd_wdata),
    .res_hit           (res_hit[0]),
    .res_valid         (res_valid[0]),
    .res_corrected     (res_corrected[0]),
    .res_uncorrectable (res_uncorrectable[0]),
    .res_bucket        (res_bucket[0]),
    .res_rdata         (res_rdata[0])
  );

  exm_bank u_bank1 (
    .clk               (bank_clk[1]),
    .rst_n             (bank_rst_n[1]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[7:4]),
    .scan_out          (scan_out[7:4]),
    .cfg_seed          (cfg_seed[1]),
    .cmd_op            (cmd_op[1]),
    .cmd_key           (cmd_key),
    .cmd_pattern       (cmd_pattern),
    .cmd_bucket        (cmd_bucket),
    .cmd_way           (cmd_way),
    .cmd_wdata         (cmd_wdata),
    .res_hit           (res_hit[1]),
    .res_valid         (res_valid[1]),
    .res_corrected     (res_corrected[1]),
    .res_uncorrectable (res_uncorrectable[1]),
    .res_bucket        (res_bucket[1]),
    .res_rdata         (res_rdata[1])
  );

  exm_bank u_bank2 (
    .clk               (bank_clk[2]),
    .rst_n             (bank_rst_n[2]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[11:8]),
    .scan_out          (scan_out[11:8]),
    .cfg_seed          (cfg_seed[2]),
    .cmd_op            (cmd_op[2]),
    .cmd_key           (cmd_key),
    .cmd_pattern       (cmd_pattern),
    .cmd_bucket        (cmd_bucket),
    .cmd_way           (cmd_way),
    .cmd_wdata         (cmd_wdata),
    .res_hit           (res_hit[2]),
    .res_valid         (res_valid[2]),
    .res_corrected     (res_corrected[2]),
    .res_uncorrectable (res_uncorrectable[2]),
    .res_bucket        (res_bucket[2]),
    .res_rdata         (res_rdata[2])
  );

  exm_bank u_bank3 (
    .clk               (bank_clk[3]),
    .rst_n             (bank_rst_n[3]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[15:12]),
    .scan_out          (scan_out[15:12]),
    .cfg_seed          (cfg_seed[3]),
    .cmd_op            (cmd_op[3]),
    .cmd_key           (cmd_key),
    .cmd_pattern       (cmd_pattern),
    .cmd_bucket        (cmd_bucket),
    .cmd_way           (cmd_way),
    .cmd_wdata         (cmd_wdata),
    .res_hit           (res_hit[3]),
    .res_valid         (res_valid[3]),
    .res_corrected     (res_corrected[3]),
    .res_uncorrectable (res_uncorrectable[3]),
    .res_bucket        (res_bucket[3]),
    .res_rdata         (res_rdata[3])
  );

  // --------------------------------------------------------------------------
  // Top-level scan chains
  // --------------------------------------------------------------------------

  // Chains 16 to 20 hold the top's own registers and are stitched by the
  // flow, so their outputs are tied low here and their inputs are unread.
  assign scan_out[20:16] = '0;

endmodule
