# ============================================================================
# exm.func.sdc : matcher top level, functional mode
# ============================================================================

# Units are ps and fF, as in the ASAP7 Liberty files.

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk      -period 941  [get_ports clk]
create_clock -name ring_clk -period 5000 [get_ports ring_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# Functional mode: scan_en is 0, so every scan flop takes D and every clock
# gate follows its enable.
set_case_analysis 0 [get_ports scan_en]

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

# Neighbouring blocks drive every input from a BUFx4. Every output sees the
# input buffer of the neighbour and about 20 um of wire.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# ----------------------------------------------------------------------------
# Lookup, insert and age tick (clk)
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

set_input_delay  {*}$core -max 376 [get_ports {lkp_req_valid lkp_req_key* lkp_req_tag*}]
set_input_delay  {*}$core -min 0   [get_ports {lkp_req_valid lkp_req_key* lkp_req_tag*}]
set_output_delay {*}$core -max 376 [get_ports {lkp_req_ready lkp_rsp_*}]
set_output_delay {*}$core -min 0   [get_ports {lkp_req_ready lkp_rsp_*}]

set_input_delay  {*}$core -max 470 [get_ports {ins_valid ins_data* age_tick}]
set_input_delay  {*}$core -min 0   [get_ports {ins_valid ins_data* age_tick}]
set_output_delay {*}$core -max 470 [get_ports {ins_ready ins_done ins_full}]
set_output_delay {*}$core -min 0   [get_ports {ins_ready ins_done ins_full}]

# ----------------------------------------------------------------------------
# Register ring (ring_clk)
# ----------------------------------------------------------------------------

set ring [at_mean_arrival ring_clk]

set_input_delay  {*}$ring -max 2500 [get_ports ring_in_*]
set_input_delay  {*}$ring -min 0    [get_ports ring_in_*]
set_output_delay {*}$ring -max 2500 [get_ports ring_out_*]
set_output_delay {*}$ring -min 0    [get_ports ring_out_*]

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------

# Chains 0 to 19 hold clk registers and chain 20 the ring node. The bank
# chains run about 190 um from the south edge to each partition's port
# group, which leaves 300 ps outside the pins within the bank's own scan
# budget of 600 ps in and 530 ps out.
set core_scan_in  {}
set core_scan_out {}
for {set chain 0} {$chain < 20} {incr chain} {
  lappend core_scan_in  "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set core_scan_in  [get_ports $core_scan_in]
set core_scan_out [get_ports $core_scan_out]

set_input_delay  {*}$core -max 300  $core_scan_in
set_input_delay  {*}$core -min 0    $core_scan_in
set_output_delay {*}$core -max 300  $core_scan_out
set_output_delay {*}$core -min 0    $core_scan_out

set_input_delay  {*}$ring -max 2500 [get_ports {scan_in[20]}]
set_input_delay  {*}$ring -min 0    [get_ports {scan_in[20]}]
set_output_delay {*}$ring -max 2500 [get_ports {scan_out[20]}]
set_output_delay {*}$ring -min 0    [get_ports {scan_out[20]}]

# ----------------------------------------------------------------------------
# Asynchronous inputs and the ring crossing
# ----------------------------------------------------------------------------

# rst_n and ring_rst_n are asynchronous at the pins and each enters a
# two-stage synchronizer in its own domain. Bound the wire to one clk period
# and drop the hold check, which has no meaning for an unclocked input.
set_max_delay 941 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# Register accesses cross between clk and ring_clk by a four-phase handshake.
# The request and acknowledge each pass a two-stage synchronizer, and address
# and data are held stable while the request is up, so the paths are bounded
# to one clk period without a hold check.
set_max_delay 941 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay 941 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# The register block's read multiplexer is loaded into the response two
# cycles after the copy of the request, which holds its value through the
# cycle before the access (assertion address_held_for_access of the ring
# target). Setup gets two cycles and hold stays at the launch edge.
set register_copy [get_cells {register_address[*]$_DFFE_PP_ register_write$_DFFE_PP_}]
set register_response [get_cells {ring_response_data[*]$_DFFE_PP_ ring_response_status[*]$_DFFE_PP_}]
set_multicycle_path 2 -setup -from $register_copy -to $register_response
set_multicycle_path 1 -hold -from $register_copy -to $register_response
