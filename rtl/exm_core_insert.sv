// ============================================================================
// exm_core_insert.sv : insert unit with one insert in flight
// ============================================================================

module exm_core_insert
  import exm_pkg::WAYS;
(
  input  logic                 clk,
  input  logic                 rst,

  // Insert port
  input  logic                 ins_valid,
  output logic                 ins_ready,
  input  logic [147:0]         ins_data,
  output logic                 ins_done,
  output logic                 ins_full,

  // Configuration
  input  logic                 ready_allow,
  input  logic [3:0][103:0]    cfg_mask,
  input  logic [10:0]          age,
  input  logic [15:0]          cfg_ecc_way,
  input  logic [15:0]          cfg_ecc_result,
  output logic                 ecc_way_used,
  output logic                 ecc_result_used,

  // Arbiter
  output logic                 read_request,
  output logic                 read_urgent,
  input  logic                 read_grant,

  // Operands for the issue register
  output logic [103:0]         probe_key,
  output logic [2:0]           probe_pattern,
  output logic [127:0]         write_word,

  // Merge of the insert read
  input  logic                 c_insert_read,
  input  logic                 merge_locked,
  input  logic                 lock_full,
  input  logic [3:0][WAYS-1:0] c_hit,
  input  logic [3:0][WAYS-1:0] c_valid,
  input  logic [3:0][7:0]      c_bucket,
  output logic                 take,
  output logic [1:0]           take_bank,
  output logic [7:0]           take_bucket,
  output logic [2:0]           take_way,

  // Merge of the insert write
  input  logic                 m_insert_write,
  output logic [12:0]          result_address,
  output logic [38:0]          result_word,

  output logic                 busy,
  output logic                 ev_insert,
  output logic                 ev_full
);

  localparam logic [2:0] IDLE   = 3'd0;
  localparam logic [2:0] BUILD  = 3'd1;
  localparam logic [2:0] SEAL   = 3'd2;
  localparam logic [2:0] READ   = 3'd3;
  localparam logic [2:0] FLIGHT = 3'd4;
  localparam logic [2:0] WRITE  = 3'd5;
  localparam logic [2:0] DONE   = 3'd6;

  logic [2:0] state;
  logic [2:0] state_next;

  // --------------------------------------------------------------------------
  // Port register
  // --------------------------------------------------------------------------

  logic         accept;
  logic [147:0] port_data;

  assign accept = ins_valid && ins_ready;

  always_ff @(posedge clk) begin
    if (accept)
      port_data <= ins_data;
  end

  // --------------------------------------------------------------------------
  // Word build
  // --------------------------------------------------------------------------

  logic [103:0] port_key;
  logic [31:0]  port_result;
  logic [2:0]   port_pattern;
  logic         port_oneshot;
  logic [7:0]   port_lifetime;
  logic         refused;
  logic [103:0] pattern_mask;

  assign port_key      = port_data[147:44];
  assign port_result   = port_data[43:12];
  assign port_pattern  = port_data[11:9];
  assign port_oneshot  = port_data[8];
  assign port_lifetime = port_data[7:0];
  assign refused       = port_pattern > 3'd4;

  logic [415:0] mask_bits;

  assign mask_bits = cfg_mask;

  always_comb begin
    pattern_mask = {104{1'b1}};
    for (int pattern = 1; pattern <= 4; pattern++) begin
      if (port_pattern == 3'(pattern))
        pattern_mask = mask_bits[(pattern - 1) * 104 +: 104];
    end
  end

  logic [119:0] word_data;
  logic [7:0]   word_check;
  logic [6:0]   result_check;
  logic [15:0]  flip_way;
  logic [13:0]  flip_result;

  // The test flips are sampled with the word and applied at the write, so
  // that the insert read still probes the true key
  always_ff @(posedge clk) begin
    if (state == BUILD) begin
      word_data[119:108] <= {age + {3'd0, port_lifetime}, port_oneshot};
      word_data[106:0]   <= {port_pattern, port_key & pattern_mask};
      flip_way    <= cfg_ecc_way;
      flip_result <= {cfg_ecc_result[14:8], cfg_ecc_result[6:0]};
    end
  end

  // Check bits one cycle later, to keep the mask and the adder out of the
  // parity trees
  always_ff @(posedge clk) begin
    if (state == SEAL) begin
      word_check   <= exm_pkg::way_check(word_data);
      result_check <= exm_pkg::result_check(port_result);
    end
  end

  // The valid bit of a built word is always one: a constant, not a register
  // that would start unknown and load the same one at every build
  assign word_data[107] = 1'b1;

  assign probe_key     = word_data[103:0];
  assign probe_pattern = word_data[106:104];

  // ECC test flips
  logic [127:0] way_mask;
  logic [38:0]  result_mask;

  always_comb begin
    for (int bit_index = 0; bit_index < 128; bit_index++)
      way_mask[bit_index] = (flip_way[7] && flip_way[6:0] == 7'(bit_index))
                          ^ (flip_way[15] && flip_way[14:8] == 7'(bit_index));
    for (int bit_index = 0; bit_index < 39; bit_index++)
      result_mask[bit_index] = (flip_result[6] && flip_result[5:0] == 6'(bit_index))
                             ^ (flip_result[13] && flip_result[12:7] == 6'(bit_index));
  end

  assign write_word  = {word_check, word_data} ^ way_mask;
  assign result_word = {result_check, port_result} ^ result_mask;

  // --------------------------------------------------------------------------
  // Placement decision
  // --------------------------------------------------------------------------

  logic [4*WAYS-1:0] hit_bits;
  logic [4*WAYS-1:0] valid_bits;
  logic [31:0]       bucket_bits;
  logic [3:0]        bank_hit;
  logic              any_hit;
  logic [1:0]        hit_bank;
  logic [2:0]        hit_way;
  logic [2:0]        load        [4];
  logic [3:0]        least;
  logic [1:0]        free_bank;
  logic [2:0]        free_way;
  logic              table_full;

  assign hit_bits    = c_hit;
  assign valid_bits  = c_valid;
  assign bucket_bits = c_bucket;

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      bank_hit[bank] = |hit_bits[bank * WAYS +: WAYS];
      load[bank]     = 3'd0;
      for (int way = 0; way < WAYS; way++)
        load[bank] = load[bank] + {2'd0, valid_bits[bank * WAYS + way]};
    end
  end

  assign any_hit = |bank_hit;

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

  // A bank is least loaded when it is below every lower bank and not above
  // any higher one, which picks the lowest bank on ties without a chain
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      least[bank] = 1'b1;
      for (int other = 0; other < 4; other++) begin
        if (other < bank && !(load[bank] < load[other]))
          least[bank] = 1'b0;
        if (other > bank && load[bank] > load[other])
          least[bank] = 1'b0;
      end
    end
  end

  always_comb begin
    free_bank = 2'd0;
    for (int bank = 3; bank >= 0; bank--) begin
      if (least[bank])
        free_bank = 2'(bank);
    end
  end

  always_comb begin
    free_way = 3'd0;
    for (int way = WAYS - 1; way >= 0; way--) begin
      if (!valid_bits[free_bank * WAYS + way])
        free_way = 3'(way);
    end
  end

  assign table_full = load[free_bank] == 3'(WAYS);

  logic need_lock;
  logic retry;
  logic finish_full;

  assign need_lock   = any_hit || !table_full;
  assign retry       = merge_locked || (need_lock && lock_full);
  assign finish_full = !merge_locked && !any_hit && table_full;

  assign take        = c_insert_read && !retry && need_lock;
  assign take_bank   = any_hit ? hit_bank : free_bank;
  assign take_bucket = bucket_bits[take_bank * 8 +: 8];
  assign take_way    = any_hit ? hit_way : free_way;

  always_ff @(posedge clk) begin
    if (take)
      result_address <= {take_way, take_bank, take_bucket};
  end

  // --------------------------------------------------------------------------
  // Control
  // --------------------------------------------------------------------------

  always_comb begin
    state_next = state;
    case (state)
      IDLE:
        if (accept)
          state_next = BUILD;
      BUILD:
        state_next = refused ? DONE : SEAL;
      SEAL:
        state_next = READ;
      READ:
        if (read_grant)
          state_next = FLIGHT;
      FLIGHT:
        if (c_insert_read) begin
          if (finish_full)
            state_next = DONE;
          else if (take)
            state_next = WRITE;
          else
            state_next = READ;
        end
      WRITE:
        if (m_insert_write)
          state_next = DONE;
      default:
        state_next = IDLE;
    endcase
  end

  logic       stored;
  logic [3:0] wait_count;

  assign stored = state == WRITE && m_insert_write;

  always_ff @(posedge clk) begin
    if (rst) begin
      state           <= IDLE;
      ins_ready       <= 1'b0;
      ins_done        <= 1'b0;
      ins_full        <= 1'b0;
      ecc_way_used    <= 1'b0;
      ecc_result_used <= 1'b0;
      wait_count      <= 4'd0;
    end else begin
      state           <= state_next;
      ins_ready       <= ready_allow && (state == DONE || (state == IDLE && !accept));
      ins_done        <= state_next == DONE;
      ins_full        <= state_next == DONE && !stored;
      ecc_way_used    <= stored && (flip_way[7] || flip_way[15]);
      ecc_result_used <= stored && (flip_result[6] || flip_result[13]);
      if (state != READ || read_grant)
        wait_count <= 4'd0;
      else if (!wait_count[3])
        wait_count <= wait_count + 4'd1;
    end
  end

  assign read_request = state == READ;
  assign read_urgent  = wait_count[3];

  assign busy      = state != IDLE;
  assign ev_insert = state == BUILD;
  assign ev_full   = ins_done && ins_full;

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

  a_insert_read_in_flight: assert property (@(posedge clk)
    !reset_seen || rst || !c_insert_read || state == FLIGHT);
  a_insert_write_in_flight: assert property (@(posedge clk)
    !reset_seen || rst || !m_insert_write || state == WRITE);
  a_done_pulse: assert property (@(posedge clk)
    !reset_seen || rst || !(ins_done && $past(ins_done)));
  a_ready_when_idle: assert property (@(posedge clk)
    !reset_seen || rst || !ins_ready || state == IDLE);

endmodule
