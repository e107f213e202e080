# ============================================================================
# exm_bank.func.sdc : bank partition, functional mode
# ============================================================================

# Units are ps and fF, as in the ASAP7 Liberty files.

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

create_clock -name clk -period 941 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# Functional mode: scan_en is 0, so every scan flop takes D and every clock
# gate follows its enable.
set_case_analysis 0 [get_ports scan_en]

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

# Every input is driven by a spine repeater. Every output sees about 25 um of
# wire across the neighbouring result macro (4.3 fF) and the input of the
# first spine repeater (0.5 fF).
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# Each crossing runs register to register between the spine and the bank, so
# the 913 ps left after uncertainty is shared: each side gets its own
# estimated path plus half of the spare. Estimates at SS with 5% derate:
# a flop clock to output is 65 ps, its setup 37 ps, a BUFx4 stage on 55 um
# of M5 about 65 ps. The spine wire from the central column to the port
# group at the inner corner is at most 100 um (17 um of column, 20 um over
# the result macro, 38 um of channel and port group, 25 um up the edge).
#
#   Port group           Spine path          Bank path           Budget
#   cmd_*, rst_n         260 ps (100 um)     90 ps (15 um)       540 ps
#   cfg_seed             385 ps (250 um)     90 ps (15 um)       600 ps
#   res_*                165 ps (100 um)     120 ps (15 um)      480 ps
#   scan_in              530 ps (port 300)   up to 200 ps        600 ps
#   scan_out             530 ps (port 300)   up to 200 ps        530 ps
#
# The seed registers sit with the ring node south of the result macros,
# hence the longer spine path. Scan ports run 190 um to the spine's south
# edge, where the top gives them 300 ps.

set_input_delay  {*}$core -max 540 [get_ports {cmd_* rst_n}]
set_input_delay  {*}$core -min 0   [get_ports {cmd_* rst_n}]
set_input_delay  {*}$core -max 600 [get_ports {cfg_seed* scan_in*}]
set_input_delay  {*}$core -min 0   [get_ports {cfg_seed* scan_in*}]

set_output_delay {*}$core -max 480 [get_ports res_*]
set_output_delay {*}$core -min 0   [get_ports res_*]
set_output_delay {*}$core -max 530 [get_ports scan_out*]
set_output_delay {*}$core -min 0   [get_ports scan_out*]
