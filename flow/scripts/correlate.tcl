# ============================================================================
# correlate.tcl : endpoint slacks on estimated or extracted parasitics
# ============================================================================

source [file join [file dirname [info script]] open.tcl]

read_libraries
read_db $::env(CORRELATE_ODB)
source $::env(SET_RC_TCL)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# The global route is built again as the route stage built it, since the
# database keeps no estimate. The SDC's port budgets are measured on the
# parasitics, so it is read after a first estimate.
set source $::env(CORRELATE_SOURCE)
if {$source eq "global"} {
  set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    $::env(LAYER_ADJUSTMENT)
  global_route
  estimate_parasitics -global_routing
  set ::clock_tree_built 1
  read_constraints $::env(SDC_FILE)
  estimate_parasitics -global_routing
} elseif {$source eq "extracted"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef [file rootname $::env(CORRELATE_OUT)].spef
  write_spef $spef
  set ::clock_tree_built 1
  read_constraints $::env(SDC_FILE)
  read_spef -corner slow $spef
  read_spef -corner fast $spef
} else {
  error "correlate: CORRELATE_SOURCE is '$source', not global or extracted"
}

# ----------------------------------------------------------------------------
# Endpoint slacks at SS
# ----------------------------------------------------------------------------

# Without a list of ends, the worst CORRELATE_COUNT ends are written; with
# one, the slack of each listed end.
set out [open $::env(CORRELATE_OUT) w]
if {[info exists ::env(CORRELATE_ENDS)] && $::env(CORRELATE_ENDS) ne ""} {
  set file [open $::env(CORRELATE_ENDS)]
  set ends [split [string trim [read $file]] "\n"]
  close $file
  foreach line $ends {
    set name [lindex $line 0]
    set end [get_pins -quiet $name]
    if {$end eq ""} {
      set end [get_ports $name]
    }
    set worst ""
    foreach path [find_timing_paths -path_delay max -scenes slow -to $end] {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
    if {$worst eq ""} {
      error "correlate: no path ends at $name"
    }
    puts $out [format "%-60s %9.1f" $name $worst]
  }
} else {
  set ends {}
  foreach path [find_timing_paths -path_delay max -scenes slow \
      -group_path_count $::env(CORRELATE_COUNT) -endpoint_path_count 1 -sort_by_slack] {
    lappend ends [list [get_full_name [get_property $path endpoint]] [get_property $path slack]]
  }
  foreach entry [lrange [lsort -real -index 1 $ends] 0 [expr {$::env(CORRELATE_COUNT) - 1}]] {
    puts $out [format "%-60s %9.1f" {*}$entry]
  }
}
close $out
