# ============================================================================
# finish.tcl : bank fill, final database and extracted timing
# ============================================================================

source [file join [file dirname [info script]] open.tcl]
source [file join [file dirname [info script]] flow_checks.tcl]

read_libraries
read_db $::env(ROUTE_ODB)
source $::env(SET_RC_TCL)

set block   [ord::get_db_block]
set reports $::env(REPORTS)
file mkdir $reports

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# The fillers go into every gap of every row, and the taps stay where the
# floorplan put them.
set taps_before 0
foreach inst [$block getInsts] {
  if {[string match TAPCELL* [[$inst getMaster] getName]]} {
    incr taps_before
  }
}

filler_placement -prefix FILLER_ $::env(FILL_CELLS)
check_placement -verbose
global_connect

set taps_after 0
set fillers 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match TAPCELL* $name]} {
    incr taps_after
  } elseif {[string match FILLER* $name]} {
    incr fillers
  }
}
if {$taps_after != $taps_before} {
  error "finish: $taps_before taps before fill and $taps_after after"
}

# Every row site must now be covered by a cell, a tap, a filler or a macro.
set dbu [$block getDbUnitsPerMicron]
set row_area 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
}
set covered 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set covered [expr {$covered + double([$master getWidth]) * [$master getHeight]}]
}
set macro_rows 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set macro [$inst getBBox]
  foreach row [$block getRows] {
    set box [$row getBBox]
    set dx [expr {min([$box xMax], [$macro xMax]) - max([$box xMin], [$macro xMin])}]
    set dy [expr {min([$box yMax], [$macro yMax]) - max([$box yMin], [$macro yMin])}]
    if {$dx > 0 && $dy > 0} {
      set macro_rows [expr {$macro_rows + double($dx) * $dy}]
    }
  }
}
set empty [expr {($row_area - $macro_rows - $covered) / $dbu / $dbu}]
puts [format "finish: %d fillers, %d taps kept, %.2f um2 of row left empty" $fillers $taps_after $empty]
if {$empty > 0.01} {
  error "finish: [format %.2f $empty] um2 of the rows has no cell"
}

# ----------------------------------------------------------------------------
# Final database
# ----------------------------------------------------------------------------

# The database and DEF are written before extraction, which drops the
# router's patches.
save_stage $::env(STAGE_ODB)
write_def $::env(FINAL_DEF)
write_verilog $::env(FINAL_NETLIST)

# ----------------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $reports/6_final.spef
read_spef -corner slow $reports/6_final.spef
read_spef -corner fast $reports/6_final.spef

set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
flow_checks $reports/6_final

report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $reports/6_final_setup_slow.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -digits 1 \
  > $reports/6_final_hold_fast.rpt
report_clock_skew -setup -scenes slow -digits 1 > $reports/6_final_skew_slow.rpt
report_clock_skew -hold  -scenes fast -digits 1 > $reports/6_final_skew_fast.rpt
report_clock_latency -scenes slow -digits 1 > $reports/6_final_latency_slow.rpt
report_clock_latency -scenes fast -digits 1 > $reports/6_final_latency_fast.rpt
report_design_area > $reports/6_final_area.rpt

set hold_func [sta::worst_slack -min -scene fast]
unset_case_analysis [get_ports scan_en]
set hold_scan [sta::worst_slack -min -scene fast]
set_case_analysis 0 [get_ports scan_en]

set summary [open $reports/6_final_summary.txt w]
puts $summary [format "setup_wns_slow_ps       %.1f" [sta::worst_slack -max -scene slow]]
puts $summary [format "setup_tns_slow_ps       %.1f" [sta::total_negative_slack -max -scene slow]]
puts $summary [format "hold_wns_fast_ps        %.1f" $hold_func]
puts $summary [format "hold_wns_fast_scan_ps   %.1f" $hold_scan]
puts $summary [format "fillers                 %d" $fillers]
puts $summary [format "taps                    %d" $taps_after]
close $summary
