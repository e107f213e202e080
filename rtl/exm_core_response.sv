// ============================================================================
// exm_core_response.sv : result correction and response register
// ============================================================================

module exm_core_response (
  input  logic        clk,
  input  logic        rst,

  // M register
  input  logic        m_answer,
  input  logic [3:0]  m_context,
  input  logic        m_hit,
  input  logic [2:0]  m_pattern,

  // Result memory, valid in the cycle after a read
  input  logic [38:0] result_read_data,

  // Context release
  output logic        release_valid,
  output logic [3:0]  release_context,
  input  logic [15:0] release_tag,

  // Response port
  output logic        lkp_rsp_valid,
  output logic [15:0] lkp_rsp_tag,
  output logic        lkp_rsp_hit,
  output logic [2:0]  lkp_rsp_pattern,
  output logic [31:0] lkp_rsp_result,

  // Events
  output logic [4:0]  ev_hit,
  output logic        ev_res_corr,
  output logic        ev_res_uncorr
);

  // --------------------------------------------------------------------------
  // Stage D
  // --------------------------------------------------------------------------

  // The word is registered as read and corrected on its way to stage O,
  // because the macro access leaves too little of cycle 9 for the decoder
  logic        d_valid;
  logic [3:0]  d_context;
  logic        d_hit;
  logic [2:0]  d_pattern;
  logic [38:0] d_word;

  always_ff @(posedge clk) begin
    if (rst)
      d_valid <= 1'b0;
    else
      d_valid <= m_answer;
  end

  always_ff @(posedge clk) begin
    if (m_answer) begin
      d_context <= m_context;
      d_hit     <= m_hit;
      d_pattern <= m_pattern;
      d_word    <= result_read_data;
    end
  end

  assign release_valid   = d_valid;
  assign release_context = d_context;

  // --------------------------------------------------------------------------
  // Result decode
  // --------------------------------------------------------------------------

  logic [6:0]  check;
  logic [5:0]  syndrome;
  logic        parity;
  logic [31:0] flip;
  logic        word_error;
  logic        word_uncorrectable;

  assign check    = exm_pkg::result_check(d_word[31:0]);
  assign syndrome = check[5:0] ^ d_word[37:32];
  assign parity   = check[6] ^ d_word[38] ^ (^syndrome);

  // Data bit k sits at the Hamming position that result_position_bit maps to k
  for (genvar position = 3; position < 39; position++) begin : gen_flip
    localparam int BIT = int'(exm_pkg::result_position_bit(position));
    if (BIT < 32) begin : gen_data
      assign flip[BIT] = parity && syndrome == 6'(position);
    end
  end

  assign word_error         = parity || syndrome != 6'd0;
  assign word_uncorrectable = parity ? syndrome > 6'd38 : syndrome != 6'd0;

  // --------------------------------------------------------------------------
  // Stage O
  // --------------------------------------------------------------------------

  // A result word with a double error answers as a final miss
  logic found;

  assign found = d_hit && !word_uncorrectable;

  always_ff @(posedge clk) begin
    if (rst) begin
      lkp_rsp_valid   <= 1'b0;
      lkp_rsp_tag     <= 16'd0;
      lkp_rsp_hit     <= 1'b0;
      lkp_rsp_pattern <= 3'd0;
      lkp_rsp_result  <= 32'd0;
      ev_hit          <= 5'd0;
      ev_res_corr     <= 1'b0;
      ev_res_uncorr   <= 1'b0;
    end else begin
      lkp_rsp_valid <= d_valid;
      if (d_valid) begin
        lkp_rsp_tag     <= release_tag;
        lkp_rsp_hit     <= found;
        lkp_rsp_pattern <= found ? d_pattern : 3'd0;
        lkp_rsp_result  <= found ? d_word[31:0] ^ flip : 32'd0;
      end
      for (int pattern = 0; pattern < 5; pattern++)
        ev_hit[pattern] <= d_valid && found && d_pattern == 3'(pattern);
      ev_res_corr   <= d_valid && d_hit && word_error && !word_uncorrectable;
      ev_res_uncorr <= d_valid && d_hit && word_uncorrectable;
    end
  end

endmodule
