# ============================================================================
# clock_slew.tcl : partition clock slew and its clock-to-output
# ============================================================================
#
#   PROBE_LEVEL=exm PROBE_NETLIST=build/signoff/exm/layout/final.v \
#   PROBE_SPEF=build/signoff/exm/parasitics/TT.spef PROBE_LIBS="..." \
#   sta -no_splash -exit scripts/probes/clock_slew.tcl
#
#   PROBE_LEVEL=exm_bank PROBE_NETLIST=build/signoff/exm_bank/layout/final.v \
#   PROBE_SPEF=build/signoff/exm_bank/parasitics/SS.spef PROBE_LIBS="..." \
#   PROBE_PINS="res_rdata[110]:7.4" PROBE_SLEWS="0 42" sta -no_splash -exit scripts/probes/clock_slew.tcl
#
# On the top (its libraries and the partition views of one corner), the
# latest rising slew and arrival at u_bank0/clk to u_bank3/clk in mode
# func with the tree as built. On the partition alone, without derates or
# port delays, the latest rise and fall arrival at each output of
# PROBE_PINS (name:load in fF) from a clock edge of each slew in
# PROBE_SLEWS at its clk port.

set level [expr {[info exists ::env(PROBE_LEVEL)] ? $::env(PROBE_LEVEL) : ""}]
set needed(exm)      {PROBE_NETLIST PROBE_SPEF PROBE_LIBS}
set needed(exm_bank) {PROBE_NETLIST PROBE_SPEF PROBE_LIBS PROBE_PINS PROBE_SLEWS}
if {![info exists needed($level)]} {
  error "clock_slew: PROBE_LEVEL is '$level', not exm or exm_bank"
}
foreach name $needed($level) {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "clock_slew: $name is not set"
  }
}

# Design
foreach lib $::env(PROBE_LIBS) {
  read_liberty $lib
}
read_verilog $::env(PROBE_NETLIST)
link_design $level
read_spef $::env(PROBE_SPEF)

# Top: partition clock pins
if {$level eq "exm"} {
  set ::clock_tree_built 1
  read_sdc [file join [file dirname [info script]] .. .. constraints exm.func.sdc]
  set_propagated_clock [all_clocks]
  foreach bank {u_bank0 u_bank1 u_bank2 u_bank3} {
    set pin [get_pins $bank/clk]
    puts [format "%s/clk slew %5.1f ps arrival %6.1f ps" $bank \
      [get_property $pin slew_max_rise] [get_property $pin arrival_max_rise]]
  }
  exit
}

# Partition: outputs against the clock slew
create_clock -name clk -period 941 [get_ports clk]
set_propagated_clock [all_clocks]
set pins {}
foreach pair $::env(PROBE_PINS) {
  lassign [split $pair :] pin load
  set_load $load [get_ports $pin]
  set_output_delay 0 -clock clk [get_ports $pin]
  lappend pins $pin
}

proc arrival {pin edge} {
  set ends [find_timing_paths -${edge}_to [get_ports $pin] -path_delay max]
  if {[llength $ends] != 1} {
    error "clock_slew: no path to $pin"
  }
  return [expr {941.0 - [get_property [lindex $ends 0] slack]}]
}

foreach slew $::env(PROBE_SLEWS) {
  set_input_transition $slew [get_ports clk]
  foreach pin $pins {
    puts [format "clock slew %5.1f ps  %-16s rise %6.1f ps  fall %6.1f ps" \
      $slew $pin [arrival $pin rise] [arrival $pin fall]]
  }
}
