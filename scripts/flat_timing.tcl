# ============================================================================
# flat_timing.tcl : flat setup and hold across both levels
# ============================================================================

source [file join [file dirname [info script]] flat_open.tcl]

proc path_line {end} {
  format "%9.1f ps  %-10s %s -> %s" [get_property $end slack] \
    [get_name [get_property $end endpoint_clock]] \
    [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]
}

if {[catch {
  set copies  [flat_open]
  set mode    [flat_setting FLAT_MODE]
  set corner  [flat_setting FLAT_CORNER]
  set reports [flat_setting FLAT_REPORTS]
  file mkdir $reports

  # --------------------------------------------------------------------------
  # Whole design
  # --------------------------------------------------------------------------

  foreach {check side} {setup max hold min} {
    set worst [worst_slack -$side]
    set total [total_negative_slack -$side]
    flat_report $check/$mode/$corner [expr {$worst >= 0.0}] \
      [format "WNS %.1f ps, TNS %.1f ps" $worst $total]
    report_checks -path_delay $side -group_path_count 20 -endpoint_path_count 1 \
      -format end > $reports/${check}_ends.rpt
    report_checks -path_delay $side -group_path_count 3 -fields {slew cap fanout} \
      -format full_clock_expanded -digits 1 > $reports/${check}_paths.rpt
  }

  # --------------------------------------------------------------------------
  # Paths across the partition boundary
  # --------------------------------------------------------------------------

  # A path through a partition input starts at the top and ends inside the
  # copy, and one through an output starts inside and ends at the top,
  # because every partition port is registered.
  set inputs  [boundary_pins $copies input]
  set outputs [boundary_pins $copies output]
  puts "flat: [llength $inputs] partition inputs and [llength $outputs] outputs in [llength $copies] copies"

  foreach {direction pins} [list into $inputs out_of $outputs] {
    foreach {check side} {setup max hold min} {
      set ends [find_timing_paths -path_delay $side -through $pins \
        -group_path_count 10 -endpoint_path_count 1 -sort_by_slack]
      set name crossing/$direction/$check
      if {![llength $ends]} {
        flat_report $name 0 "no constrained path crosses the boundary"
        continue
      }
      set worst [get_property [lindex $ends 0] slack]
      flat_report $name [expr {$worst >= 0.0}] [path_line [lindex $ends 0]]
      set file [open $reports/crossing_${direction}_$check.rpt w]
      foreach end $ends {
        puts $file [path_line $end]
      }
      close $file
      report_checks -path_delay $side -through $pins -group_path_count 1 \
        -format full_clock_expanded -fields {slew cap fanout} -digits 1 \
        >> $reports/crossing_${direction}_$check.rpt
    }
  }
} message]} {
  puts "FAIL flat_timing: $message"
  puts $::errorInfo
  puts "FLAT TIMING FAIL"
  exit 1
}

if {$flat_failures} {
  puts "FLAT TIMING FAIL ($flat_failures failed, $mode at $corner)"
  exit 1
}
puts "FLAT TIMING PASS ($mode at $corner)"
exit 0
