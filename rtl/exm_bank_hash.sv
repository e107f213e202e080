// ============================================================================
// exm_bank_hash.sv : seeded two-round bucket hash
// ============================================================================

module exm_bank_hash
  import exm_pkg::*;
(
  input  logic             clk,
  input  logic             load,
  input  logic [63:0]      seed,
  input  logic [2:0]       pattern,
  input  logic [KEY_W-1:0] key,
  output logic [7:0]       bucket
);

  // --------------------------------------------------------------------------
  // Round functions
  // --------------------------------------------------------------------------

  // S-box entry x is held in bits 4x+3:4x
  localparam logic [63:0] SBOX = 64'h2174_8FE3_DA09_B65C;

  function automatic logic [63:0] substitute(input logic [63:0] value);
    logic [63:0] result;
    for (int nibble = 0; nibble < 16; nibble++)
      result[4*nibble +: 4] = SBOX[4*value[4*nibble +: 4] +: 4];
    return result;
  endfunction

  function automatic logic [63:0] permute(input logic [63:0] value);
    logic [63:0] result;
    result[63] = value[63];
    for (int index = 0; index < 63; index++)
      result[(16 * index) % 63] = value[index];
    return result;
  endfunction

  // Byte k is rotated left by k before the fold, because PERM keeps a nibble's
  // four bits in nibbles of one parity and a plain byte fold then reaches only
  // half of the bucket bits from each key nibble.
  function automatic logic [7:0] fold(input logic [63:0] value);
    logic [7:0][7:0] turned;
    for (int index = 0; index < 8; index++)
      turned[index] = 8'({value[8*index +: 8], value[8*index +: 8]} >> (8 - index));
    return ((turned[0] ^ turned[1]) ^ (turned[2] ^ turned[3])) ^ ((turned[4] ^ turned[5]) ^ (turned[6] ^ turned[7]));
  endfunction

  // --------------------------------------------------------------------------
  // Round 1, registered in B2
  // --------------------------------------------------------------------------

  logic [63:0] mixed_a;
  logic [63:0] mixed_b;
  logic [63:0] round_a;
  logic [63:0] round_b;

  assign mixed_a = key[63:0] ^ seed;
  assign mixed_b = {21'b0, pattern, key[KEY_W-1:64]} ^ {seed[31:0], seed[63:32]};

  always_ff @(posedge clk) begin
    if (load) begin
      round_a <= substitute(mixed_a);
      round_b <= substitute(mixed_b);
    end
  end

  // --------------------------------------------------------------------------
  // Round 2, combinational into the macro address
  // --------------------------------------------------------------------------

  logic [63:0] spread_a;
  logic [63:0] spread_b;

  assign spread_a = permute(round_a);
  assign spread_b = permute(round_b);
  assign bucket   = fold(substitute(spread_a ^ {spread_b[61:0], spread_b[63:62]}));

endmodule
