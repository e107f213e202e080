# ============================================================================
# flow_bad_unconstrained.sdc : bank clock without any port delays
# ============================================================================

create_clock -name clk -period 941 [get_ports clk]
set_case_analysis 0 [get_ports scan_en]
