# ============================================================================
# flow_checks.tcl : stop on loose timing, bad macros or supplies
# ============================================================================

# Names in the SDC that match nothing already stop read_constraints.
proc flow_checks {prefix} {
  set block [ord::get_db_block]

  # Timing setup
  check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops \
    -generated_clocks > ${prefix}_check_setup.rpt
  if {[file size ${prefix}_check_setup.rpt] > 0} {
    error "flow check: check_setup reports problems, see ${prefix}_check_setup.rpt"
  }

  # Macros
  set core [$block getCoreArea]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
      error "flow check: macro [$inst getName] is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || \
        [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
      error "flow check: macro [$inst getName] lies outside the core"
    }
    foreach other $boxes {
      if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] && \
          [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
        error "flow check: macro [$inst getName] overlaps another macro"
      }
    }
    lappend boxes $box
  }

  # Supplies
  set unpowered 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] == "NULL"} {
        incr unpowered
      }
    }
  }
  if {$unpowered} {
    error "flow check: $unpowered supply pins are not connected"
  }
  foreach net {VDD VSS} {
    check_power_grid -net $net
  }
  puts "flow check: timing setup, macros and supplies are clean"
}
