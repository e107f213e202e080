# ============================================================================
# handoff_readback.tcl : written SDC read against the hand-off netlist
# ============================================================================

source [file join [file dirname [info script]] .. .. scripts check_report.tcl]

set sdc  $::env(VIEW_SDC)
set name sdc/[file tail $sdc]

if {[catch {

  # --------------------------------------------------------------------------
  # Hand-off files only
  # --------------------------------------------------------------------------

  define_corners slow fast
  foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty -corner slow $lib
  }
  foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $lib
  }

  # Taps and fillers have no Liberty view, so they link as black boxes.
  sta::redirect_string_begin
  read_verilog $::env(VIEW_NETLIST)
  link_design $::env(DESIGN_NAME)
  set log [sta::redirect_string_end]
  set boxes [regexp -all -inline -line {^.*module \S+ not found.*$} $log]
  set other {}
  foreach line $boxes {
    if {![regexp {module (TAPCELL|FILLER|DECAP)\S* not found} $line]} {
      lappend other $line
    }
  }
  report $name/link [expr {[llength $other] == 0}] \
    "[llength $boxes] physical cell masters as black boxes, [llength $other] other [lrange $other 0 2]"

  read_spef $::env(VIEW_SPEF)

  # --------------------------------------------------------------------------
  # Constraints
  # --------------------------------------------------------------------------

  set file [open $sdc]
  set text [read $file]
  close $file
  set outside [regexp -all -inline -line {^\s*source\s.*$} $text]
  report $name/standalone [expr {[llength $outside] == 0}] \
    "[llength $outside] commands that read another file [lrange $outside 0 2]"

  sta::redirect_string_begin
  set failed [catch {read_sdc $sdc} message]
  set log [sta::redirect_string_end]
  set complaints [regexp -all -inline -line {^.*(Warning|Error|not found|matches nothing|no match).*$} $log]
  if {$failed} {
    lappend complaints $message
  }
  report $name/read [expr {[llength $complaints] == 0}] \
    "[llength $complaints] warnings or errors [lrange $complaints 0 2]"

  # --------------------------------------------------------------------------
  # Same timing as on the database
  # --------------------------------------------------------------------------

  # The writer's session timed the mode's own SDC on the final database with
  # the same libraries and SPEF, so the slacks must agree.
  set file [open $::env(VIEW_SLACK)]
  lassign [read $file] setup_written hold_written
  close $file
  set setup [worst_slack -max]
  set hold  [worst_slack -min]
  report $name/slack [expr {abs($setup - $setup_written) <= 0.05 && abs($hold - $hold_written) <= 0.05}] \
    [format "setup %.2f ps and hold %.2f ps, on the database %.2f ps and %.2f ps" \
      $setup $hold $setup_written $hold_written]

} message]} {
  report $name/session 0 $message
}

if {$failures} {
  puts "HANDOFF READBACK FAIL ($failures failed, [file tail $sdc])"
  exit 1
}
puts "HANDOFF READBACK PASS ([file tail $sdc])"
exit 0
