# ============================================================================
# clock_output_slew.tcl : partition clock-to-output against its clock slew
# ============================================================================
#
#   PROBE_NETLIST=build/signoff/exm_bank/layout/final.v PROBE_SPEF=build/signoff/exm_bank/parasitics/SS.spef \
#   PROBE_LIBS="..." PROBE_PINS="res_rdata[110]:7.4 scan_out[2]:7.7" PROBE_SLEWS="0 42" \
#   sta -no_splash -exit scripts/probes/clock_output_slew.tcl
#
# Times the partition alone, without derates or port delays, from a clock
# edge of each slew in PROBE_SLEWS at its clk port to each named output
# with the given load in fF, and prints the latest rise and fall arrival.

foreach name {PROBE_NETLIST PROBE_SPEF PROBE_LIBS PROBE_PINS PROBE_SLEWS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "clock_output_slew: $name is not set"
  }
}

# Partition
foreach lib $::env(PROBE_LIBS) {
  read_liberty $lib
}
read_verilog $::env(PROBE_NETLIST)
link_design exm_bank
read_spef $::env(PROBE_SPEF)
create_clock -name clk -period 941 [get_ports clk]
set_propagated_clock [all_clocks]

# Outputs
set pins {}
foreach pair $::env(PROBE_PINS) {
  lassign [split $pair :] pin load
  set_load $load [get_ports $pin]
  set_output_delay 0 -clock clk [get_ports $pin]
  lappend pins $pin
}

# Arrival for each clock slew
proc arrival {pin edge} {
  set ends [find_timing_paths -${edge}_to [get_ports $pin] -path_delay max]
  if {[llength $ends] != 1} {
    error "clock_output_slew: no path to $pin"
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
