// ============================================================================
// exm_pkg.sv : shared sizes, operation codes and ECC functions
// ============================================================================

package exm_pkg;

  // Table size
  localparam int WAYS        = 6;
  localparam int BANKS       = 4;
  localparam int BUCKETS     = 256;
  localparam int RESULT_RAMS = (WAYS + 1) / 2;

  // Word widths
  localparam int KEY_W     = 104;
  localparam int TAG_W     = 16;
  localparam int RESULT_W  = 32;
  localparam int WORD_W    = 128;
  localparam int RWORD_W   = 39;
  localparam int INSERT_W  = 148;
  localparam int PATTERNS  = 5;

  // Way word fields
  localparam int WORD_PATTERN_LSB = 104;
  localparam int WORD_VALID       = 107;
  localparam int WORD_ONESHOT     = 108;
  localparam int WORD_EXPIRY_LSB  = 109;
  localparam int WORD_CHECK_LSB   = 120;

  // Bank operations on cmd_op
  localparam logic [2:0] OP_NONE  = 3'd0;
  localparam logic [2:0] OP_PROBE = 3'd1;
  localparam logic [2:0] OP_SCAN  = 3'd2;
  localparam logic [2:0] OP_WRITE = 3'd3;
  localparam logic [2:0] OP_CLEAR = 3'd4;

  // Way word check bits: Hamming over positions 1..127, then overall parity
  function automatic logic [7:0] way_check(input logic [119:0] data);
    logic [6:0] hamming;
    int         index;
    hamming = '0;
    index   = 0;
    for (int position = 1; position < 128; position++) begin
      if ((position & (position - 1)) != 0) begin
        if (data[index])
          hamming = hamming ^ 7'(position);
        index++;
      end
    end
    return {^data ^ ^hamming, hamming};
  endfunction

  // Way word bit that a Hamming position names (0 names the parity bit)
  function automatic logic [6:0] way_position_bit(input int position);
    int index;
    index = 0;
    if (position == 0)
      return 7'd127;
    for (int scan = 1; scan < 128; scan++) begin
      if (scan == position) begin
        if ((scan & (scan - 1)) == 0)
          return 7'(WORD_CHECK_LSB + $clog2(scan));
        return 7'(index);
      end
      if ((scan & (scan - 1)) != 0)
        index++;
    end
    return 7'd127;
  endfunction

  // Result word check bits: Hamming over positions 1..38, then overall parity
  function automatic logic [6:0] result_check(input logic [31:0] data);
    logic [5:0] hamming;
    int         index;
    hamming = '0;
    index   = 0;
    for (int position = 1; position < 39; position++) begin
      if ((position & (position - 1)) != 0) begin
        if (data[index])
          hamming = hamming ^ 6'(position);
        index++;
      end
    end
    return {^data ^ ^hamming, hamming};
  endfunction

  // Result word bit that a Hamming position names, 63 beyond the word
  function automatic logic [5:0] result_position_bit(input int position);
    int index;
    index = 0;
    if (position == 0)
      return 6'd38;
    for (int scan = 1; scan < 39; scan++) begin
      if (scan == position) begin
        if ((scan & (scan - 1)) == 0)
          return 6'(32 + $clog2(scan));
        return 6'(index);
      end
      if ((scan & (scan - 1)) != 0)
        index++;
    end
    return 6'd63;
  endfunction

endpackage
