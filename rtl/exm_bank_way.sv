// ============================================================================
// exm_bank_way.sv : one way, read, check and correction
// ============================================================================

module exm_bank_way
  import exm_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  ram_ce,
  input  logic                  ram_we,
  input  logic [7:0]            ram_addr,
  input  logic [WORD_W-1:0]     ram_wdata,
  input  logic [WORD_VALID-1:0] target_b3,
  input  logic [WORD_VALID-1:0] target_b4,
  output logic                  read,
  output logic                  hit,
  output logic                  valid,
  output logic                  corrected,
  output logic                  uncorrectable,
  output logic [WORD_W-1:0]     word
);

  localparam int DATA_W  = WORD_CHECK_LSB;
  localparam int CHECK_W = WORD_W - WORD_CHECK_LSB - 1;

  // --------------------------------------------------------------------------
  // Code tables from the package functions
  // --------------------------------------------------------------------------

  // Data bits that each Hamming check bit covers, DATA_W bits per check bit
  function automatic logic [CHECK_W*DATA_W-1:0] check_masks();
    logic [CHECK_W*DATA_W-1:0] masks;
    logic [CHECK_W:0]          check;
    for (int index = 0; index < DATA_W; index++) begin
      check = way_check(DATA_W'(1) << index);
      for (int check_bit = 0; check_bit < CHECK_W; check_bit++)
        masks[check_bit*DATA_W + index] = check[check_bit];
    end
    return masks;
  endfunction

  // Hamming position of each word bit, CHECK_W bits per word bit
  function automatic logic [WORD_W*CHECK_W-1:0] bit_positions();
    logic [WORD_W*CHECK_W-1:0] positions;
    for (int position = 0; position < WORD_W; position++)
      positions[way_position_bit(position)*CHECK_W +: CHECK_W] = CHECK_W'(position);
    return positions;
  endfunction

  localparam logic [CHECK_W*DATA_W-1:0] CHECK_MASK   = check_masks();
  localparam logic [WORD_W*CHECK_W-1:0] BIT_POSITION = bit_positions();

  // --------------------------------------------------------------------------
  // B3 macro access
  // --------------------------------------------------------------------------

  logic              read_b3;
  logic [WORD_W-1:0] read_word;

  exm_way_ram u_ram (
    .clk   (clk),
    .ce    (ram_ce),
    .we    (ram_we),
    .addr  (ram_addr),
    .wdata (ram_wdata),
    .rdata (read_word)
  );

  always_ff @(posedge clk) begin
    if (!rst_n)
      read_b3 <= 1'b0;
    else
      read_b3 <= ram_ce && !ram_we;
  end

  // --------------------------------------------------------------------------
  // B4 raw compare and syndrome
  // --------------------------------------------------------------------------

  logic               raw_match;
  logic [CHECK_W-1:0] raw_syndrome;
  logic               raw_parity;
  logic               read_b4;
  logic [WORD_W-1:0]  word_b4;
  logic               match_b4;
  logic [15:0]        syndrome_low_b4;
  logic [7:0]         syndrome_high_b4;
  logic               parity_b4;

  assign raw_match  = read_word[WORD_VALID:0] == {1'b1, target_b3};
  assign raw_parity = ^read_word;

  for (genvar check_bit = 0; check_bit < CHECK_W; check_bit++) begin : g_syndrome
    assign raw_syndrome[check_bit] = ^(read_word[DATA_W-1:0] & CHECK_MASK[check_bit*DATA_W +: DATA_W]) ^ read_word[DATA_W + check_bit];
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      read_b4 <= 1'b0;
    else
      read_b4 <= read_b3;
  end

  // The syndrome is registered predecoded into two one-hot groups (bits 3:0
  // and 6:4), which makes the B5 flip decode one gate. Correction, compare
  // and read-back select in B5 are the longest logic path of the bank.
  always_ff @(posedge clk) begin
    if (read_b3) begin
      word_b4          <= read_word;
      match_b4         <= raw_match;
      syndrome_low_b4  <= 16'(1) << raw_syndrome[3:0];
      syndrome_high_b4 <= 8'(1) << raw_syndrome[6:4];
      parity_b4        <= raw_parity;
    end
  end

  // --------------------------------------------------------------------------
  // B5 correction and compare again
  // --------------------------------------------------------------------------

  logic              syndrome_zero;
  logic              in_error;
  logic              double_error;
  logic [WORD_W-1:0] flip;
  logic              corrected_match;

  assign syndrome_zero = syndrome_low_b4[0] && syndrome_high_b4[0];
  assign in_error      = parity_b4 || !syndrome_zero;
  assign double_error  = !parity_b4 && !syndrome_zero;

  // A parity error with a zero syndrome names the parity bit (127). Every
  // syndrome names a bit of the way word, so no single error lies beyond it.
  for (genvar index = 0; index < WORD_W; index++) begin : g_flip
    assign flip[index] = parity_b4 && syndrome_low_b4[BIT_POSITION[index*CHECK_W +: 4]] && syndrome_high_b4[BIT_POSITION[index*CHECK_W+4 +: 3]];
  end

  // Compare the raw mismatch with the flip, which equals comparing the
  // corrected word and keeps the late flip one gate from the compare tree.
  assign word            = word_b4 ^ flip;
  assign corrected_match = (word_b4[WORD_VALID:0] ^ {1'b1, target_b4}) == flip[WORD_VALID:0];

  assign read          = read_b4;
  assign hit           = read_b4 && (in_error ? parity_b4 && corrected_match : match_b4);
  assign valid         = read_b4 && !double_error && word[WORD_VALID];
  assign corrected     = read_b4 && parity_b4;
  assign uncorrectable = read_b4 && double_error;

endmodule
