# ============================================================================
# sim_directed_wrap.sed : event counters that saturate at all ones
# ============================================================================

# Applied to a copy of rtl/exm_counters.sv
s/^\(        counter_value\[index\] <= \)counter_value\[index\] + 32'(increment\[index\]);$/\1(33'(counter_value[index]) + 33'(increment[index]) > 33'h0_FFFF_FFFF) ? 32'hFFFF_FFFF : counter_value[index] + 32'(increment[index]);/
