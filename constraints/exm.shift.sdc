# ============================================================================
# exm.shift.sdc : matcher top level, scan shift mode
# ============================================================================

# Units are ps and fF, as in the ASAP7 Liberty files.

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk      -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# Shift mode: scan_en is 1, so every scan flop takes SI and every clock gate
# is open.
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay

# The result macros have a single timing view, so they carry 10% in place
# of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_2048x39]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram7_2048x39]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# ----------------------------------------------------------------------------
# Ports on clk
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# Shift runs at 100 MHz. The outside of every port is given 40% of the
# period.
set core_inputs  [get_ports {lkp_req_valid lkp_req_key* lkp_req_tag* ins_valid ins_data* age_tick}]
set core_outputs [get_ports {lkp_req_ready lkp_rsp_* ins_ready ins_done ins_full}]
set core_scan_in  {}
set core_scan_out {}
for {set chain 0} {$chain < 20} {incr chain} {
  lappend core_scan_in  "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set core_scan_in  [get_ports $core_scan_in]
set core_scan_out [get_ports $core_scan_out]

set_input_delay  {*}$core -max 4000 $core_inputs
set_input_delay  {*}$core -min 0    $core_inputs
set_input_delay  {*}$core -max 4000 $core_scan_in
set_input_delay  {*}$core -min 0    $core_scan_in
set_output_delay {*}$core -max 4000 $core_outputs
set_output_delay {*}$core -min 0    $core_outputs
set_output_delay {*}$core -max 4000 $core_scan_out
set_output_delay {*}$core -min 0    $core_scan_out

# ----------------------------------------------------------------------------
# Ports on ring_clk
# ----------------------------------------------------------------------------

set ring [at_mean_arrival ring_clk]

set_input_delay  {*}$ring -max 4000 [get_ports {ring_in_* scan_in[20]}]
set_input_delay  {*}$ring -min 0    [get_ports {ring_in_* scan_in[20]}]
set_output_delay {*}$ring -max 4000 [get_ports {ring_out_* scan_out[20]}]
set_output_delay {*}$ring -min 0    [get_ports {ring_out_* scan_out[20]}]

# ----------------------------------------------------------------------------
# Asynchronous inputs and the ring crossing
# ----------------------------------------------------------------------------

# rst_n and ring_rst_n are asynchronous at the pins and each enters a
# two-stage synchronizer in its own domain. Bound the wire to one shift
# period and drop the hold check, which has no meaning for an unclocked
# input.
set_max_delay 10000 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# clk and ring_clk stay asynchronous in shift, and no chain mixes them.
# The handshake paths between them are bounded to one shift period without
# a hold check.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
