// ============================================================================
// exm_tb_pkg.sv : bench hash, key builder and register map
// ============================================================================

package exm_tb_pkg;

  import exm_pkg::*;

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [15:0] REG_STATUS      = 16'h0000;
  localparam logic [15:0] REG_CONTROL     = 16'h0001;
  localparam logic [15:0] REG_PATTERN_EN  = 16'h0002;
  localparam logic [15:0] REG_AGE_UNIT    = 16'h0003;
  localparam logic [15:0] REG_SCAN_IVL_LO = 16'h0004;
  localparam logic [15:0] REG_SCAN_IVL_HI = 16'h0005;
  localparam logic [15:0] REG_ECC_WAY     = 16'h0006;
  localparam logic [15:0] REG_ECC_RESULT  = 16'h0007;
  localparam logic [15:0] REG_MASK_BASE   = 16'h0010;
  localparam logic [15:0] REG_SEED_BASE   = 16'h0030;
  localparam logic [15:0] REG_PROBES      = 16'h0080;
  localparam logic [15:0] REG_HITS        = 16'h0090;
  localparam logic [15:0] REG_INSERTS     = 16'h00A0;
  localparam logic [15:0] REG_INS_FULL    = 16'h00A2;
  localparam logic [15:0] REG_REPLAYS     = 16'h00A4;
  localparam logic [15:0] REG_WAY_CORR    = 16'h00A6;
  localparam logic [15:0] REG_WAY_UNCORR  = 16'h00A8;
  localparam logic [15:0] REG_RES_CORR    = 16'h00AA;
  localparam logic [15:0] REG_RES_UNCORR  = 16'h00AC;
  localparam logic [15:0] REG_EXPIRED     = 16'h00AE;
  localparam logic [15:0] REG_CONSUMED    = 16'h00B0;

  localparam logic [15:0] AGE_UNIT_RESET  = 16'h03E8;
  localparam logic [31:0] SCAN_IVL_RESET  = 32'(64'd1062500 * 64'd1000 / (64'd256 * 64'(WAYS)));

  // Ring header fields
  localparam logic [1:0] RING_READ      = 2'd0;
  localparam logic [1:0] RING_WRITE     = 2'd1;
  localparam logic [1:0] STATUS_PENDING = 2'd0;
  localparam logic [1:0] STATUS_DONE    = 2'd1;
  localparam logic [1:0] STATUS_NOT_RUN = 2'd2;
  localparam logic [1:0] STATUS_BAD     = 2'd3;

  function automatic logic [15:0] mask_address(input int pattern, input int word);
    return 16'(REG_MASK_BASE + 8 * (pattern - 1) + word);
  endfunction

  function automatic logic [15:0] seed_address(input int bank, input int word);
    return 16'(REG_SEED_BASE + 4 * bank + word);
  endfunction

  function automatic logic [63:0] seed_at_reset(input int bank);
    case (bank)
      0:       return 64'h9e3779b97f4a7c15;
      1:       return 64'hc2b2ae3d27d4eb4f;
      2:       return 64'h165667b19e3779f9;
      default: return 64'hd6e8feb86659fd93;
    endcase
  endfunction

  // ==========================================================================
  // Bucket hash
  // ==========================================================================

  function automatic logic [3:0] sbox(input logic [3:0] value);
    case (value)
      4'h0: return 4'hC;
      4'h1: return 4'h5;
      4'h2: return 4'h6;
      4'h3: return 4'hB;
      4'h4: return 4'h9;
      4'h5: return 4'h0;
      4'h6: return 4'hA;
      4'h7: return 4'hD;
      4'h8: return 4'h3;
      4'h9: return 4'hE;
      4'hA: return 4'hF;
      4'hB: return 4'h8;
      4'hC: return 4'h4;
      4'hD: return 4'h7;
      4'hE: return 4'h1;
      default: return 4'h2;
    endcase
  endfunction

  function automatic logic [63:0] substitute(input logic [63:0] value);
    /* verilator no_inline_task */
    logic [63:0] result;
    for (int nibble = 0; nibble < 16; nibble++)
      result[4*nibble +: 4] = sbox(value[4*nibble +: 4]);
    return result;
  endfunction

  function automatic logic [63:0] permute(input logic [63:0] value);
    /* verilator no_inline_task */
    logic [63:0] result;
    for (int i = 0; i < 63; i++)
      result[(16 * i) % 63] = value[i];
    result[63] = value[63];
    return result;
  endfunction

  function automatic logic [7:0] rotate_byte(input logic [7:0] value, input int amount);
    return 8'({value, value} << amount >> 8);
  endfunction

  function automatic logic [7:0] bucket_hash(input logic [63:0] seed, input logic [2:0] pattern,
                                             input logic [KEY_W-1:0] key);
    /* verilator no_inline_task */
    logic [63:0] a;
    logic [63:0] b;
    logic [63:0] mixed_b;
    logic [63:0] u;
    logic [7:0]  bucket;
    a = key[63:0] ^ seed;
    b = {21'b0, pattern, key[103:64]} ^ {seed[31:0], seed[63:32]};
    mixed_b = permute(substitute(b));
    u = substitute(permute(substitute(a)) ^ {mixed_b[61:0], mixed_b[63:62]});
    bucket = '0;
    for (int lane = 0; lane < 8; lane++)
      bucket = bucket ^ rotate_byte(u[8*lane +: 8], lane);
    return bucket;
  endfunction

  function automatic logic [31:0] bucket_vector(input logic [4*64-1:0] seeds, input logic [2:0] pattern,
                                                input logic [KEY_W-1:0] key);
    /* verilator no_inline_task */
    logic [31:0] buckets;
    for (int bank = 0; bank < 4; bank++)
      buckets[8*bank +: 8] = bucket_hash(seeds[64*bank +: 64], pattern, key);
    return buckets;
  endfunction

  // ==========================================================================
  // Key builder
  // ==========================================================================

  // Nibble i of key[63:0] reaches only the nibbles of u whose index equals
  // i / 4 modulo 4, so the four 16-bit groups of key[63:0] add their shares
  // to the bucket by XOR in every bank. With key[103:64] held, the bench
  // varies 9 bits in groups 0 and 1 and 10 bits in groups 2 and 3 and meets
  // in the middle on the 32-bit vector of four buckets, which gives about 64
  // keys for one target.
  localparam int SIDE_A_BITS = 9;
  localparam int SIDE_B_BITS = 10;
  localparam int TABLE_SIZE  = 1 << (2 * SIDE_A_BITS + 1);
  localparam int MOST_KEYS   = 64;

  function automatic logic [KEY_W-1:0] with_group(input logic [KEY_W-1:0] key, input int group, input int bits,
                                                  input int value);
    logic [KEY_W-1:0] changed;
    changed = key;
    for (int index = 0; index < bits; index++)
      changed[16*group + index] = value[index];
    return changed;
  endfunction

  // Fills keys with up to MOST_KEYS keys whose buckets are target, all equal
  // to base in key[103:64] and in the bits that are not varied
  function automatic int keys_for_buckets(input logic [4*64-1:0] seeds, input logic [2:0] pattern,
                                          input logic [KEY_W-1:0] base, input logic [31:0] target,
                                          output logic [KEY_W-1:0] keys [MOST_KEYS]);
    /* verilator no_inline_task */
    logic [31:0]        table_sum [TABLE_SIZE];
    int                 table_owner [TABLE_SIZE];
    logic [31:0]        share [4][1 << SIDE_B_BITS];
    logic [31:0]        origin;
    int                 found;

    origin = bucket_vector(seeds, pattern, base);
    for (int group = 0; group < 4; group++) begin
      int bits;
      bits = group < 2 ? SIDE_A_BITS : SIDE_B_BITS;
      for (int value = 0; value < (1 << bits); value++)
        share[group][value] = bucket_vector(seeds, pattern, with_group(base, group, bits, value)) ^ origin;
    end

    for (int slot = 0; slot < TABLE_SIZE; slot++)
      table_owner[slot] = -1;
    for (int value = 0; value < (1 << (2 * SIDE_A_BITS)); value++) begin
      logic [31:0] sum;
      int          slot;
      sum = share[0][value % (1 << SIDE_A_BITS)] ^ share[1][value >> SIDE_A_BITS];
      slot = int'(sum * 32'h9E3779B1 >> (32 - (2 * SIDE_A_BITS + 1)));
      while (table_owner[slot] >= 0)
        slot = (slot + 1) % TABLE_SIZE;
      table_sum[slot] = sum;
      table_owner[slot] = value;
    end

    found = 0;
    for (int value = 0; value < (1 << (2 * SIDE_B_BITS)) && found < MOST_KEYS; value++) begin
      logic [31:0] need;
      int          slot;
      need = target ^ origin ^ share[2][value % (1 << SIDE_B_BITS)] ^ share[3][value >> SIDE_B_BITS];
      slot = int'(need * 32'h9E3779B1 >> (32 - (2 * SIDE_A_BITS + 1)));
      while (table_owner[slot] >= 0 && found < MOST_KEYS) begin
        if (table_sum[slot] == need) begin
          logic [KEY_W-1:0] key;
          key = with_group(base, 0, SIDE_A_BITS, table_owner[slot] % (1 << SIDE_A_BITS));
          key = with_group(key, 1, SIDE_A_BITS, table_owner[slot] >> SIDE_A_BITS);
          key = with_group(key, 2, SIDE_B_BITS, value % (1 << SIDE_B_BITS));
          key = with_group(key, 3, SIDE_B_BITS, value >> SIDE_B_BITS);
          if (bucket_vector(seeds, pattern, key) == target) begin
            keys[found] = key;
            found++;
          end
        end
        slot = (slot + 1) % TABLE_SIZE;
      end
    end
    return found;
  endfunction

endpackage
