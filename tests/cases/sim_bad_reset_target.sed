# ============================================================================
# sim_bad_reset_target.sed : ring request up at reset end taken as new
# ============================================================================

# Applied to a copy of rtl/exm_ring_target.sv
s/^      request_seen <= 1'b1;$/      request_seen <= 1'b0;/
