# ============================================================================
# open.tcl : libraries, database and constraints for each stage
# ============================================================================

proc read_libraries {} {
  source $::env(PLATFORM_TCL)
  define_corners slow fast
  foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty -corner slow $lib
  }
  foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $lib
  }
}

proc read_layouts {} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
}

# Reads the SDC, stops on any name in it that matches nothing, and sets the
# platform's wire RC for estimates.
proc read_constraints {sdc} {
  sta::redirect_string_begin
  set failed [catch {read_sdc $sdc} message]
  set log [sta::redirect_string_end]
  puts -nonewline $log
  if {$failed} {
    error "reading $sdc failed: $message"
  }
  set unmatched [regexp -all -inline -line {^.*(not found|matches nothing|no match).*$} $log]
  if {[llength $unmatched]} {
    error "$sdc names objects that do not exist"
  }
  source $::env(SET_RC_TCL)
}

proc open_stage {odb} {
  read_libraries
  read_db $odb
  read_constraints $::env(SDC_FILE)
}

proc save_stage {odb} {
  write_db $odb
  puts "saved $odb"
}
