// ============================================================================
// exm_regs.sv : ring registers, mask and seed staging, counter read-out
// ============================================================================

module exm_regs
  import exm_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,

  input  logic                   access,
  input  logic [15:0]            access_address,
  input  logic                   access_write,
  input  logic [15:0]            access_data,
  output logic [15:0]            read_data,
  output logic [1:0]             read_status,

  input  logic [2:0]             status,
  input  logic                   clear_apply,
  input  logic                   clear_done,
  input  logic                   ecc_way_used,
  input  logic                   ecc_result_used,
  input  logic [18:0][31:0]      counter_value,

  output logic                   clear_request,
  output logic [3:0]             cfg_pattern_en,
  output logic [15:0]            cfg_age_unit,
  output logic [31:0]            cfg_scan_interval,
  output logic [15:0]            cfg_ecc_way,
  output logic [15:0]            cfg_ecc_result,
  output logic [3:0][KEY_W-1:0]  cfg_mask,
  output logic [BANKS-1:0][63:0] cfg_seed
);

  localparam logic [1:0] STATUS_DONE = 2'd1;
  localparam logic [1:0] STATUS_BAD  = 2'd3;

  // Reset values
  localparam logic [15:0]         AGE_UNIT_RESET      = 16'h03E8;
  localparam longint              SCAN_INTERVAL_CALC  = 64'd1062500 * 64'd1000 / (64'd256 * WAYS);
  localparam logic [31:0]         SCAN_INTERVAL_RESET = 32'(SCAN_INTERVAL_CALC);
  localparam logic [64*BANKS-1:0] SEED_RESET          = {
    64'hd6e8feb86659fd93,
    64'h165667b19e3779f9,
    64'hc2b2ae3d27d4eb4f,
    64'h9e3779b97f4a7c15
  };

  // Register addresses
  localparam logic [15:0] ADDRESS_STATUS     = 16'h0000;
  localparam logic [15:0] ADDRESS_CONTROL    = 16'h0001;
  localparam logic [15:0] ADDRESS_PATTERN_EN = 16'h0002;
  localparam logic [15:0] ADDRESS_AGE_UNIT   = 16'h0003;
  localparam logic [15:0] ADDRESS_SCAN_LO    = 16'h0004;
  localparam logic [15:0] ADDRESS_SCAN_HI    = 16'h0005;
  localparam logic [15:0] ADDRESS_ECC_WAY    = 16'h0006;
  localparam logic [15:0] ADDRESS_ECC_RESULT = 16'h0007;

  // ECC_RESULT holds bit A [5:0], flip A [6], bit B [13:8] and flip B [14]
  localparam logic [15:0] ECC_RESULT_BITS = 16'h7F7F;

  logic [3:0][KEY_W-1:0]  mask_staged;
  logic [BANKS-1:0][63:0] seed_staged;
  logic [15:0]            counter_high;

  // --------------------------------------------------------------------------
  // Address decode
  // --------------------------------------------------------------------------

  logic        mask_address;
  logic [1:0]  mask_pattern;
  logic [2:0]  mask_word;
  logic        seed_address;
  logic [1:0]  seed_bank;
  logic [1:0]  seed_word;
  logic        counter_address;
  logic [4:0]  counter_index;
  logic        counter_odd;
  logic        address_known;
  logic        address_read_only;

  assign mask_pattern = 2'(access_address[5:3] - 3'd2);
  assign mask_word    = access_address[2:0];
  assign mask_address = (access_address[15:6] == '0) & ((access_address[5:4] == 2'd1) | (access_address[5:4] == 2'd2)) & (mask_word != 3'd7);

  assign seed_bank    = access_address[3:2];
  assign seed_word    = access_address[1:0];
  assign seed_address = (access_address[15:4] == 12'h003);

  assign counter_odd  = access_address[0];

  // Counter index in the order of counter_value
  always_comb begin
    counter_address = 1'b1;
    counter_index   = '0;
    case (access_address[15:1])
      15'h0040: counter_index = 5'd0;
      15'h0041: counter_index = 5'd1;
      15'h0042: counter_index = 5'd2;
      15'h0043: counter_index = 5'd3;
      15'h0044: counter_index = 5'd4;
      15'h0048: counter_index = 5'd5;
      15'h0049: counter_index = 5'd6;
      15'h004A: counter_index = 5'd7;
      15'h004B: counter_index = 5'd8;
      15'h004C: counter_index = 5'd9;
      15'h0050: counter_index = 5'd10;
      15'h0051: counter_index = 5'd11;
      15'h0052: counter_index = 5'd12;
      15'h0053: counter_index = 5'd13;
      15'h0054: counter_index = 5'd14;
      15'h0055: counter_index = 5'd15;
      15'h0056: counter_index = 5'd16;
      15'h0057: counter_index = 5'd17;
      15'h0058: counter_index = 5'd18;
      default:  counter_address = 1'b0;
    endcase
  end

  always_comb begin
    address_known     = 1'b1;
    address_read_only = 1'b0;
    if (access_address == ADDRESS_STATUS)
      address_read_only = 1'b1;
    else if (counter_address)
      address_read_only = 1'b1;
    else if (access_address[15:3] != '0 && !mask_address && !seed_address)
      address_known = 1'b0;
  end

  assign read_status = (address_known & ~(access_write & address_read_only)) ? STATUS_DONE : STATUS_BAD;

  // --------------------------------------------------------------------------
  // Registered write selects
  // --------------------------------------------------------------------------

  // The address is held for a cycle before the access, so every select is
  // decoded then and taken from a register. Each select enables a clock
  // gate, whose clock arrives ahead of its registers' and leaves a decode
  // behind the address too little of the cycle.
  logic                  write_allowed;
  logic                  counter_low_read;
  logic [ADDRESS_ECC_RESULT:ADDRESS_CONTROL] register_select;
  logic [3:0][6:0]       mask_select;
  logic [BANKS-1:0][3:0] seed_select;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_allowed    <= 1'b0;
      counter_low_read <= 1'b0;
      register_select  <= '0;
    end else begin
      write_allowed    <= access_write & (read_status == STATUS_DONE);
      counter_low_read <= ~access_write & counter_address & ~counter_odd;
      for (int address = ADDRESS_CONTROL; address <= ADDRESS_ECC_RESULT; address++)
        register_select[address] <= (access_address == 16'(address));
    end
  end

  // --------------------------------------------------------------------------
  // Read data
  // --------------------------------------------------------------------------

  logic [111:0] mask_padded;
  logic [63:0]  seed_selected;
  logic [31:0]  counter_selected;

  assign mask_padded      = {8'h00, mask_staged[mask_pattern]};
  assign seed_selected    = seed_staged[seed_bank];
  assign counter_selected = counter_value[counter_index];

  always_comb begin
    read_data = 16'h0000;
    if (mask_address)
      read_data = mask_padded[16*mask_word +: 16];
    else if (seed_address)
      read_data = seed_selected[16*seed_word +: 16];
    else if (counter_address)
      read_data = counter_odd ? counter_high : counter_selected[15:0];
    else begin
      case (access_address)
        ADDRESS_STATUS:     read_data = {13'd0, status};
        ADDRESS_CONTROL:    read_data = {15'd0, clear_request};
        ADDRESS_PATTERN_EN: read_data = {12'd0, cfg_pattern_en};
        ADDRESS_AGE_UNIT:   read_data = cfg_age_unit;
        ADDRESS_SCAN_LO:    read_data = cfg_scan_interval[15:0];
        ADDRESS_SCAN_HI:    read_data = cfg_scan_interval[31:16];
        ADDRESS_ECC_WAY:    read_data = cfg_ecc_way;
        ADDRESS_ECC_RESULT: read_data = cfg_ecc_result;
        default:            read_data = 16'h0000;
      endcase
    end
  end

  // The low word of a counter read copies its high word, so that the
  // following read of the odd address returns one consistent 32-bit value.
  always_ff @(posedge clk) begin
    if (rst)
      counter_high <= '0;
    else if (access & counter_low_read)
      counter_high <= counter_selected[31:16];
  end

  // --------------------------------------------------------------------------
  // Control and operating registers
  // --------------------------------------------------------------------------

  logic write_strobe;

  assign write_strobe = access & write_allowed;

  // A ring write of 1 in the cycle of clear_done starts a new sweep
  always_ff @(posedge clk) begin
    if (rst)
      clear_request <= 1'b0;
    else if (write_strobe & register_select[ADDRESS_CONTROL] & access_data[0])
      clear_request <= 1'b1;
    else if (clear_done)
      clear_request <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_pattern_en    <= '0;
      cfg_age_unit      <= AGE_UNIT_RESET;
      cfg_scan_interval <= SCAN_INTERVAL_RESET;
    end else if (write_strobe) begin
      if (register_select[ADDRESS_PATTERN_EN])
        cfg_pattern_en <= access_data[3:0];
      if (register_select[ADDRESS_AGE_UNIT])
        cfg_age_unit <= access_data;
      if (register_select[ADDRESS_SCAN_LO])
        cfg_scan_interval[15:0] <= access_data;
      if (register_select[ADDRESS_SCAN_HI])
        cfg_scan_interval[31:16] <= access_data;
    end
  end

  // A ring write in the cycle in which the core takes the flips wins
  always_ff @(posedge clk) begin
    if (rst)
      cfg_ecc_way <= '0;
    else if (write_strobe & register_select[ADDRESS_ECC_WAY])
      cfg_ecc_way <= access_data;
    else if (ecc_way_used) begin
      cfg_ecc_way[7]  <= 1'b0;
      cfg_ecc_way[15] <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      cfg_ecc_result <= '0;
    else if (write_strobe & register_select[ADDRESS_ECC_RESULT])
      cfg_ecc_result <= access_data & ECC_RESULT_BITS;
    else if (ecc_result_used) begin
      cfg_ecc_result[6]  <= 1'b0;
      cfg_ecc_result[14] <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Staged and active masks
  // --------------------------------------------------------------------------

  for (genvar pattern = 0; pattern < 4; pattern++) begin : gen_mask
    for (genvar word = 0; word < 7; word++) begin : gen_word
      localparam int WIDTH = (word == 6) ? KEY_W - 96 : 16;

      logic word_write;

      always_ff @(posedge clk) begin
        if (rst)
          mask_select[pattern][word] <= 1'b0;
        else
          mask_select[pattern][word] <= mask_address & (mask_pattern == 2'(pattern)) & (mask_word == 3'(word));
      end

      assign word_write = write_strobe & mask_select[pattern][word];

      always_ff @(posedge clk) begin
        if (rst)
          mask_staged[pattern][16*word +: WIDTH] <= '1;
        else if (word_write)
          mask_staged[pattern][16*word +: WIDTH] <= access_data[WIDTH-1:0];
      end
    end

    always_ff @(posedge clk) begin
      if (rst)
        cfg_mask[pattern] <= '1;
      else if (clear_apply)
        cfg_mask[pattern] <= mask_staged[pattern];
    end
  end

  // --------------------------------------------------------------------------
  // Staged and active seeds
  // --------------------------------------------------------------------------

  for (genvar bank = 0; bank < BANKS; bank++) begin : gen_seed
    for (genvar word = 0; word < 4; word++) begin : gen_word
      logic word_write;

      always_ff @(posedge clk) begin
        if (rst)
          seed_select[bank][word] <= 1'b0;
        else
          seed_select[bank][word] <= seed_address & (seed_bank == 2'(bank)) & (seed_word == 2'(word));
      end

      assign word_write = write_strobe & seed_select[bank][word];

      always_ff @(posedge clk) begin
        if (rst)
          seed_staged[bank][16*word +: 16] <= SEED_RESET[64*bank + 16*word +: 16];
        else if (word_write)
          seed_staged[bank][16*word +: 16] <= access_data;
      end
    end

    always_ff @(posedge clk) begin
      if (rst)
        cfg_seed[bank] <= SEED_RESET[64*bank +: 64];
      else if (clear_apply)
        cfg_seed[bank] <= seed_staged[bank];
    end
  end

endmodule
