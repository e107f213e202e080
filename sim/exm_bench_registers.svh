// ============================================================================
// exm_bench_registers.svh : ring register addresses used by the benches
// ============================================================================

localparam logic [15:0] REG_STATUS     = 16'h0000;
localparam logic [15:0] REG_CONTROL    = 16'h0001;
localparam logic [15:0] REG_PATTERN_EN = 16'h0002;
localparam logic [15:0] REG_AGE_UNIT   = 16'h0003;
localparam logic [15:0] REG_SCAN_LO    = 16'h0004;
localparam logic [15:0] REG_SCAN_HI    = 16'h0005;
localparam logic [15:0] REG_ECC_WAY    = 16'h0006;
localparam logic [15:0] REG_ECC_RESULT = 16'h0007;
localparam logic [15:0] REG_MASK1_0    = 16'h0010;
localparam logic [15:0] REG_SEED_BASE  = 16'h0030;
