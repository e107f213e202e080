# ============================================================================
# place.tcl : bank global placement, scan stitching and repair
# ============================================================================

source [file join [file dirname [info script]] open.tcl]
source [file join [file dirname [info script]] scan.tcl]
source [file join [file dirname [info script]] flow_checks.tcl]

open_stage $::env(PDN_ODB)

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# First placement and ports
# ----------------------------------------------------------------------------

global_placement -skip_io -density $::env(PLACE_DENSITY)

# The ports move along their group to the cells they serve.
set core [$block getCoreArea]
set group_bottom [expr {double([$core yMin]) / $dbu}]
set group_top    [expr {$group_bottom + $::env(PIN_GROUP_HEIGHT)}]
set signal_ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    lappend signal_ports [$bterm getName]
  }
}
set_io_pin_constraint -pin_names $signal_ports -region left:$group_bottom-$group_top
place_pins -hor_layers $::env(PIN_LAYERS) -ver_layers M5 -corner_avoidance 0 -min_distance 2 -min_distance_in_tracks

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

scan_stitch $::env(SCAN_CHAINS)

# ----------------------------------------------------------------------------
# Timing-driven placement
# ----------------------------------------------------------------------------

global_placement -timing_driven -density $::env(PLACE_DENSITY)

# ----------------------------------------------------------------------------
# Repair and legalization
# ----------------------------------------------------------------------------

estimate_parasitics -placement

# buffer_ports and repair_design leave nets under case analysis alone, which
# left scan_en driving every SE pin unbuffered. scan_en is freed while the
# ports are buffered and the enable tree is built, then held at 0 again.
unset_case_analysis [get_ports scan_en]
buffer_ports
repair_design
set_case_analysis 0 [get_ports scan_en]
global_connect
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Flow checks
# ----------------------------------------------------------------------------

set reports $::env(REPORTS)
file mkdir $reports
flow_checks $reports/3_place

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement

report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $reports/3_place_setup_slow.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -digits 1 \
  > $reports/3_place_hold_fast.rpt

set summary [open $reports/3_place_summary.txt w]
puts $summary [format "setup_wns_slow_ps %.1f" [sta::worst_slack -max -scene slow]]
puts $summary [format "setup_tns_slow_ps %.1f" [sta::total_negative_slack -max -scene slow]]
puts $summary [format "hold_wns_fast_ps  %.1f" [sta::worst_slack -min -scene fast]]
close $summary

save_stage $::env(STAGE_ODB)
