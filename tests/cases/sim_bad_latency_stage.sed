# ============================================================================
# sim_bad_latency_stage.sed : result macro read one cycle after stage M
# ============================================================================

# Applied to a copy of rtl/exm_result_ram.sv
/^  logic \[38:0\] macro_data \[MACROS\];$/a\
  logic        late_enable;\
  logic        late_write;\
  logic [1:0]  late_select;\
  logic [10:0] late_address;\
\
  always_ff @(posedge clk) begin\
    late_enable  <= enable;\
    late_write   <= write;\
    late_select  <= macro_select;\
    late_address <= word_address;\
  end

s/^      \.ce_in   (enable && macro_select == 2'(macro)),$/      .ce_in   (late_enable \&\& late_select == 2'(macro)),/
s/^      \.we_in   (write),$/      .we_in   (late_write),/
s/^      \.addr_in (word_address),$/      .addr_in (late_address),/
