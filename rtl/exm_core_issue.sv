// ============================================================================
// exm_core_issue.sv : issue register driving the bank commands
// ============================================================================

module exm_core_issue (
  input  logic              clk,
  input  logic              rst,

  // A register
  input  logic              a_valid,
  input  logic              a_lookup,
  input  logic              a_insert_read,
  input  logic              a_scan_read,
  input  logic              a_write,
  input  logic              a_clear,
  input  logic [3:0]        a_context,
  input  logic [2:0]        a_pattern,
  input  logic [4:0]        a_pattern_select,
  input  logic [1:0]        a_bank,
  input  logic [7:0]        a_bucket,
  input  logic [2:0]        a_way,
  input  logic              a_source_insert,
  input  logic              a_source_scanner,
  input  logic [2:0]        a_lock,

  // Operands
  input  logic [103:0]      context_key,
  input  logic [3:0]        context_enable,
  input  logic [3:0][103:0] cfg_mask,
  input  logic [103:0]      insert_key,
  input  logic [2:0]        insert_pattern,
  input  logic [127:0]      insert_word,
  input  logic [127:0]      scanner_word,

  // Bank commands
  output logic [3:0][2:0]   cmd_op,
  output logic [103:0]      cmd_key,
  output logic [2:0]        cmd_pattern,
  output logic [7:0]        cmd_bucket,
  output logic [2:0]        cmd_way,
  output logic [127:0]      cmd_wdata,

  // Slot record of stage I
  output logic              i_valid,
  output logic              i_lookup,
  output logic              i_insert_read,
  output logic              i_scan_read,
  output logic              i_write,
  output logic              i_clear,
  output logic [3:0]        i_banks,
  output logic [3:0]        i_context,
  output logic [2:0]        i_pattern,
  output logic [2:0]        i_next_pattern,
  output logic              i_last,
  output logic              i_source_insert,
  output logic              i_source_scanner,
  output logic [2:0]        i_lock
);

  localparam logic [2:0] OP_NONE  = exm_pkg::OP_NONE;
  localparam logic [2:0] OP_PROBE = exm_pkg::OP_PROBE;
  localparam logic [2:0] OP_SCAN  = exm_pkg::OP_SCAN;
  localparam logic [2:0] OP_WRITE = exm_pkg::OP_WRITE;
  localparam logic [2:0] OP_CLEAR = exm_pkg::OP_CLEAR;

  // --------------------------------------------------------------------------
  // Operands
  // --------------------------------------------------------------------------

  logic         probe;
  logic [103:0] pattern_mask;
  logic [103:0] probe_key;
  logic [2:0]   probe_pattern;
  logic [127:0] write_word;
  logic [3:0]   banks;

  assign probe = a_lookup || a_insert_read;

  // Pattern 0 is the exact key, pattern p uses mask p - 1
  logic [415:0] mask_bits;

  assign mask_bits = cfg_mask;

  always_comb begin
    pattern_mask = {104{a_pattern_select[0]}};
    for (int pattern = 1; pattern <= 4; pattern++)
      pattern_mask = pattern_mask | ({104{a_pattern_select[pattern]}} & mask_bits[(pattern - 1) * 104 +: 104]);
  end

  // Insert keys are masked when the insert is taken in
  assign probe_key     = a_lookup ? (context_key & pattern_mask) : insert_key;
  assign probe_pattern = a_lookup ? a_pattern : insert_pattern;

  assign write_word = a_source_insert ? insert_word : (a_source_scanner ? scanner_word : 128'd0);

  // Next enabled pattern of a lookup
  logic [2:0] next_pattern;
  logic       last;

  always_comb begin
    next_pattern = 3'd0;
    last         = 1'b1;
    for (int pattern = 4; pattern >= 1; pattern--) begin
      if (context_enable[pattern - 1] && 3'(pattern) > a_pattern) begin
        next_pattern = 3'(pattern);
        last         = 1'b0;
      end
    end
  end

  always_comb begin
    banks = 4'd0;
    if (a_valid) begin
      if (a_write)
        banks[a_bank] = 1'b1;
      else
        banks = 4'b1111;
    end
  end

  logic [2:0]  operation;
  logic [11:0] operations;

  always_comb begin
    if (probe)
      operation = OP_PROBE;
    else if (a_scan_read)
      operation = OP_SCAN;
    else if (a_write)
      operation = OP_WRITE;
    else
      operation = OP_CLEAR;
    for (int bank = 0; bank < 4; bank++)
      operations[bank * 3 +: 3] = banks[bank] ? operation : OP_NONE;
  end

  // --------------------------------------------------------------------------
  // Command registers
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst)
      cmd_op <= {4{OP_NONE}};
    else
      cmd_op <= operations;
  end

  always_ff @(posedge clk) begin
    if (a_valid && probe) begin
      cmd_key     <= probe_key;
      cmd_pattern <= probe_pattern;
    end
  end

  always_ff @(posedge clk) begin
    if (a_valid && !probe)
      cmd_bucket <= a_bucket;
  end

  always_ff @(posedge clk) begin
    if (a_valid && (a_scan_read || a_write))
      cmd_way <= a_way;
  end

  always_ff @(posedge clk) begin
    if (a_valid && a_write)
      cmd_wdata <= write_word;
  end

  // --------------------------------------------------------------------------
  // Slot record
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      i_valid       <= 1'b0;
      i_lookup      <= 1'b0;
      i_insert_read <= 1'b0;
      i_scan_read   <= 1'b0;
      i_write       <= 1'b0;
      i_clear       <= 1'b0;
      i_banks       <= 4'd0;
    end else begin
      i_valid       <= a_valid;
      i_lookup      <= a_valid && a_lookup;
      i_insert_read <= a_valid && a_insert_read;
      i_scan_read   <= a_valid && a_scan_read;
      i_write       <= a_valid && a_write;
      i_clear       <= a_valid && a_clear;
      i_banks       <= banks;
    end
  end

  always_ff @(posedge clk) begin
    if (a_valid && a_lookup) begin
      i_context      <= a_context;
      i_pattern      <= a_pattern;
      i_next_pattern <= next_pattern;
      i_last         <= last;
    end
  end

  always_ff @(posedge clk) begin
    if (a_valid && a_write) begin
      i_source_insert  <= a_source_insert;
      i_source_scanner <= a_source_scanner;
      i_lock           <= a_lock;
    end
  end

endmodule
