// ============================================================================
// exm_bench_hash.svh : bucket hash of the interface reference
// ============================================================================

function automatic logic [3:0] sbox(input logic [3:0] value);
  logic [63:0] table_value;
  table_value = 64'h2174_8FE3_DA09_B65C;
  return table_value[4*value +: 4];
endfunction

function automatic logic [63:0] substitute(input logic [63:0] value);
  logic [63:0] result;
  for (int nibble = 0; nibble < 16; nibble++)
    result[4*nibble +: 4] = sbox(value[4*nibble +: 4]);
  return result;
endfunction

function automatic logic [63:0] permute(input logic [63:0] value);
  logic [63:0] result;
  for (int index = 0; index < 63; index++)
    result[(16 * index) % 63] = value[index];
  result[63] = value[63];
  return result;
endfunction

function automatic logic [7:0] bucket_hash(input logic [63:0] seed, input logic [2:0] pattern,
                                           input logic [KEY_W-1:0] key);
  logic [63:0] a;
  logic [63:0] b;
  logic [63:0] mixed;
  logic [63:0] u;
  logic [7:0]  bucket;
  a = key[63:0] ^ seed;
  b = {21'b0, pattern, key[103:64]} ^ {seed[31:0], seed[63:32]};
  mixed = permute(substitute(b));
  u = substitute(permute(substitute(a)) ^ {mixed[61:0], mixed[63:62]});
  bucket = '0;
  for (int lane = 0; lane < 8; lane++)
    bucket = bucket ^ 8'({u[8*lane +: 8], u[8*lane +: 8]} << lane >> 8);
  return bucket;
endfunction
