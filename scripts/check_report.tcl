# ============================================================================
# check_report.tcl : PASS and FAIL lines of the own checks
# ============================================================================

set failures 0

proc report {name ok text} {
  global failures
  if {$ok} {
    puts "PASS $name: $text"
  } else {
    puts "FAIL $name: $text"
    incr failures
  }
}
