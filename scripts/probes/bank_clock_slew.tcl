# ============================================================================
# bank_clock_slew.tcl : slew and arrival at each partition clock pin
# ============================================================================
#
#   PROBE_NETLIST=build/signoff/exm/layout/final.v PROBE_SPEF=build/signoff/exm/parasitics/TT.spef \
#   PROBE_LIBS="..." sta -no_splash -exit scripts/probes/bank_clock_slew.tcl
#
# Times the top with its partition views in mode func, with the tree as
# built, and prints the latest rising slew and arrival at u_bank0/clk to
# u_bank3/clk. PROBE_LIBS holds the kit's libraries and the views of one
# corner.

foreach name {PROBE_NETLIST PROBE_SPEF PROBE_LIBS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "bank_clock_slew: $name is not set"
  }
}

# Top with its views
foreach lib $::env(PROBE_LIBS) {
  read_liberty $lib
}
read_verilog $::env(PROBE_NETLIST)
link_design exm
read_spef $::env(PROBE_SPEF)
set ::clock_tree_built 1
read_sdc [file join [file dirname [info script]] .. .. constraints exm.func.sdc]
set_propagated_clock [all_clocks]

# Partition clock pins
foreach bank {u_bank0 u_bank1 u_bank2 u_bank3} {
  set pin [get_pins $bank/clk]
  puts [format "%s/clk slew %5.1f ps arrival %6.1f ps" $bank \
    [get_property $pin slew_max_rise] [get_property $pin arrival_max_rise]]
}
