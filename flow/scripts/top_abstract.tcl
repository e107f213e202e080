# ============================================================================
# top_abstract.tcl : partition abstract LEF and one timing view
# ============================================================================

source [file join [file dirname [info script]] open.tcl]
source [file join [file dirname [info script]] view_constraints.tcl]
source [file join [file dirname [info script]] view_ocv.tcl]

set corner $::env(VIEW_CORNER)
# The typical view, which sign-off reads for power, takes the TT twin of
# every slow library; the way macros have one view for all corners.
switch -- $corner {
  slow    { set libs $::env(SLOW_LIB_FILES) }
  typical { set libs [string map {_SS_ _TT_} $::env(SLOW_LIB_FILES)] }
  fast    { set libs $::env(FAST_LIB_FILES) }
  default { error "abstract: unknown corner $corner" }
}

# Clock edge at the clock ports
#
# Without the driving cell the clock ports see an ideal edge, and the
# model's clock-to-output tables have no clock slew index. The partition's
# clock buffers then read about 12 ps faster at SS than behind the top's
# bank clock gate, which delivers about 42 ps (abstract-error probe on run
# 156). VIEW_CLOCK_SLEW_PS gives each corner the slew that the top
# delivers, as corner:ps pairs. Left empty, the edge stays ideal.
set clock_slew ""
if {[info exists ::env(VIEW_CLOCK_SLEW_PS)]} {
  foreach pair $::env(VIEW_CLOCK_SLEW_PS) {
    if {![regexp {^(slow|typical|fast):([0-9.]+)$} $pair -> name value]} {
      error "abstract: VIEW_CLOCK_SLEW_PS item '$pair' is not corner:ps"
    }
    if {$name eq $corner} {
      set clock_slew $value
    }
  }
  if {$::env(VIEW_CLOCK_SLEW_PS) ne "" && $clock_slew eq ""} {
    error "abstract: VIEW_CLOCK_SLEW_PS names no slew for the $corner corner"
  }
}

# ----------------------------------------------------------------------------
# One corner only
# ----------------------------------------------------------------------------

# With both corners loaded, write_timing_model gives the fast view the slow
# clock-to-output, which hides hold misses at the top. Each view is
# therefore written in a session of its own.
source $::env(PLATFORM_TCL)
define_corners $corner
foreach lib $libs {
  read_liberty -corner $corner $lib
}
read_layouts
read_db $::env(BANK_VIEW_SOURCE)

# ----------------------------------------------------------------------------
# Constraints without a clock driver
# ----------------------------------------------------------------------------

# write_timing_model adds the clock port's driving cell (about 25 ps) to
# every arc, so the set_driving_cell of the partition's SDC is kept off the
# clock ports for this session.
#
# Each view is written twice, in two sessions. The partition's setup
# constraints at its inputs hold for the slew with which they are
# characterised, and the top may drive a pin up to the limit that the view
# sets (VIEW_INPUT_SLEW_PS). A constraint characterised with the budgets'
# BUFx4 driver read the setup into u_bank3 35 ps better than flat timing in
# run 128 (make abstract-error), since the partition's first buffer behind a
# pin at 320 ps takes up to 100 ps more. The view's own session therefore
# gives every data input the limit as its slew, so that each setup and
# recovery constraint bounds the top's pins. A slower edge delays the data
# inside the partition and so eases hold, so the hold and removal
# constraints come from a second session (VIEW_PASS=hold) with the budgets'
# driver, whose sharp edge bounds them.
set pass [expr {[info exists ::env(VIEW_PASS)] ? $::env(VIEW_PASS) : "setup"}]
if {$pass ni {setup hold}} {
  error "abstract: VIEW_PASS is '$pass', not setup or hold"
}
rename set_driving_cell sdc_set_driving_cell
set dropped_clock_ports {}
set dropped_data_ports {}
proc set_driving_cell {args} {
  set ports [get_ports [lindex $args end]]
  set data_ports [get_ports [all_inputs -no_clocks]]
  set kept {}
  foreach port $ports {
    if {[lsearch -exact $data_ports $port] < 0} {
      lappend ::dropped_clock_ports [get_full_name $port]
    } elseif {$::pass eq "setup"} {
      lappend ::dropped_data_ports [get_full_name $port]
    } else {
      lappend kept $port
    }
  }
  if {[llength $kept]} {
    sdc_set_driving_cell {*}[lrange $args 0 end-1] $kept
  }
}
read_constraints $::env(SDC_FILE)
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell

puts "abstract: driving cell kept off [lsort -unique $dropped_clock_ports]"
if {$pass eq "setup"} {
  set_input_transition $::env(VIEW_INPUT_SLEW_PS) [all_inputs -no_clocks]
  puts "abstract: [llength [lsort -unique $dropped_data_ports]] data inputs driven at $::env(VIEW_INPUT_SLEW_PS) ps of slew in place of the driving cell"
}

# Clock edge
if {$clock_slew ne ""} {
  set_input_transition $clock_slew [get_ports [lsort -unique $dropped_clock_ports]]
  puts "abstract: clock ports driven at $clock_slew ps of slew"
} else {
  puts "abstract: clock ports driven by an ideal edge"
}

# ----------------------------------------------------------------------------
# Parasitics and clocks
# ----------------------------------------------------------------------------

