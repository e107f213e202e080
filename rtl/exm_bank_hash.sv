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

  // Written as a tree to keep the fold at three XOR levels
  function automatic logic [7:0] fold(input logic [63:0] value);
    logic [7:0] low;
    logic [7:0] high;
    low  = (value[7:0]   ^ value[15:8])  ^ (value[23:16] ^ value[31:24]);
    high = (value[39:32] ^ value[47:40]) ^ (value[55:48] ^ value[63:56]);
    return low ^ high;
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

  assign bucket = fold(substitute(permute(round_a) ^ round_b));

endmodule
