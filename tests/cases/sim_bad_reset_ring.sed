# ============================================================================
# sim_bad_reset_ring.sed : ring delay line kept through a ring reset
# ============================================================================

# Applied to a copy of rtl/exm_ring_node.sv
/^      delay_valid      <= '0;$/d
