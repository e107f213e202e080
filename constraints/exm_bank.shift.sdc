# ============================================================================
# exm_bank.shift.sdc : bank partition, scan shift mode
# ============================================================================

# Units are ps and fF, as in the ASAP7 Liberty files.

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# Shift mode: scan_en is 1, so every scan flop takes SI and every clock gate
# is open.
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay

# The way macros have a single timing view, so they carry 10% in place of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# Shift runs at 100 MHz. The outside of every port is given 40% of the
# period.
set_input_delay  {*}$core -max 4000 [get_ports {cmd_* rst_n cfg_seed* scan_in*}]
set_input_delay  {*}$core -min 0    [get_ports {cmd_* rst_n cfg_seed* scan_in*}]

set_output_delay {*}$core -max 4000 [get_ports {res_* scan_out*}]
set_output_delay {*}$core -min 0    [get_ports {res_* scan_out*}]
