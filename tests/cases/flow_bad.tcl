# ============================================================================
# flow_bad.tcl : placed bank with one fault for the flow checks
# ============================================================================

source flow/scripts/open.tcl
source flow/scripts/flow_checks.tcl

read_libraries
read_db $::env(GOOD_ODB)
set block [ord::get_db_block]

switch -- $::env(FLOW_CASE) {
  names {
    read_constraints tests/cases/flow_bad_names.sdc
  }
  unconstrained {
    read_constraints tests/cases/flow_bad_unconstrained.sdc
  }
  macro {
    read_constraints $::env(SDC_FILE)
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
        $inst setLocation 0 0
        $inst setPlacementStatus FIRM
        break
      }
    }
  }
  supply {
    read_constraints $::env(SDC_FILE)
    foreach inst [$block getInsts] {
      if {[string match SDFH* [[$inst getMaster] getName]]} {
        [$inst findITerm VDD] disconnect
        break
      }
    }
  }
  default {
    error "unknown case $::env(FLOW_CASE)"
  }
}

flow_checks $::env(REPORTS)/flow_bad_$::env(FLOW_CASE)
