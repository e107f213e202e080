# ============================================================================
# leaf_slew.tcl : register clock pins over a slew bar, by leaf driver
# ============================================================================
#
#   set -a; . build/flow/exm/stage.env; set +a
#   PROBE_ODB=build/flow/exm/5_route.odb PROBE_SPEF=/tmp/route.spef \
#   RCX_RULES=$FLOW_HOME/platforms/asap7/rcx_patterns.rules PROBE_SLEW_PS=62 \
#     openroad -no_splash -threads 3 -exit scripts/probes/leaf_slew.tcl
#
# Extracts the routed database as the ECO does (writing PROBE_SPEF), reads
# the extraction for both corners and lists, for each driver of a register
# clock pin whose slew exceeds PROBE_SLEW_PS at SS, its cell, sink count,
# the box of its net's pins (driver included) and the slow pins.
source [file join [file dirname [info script]] .. .. flow scripts open.tcl]
read_libraries
read_db $::env(PROBE_ODB)
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(PROBE_SPEF)
read_spef -corner slow $::env(PROBE_SPEF)
read_spef -corner fast $::env(PROBE_SPEF)
set drivers [dict create]
foreach pin [sta::all_registers -clock_pins] {
  set slew [get_property $pin slew_max]
  if {$slew eq "" || $slew <= $::env(PROBE_SLEW_PS)} {
    continue
  }
  set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
  dict lappend drivers [get_full_name $driver] [format "%s:%.0f" [get_full_name $pin] $slew]
}
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
puts "leaf_slew: [dict size $drivers] leaf drivers with register clock pins over $::env(PROBE_SLEW_PS) ps at SS"
dict for {driver pins} $drivers {
  set net [sta::sta_to_db_net [get_nets -of_objects [get_pins $driver]]]
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend xs [$box xMin]
    lappend ys [$box yMin]
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  puts [format "%s %s sinks %d box %.1f x %.1f um, %d over: %s" $driver \
    [get_property [get_cells -of_objects [get_pins $driver]] ref_name] [expr {[llength [$net getITerms]] - 1}] \
    [expr {([lindex $xs end] - [lindex $xs 0]) / double($dbu)}] \
    [expr {([lindex $ys end] - [lindex $ys 0]) / double($dbu)}] [llength $pins] [lrange $pins 0 2]]
}
