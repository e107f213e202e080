# ============================================================================
# eco.tcl : timing repair on the routed database
# ============================================================================

source [file join [file dirname [info script]] open.tcl]

read_libraries
read_db $::env(ROUTE_ODB)
source $::env(SET_RC_TCL)

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE_CELLS)

set block   [ord::get_db_block]
set reports $::env(REPORTS)
file mkdir $reports

# Reports are named after the stage, since the top runs a second round.
set stage [file rootname [file tail $::env(STAGE_ODB)]]

# ----------------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------------

define_process_corner -ext_model_index 0 X

proc extracted_timing {} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef [file join $::env(REPORTS) ${::stage}_extracted.spef]
  write_spef $spef
  read_spef -corner slow $spef
  read_spef -corner fast $spef
}

proc slack_summary {} {
  set setup [sta::worst_slack -max -scene slow]
  set hold  [sta::worst_slack -min -scene fast]
  unset_case_analysis [get_ports scan_en]
  set hold_scan [sta::worst_slack -min -scene fast]
  set_case_analysis 0 [get_ports scan_en]
  set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  return [list $setup $hold $hold_scan $electrical]
}

set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
extracted_timing

lassign [slack_summary] setup_before hold_before hold_scan_before electrical_before
puts [format "eco: before repair setup %.1f ps, hold %.1f ps, hold with scan_en free %.1f ps, %d slew or capacitance misses" \
  $setup_before $hold_before $hold_scan_before $electrical_before]
report_checks -path_delay max -scenes slow -group_path_count 10 -digits 1 \
  > $reports/${stage}_setup_before.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -digits 1 \
  > $reports/${stage}_hold_before.rpt

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Cells as they stand, to find what the repair adds, resizes or moves.
proc cell_states {} {
  set states [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $states
}

# Nets as they stand: the pins that each one joins.
proc net_states {} {
  set states [dict create]
  foreach net [[ord::get_db_block] getNets] {
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    dict set states [$net getName] [lsort $pins]
  }
  return $states
}

# ECO_REROUTE says what is routed again after the repair: "all" (the
# default) takes up every signal and clock wire; "changed" holds every cell
# that the repair left as it was in place during legalisation and takes up
# only the wires of nets that join a new, resized or moved cell or whose
# pins changed, so that the rest keep the wires that were extracted.
set reroute [expr {[info exists ::env(ECO_REROUTE)] ? $::env(ECO_REROUTE) : "all"}]
if {$reroute ni {all changed}} {
  error "eco: ECO_REROUTE is '$reroute', not all or changed"
}

set before [cell_states]
if {$reroute eq "changed"} {
  set nets_before [net_states]
}
set repaired 0
if {$setup_before < 0 || $hold_scan_before < 0 || $electrical_before > 0} {
  set repaired 1

  # The resizer estimates new nets on the global route, so the route is
  # built before the repair and brought up to date after it.
  set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    $::env(LAYER_ADJUSTMENT)
  global_route -start_incremental
  unset_case_analysis [get_ports scan_en]
  repair_design
  repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100 -verbose
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin $::env(SETUP_MARGIN) \
    -max_buffer_percent 10 -verbose
  set_case_analysis 0 [get_ports scan_en]
  set locked {}
  if {$reroute eq "changed"} {
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
          && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
    puts "eco: [llength $locked] unchanged cells held in place during legalisation"
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  global_connect

  # A partial reroute in a new session met wires that no longer matched
  # the guides and stopped the router, so the partition takes up every
  # signal and clock wire and is routed again on the updated guides. The
  # top, whose full reroute of 29,767 nets in run 116 moved its extracted
  # setup from the repair's +5.7 ps to -32.2 ps and took most of the
  # stage's 7,986 s, takes up only the changed nets (ECO_REROUTE).
  set after [cell_states]
  set touched 0
  dict for {name state} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $state} {
      incr touched
    }
  }
  global_route -end_incremental -congestion_report_file $reports/${stage}_congestion.rpt

  # With "changed", a net is taken up when it joins a cell that the repair
  # added, resized or moved, or when its pins differ from before.
  set changed_cells [dict create]
  dict for {name state} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $state} {
      dict set changed_cells $name 1
    }
  }
  if {$reroute eq "changed"} {
    set nets_after [net_states]
  }
  proc take_up_wires {block which} {
    upvar changed_cells changed_cells nets_before nets_before nets_after nets_after
    set count 0
    foreach net [$block getNets] {
      if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
        continue
      }
      set wire [$net getWire]
      if {$wire eq "NULL"} {
        continue
      }
      if {$which eq "changed"} {
        set name [$net getName]
        set take [expr {![dict exists $nets_before $name]
                        || [dict get $nets_before $name] ne [dict get $nets_after $name]}]
        if {!$take} {
          foreach iterm [$net getITerms] {
            if {[dict exists $changed_cells [[$iterm getInst] getName]]} {
              set take 1
              break
            }
          }
        }
        if {!$take} {
          continue
        }
      }
      odb::dbWire_destroy $wire
      incr count
    }
    return $count
  }
  set rerouted [take_up_wires $block $reroute]
  puts "eco: $touched cells added or changed, $rerouted nets routed again ($reroute)"

  proc eco_detailed_route {reports} {
    detailed_route \
      -output_drc $reports/${::stage}_drc.rpt \
      -droute_end_iter $::env(DETAILED_ROUTE_ITERATIONS) \
      -verbose 1
  }
  # The router can stop on an untouched net whose pin it finds no access
  # to beside the new wires (DRT-1231). Every wire is then taken up and
  # the design routed again, as with "all".
  if {[catch {eco_detailed_route $reports} message]} {
    if {$reroute ne "changed"} {
      error $message
    }
    puts "eco: the partial reroute stopped ($message); every wire is taken up and routed again"
    set rerouted [take_up_wires $block all]
    puts "eco: $rerouted nets routed again (all)"
    eco_detailed_route $reports
  }
  if {![design_is_routed]} {
    error "eco: the design has unrouted nets"
  }

  # Extraction drops the router's patches, so the database is written
  # first.
  save_stage $::env(STAGE_ODB)
  extracted_timing
} else {
  puts "eco: no timing or electrical miss on the extracted route, the database is kept as routed"
  file copy -force $::env(ROUTE_ODB) $::env(STAGE_ODB)
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

lassign [slack_summary] setup_after hold_after hold_scan_after electrical_after
report_checks -path_delay max -scenes slow -group_path_count 10 -digits 1 \
  > $reports/${stage}_setup_after.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -digits 1 \
  > $reports/${stage}_hold_after.rpt

set summary [open $reports/${stage}_summary.txt w]
puts $summary [format "%-24s %10s %10s" figure before after]
puts $summary [format "%-24s %10.1f %10.1f" setup_wns_slow_ps $setup_before $setup_after]
puts $summary [format "%-24s %10.1f %10.1f" hold_wns_fast_ps $hold_before $hold_after]
puts $summary [format "%-24s %10.1f %10.1f" hold_wns_fast_scan_ps $hold_scan_before $hold_scan_after]
puts $summary [format "%-24s %10d %10d" slew_or_cap_misses $electrical_before $electrical_after]
puts $summary [format "%-24s %10d" repaired $repaired]
close $summary