# A routed source brings its SPEF and its built tree. A placed one is
# estimated from placement with ideal clocks.
# A source with a built tree but no SPEF is estimated from placement with
# propagated clocks.
if {[info exists ::env(BANK_VIEW_SPEF)] && $::env(BANK_VIEW_SPEF) ne ""} {
  read_spef $::env(BANK_VIEW_SPEF)
  set_propagated_clock [all_clocks]
} else {
  estimate_parasitics -placement
  if {[llength [get_cells -quiet clkbuf_*]]} {
    set_propagated_clock [all_clocks]
  }
}

# The top's own tree provides the latency up to the clock port.
set_clock_latency -source 0 [all_clocks]

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

set views $::env(BANK_VIEWS)
file mkdir $views
set design $::env(DESIGN_NAME)

# With VIEW_OCV=1 each constraint takes the partition's derated figure
# (view_ocv.tcl). The top reads the slow view for setup and the fast one for
# hold, and a view has one clock-to-output table for both, so the fast view
# takes the earliest arrival there. The top's own derate covers that arc,
# which is a delay arc, so the table itself stays underated.
set ocv [expr {[info exists ::env(VIEW_OCV)] ? $::env(VIEW_OCV) : 0}]
if {$ocv ni {0 1}} {
  error "abstract: VIEW_OCV is '$ocv', not 0 or 1"
}

# The mean latency to the registers, which the top's tree must lead the
# partition's clock pin by.
proc write_mean_latency {path corner} {
  set latency_sum 0.0
  set latency_count 0
  foreach pin [sta::all_registers -clock_pins -clock [get_clocks clk]] {
    set latency_sum [expr {$latency_sum + [get_property $pin arrival_max_rise]}]
    incr latency_count
  }
  set latency [open $path w]
  puts $latency [format "%s %.1f" $corner [expr {$latency_sum / $latency_count}]]
  close $latency
}

# A full timing update with the derates ahead of write_timing_model leaves
# the late-derated clock latency in the model's clock-to-output tables
# (6.9 ps at FF on res_bucket[0] in run 140) while their data part is
# underated. With VIEW_OCV=1 the latency is therefore measured after the
# model is written.
set latency_file $views/${design}_$corner.latency
if {!$ocv} {
  write_mean_latency $latency_file $corner
}

set hold_model $views/${design}_$corner.hold.lib
if {$pass eq "hold"} {
  write_timing_model -library_name ${design}_$corner -cell_name $design $hold_model
  if {$ocv} {
    model_context
    set derated [input_check_figures min]
    unset_timing_derate
    set underated [input_check_figures min]
    lassign [derate_constraints [read_lines $hold_model] min $derated $underated] lines moved worst
    write_lines $hold_model $lines
    puts [format "abstract: %d hold constraints moved to the derated figure, by up to %.2f ps" $moved $worst]
  }
  puts "abstract: wrote the $corner hold model of $design"
  exit
}
file delete -force $hold_model
exec env VIEW_PASS=hold openroad -no_splash -threads 1 -exit [info script] >@ stdout 2>@ stderr
if {![file exists $hold_model]} {
  error "abstract: the hold session wrote no $hold_model"
}
write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib

if {$ocv} {
  write_mean_latency $latency_file $corner
  model_context
  set derated [input_check_figures max]
  unset_timing_derate
  set underated [input_check_figures max]
  set lines [read_lines $views/${design}_$corner.lib]
  lassign [derate_constraints $lines max $derated $underated] lines moved worst
  puts [format "abstract: %d setup constraints moved to the derated figure, by up to %.2f ps" $moved $worst]
  set mark "setup and hold constraints carry the partition's derates"
  if {$corner eq "fast"} {
    lassign [earliest_outputs $lines [output_arrivals min] [output_arrivals max]] lines moved
    puts "abstract: $moved clock-to-output tables moved to the earliest arrival"
    append mark ", clock-to-output the earliest arrival"
  }
  write_lines $views/${design}_$corner.lib [mark_view $lines $mark]
}

lassign [take_hold_constraints [read_lines $views/${design}_$corner.lib] [read_lines $hold_model]] lines taken
set model [open $views/${design}_$corner.lib w]
puts $model [join $lines "\n"]
close $model
file delete $hold_model
puts "abstract: $taken hold and removal constraints taken from the model at the budgets' driver"

# The timing model carries no slew limit on the inputs, so the top drove
# 316 partition pins over the kit's 320 ps in run 122 (836 ps at worst)
# and no check at the top saw it. Every signal and clock input takes the
# limit VIEW_INPUT_SLEW_PS.
set model [open $views/${design}_$corner.lib]
set lines [split [string trimright [read $model] "\n"] "\n"]
close $model
set pin ""
set limited 0
set model [open $views/${design}_$corner.lib w]
foreach line $lines {
  regexp {^\s*(pin|bus)\("([^"]+)"\)} $line -> kind pin
  puts $model $line
  if {[regexp {^(\s*)direction : input;} $line -> indent] && $pin ni {VDD VSS}} {
    puts $model "${indent}max_transition : $::env(VIEW_INPUT_SLEW_PS);"
    incr limited
  }
}
close $model
puts "abstract: $limited inputs limited to $::env(VIEW_INPUT_SLEW_PS) ps of slew"

# The LEF does not depend on the corner and is written with the slow view.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
}

puts "abstract: wrote the $corner view of $design from $::env(BANK_VIEW_SOURCE)"
