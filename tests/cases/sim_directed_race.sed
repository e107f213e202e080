# ============================================================================
# sim_directed_race.sed : active masks and seeds copied one edge late
# ============================================================================

# Applied to a copy of rtl/exm_regs.sv
/^  logic \[15:0\]            counter_high;$/a\
  logic                   clear_apply_late;\
\
  always_ff @(posedge clk) begin\
    clear_apply_late <= clear_apply;\
  end

s/^      else if (clear_apply)$/      else if (clear_apply_late)/
