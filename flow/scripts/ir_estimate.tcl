# ============================================================================
# ir_estimate.tcl : static drop of the placed bank, estimated
# ============================================================================

source [file join [file dirname [info script]] open.tcl]

open_stage $::env(PLACE_ODB)
estimate_parasitics -placement

# No workload activity exists before the netlist is final, so every net
# toggles at 0.2 of the clock, and each way macro draws its stated 5 mW.
set_power_activity -input -activity 0.2
set_power_activity -global -activity 0.2
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match $::env(WAY_MACRO) [[$inst getMaster] getName]]} {
    set_pdnsim_inst_power -inst [$inst getName] -power 0.005 -corner slow
  }
}

# Every M6 strap is a power pin, so the grid is fed over all of them.
foreach {net volts} {VDD 0.63 VSS 0.0} {
  set_pdnsim_net_voltage -net $net -voltage $volts -corner slow
  analyze_power_grid -net $net -corner slow -source_type FULL \
    -voltage_file $::env(REPORTS)/ir_$net.csv
}
