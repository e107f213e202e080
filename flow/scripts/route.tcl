# ============================================================================
# route.tcl : bank global and detailed routing
# ============================================================================

source [file join [file dirname [info script]] open.tcl]

read_libraries
read_db $::env(INPUT_ODB)
source $::env(SET_RC_TCL)

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE_CELLS)

set reports $::env(REPORTS)
file mkdir $reports
set stage $::env(ROUTE_STAGE)

# Reads the SDC with the tree built, after the parasitics that its port
# budgets are measured on.
proc read_routed_constraints {source} {
  estimate_parasitics $source
  set ::clock_tree_built 1
  read_constraints $::env(SDC_FILE)
  estimate_parasitics $source
}

proc write_summary {file} {
  set hold_func [sta::worst_slack -min -scene fast]
  unset_case_analysis [get_ports scan_en]
  set hold_scan [sta::worst_slack -min -scene fast]
  set_case_analysis 0 [get_ports scan_en]
  set summary [open $file w]
  puts $summary [format "setup_wns_slow_ps       %.1f" [sta::worst_slack -max -scene slow]]
  puts $summary [format "setup_tns_slow_ps       %.1f" [sta::total_negative_slack -max -scene slow]]
  puts $summary [format "hold_wns_fast_ps        %.1f" $hold_func]
  puts $summary [format "hold_wns_fast_scan_ps   %.1f" $hold_scan]
  close $summary
}

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

if {$stage eq "global"} {
  set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    $::env(LAYER_ADJUSTMENT)

  # The clocks must be known before routing, or the tree is routed as
  # signal nets on M2 and M3. The budgets are measured again on the route.
  read_routed_constraints -placement

  pin_access
  global_route \
    -congestion_iterations 50 \
    -congestion_report_file $reports/5_1_grt_congestion.rpt \
    -verbose

  read_routed_constraints -global_routing

  report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 > $reports/5_1_grt_setup_slow_pre_repair.rpt
  write_summary $reports/5_1_grt_summary_pre_repair.txt

  # Repair on the routed estimate. scan_en is free, as after the tree.
  unset_case_analysis [get_ports scan_en]
  repair_design
  repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100 -verbose
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin $::env(SETUP_MARGIN) \
    -max_buffer_percent 30 -verbose
  set_case_analysis 0 [get_ports scan_en]

  global_route -start_incremental
  detailed_placement
  check_placement -verbose
  global_connect
  global_route -end_incremental \
    -congestion_report_file $reports/5_1_grt_congestion_post_repair.rpt

  estimate_parasitics -global_routing
  report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 > $reports/5_1_grt_setup_slow.rpt
  report_checks -path_delay min -scenes fast -group_path_count 5 -digits 1 \
    > $reports/5_1_grt_hold_fast.rpt
  report_clock_skew -setup -scenes slow -digits 1 > $reports/5_1_grt_skew_slow.rpt
  report_clock_skew -hold  -scenes fast -digits 1 > $reports/5_1_grt_skew_fast.rpt
  write_summary $reports/5_1_grt_summary.txt

  save_stage $::env(STAGE_ODB)
  exit
}

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

if {$stage ne "detailed"} {
  error "route: unknown ROUTE_STAGE $stage"
}
if {![grt::have_routes]} {
  error "route: $::env(INPUT_ODB) has no global route"
}

detailed_route \
  -output_drc $reports/5_route_drc.rpt \
  -output_maze $reports/5_route_maze.log \
  -droute_end_iter $::env(DETAILED_ROUTE_ITERATIONS) \
  -drc_report_iter_step 10 \
  -verbose 1

if {![design_is_routed]} {
  error "route: the design has unrouted nets"
}

save_stage $::env(STAGE_ODB)
